# ===========================================================================
# shard_spare_flop_driven.pl : a spare flop's data input driven by logic
# ===========================================================================

# Run as a filter of the whole netlist (perl -0777 -p). The first spare flop
# takes its clock net on D, so it is no longer a spare with tied inputs, and
# a flop off the chains must then fail the check.
s{(SDFHx\w+ spare_\w+ \(\.CLK\(([^)]*)\),\s*\.D\()[^)]*\)}{$1$2)};
