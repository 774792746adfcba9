# ===========================================================================
# syncache_shard.budget.toml : shard port budgets
# ===========================================================================

# The top uses at most 600 ps of each cycle outside every shard port, in
# both modes
[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Drivers and loads, every mode
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0
