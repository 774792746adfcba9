#!/bin/bash
# ===========================================================================
# run.sh : hand-off collection against incomplete and changing builds
# ===========================================================================

# The build here is made of small stand-in files: a line of text each, and
# GDS files whose shard cell holds one rectangle and one via. The layout
# tool is replaced by a stand-in that writes a one-clock SDC, so that the
# cases run in seconds and test the collection alone. The complete build
# must pass first and every broken one must fail.
set -u
repository=$(cd "$(dirname "$0")/../../.." && pwd)
script=$repository/scripts/handoff
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cd "$scratch"

# Stand-in layout tool. A case may name a file for it to change, as a
# build still writing into the folder would.
cat > stand_in_pnr.sh <<'SH'
#!/bin/bash
[ "${STAND_IN_EMPTY:-0}" = 1 ] && exit 0
# Like the top's flow, the stand-in takes the shard's views only from SHARD_DIR.
if [ "$DESIGN" = syncache ] && [ ! -f "${SHARD_DIR:-/none}/views/syncache_shard.lef" ]; then
    echo "the top needs SHARD_DIR with the shard's views" >&2
    exit 1
fi
echo "create_clock -name clk -period 1000 [get_ports clk]" > "$SDC_OUT"
echo "# $DESIGN $SDC_MODE" >> "$SDC_OUT"
if [ -n "${STAND_IN_TOUCH:-}" ]; then
    echo "late write" >> "$STAND_IN_TOUCH"
fi
SH
chmod +x stand_in_pnr.sh
export PNR="$scratch/stand_in_pnr.sh"
export PNR_VERSION="stand-in 1.0"

# gds FILE LEVEL SHIFT VIA: a GDS whose shard cell holds a rectangle moved
# by SHIFT and a via cell named VIA. The top's file also places the shard,
# with its elements in the opposite order, as a merge may write them.
gds() {
    python3 - "$@" <<'PY'
import struct, sys
path, level, shift, via = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data
def name(kind, text):
    text = text.encode()
    return record(kind, text + b"\0" * (len(text) % 2))
def rectangle(x, y):
    points = [x, y, x + 100, y, x + 100, y + 50, x, y + 50, x, y]
    return (record(0x0800) + record(0x0D02, struct.pack(">h", 19)) + record(0x0E02, struct.pack(">h", 0))
            + record(0x1003, struct.pack(">10i", *points)) + record(0x1100))
def place(cell, x, y):
    return record(0x0A00) + name(0x1206, cell) + record(0x1003, struct.pack(">2i", x, y)) + record(0x1100)
def cell(cell_name, elements):
    return record(0x0502, bytes(24)) + name(0x0606, cell_name) + b"".join(elements) + record(0x0700)
shard = [rectangle(shift, 0), place(via, 40, 20)]
cells = [cell(via, [rectangle(0, 0)])]
if level == "top":
    cells += [cell("syncache_shard", shard[::-1]), cell("syncache", [place("syncache_shard", 0, 0)])]
else:
    cells += [cell("syncache_shard", shard)]
units = bytes.fromhex("3E4189374BC6A7EF3944B82FA09B5A51")
library = (record(0x0002, struct.pack(">h", 600)) + record(0x0102, bytes(24)) + name(0x0206, "handoff")
           + record(0x0305, units) + b"".join(cells) + record(0x0400))
open(path, "wb").write(library)
PY
}

# A complete stand-in build of both levels
make_build() {
    rm -rf build
    mkdir -p build/syncache_shard_eco/views build/syncache
    for name in finish.odb finish.def finish.v finish.spef views/syncache_shard.lef views/syncache_shard_slow.lib \
                views/syncache_shard_typical.lib views/syncache_shard_fast.lib; do
        echo "stand-in shard $name" > build/syncache_shard_eco/$name
    done
    for name in finish.odb finish.def finish.v finish.spef; do
        echo "stand-in top $name" > build/syncache/$name
    done
    gds build/syncache_shard_eco/syncache_shard.gds shard 0 VIA_VIA45
    gds build/syncache/syncache.gds top 0 VIA_VIA34
}

# Run r10 has a record under runs/, r99 has none.
runs_file() {
    printf '[signoff]\nshard = "%s"\ntop   = "%s"\n' "$1" "$2" > runs.toml
}

passed=0
failed=0
expect() {
    local name=$1 want=$2
    rm -rf out
    if python3 "$script" --build-root build --out out --runs runs.toml > "$name.log" 2>&1; then got=pass; else got=fail; fi

    # A failed collection leaves no folder that could pass for a hand-off.
    if [ "$got" = fail ] && [ -e out -o -e out.partial ]; then
        echo "$name: failed but left a hand-off folder behind"
        failed=$((failed + 1))
        return
    fi
    if [ "$got" = "$want" ]; then
        echo "$name: $got as expected, $(grep -m1 -E 'FAIL|^handoff:' "$name.log")"
        passed=$((passed + 1))
    else
        echo "$name: $got, expected $want"
        tail -n 5 "$name.log"
        failed=$((failed + 1))
    fi
}

# Complete build. The manifest must list every file of the folder with the
# hash and size it has, and each copy must equal its source.
make_build
runs_file r10 r10
expect complete pass
if [ -f out/MANIFEST.json ]; then
    if python3 - "$repository" <<'PY'
import hashlib, json, os, sys
repository = sys.argv[1]
manifest = json.load(open("out/MANIFEST.json"))
listed = {entry["file"]: entry for entry in manifest["files"]}
present = {os.path.relpath(os.path.join(folder, name), "out")
           for folder, _, names in os.walk("out") for name in names} - {"MANIFEST.json"}
problems = []
if len(listed) != 20 or set(listed) != present:
    problems.append(f"{len(listed)} files listed, {len(present)} present")
for name, entry in listed.items():
    data = open(os.path.join("out", name), "rb").read()
    if hashlib.sha256(data).hexdigest() != entry["sha256"] or len(data) != entry["size"]:
        problems.append(f"{name}: hash or size not as listed")
    if entry["signoff_run"] != "r10" or not entry["kind"]:
        problems.append(f"{name}: no run or kind")
    if open(os.path.join(repository, entry["source"]), "rb").read() != data:
        problems.append(f"{name}: not equal to {entry['source']}")
if len(manifest["commit"]) != 40:
    problems.append("no commit")
if manifest.get("layout_tool_version") != "stand-in 1.0":
    problems.append("no layout tool version")
for level in ("syncache_shard", "syncache"):
    if f"{level}/{level}.odb" not in listed:
        problems.append(f"no finished database of {level}")
for problem in problems:
    print(problem)
sys.exit(1 if problems else 0)
PY
    then
        echo "complete: manifest lists all 20 files, databases included, with their hashes, sizes, sources, runs and the layout tool's version"
        passed=$((passed + 1))
    else
        echo "complete: manifest does not match the folder"
        failed=$((failed + 1))
    fi
fi

# One view removed
rm build/syncache_shard_eco/views/syncache_shard_typical.lib
expect view_missing fail

# A finished database missing
make_build
rm build/syncache/finish.odb
expect top_database_missing fail

# No layout tool version for the databases
make_build
PNR_VERSION= expect layout_tool_version_unset fail

# One file empty
make_build
: > build/syncache/finish.spef
expect parasitics_empty fail
make_build

# No run named, a run without a record, no runs file
runs_file "" r10
expect shard_run_unnamed fail
runs_file r10 r99
expect top_run_without_record fail
rm runs.toml
expect runs_file_missing fail
runs_file r10 r10

# The top's GDS merged from another layout of the shard
gds build/syncache/syncache.gds top 54 VIA_VIA34
expect top_gds_other_shard fail
make_build

# A source that changes after it was copied
STAND_IN_TOUCH=$scratch/build/syncache/finish.v expect netlist_changed fail

# Constraints that the tool did not write
STAND_IN_EMPTY=1 expect constraints_missing fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
