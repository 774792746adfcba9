# ===========================================================================
# syncache_shard_eco.toml : shard sign-off with the late change
# ===========================================================================

include = ["signoff/syncache_shard.limits.toml", "signoff/syncache_shard.budget.toml"]
design  = "designs/syncache_shard_eco.json"

# The layout is the routed shard with the late change patched in, and the
# reference for equivalence is the changed RTL as synthesized.
[files]
synth = "build/syncache_shard_eco/synth/syncache_shard.v"
def   = "build/syncache_shard_eco/finish.def"
gds   = "build/syncache_shard_eco/syncache_shard.gds"

[frozen]
start  = "build/syncache_shard/finish.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["spare_decide_136"]
reason = "the late change is a patch on the routed shard, so ports, pins, pin order, outline and the place of every start cell stay. The spare scan flop nearest the renewal register's chain neighbour, spare_decide_136 in this placement, becomes the renewal register under its RTL name, in its place"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/syncache_shard.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/syncache_shard.sdc"]
vars = { SDC_MODE = "shift" }

# SRAM macros with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# Supply feed points: the crossings of the top's M7 straps (10.8 um apart,
# VSS 1.088 um east of VDD) with the shard's M6 supply pins
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "every shard carries scan_mode in the common scan interface; the shard has no synchronizer or asynchronous reset for it to hold, so nothing inside reads it"

[power]
sources.VDD = [
    ["M6",   5.400,   1.977], ["M6",  16.200,   1.977], ["M6",  27.000,   1.977], ["M6",  37.800,   1.977], ["M6",  48.600,   1.977], ["M6",  59.400,   1.977], ["M6",  70.200,   1.977], ["M6",  81.000,   1.977],
    ["M6",  91.800,   1.977], ["M6", 102.600,   1.977], ["M6", 113.400,   1.977], ["M6", 124.200,   1.977], ["M6", 135.000,   1.977], ["M6", 145.800,   1.977], ["M6", 156.600,   1.977], ["M6", 167.400,   1.977],
    ["M6", 178.200,   1.977], ["M6", 189.000,   1.977], ["M6", 199.800,   1.977], ["M6", 210.600,   1.977], ["M6", 221.400,   1.977], ["M6", 232.200,   1.977], ["M6", 243.000,   1.977], ["M6", 253.800,   1.977],
    ["M6",   5.400,   7.377], ["M6",  16.200,   7.377], ["M6",  27.000,   7.377], ["M6",  37.800,   7.377], ["M6",  48.600,   7.377], ["M6",  59.400,   7.377], ["M6",  70.200,   7.377], ["M6",  81.000,   7.377],
    ["M6",  91.800,   7.377], ["M6", 102.600,   7.377], ["M6", 113.400,   7.377], ["M6", 124.200,   7.377], ["M6", 135.000,   7.377], ["M6", 145.800,   7.377], ["M6", 156.600,   7.377], ["M6", 167.400,   7.377],
    ["M6", 178.200,   7.377], ["M6", 189.000,   7.377], ["M6", 199.800,   7.377], ["M6", 210.600,   7.377], ["M6", 221.400,   7.377], ["M6", 232.200,   7.377], ["M6", 243.000,   7.377], ["M6", 253.800,   7.377],
    ["M6",   5.400,  12.777], ["M6",  16.200,  12.777], ["M6",  27.000,  12.777], ["M6",  37.800,  12.777], ["M6",  48.600,  12.777], ["M6",  59.400,  12.777], ["M6",  70.200,  12.777], ["M6",  81.000,  12.777],
    ["M6",  91.800,  12.777], ["M6", 102.600,  12.777], ["M6", 113.400,  12.777], ["M6", 124.200,  12.777], ["M6", 135.000,  12.777], ["M6", 145.800,  12.777], ["M6", 156.600,  12.777], ["M6", 167.400,  12.777],
    ["M6", 178.200,  12.777], ["M6", 189.000,  12.777], ["M6", 199.800,  12.777], ["M6", 210.600,  12.777], ["M6", 221.400,  12.777], ["M6", 232.200,  12.777], ["M6", 243.000,  12.777], ["M6", 253.800,  12.777],
    ["M6",   5.400,  18.177], ["M6",  16.200,  18.177], ["M6",  27.000,  18.177], ["M6",  37.800,  18.177], ["M6",  48.600,  18.177], ["M6",  59.400,  18.177], ["M6",  70.200,  18.177], ["M6",  81.000,  18.177],
    ["M6",  91.800,  18.177], ["M6", 102.600,  18.177], ["M6", 113.400,  18.177], ["M6", 124.200,  18.177], ["M6", 135.000,  18.177], ["M6", 145.800,  18.177], ["M6", 156.600,  18.177], ["M6", 167.400,  18.177],
    ["M6", 178.200,  18.177], ["M6", 189.000,  18.177], ["M6", 199.800,  18.177], ["M6", 210.600,  18.177], ["M6", 221.400,  18.177], ["M6", 232.200,  18.177], ["M6", 243.000,  18.177], ["M6", 253.800,  18.177],
    ["M6",   5.400,  23.577], ["M6",  16.200,  23.577], ["M6",  27.000,  23.577], ["M6",  37.800,  23.577], ["M6",  48.600,  23.577], ["M6",  59.400,  23.577], ["M6",  70.200,  23.577], ["M6",  81.000,  23.577],
    ["M6",  91.800,  23.577], ["M6", 102.600,  23.577], ["M6", 113.400,  23.577], ["M6", 124.200,  23.577], ["M6", 135.000,  23.577], ["M6", 145.800,  23.577], ["M6", 156.600,  23.577], ["M6", 167.400,  23.577],
    ["M6", 178.200,  23.577], ["M6", 189.000,  23.577], ["M6", 199.800,  23.577], ["M6", 210.600,  23.577], ["M6", 221.400,  23.577], ["M6", 232.200,  23.577], ["M6", 243.000,  23.577], ["M6", 253.800,  23.577],
    ["M6",   5.400,  28.977], ["M6",  16.200,  28.977], ["M6",  27.000,  28.977], ["M6",  37.800,  28.977], ["M6",  48.600,  28.977], ["M6",  59.400,  28.977], ["M6",  70.200,  28.977], ["M6",  81.000,  28.977],
    ["M6",  91.800,  28.977], ["M6", 102.600,  28.977], ["M6", 113.400,  28.977], ["M6", 124.200,  28.977], ["M6", 135.000,  28.977], ["M6", 145.800,  28.977], ["M6", 156.600,  28.977], ["M6", 167.400,  28.977],
    ["M6", 178.200,  28.977], ["M6", 189.000,  28.977], ["M6", 199.800,  28.977], ["M6", 210.600,  28.977], ["M6", 221.400,  28.977], ["M6", 232.200,  28.977], ["M6", 243.000,  28.977], ["M6", 253.800,  28.977],
    ["M6",   5.400,  34.377], ["M6",  16.200,  34.377], ["M6",  27.000,  34.377], ["M6",  37.800,  34.377], ["M6",  48.600,  34.377], ["M6",  59.400,  34.377], ["M6",  70.200,  34.377], ["M6",  81.000,  34.377],
    ["M6",  91.800,  34.377], ["M6", 102.600,  34.377], ["M6", 113.400,  34.377], ["M6", 124.200,  34.377], ["M6", 135.000,  34.377], ["M6", 145.800,  34.377], ["M6", 156.600,  34.377], ["M6", 167.400,  34.377],
    ["M6", 178.200,  34.377], ["M6", 189.000,  34.377], ["M6", 199.800,  34.377], ["M6", 210.600,  34.377], ["M6", 221.400,  34.377], ["M6", 232.200,  34.377], ["M6", 243.000,  34.377], ["M6", 253.800,  34.377],
    ["M6",   5.400,  39.777], ["M6",  16.200,  39.777], ["M6",  27.000,  39.777], ["M6",  37.800,  39.777], ["M6",  48.600,  39.777], ["M6",  59.400,  39.777], ["M6",  70.200,  39.777], ["M6",  81.000,  39.777],
    ["M6",  91.800,  39.777], ["M6", 102.600,  39.777], ["M6", 113.400,  39.777], ["M6", 124.200,  39.777], ["M6", 135.000,  39.777], ["M6", 145.800,  39.777], ["M6", 156.600,  39.777], ["M6", 167.400,  39.777],
    ["M6", 178.200,  39.777], ["M6", 189.000,  39.777], ["M6", 199.800,  39.777], ["M6", 210.600,  39.777], ["M6", 221.400,  39.777], ["M6", 232.200,  39.777], ["M6", 243.000,  39.777], ["M6", 253.800,  39.777],
    ["M6",   5.400,  45.177], ["M6",  16.200,  45.177], ["M6",  27.000,  45.177], ["M6",  37.800,  45.177], ["M6",  48.600,  45.177], ["M6",  59.400,  45.177], ["M6",  70.200,  45.177], ["M6",  81.000,  45.177],
    ["M6",  91.800,  45.177], ["M6", 102.600,  45.177], ["M6", 113.400,  45.177], ["M6", 124.200,  45.177], ["M6", 135.000,  45.177], ["M6", 145.800,  45.177], ["M6", 156.600,  45.177], ["M6", 167.400,  45.177],
    ["M6", 178.200,  45.177], ["M6", 189.000,  45.177], ["M6", 199.800,  45.177], ["M6", 210.600,  45.177], ["M6", 221.400,  45.177], ["M6", 232.200,  45.177], ["M6", 243.000,  45.177], ["M6", 253.800,  45.177],
    ["M6",   5.400,  50.577], ["M6",  16.200,  50.577], ["M6",  27.000,  50.577], ["M6",  37.800,  50.577], ["M6",  48.600,  50.577], ["M6",  59.400,  50.577], ["M6",  70.200,  50.577], ["M6",  81.000,  50.577],
    ["M6",  91.800,  50.577], ["M6", 102.600,  50.577], ["M6", 113.400,  50.577], ["M6", 124.200,  50.577], ["M6", 135.000,  50.577], ["M6", 145.800,  50.577], ["M6", 156.600,  50.577], ["M6", 167.400,  50.577],
    ["M6", 178.200,  50.577], ["M6", 189.000,  50.577], ["M6", 199.800,  50.577], ["M6", 210.600,  50.577], ["M6", 221.400,  50.577], ["M6", 232.200,  50.577], ["M6", 243.000,  50.577], ["M6", 253.800,  50.577],
    ["M6",   5.400,  55.977], ["M6",  16.200,  55.977], ["M6",  27.000,  55.977], ["M6",  37.800,  55.977], ["M6",  48.600,  55.977], ["M6",  59.400,  55.977], ["M6",  70.200,  55.977], ["M6",  81.000,  55.977],
    ["M6",  91.800,  55.977], ["M6", 102.600,  55.977], ["M6", 113.400,  55.977], ["M6", 124.200,  55.977], ["M6", 135.000,  55.977], ["M6", 145.800,  55.977], ["M6", 156.600,  55.977], ["M6", 167.400,  55.977],
    ["M6", 178.200,  55.977], ["M6", 189.000,  55.977], ["M6", 199.800,  55.977], ["M6", 210.600,  55.977], ["M6", 221.400,  55.977], ["M6", 232.200,  55.977], ["M6", 243.000,  55.977], ["M6", 253.800,  55.977],
    ["M6",   5.400,  61.377], ["M6",  16.200,  61.377], ["M6",  27.000,  61.377], ["M6",  37.800,  61.377], ["M6",  48.600,  61.377], ["M6",  59.400,  61.377], ["M6",  70.200,  61.377], ["M6",  81.000,  61.377],
    ["M6",  91.800,  61.377], ["M6", 102.600,  61.377], ["M6", 113.400,  61.377], ["M6", 124.200,  61.377], ["M6", 135.000,  61.377], ["M6", 145.800,  61.377], ["M6", 156.600,  61.377], ["M6", 167.400,  61.377],
    ["M6", 178.200,  61.377], ["M6", 189.000,  61.377], ["M6", 199.800,  61.377], ["M6", 210.600,  61.377], ["M6", 221.400,  61.377], ["M6", 232.200,  61.377], ["M6", 243.000,  61.377], ["M6", 253.800,  61.377],
    ["M6",   5.400,  66.777], ["M6",  16.200,  66.777], ["M6",  27.000,  66.777], ["M6",  37.800,  66.777], ["M6",  48.600,  66.777], ["M6",  59.400,  66.777], ["M6",  70.200,  66.777], ["M6",  81.000,  66.777],
    ["M6",  91.800,  66.777], ["M6", 102.600,  66.777], ["M6", 113.400,  66.777], ["M6", 124.200,  66.777], ["M6", 135.000,  66.777], ["M6", 145.800,  66.777], ["M6", 156.600,  66.777], ["M6", 167.400,  66.777],
    ["M6", 178.200,  66.777], ["M6", 189.000,  66.777], ["M6", 199.800,  66.777], ["M6", 210.600,  66.777], ["M6", 221.400,  66.777], ["M6", 232.200,  66.777], ["M6", 243.000,  66.777], ["M6", 253.800,  66.777],
    ["M6",   5.400,  72.177], ["M6",  16.200,  72.177], ["M6",  27.000,  72.177], ["M6",  37.800,  72.177], ["M6",  48.600,  72.177], ["M6",  59.400,  72.177], ["M6",  70.200,  72.177], ["M6",  81.000,  72.177],
    ["M6",  91.800,  72.177], ["M6", 102.600,  72.177], ["M6", 113.400,  72.177], ["M6", 124.200,  72.177], ["M6", 135.000,  72.177], ["M6", 145.800,  72.177], ["M6", 156.600,  72.177], ["M6", 167.400,  72.177],
    ["M6", 178.200,  72.177], ["M6", 189.000,  72.177], ["M6", 199.800,  72.177], ["M6", 210.600,  72.177], ["M6", 221.400,  72.177], ["M6", 232.200,  72.177], ["M6", 243.000,  72.177], ["M6", 253.800,  72.177],
    ["M6",   5.400,  77.577], ["M6",  16.200,  77.577], ["M6",  27.000,  77.577], ["M6",  37.800,  77.577], ["M6",  48.600,  77.577], ["M6",  59.400,  77.577], ["M6",  70.200,  77.577], ["M6",  81.000,  77.577],
    ["M6",  91.800,  77.577], ["M6", 102.600,  77.577], ["M6", 113.400,  77.577], ["M6", 124.200,  77.577], ["M6", 135.000,  77.577], ["M6", 145.800,  77.577], ["M6", 156.600,  77.577], ["M6", 167.400,  77.577],
    ["M6", 178.200,  77.577], ["M6", 189.000,  77.577], ["M6", 199.800,  77.577], ["M6", 210.600,  77.577], ["M6", 221.400,  77.577], ["M6", 232.200,  77.577], ["M6", 243.000,  77.577], ["M6", 253.800,  77.577],
    ["M6",   5.400,  82.977], ["M6",  16.200,  82.977], ["M6",  27.000,  82.977], ["M6",  37.800,  82.977], ["M6",  48.600,  82.977], ["M6",  59.400,  82.977], ["M6",  70.200,  82.977], ["M6",  81.000,  82.977],
    ["M6",  91.800,  82.977], ["M6", 102.600,  82.977], ["M6", 113.400,  82.977], ["M6", 124.200,  82.977], ["M6", 135.000,  82.977], ["M6", 145.800,  82.977], ["M6", 156.600,  82.977], ["M6", 167.400,  82.977],
    ["M6", 178.200,  82.977], ["M6", 189.000,  82.977], ["M6", 199.800,  82.977], ["M6", 210.600,  82.977], ["M6", 221.400,  82.977], ["M6", 232.200,  82.977], ["M6", 243.000,  82.977], ["M6", 253.800,  82.977],
    ["M6",   5.400,  88.377], ["M6",  16.200,  88.377], ["M6",  27.000,  88.377], ["M6",  37.800,  88.377], ["M6",  48.600,  88.377], ["M6",  59.400,  88.377], ["M6",  70.200,  88.377], ["M6",  81.000,  88.377],
    ["M6",  91.800,  88.377], ["M6", 102.600,  88.377], ["M6", 113.400,  88.377], ["M6", 124.200,  88.377], ["M6", 135.000,  88.377], ["M6", 145.800,  88.377], ["M6", 156.600,  88.377], ["M6", 167.400,  88.377],
    ["M6", 178.200,  88.377], ["M6", 189.000,  88.377], ["M6", 199.800,  88.377], ["M6", 210.600,  88.377], ["M6", 221.400,  88.377], ["M6", 232.200,  88.377], ["M6", 243.000,  88.377], ["M6", 253.800,  88.377],
    ["M6",   5.400,  93.777], ["M6",  16.200,  93.777], ["M6",  27.000,  93.777], ["M6",  37.800,  93.777], ["M6",  48.600,  93.777], ["M6",  59.400,  93.777], ["M6",  70.200,  93.777], ["M6",  81.000,  93.777],
    ["M6",  91.800,  93.777], ["M6", 102.600,  93.777], ["M6", 113.400,  93.777], ["M6", 124.200,  93.777], ["M6", 135.000,  93.777], ["M6", 145.800,  93.777], ["M6", 156.600,  93.777], ["M6", 167.400,  93.777],
    ["M6", 178.200,  93.777], ["M6", 189.000,  93.777], ["M6", 199.800,  93.777], ["M6", 210.600,  93.777], ["M6", 221.400,  93.777], ["M6", 232.200,  93.777], ["M6", 243.000,  93.777], ["M6", 253.800,  93.777],
    ["M6",   5.400,  99.177], ["M6",  16.200,  99.177], ["M6",  27.000,  99.177], ["M6",  37.800,  99.177], ["M6",  48.600,  99.177], ["M6",  59.400,  99.177], ["M6",  70.200,  99.177], ["M6",  81.000,  99.177],
    ["M6",  91.800,  99.177], ["M6", 102.600,  99.177], ["M6", 113.400,  99.177], ["M6", 124.200,  99.177], ["M6", 135.000,  99.177], ["M6", 145.800,  99.177], ["M6", 156.600,  99.177], ["M6", 167.400,  99.177],
    ["M6", 178.200,  99.177], ["M6", 189.000,  99.177], ["M6", 199.800,  99.177], ["M6", 210.600,  99.177], ["M6", 221.400,  99.177], ["M6", 232.200,  99.177], ["M6", 243.000,  99.177], ["M6", 253.800,  99.177],
    ["M6",   5.400, 104.577], ["M6",  16.200, 104.577], ["M6",  27.000, 104.577], ["M6",  37.800, 104.577], ["M6",  48.600, 104.577], ["M6",  59.400, 104.577], ["M6",  70.200, 104.577], ["M6",  81.000, 104.577],
    ["M6",  91.800, 104.577], ["M6", 102.600, 104.577], ["M6", 113.400, 104.577], ["M6", 124.200, 104.577], ["M6", 135.000, 104.577], ["M6", 145.800, 104.577], ["M6", 156.600, 104.577], ["M6", 167.400, 104.577],
    ["M6", 178.200, 104.577], ["M6", 189.000, 104.577], ["M6", 199.800, 104.577], ["M6", 210.600, 104.577], ["M6", 221.400, 104.577], ["M6", 232.200, 104.577], ["M6", 243.000, 104.577], ["M6", 253.800, 104.577],
    ["M6",   5.400, 109.977], ["M6",  16.200, 109.977], ["M6",  27.000, 109.977], ["M6",  37.800, 109.977], ["M6",  48.600, 109.977], ["M6",  59.400, 109.977], ["M6",  70.200, 109.977], ["M6",  81.000, 109.977],
    ["M6",  91.800, 109.977], ["M6", 102.600, 109.977], ["M6", 113.400, 109.977], ["M6", 124.200, 109.977], ["M6", 135.000, 109.977], ["M6", 145.800, 109.977], ["M6", 156.600, 109.977], ["M6", 167.400, 109.977],
    ["M6", 178.200, 109.977], ["M6", 189.000, 109.977], ["M6", 199.800, 109.977], ["M6", 210.600, 109.977], ["M6", 221.400, 109.977], ["M6", 232.200, 109.977], ["M6", 243.000, 109.977], ["M6", 253.800, 109.977],
    ["M6",   5.400, 115.377], ["M6",  16.200, 115.377], ["M6",  27.000, 115.377], ["M6",  37.800, 115.377], ["M6",  48.600, 115.377], ["M6",  59.400, 115.377], ["M6",  70.200, 115.377], ["M6",  81.000, 115.377],
    ["M6",  91.800, 115.377], ["M6", 102.600, 115.377], ["M6", 113.400, 115.377], ["M6", 124.200, 115.377], ["M6", 135.000, 115.377], ["M6", 145.800, 115.377], ["M6", 156.600, 115.377], ["M6", 167.400, 115.377],
    ["M6", 178.200, 115.377], ["M6", 189.000, 115.377], ["M6", 199.800, 115.377], ["M6", 210.600, 115.377], ["M6", 221.400, 115.377], ["M6", 232.200, 115.377], ["M6", 243.000, 115.377], ["M6", 253.800, 115.377],
    ["M6",   5.400, 120.777], ["M6",  16.200, 120.777], ["M6",  27.000, 120.777], ["M6",  37.800, 120.777], ["M6",  48.600, 120.777], ["M6",  59.400, 120.777], ["M6",  70.200, 120.777], ["M6",  81.000, 120.777],
    ["M6",  91.800, 120.777], ["M6", 102.600, 120.777], ["M6", 113.400, 120.777], ["M6", 124.200, 120.777], ["M6", 135.000, 120.777], ["M6", 145.800, 120.777], ["M6", 156.600, 120.777], ["M6", 167.400, 120.777],
    ["M6", 178.200, 120.777], ["M6", 189.000, 120.777], ["M6", 199.800, 120.777], ["M6", 210.600, 120.777], ["M6", 221.400, 120.777], ["M6", 232.200, 120.777], ["M6", 243.000, 120.777], ["M6", 253.800, 120.777],
    ["M6",   5.400, 126.177], ["M6",  16.200, 126.177], ["M6",  27.000, 126.177], ["M6",  37.800, 126.177], ["M6",  48.600, 126.177], ["M6",  59.400, 126.177], ["M6",  70.200, 126.177], ["M6",  81.000, 126.177],
    ["M6",  91.800, 126.177], ["M6", 102.600, 126.177], ["M6", 113.400, 126.177], ["M6", 124.200, 126.177], ["M6", 135.000, 126.177], ["M6", 145.800, 126.177], ["M6", 156.600, 126.177], ["M6", 167.400, 126.177],
    ["M6", 178.200, 126.177], ["M6", 189.000, 126.177], ["M6", 199.800, 126.177], ["M6", 210.600, 126.177], ["M6", 221.400, 126.177], ["M6", 232.200, 126.177], ["M6", 243.000, 126.177], ["M6", 253.800, 126.177],
    ["M6",   5.400, 131.577], ["M6",  16.200, 131.577], ["M6",  27.000, 131.577], ["M6",  37.800, 131.577], ["M6",  48.600, 131.577], ["M6",  59.400, 131.577], ["M6",  70.200, 131.577], ["M6",  81.000, 131.577],
    ["M6",  91.800, 131.577], ["M6", 102.600, 131.577], ["M6", 113.400, 131.577], ["M6", 124.200, 131.577], ["M6", 135.000, 131.577], ["M6", 145.800, 131.577], ["M6", 156.600, 131.577], ["M6", 167.400, 131.577],
    ["M6", 178.200, 131.577], ["M6", 189.000, 131.577], ["M6", 199.800, 131.577], ["M6", 210.600, 131.577], ["M6", 221.400, 131.577], ["M6", 232.200, 131.577], ["M6", 243.000, 131.577], ["M6", 253.800, 131.577],
]
sources.VSS = [
    ["M6",   6.488,   1.593], ["M6",  17.288,   1.593], ["M6",  28.088,   1.593], ["M6",  38.888,   1.593], ["M6",  49.688,   1.593], ["M6",  60.488,   1.593], ["M6",  71.288,   1.593], ["M6",  82.088,   1.593],
    ["M6",  92.888,   1.593], ["M6", 103.688,   1.593], ["M6", 114.488,   1.593], ["M6", 125.288,   1.593], ["M6", 136.088,   1.593], ["M6", 146.888,   1.593], ["M6", 157.688,   1.593], ["M6", 168.488,   1.593],
    ["M6", 179.288,   1.593], ["M6", 190.088,   1.593], ["M6", 200.888,   1.593], ["M6", 211.688,   1.593], ["M6", 222.488,   1.593], ["M6", 233.288,   1.593], ["M6", 244.088,   1.593], ["M6", 254.888,   1.593],
    ["M6",   6.488,   6.993], ["M6",  17.288,   6.993], ["M6",  28.088,   6.993], ["M6",  38.888,   6.993], ["M6",  49.688,   6.993], ["M6",  60.488,   6.993], ["M6",  71.288,   6.993], ["M6",  82.088,   6.993],
    ["M6",  92.888,   6.993], ["M6", 103.688,   6.993], ["M6", 114.488,   6.993], ["M6", 125.288,   6.993], ["M6", 136.088,   6.993], ["M6", 146.888,   6.993], ["M6", 157.688,   6.993], ["M6", 168.488,   6.993],
    ["M6", 179.288,   6.993], ["M6", 190.088,   6.993], ["M6", 200.888,   6.993], ["M6", 211.688,   6.993], ["M6", 222.488,   6.993], ["M6", 233.288,   6.993], ["M6", 244.088,   6.993], ["M6", 254.888,   6.993],
    ["M6",   6.488,  12.393], ["M6",  17.288,  12.393], ["M6",  28.088,  12.393], ["M6",  38.888,  12.393], ["M6",  49.688,  12.393], ["M6",  60.488,  12.393], ["M6",  71.288,  12.393], ["M6",  82.088,  12.393],
    ["M6",  92.888,  12.393], ["M6", 103.688,  12.393], ["M6", 114.488,  12.393], ["M6", 125.288,  12.393], ["M6", 136.088,  12.393], ["M6", 146.888,  12.393], ["M6", 157.688,  12.393], ["M6", 168.488,  12.393],
    ["M6", 179.288,  12.393], ["M6", 190.088,  12.393], ["M6", 200.888,  12.393], ["M6", 211.688,  12.393], ["M6", 222.488,  12.393], ["M6", 233.288,  12.393], ["M6", 244.088,  12.393], ["M6", 254.888,  12.393],
    ["M6",   6.488,  17.793], ["M6",  17.288,  17.793], ["M6",  28.088,  17.793], ["M6",  38.888,  17.793], ["M6",  49.688,  17.793], ["M6",  60.488,  17.793], ["M6",  71.288,  17.793], ["M6",  82.088,  17.793],
    ["M6",  92.888,  17.793], ["M6", 103.688,  17.793], ["M6", 114.488,  17.793], ["M6", 125.288,  17.793], ["M6", 136.088,  17.793], ["M6", 146.888,  17.793], ["M6", 157.688,  17.793], ["M6", 168.488,  17.793],
    ["M6", 179.288,  17.793], ["M6", 190.088,  17.793], ["M6", 200.888,  17.793], ["M6", 211.688,  17.793], ["M6", 222.488,  17.793], ["M6", 233.288,  17.793], ["M6", 244.088,  17.793], ["M6", 254.888,  17.793],
    ["M6",   6.488,  23.193], ["M6",  17.288,  23.193], ["M6",  28.088,  23.193], ["M6",  38.888,  23.193], ["M6",  49.688,  23.193], ["M6",  60.488,  23.193], ["M6",  71.288,  23.193], ["M6",  82.088,  23.193],
    ["M6",  92.888,  23.193], ["M6", 103.688,  23.193], ["M6", 114.488,  23.193], ["M6", 125.288,  23.193], ["M6", 136.088,  23.193], ["M6", 146.888,  23.193], ["M6", 157.688,  23.193], ["M6", 168.488,  23.193],
    ["M6", 179.288,  23.193], ["M6", 190.088,  23.193], ["M6", 200.888,  23.193], ["M6", 211.688,  23.193], ["M6", 222.488,  23.193], ["M6", 233.288,  23.193], ["M6", 244.088,  23.193], ["M6", 254.888,  23.193],
    ["M6",   6.488,  28.593], ["M6",  17.288,  28.593], ["M6",  28.088,  28.593], ["M6",  38.888,  28.593], ["M6",  49.688,  28.593], ["M6",  60.488,  28.593], ["M6",  71.288,  28.593], ["M6",  82.088,  28.593],
    ["M6",  92.888,  28.593], ["M6", 103.688,  28.593], ["M6", 114.488,  28.593], ["M6", 125.288,  28.593], ["M6", 136.088,  28.593], ["M6", 146.888,  28.593], ["M6", 157.688,  28.593], ["M6", 168.488,  28.593],
    ["M6", 179.288,  28.593], ["M6", 190.088,  28.593], ["M6", 200.888,  28.593], ["M6", 211.688,  28.593], ["M6", 222.488,  28.593], ["M6", 233.288,  28.593], ["M6", 244.088,  28.593], ["M6", 254.888,  28.593],
    ["M6",   6.488,  33.993], ["M6",  17.288,  33.993], ["M6",  28.088,  33.993], ["M6",  38.888,  33.993], ["M6",  49.688,  33.993], ["M6",  60.488,  33.993], ["M6",  71.288,  33.993], ["M6",  82.088,  33.993],
    ["M6",  92.888,  33.993], ["M6", 103.688,  33.993], ["M6", 114.488,  33.993], ["M6", 125.288,  33.993], ["M6", 136.088,  33.993], ["M6", 146.888,  33.993], ["M6", 157.688,  33.993], ["M6", 168.488,  33.993],
    ["M6", 179.288,  33.993], ["M6", 190.088,  33.993], ["M6", 200.888,  33.993], ["M6", 211.688,  33.993], ["M6", 222.488,  33.993], ["M6", 233.288,  33.993], ["M6", 244.088,  33.993], ["M6", 254.888,  33.993],
    ["M6",   6.488,  39.393], ["M6",  17.288,  39.393], ["M6",  28.088,  39.393], ["M6",  38.888,  39.393], ["M6",  49.688,  39.393], ["M6",  60.488,  39.393], ["M6",  71.288,  39.393], ["M6",  82.088,  39.393],
    ["M6",  92.888,  39.393], ["M6", 103.688,  39.393], ["M6", 114.488,  39.393], ["M6", 125.288,  39.393], ["M6", 136.088,  39.393], ["M6", 146.888,  39.393], ["M6", 157.688,  39.393], ["M6", 168.488,  39.393],
    ["M6", 179.288,  39.393], ["M6", 190.088,  39.393], ["M6", 200.888,  39.393], ["M6", 211.688,  39.393], ["M6", 222.488,  39.393], ["M6", 233.288,  39.393], ["M6", 244.088,  39.393], ["M6", 254.888,  39.393],
    ["M6",   6.488,  44.793], ["M6",  17.288,  44.793], ["M6",  28.088,  44.793], ["M6",  38.888,  44.793], ["M6",  49.688,  44.793], ["M6",  60.488,  44.793], ["M6",  71.288,  44.793], ["M6",  82.088,  44.793],
    ["M6",  92.888,  44.793], ["M6", 103.688,  44.793], ["M6", 114.488,  44.793], ["M6", 125.288,  44.793], ["M6", 136.088,  44.793], ["M6", 146.888,  44.793], ["M6", 157.688,  44.793], ["M6", 168.488,  44.793],
    ["M6", 179.288,  44.793], ["M6", 190.088,  44.793], ["M6", 200.888,  44.793], ["M6", 211.688,  44.793], ["M6", 222.488,  44.793], ["M6", 233.288,  44.793], ["M6", 244.088,  44.793], ["M6", 254.888,  44.793],
    ["M6",   6.488,  50.193], ["M6",  17.288,  50.193], ["M6",  28.088,  50.193], ["M6",  38.888,  50.193], ["M6",  49.688,  50.193], ["M6",  60.488,  50.193], ["M6",  71.288,  50.193], ["M6",  82.088,  50.193],
    ["M6",  92.888,  50.193], ["M6", 103.688,  50.193], ["M6", 114.488,  50.193], ["M6", 125.288,  50.193], ["M6", 136.088,  50.193], ["M6", 146.888,  50.193], ["M6", 157.688,  50.193], ["M6", 168.488,  50.193],
    ["M6", 179.288,  50.193], ["M6", 190.088,  50.193], ["M6", 200.888,  50.193], ["M6", 211.688,  50.193], ["M6", 222.488,  50.193], ["M6", 233.288,  50.193], ["M6", 244.088,  50.193], ["M6", 254.888,  50.193],
    ["M6",   6.488,  55.593], ["M6",  17.288,  55.593], ["M6",  28.088,  55.593], ["M6",  38.888,  55.593], ["M6",  49.688,  55.593], ["M6",  60.488,  55.593], ["M6",  71.288,  55.593], ["M6",  82.088,  55.593],
    ["M6",  92.888,  55.593], ["M6", 103.688,  55.593], ["M6", 114.488,  55.593], ["M6", 125.288,  55.593], ["M6", 136.088,  55.593], ["M6", 146.888,  55.593], ["M6", 157.688,  55.593], ["M6", 168.488,  55.593],
    ["M6", 179.288,  55.593], ["M6", 190.088,  55.593], ["M6", 200.888,  55.593], ["M6", 211.688,  55.593], ["M6", 222.488,  55.593], ["M6", 233.288,  55.593], ["M6", 244.088,  55.593], ["M6", 254.888,  55.593],
    ["M6",   6.488,  60.993], ["M6",  17.288,  60.993], ["M6",  28.088,  60.993], ["M6",  38.888,  60.993], ["M6",  49.688,  60.993], ["M6",  60.488,  60.993], ["M6",  71.288,  60.993], ["M6",  82.088,  60.993],
    ["M6",  92.888,  60.993], ["M6", 103.688,  60.993], ["M6", 114.488,  60.993], ["M6", 125.288,  60.993], ["M6", 136.088,  60.993], ["M6", 146.888,  60.993], ["M6", 157.688,  60.993], ["M6", 168.488,  60.993],
    ["M6", 179.288,  60.993], ["M6", 190.088,  60.993], ["M6", 200.888,  60.993], ["M6", 211.688,  60.993], ["M6", 222.488,  60.993], ["M6", 233.288,  60.993], ["M6", 244.088,  60.993], ["M6", 254.888,  60.993],
    ["M6",   6.488,  66.393], ["M6",  17.288,  66.393], ["M6",  28.088,  66.393], ["M6",  38.888,  66.393], ["M6",  49.688,  66.393], ["M6",  60.488,  66.393], ["M6",  71.288,  66.393], ["M6",  82.088,  66.393],
    ["M6",  92.888,  66.393], ["M6", 103.688,  66.393], ["M6", 114.488,  66.393], ["M6", 125.288,  66.393], ["M6", 136.088,  66.393], ["M6", 146.888,  66.393], ["M6", 157.688,  66.393], ["M6", 168.488,  66.393],
    ["M6", 179.288,  66.393], ["M6", 190.088,  66.393], ["M6", 200.888,  66.393], ["M6", 211.688,  66.393], ["M6", 222.488,  66.393], ["M6", 233.288,  66.393], ["M6", 244.088,  66.393], ["M6", 254.888,  66.393],
    ["M6",   6.488,  71.793], ["M6",  17.288,  71.793], ["M6",  28.088,  71.793], ["M6",  38.888,  71.793], ["M6",  49.688,  71.793], ["M6",  60.488,  71.793], ["M6",  71.288,  71.793], ["M6",  82.088,  71.793],
    ["M6",  92.888,  71.793], ["M6", 103.688,  71.793], ["M6", 114.488,  71.793], ["M6", 125.288,  71.793], ["M6", 136.088,  71.793], ["M6", 146.888,  71.793], ["M6", 157.688,  71.793], ["M6", 168.488,  71.793],
    ["M6", 179.288,  71.793], ["M6", 190.088,  71.793], ["M6", 200.888,  71.793], ["M6", 211.688,  71.793], ["M6", 222.488,  71.793], ["M6", 233.288,  71.793], ["M6", 244.088,  71.793], ["M6", 254.888,  71.793],
    ["M6",   6.488,  77.193], ["M6",  17.288,  77.193], ["M6",  28.088,  77.193], ["M6",  38.888,  77.193], ["M6",  49.688,  77.193], ["M6",  60.488,  77.193], ["M6",  71.288,  77.193], ["M6",  82.088,  77.193],
    ["M6",  92.888,  77.193], ["M6", 103.688,  77.193], ["M6", 114.488,  77.193], ["M6", 125.288,  77.193], ["M6", 136.088,  77.193], ["M6", 146.888,  77.193], ["M6", 157.688,  77.193], ["M6", 168.488,  77.193],
    ["M6", 179.288,  77.193], ["M6", 190.088,  77.193], ["M6", 200.888,  77.193], ["M6", 211.688,  77.193], ["M6", 222.488,  77.193], ["M6", 233.288,  77.193], ["M6", 244.088,  77.193], ["M6", 254.888,  77.193],
    ["M6",   6.488,  82.593], ["M6",  17.288,  82.593], ["M6",  28.088,  82.593], ["M6",  38.888,  82.593], ["M6",  49.688,  82.593], ["M6",  60.488,  82.593], ["M6",  71.288,  82.593], ["M6",  82.088,  82.593],
    ["M6",  92.888,  82.593], ["M6", 103.688,  82.593], ["M6", 114.488,  82.593], ["M6", 125.288,  82.593], ["M6", 136.088,  82.593], ["M6", 146.888,  82.593], ["M6", 157.688,  82.593], ["M6", 168.488,  82.593],
    ["M6", 179.288,  82.593], ["M6", 190.088,  82.593], ["M6", 200.888,  82.593], ["M6", 211.688,  82.593], ["M6", 222.488,  82.593], ["M6", 233.288,  82.593], ["M6", 244.088,  82.593], ["M6", 254.888,  82.593],
    ["M6",   6.488,  87.993], ["M6",  17.288,  87.993], ["M6",  28.088,  87.993], ["M6",  38.888,  87.993], ["M6",  49.688,  87.993], ["M6",  60.488,  87.993], ["M6",  71.288,  87.993], ["M6",  82.088,  87.993],
    ["M6",  92.888,  87.993], ["M6", 103.688,  87.993], ["M6", 114.488,  87.993], ["M6", 125.288,  87.993], ["M6", 136.088,  87.993], ["M6", 146.888,  87.993], ["M6", 157.688,  87.993], ["M6", 168.488,  87.993],
    ["M6", 179.288,  87.993], ["M6", 190.088,  87.993], ["M6", 200.888,  87.993], ["M6", 211.688,  87.993], ["M6", 222.488,  87.993], ["M6", 233.288,  87.993], ["M6", 244.088,  87.993], ["M6", 254.888,  87.993],
    ["M6",   6.488,  93.393], ["M6",  17.288,  93.393], ["M6",  28.088,  93.393], ["M6",  38.888,  93.393], ["M6",  49.688,  93.393], ["M6",  60.488,  93.393], ["M6",  71.288,  93.393], ["M6",  82.088,  93.393],
    ["M6",  92.888,  93.393], ["M6", 103.688,  93.393], ["M6", 114.488,  93.393], ["M6", 125.288,  93.393], ["M6", 136.088,  93.393], ["M6", 146.888,  93.393], ["M6", 157.688,  93.393], ["M6", 168.488,  93.393],
    ["M6", 179.288,  93.393], ["M6", 190.088,  93.393], ["M6", 200.888,  93.393], ["M6", 211.688,  93.393], ["M6", 222.488,  93.393], ["M6", 233.288,  93.393], ["M6", 244.088,  93.393], ["M6", 254.888,  93.393],
    ["M6",   6.488,  98.793], ["M6",  17.288,  98.793], ["M6",  28.088,  98.793], ["M6",  38.888,  98.793], ["M6",  49.688,  98.793], ["M6",  60.488,  98.793], ["M6",  71.288,  98.793], ["M6",  82.088,  98.793],
    ["M6",  92.888,  98.793], ["M6", 103.688,  98.793], ["M6", 114.488,  98.793], ["M6", 125.288,  98.793], ["M6", 136.088,  98.793], ["M6", 146.888,  98.793], ["M6", 157.688,  98.793], ["M6", 168.488,  98.793],
    ["M6", 179.288,  98.793], ["M6", 190.088,  98.793], ["M6", 200.888,  98.793], ["M6", 211.688,  98.793], ["M6", 222.488,  98.793], ["M6", 233.288,  98.793], ["M6", 244.088,  98.793], ["M6", 254.888,  98.793],
    ["M6",   6.488, 104.193], ["M6",  17.288, 104.193], ["M6",  28.088, 104.193], ["M6",  38.888, 104.193], ["M6",  49.688, 104.193], ["M6",  60.488, 104.193], ["M6",  71.288, 104.193], ["M6",  82.088, 104.193],
    ["M6",  92.888, 104.193], ["M6", 103.688, 104.193], ["M6", 114.488, 104.193], ["M6", 125.288, 104.193], ["M6", 136.088, 104.193], ["M6", 146.888, 104.193], ["M6", 157.688, 104.193], ["M6", 168.488, 104.193],
    ["M6", 179.288, 104.193], ["M6", 190.088, 104.193], ["M6", 200.888, 104.193], ["M6", 211.688, 104.193], ["M6", 222.488, 104.193], ["M6", 233.288, 104.193], ["M6", 244.088, 104.193], ["M6", 254.888, 104.193],
    ["M6",   6.488, 109.593], ["M6",  17.288, 109.593], ["M6",  28.088, 109.593], ["M6",  38.888, 109.593], ["M6",  49.688, 109.593], ["M6",  60.488, 109.593], ["M6",  71.288, 109.593], ["M6",  82.088, 109.593],
    ["M6",  92.888, 109.593], ["M6", 103.688, 109.593], ["M6", 114.488, 109.593], ["M6", 125.288, 109.593], ["M6", 136.088, 109.593], ["M6", 146.888, 109.593], ["M6", 157.688, 109.593], ["M6", 168.488, 109.593],
    ["M6", 179.288, 109.593], ["M6", 190.088, 109.593], ["M6", 200.888, 109.593], ["M6", 211.688, 109.593], ["M6", 222.488, 109.593], ["M6", 233.288, 109.593], ["M6", 244.088, 109.593], ["M6", 254.888, 109.593],
    ["M6",   6.488, 114.993], ["M6",  17.288, 114.993], ["M6",  28.088, 114.993], ["M6",  38.888, 114.993], ["M6",  49.688, 114.993], ["M6",  60.488, 114.993], ["M6",  71.288, 114.993], ["M6",  82.088, 114.993],
    ["M6",  92.888, 114.993], ["M6", 103.688, 114.993], ["M6", 114.488, 114.993], ["M6", 125.288, 114.993], ["M6", 136.088, 114.993], ["M6", 146.888, 114.993], ["M6", 157.688, 114.993], ["M6", 168.488, 114.993],
    ["M6", 179.288, 114.993], ["M6", 190.088, 114.993], ["M6", 200.888, 114.993], ["M6", 211.688, 114.993], ["M6", 222.488, 114.993], ["M6", 233.288, 114.993], ["M6", 244.088, 114.993], ["M6", 254.888, 114.993],
    ["M6",   6.488, 120.393], ["M6",  17.288, 120.393], ["M6",  28.088, 120.393], ["M6",  38.888, 120.393], ["M6",  49.688, 120.393], ["M6",  60.488, 120.393], ["M6",  71.288, 120.393], ["M6",  82.088, 120.393],
    ["M6",  92.888, 120.393], ["M6", 103.688, 120.393], ["M6", 114.488, 120.393], ["M6", 125.288, 120.393], ["M6", 136.088, 120.393], ["M6", 146.888, 120.393], ["M6", 157.688, 120.393], ["M6", 168.488, 120.393],
    ["M6", 179.288, 120.393], ["M6", 190.088, 120.393], ["M6", 200.888, 120.393], ["M6", 211.688, 120.393], ["M6", 222.488, 120.393], ["M6", 233.288, 120.393], ["M6", 244.088, 120.393], ["M6", 254.888, 120.393],
    ["M6",   6.488, 125.793], ["M6",  17.288, 125.793], ["M6",  28.088, 125.793], ["M6",  38.888, 125.793], ["M6",  49.688, 125.793], ["M6",  60.488, 125.793], ["M6",  71.288, 125.793], ["M6",  82.088, 125.793],
    ["M6",  92.888, 125.793], ["M6", 103.688, 125.793], ["M6", 114.488, 125.793], ["M6", 125.288, 125.793], ["M6", 136.088, 125.793], ["M6", 146.888, 125.793], ["M6", 157.688, 125.793], ["M6", 168.488, 125.793],
    ["M6", 179.288, 125.793], ["M6", 190.088, 125.793], ["M6", 200.888, 125.793], ["M6", 211.688, 125.793], ["M6", 222.488, 125.793], ["M6", 233.288, 125.793], ["M6", 244.088, 125.793], ["M6", 254.888, 125.793],
    ["M6",   6.488, 131.193], ["M6",  17.288, 131.193], ["M6",  28.088, 131.193], ["M6",  38.888, 131.193], ["M6",  49.688, 131.193], ["M6",  60.488, 131.193], ["M6",  71.288, 131.193], ["M6",  82.088, 131.193],
    ["M6",  92.888, 131.193], ["M6", 103.688, 131.193], ["M6", 114.488, 131.193], ["M6", 125.288, 131.193], ["M6", 136.088, 131.193], ["M6", 146.888, 131.193], ["M6", 157.688, 131.193], ["M6", 168.488, 131.193],
    ["M6", 179.288, 131.193], ["M6", 190.088, 131.193], ["M6", 200.888, 131.193], ["M6", 211.688, 131.193], ["M6", 222.488, 131.193], ["M6", 233.288, 131.193], ["M6", 244.088, 131.193], ["M6", 254.888, 131.193],
]
