#!/bin/bash
# ===========================================================================
# run.sh : make release refuses a changed tree and a used build folder
# ===========================================================================

# Each case clones the committed repository into a scratch folder, breaks
# one condition of the release procedure, and runs make release there, which
# must stop at its guard before building anything. The guards are the only
# part of make release judged here; the procedure itself is the release run.
set -u
repository=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

# expect NAME MESSAGE: make release in the clone must fail with MESSAGE and
# leave no stage output behind
expect() {
    local name=$1 message=$2
    if (cd "$scratch/clone" && make --no-print-directory release THREADS=1 BUILD_ROOT=build) > "$scratch/$name.log" 2>&1; then
        echo "$name: make release went on"
        failed=$((failed + 1))
    elif grep -q "$message" "$scratch/$name.log" && [ -z "$(ls "$scratch/clone/build" 2>/dev/null | grep -v '^marker$')" ]; then
        echo "$name: stopped as expected, $(grep -m1 "$message" "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: failed for another reason or left files behind"
        tail -n 5 "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

fresh_clone() {
    rm -rf "$scratch/clone"
    git clone -q "$repository" "$scratch/clone"
}

# A file changed in the working tree
fresh_clone
echo "# changed" >> "$scratch/clone/README.md"
expect tree_changed "the working tree is not clean"

# A file left in the build folder by an earlier build
fresh_clone
mkdir -p "$scratch/clone/build"
touch "$scratch/clone/build/marker"
expect build_used "build/ is not empty"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
