# ===========================================================================
# top_shard_chains_crossed.pl : first shard's scan inputs 3 and 2 exchanged
# ===========================================================================

# Run as a filter of the whole netlist (perl -0777 -p). The bus is written
# most significant bit first.
s/(\.scan_in\(\{)\s*([^,\s]+),\s*([^,\s]+),/$1$3,\n    $2,/;
