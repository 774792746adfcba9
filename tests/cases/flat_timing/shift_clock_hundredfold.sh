# ===========================================================================
# shift_clock_hundredfold.sh : core clock in shift at 100 ps
# ===========================================================================
# expect: shift slow: setup slack

sed 's/? 10000 : 1000}\]/? 100 : 1000}]/' constraints/syncache.sdc > "$case_root/syncache.sdc"
if cmp -s constraints/syncache.sdc "$case_root/syncache.sdc"; then
    echo "the shift period was not found in the constraints"
    exit 1
fi
export SDC_FILE=$case_root/syncache.sdc
