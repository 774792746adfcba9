# ===========================================================================
# shard_cell_unknown.sh : one shard flop of a master that no library holds
# ===========================================================================
# expect: SDFHx9_ASAP7_75t_R of .* is in no library

rm "$case_root/syncache_shard/finish.v"
sed '0,/^ *SDFHx1_ASAP7_75t_R /s//  SDFHx9_ASAP7_75t_R /' "$shard_source/finish.v" \
    > "$case_root/syncache_shard/finish.v"
