#!/usr/bin/env python3
# ===========================================================================
# cut_wires.py : route guides across floorplan cut lines
# ===========================================================================
"""Count the nets whose global-route guides cross a cut line.

usage: cut_wires.py ROUTE_GUIDE CUT [CUT ...]

A cut is x=X:Y0:Y1 (a vertical line from Y0 to Y1, crossed by guides on
the horizontal layers M2, M4 and M6) or y=Y:X0:X1 (crossed on M3, M5 and
M7), in microns. Each net counts once per layer, and the nets are grouped
by the unit that their name starts with.
"""

import collections
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def parse_cut(text):
    axis, rest = text.split("=")
    where, low, high = (float(v) for v in rest.split(":"))
    if axis not in ("x", "y"):
        raise SystemExit(f"cut_wires: bad cut {text}")
    return axis, where, low, high


def unit_of(net):
    name = net.lstrip("\\")
    match = re.match(r"(u_[a-z_]+)(?:\.(g_(?:queue|bank)\[\d+\]))?", name)
    if not match:
        return "top"
    return match.group(1) + ("." + match.group(2) if match.group(2) else "")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    cuts = [parse_cut(c) for c in sys.argv[2:]]
    counts = [collections.defaultdict(set) for _ in cuts]
    units = [collections.defaultdict(set) for _ in cuts]
    net = None
    with open(sys.argv[1]) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in fields[:4])
            layer = fields[4]
            for index, (axis, where, low, high) in enumerate(cuts):
                if axis == "x" and layer in HORIZONTAL:
                    crosses = x0 < where < x1 and y1 > low and y0 < high
                elif axis == "y" and layer in VERTICAL:
                    crosses = y0 < where < y1 and x1 > low and x0 < high
                else:
                    crosses = False
                if crosses:
                    counts[index][layer].add(net)
                    units[index][unit_of(net)].add(net)
    for index, text in enumerate(sys.argv[2:]):
        layers = HORIZONTAL if cuts[index][0] == "x" else VERTICAL
        total = set().union(*(counts[index][l] for l in layers)) if counts[index] else set()
        by_layer = "  ".join(f"{l} {len(counts[index][l]):5d}" for l in layers)
        print(f"{text:24s} nets {len(total):5d}  {by_layer}")
        ranked = sorted(units[index].items(), key=lambda item: -len(item[1]))
        print("    " + ", ".join(f"{u} {len(n)}" for u, n in ranked[:10]))


if __name__ == "__main__":
    main()
