#!/usr/bin/env python3
# ===========================================================================
# eco_attempt_check.py : spare-cell patch against a synthesized netlist
# ===========================================================================

"""Random-word comparison of a patched netlist with a synthesized one, as
eco_points_check.py, where further spare flip-flops stand for named
registers of the synthesized netlist."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_points_check  # noqa: E402


def main():
    # --register SPARE=REGISTER, taken off the command line before the rest
    aliases = {}
    arguments = []
    words = iter(sys.argv[1:])
    for word in words:
        if word == "--register":
            spare, register = next(words).split("=", 1)
            aliases[spare] = register
        else:
            arguments.append(word)
    sys.argv[1:] = arguments

    new_flop_alias = eco_points_check.new_flop_alias

    def with_registers(netlist, net):
        found = new_flop_alias(netlist, net)
        found.update(aliases)
        return found

    eco_points_check.new_flop_alias = with_registers
    eco_points_check.main()


if __name__ == "__main__":
    main()
