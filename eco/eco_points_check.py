#!/usr/bin/env python3
# ===========================================================================
# eco_points_check.py : patched netlist against the release 1.3 synthesis
# ===========================================================================

"""Compare the next state of every register, clock gate and macro input and
every output port of two netlists by random-word simulation."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_points_sim import (WIDTH, Model, Stimulus, ones,  # noqa: E402
                            read_cells, read_netlist, register_name)

# Scan outputs differ by construction, and spares and lockup latches have no
# counterpart in the synthesized netlist
SKIPPED = ("port scan_out", "spare_", "scan_lockup_")

RETURN_TYPE = {"rdata_out[42]": "one", "rdata_out[41]": "one"}


def returns_everywhere(profile):
    for lane in range(4):
        for pin, rule in RETURN_TYPE.items():
            profile[f"g_region_buffer[{lane}].u_buffer.u_macro/{pin}"] = rule
    return profile


# Register states that random words seldom reach all at once
PROFILES = {
    "random": {},
    "returns": returns_everywhere({
        "u_ctl_regs.return_off": "one",
        "u_installer.group_valid": "one",
        "core_reset": "zero",
        "u_ctl_regs.ctrl[1]": "often",
    }),
    "returns_install_off": returns_everywhere({
        "u_ctl_regs.return_off": "one",
        "u_installer.group_valid": "one",
        "core_reset": "zero",
        "u_ctl_regs.ctrl[1]": "zero",
    }),
    "returns_room": returns_everywhere({
        "u_ctl_regs.return_off": "often",
        "u_installer.group_valid": "one",
        "core_reset": "zero",
        "u_ctl_regs.ctrl[1]": "one",
        **{f"u_installer.queue_count[{index}]": "seldom" for index in range(20)},
    }),
    "ctrl_access": {
        "u_ctl_regs.write_word[0]": "one", "u_ctl_regs.write_aligned": "one",
        "u_ctl_regs.write_address_held": "one", "u_ctl_regs.write_data_held": "one",
        "u_ctl_regs.write_strobe[0]": "often", "u_ctl_regs.bvalid_reg": "seldom",
        "u_ctl_regs.core_reset_seen": "seldom", "u_ctl_regs.aresetn_port": "often",
        "u_ctl_regs.read_word[0]": "one", "u_ctl_regs.read_aligned": "often",
        "u_ctl_regs.read_address_held": "one", "u_ctl_regs.rvalid_reg": "seldom",
    },
}


def new_flop_alias(netlist, net):
    """Spare flip-flop whose QN drives the new bit, as the synthesized
    register with the opposite state."""
    for cell, name, connections in netlist.instances:
        if cell.startswith("SDFH") and connections.get("QN") == net:
            return {register_name(name): "~u_ctl_regs.return_off"}
    sys.exit(f"eco_points_check: no flip-flop drives {net}")


def compare(first, second, profiles, seeds):
    mismatched = collections.Counter()
    compared = 0
    vectors = 0
    only = set()
    firing = collections.Counter()
    for profile_name in profiles:
        for seed in seeds:
            stimulus = Stimulus(seed, PROFILES[profile_name])
            first_ends = first.endpoints(first.run(stimulus))
            second_ends = second.endpoints(second.run(stimulus))
            names = [name for name in second_ends if not name.startswith(SKIPPED)]
            only |= {name for name in set(first_ends) ^ set(second_ends) if not name.startswith(SKIPPED)}
            for name in names:
                if name not in first_ends:
                    continue
                compared += 0 if vectors else 1
                difference = first_ends[name] ^ second_ends[name]
                if difference:
                    mismatched[name] += ones(difference)
            for name in ("u_ctl_regs.return_off/D", "u_ctl_regs.axi_rdata[5]/D"):
                if name in second_ends:
                    firing[name] += ones(second_ends[name])
            vectors += WIDTH
    return compared, vectors, mismatched, only, firing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="patched release 1.2 netlist")
    parser.add_argument("--reference", required=True, help="synthesized release 1.3 netlist")
    parser.add_argument("--original", help="unpatched netlist, which must differ under the same vectors")
    parser.add_argument("--new-bit-net", default="eco13_return_off")
    parser.add_argument("--rounds", type=int, default=4, help="random rounds of 32768 vectors")
    parser.add_argument("--report", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    cells = read_cells(options.libraries)
    patched_netlist = read_netlist(options.patched, cells)
    reference = Model(read_netlist(options.reference, cells), cells)
    patched = Model(patched_netlist, cells, new_flop_alias(patched_netlist, options.new_bit_net))

    lines = []
    failed = False
    plan = [("random", ["random"], list(range(1, options.rounds + 1))),
            ("targeted", [name for name in PROFILES if name != "random"], [101, 102])]
    for label, profiles, seeds in plan:
        compared, vectors, mismatched, only, firing = compare(patched, reference, profiles, seeds)
        lines.append(f"{label}: {vectors} vectors ({', '.join(profiles)}), {compared} endpoints compared, "
                     f"{len(mismatched)} differ")
        for name, count in sorted(mismatched.items())[:40]:
            lines.append(f"  differs  {name}  in {count} vectors")
        for name in sorted(only)[:20]:
            lines.append(f"  only in one netlist  {name}")
        for name, count in firing.items():
            lines.append(f"  {name} is 1 in {count} of {vectors} vectors")
        failed |= bool(mismatched)

    if options.original:
        original_netlist = read_netlist(options.original, cells)
        original = Model(original_netlist, cells)
        _, vectors, mismatched, _, _ = compare(original, reference, ["returns"], [101])
        lines.append(f"unpatched netlist, returns profile: {vectors} vectors, {len(mismatched)} endpoints differ "
                     f"(the comparison sees the change)")
        failed |= not mismatched

    lines.append("PASS" if not failed else "FAIL")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
