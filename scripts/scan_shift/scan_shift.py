#!/usr/bin/env python3
"""Scan shift check of a stitched gate netlist: trace every chain, then judge a shift simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 500
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S)")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def fail(text):
    sys.exit(f"scan_shift: {text}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1).strip()]


def read_netlist(path, modules):
    """Read the modules of a structural netlist as written by the layout tools."""
    words = tokens(Path(path).read_text(errors="replace"))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail(f"{path}: unexpected end of file")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            fail(f"{path}: expected '{expected}', found '{word}' near token {position}")
        return word

    def name(word):
        return word[1:] if word.startswith("\\") else word

    def expression(module):
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += expression(module)
                word = take()
                if word == "}":
                    return bits
                if word != ",":
                    fail(f"{path}: bad concatenation in {module.name}")
        if "'" in word:
            width, value = word.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
            if re.search(r"[xzXZ]", digits):
                fail(f"{path}: unknown constant {word} in {module.name}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        net = name(word)
        if position < len(words) and words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        return module.bits(net)

    while position < len(words):
        if take() != "module":
            continue
        module = Module(name(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    declared = name(take())
                    if width:
                        module.widths[declared] = width
                    if word != "wire":
                        module.ports.append((word, declared))
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                instance = name(take())
                take("(")
                pins = {}
                while words[position] != ")":
                    take(".")
                    pin = name(take())
                    take("(")
                    pins[pin] = [] if words[position] == ")" else expression(module)
                    take(")")
                    if words[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))


class Design:
    """The flattened connectivity of a top module, bit by bit."""

    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top} in the netlists")
        self.parent = {}
        self.cells = {}
        self.pins = []
        self.top = modules[top]
        self.flatten(modules, self.top, "")
        self.loads = {}
        self.net_of = {}
        for instance, pin, net in self.pins:
            root = self.find(net)
            self.loads.setdefault(root, []).append((instance, pin))
            self.net_of[(instance, pin)] = root
        self.outputs = {}
        for direction, port in self.top.ports:
            if direction == "output":
                for bit in self.top.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            self.join(prefix + left, right if right.startswith("1'b") else prefix + right)
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in modules:
                block = modules[cell]
                for _, port in block.ports:
                    inner = block.bits(port)
                    outer = pins.get(port, [])
                    if outer and len(outer) != len(inner):
                        fail(f"{path}.{port}: {len(outer)} bits for a port of {len(inner)}")
                    for inner_bit, outer_bit in zip(inner, outer):
                        self.join(f"{path}/{inner_bit}", outer_bit if outer_bit.startswith("1'b") else prefix + outer_bit)
                self.flatten(modules, block, path + "/")
                continue
            self.cells[path] = cell
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins.append((path, pin_name, bit if bit.startswith("1'b") else prefix + bit))

    def pin_net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def chain_targets(self, net, inversions=0, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        if depth > 32:
            return found
        for instance, pin in self.loads.get(net, []):
            cell = self.cells.get(instance, "")
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append((instance, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                step = 1 if INVERTER.match(cell) else 0
                found += self.chain_targets(self.pin_net(instance, "Y"), inversions + step, depth + 1)
        for port in self.outputs.get(net, []):
            if port.startswith("scan_out"):
                found.append((f"PORT {port}", inversions))
        return found

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, and its inversion parity."""
        start = self.find(f"scan_in[{chain}]")
        flops, inversions, net = [], 0, start
        while True:
            targets = self.chain_targets(net)
            if len(targets) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "no scan input or scan output" if not targets else f"{len(targets)} scan inputs"
                return flops, inversions, f"after {where} the chain reaches {what}"
            target, steps = targets[0]
            inversions += steps
            if target.startswith("PORT "):
                port = target[5:]
                if port != f"scan_out[{chain}]":
                    return flops, inversions, f"the chain ends at {port}"
                return flops, inversions, None
            if target in flops:
                return flops, inversions, f"the chain loops at {target}"
            flops.append(target)
            inversions += 1
            net = self.pin_net(target, "QN")
            if net is None:
                return flops, inversions, f"{target} has no QN net"


def chain_count(design):
    widths = [design.top.widths.get(port) for direction, port in design.top.ports if port == "scan_in"]
    if not widths or widths[0] is None:
        fail("the top module has no scan_in vector")
    high, low = widths[0]
    return abs(high - low) + 1


def write_models(kit, folder):
    """Run-time copies of the kit's cell models for every threshold that the netlist may use."""
    folder.mkdir(parents=True, exist_ok=True)
    primitives = {}
    models = []
    for file_name in KIT_FILES:
        source = kit / file_name
        if not source.is_file():
            fail(f"missing cell models {source}")
        text = source.read_text(errors="replace")
        # the model files repeat their primitives and use them before defining them, so every
        # primitive goes once into a file that is read first
        for body in re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(body.split()[1], body)
        modules = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.M | re.S)
        # flop outputs change 50 ps after the edge, so that a flop behind a deeper clock tree leaf
        # still takes its neighbour's old value in a simulation without delays
        modules = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", modules, flags=re.M)
        for suffix in ("R", "L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", modules)
            copy = folder / f"{suffix}_{file_name}"
            copy.write_text(renamed)
            models.append(str(copy.resolve()))
    (folder / "primitives.v").write_text("\n".join(primitives.values()) + "\n")
    return [str((folder / "primitives.v").resolve())] + models


def prepare(args):
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            fail(f"missing netlist {path}")
        read_netlist(path, modules)
    design = Design(modules, args.top)
    # the spare registers, named by their prefix at any level, are on no chain: the one exception
    spares = {name for name, cell in design.cells.items()
              if SCAN_FLOP.match(cell) and args.spare_prefix and name.split("/")[-1].startswith(args.spare_prefix)}
    scan_flops = {name for name, cell in design.cells.items() if SCAN_FLOP.match(cell)} - spares
    count = chain_count(design)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sim.log").unlink(missing_ok=True)
    faults = []
    longest = 0
    on_chain = set()
    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tflops\tinversions\tfault\n")
        for chain in range(count):
            flops, inversions, fault = design.trace(chain)
            on_chain.update(flops)
            longest = max(longest, len(flops))
            table.write(f"{chain}\t{len(flops)}\t{inversions % 2}\t{fault or ''}\n")
            if fault:
                faults.append(f"chain {chain}: {fault}")
            elif len(flops) > CHAIN_LIMIT:
                faults.append(f"chain {chain} holds {len(flops)} flops, over {CHAIN_LIMIT}")
    if on_chain & spares:
        faults.append(f"the spare register {sorted(on_chain & spares)[0]} is on a chain")
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    print(f"{args.top}: {count} chains traced in the netlist, {len(on_chain)} of {len(scan_flops)} scan flops on them, "
          f"{len(spares)} spare registers on none")

    models = write_models(Path(args.kit), out / "models")
    files = models + [str(Path(path).resolve()) for path in args.memory_model + args.netlist]
    files.append(str(Path(args.harness).resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    # shift long enough for the longest chain plus a window in which every chain shows the pattern
    (out / "cycles").write_text(f"{max(longest, CHAIN_LIMIT) + 200}\n")
    (out / "trace_faults.txt").write_text("".join(f"{fault}\n" for fault in faults))
    return 0


def judge(args):
    out = Path(args.out)
    table = out / "chains.tsv"
    log = Path(args.log)
    for path in (table, log):
        if not path.is_file():
            fail(f"missing {path}")
    expected = {}
    for line in table.read_text().splitlines()[1:]:
        chain, flops, inversions, fault = (line.split("\t") + [""])[:4]
        expected[int(chain)] = (int(flops), int(inversions), fault)
    faults = [line for line in (out / "trace_faults.txt").read_text().splitlines() if line]

    inputs, outputs, finished = [], [], False
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "shift":
            outputs.append(words[2][::-1])
            inputs.append(words[3][::-1])
        elif line.strip() == "shift done":
            finished = True
    if not finished or not outputs:
        fail(f"{log} has no complete shift run")
    cycles = len(outputs)
    if any(len(word) != len(expected) for word in inputs + outputs):
        fail(f"{log}: the harness shows a different chain count from the netlist's {len(expected)}")

    lengths = []
    listing = []
    for chain, (length, parity, trace_fault) in sorted(expected.items()):
        pattern = [int(word[chain]) for word in inputs]
        seen = "".join(word[chain] for word in outputs)

        def matches(delay, inversion):
            return all(seen[cycle] == str(pattern[cycle - delay] ^ inversion) for cycle in range(delay, cycles))

        measured = next(((delay, inversion) for delay in range(0, cycles - 64) for inversion in (0, 1)
                         if matches(delay, inversion)), None)
        shown = f"{measured[0]} flops" if measured else "no pattern"
        if trace_fault:
            faults.append(f"chain {chain}: the simulation shows {shown}")
        elif measured is None:
            faults.append(f"chain {chain}: scan_out[{chain}] never shows the pattern shifted in "
                          f"(the netlist gives {length} flops)")
        elif measured != (length, parity):
            faults.append(f"chain {chain}: the pattern comes out after {measured[0]} cycles"
                          f"{' inverted' if measured[1] else ''}, the netlist gives {length} flops"
                          f"{' inverted' if parity else ''}")
        else:
            lengths.append(length)
        listing.append(f"chain {chain}: {length} flops in the netlist, {shown} in simulation\n")
    (out / "lengths.txt").write_text("".join(listing))

    if lengths:
        print(f"{args.top}: {len(lengths)} of {len(expected)} chains shift their pattern, "
              f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all (each chain in {out / 'lengths.txt'})")
    for fault in faults:
        print(f"MISS {args.top}: {fault}")
    if faults or len(lengths) != len(expected):
        print(f"scan_shift: {args.top} fails the shift test")
        return 1
    print(f"scan_shift: {args.top} shifts every chain")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the simulation's file list")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any block's")
    first.add_argument("--memory-model", nargs="*", default=[])
    first.add_argument("--harness", required=True)
    first.add_argument("--kit", required=True, help="the kit's Verilog cell models")
    first.add_argument("--spare-prefix", default="", help="instance prefix of the spare cells, whose registers are on no chain")
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge", help="compare the simulation's scan outputs with the traced chains")
    second.add_argument("--top", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
