#!/bin/bash
# ===========================================================================
# run.sh : the top reads its shard's views only from SHARD_DIR
# ===========================================================================

# The top's picture of its finished DEF is drawn three times: with SHARD_DIR
# unset and with SHARD_DIR naming an empty folder it must fail, and with the
# build's own shard folder it must write the picture. The same rule holds in
# the top's flow settings, which are sourced the same way. The own checks
# that read the top's shard (scan shift, targets, flat timing) must stop
# with SHARD_DIR unset. Run from the repository root after the top is
# finished.
set -u
build_root=${BUILD_ROOT:-build}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
shard_dir=${SHARD_DIR:-$build_root/syncache_shard_eco}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

if [ ! -f "$build_root/syncache/finish.def" ]; then
    echo "$build_root/syncache/finish.def is missing: finish the top first"
    exit 1
fi

passed=0
failed=0

# picture NAME WANT SHARD_DIR_VALUE: draws the top's picture, with the
# variable unset when the value is "-"
picture() {
    local name=$1 want=$2 value=$3 got
    local image=$scratch/$name.png
    local environment=(DESIGN=syncache BUILD_DIR=$build_root/syncache PLATFORM_DIR=$platform STAGE=finish QT_QPA_PLATFORM=offscreen
                       IMAGE=$image IMAGE_WIDTH=200)
    if [ "$value" != - ]; then
        environment+=(SHARD_DIR=$value)
    fi
    # The finishing stage draws its picture with OpenROAD in the same way.
    if env -u SHARD_DIR "${environment[@]}" openroad -no_init -no_splash -exit flow/picture.tcl > "$scratch/$name.log" 2>&1 \
            && [ -s "$image" ]; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "$name: $got as expected$([ $got = fail ] && echo ", $(grep -m1 -i 'error' "$scratch/$name.log")")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        tail -n 5 "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

# command NAME WANT COMMAND...: an own check of the top run with SHARD_DIR
# unset, which must stop rather than read another build's shard
command_case() {
    local name=$1 want=$2 got
    shift 2
    if env -u SHARD_DIR "$@" > "$scratch/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ] && grep -q "SHARD_DIR" "$scratch/$name.log"; then
        echo "$name: $got as expected, $(grep -m1 'SHARD_DIR' "$scratch/$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want with a message naming SHARD_DIR"
        tail -n 5 "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

mkdir -p "$scratch/empty"
picture shard_dir_unset fail -
picture shard_dir_empty fail "$scratch/empty"
picture shard_dir_of_build pass "$shard_dir"

command_case scan_shift_unset fail env BUILD_ROOT=$build_root PLATFORM_DIR=$platform SIM="${SIM:-simulator}" \
    scripts/scan_shift syncache --work "$scratch/scan_shift"
command_case targets_unset fail env BUILD_ROOT=$build_root PLATFORM_DIR=$platform scripts/check_targets syncache
command_case flat_timing_unset fail env BUILD_ROOT=$build_root PLATFORM_DIR=$platform \
    openroad -no_init -no_splash -exit scripts/flat_timing.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
