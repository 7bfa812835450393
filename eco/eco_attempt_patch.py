#!/usr/bin/env python3
# ===========================================================================
# eco_attempt_patch.py : pin edits on top of a spare-cell patch
# ===========================================================================

"""Apply pin edits to the routed netlist on top of an earlier connection
list, and write the patched netlist, its connection list and a summary."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_points import read_places, write_patched  # noqa: E402
from eco_points_sim import read_cells, read_netlist  # noqa: E402


def read_edits(path):
    edits = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 3 and fields[0] != "instance":
                edits.append(tuple(fields))
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--start", help="earlier connection list")
    parser.add_argument("--edits", action="append", default=[],
                        help="instance, pin, net; net '-' restores the routed connection")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    cells = read_cells(options.libraries)
    netlist = read_netlist(options.netlist, cells)
    index = {name: number for number, (_, name, _) in enumerate(netlist.instances)}

    # Start list, then edits in order
    wanted = collections.OrderedDict()
    sources = ([options.start] if options.start else []) + options.edits
    for path in sources:
        for name, pin, net in read_edits(path):
            if name not in index:
                sys.exit(f"eco_attempt_patch: no instance {name}")
            original = netlist.instances[index[name]][2]
            wanted[(name, pin)] = original.get(pin) if net == "-" else net

    changed = {}
    for (name, pin), net in wanted.items():
        cell, _, connections = netlist.instances[index[name]]
        current = changed.setdefault(name, (cell, dict(connections)))[1]
        if net is None:
            current.pop(pin, None)
        else:
            current[pin] = net

    # Spares handed back keep their tie nets and drop out
    for name in list(changed):
        if changed[name][1] == netlist.instances[index[name]][2]:
            del changed[name]

    known = set(netlist.driver) | set(netlist.readers)
    new_nets = sorted({net for _, connections in changed.values() for net in connections.values()} - known)
    write_patched(options.netlist, os.path.join(options.out, "menkib_rpf.v"), netlist, changed, new_nets)

    with open(os.path.join(options.out, "connections.tsv"), "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for name, (cell, connections) in changed.items():
            original = netlist.instances[index[name]][2]
            for pin, net in connections.items():
                if original.get(pin) != net:
                    handle.write(f"{name}\t{pin}\t{net}\n")

    # Final pins of every net that the patch touches
    pins = collections.defaultdict(set)
    touched = set()
    for name, (cell, connections) in changed.items():
        original = netlist.instances[index[name]][2]
        for pin, net in connections.items():
            if original.get(pin) != net:
                touched |= {net, original.get(pin)}
    touched.discard(None)
    for net in touched:
        if net in netlist.driver and netlist.driver[net][0] != "port":
            pins[net].add(netlist.instances[netlist.driver[net][0]][1])
        for number, _ in netlist.readers.get(net, []):
            pins[net].add(netlist.instances[number][1])
    for name, (cell, connections) in changed.items():
        original = netlist.instances[index[name]][2]
        for pin, net in original.items():
            if connections.get(pin) != net and net in pins:
                pins[net].discard(name)
        for pin, net in connections.items():
            if net in touched:
                pins[net].add(name)
    places = read_places(options.def_file, {name for names in pins.values() for name in names})

    spans = []
    for net, names in pins.items():
        points = [places[name] for name in names if name in places]
        if len(points) < 2 or "tie_lo" in net:
            continue
        span = (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points))
        spans.append((span, net, len(points)))
    spans.sort(reverse=True)

    spares = collections.Counter(name.split("_")[2] for name in changed if name.startswith("spare_"))
    moved = sum(1 for name in changed if not name.startswith("spare_"))
    lines = [f"spares used: {sum(spares.values())} ("
             + ", ".join(f"{kind} {count}" for kind, count in sorted(spares.items())) + ")",
             f"existing cells with moved pins: {moved}",
             f"pin connections changed: {sum(1 for _ in open(os.path.join(options.out, 'connections.tsv'))) - 1}",
             "", "nets by half perimeter (um)"]
    lines += [f"  {span:7.1f}  {count:3d} pins  {net}" for span, net, count in spans[:25]]
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
