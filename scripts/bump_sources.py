#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py : bump feed points for the drop analysis
# ===========================================================================
"""Write a grade's bump feed points from the final DEF's M9 straps.

Each rail is fed at bump sites on its own M9 straps, in columns at least
20 um apart (every strap that lies 20 um or more east of the last column
used) and in rows every 40 um, VSS rows offset by 20 um from VDD rows. A
site is a 16 um landing pad, given as five points along the strap inside
the pad.
"""

import os
import re
import sys

ROW_PITCH_UM = 40.0
COLUMN_SPACING_UM = 20.0
PAD_UM = 16.0
POINTS = 5
FIRST_ROW_UM = {"VDD": 20.0, "VSS": 40.0}


def straps(def_path):
    found = {}
    net = None
    inside = False
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            wire = re.search(r"\bM9\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
            if wire and net in FIRST_ROW_UM:
                x0, y0 = float(wire.group(2)), float(wire.group(3))
                x1 = x0 if wire.group(4) == "*" else float(wire.group(4))
                y1 = y0 if wire.group(5) == "*" else float(wire.group(5))
                if x0 != x1:
                    sys.exit(f"bump_sources: M9 strap of {net} is not vertical")
                found.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py FINAL.def OUT.toml")
    found = straps(sys.argv[1])
    if set(found) != set(FIRST_ROW_UM):
        sys.exit(f"bump_sources: M9 straps found only for {sorted(found)}")
    name = os.path.basename(sys.argv[2])
    lines = [f"# {name} : bump feed points, written by scripts/bump_sources.py", "", "[power.sources]"]
    for net in ("VDD", "VSS"):
        points = []
        columns = []
        for x, bottom, top in sorted(found[net]):
            if columns and x - columns[-1] < COLUMN_SPACING_UM:
                continue
            columns.append(x)
            row = FIRST_ROW_UM[net]
            while row - PAD_UM / 2 < top:
                for index in range(POINTS):
                    y = row - PAD_UM / 2 + index * PAD_UM / (POINTS - 1)
                    if bottom <= y <= top:
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
                row += ROW_PITCH_UM
        if not points:
            sys.exit(f"bump_sources: no feed point on {net}")
        lines.append(f"{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"{net}: {len(found[net])} straps, {len(columns)} bump columns, {len(points)} feed points")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
