#!/bin/bash
# ===========================================================================
# run.sh : cell and overflow targets against stand-in builds
# ===========================================================================

# The build here is made of stand-in DEFs, each a COMPONENTS section only,
# and route logs with the overflow line. A build at every target must pass;
# one cell over a target, one edge over capacity, or a route log without its
# overflow line must fail.
set -u
script=$(cd "$(dirname "$0")/../../.." && pwd)/scripts/cell_table
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cd "$scratch"

# def FILE KIND=COUNT...: a DEF with that many cells of each named kind
def() {
    python3 - "$@" <<'PY'
import sys
names = {"hold": ("hold{}", "BUFx2_ASAP7_75t_R"), "repair": ("rebuffer{}", "BUFx4_ASAP7_75t_R"),
         "logic": ("_{}_", "NAND2xp33_ASAP7_75t_R")}
lines = []
for item in sys.argv[2:]:
    kind, number = item.split("=")
    pattern, master = names[kind]
    lines += [f"    - {pattern.format(index)} {master} + PLACED ( 0 0 ) N ;" for index in range(int(number))]
with open(sys.argv[1], "w") as handle:
    handle.write(f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n")
PY
}

# build SHARD_HOLD TOP_HOLD TOP_REPAIR SHARD_EDGES TOP_EDGES
build() {
    rm -rf build
    mkdir -p build/syncache_shard/logs build/syncache_shard_eco build/syncache/logs
    def build/syncache_shard_eco/finish.def logic=10 hold=$1
    def build/syncache_shard/finish.def logic=10
    def build/syncache/finish.def logic=10 hold=$2 repair=$3
    echo "Global route: $4 edges over capacity; setup WNS 1.0 ps" > build/syncache_shard/logs/route.log
    echo "Global route: $5 edges over capacity; setup WNS 1.0 ps" > build/syncache/logs/route.log
}

passed=0
failed=0
expect() {
    local name=$1 want=$2 got
    if python3 "$script" --build-root build --shard-dir build/syncache_shard_eco > "$name.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "$name: $got as expected, $(tail -n 1 "$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        tail -n 6 "$name.log"
        failed=$((failed + 1))
    fi
}

build 2000 5000 20000 0 0
expect at_targets pass
build 2001 5000 20000 0 0
expect shard_hold_over fail
build 2000 5001 20000 0 0
expect top_hold_over fail
build 2000 5000 20001 0 0
expect top_repair_over fail
build 2000 5000 20000 1 0
expect shard_overflow fail
build 2000 5000 20000 0 0
echo "Global route ended" > build/syncache/logs/route.log
expect top_overflow_unread fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
