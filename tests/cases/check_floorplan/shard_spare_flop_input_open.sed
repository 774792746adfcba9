# ===========================================================================
# shard_spare_flop_input_open.sed : a spare flop's data input left untied
# ===========================================================================

# A flop off the chains passes only as a spare with every input tied low.
0,/( spare_[a-z0-9]*_[0-9]* D )/s/ ( spare_[a-z0-9]*_[0-9]* D ) / /
