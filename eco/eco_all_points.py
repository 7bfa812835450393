#!/usr/bin/env python3
# ===========================================================================
# eco_all_points.py : release 1.3 patch with new cells
# ===========================================================================

"""Build the release 1.3 patch of new cells on the routed release 1.2
netlist, from the tap nets that eco_points.py finds by function."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_points import (Patch, build_control, build_count, build_lanes,  # noqa: E402
                        far_lanes_of, find_points, register_name)

REC_OFF_FIRST = 10 * 32

# Buffers that drive a long net are placed at their driver, the rest
# beside their loads
DRIVER_PLACED = {"return_off_installer", "rec_off_enter"}
REC_OFF_BITS = 32

# Cell of each gate kind of the shared patch. The spare flip-flop keeps the
# bit, since it already hangs on a leaf of ctl_clk.
MASTERS = {
    "buf2":  "BUFx2_ASAP7_75t_R",
    "buf":   "BUFx4f_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_R",
    "nand3": "NAND3xp33_ASAP7_75t_R",
    "nand2": "NAND2xp5_ASAP7_75t_R",
    "and2":  "AND2x2_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "inv":   "INVx2_ASAP7_75t_L",
    "nor3":  "NOR3xp33_ASAP7_75t_L",
    "nor2":  "NOR2x1_ASAP7_75t_L",
    "or2":   "OR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
    "xor2":  "XOR2x1_ASAP7_75t_L",
}

# Lane gates on the path from the region buffers' read data into the room
# check and the queue load
LANE_MASTERS = {
    "nand3": "NAND3x1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "and2":  "AND2x4_ASAP7_75t_L",
    "buf":   "BUFx6f_ASAP7_75t_L",
}


# ---------------------------------------------------------------------------
# Lane masks
# ---------------------------------------------------------------------------

def rebuild_lanes(patch, found, lanes):
    """Take the kill at each lane's roots. The shared patch decodes the kill
    first and masks after it, which suits spares. Here every gate that the
    kill reaches takes type[2] and type[1] directly, beside the lane's own
    term, and type[0] with RETURN_OFF through a NOR2 of its own."""
    gates = {gate["role"]: gate for gate in patch.gates}
    dropped = set()
    gates["return_off_installer"]["kind"] = "BUFx12f_ASAP7_75t_L"
    return_in = gates["return_off_installer"]["output"]
    dropped.add("return_off_lanes")
    for lane, plan in enumerate(lanes):
        high = [found[f"type[{lane}][2]"], found[f"type[{lane}][1]"]]
        return_n = patch.gate("INVx6_ASAP7_75t_L", f"lane{lane}_return_off_n", f"lane {lane} RETURN_OFF low active",
                              {"A": return_in}, patch.net(f"lane{lane}_return_off_n"))

        # type[0] low under RETURN_OFF, one NOR2 beside each gate that
        # takes it, since the four lie apart
        def low_return(user):
            return patch.gate("NOR2x1_ASAP7_75t_L", f"lane{lane}_low_return_{user}",
                              f"lane {lane} type[0] 0 under RETURN_OFF",
                              {"A": plan["type_low"], "B": return_n},
                              patch.net(f"lane{lane}_low_return_{user}"))

        dropped |= {f"lane{lane}_kill_n", f"lane{lane}_type_high", f"lane{lane}_type_high_drive",
                    f"lane{lane}_kill"}
        kept_n = gates[f"lane{lane}_kept_n"]
        valid = kept_n["pins"]["B"]
        valid_n = gates[f"lane{lane}_discarded"]["pins"]["A"]
        kept_n.update(kind="AO31x2_ASAP7_75t_L",
                      pins={"A1": high[0], "A2": high[1], "A3": low_return("kept_n"), "B": valid_n})
        if f"lane{lane}_kept" in gates:
            gates[f"lane{lane}_kept"].update(kind="AOI31xp67_ASAP7_75t_L",
                                             pins={"A1": high[0], "A2": high[1], "A3": low_return("kept"),
                                                   "B": valid_n})
        gates[f"lane{lane}_discarded"].update(kind="AND4x1_ASAP7_75t_L",
                                              pins={"A": high[0], "B": high[1], "C": low_return("discarded"),
                                                    "D": valid})
        if f"lane{lane}_term_masked" in gates:
            term = gates[f"lane{lane}_term_masked"]["pins"]["A"]
            gates[f"lane{lane}_term_masked"].update(kind="AO31x2_ASAP7_75t_L",
                                                    pins={"A1": high[0], "A2": high[1],
                                                          "A3": low_return("term"), "B": term})
    patch.gates = [gate for gate in patch.gates if gate["role"] not in dropped]


# ---------------------------------------------------------------------------
# REC_OFF next value
# ---------------------------------------------------------------------------

def counter_register(netlist, index):
    name = f"u_counters.count[{index}]"
    found = [entry for entry in netlist.instances if register_name(entry[1]) == name]
    if len(found) != 1:
        sys.exit(f"eco_all_points: {name} matches {len(found)} instances")
    return found[0]


def build_rec_off(design, patch, found, returns):
    """REC_OFF takes count + returns when the group enters, else its old
    next value. The sum is a carry-select: bits 2:0 add the returns, and
    their carry selects bits 31:3 or their increment, both ready from the
    register. The group's entry and the carry select last, in one AO222 at
    each upper bit."""
    netlist = design.netlist
    registers = [counter_register(netlist, REC_OFF_FIRST + bit) for bit in range(REC_OFF_BITS)]
    state_n = [connections["QN"] for _, _, connections in registers]
    next_old = [connections["D"] for _, _, connections in registers]
    state = [patch.gate("INVx1_ASAP7_75t_R", f"rec_off_state{bit}", f"REC_OFF bit {bit}",
                        {"A": state_n[bit]}, patch.net(f"rec_off_state{bit}")) for bit in range(REC_OFF_BITS)]

    # Low bits with the returns
    low = [patch.gate("XOR2x1_ASAP7_75t_L", "rec_off_low0", "bit 0 with the returns",
                      {"A": state[0], "B": returns[0]}, patch.net("rec_off_low0"))]
    carry = patch.gate("AND2x2_ASAP7_75t_L", "rec_off_carry1", "carry into bit 1",
                       {"A": state[0], "B": returns[0]}, patch.net("rec_off_carry1"))
    for bit in (1, 2):
        half = patch.gate("XOR2x1_ASAP7_75t_L", f"rec_off_half{bit}", f"bit {bit} and the returns",
                          {"A": state[bit], "B": returns[bit]}, patch.net(f"rec_off_half{bit}"))
        low.append(patch.gate("XOR2x1_ASAP7_75t_L", f"rec_off_low{bit}", f"bit {bit} with the returns",
                              {"A": half, "B": carry}, patch.net(f"rec_off_low{bit}")))
        carry = patch.gate("MAJx2_ASAP7_75t_L", f"rec_off_carry{bit + 1}", f"carry into bit {bit + 1}",
                           {"A": state[bit], "B": returns[bit], "C": carry},
                           patch.net(f"rec_off_carry{bit + 1}"))

    # Increment of the upper bits: bit k toggles when bits 3 to k-1 are all
    # set. Their prefix, low active, is an OR of QN in groups of four.
    groups = {}
    for first in range(3, REC_OFF_BITS - 1, 4):
        members = [state_n[bit] for bit in range(first, min(first + 4, REC_OFF_BITS - 1))]
        kind = {1: None, 2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R"}[len(members)]
        pins = dict(zip("ABCD", members))
        groups[first] = members[0] if kind is None else patch.gate(
            kind, f"rec_off_group{first}", f"bits {first} and up not all set", pins, patch.net(f"rec_off_group{first}"))
    firsts = sorted(groups)
    ahead = {firsts[0]: None}
    for index, first in enumerate(firsts[1:] + [REC_OFF_BITS - 1], 1):
        inputs = [groups[earlier] for earlier in firsts[:index]]
        if len(inputs) > 4:
            inputs = [ahead[firsts[4]]] + inputs[4:]
        if len(inputs) == 1:
            ahead[first] = inputs[0]
            continue
        kind = {2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R"}[len(inputs)]
        ahead[first] = patch.gate(kind, f"rec_off_ahead{first}", f"bits 3 to {first - 1} not all set",
                                  dict(zip("ABCD", inputs)), patch.net(f"rec_off_ahead{first}"))
    increment = {3: state_n[3]}
    for bit in range(4, REC_OFF_BITS):
        first = max(start for start in ahead if start <= bit)
        inputs = ([] if ahead[first] is None else [ahead[first]]) + \
            [state_n[lower] for lower in range(first, bit)]
        if len(inputs) == 1:
            prefix_n = inputs[0]
        else:
            kind = {2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R"}[len(inputs)]
            prefix_n = patch.gate(kind, f"rec_off_prefix{bit}", f"bits 3 to {bit - 1} not all set",
                                  dict(zip("ABCD", inputs)), patch.net(f"rec_off_prefix{bit}"))
        increment[bit] = patch.gate("XOR2xp5_ASAP7_75t_R", f"rec_off_increment{bit}", f"bit {bit} incremented",
                                    {"A": state_n[bit], "B": prefix_n}, patch.net(f"rec_off_increment{bit}"))

    # Selects: the group enters while counting, with and without a carry
    # into bit 3, or the old next value
    enable = patch.gate("INVx1_ASAP7_75t_L", "rec_off_enable", "counters count",
                        {"A": found["count_hold"]}, patch.net("rec_off_enable"))
    no_carry = patch.gate("INVx1_ASAP7_75t_L", "rec_off_no_carry", "no carry into bit 3",
                          {"A": carry}, patch.net("rec_off_no_carry"))
    # The group's entry is tapped by one buffer at its driver, which keeps
    # the installer's own loads on it light, and each select is built
    # again for each half of the counter
    enqueue = patch.gate("BUFx4f_ASAP7_75t_L", "rec_off_enter", "group enters, towards REC_OFF",
                         {"A": found["group_enqueue"]}, patch.net("rec_off_enter"))
    selects = {"take": [patch.gate("AND2x2_ASAP7_75t_L", "rec_off_take", "group enters while counting",
                                   {"A": enqueue, "B": enable}, patch.net("rec_off_take"))] * 2}
    selects["carry"] = [patch.gate("AND3x4_ASAP7_75t_L", f"rec_off_take_carry{half}",
                                   "entering, carry into bit 3", {"A": enqueue, "B": enable, "C": carry},
                                   patch.net(f"rec_off_take_carry{half}")) for half in range(2)]
    selects["plain"] = [patch.gate("AND3x4_ASAP7_75t_L", f"rec_off_take_plain{half}",
                                   "entering, no carry into bit 3", {"A": enqueue, "B": enable, "C": no_carry},
                                   patch.net(f"rec_off_take_plain{half}")) for half in range(2)]
    selects["keep"] = [patch.gate("NAND2x2_ASAP7_75t_L", f"rec_off_keep{half}", "old next value",
                                  {"A": enqueue, "B": enable}, patch.net(f"rec_off_keep{half}"))
                       for half in range(2)]
    for bit in range(REC_OFF_BITS):
        next_net = patch.net(f"rec_off_next{bit}")
        half = 0 if bit < REC_OFF_BITS // 2 else 1
        if bit < 3:
            patch.gate("AO22x1_ASAP7_75t_L", f"rec_off_next{bit}", f"REC_OFF bit {bit} D",
                       {"A1": selects["take"][half], "A2": low[bit], "B1": selects["keep"][half],
                        "B2": next_old[bit]}, next_net)
        else:
            patch.gate("AO222x2_ASAP7_75t_L", f"rec_off_next{bit}", f"REC_OFF bit {bit} D",
                       {"A1": selects["carry"][half], "A2": increment[bit], "B1": selects["plain"][half],
                        "B2": state[bit], "C1": selects["keep"][half], "C2": next_old[bit]}, next_net)
        patch.move(registers[bit][1], "D", next_old[bit], next_net, f"REC_OFF bit {bit} takes the select")


def master_of(gate):
    kind = gate["kind"]
    if "_ASAP7_" in kind:
        return kind
    if kind == "flop":
        return None
    if gate["role"].startswith("lane") and kind in LANE_MASTERS:
        return LANE_MASTERS[kind]
    return MASTERS[kind]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed release 1.2 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed release 1.2 DEF")
    parser.add_argument("--flop", required=True, help="spare flip-flop on ctl_clk for the new bit")
    parser.add_argument("--out", required=True, help="folder of the cell and connection lists")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    netlist, design, found, taps = find_points(options.netlist, options.libraries)
    far_lanes = far_lanes_of(design, found, options.def_file)

    patch = Patch()
    build_control(patch, found)
    lanes = build_lanes(design, patch, found, far_lanes)
    rebuild_lanes(patch, found, lanes)
    sum0, odd, carry, pair_low_carry, pair_high_carry = build_count(patch, lanes)
    returns = [
        sum0,
        patch.gate("or2", "count_bit1", "count bit 1", {"A": odd, "B": carry}, patch.net("count1")),
        patch.gate("and2", "count_bit2", "count bit 2", {"A": pair_low_carry, "B": pair_high_carry},
                   patch.net("count2")),
    ]
    build_rec_off(design, patch, found, returns)

    # Names: each new gate is eco13_u_ and its role, its output net eco13_
    # and a net name, and the bit keeps the spare
    cells = []
    connections = []
    for gate in patch.gates:
        master = master_of(gate)
        instance = options.flop if master is None else "eco13_u_" + gate["role"]
        gate["spare"] = instance
        if master is not None:
            place = "driver" if gate["role"] in DRIVER_PLACED else "loads"
            cells.append((instance, master, place, gate["note"]))
        output = "QN" if master is None else "Y"
        for pin, net in list(gate["pins"].items()) + [(output, gate["output"])]:
            connections.append((instance, pin, net))
    for move in patch.moves:
        connections.append((move["instance"], move["pin"], move["new"]))

    names = [row[0] for row in cells]
    if len(set(names)) != len(names):
        sys.exit("eco_all_points: two gates share a name")

    with open(os.path.join(options.out, "cells.tsv"), "w") as handle:
        handle.write("instance\tmaster\tplace\tnote\n")
        for row in cells:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(options.out, "connections.tsv"), "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for row in connections:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(options.out, "points.tsv"), "w") as handle:
        handle.write("point\tfunction\tnet\tnote\n")
        for key, function, nets, note in taps:
            handle.write(f"{key}\t{function}\t{nets}\t{note}\n")

    print(f"new cells: {len(cells)}, pins connected: {len(connections)}, "
          f"pins moved: {len(patch.moves)}, far lanes: {sorted(far_lanes)}")


if __name__ == "__main__":
    main()
