# ===========================================================================
# eco_points_sim.py : word simulation of flat netlists for ECO points
# ===========================================================================

"""Random-word simulation of flat gate netlists, cut at their registers."""

import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_compare  # noqa: E402

sys.setrecursionlimit(100000)

WIDTH = 32768
MASK = (1 << WIDTH) - 1


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_cells(libraries):
    cells = {}
    for path in libraries:
        gate_compare.read_liberty(path, cells)
    assign = cells["$assign"] = gate_compare.Cell("$assign")
    assign.inputs = ["A"]
    assign.outputs = {"Y": "A"}
    return cells


def read_netlist(path, cells):
    netlist = gate_compare.Netlist(path)
    netlist.link(cells)
    return netlist


def register_name(name):
    return gate_compare.register_name(name)


def base_pin(pin):
    return gate_compare.base_pin(pin)


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def random_word(name, seed):
    """Word of one leaf. Quarters lean towards 0 and 1, so that wide decodes
    and compares fire now and then."""
    draw = random.Random(f"{seed}:{name}")
    quarter = WIDTH // 4
    parts = [
        draw.getrandbits(quarter),
        draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter),
        draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter),
        draw.getrandbits(quarter),
    ]
    word = 0
    for index, part in enumerate(parts):
        word |= part << (index * quarter)
    return word


def sparse_word(name, seed, ones_in=8):
    """Word whose bits are 1 about once in ones_in."""
    word = MASK
    draw = random.Random(f"{seed}:sparse:{name}")
    count = max(1, ones_in.bit_length() - 1)
    for _ in range(count):
        word &= draw.getrandbits(WIDTH)
    return word


class Stimulus:
    """Register states and port values by name. A profile fixes or biases
    chosen leaves, which random words alone would seldom reach."""

    # Register address words near the few decoded values
    ADDRESS = re.compile(r"^u_ctl_regs\.(write|read)_word\[[1-9]\]$")

    def __init__(self, seed, profile=None):
        self.seed = seed
        self.profile = profile or {}

    def state(self, register, pin="QN"):
        """State word of a register, the complement of its QN."""
        rule = self.profile.get(register)
        if rule == "one":
            return MASK
        if rule == "zero":
            return 0
        if rule == "often":
            return MASK & ~sparse_word(register, self.seed, 4)
        if rule == "seldom" or self.ADDRESS.match(register):
            return sparse_word(register, self.seed, 8)
        return MASK & ~random_word(f"reg:{register}:{pin}", self.seed)

    def macro(self, macro, pin):
        rule = self.profile.get(f"{macro}/{pin}")
        if rule == "one":
            return MASK
        if rule == "zero":
            return 0
        if rule == "often":
            return MASK & ~sparse_word(f"{macro}/{pin}", self.seed, 4)
        return random_word(f"reg:{macro}:{pin}", self.seed)

    def port(self, name):
        if name == "scan_en":
            return 0
        rule = self.profile.get(f"port {name}")
        if rule == "one":
            return MASK
        if rule == "zero":
            return 0
        return random_word(f"port:{name}", self.seed)


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class Model:
    """A netlist ordered for simulation. Register QN outputs take the
    complement of the register state, other boundary outputs their own
    word. Aliases give a register the state of another name, inverted
    where the name starts with '~'."""

    def __init__(self, netlist, cells, aliases=None):
        self.netlist = netlist
        self.cells = cells
        self.aliases = aliases or {}
        self.tables = gate_compare.gate_tables(cells, [netlist])
        self.order = self.ordered()

    def boundary(self, net):
        source = self.netlist.driver.get(net)
        if source is None or source[0] == "port":
            return True
        return self.cells[self.netlist.instances[source[0]][0]].boundary

    def ordered(self):
        netlist = self.netlist
        done = set()
        order = []
        for start in list(netlist.driver) + list(netlist.readers):
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.boundary(net) or expanded:
                    done.add(net)
                    order.append(net)
                    continue
                index, pin = netlist.driver[net]
                cell, _, connections = netlist.instances[index]
                stack.append((net, True))
                for input_pin in self.tables[(cell, pin)][1]:
                    child = connections.get(input_pin, "$x")
                    if child not in done:
                        stack.append((child, False))
        return order

    def leaf(self, net, stimulus):
        netlist = self.netlist
        source = netlist.driver.get(net)
        if source is None:
            return 0
        if source[0] == "port":
            return stimulus.port(net)
        cell, name, _ = netlist.instances[source[0]]
        register = register_name(name)
        if cell.startswith(("SDFH", "DFFH")) and source[1] == "QN":
            alias = self.aliases.get(register, register)
            if alias.startswith("~"):
                return stimulus.state(alias[1:])
            return MASK & ~stimulus.state(alias)
        return stimulus.macro(register, source[1])

    def run(self, stimulus):
        netlist = self.netlist
        value = {"$0": 0, "$1": MASK, "$x": 0}
        for net in self.order:
            if self.boundary(net):
                value[net] = self.leaf(net, stimulus)
                continue
            index, pin = netlist.driver[net]
            cell, _, connections = netlist.instances[index]
            _, pins, function = self.tables[(cell, pin)]
            value[net] = function(MASK, *[value[connections.get(name, "$x")] for name in pins])
        return value

    def endpoints(self, value):
        """Next-state word of every register, clock gate and macro input,
        and the word of every output port, by a stable name."""
        found = {}
        for cell, name, connections in self.netlist.instances:
            if not self.cells[cell].boundary:
                continue
            register = self.aliases.get(register_name(name), register_name(name))
            inverted = register.startswith("~")
            register = register.lstrip("~")
            if cell.startswith("SDFH"):
                enable = value[connections["SE"]]
                word = (value[connections["D"]] & ~enable) | (value[connections["SI"]] & enable)
                found[f"{register}/D"] = (MASK & ~word) if inverted else word
            elif cell.startswith("DFFH"):
                found[f"{register}/D"] = value[connections["D"]]
            elif cell.startswith("ICG"):
                found[f"{register}/ENA"] = value[connections["ENA"]] | value[connections["SE"]]
            elif cell.startswith("fake"):
                for pin, net in connections.items():
                    if base_pin(pin) in self.cells[cell].outputs or "clk" in pin:
                        continue
                    found[f"{register}/{pin}"] = value[net]
        for port in self.netlist.outputs:
            found[f"port {port}"] = value.get(port, 0)
        return found


def ones(word):
    return bin(word).count("1")
