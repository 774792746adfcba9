# ===========================================================================
# syncache_shard_eco.toml : shard with the late change, bench only
# ===========================================================================

include = ["signoff/syncache_shard.limits.toml", "signoff/syncache_shard.budget.toml"]
design  = "designs/syncache_shard_eco.json"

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
