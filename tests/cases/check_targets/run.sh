#!/bin/bash
# ===========================================================================
# run.sh : target check against deliberately broken layouts
# ===========================================================================

# Each case edits a copy of a level's final DEF, or of its placed DEF before
# routing, and the check must then fail. The unedited layout must pass
# first, or the cases of that level prove nothing and count as failed. Run
# from the repository root.
set -u
build_root=${BUILD_ROOT:-build}
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

# Unedited layouts
declare -A layout options usable
for design in syncache_shard syncache; do
    if [ -f "$build_root/$design/finish.def" ]; then
        layout[$design]=$build_root/$design/finish.def
        options[$design]=""
    else
        layout[$design]=$build_root/$design/place.def
        options[$design]=--placed
    fi
    if BUILD_ROOT=$build_root scripts/check_targets $design ${options[$design]} > "$scratch/$design.log" 2>&1; then
        echo "$design as built: $(tail -n 1 "$scratch/$design.log")"
        usable[$design]=1
    else
        echo "$design as built fails, so its cases are not judged: $(grep -m1 'FAIL' "$scratch/$design.log")"
        usable[$design]=0
    fi
done

# Broken layouts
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

    original=${layout[$design]}
    case $edit in
        *.sed) sed -f "$edit" "$original" > "$scratch/$name.def" ;;
        *.pl)  perl -0777 -p "$edit" "$original" > "$scratch/$name.def" ;;
    esac
    if cmp -s "$scratch/$name.def" "$original"; then
        echo "$name: the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi

    if BUILD_ROOT=$build_root scripts/check_targets $design ${options[$design]} --def "$scratch/$name.def" \
        > "$scratch/$name.log" 2>&1; then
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
