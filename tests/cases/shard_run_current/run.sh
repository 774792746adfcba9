#!/bin/bash
# ===========================================================================
# run.sh : shard run guard against stale and partial shard runs
# ===========================================================================

# Each case writes a small shard build and a report in a scratch folder. The
# guard must pass the report that matches and fail every broken one.
set -u
script=$(cd "$(dirname "$0")/../../.." && pwd)/scripts/shard_run_current
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cd "$scratch"

mkdir -p build/syncache_shard/synth build/signoff/syncache_shard
echo "def" > build/syncache_shard/finish.def
echo "gds" > build/syncache_shard/syncache_shard.gds
echo "netlist" > build/syncache_shard/synth/syncache_shard.v

# report VERDICT POWER [FILE CONTENT]: a report that read the files as they
# are, or FILE as it was with CONTENT
report() {
    python3 - "$@" <<'PY'
import hashlib, json, sys
verdict, power = sys.argv[1], float(sys.argv[2])
files = ["build/syncache_shard/finish.def", "build/syncache_shard/syncache_shard.gds",
         "build/syncache_shard/synth/syncache_shard.v"]
inputs = {name: hashlib.sha256(open(name, "rb").read()).hexdigest() for name in files}
if len(sys.argv) > 3:
    inputs[sys.argv[3]] = hashlib.sha256(sys.argv[4].encode()).hexdigest()
figures = {"power_mw": {"value": power}} if power > 0 else {}
json.dump({"verdict": verdict, "inputs": inputs, "checks": {"power": {"figures": figures}}},
          open("build/signoff/syncache_shard/report.json", "w"))
PY
}

passed=0
failed=0
expect() {
    local name=$1 want=$2
    if "$script" --build-root build > "$scratch/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "$name: $got as expected, $(grep -m1 -E 'FAIL|pass' "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        failed=$((failed + 1))
    fi
}

report PASS 71.9
expect current pass
report PASS 71.9 build/syncache_shard/syncache_shard.gds "older gds"
expect gds_changed fail
report PARTIAL 71.9
expect partial_run fail
report PASS 0
expect no_power fail
rm build/signoff/syncache_shard/report.json
expect no_report fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
