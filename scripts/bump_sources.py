#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py : supply feed points of the top level from its bump model
# ===========================================================================
#
# Writes signoff/syncache.bumps.toml, the power.sources of the top's static
# IR drop analysis. The model (specification, power grid section):
#
#   - flip-chip micro-bumps on a square array of PITCH um, VDD and VSS
#     alternating in a checkerboard, each bump on a PAD um square pad;
#   - a pad joins the M9 straps of its own net that lie wholly under it;
#   - each bump is modelled as feed points every STEP um along each of those
#     straps, over the pad's height.
#
# The array's columns are placed where a pad covers two straps of each net,
# and its rows start at ROW_ORIGIN. The M9 straps and the die outline are
# read from a DEF of the top level, so the file is written again whenever
# the die or the M9 straps change:
#
#     python3 scripts/bump_sources.py build/syncache/floorplan.def
#
# Usage: bump_sources.py DEF [OUTPUT]

import re
import sys

PITCH = 32.4        # um, three M9 strap pitches
PAD = 16.0          # um, pad side
STEP = 2.0          # um, between feed points along a strap
ROW_ORIGIN = 16.2   # um, centre of the first row of bumps
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    """Die outline and M9 stripe centre lines by net, in um."""
    units = 1000.0
    die = None
    straps = {net: [] for net in NETS}
    width = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and net in straps:
                x_start, x_end = match.group(2), match.group(4)
                if x_end not in ("*", x_start):
                    continue        # not a vertical strap
                width = int(match.group(1)) / units
                straps[net].append(int(x_start) / units)
    if die is None:
        sys.exit(f"bump_sources.py: no DIEAREA in {path}")
    for name in NETS:
        if not straps[name]:
            sys.exit(f"bump_sources.py: no {LAYER} straps of {name} in {path}")
        straps[name] = sorted(set(straps[name]))
    return die, width, straps


def covered(straps, centre, reach):
    return [x for x in straps if abs(x - centre) <= reach + 1e-9]


def column_origin(straps, reach):
    """First column centre, within one strap pitch of the first strap, at
    which a pad covers the most straps of its net, whichever net it has."""
    first = min(min(straps[name]) for name in NETS)
    pitch = straps[NETS[0]][1] - straps[NETS[0]][0]
    best = None
    steps = int(round(pitch / 0.01))
    for index in range(steps):
        centre = round(first + index * 0.01, 3)
        score = min(len(covered(straps[name], centre + pitch * 4, reach)) for name in NETS)
        if best is None or score > best[0]:
            best = (score, [centre])
        elif score == best[0]:
            best[1].append(centre)
    score, centres = best
    if score < 2:
        sys.exit("bump_sources.py: no column place covers two straps of each net")
    # The middle of the widest run of equal places
    return centres[len(centres) // 2], score


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: bump_sources.py DEF [OUTPUT]")
    def_path = sys.argv[1]
    output = sys.argv[2] if len(sys.argv) == 3 else "signoff/syncache.bumps.toml"
    die, width, straps = read_def(def_path)
    reach = PAD / 2 - width / 2
    origin, per_pad = column_origin(straps, reach)

    sources = {name: [] for name in NETS}
    bumps = {name: 0 for name in NETS}
    column = 0
    x = origin
    while x + PAD / 2 <= die[2] + 1e-9:
        row = 0
        y = ROW_ORIGIN
        while y + PAD / 2 <= die[3] + 1e-9:
            if x - PAD / 2 >= die[0] and y - PAD / 2 >= die[1]:
                name = NETS[(column + row) % 2]
                bumps[name] += 1
                for strap in covered(straps[name], x, reach):
                    point = y - PAD / 2 + STEP / 2
                    while point <= y + PAD / 2 - STEP / 2 + 1e-9:
                        sources[name].append((strap, point))
                        point += STEP
            row += 1
            y += PITCH
        column += 1
        x += PITCH

    with open(output, "w") as handle:
        handle.write("# Generated by scripts/bump_sources.py from the DEF %s; do not edit.\n" % def_path)
        handle.write("# Bump model of the top level: %.1f um array, VDD and VSS in a checkerboard,\n" % PITCH)
        handle.write("# %.0f um pads over at least %d M9 straps of their net, feed points every\n" % (PAD, per_pad))
        handle.write("# %.0f um along each; first column at x = %.3f um, first row at y = %.1f um.\n" % (STEP, origin, ROW_ORIGIN))
        handle.write("# Bumps: %s.\n" % ", ".join("%s %d" % (name, bumps[name]) for name in NETS))
        handle.write("\n[power]\n")
        for name in NETS:
            handle.write("sources.%s = [\n" % name)
            points = sources[name]
            for start in range(0, len(points), 6):
                chunk = points[start:start + 6]
                handle.write("    " + ", ".join('["%s", %.3f, %.3f]' % (LAYER, px, py) for px, py in chunk) + ",\n")
            handle.write("]\n")
    print("bump_sources.py: %s, %s" % (output, ", ".join(
        "%s %d bumps and %d points" % (name, bumps[name], len(sources[name])) for name in NETS)))


if __name__ == "__main__":
    main()
