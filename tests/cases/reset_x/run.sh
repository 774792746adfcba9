#!/bin/bash
# ===========================================================================
# run.sh : reset check against RTL with one reset removed
# ===========================================================================

# Each patch removes one reset from a copy of the RTL, and the check must
# then fail. The unpatched RTL must pass first, or the cases prove nothing
# and count as failed. Run from the repository root with SIM set.
set -u
cases=$(dirname "$0")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

# Unpatched RTL
usable=1
if RESET_X_WORK=$scratch/rtl scripts/reset_x > "$scratch/rtl.log" 2>&1; then
    echo "RTL as written: $(tail -n 1 "$scratch/rtl.log")"
else
    echo "RTL as written fails, so the cases are not judged: $(grep -m1 'FAIL' "$scratch/rtl.log")"
    usable=0
fi

# Patched RTL
for patch_file in "$cases"/*.patch; do
    name=$(basename "$patch_file" .patch)
    if [ "$usable" != 1 ]; then
        echo "$name: not judged"
        failed=$((failed + 1))
        continue
    fi
    if RESET_X_WORK=$scratch/$name scripts/reset_x "$patch_file" > "$scratch/$name.log" 2>&1; then
        echo "$name: the check passed RTL with a reset removed"
        failed=$((failed + 1))
    elif grep -q 'does not apply' "$scratch/$name.log"; then
        echo "$name: $(grep -m1 'FAIL' "$scratch/$name.log")"
        failed=$((failed + 1))
    else
        echo "$name: caught, $(grep -m1 '^UNKNOWN' "$scratch/$name.log")"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
