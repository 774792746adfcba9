# ===========================================================================
# shard_parasitics_half.sh : the shard's parasitics cut after half its nets
# ===========================================================================
# expect: loaded nets without parasitics

rm "$case_root/syncache_shard/finish.spef"
nets=$(grep -c '^\*D_NET' "$shard_source/finish.spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' "$shard_source/finish.spef" \
    > "$case_root/syncache_shard/finish.spef"
