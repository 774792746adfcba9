#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ===========================================================================

set -euo pipefail

design=$1
netlist=$2
work_dir=$3
shift 3
rtl_files=("$@")

threads=${THREADS:-4}
wall_s=${EQUIV_WALL_S:-1200}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
stages=${EQUIV_STAGES:-}

# eqcheck refuses paths through symbolic links and inputs in its own folder
repo=$(pwd -P)
work=$(realpath -m "$work_dir")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/libs"

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

lib_dir=$(realpath "$platform/lib/NLDM")
libs=()
for flavour in LVT RVT SLVT; do
    for lib in "$lib_dir"/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*; do
        name=$(basename "$lib" .gz)
        case $lib in
            *.gz) gzip -dc "$lib" > "$work/libs/$name" ;;
            *)    cp "$lib" "$work/libs/$name" ;;
        esac
        libs+=("libs/$name")
    done
done
for macro in fakeram_256x128 fakeram7_64x256; do
    cp "$lib_dir/$macro.lib" "$work/libs/"
    libs+=("libs/$macro.lib")
done

# ---------------------------------------------------------------------------
# Netlist under test
# ---------------------------------------------------------------------------

case $netlist in
    *.odb)
        cat > "$work/write_netlist.tcl" <<EOF
read_db $(realpath "$netlist")
write_verilog $work/net/$design.layout.v
EOF
        laypnr -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
        ;;
    *.v)
        cp "$netlist" "$work/net/$design.layout.v"
        ;;
    *)
        echo "equiv.sh: $netlist is neither a .v netlist nor an .odb database" >&2
        exit 2
        ;;
esac

# Scan outputs are taken off both sides, since the RTL ties them low
python3 - "$work/net/$design.layout.v" "$work/net/$design.v" "$design" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equiv.sh: module {top} not found in {source}")
ports = [p.strip() for p in header.group(1).split(",")]
kept = [p for p in ports if p and not p.startswith("scan_out")]
if len(kept) == len(ports):
    sys.exit(f"equiv.sh: {top} has no scan_out port")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)scan_out\b", r"wire\1scan_out", text)
if count == 0:
    sys.exit(f"equiv.sh: no output declaration of scan_out in {source}")
open(target, "w").write(text)
EOF

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

rtl_paths=()
for file in "${rtl_files[@]}"; do
    rtl_paths+=("$(cd "$repo" && realpath "$file")")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$work/$lib")
done
(
    cd "$work"
    gatesyn ref --top "$design" "${lib_args[@]}" --remove-port scan_out \
        --threads "$threads" --findings ref/findings.txt \
        -o "ref/$design.ref.v" "${rtl_paths[@]}"
) > "$work/ref.log" 2>&1 || { tail -n 30 "$work/ref.log"; exit 2; }

hints=""
if [[ -n $stages && -d $stages ]]; then
    cp -r "$stages" "$work/stages"
    hints="hints: ['stages']"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['ref/$design.ref.v', 'ref/$design.ref.v.boxes']"
    echo "  - ['net/$design.v', 'ref/$design.ref.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
    [[ -n $hints ]] && echo "$hints"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 15 eqcheck.out
echo "equiv.sh: eqcheck exit $status"
exit "$status"
