#!/bin/bash
# ===========================================================================
# run.sh : floorplan check against deliberately broken layouts
# ===========================================================================

# Each case edits a copy of a level's placed DEF and must make the check
# fail. Run from the repository root after placing both levels.
set -u
build_root=${BUILD_ROOT:-build}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
# The top is built on the changed shard
export SHARD_DIR=${SHARD_DIR:-$build_root/syncache_shard_eco}
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0
for edit in "$cases"/*.sed "$cases"/*.pl; do
    [ -e "$edit" ] || continue
    name=$(basename "$edit")
    name=${name%.*}
    case $name in
        shard_*) design=syncache_shard ;;
        top_*)   design=syncache ;;
    esac

    case $edit in
        *.sed) sed -f "$edit" "$build_root/$design/place.def" > "$scratch/$name.def" ;;
        *.pl)  perl -0777 -p "$edit" "$build_root/$design/place.def" > "$scratch/$name.def" ;;
    esac
    if [ $? -ne 0 ]; then
        echo "$name: the edit did not run"
        failed=$((failed + 1))
        continue
    fi
    if cmp -s "$scratch/$name.def" "$build_root/$design/place.def"; then
        echo "$name: the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    if DESIGN=$design BUILD_DIR=$build_root/$design PLATFORM_DIR=$platform CHECK_DEF=$scratch/$name.def \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$scratch/$name.log" 2>&1; then
        echo "$name: the check passed a broken layout"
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
