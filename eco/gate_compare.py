#!/usr/bin/env python3
# ===========================================================================
# gate_compare.py : gates of a new netlist with no old equal
# ===========================================================================

"""Compare two flat gate netlists of one design for a metal-only ECO.

Registers, clock gates and macros are paired by instance name and ports by
name. Both netlists are simulated on the same random words at those
outputs, and a net of the new netlist equals an old net with the same
word. Where a word is too seldom 1 or 0 to tell, the net's key decides,
which is its logic function of the keys of its inputs, so that drive
strength, threshold flavour, pin order, buffers and input inverters do
not count. A register input changed when its word differs from the old
one of the same name, or when an added register reaches it.

From each changed register input the two netlists are walked together
inward. A gate of the same function in the same place stays, and where
they part, the old gate's pin is moved to the new logic. An old gate whose
output also feeds logic outside the walk cannot stay. The new logic is
built from the old nets that it taps, and the moves are checked by
simulating the old netlist with them.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\{|\}')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
SEQUENTIAL = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.boundary = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            if "clock_gating_integrated_cell" in line and cell is not None:
                cell.boundary = True
            match = DIRECTION.match(line)
            if match and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                pin = stack[-1][1]
                if match.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = FUNCTION.match(line)
            if match and cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                cell.outputs[stack[-1][1]] = match.group(1)
                continue
            for token in GROUP.finditer(line):
                if token.group(1):
                    kind, name = token.group(1), token.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in SEQUENTIAL and cell is not None:
                        cell.boundary = True
                elif token.group(0) == "{":
                    stack.append(("", ""))
                else:
                    if stack:
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text, pins):
    """Liberty function as a Python function of one word per pin and a mask."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask & ~{primary()})"
        if token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"p{pins.index(token)}"
        while peek() == "'":
            take()
            value = f"(mask & ~{value})"
        return value

    def factor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {factor()})"
        return value

    def expression():
        value = term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {term()})"
        return value

    arguments = ", ".join(f"p{index}" for index in range(len(pins)))
    return eval(f"lambda mask{', ' if pins else ''}{arguments}: {expression()}")


def truth_table(function, pins):
    """Truth table over pins, bit i for input vector i."""
    size = 1 << len(pins)
    words = []
    for index in range(len(pins)):
        word = 0
        for vector in range(size):
            if (vector >> index) & 1:
                word |= 1 << vector
        words.append(word)
    return function((1 << size) - 1, *words)


def function_pins(text, inputs):
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text))
    return [pin for pin in inputs if pin in names]


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|[()\[\]{},;.:=#]")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])(.+)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.driver = {}
        self.readers = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                self.skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.add_instance("$assign", "assign." + target, {"A": source, "Y": target})
            elif word == "endmodule":
                continue
            else:
                self.instance(word)
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            sys.exit(f"{self.path}: expected {token}, found {found}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.name(self.take())
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits(name, None)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            if self.take() == ";":
                break

    def bits(self, name, select):
        if select is not None:
            high, low = select
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        match = CONSTANT.fullmatch(token)
        if match:
            width = int(match.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["$x"] * width
            value = int(digits, base)
            return [f"${(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.expect("]")
            return self.bits(name, (high, low))
        return self.bits(name, None)

    def instance(self, cell):
        name = self.name(self.take())
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.add_instance(cell, name, connections)

    def add_instance(self, cell, name, connections):
        self.instances.append((cell, name, connections))

    def link(self, cells):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for index, (cell, name, connections) in enumerate(self.instances):
            if cell not in cells:
                sys.exit(f"{self.path}: cell {cell} of {name} is in no library given")
            outputs = cells[cell].outputs
            for pin, net in connections.items():
                if base_pin(pin) in outputs:
                    self.driver[net] = (index, pin)
                else:
                    self.readers[net].append((index, pin))


def base_pin(pin):
    return pin.split("[", 1)[0]


def register_name(name):
    """Instance name without the flip-flop kind that synthesis appends."""
    return name.split("$", 1)[0]


# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

class Keys:
    """Interned structural keys, shared by both netlists."""

    def __init__(self):
        self.table = {}
        self.inverse_of = {}
        self.patterns = {}
        self.zero = self.intern(("constant", 0))
        self.one = self.intern(("constant", 1))

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
            if key[0] == "function" and len(key[1]) == 1 and key[2] == 1:
                self.inverse_of[number] = key[1][0]
        return number

    def gate(self, table, children):
        """Key of a function with truth table over the children's keys."""
        literals = []
        for child in children:
            if child == self.zero or child == self.one:
                literals.append((child, False))
            elif child in self.inverse_of:
                literals.append((self.inverse_of[child], True))
            else:
                literals.append((child, False))
        variables = sorted({key for key, _ in literals if key not in (self.zero, self.one)})
        pattern = tuple(("k", key == self.one) if key in (self.zero, self.one)
                        else (variables.index(key), inverted) for key, inverted in literals)
        reduced = self.patterns.get((table, pattern))
        if reduced is None:
            reduced = self.reduce(table, pattern, len(variables))
            self.patterns[(table, pattern)] = reduced
        kept, result = reduced
        variables = tuple(variables[index] for index in kept)
        if not variables:
            return self.one if result else self.zero
        if len(variables) == 1 and result == 2:
            return variables[0]
        return self.intern(("function", variables, result))

    @staticmethod
    def reduce(table, pattern, count):
        result = 0
        for vector in range(1 << count):
            index = 0
            for pin, (source, inverted) in enumerate(pattern):
                if source == "k":
                    bit = int(inverted)
                else:
                    bit = ((vector >> source) & 1) ^ int(inverted)
                index |= bit << pin
            if (table >> index) & 1:
                result |= 1 << vector
        # Drop the variables that the result does not depend on
        kept = []
        for variable in range(count):
            low = high = 0
            slot = 0
            for vector in range(1 << count):
                if (vector >> variable) & 1:
                    continue
                low |= ((result >> vector) & 1) << slot
                high |= ((result >> (vector | 1 << variable)) & 1) << slot
                slot += 1
            if low != high:
                kept.append(variable)
        compact = 0
        for vector in range(1 << len(kept)):
            full = 0
            for position, variable in enumerate(kept):
                full |= ((vector >> position) & 1) << variable
            compact |= ((result >> full) & 1) << vector
        return tuple(kept), compact


def key_nets(netlist, cells, keys, tables):
    """Key of every net, the net at which each key first arises, and the
    nets in an order in which every gate comes after its inputs."""
    key = {"$0": keys.zero, "$1": keys.one}
    origin = {}
    order = []

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return keys.intern(("undriven", netlist.path, net))
        if source[0] == "port":
            return keys.intern(("port", net))
        index, pin = source
        cell, name, _ = netlist.instances[index]
        if cells[cell].boundary or cells[cell].outputs.get(base_pin(pin)) is None:
            return keys.intern(("register", register_name(name), pin))
        return None

    active = set()
    for start in list(netlist.driver) + [net for net in netlist.readers if net not in netlist.driver]:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in key:
                continue
            found = leaf(net) if not net.startswith("$") else keys.intern(("undriven", "", net))
            if found is None:
                index, pin = netlist.driver[net]
                cell, _, connections = netlist.instances[index]
                table, pins, _ = tables[(cell, pin)]
                waiting = [connections.get(input_pin, "$x") for input_pin in pins]
                if not expanded:
                    active.add(net)
                    stack.append((net, True))
                    for child in waiting:
                        if child in active:
                            sys.exit(f"{netlist.path}: combinational loop through {child}")
                        if child not in key:
                            stack.append((child, False))
                    continue
                active.discard(net)
                found = keys.gate(table, [key[child] for child in waiting])
            key[net] = found
            origin.setdefault(found, net)
            order.append(net)
    return key, origin, order


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Every register output and input port gets the same random words in both
# netlists, drawn by its name. Quarters of the word are biased towards 0 and
# 1, so that wide decodes and compares also fire now and then.
WIDTH = 32768
WEAK = 16


def stimulus(name):
    draw = random.Random(name)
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


def simulate(netlist, cells, keys, key, order, tables, overrides=None):
    """Word of every net under the shared stimulus. Overrides give the word
    seen by single gate pins, by instance number and pin."""
    mask = (1 << WIDTH) - 1
    value = {"$0": 0, "$1": mask}
    names = {number: text for text, number in keys.table.items()}
    overrides = overrides or {}
    for net in order:
        source = netlist.driver.get(net)
        if source is not None and source[0] != "port":
            index = source[0]
            cell, _, connections = netlist.instances[index]
            entry = tables.get((cell, source[1]))
            if entry is not None and not cells[cell].boundary:
                _, pins, compiled = entry
                words = [overrides[(index, pin)] if (index, pin) in overrides
                         else value[connections.get(pin, "$x")] for pin in pins]
                value[net] = compiled(mask, *words)
                continue
        number = key[net]
        if number == keys.zero:
            value[net] = 0
        elif number == keys.one:
            value[net] = mask
        else:
            value[net] = stimulus(repr(names[number]))
    return value


def weak(word):
    count = bin(word).count("1")
    return count < WEAK or count > WIDTH - WEAK


def gate_tables(cells, netlists):
    tables = {}
    for netlist in netlists:
        for cell, _, connections in netlist.instances:
            library = cells[cell]
            if library.boundary:
                continue
            for pin in connections:
                function = library.outputs.get(base_pin(pin))
                if function is not None and (cell, pin) not in tables:
                    pins = function_pins(function, library.inputs)
                    compiled = compile_function(function, pins)
                    tables[(cell, pin)] = (truth_table(compiled, pins), pins, compiled)
    return tables


# ---------------------------------------------------------------------------
# Endpoints and cones
# ---------------------------------------------------------------------------

def endpoints(netlist, cells):
    """Net at every register input and output port, by a stable name."""
    found = {}
    for cell, name, connections in netlist.instances:
        if cells[cell].boundary:
            for pin, net in connections.items():
                if base_pin(pin) not in cells[cell].outputs:
                    found[f"{register_name(name)}/{pin}"] = net
    for port in netlist.outputs:
        found[f"port {port}"] = port
    return found


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "top"


def registers(netlist, cells):
    return {register_name(name): cell for cell, name, _ in netlist.instances if cells[cell].boundary}


def compress(names):
    """Names with a common stem folded into one, indices as ranges."""
    groups = defaultdict(list)
    loose = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\](.*)$", name)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            loose.append(name)
    folded = list(loose)
    for (stem, tail), indices in groups.items():
        indices = sorted(set(indices))
        spans = []
        first = last = indices[0]
        for index in indices[1:]:
            if index == last + 1:
                last = index
                continue
            spans.append((first, last))
            first = last = index
        spans.append((first, last))
        text = ",".join(str(a) if a == b else f"{b}:{a}" for a, b in spans)
        folded.append(f"{stem}[{text}]{tail}")
    if len(folded) < len(names):
        return compress(folded)
    return sorted(folded)


def support(netlist, cells, net):
    """Registers and ports from which a net is computed."""
    seen = set()
    found = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        if source[0] == "port":
            found.add(net)
            continue
        cell, name, connections = netlist.instances[source[0]]
        if cells[cell].boundary:
            found.add(register_name(name))
            continue
        for pin, child in connections.items():
            if base_pin(pin) not in cells[cell].outputs:
                stack.append(child)
    return found


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def table(rows, indent="  "):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).ljust(width) for value, width in zip(row, widths)]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def wrap(label, names, width=100):
    lines = []
    line = "  " + label
    for name in names:
        if len(line) + len(name) + 1 > width and line.strip() != label.strip():
            lines.append(line)
            line = "  " + " " * len(label)
        line += " " + name
    lines.append(line)
    return lines


def symmetric_classes(entry):
    """Input pins of a gate that can be swapped without changing its output."""
    table, pins, compiled = entry
    size = 1 << len(pins)
    words = []
    for index in range(len(pins)):
        words.append(sum(1 << vector for vector in range(size) if (vector >> index) & 1))
    classes = []
    for index, pin in enumerate(pins):
        for group in classes:
            other = pins.index(group[0])
            swapped = list(words)
            swapped[index], swapped[other] = swapped[other], swapped[index]
            if compiled((1 << size) - 1, *swapped) == table:
                group.append(pin)
                break
        else:
            classes.append([pin])
    return classes


class Pairing:
    """Walks the new and the old netlist together from each changed register
    input inward. Gates of one function in one place are kept, and where the
    two netlists part, the old gate pin is moved to a net of the new logic."""

    def __init__(self, old, new, cells, tables, same, old_equal, fixed):
        self.fixed = fixed
        self.paired_word = {}
        self.old = old
        self.new = new
        self.cells = cells
        self.tables = tables
        self.same = same
        self.old_equal = old_equal
        self.classes = {}
        self.visited = {}
        self.kept = {}
        self.moves = {}
        self.conflicts = []

    def gate(self, netlist, net):
        """Instance number, cell and table entry of a net's gate, if any."""
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return None
        cell, _, connections = netlist.instances[source[0]]
        if self.cells[cell].boundary:
            return None
        entry = self.tables.get((cell, source[1]))
        if entry is None:
            return None
        return source[0], connections, entry

    def through_buffers(self, netlist, net):
        while True:
            found = self.gate(netlist, net)
            if found is None or found[2][0] != 2 or len(found[2][1]) != 1:
                return net
            net = found[1][found[2][1][0]]

    def move(self, index, pin, new_net):
        """Old pin to be driven by a new net."""
        earlier = self.moves.get((index, pin))
        if earlier is not None and earlier != new_net and not self.same_new(earlier, new_net):
            self.conflicts.append((index, pin, earlier, new_net))
        self.moves.setdefault((index, pin), new_net)

    def same_new(self, first, second):
        return self.same.new_value[first] == self.same.new_value[second]

    def visit(self, new_net, old_net):
        """True when the gate of old_net can stay, with moves below it."""
        new_net = self.through_buffers(self.new, new_net)
        old_net = self.through_buffers(self.old, old_net)
        pair = (new_net, old_net)
        if pair in self.visited:
            return self.visited[pair]
        self.visited[pair] = False
        new_gate = self.gate(self.new, new_net)
        old_gate = self.gate(self.old, old_net)
        if new_gate is None or old_gate is None:
            return False
        new_index, new_connections, new_entry = new_gate
        old_index, old_connections, old_entry = old_gate
        if new_entry[0] != old_entry[0] or new_entry[1] != old_entry[1] or old_index in self.fixed:
            return False

        # An old net can take one new function only
        word = self.same.new_value[new_net]
        if self.paired_word.setdefault(old_net, word) != word:
            return False
        key = id(new_entry)
        if key not in self.classes:
            self.classes[key] = symmetric_classes(new_entry)

        # Inputs equal to the old ones pair first, within each class of
        # swappable pins, and the rest in pin order
        pairs = []
        for group in self.classes[key]:
            new_pins = list(group)
            old_pins = list(group)
            for new_pin in list(new_pins):
                for old_pin in old_pins:
                    if self.same(new_connections[new_pin], old_connections[old_pin]):
                        new_pins.remove(new_pin)
                        old_pins.remove(old_pin)
                        break
            pairs.extend(zip(new_pins, old_pins))
        self.visited[pair] = True
        self.kept[old_index] = new_index
        for new_pin, old_pin in pairs:
            new_input = new_connections[new_pin]
            old_input = old_connections[old_pin]
            if self.old_equal(new_input) is not None:
                self.move(old_index, old_pin, new_input)
            elif not self.visit(new_input, old_input):
                self.move(old_index, old_pin, new_input)
        return True


class Same:
    """Equality of a new and an old net by their words, or by their keys
    where the words are too seldom 1 or 0 to tell."""

    def __init__(self, new_value, old_value, new_key, old_key):
        self.new_value = new_value
        self.old_value = old_value
        self.new_key = new_key
        self.old_key = old_key

    def __call__(self, new_net, old_net):
        new_word = self.new_value[new_net]
        if new_word != self.old_value[old_net]:
            return False
        return not weak(new_word) or self.new_key[new_net] == self.old_key[old_net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout to change")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--report", required=True)
    parser.add_argument("libraries", nargs="+", help="Liberty files of every cell used")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = {}
    for path in options.libraries:
        read_liberty(path, cells)
    assign = cells["$assign"] = Cell("$assign")
    assign.inputs = ["A"]
    assign.outputs = {"Y": "A"}

    old = Netlist(options.old)
    new = Netlist(options.new)
    old.link(cells)
    new.link(cells)

    # Keys and words of every net
    keys = Keys()
    tables = gate_tables(cells, (old, new))
    old_key, old_origin, old_order = key_nets(old, cells, keys, tables)
    new_key, _, new_order = key_nets(new, cells, keys, tables)
    old_value = simulate(old, cells, keys, old_key, old_order, tables)
    new_value = simulate(new, cells, keys, new_key, new_order, tables)
    same = Same(new_value, old_value, new_key, old_key)

    old_by_word = {}
    for net in old_order:
        if not weak(old_value[net]):
            old_by_word.setdefault(old_value[net], net)

    def old_equal(net):
        """Old net equal to a new one, or a constant, or None."""
        number = new_key[net]
        if number == keys.zero or number == keys.one:
            return f"constant {int(number == keys.one)}"
        word = new_value[net]
        if not weak(word) and word in old_by_word:
            return old_by_word[word]
        return old_origin.get(number)

    # Registers by name
    old_registers = registers(old, cells)
    new_registers = registers(new, cells)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # Register inputs and outputs whose word or, for seldom words, whose
    # structure differs from the old one of the same name
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    # Random words miss a change that needs many conditions at once, so every
    # end that an added register reaches counts as changed too
    reached = set()
    stack = [net for index, (cell, name, connections) in enumerate(new.instances)
             if cells[cell].boundary and register_name(name) in added
             for pin, net in connections.items() if base_pin(pin) in cells[cell].outputs]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for reader, _ in new.readers[net]:
            cell, _, connections = new.instances[reader]
            if not cells[cell].boundary:
                stack.extend(net for pin, net in connections.items() if base_pin(pin) in cells[cell].outputs)

    changed = []
    reached_only = []
    unsure = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed.append(end)
        elif old_value[old_ends[end]] != new_value[net]:
            changed.append(end)
        elif net in reached:
            changed.append(end)
            reached_only.append(end)
        elif weak(new_value[net]) and old_key[old_ends[end]] != new_key[net]:
            unsure.append(end)

    # Pair the two netlists inward from every changed end of both. A kept
    # old gate whose output also reaches logic outside the pairing would
    # change that logic, so it is fixed and the pairing run again.
    old_end_pin = {}
    for index, (cell, name, connections) in enumerate(old.instances):
        if cells[cell].boundary:
            for pin in connections:
                if base_pin(pin) not in cells[cell].outputs:
                    old_end_pin[f"{register_name(name)}/{pin}"] = (index, pin)
    changed_set = set(changed)
    fixed = set()
    rounds = 0
    while True:
        rounds += 1
        pairing = Pairing(old, new, cells, tables, same, old_equal, fixed)
        end_moves = {}
        for end in changed:
            if end not in old_ends:
                continue
            if end.startswith("port "):
                if not pairing.visit(new_ends[end], old_ends[end]):
                    end_moves[end] = new_ends[end]
                continue
            if not pairing.visit(new_ends[end], old_ends[end]):
                index, pin = old_end_pin[end]
                pairing.move(index, pin, new_ends[end])
        outside = set()
        for index in pairing.kept:
            cell, _, connections = old.instances[index]
            for pin, net in connections.items():
                if base_pin(pin) not in cells[cell].outputs:
                    continue
                if net in old.outputs and f"port {net}" not in changed_set:
                    outside.add(index)
                for reader, reader_pin in old.readers[net]:
                    if reader in pairing.kept or (reader, reader_pin) in pairing.moves:
                        continue
                    reader_cell, reader_name, _ = old.instances[reader]
                    if cells[reader_cell].boundary and f"{register_name(reader_name)}/{reader_pin}" in changed_set:
                        continue
                    outside.add(index)
        if not outside:
            break
        fixed |= outside

    # New logic behind every moved pin, down to nets the old netlist has
    targets = set(pairing.moves.values()) | set(end_moves.values())
    for end in changed:
        if end not in old_ends:
            targets.add(new_ends[end])
    built = set()
    taps = {}
    new_sources = set()
    stack = list(targets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        equal = old_equal(net)
        if equal is not None:
            taps[net] = equal
            continue
        source = new.driver.get(net)
        if source is None or source[0] == "port":
            continue
        cell, name, connections = new.instances[source[0]]
        if cells[cell].boundary:
            new_sources.add(register_name(name))
            continue
        built.add(source[0])
        for pin, child in connections.items():
            if base_pin(pin) not in cells[cell].outputs:
                stack.append(child)

    # Check the plan: the old netlist with its pins moved must give the new
    # words at every old register input and output
    overrides = {(index, pin): new_value[net] for (index, pin), net in pairing.moves.items()}
    patched = simulate(old, cells, keys, old_key, old_order, tables, overrides)
    mismatched = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            continue
        if end in end_moves:
            word = new_value[end_moves[end]]
        elif end in old_end_pin and old_end_pin[end] in overrides:
            word = overrides[old_end_pin[end]]
        else:
            word = patched[old_ends[end]]
        if word != new_value[net]:
            mismatched.append(end)

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    def describe_old(old_net):
        if old_net.startswith("constant"):
            return old_net
        source = old.driver.get(old_net)
        if source is None:
            return old_net
        if source[0] == "port":
            return f"port {old_net}"
        cell, name, _ = old.instances[source[0]]
        if cells[cell].boundary:
            return f"{register_name(name)}/{source[1]}"
        bound = compress(sorted(support(old, cells, old_net)))
        shown = " ".join(bound[:4]) + (f" and {len(bound) - 4} more" if len(bound) > 4 else "")
        return f"{cell} {name}, from {shown}"

    by_type = defaultdict(int)
    for index in built:
        by_type[new.instances[index][0]] += 1

    lines = []
    lines.append("Gate comparison for a metal-only ECO")
    lines.append("")
    lines.extend(table([
        ("old", options.old, f"{len(old.instances)} cells", f"{len(old_registers)} registers"),
        ("new", options.new, f"{len(new.instances)} cells", f"{len(new_registers)} registers"),
    ]))
    lines.append("")
    lines.append(f"Registers count clock gates and macros. Nets are compared by {WIDTH} random")
    lines.append("values of the registers and ports, and by their logic function of matched")
    lines.append("nets where a net is seldom 1 or 0. The two netlists are then walked together")
    lines.append("from each changed register input. A gate of the same function in the same")
    lines.append("place is kept, and where they part, the old gate's pin is moved to the new")
    lines.append("logic, which is built from the old nets that it taps.")
    lines.append("")

    lines.append("1 Registers added")
    lines.extend(table([(name, new_registers[name]) for name in added]) if added else ["  none"])
    lines.append("")
    lines.append("2 Registers removed")
    lines.extend(table([(name, old_registers[name]) for name in removed]) if removed else ["  none"])
    lines.append("")

    lines.append(f"3 Register inputs and outputs whose cone changed: {len(changed)}")
    lines.extend(wrap("", compress(changed)))
    lines.append("")
    lines.append(f"  of which reached from an added register, with equal words: {len(reached_only)}")
    lines.extend(wrap("", compress(reached_only)) if reached_only else [])
    lines.append("")
    lines.append(f"4 Register inputs of another structure that simulation did not tell apart: {len(unsure)}")
    lines.extend(wrap("", compress(unsure)) if unsure else ["  none"])
    lines.append("")

    lines.append(f"5 Gates to build: {len(built)}")
    if by_type:
        lines.extend(table(sorted(by_type.items(), key=lambda item: (-item[1], item[0]))))
    lines.append("")
    lines.append("  By unit, with the old pins moved to new logic:")
    units = defaultdict(lambda: [0, 0])
    for index in built:
        units[unit_of(new.instances[index][1])][0] += 1
    for index, _ in pairing.moves:
        units[unit_of(old.instances[index][1])][1] += 1
    rows = [("unit", "gates", "pins")] + [(unit, *counts) for unit, counts in sorted(units.items())]
    lines.extend(table(rows, "    "))
    lines.append("")

    lines.append(f"6 Old nets tapped: {len(set(taps.values()))}")
    rows = [("new net", "old net", "source")]
    for net in sorted(taps):
        rows.append((net, taps[net], describe_old(taps[net])))
    lines.extend(table(rows))
    if new_sources:
        lines.append("  New registers read: " + " ".join(sorted(new_sources)))
    lines.append("")

    lines.append(f"7 Old pins moved to new logic: {len(pairing.moves) + len(end_moves)}"
                 f" (old gates kept in place: {len(pairing.kept)}, pairing rounds: {rounds})")
    rows = [("old instance", "cell", "pin", "old net", "new net")]
    for (index, pin), net in sorted(pairing.moves.items(), key=lambda item: (old.instances[item[0][0]][1], item[0][1])):
        cell, name, connections = old.instances[index]
        target = taps.get(net, net)
        rows.append((register_name(name), cell, pin, connections[pin], target))
    for end, net in sorted(end_moves.items()):
        rows.append((end, "port", "", old_ends[end], net))
    lines.extend(table(rows))
    lines.append("")

    lines.append(f"8 Gates to build, by instance of the new netlist")
    rows = [("instance", "cell", "output", "inputs")]
    for index in sorted(built, key=lambda item: new.instances[item][1]):
        cell, name, connections = new.instances[index]
        outputs = [f"{pin}={net}" for pin, net in connections.items() if base_pin(pin) in cells[cell].outputs]
        inputs = [f"{pin}={taps.get(net, net)}" + ("*" if net in taps else "")
                  for pin, net in connections.items() if base_pin(pin) not in cells[cell].outputs]
        rows.append((name, cell, " ".join(outputs), " ".join(inputs)))
    lines.extend(table(rows))
    lines.append("  An input marked * is an old net, given by its old name.")
    lines.append("")

    lines.append("9 Check of the plan by simulation")
    lines.append(f"  register inputs and outputs that differ after the moves: {len(mismatched)}")
    lines.extend(wrap("", compress(mismatched)) if mismatched else [])
    lines.append(f"  pins asked to take two different new nets: {len(pairing.conflicts)}")
    for index, pin, first, second in pairing.conflicts[:20]:
        lines.append(f"    {register_name(old.instances[index][1])}/{pin}: {first} and {second}")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{options.report}: {len(added)} registers added, {len(removed)} removed, "
          f"{len(changed)} ends changed, {len(built)} gates to build, "
          f"{len(pairing.moves) + len(end_moves)} pins moved, {len(mismatched)} ends differ after the moves")


if __name__ == "__main__":
    main()
