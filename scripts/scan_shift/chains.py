#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


# PARSER

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "\\" + escaped
        elif word is not None:
            yield word
        elif constant is not None:
            yield "'" + constant
        elif number is not None:
            yield number
        else:
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.direction = {}        # port name -> input/output/inout
        self.ranges = {}           # port or wire name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits]})
        self.assigns = []          # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item != expected:
            context = " ".join(self.items[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected '{expected}', found '{item}' near: {context}")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if item in ("input", "output", "inout"):
                        module.direction[name] = item
                    if self.peek() == "=":
                        self.skip_statement()
                        break
                    if self.take() == ";":
                        break
            elif item == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            elif item in ("always", "initial", "function", "task", "specify", "parameter", "localparam"):
                raise NetlistError(f"{module.name}: '{item}' is not expected in a gate netlist")
            else:
                self.instance(module, item)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if item.startswith("'"):
            value = item[1:]
            width, base, digits = re.match(r"(\d+)'([bBhHdD])(.*)", value).groups()
            width = int(width)
            if base.lower() == "b" and not re.search(r"[xXzZ]", digits):
                number = int(digits.replace("_", ""), 2)
            elif base.lower() == "h" and not re.search(r"[xXzZ]", digits):
                number = int(digits.replace("_", ""), 16)
            elif base.lower() == "d":
                number = int(digits.replace("_", ""))
            else:
                return ["1'bx"] * width
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{item}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{item}[{msb}]"]
        return module.bits(item)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameterized instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        try:
            modules.update(Parser(text).modules())
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    return modules


# Only the ports of the cell models are read, whatever their bodies hold.
def read_cell_models(paths):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
            module = Module(name)
            for direction, width, names in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);", body):
                for port in re.split(r"\s*,\s*", names.strip()):
                    module.direction[port] = direction
                    if width:
                        msb, lsb = re.findall(r"\d+", width)
                        module.ranges[port] = (int(msb), int(lsb))
            cells[name] = module
    return cells


# CONNECTIVITY
# A net is (scope, bit): scope is the instance path of the module that holds it,
# "" for the top.

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = top
        self.scopes = {"": top}
        self.loads = {}            # module -> bit -> [(instance index, pin, position, width)]
        self.drivers = {}
        self.aliases = {}
        for name, module in modules.items():
            self.index(name, module)
        self.walk("", top)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell in self.cells:
            return self.cells[cell].direction.get(pin)
        raise NetlistError(f"no model for cell {cell}")

    def index(self, name, module):
        loads = {}
        drivers = {}
        aliases = {}
        for number, (cell, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise NetlistError(f"{name}/{instance}: {cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    entry = (number, pin, position, len(bits))
                    if direction == "output":
                        drivers.setdefault(bit, []).append(entry)
                    else:
                        loads.setdefault(bit, []).append(entry)
        for target, source in module.assigns:
            aliases.setdefault(source, []).append(target)
            aliases.setdefault(target, []).append(source)
        self.loads[name] = loads
        self.drivers[name] = drivers
        self.aliases[name] = aliases

    def walk(self, scope, module_name):
        for cell, instance, _ in self.modules[module_name].instances:
            if cell in self.modules:
                path = f"{scope}/{instance}" if scope else instance
                self.scopes[path] = cell
                self.walk(path, cell)

    def module(self, scope):
        return self.modules[self.scopes[scope]]

    def same_nets(self, scope, bit):
        aliases = self.aliases[self.scopes[scope]]
        found = {bit}
        pending = [bit]
        while pending:
            for other in aliases.get(pending.pop(), []):
                if other not in found:
                    found.add(other)
                    pending.append(other)
        return found

    def port_bit(self, module, bit):
        name = bit.split("[")[0] if bit not in module.direction else bit
        if name in module.direction and bit in module.bits(name):
            return name, module.bits(name).index(bit)
        return None

    def up(self, scope, bit):
        parent, _, instance = scope.rpartition("/")
        module = self.module(parent)
        port, position = self.port_bit(self.module(scope), bit)
        for cell, name, pins in module.instances:
            if name == instance:
                bits = pins.get(port, [])
                return (parent, bits[position]) if position < len(bits) else None
        raise NetlistError(f"no instance {instance} in {parent or self.top}")

    def fanout(self, scope, bit):
        found = []
        seen = set()
        pending = [(scope, bit)]
        while pending:
            scope, bit = pending.pop()
            for alias in self.same_nets(scope, bit):
                if (scope, alias) in seen:
                    continue
                seen.add((scope, alias))
                module = self.module(scope)
                for number, pin, position, _ in self.loads[module.name].get(alias, []):
                    cell, instance, _ = module.instances[number]
                    if cell in self.modules:
                        inner = self.modules[cell]
                        pending.append((f"{scope}/{instance}" if scope else instance, inner.bits(pin)[position]))
                    else:
                        found.append((scope, number, pin, alias))
                located = self.port_bit(module, alias)
                if located and module.direction[located[0]] == "output":
                    if scope == "":
                        found.append(("", None, located[0], alias))
                    else:
                        outer = self.up(scope, alias)
                        if outer is not None:
                            pending.append(outer)
        return found

    def driver(self, scope, bit):
        seen = set()
        pending = [(scope, bit)]
        while pending:
            scope, bit = pending.pop()
            for alias in self.same_nets(scope, bit):
                if (scope, alias) in seen:
                    continue
                seen.add((scope, alias))
                module = self.module(scope)
                for number, pin, position, _ in self.drivers[module.name].get(alias, []):
                    cell, instance, _ = module.instances[number]
                    if cell in self.modules:
                        inner = self.modules[cell]
                        pending.append((f"{scope}/{instance}" if scope else instance, inner.bits(pin)[position]))
                    else:
                        return (scope, number, pin)
                located = self.port_bit(module, alias)
                if located and module.direction[located[0]] == "input":
                    if scope == "":
                        return ("", None, alias)
                    outer = self.up(scope, alias)
                    if outer is not None:
                        pending.append(outer)
        return None

    def name(self, scope, number):
        instance = self.module(scope).instances[number][1]
        return f"{scope}/{instance}" if scope else instance

    def cell(self, scope, number):
        return self.module(scope).instances[number][0]

    def pin_net(self, scope, number, pin):
        bits = self.module(scope).instances[number][2].get(pin, [])
        return bits[0] if bits else None


# TRACING

def successor(design, scope, bit):
    found = []
    pending = [(scope, bit, 0)]
    seen = set()
    while pending:
        scope, bit, inversions = pending.pop()
        if (scope, bit) in seen:
            continue
        seen.add((scope, bit))
        for load_scope, number, pin, net in design.fanout(scope, bit):
            if number is None:
                if pin == "scan_out":
                    index = re.search(r"\[(\d+)\]$", net)
                    found.append(("port", int(index.group(1)) if index else 0, inversions))
                continue
            cell = design.cell(load_scope, number)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", (load_scope, number), inversions))
            elif REPEATER.match(cell) and pin == "A":
                output = design.pin_net(load_scope, number, "Y")
                if output is not None:
                    pending.append((load_scope, output, inversions + cell.startswith("INV")))
    return found


def clock_source(design, scope, number, cache):
    net = design.pin_net(scope, number, "CLK")
    path = []
    while True:
        if net is None:
            return "unconnected"
        key = (scope, net)
        if key in cache:
            result = cache[key]
            break
        path.append(key)
        driver = design.driver(scope, net)
        if driver is None:
            result = "undriven"
            break
        driver_scope, driver_number, pin = driver
        if driver_number is None:
            result = pin.split("[")[0]
            break
        cell = design.cell(driver_scope, driver_number)
        if REPEATER.match(cell):
            scope, net = driver_scope, design.pin_net(driver_scope, driver_number, "A")
        elif CLOCK_GATE.match(cell):
            scope, net = driver_scope, design.pin_net(driver_scope, driver_number, "CLK")
        else:
            result = f"{design.name(driver_scope, driver_number)} ({cell})"
            break
    for key in path:
        cache[key] = result
    return result


def trace(design, chain, clock_cache):
    module = design.module("")
    inputs = module.bits("scan_in")
    if chain >= len(inputs):
        return [], 0, set(), f"no port scan_in[{chain}]"
    net = f"scan_in[{chain}]" if "scan_in" in module.ranges else "scan_in"
    scope = ""
    flops = []
    clocks = set()
    inversions = 0
    visited = set()
    while True:
        found = successor(design, scope, net)
        if len(found) != 1:
            names = []
            for kind, target, _ in found:
                names.append(f"scan_out[{target}]" if kind == "port" else design.name(*target))
            where = f"{scope}/{net}" if scope else net
            state = "forks" if found else "stops"
            return flops, inversions, clocks, f"chain {chain} {state} after {len(flops)} flops at net {where}" \
                + (f" (next: {', '.join(names[:4])})" if names else "")
        kind, target, extra = found[0]
        inversions += extra
        if kind == "port":
            if target != chain:
                return flops, inversions, clocks, f"chain {chain} ends at scan_out[{target}]"
            return flops, inversions, clocks, None
        if target in visited:
            return flops, inversions, clocks, f"chain {chain} loops at {design.name(*target)}"
        visited.add(target)
        flop_scope, number = target
        flops.append((flop_scope, design.module(flop_scope).instances[number][1]))
        clocks.add(clock_source(design, flop_scope, number, clock_cache))
        inversions += 1
        scope, net = flop_scope, design.pin_net(flop_scope, number, "QN")
        if net is None:
            return flops, inversions, clocks, f"chain {chain}: {design.name(*target)} has no QN net"


# CHAIN FILES

def plain(name):
    name = name.lstrip("\\")
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").replace("\\.", ".")


def read_chain_file(path):
    chains = {}
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read chain file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\S+) length (\d+) inverted ([01])$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(4)), "inverted": int(header.group(5)), "flops": []}
        elif current is None or " " in line.strip():
            raise NetlistError(f"{path}:{number}: cannot parse '{line}'")
        else:
            chains[current]["flops"].append(plain(line.strip()))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise NetlistError(f"{path}: chain {index} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    if not chains:
        raise NetlistError(f"{path}: no chain found")
    return chains


# TESTBENCH FILES

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_latched;
  always @(CLK or ENA or SE)
    if (!CLK) open_latched = ENA | SE;
  assign GCLK = CLK & open_latched;
endmodule
"""


def write_outputs(out, design, top, expected, parity, chain_clocks):
    count = len(expected)
    with open(out / "chains.svh", "w") as handle:
        handle.write("// Generated by scripts/scan_shift/chains.py from the traced netlist.\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in expected)}}};\n")
        handle.write(f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(value) for value in parity)}}};\n")
        handle.write(f"localparam bit ON_PCLK [CHAINS] = '{{{', '.join('1' if clock == 'pclk' else '0' for clock in chain_clocks)}}};\n")

    module = design.modules[top]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port == "clk":
            value = "clk"
        elif port == "pclk":
            value = "pclk"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = f"scan_in[{width - 1}:0]"
        elif port == "scan_out":
            value = f"scan_out[{width - 1}:0]"
        elif direction == "input" and port in ("rst_n", "presetn"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    with open(out / "dut.svh", "w") as handle:
        handle.write("// Generated by scripts/scan_shift/chains.py from the netlist's ports.\n")
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n  );\n")

    gates = sorted({cell for module in design.modules.values() for cell, _, _ in module.instances if CLOCK_GATE.match(cell)})
    with open(out / "clock_gates.v", "w") as handle:
        handle.write("// Generated by scripts/scan_shift/chains.py: latch models of the kit's clock gates.\n")
        for name in gates:
            handle.write(ICG_MODEL.format(name=name))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, the top's first")
    parser.add_argument("--cells", action="append", default=[], help="Verilog models that give the cells' pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="the level's own chain file")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINFILE",
                        help="chain file of a hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules = read_netlists(args.netlist)
        cells = read_cell_models(args.cells)
        cells.update({name: module for name, module in modules.items()})
        for module in list(modules.values()):
            for cell, _, _ in module.instances:
                if CLOCK_GATE.match(cell) and cell not in cells:
                    gate = Module(cell)
                    gate.direction = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
                    cells[cell] = gate
        design = Design(modules, cells, args.top)
        own = read_chain_file(args.chains) if args.chains else None
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            blocks[name] = read_chain_file(path)
    except NetlistError as error:
        print(f"ERROR scan chains: {error}")
        return 2

    top = design.modules[args.top]
    if "scan_in" not in top.direction or "scan_out" not in top.direction:
        print(f"ERROR scan chains: {args.top} has no scan_in or scan_out port")
        return 2
    count = len(top.bits("scan_in"))
    failures = []
    expected = []
    parity = []
    chain_clocks = []
    clock_cache = {}

    instances = {}
    for scope, module in design.scopes.items():
        if scope:
            instances.setdefault(module, []).append(scope)

    # A level's chain file lists either its own flops only, or whole chains
    # with the flops inside block instances named by their instance path.
    whole = own is not None and any(name.split("/")[0] in design.scopes and name.split("/")[0]
                                    for chain in own.values() for name in chain["flops"])

    print(f"{'chain':<6} {'traced':>6} {'expected':>8} {'parity':>6} {'clock':<6} segments")
    for chain in range(count):
        flops, inversions, clocks, problem = trace(design, chain, clock_cache)
        if problem:
            failures.append(problem)

        segments = []
        for scope, name in flops:
            if segments and segments[-1][0] == scope:
                segments[-1][1].append(name)
            else:
                segments.append((scope, [name]))

        # TRACE AGAINST THE CHAIN FILES
        comparisons = []
        if whole:
            traced = [f"{scope}/{plain(name)}" if scope else plain(name) for scope, name in flops]
            comparisons.append((args.top, traced, own))
        for scope, names in segments:
            module = design.scopes[scope]
            if scope == "" and whole:
                continue
            table = own if scope == "" else blocks.get(module)
            if table is None:
                if scope:
                    failures.append(f"chain {chain}: no chain file for {module} ({scope})")
                continue
            comparisons.append((scope or args.top, [plain(name) for name in names], table))
        for where, traced, table in comparisons:
            listed = table.get(chain, {"flops": []})["flops"]
            if traced != listed:
                first = next((index for index, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                             min(len(traced), len(listed)))
                failures.append(f"chain {chain}: {where} differs from its chain file at flop {first} "
                                f"({len(traced)} traced, {len(listed)} listed)")

        # EXPECTED LENGTH
        # The level's chain as its chain file lists it, and with a file of
        # the level's own flops, every block instance with its block's chain
        # of the same index.
        if own is not None:
            length = own[chain]["length"] if chain in own else 0
            if chain not in own:
                failures.append(f"chain {chain}: not in the chain file {args.chains}")
        else:
            length = sum(len(names) for scope, names in segments if scope == "")
        if not whole:
            for module, table in blocks.items():
                if chain in table:
                    length += table[chain]["length"] * len(instances.get(module, []))
        if problem:
            inversions = length
        elif len(flops) != length:
            failures.append(f"chain {chain}: {len(flops)} flops traced, the chain files give {length}")
        if own is not None and (whole or not blocks) and not problem and chain in own \
                and own[chain]["inverted"] != inversions % 2:
            failures.append(f"chain {chain}: traced parity {inversions % 2}, the chain file says {own[chain]['inverted']}")
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        clock = sorted(clocks)[0] if len(clocks) == 1 else "clk"

        expected.append(length)
        parity.append(inversions % 2)
        chain_clocks.append(clock)
        summary = " ".join(f"{scope or args.top}:{len(names)}" for scope, names in segments)
        print(f"{chain:<6} {len(flops):>6} {length:>8} {inversions % 2:>6} {clock:<6} {summary}")

    write_outputs(out, design, args.top, expected, parity, chain_clocks)
    for failure in failures:
        print(f"FAIL trace: {failure}")
    if failures:
        return 1
    print(f"PASS trace: {count} chains traced, {sum(expected)} flops, each chain as its chain file lists it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
