#!/usr/bin/env python3
# ============================================================================
# scan_trace.py  Scan chain trace and shift testbench tables
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            # An escaped name that is also a plain name is that plain name
            value = value[1:] if SIMPLE_NAME.fullmatch(value[1:]) else value
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("z", "x").replace("?", "x")
    size = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(size, "0")[-size:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction) in declaration order
        self.ranges = {}         # bus name -> (msb, lsb)
        self.assigns = []        # (lhs node, rhs node)
        self.instances = []      # [cell, name, {pin: node}]

    def bits(self, node):
        kind = node[0]
        if kind == "const":
            return constant_bits(node[1])
        if kind == "concat":
            return [bit for part in node[1] for bit in self.bits(part)]
        name, select = node[1], node[2]
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if len(select) == 1:
            return [f"{name}[{select[0]}]"]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.position = 0

    def error(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise SyntaxError(f"{self.source}: {message} near '{context}'")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error(f"end of file, expected '{expected}'")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        kind, value = self.tokens[self.position]
        if kind != "number" or "'" in value:
            self.error("expected an index")
        self.position += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        kind, value = self.tokens[self.position]
        if value == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", value)
        if kind != "name":
            self.error("expected a net")
        self.take()
        select = None
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                select = (first, self.number())
            else:
                select = (first,)
            self.take("]")
        return ("net", value, select)

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                direction = word if word in ("input", "output", "inout") else None
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus is not None:
                        module.ranges[name] = bus
                    if direction:
                        module.ports.append((name, direction))
                    if self.take() == ";":
                        break
            elif word == "assign":
                lhs = self.expression()
                self.take("=")
                rhs = self.expression()
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                cell = word
                if self.peek() == "#":
                    self.take()
                    depth = 0
                    while True:
                        symbol = self.take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = None if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append([cell, name, pins])


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Buffers and inverters are recognised from the models' own assignments,
# scan flops from their SE and SI pins. A flop whose output is QN inverts,
# which the shift simulation confirms.
class Cell:
    def __init__(self, kind, input_pin=None, output_pin=None, invert=False):
        self.kind = kind
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.invert = invert


def read_cells(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(0)
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        sequential = "always" in body
        if "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            cells[name] = Cell("flop", "SI", outputs[0], invert=outputs[0].endswith("N"))
        elif sequential:
            cells[name] = Cell("register")
        elif len(inputs) == 1 and len(outputs) == 1:
            drivers = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(~?\s*\w+)\s*;", body, re.M))
            signal, invert = outputs[0], False
            for _ in range(16):
                if signal == inputs[0] or signal not in drivers:
                    break
                source = drivers[signal].replace(" ", "")
                invert ^= source.startswith("~")
                signal = source.lstrip("~")
            if signal == inputs[0]:
                cells[name] = Cell("invert" if invert else "buffer", inputs[0], outputs[0], invert)
            else:
                cells[name] = Cell("logic")
        else:
            cells[name] = Cell("logic")
    return cells


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    """One module's nets, with assignments merged, and the pins on each."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        self.instances = []      # (cell, name, {pin bit: net})
        self.loads = {}          # net -> [(instance index, pin bit)]
        self.outputs = {}        # net -> [output port bit]
        self.inputs = {}         # input port bit -> net

        for lhs, rhs in module.assigns:
            left, right = module.bits(lhs), module.bits(rhs)
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

        for cell, name, pins in module.instances:
            connections = {}
            block = modules.get(cell)
            for pin, node in pins.items():
                if node is None:
                    continue
                bits = module.bits(node)
                if block:
                    names = block.port_bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                if len(bits) != len(names):
                    raise ValueError(f"{module.name}: {name}.{pin} has {len(bits)} bits, expected {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    connections[pin_bit] = self.find(bit)
            self.instances.append((cell, name, connections))

        for index, (_, _, connections) in enumerate(self.instances):
            for pin_bit, net in connections.items():
                self.loads.setdefault(net, []).append((index, pin_bit))
        for name, direction in module.ports:
            for bit in module.port_bits(name):
                if direction == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)
                elif direction == "input":
                    self.inputs[bit] = self.find(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant stays the root, so a tied net is seen as constant
            if a.startswith("'"):
                a, b = b, a
            self.parent[a] = b


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = False
        self.flops = []          # instance names in shift order
        self.blocks = []         # (instance, chain)
        self.cells = 0           # buffers and inverters between stages
        self.inverting = 0       # links that invert outside the flops
        self.error = None


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}         # module -> [Chain]
        self.unchained = {}      # module -> [instance names]
        self.other_registers = {}

    def module_chains(self, name):
        if name not in self.chains:
            self.chains[name] = self.trace(name)
        return self.chains[name]

    def reach(self, design, net):
        """Scan inputs, block chain inputs and output ports that a net drives
        through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, False, 0)]
        while stack:
            net, invert, depth = stack.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for bit in design.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, depth, invert))
            for index, pin in design.loads.get(net, []):
                cell, _, connections = design.instances[index]
                model = self.cells.get(cell)
                if model is None:
                    if cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", index, int(pin[8:-1]), depth, invert))
                    continue
                if model.kind in ("buffer", "invert") and pin == model.input_pin:
                    output = connections.get(model.output_pin)
                    if output is not None:
                        stack.append((output, invert ^ model.invert, depth + 1))
                elif model.kind == "flop" and pin == model.input_pin:
                    found.append(("flop", index, depth, invert))
        return found

    def describe(self, design, place):
        if place is None:
            return "the scan input port"
        name = design.instances[place[0]][1]
        if len(place) == 1:
            return f"flop {name}"
        return f"{name} chain {place[1]}"

    def trace(self, name):
        module = self.modules[name]
        design = Design(module, self.modules)
        widths = {port: len(module.port_bits(port)) for port, _ in module.ports}
        count = widths.get("scan_in", 0)
        if count == 0 or widths.get("scan_out") != count:
            raise ValueError(f"{name}: scan_in and scan_out ports missing or of unequal width")

        chained = set()
        chains = []
        for index in range(count):
            chain = Chain(index)
            chains.append(chain)
            net = design.inputs.get(f"scan_in[{index}]")
            if net is None:
                raise ValueError(f"{name}: no port bit scan_in[{index}]")
            place = None
            while True:
                found = self.reach(design, net)
                if len(found) != 1:
                    targets = ", ".join(self.target_name(design, item) for item in found) or "nothing"
                    chain.error = f"{self.describe(design, place)} drives {targets}"
                    break
                item = found[0]
                chain.invert ^= item[-1]
                chain.cells += item[-2]
                chain.inverting += item[-1]
                if item[0] == "port":
                    if item[1] != f"scan_out[{index}]":
                        chain.error = f"{self.describe(design, place)} drives {item[1]}"
                    break
                if item[0] == "flop":
                    instance = item[1]
                    cell, flop, connections = design.instances[instance]
                    if instance in chained:
                        chain.error = f"flop {flop} met twice"
                        break
                    chained.add(instance)
                    model = self.cells[cell]
                    chain.length += 1
                    chain.invert ^= model.invert
                    chain.flops.append(flop)
                    place = (instance,)
                    net = connections.get(model.output_pin)
                else:
                    instance, inner = item[1], item[2]
                    cell, block, connections = design.instances[instance]
                    inner_chains = self.module_chains(cell)
                    if inner >= len(inner_chains) or (instance, inner) in chained:
                        chain.error = f"{block} chain {inner} missing or met twice"
                        break
                    chained.add((instance, inner))
                    part = inner_chains[inner]
                    if part.error:
                        chain.error = f"{block} chain {inner} not traced ({part.error})"
                        break
                    chain.length += part.length
                    chain.invert ^= part.invert
                    chain.cells += part.cells
                    chain.inverting += part.inverting
                    chain.blocks.append((block, inner))
                    chain.flops.extend(f"{block}/{flop}" for flop in part.flops)
                    place = (instance, inner)
                    net = connections.get(f"scan_out[{inner}]")
                if net is None:
                    chain.error = f"{self.describe(design, place)} has no scan output net"
                    break
            if chain.error is None and chain.length == 0:
                chain.error = "no flop between scan_in and scan_out"

        self.unchained[name] = []
        self.other_registers[name] = 0
        for index, (cell, instance, _) in enumerate(design.instances):
            model = self.cells.get(cell)
            if model is None:
                continue
            if model.kind == "flop" and index not in chained:
                self.unchained[name].append(instance)
            elif model.kind == "register":
                self.other_registers[name] += 1
        return chains

    def target_name(self, design, item):
        if item[0] == "port":
            return item[1]
        if item[0] == "flop":
            return f"flop {design.instances[item[1]][1]}"
        return f"{design.instances[item[1]][1]} scan_in[{item[2]}]"


# ----------------------------------------------------------------------------
# Testbench tables
# ----------------------------------------------------------------------------
def write_tables(out, module, chains, clocks):
    lengths = [chain.length if chain.error is None else -1 for chain in chains]
    longest = max([length for length in lengths if length > 0], default=1)

    other = []
    for name, direction in module.ports:
        if direction == "input" and name not in clocks and name not in ("scan_en", "scan_in"):
            other.append((name, len(module.port_bits(name))))
    other_width = max(1, sum(width for _, width in other))

    package = [
        "// Generated by tb/scan_trace.py from the traced netlist",
        "package scan_chains_pkg;",
        f"  localparam int CHAINS       = {len(chains)};",
        f"  localparam int LONGEST      = {longest};",
        f"  localparam int OTHER_INPUTS = {other_width};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join("1'b1" if chain.invert else "1'b0" for chain in chains) + "};",
        "endpackage",
    ]
    (out / "scan_chains_pkg.sv").write_text("\n".join(package) + "\n")

    connections = []
    for name in clocks:
        connections.append((name, "shift_clk"))
    connections += [("scan_en", "scan_en"), ("scan_in", "scan_in"), ("scan_out", "scan_out")]
    low = 0
    for name, width in other:
        high = low + width - 1
        connections.append((name, f"other_inputs[{high}:{low}]" if width > 1 else f"other_inputs[{low}]"))
        low = high + 1
    for name, direction in module.ports:
        if direction == "output" and name != "scan_out":
            connections.append((name, ""))

    def port(name):
        return name if SIMPLE_NAME.fullmatch(name) else "\\" + name.lstrip("\\") + " "

    lines = [
        "// Generated by tb/scan_trace.py from the traced netlist",
        "module scan_dut",
        "  import scan_chains_pkg::*;",
        "(",
        "  input  logic                    shift_clk,",
        "  input  logic                    scan_en,",
        "  input  logic [CHAINS-1:0]       scan_in,",
        "  output logic [CHAINS-1:0]       scan_out,",
        "  input  logic [OTHER_INPUTS-1:0] other_inputs",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    lines += [f"    .{port(name)}({net})," for name, net in connections]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", "", "endmodule"]
    (out / "scan_dut.sv").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top first")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--cells", required=True, help="cell models written by read_liberty")
    parser.add_argument("--clocks", default="clk,ring_clk", help="ports driven by the shift clock")
    parser.add_argument("--out", required=True, help="folder for the testbench tables")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_cells(args.cells)
    modules = {}
    for netlist in args.netlists:
        for module in Parser(tokens_of(Path(netlist).read_text()), netlist).modules():
            if module.name in modules:
                raise ValueError(f"module {module.name} defined twice")
            modules[module.name] = module
    if args.top not in modules:
        raise ValueError(f"module {args.top} not found in {' '.join(args.netlists)}")

    tracer = Tracer(modules, cells)
    chains = tracer.module_chains(args.top)
    for cell in {instance[0] for instance in modules[args.top].instances if instance[0] in modules}:
        tracer.module_chains(cell)
    clocks = [name for name in args.clocks.split(",") if name]
    missing = [name for name in clocks if name not in dict(modules[args.top].ports)]
    if missing:
        raise ValueError(f"{args.top} has no clock port {', '.join(missing)}")

    # Report, blocks first
    failed = False
    for name in sorted(tracer.chains, key=lambda name: name == args.top):
        for chain in tracer.chains[name]:
            if chain.error:
                print(f"{name} chain {chain.index}: not traced, {chain.error}")
                failed = True
            else:
                through = f", through {len(chain.blocks)} block chains" if chain.blocks else ""
                print(f"{name} chain {chain.index}: {chain.length} flops, "
                      f"{chain.cells} buffers and inverters, {chain.inverting} inverting links, "
                      f"{'inverting' if chain.invert else 'not inverting'}{through}")
        unchained = tracer.unchained[name]
        print(f"{name}: {len(unchained)} scan flops on no chain"
              + (f" ({', '.join(unchained[:4])})" if unchained else "")
              + f", {tracer.other_registers[name]} registers without scan")
        failed |= bool(unchained)

    with open(out / "chain_order.txt", "w") as order:
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                order.write(f"{chain.index} {position} {flop}\n")
    write_tables(out, modules[args.top], chains, clocks)

    print("trace " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SyntaxError, ValueError) as error:
        print(f"trace FAIL: {error}")
        sys.exit(2)
