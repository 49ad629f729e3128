#!/usr/bin/env python3
"""Functional ECO patch from the netlist of a routed start and a synthesized patched netlist.

The start is the netlist that the routed database writes, and the patched netlist comes from the
RTL with the ECO's patch through the synthesis script that made the start. The mapper restructures
logic far from the change, and the layout's repairs rebuffer it, sometimes through inverters that
leave a cell's output with the other polarity, so nets are paired by function: both netlists are
simulated on the same random values of ports, registers (by name) and block pins, and a patched
net pairs with a start net whose values it shares over every pattern. Nets of equal structure pair
too, and nets that are nearly constant over the patterns pair only through a decision diagram of
both cones. A patched net with a pair is logic that the routed database already holds, and the
patch takes it from the driver of that net. Every other gate that a new register or a changed
register input needs is copied, with names of its own. The start cells that only the changed
inputs used are listed as the estimate of what the layout loses. A wrong pairing makes the
patched layout differ from the patched netlist, which equivalence then shows.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

STD_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# inputs that the clock tree and the scan chains rewire in the layout, left out of the comparison
CLOCK_AND_SCAN_PINS = {"CLK", "SE", "SI", "core_clk", "scan_en", "scan_in"}
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d")
BUFFER = re.compile(r"^(BUF|HB|ASSIGN)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(DFF|SDF)")


class Netlist:
    def __init__(self, path, block_pins):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse(open(path).read(), block_pins)

    def parse(self, text, block_pins):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            kind = words[0]
            if kind in ("input", "output"):
                for name, width in declared(words[1]):
                    for bit in bits(name, width):
                        self.ports[bit] = kind
                        if kind == "input":
                            self.drivers[bit] = ("port", bit, None)
                        else:
                            self.loads[bit].append(("port", bit, None))
            elif kind == "wire":
                continue
            elif kind == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
                if not match:
                    raise SystemExit(f"{self.path}: cannot read {statement[:80]}")
                target, source = (expression_bits(part, self.path)[0] for part in match.groups())
                self.add_alias(target, source)
            else:
                self.add_cell(statement, block_pins)

    def add_alias(self, target, source):
        name = f"assign {target}"
        self.cells[name] = ("ASSIGN", {"A": source, "Y": target}, {"Y"})
        if target in self.drivers and self.drivers[target][0] != "port":
            raise SystemExit(f"{self.path}: net {target} has two drivers")
        self.drivers[target] = ("cell", name, "Y")
        self.loads[source].append(("cell", name, "A"))

    def add_cell(self, statement, block_pins):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{self.path}: cannot read {statement[:80]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            nets = expression_bits(expression, self.path)
            if len(nets) == 1 and not expression.startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        outputs = set()
        for pin in pins:
            base = pin.split("[")[0]
            if master in block_pins:
                if base not in block_pins[master]:
                    raise SystemExit(f"{self.path}: {master} has no pin {base}")
                if block_pins[master][base] == "OUTPUT":
                    outputs.add(pin)
            elif pin in STD_OUTPUTS:
                outputs.add(pin)
        self.cells[name] = (master, pins, outputs)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs:
                if net in self.drivers:
                    raise SystemExit(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))


def split_statements(body):
    statement = []
    for line in body.splitlines():
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).strip().rstrip(";").strip()
            statement = []


def declared(text):
    match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)$", text, re.S)
    width = None
    if match.group(1):
        width = (int(match.group(2)), int(match.group(3)))
    return [(name.strip().lstrip("\\"), width) for name in match.group(4).split(",")]


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def expression_bits(expression, path):
    expression = expression.strip()
    if expression == "":
        return [None]
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{} ").split(",")]
        result = []
        for part in parts:
            result.extend(expression_bits(part, path))
        return result
    if re.match(r".*\[\d+:\d+\]$", expression) or "'" in expression:
        raise SystemExit(f"{path}: part selects and constants are not handled: {expression}")
    return [expression.lstrip("\\").strip()]


def block_pin_directions(lefs):
    blocks = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                blocks[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin:
                blocks[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return blocks


def cell_functions(libraries):
    """Output functions of the kit's cells, as Python expressions over the pins."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!\s*(\w+)", r"(ONES ^ \1)", expression)
                    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: m.group(1) if m.group(1) == "ONES" else f"v['{m.group(1)}']", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b0\b", "0", expression)
                    expression = re.sub(r"\b1\b", "ONES", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


PATTERNS = 8192
ONES = (1 << PATTERNS) - 1


def random_value(name):
    """Random patterns seeded by name, in groups of different densities of ones."""
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    value = 0
    group = PATTERNS // 8
    for index, density in enumerate((0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.5)):
        word = 0
        for _ in range(3 if density in (0.1, 0.9) else 2 if density != 0.5 else 1):
            part = generator.getrandbits(group)
            if density == 0.5:
                word = part
                break
            if density < 0.5:
                word = part if word == 0 else word & part
            else:
                word = part if word == 0 else word | part
        value |= word << (index * group)
    return value


def simulate(netlist, functions, blocks):
    """Values of every net, over the same patterns for both netlists."""
    values = {}

    def anchor(net, key):
        values[net] = random_value(key)

    for net in list(netlist.drivers) + list(netlist.loads):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            kind, name, pin = driver
            if kind == "port":
                anchor(current, "port " + name)
                stack.pop()
                continue
            master, pins, outputs = netlist.cells[name]
            if master.startswith("TIEHI"):
                values[current] = ONES
                stack.pop()
                continue
            if master.startswith("TIELO"):
                values[current] = 0
                stack.pop()
                continue
            if not combinational(master) or master in blocks:
                anchor(current, f"pin {name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in outputs and n is not None}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                values[current] = values[next(iter(inputs.values()))]
                stack.pop()
                continue
            function = functions.get((master, pin))
            if function is None:
                raise SystemExit(f"no function for {master}/{pin}")
            v = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(function, {"ONES": ONES, "v": v}) & ONES
            stack.pop()
    return values


def informative(value):
    ones = bin(value).count("1")
    return 8 <= ones <= PATTERNS - 8


def anchor_key(netlist, net, blocks):
    """The random source of a net, or None for a net that gates compute."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven"
    kind, name, pin = driver
    if kind == "port":
        return "port " + name
    master = netlist.cells[name][0]
    if master.startswith("TIE"):
        return master[:5]
    if not combinational(master) or master in blocks:
        return f"pin {name}/{pin}"
    return None


def cone_function(netlist, net, functions, blocks, limit):
    """The support of a net's cone and a way to evaluate it, or None beyond limit inputs."""
    support = set()
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = anchor_key(netlist, current, blocks)
        if key is not None:
            if key.startswith("port") or key.startswith("pin"):
                support.add(key)
                if len(support) > limit:
                    return None
            continue
        name = netlist.drivers[current][1]
        master, pins, outputs = netlist.cells[name]
        gates.append(current)
        stack.extend(n for p, n in pins.items() if p not in outputs and n is not None)
    return support


def exhaustive_values(netlist, net, functions, blocks, assignment, ones, zero=0):
    """Values of a net with its cone's inputs set as assignment gives."""
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = anchor_key(netlist, current, blocks)
        if key is not None:
            values[current] = {"TIEHI": ones, "TIELO": zero, "undriven": zero}.get(key, assignment.get(key, zero))
            stack.pop()
            continue
        kind, name, pin = netlist.drivers[current]
        master, pins, outputs = netlist.cells[name]
        inputs = {p: n for p, n in pins.items() if p not in outputs and n is not None}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        if BUFFER.match(master):
            values[current] = values[next(iter(inputs.values()))]
            stack.pop()
            continue
        v = {p: values[n] for p, n in inputs.items()}
        values[current] = eval(functions[(master, pin)], {"ONES": ones, "v": v}) & ones
        stack.pop()
    return values[net]


class Decisions:
    """A small reduced ordered BDD package, for proving that two cones compute one function."""

    class Limit(Exception):
        pass

    def __init__(self, limit=400000):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        if key not in self.unique:
            if len(self.nodes) >= self.limit:
                raise Decisions.Limit()
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def variable(self, index):
        return self.node(index, 0, 1)

    def apply(self, operator, a, b):
        if operator == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        elif operator == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0:
                return b
            if b == 0 or a == b:
                return a
        else:
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
        if a > b:
            a, b = b, a
        key = (operator, a, b)
        if key in self.cache:
            return self.cache[key]
        var_a, low_a, high_a = self.nodes[a]
        var_b, low_b, high_b = self.nodes[b]
        var = min(v for v in (var_a, var_b) if v is not None)
        if var_a != var:
            low_a = high_a = a
        if var_b != var:
            low_b = high_b = b
        result = self.node(var, self.apply(operator, low_a, low_b), self.apply(operator, high_a, high_b))
        self.cache[key] = result
        return result


class Function:
    """A BDD node that the cells' compiled expressions can combine."""

    def __init__(self, manager, index):
        self.manager = manager
        self.index = index

    def combine(self, operator, other):
        if isinstance(other, int):
            other = Function(self.manager, 1 if other else 0)
        return Function(self.manager, self.manager.apply(operator, self.index, other.index))

    def __and__(self, other):
        return self.combine("and", other)

    def __or__(self, other):
        return self.combine("or", other)

    def __xor__(self, other):
        return self.combine("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def equal_by_decision_diagram(start, start_net, patched, patched_net, functions, blocks, limit=160):
    """Both cones as decision diagrams over their inputs, where they have limit inputs or fewer."""
    start_support = cone_function(start, start_net, functions, blocks, limit)
    patched_support = cone_function(patched, patched_net, functions, blocks, limit)
    if start_support is None or patched_support is None or start_support != patched_support:
        return False
    manager = Decisions()
    ones = Function(manager, 1)
    try:
        assignment = {key: Function(manager, manager.variable(index)) for index, key in enumerate(sorted(start_support))}
        first = exhaustive_values(start, start_net, functions, blocks, assignment, ones, Function(manager, 0))
        second = exhaustive_values(patched, patched_net, functions, blocks, assignment, ones, Function(manager, 0))
    except Decisions.Limit:
        return False
    return first.index == second.index


def equal_by_enumeration(start, start_net, patched, patched_net, functions, blocks, limit=20):
    """Both cones over every value of their inputs, where they have limit inputs or fewer."""
    start_support = cone_function(start, start_net, functions, blocks, limit)
    patched_support = cone_function(patched, patched_net, functions, blocks, limit)
    if start_support is None or patched_support is None:
        return False
    support = sorted(start_support | patched_support)
    if len(support) > limit:
        return False
    count = 1 << len(support)
    ones = (1 << count) - 1
    assignment = {}
    for index, key in enumerate(support):
        block = 1 << index
        pattern = 0
        for start in range(0, count, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        assignment[key] = pattern
    return (exhaustive_values(start, start_net, functions, blocks, assignment, ones)
            == exhaustive_values(patched, patched_net, functions, blocks, assignment, ones))


class Signatures:
    """Structural signatures, shared by both netlists so that equal structure gets equal numbers."""

    def __init__(self, blocks):
        self.table = {}
        self.blocks = blocks

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of_netlist(self, netlist):
        result = {}

        def net_signature(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    result[current] = self.intern(("undriven",))
                    stack.pop()
                    continue
                kind, name, pin = driver
                if kind == "port":
                    result[current] = self.intern(("port", name))
                    stack.pop()
                    continue
                master, pins, outputs = netlist.cells[name]
                if master.startswith("TIE"):
                    result[current] = self.intern(("tie", master[:5]))
                    stack.pop()
                    continue
                if not combinational(master) or master in self.blocks:
                    result[current] = self.intern(("pin", name, pin))
                    stack.pop()
                    continue
                inputs = [(p, n) for p, n in pins.items() if p not in outputs and n is not None]
                missing = [n for p, n in inputs if n not in result]
                if missing:
                    stack.extend(missing)
                    continue
                if BUFFER.match(master):
                    result[current] = result[inputs[0][1]]
                elif INVERTER.match(master):
                    inner = result[inputs[0][1]]
                    key = self.key_of(inner)
                    if key and key[0] == "not":
                        result[current] = key[1]
                    else:
                        result[current] = self.intern(("not", inner))
                else:
                    function = master.split("_ASAP7")[0]
                    function = re.sub(r"x\d+f?$", "", function)
                    signed = [(p, result[n]) for p, n in inputs]
                    if SYMMETRIC.match(master):
                        signed = sorted(s for p, s in signed)
                    else:
                        signed = tuple(sorted(signed))
                    result[current] = self.intern(("gate", function, pin, tuple(signed)))
                stack.pop()
            return result[net]

        for net in list(netlist.drivers) + list(netlist.loads):
            net_signature(net)
        return result

    def key_of(self, number):
        if not hasattr(self, "reverse") or len(self.reverse) != len(self.table):
            self.reverse = {v: k for k, v in self.table.items()}
        return self.reverse.get(number)


def combinational(master):
    return not (FLOP.match(master) or master.startswith("ICG") or master.startswith("TIE"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF of the blocks and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--prefix", default="eco1", help="name prefix of the copied gates and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="summary of the patch")
    options = parser.parse_args()

    block_pins = block_pin_directions(options.lef)
    start = Netlist(options.start, block_pins)
    patched = Netlist(options.patched, block_pins)
    if set(start.ports) != set(patched.ports):
        raise SystemExit("the patched netlist has other ports than the start one")

    signatures = Signatures(block_pins)
    start_signature = signatures.of_netlist(start)
    patched_signature = signatures.of_netlist(patched)

    functions = cell_functions(options.liberty)
    start_value = simulate(start, functions, block_pins)
    patched_value = simulate(patched, functions, block_pins)

    # where the start netlist computes each signature and each informative value: the source, not a
    # buffer after it
    start_source = {}
    start_by_value = {}
    for net, signature in start_signature.items():
        driver = start.drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "cell" and BUFFER.match(start.cells[driver[1]][0]):
            continue
        start_source.setdefault(signature, driver)
        if informative(start_value[net]):
            start_by_value.setdefault(start_value[net], driver)

    start_rare = collections.defaultdict(list)
    for net, value in start_value.items():
        driver = start.drivers.get(net)
        if driver is None or informative(value):
            continue
        if driver[0] == "cell" and BUFFER.match(start.cells[driver[1]][0]):
            continue
        start_rare[value].append(net)

    def start_pair(net):
        signature = patched_signature[net]
        if signature in start_source:
            return start_source[signature]
        value = patched_value[net]
        if informative(value):
            return start_by_value.get(value)
        support = cone_function(patched, net, functions, block_pins, 160)
        if support is None:
            return None
        for candidate in start_rare.get(value, []):
            if cone_function(start, candidate, functions, block_pins, 160) != support:
                continue
            if equal_by_decision_diagram(start, candidate, patched, net, functions, block_pins):
                return start.drivers[candidate]
        return None

    def same_function(patched_net, start_net):
        if patched_signature[patched_net] == start_signature[start_net]:
            return True
        if patched_value[patched_net] != start_value[start_net]:
            return False
        if informative(patched_value[patched_net]):
            return True
        return (equal_by_enumeration(start, start_net, patched, patched_net, functions, block_pins)
                or equal_by_decision_diagram(start, start_net, patched, patched_net, functions, block_pins))

    # registers and blocks of each netlist
    def state_cells(netlist):
        return {name for name, (master, pins, outputs) in netlist.cells.items()
                if (not combinational(master) and not master.startswith("TIE")) or master in block_pins}

    start_state = state_cells(start)
    patched_state = state_cells(patched)
    removed_state = sorted(start_state - patched_state)
    if removed_state:
        raise SystemExit(f"the patch removes registers or blocks, which this script does not handle: {removed_state[:5]}")
    new_flops = sorted(patched_state - start_state)
    for name in new_flops:
        if not FLOP.match(patched.cells[name][0]):
            raise SystemExit(f"the patch adds {name}, a {patched.cells[name][0]}, which is not a flop")

    # inputs of registers, blocks and output ports whose function changed
    changed_sinks = []
    for name in sorted(start_state):
        master, pins, outputs = patched.cells[name]
        start_master, start_pins, _ = start.cells[name]
        for pin, net in pins.items():
            if pin in outputs or net is None or pin in CLOCK_AND_SCAN_PINS or pin.split("[")[0] in CLOCK_AND_SCAN_PINS:
                continue
            if not same_function(net, start_pins[pin]):
                changed_sinks.append((name, pin, net))
    for port, direction in patched.ports.items():
        if port.startswith("scan_out"):
            continue
        if direction == "output" and not same_function(port, port):
            raise SystemExit(f"output port {port} changes, which this script does not handle")

    # copy the cones back to logic that the start netlist holds
    copied = {}
    anchors = {}
    order = []

    def need(net):
        pair = start_pair(net)
        if pair is not None:
            anchors[net] = pair
            return
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} has no match and no driver to copy")
        kind, name, pin = driver
        master, pins, outputs = patched.cells[name]
        if name in new_flops:
            return
        if not combinational(master) or master in block_pins:
            raise SystemExit(f"net {net} comes from {name}, a state cell whose output does not match")
        if name in copied:
            return
        copied[name] = f"{options.prefix}_gate{len(copied)}"
        for input_pin, input_net in pins.items():
            if input_pin not in outputs and input_net is not None:
                need(input_net)
        order.append(name)

    sys.setrecursionlimit(100000)
    for name in new_flops:
        master, pins, outputs = patched.cells[name]
        for pin, net in pins.items():
            if pin not in outputs and pin != "CLK" and net is not None:
                need(net)
    for name, pin, net in changed_sinks:
        need(net)

    # start gates that only the changed inputs used, by a sweep of the start netlist
    removed_loads = collections.Counter()
    removable = []
    for name, pin, net in changed_sinks:
        start_net = start.cells[name][1][pin]
        removed_loads[start_net] += 1
    pending = list(removed_loads)
    while pending:
        net = pending.pop()
        if removed_loads[net] < len(start.loads[net]):
            continue
        driver = start.drivers.get(net)
        if driver is None or driver[0] != "cell":
            continue
        master, pins, outputs = start.cells[driver[1]]
        if not combinational(master) or master in block_pins or driver[1] in removable:
            continue
        if any(removed_loads[out_net] < len(start.loads[out_net]) for p, out_net in pins.items() if p in outputs):
            continue
        removable.append(driver[1])
        for input_pin, input_net in pins.items():
            if input_pin not in outputs and input_net is not None:
                removed_loads[input_net] += 1
                pending.append(input_net)

    # names of the copied nets: each output of a copied gate or new flop
    net_name = {}

    def name_net(net):
        if net not in net_name:
            net_name[net] = f"{options.prefix}_net{len(net_name)}"
        return net_name[net]

    def reference(net):
        if net in anchors:
            kind, name, pin = anchors[net]
            if kind == "port":
                return ["port", name]
            return ["pin", name, pin]
        return ["new", name_net(net)]

    lines = []
    lines.append(f"# written by scripts/eco_derive.py from {options.patched} against {options.start}")
    lines.append("set eco_flops {")
    for name in new_flops:
        master, pins, outputs = patched.cells[name]
        lines.append(f"    {{{{{name}}} {master}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in order:
        master, pins, outputs = patched.cells[name]
        lines.append(f"    {{{copied[name]} {master}}}")
    lines.append("}")
    lines.append("# instance, pin and what it joins: a new net, a port, or the net on a pin of the routed database")
    lines.append("set eco_connections {")
    for name in new_flops + order:
        master, pins, outputs = patched.cells[name]
        instance = name if name in new_flops else copied[name]
        for pin, net in sorted(pins.items()):
            if net is None or (name in new_flops and pin == "CLK"):
                continue
            if pin in outputs:
                target = ["new", name_net(net)]
            else:
                target = reference(net)
            lines.append("    {" + " ".join("{" + word + "}" for word in [instance, pin] + target) + "}")
    lines.append("}")
    lines.append("set eco_changed_inputs {")
    for name, pin, net in changed_sinks:
        target = reference(net)
        lines.append("    {" + " ".join("{" + word + "}" for word in [name, pin] + target) + "}")
    lines.append("}")
    with open(options.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    masters = collections.Counter(patched.cells[name][0] for name in order)
    report = [
        f"start netlist: {len(start.cells)} cells, {len(start_state)} registers and blocks",
        f"patched netlist: {len(patched.cells)} cells, {len(patched_state)} registers and blocks",
        f"new flops: {len(new_flops)}",
        f"copied gates: {len(order)} ({', '.join(f'{m} {c}' for m, c in sorted(masters.items()))})",
        f"changed register inputs: {len(changed_sinks)} on {len({n for n, p, net in changed_sinks})} cells",
        f"anchors in the start logic: {len(set(map(tuple, anchors.values())))}",
        f"start gates left without loads: {len(removable)}",
        f"cells added before scan and repair: {len(new_flops) + len(order)}",
    ]
    for name in new_flops:
        report.append(f"new flop {name}")
    for name, pin, net in changed_sinks:
        report.append(f"changed input {name}/{pin}")
    for name in removable:
        report.append(f"removed gate {name} {start.cells[name][0]}")
    with open(options.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report[:8]))


if __name__ == "__main__":
    main()
