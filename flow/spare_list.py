#!/usr/bin/env python3
# ===========================================================================
# spare_list.py : spare-cell list of the routed layout
# ===========================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spare_list.py FINAL.def CLUSTERS.rpt OUT.tsv")
def_path, cluster_path, out_path = sys.argv[1:]

# Cluster groups as the insertion wrote them
groups = {}
with open(cluster_path) as report:
    next(report)
    for line in report:
        fields = line.split()
        if len(fields) == 4:
            groups[fields[0]] = fields[1]

# Components and nets of the DEF
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]

spares = {}
for match in re.finditer(r"-\s+(spare_c(\d+)_\w+?)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         components):
    name, cluster, cell, x, y = match.groups()
    if name.endswith("_tie"):
        continue
    spares[name] = [cell, "c" + cluster, int(x) / units, int(y) / units, "-", "-"]

# Tie net of each spare, and the clock net of the spare flops. A spare
# with a pin on any other net has been taken by an ECO and leaves the list.
used = set()
for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", nets):
    net, pins = match.groups()
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
        if inst in spares:
            if net.endswith("_tie_lo"):
                spares[inst][4] = net
            elif pin == "CLK":
                spares[inst][5] = net
            else:
                used.add(inst)

missing = [name for name, row in spares.items() if row[4] == "-" and name not in used]
if not spares or missing:
    sys.exit(f"spare_list: {len(spares)} spares, {len(missing)} without a tie net {missing[:3]}")
for name in used:
    del spares[name]

with open(out_path, "w") as out:
    out.write("# Spare cells of menkib_rpf, written by flow/spare_list.py from the routed DEF\n")
    out.write("instance\tcell\tcluster\tgroup\tx_um\ty_um\ttie_net\tclock_net\n")
    for name in sorted(spares):
        cell, cluster, x, y, tie, clock = spares[name]
        out.write(f"{name}\t{cell}\t{cluster}\t{groups.get(cluster, '-')}\t{x:.3f}\t{y:.3f}\t{tie}\t{clock}\n")
print(f"spare_list: {len(spares)} spares in {len({row[1] for row in spares.values()})} clusters, "
      f"{len(used)} taken by an ECO and left out")
