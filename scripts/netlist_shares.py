#!/usr/bin/env python3
# ============================================================================
# netlist_shares.py
# SLVT and gated-flop shares of an ASAP7 netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PIN = re.compile(r"^(Y|GCLK|CON|SN|H|L|QN?\d*)$")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM"))


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    line = 1
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("name", "symbol", "number"):
            yield kind, value, line
        elif kind == "escaped":
            yield "name", value[1:], line
        line += value.count("\n")
        position = match.end()
    while True:
        yield "end", "", line


def number_bits(text):
    """Bits of a literal, most significant first."""
    if "'" not in text:
        return [str(int(text) >> k & 1) for k in range(31, -1, -1)]
    width, value = text.split("'", 1)
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").strip().lower()
    if base == 10:
        if not digits.isdigit():
            raise NetlistError(f"cannot read the literal {text}")
        bits = bin(int(digits))[2:]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += format(int(digit, base), f"0{step}b")
    width = int(width) if width else max(len(bits), 32)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return list(bits)


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.ahead = []
        self.path = path

    def peek(self, offset=0):
        while len(self.ahead) <= offset:
            self.ahead.append(next(self.tokens))
        return self.ahead[offset]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.ahead.pop(0)
        return value

    def take_name(self):
        kind, value, line = self.peek()
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        self.ahead.pop(0)
        return value

    def line(self):
        return self.peek()[2]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}:{self.line()}: unparsed text '{self.peek()[1]}' outside a module")
            module = self.module()
            if module.name in modules:
                raise NetlistError(f"{self.path}: module {module.name} is defined twice")
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        left = int(self.take())
        self.take(":")
        right = int(self.take())
        self.take("]")
        return left, right

    def declaration(self, module, direction):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            if bounds is not None or name not in module.ranges:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] != ",":
                break
            self.take(",")
            if self.peek()[1] in ("input", "output", "inout"):
                return

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.line()}: module parameters are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take())
                else:
                    module.ports.append(self.take_name())
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
                self.take(";")
            elif value in ("wire", "reg", "tri", "logic"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif value in ("supply0", "supply1"):
                self.take()
                constant = "0" if value == "supply0" else "1"
                while True:
                    name = self.take_name()
                    module.ranges[name] = None
                    module.assigns.append(([("net", name, None)], [("const", constant)]))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name" and self.peek(1)[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement starting '{value}' in module {module.name}")

    def instance(self, module):
        master = self.take_name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.line()}: parameters on instance of {master} are not supported")
        while True:
            name = self.take_name()
            line = self.line()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise NetlistError(f"{self.path}:{self.line()}: {master} {name} connects by position, not by name")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((master, name, pins, line))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        """Bits of an expression, most significant first: ("net", name, index) or ("const", bit)."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [("const", bit) for bit in number_bits(value)]
        if kind == "name":
            name = self.take_name()
            if self.peek()[1] != "[":
                return [("net", name, "*")]
            self.take("[")
            left = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                right = int(self.take())
                self.take("]")
                step = -1 if left >= right else 1
                return [("net", name, k) for k in range(left, right + step, step)]
            self.take("]")
            return [("net", name, left)]
        raise NetlistError(f"{self.path}:{line}: unparsed expression at '{value}'")


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Nets:
    """Union-find over net bits, so that ports and assigns join nets."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            following = parent.get(key, key)
            parent[key] = root
            key = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first


def declared_bits(module, name):
    bounds = module.ranges.get(name)
    if bounds is None:
        return [None]
    left, right = bounds
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


def resolve(module, scope, bits):
    keys = []
    for bit in bits:
        if bit[0] == "const":
            keys.append(("const", bit[1]))
        elif bit[2] == "*":
            keys += [(scope, bit[1], index) for index in declared_bits(module, bit[1])]
        else:
            keys.append((scope, bit[1], bit[2]))
    return keys


def fit(keys, width):
    if len(keys) >= width:
        return keys[len(keys) - width:]
    return [("const", "0")] * (width - len(keys)) + keys


class Design:
    def __init__(self, modules, top, macros):
        self.modules = modules
        self.macros = macros
        self.nets = Nets()
        self.cells = []
        self.unknown = Counter()
        self.top = modules[top]
        self.expand(self.top, "")

    def expand(self, module, scope):
        for left, right in module.assigns:
            left_keys = resolve(module, scope, left)
            right_keys = fit(resolve(module, scope, right), len(left_keys))
            for first, second in zip(left_keys, right_keys):
                self.nets.join(first, second)

        for master, name, pins, line in module.instances:
            path = f"{scope}{name}"
            child = self.modules.get(master)
            if child is not None:
                inner = path + "."
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{master} has no port {pin} (instance {path})")
                    port_keys = [(inner, pin, index) for index in declared_bits(child, pin)]
                    outer_keys = fit(resolve(module, scope, bits), len(port_keys)) if bits else []
                    for first, second in zip(port_keys, outer_keys):
                        self.nets.join(first, second)
                self.expand(child, inner)
            elif CELL_NAME.match(master) or master in self.macros:
                self.cells.append((master, path, {pin: resolve(module, scope, bits)
                                                  for pin, bits in pins.items()}))
            else:
                self.unknown[master] += 1


# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"module {requested} is not in the netlist")
        return requested
    used = {master for module in modules.values() for master, _, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}; give --top")
    return tops[0]


def default_macros():
    path = os.path.join(ROOT, "design.json")
    if not os.path.isfile(path):
        return set()
    with open(path) as handle:
        return set(json.load(handle).get("macros", []))


def clock_source(design, drivers, inputs, key):
    """'gated' or a short text naming what drives the clock pin."""
    for _ in range(64):
        root = design.nets.find(key)
        if root[0] == "const":
            return f"constant {root[1]}"
        driver = drivers.get(root)
        if driver is None:
            return inputs.get(root, "an undriven net")
        base, pin, cell = driver
        if CLOCK_GATE.match(base) and pin == "GCLK":
            return "gated"
        if not CLOCK_BUFFER.match(base) or "A" not in cell[2] or len(cell[2]["A"]) != 1:
            return f"{base} output"
        key = cell[2]["A"][0]
    return "a buffer chain of over 64 cells"


def measure(design):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    drivers = {}
    flops = []

    for cell in design.cells:
        master, path, pins = cell
        match = CELL_NAME.match(master)
        if match is None:
            macros[master] += 1
            continue
        base, flavour = match.groups()
        if PHYSICAL.match(base):
            physical[base] += 1
            continue
        flavours[flavour] += 1
        for pin, keys in pins.items():
            if OUTPUT_PIN.match(pin):
                for key in keys:
                    drivers[design.nets.find(key)] = (base, pin, cell)
        if FLOP.match(base):
            flops.append(cell)

    inputs = {}
    for name, direction in design.top.directions.items():
        if direction == "input":
            for index in declared_bits(design.top, name):
                label = f"port {name}" if index is None else f"port {name}[{index}]"
                inputs[design.nets.find(("", name, index))] = label

    sources = Counter()
    for master, path, pins in flops:
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            sources[f"no clock pin ({master})"] += 1
            continue
        sources[clock_source(design, drivers, inputs, clock[0])] += 1
    return flavours, physical, macros, flops, sources


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share and gated-flop share of an ASAP7 netlist")
    parser.add_argument("netlist", nargs="+", help="structural Verilog file(s)")
    parser.add_argument("--top", help="top module (default: the one module no other instantiates)")
    parser.add_argument("--macro", action="append", default=None,
                        help="macro master to leave out (default: the macros in design.json)")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share, percent")
    parser.add_argument("--gated-limit", type=float, default=90.0, help="smallest gated-flop share, percent")
    args = parser.parse_args()

    macros = set(args.macro) if args.macro is not None else default_macros()
    try:
        modules = {}
        for path in args.netlist:
            with open(path, errors="replace") as handle:
                found = Parser(tokenize(handle.read(), path), path).modules()
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
            modules.update(found)
        top = top_module(modules, args.top)
        design = Design(modules, top, macros)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL netlist not read: {error}")
        return 1

    flavours, physical, macro_count, flops, sources = measure(design)
    cells = sum(flavours.values())
    gated = sources.get("gated", 0)
    slvt_share = percent(flavours["SL"], cells)
    gated_share = percent(gated, len(flops))

    print(f"netlist      {' '.join(args.netlist)}")
    print(f"top          {top}")
    print(f"modules      {len(modules)}")
    print()
    print(f"{'Cells':<40}{'Count':>9}{'Share':>9}")
    print(f"{'standard cells':<40}{cells:>9}")
    for flavour, label in FLAVOURS:
        print(f"{'  ' + label + ' (_' + flavour + ')':<40}{flavours[flavour]:>9}{percent(flavours[flavour], cells):>8.1f}%")
    print(f"{'fill, tap and decap (not counted)':<40}{sum(physical.values()):>9}")
    print(f"{'macros (not counted)':<40}{sum(macro_count.values()):>9}")
    for master, count in sorted(macro_count.items()):
        print(f"{'  ' + master:<40}{count:>9}")
    print(f"{'flip-flops':<40}{len(flops):>9}")
    for source, count in sorted(sources.items(), key=lambda item: (item[0] != "gated", -item[1])):
        label = "  behind a clock gate" if source == "gated" else f"  clock from {source}"
        print(f"{label:<40}{count:>9}{percent(count, len(flops)):>8.1f}%")
    print()

    failed = False
    for master, count in sorted(design.unknown.items()):
        print(f"FAIL unknown master {master} ({count} instances): neither an ASAP7 cell nor a listed macro")
        failed = True
    if cells == 0:
        print("FAIL slvt_share: no standard cells found")
        failed = True
    elif slvt_share > args.slvt_limit:
        print(f"FAIL slvt_share {slvt_share:.2f} % is over {args.slvt_limit:.1f} %")
        failed = True
    else:
        print(f"PASS slvt_share {slvt_share:.2f} % is at most {args.slvt_limit:.1f} %")
    if not flops:
        print("FAIL gated_share: no flip-flops found")
        failed = True
    elif gated_share < args.gated_limit:
        print(f"FAIL gated_share {gated_share:.2f} % is under {args.gated_limit:.1f} %")
        failed = True
    else:
        print(f"PASS gated_share {gated_share:.2f} % is at least {args.gated_limit:.1f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
