# syncache_shard: one of the eight identical shard partitions

kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Shard share of the 3% static IR drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full load
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }

# Outline: the 2:1 rectangle that 52% starting utilization gives for the
# shard's synthesized cell and macro area (a die of 34,956 um2 as first
# routed); it stays through closure and the late change
[[goal]]
figure = "die_area_um2"
max = 35000
