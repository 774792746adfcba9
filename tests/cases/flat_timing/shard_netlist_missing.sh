# ===========================================================================
# shard_netlist_missing.sh : the shard's final netlist not written
# ===========================================================================
# expect: FAIL no .*/syncache_shard/finish\.v

rm "$case_root/syncache_shard/finish.v"
