#!/bin/bash
# ===========================================================================
# run.sh : scan shift simulation against broken netlists
# ===========================================================================

# Each case edits the netlist that the check writes from a level's placed
# DEF, and the check must then fail. The unedited netlist must pass first,
# or the cases of that level prove nothing and count as failed. Run from the
# repository root after placing both levels, with SIM set.
set -u
build_root=${BUILD_ROOT:-build}
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

# Unedited netlists
declare -A usable
for design in syncache_shard syncache; do
    if BUILD_ROOT=$build_root scripts/scan_shift $design --work "$scratch/$design" > "$scratch/$design.log" 2>&1; then
        echo "$design as built: $(tail -n 1 "$scratch/$design.log")"
        usable[$design]=1
    else
        echo "$design as built fails, so its cases are not judged: $(grep -m1 'FAIL' "$scratch/$design.log")"
        usable[$design]=0
    fi
done

# Broken netlists
for edit in "$cases"/*.sed "$cases"/*.pl; do
    [ -e "$edit" ] || continue
    name=$(basename "$edit")
    name=${name%.*}
    case $name in
        shard_*) design=syncache_shard ;;
        top_*)   design=syncache ;;
    esac
    if [ "${usable[$design]}" != 1 ]; then
        echo "$name: not judged"
        failed=$((failed + 1))
        continue
    fi

    original=$scratch/$design/$design.v
    case $edit in
        *.sed) sed -f "$edit" "$original" > "$scratch/$name.v" ;;
        *.pl)  perl -0777 -p "$edit" "$original" > "$scratch/$name.v" ;;
    esac
    if cmp -s "$scratch/$name.v" "$original"; then
        echo "$name: the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    shard_option=()
    if [ "$design" = syncache ]; then
        shard_option=(--shard-netlist "$scratch/syncache/syncache_shard.v")
    fi
    if scripts/scan_shift $design --netlist "$scratch/$name.v" "${shard_option[@]}" \
        --work "$scratch/$name" > "$scratch/$name.log" 2>&1; then
        echo "$name: the check passed a broken netlist"
        failed=$((failed + 1))
    elif grep -q '^FAIL' "$scratch/$name.log"; then
        echo "$name: caught, $(grep -m1 '^FAIL' "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        # A crash or an error is no catch
        echo "$name: the check ended without a FAIL line: $(tail -n 1 "$scratch/$name.log")"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
    echo "no case ran"
    exit 1
fi
[ "$failed" -eq 0 ]
