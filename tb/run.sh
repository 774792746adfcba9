#!/bin/sh
# ============================================================================
# run.sh : build the testbench once and run every test
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
TESTS="workload latency backpressure core_reset apb_reset reset_access dr1 dr2 dr3 dr4 dr5 models"
FILES=tb/syncache_tb.f
PLUSARGS=""

# Options: --files LIST builds from another file list, --plusarg ARG is
# given to every run
while [ $# -gt 0 ]; do
    case "$1" in
        --files)   FILES=$2; shift 2 ;;
        --plusarg) PLUSARGS="$PLUSARGS $2"; shift 2 ;;
        *)         break ;;
    esac
done

# SIM names the four-state simulator's command, which takes a file list,
# and JOBS the number of build threads
MODE=verilator
if [ -n "${SIM:-}" ]; then
    MODE=four-state
fi

BUILD_DIR=${1:-$ROOT/build/bench}
mkdir -p "$BUILD_DIR/logs"
BUILD_DIR=$(cd "$BUILD_DIR" && pwd)
cd "$ROOT"

# Build
if [ "$MODE" = "verilator" ]; then
    verilator --binary --timing -Wno-fatal -j "${JOBS:-2}" --timescale 1ns/1ps \
        -f "$FILES" --top-module syncache_tb -Mdir "$BUILD_DIR/obj" \
        > "$BUILD_DIR/logs/build.log" 2>&1 || {
        echo "build failed, see $BUILD_DIR/logs/build.log"
        exit 1
    }
fi

# Runs
failed=0
for test in $TESTS; do
    log="$BUILD_DIR/logs/$MODE-$test.log"
    start=$(date +%s.%N)
    if [ "$MODE" = "verilator" ]; then
        "$BUILD_DIR/obj/Vsyncache_tb" +test="$test" $PLUSARGS +period_ns=1.0 > "$log" 2>&1
    else
        $SIM -f "$FILES" --top syncache_tb +test="$test" $PLUSARGS +period_ns=1.0 > "$log" 2>&1
    fi
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf '%-14s PASS  %6.2f s\n' "$test" "$seconds"
    else
        printf '%-14s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$(grep -m 1 '^ERROR' "$log" | cut -c 1-100)"
        failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$failed of $(echo $TESTS | wc -w) runs failed"
[ "$failed" -eq 0 ]
