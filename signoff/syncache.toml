# ===========================================================================
# syncache.toml : top-level sign-off
# ===========================================================================

include = "signoff/syncache.limits.toml"
design  = "design.json"

[files]
synth = "build/syncache/synth/syncache.v"
def   = "build/syncache/finish.def"
gds   = "build/syncache/syncache.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/syncache.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/syncache.sdc"]
vars = { SDC_MODE = "shift" }

# SRAM macros inside the shards, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened shard, eight instances
[[macro]]
name = "syncache_shard"
lef  = "build/syncache_shard/views/syncache_shard.lef"
gds  = "build/syncache_shard/syncache_shard.gds"

[macro.lib]
slow    = "build/syncache_shard/views/syncache_shard_slow.lib"
typical = "build/syncache_shard/views/syncache_shard_typical.lib"
fast    = "build/syncache_shard/views/syncache_shard_fast.lib"

# Scan ports share the west edge and the budget of the parser link
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Shift keeps the functional port budgets
[[timing.port]]
name      = ["rx_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["promo_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["synack_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode holds every synchronized reset inactive during shift"

# Level signals through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.enable*", "u_apb.counter_request*"]
reason = "ENABLE and the counter read request toggle, each held until the core answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.active*", "u_control.idle*", "u_core_reset.delayed_second*", "u_counters.acknowledge*"]
reason = "core status and the counter read acknowledge, each held until APB has seen it"

# Words held while a synchronized signal qualifies them
[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_word*value*", "u_apb.rto*", "u_apb.retx_limit*", "u_apb.dirty*"]
reason = "configuration held by APB while ENABLE is 1, copied through a clock gate that the synchronized enable opens"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.counter_index*"]
reason = "counter index held by APB while its request is open, loaded when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot*"]
reason = "snapshot loaded with the acknowledge toggle and read by APB only after the synchronized acknowledge"
