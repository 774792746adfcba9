#!/bin/bash
# ===========================================================================
# run.sh : flat timing against missing and broken inputs
# ===========================================================================

# Each case changes a copy of the final netlists, parasitics or constraints,
# and the check must then fail with the message named on the case's expect
# line. A case is judged only where the unchanged inputs do not give that
# message already. Run from the repository root, with PNR holding the
# timer's command line.
set -u
build_root=${BUILD_ROOT:-build}
timer=${PNR:?PNR names no timer}
# The shard that the top is built on. Its copy in each case's folder is
# named syncache_shard, and flat timing reads it through SHARD_DIR.
shard_source=${SHARD_DIR:?SHARD_DIR names no shard folder}
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# A build folder whose final files are links to the real ones
link_root() {
    mkdir -p "$1/syncache" "$1/syncache_shard"
    for file in finish.v finish.spef; do
        ln -s "$(realpath -m "$build_root/syncache/$file")" "$1/syncache/$file"
        ln -s "$(realpath -m "$shard_source/$file")" "$1/syncache_shard/$file"
    done
}

passed=0
failed=0

# Unchanged inputs
link_root "$scratch/base"
BUILD_ROOT=$scratch/base SHARD_DIR=$scratch/base/syncache_shard $timer scripts/flat_timing.tcl \
    > "$scratch/base.log" 2>&1
echo "inputs as built: $(grep -E '^flat_timing: ' "$scratch/base.log" | tail -n 1)"

# Changed inputs
for case_file in "$cases"/*.sh; do
    name=$(basename "$case_file" .sh)
    [ "$name" = run ] && continue
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    if [ -z "$expect" ]; then
        echo "$name: no expect line"
        failed=$((failed + 1))
        continue
    fi
    if grep -qE "$expect" "$scratch/base.log"; then
        echo "$name: not judged, the inputs as built give '$expect' already"
        failed=$((failed + 1))
        continue
    fi

    case_root=$scratch/$name
    link_root "$case_root"
    (
        set -e
        source "$case_file"
        BUILD_ROOT=$case_root SHARD_DIR=$case_root/syncache_shard $timer scripts/flat_timing.tcl
    ) > "$scratch/$name.log" 2>&1
    code=$?
    if [ "$code" -eq 0 ]; then
        echo "$name: the check passed"
        failed=$((failed + 1))
    elif grep -qE "$expect" "$scratch/$name.log"; then
        echo "$name: caught, $(grep -m1 -E "$expect" "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        reason=$(grep -m1 -E 'FAIL|Error' "$scratch/$name.log" || tail -n 1 "$scratch/$name.log")
        echo "$name: failed for another reason, $reason"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
