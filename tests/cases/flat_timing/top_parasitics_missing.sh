# ===========================================================================
# top_parasitics_missing.sh : the top's parasitics not written
# ===========================================================================
# expect: FAIL no .*/syncache/finish\.spef

rm "$case_root/syncache/finish.spef"
