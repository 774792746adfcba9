#!/bin/bash
# ===========================================================================
# run.sh : bump model check against a stale copy
# ===========================================================================

# The committed bump model must pass; a copy with one bump moved by 1 um
# and a copy with one bump removed must fail. Run from the repository root
# after the top's floorplan is built.
set -u
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

expect() {
    local name=$1 want=$2 model=$3 got
    if make --no-print-directory check-bumps BUMP_MODEL=$model CHECKS_DIR=$scratch/checks > "$scratch/$name.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "$name: $got as expected, $(grep -m1 '^bump model' "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        tail -n 5 "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

model=signoff/syncache.bumps.toml
expect committed pass $model

# The first feed point of the file, moved by 1 um in x
python3 - "$model" "$scratch/moved.toml" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'\["M9", (\d+\.\d+),', text)
if not match:
    sys.exit("no feed point found")
moved = f"{float(match.group(1)) + 1.0:.3f}"
open(sys.argv[2], "w").write(text[:match.start(1)] + moved + text[match.end(1):])
PY
expect bump_moved fail "$scratch/moved.toml"

# The last feed point of the file removed
python3 - "$model" "$scratch/removed.toml" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
points = list(re.finditer(r',?\s*\["M9", \d+\.\d+, \d+\.\d+\]', text))
if not points:
    sys.exit("no feed point found")
last = points[-1]
open(sys.argv[2], "w").write(text[:last.start()] + text[last.end():])
PY
expect bump_removed fail "$scratch/removed.toml"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
