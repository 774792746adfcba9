#!/bin/sh
# =============================================================================
# run.sh : build and check the protocol models
# =============================================================================

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$model_dir/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
status=0

mkdir -p "$work" || exit 1

# -----------------------------------------------------------------------------
# Generate, compile and run one model
# -----------------------------------------------------------------------------

check() {
    name=$1
    source=$2
    echo "model $name"

    if ! rumur --threads 1 --deadlock-detection stuck --output "$work/$name.c" "$source" \
            > "$work/$name.gen.log" 2>&1; then
        cat "$work/$name.gen.log"
        echo "model $name: FAIL (generation)"
        status=1
        return
    fi

    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
            > "$work/$name.cc.log" 2>&1; then
        cat "$work/$name.cc.log"
        echo "model $name: FAIL (compilation)"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))

    grep -E "^[[:space:]]+(cover|[0-9]+ states)" "$work/$name.log"
    case $result in
        0)
            echo "model $name: PASS in $seconds s"
            ;;
        124)
            echo "model $name: FAIL (no result within $limit s)"
            status=1
            ;;
        *)
            sed -n '/error trace/,/^End of the error trace/p' "$work/$name.log" | head -n 200
            grep -E "^[[:space:]]+[0-9]+ error" "$work/$name.log"
            echo "model $name: FAIL (error found, exit $result, log in $work/$name.log)"
            status=1
            ;;
    esac
}

# -----------------------------------------------------------------------------
# Messages model, in two configurations
# -----------------------------------------------------------------------------

# Three peers fill the bucket and evict. Two peers that may open again with a
# new ISN cover the restarted peer, which with three peers runs too long.
check syncache_messages "$model_dir/syncache_messages.m"

sed -e 's/^\( *PEERS *: *\)[0-9]*;/\12;/' \
    -e 's/^\( *ISNS *: *\)[0-9]*;/\12;/' \
    "$model_dir/syncache_messages.m" > "$work/syncache_messages_restart.m"
check syncache_messages_restart "$work/syncache_messages_restart.m"

# -----------------------------------------------------------------------------
# Pipeline model
# -----------------------------------------------------------------------------

check syncache_pipeline "$model_dir/syncache_pipeline.m"

exit $status
