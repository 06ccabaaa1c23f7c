#!/usr/bin/env python3

import argparse
import os
import re
import sys

GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
LATCH_CELL = re.compile(r"^sg13g2_dl[lh]")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def fail(level, message):
    print(f"CLOCK_GATING FAIL {level}: {message}")
    sys.exit(1)


# tokens

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unparsed text {skipped.strip()[:60]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:60]!r}")
    return tokens


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(current[:8])}")
            yield ["endmodule"]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"statement without ';' at the end: {' '.join(current[:8])}")


# modules

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        if index + 4 >= len(tokens) or tokens[index + 2] != ":" or tokens[index + 4] != "]":
            raise NetlistError(f"bad range in {' '.join(tokens)}")
        return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5
    return None, index


def parse_declaration(module, tokens):
    index = 1
    while index < len(tokens) and tokens[index] in DECLARATIONS | {"signed"}:
        index += 1
    bits, index = parse_range(tokens, index)
    names = [name_of(t) for t in tokens[index:] if t != ","]
    for name in names:
        if not re.match(r"^[^()\[\]{}.,;:=#]", name):
            raise NetlistError(f"unparsed declaration {' '.join(tokens)}")
    if not names:
        raise NetlistError(f"declaration without a name: {' '.join(tokens)}")
    for name in names:
        if bits is not None:
            module.ranges[name] = bits
        else:
            module.ranges.setdefault(name, None)


def split_top_level(tokens, separator=","):
    parts = []
    depth = 0
    current = []
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def parse_instance(module, tokens):
    cell = name_of(tokens[0])
    index = 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    instance = name_of(tokens[index])
    if tokens[index + 1] != "(" or tokens[-1] != ")":
        raise NetlistError(f"unparsed instance {' '.join(tokens[:6])}")
    pins = {}
    body = tokens[index + 2:-1]
    if body:
        for part in split_top_level(body):
            if len(part) < 3 or part[0] != "." or part[2] != "(" or part[-1] != ")":
                raise NetlistError(f"instance {instance}: only named connections are read, not {' '.join(part)}")
            pins[name_of(part[1])] = part[3:-1]
    module.instances.append((cell, instance, pins))


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    module = None
    for statement in statements(tokens):
        head = statement[0] if statement else ""
        if head == "module":
            if module is not None:
                raise NetlistError(f"module {statement[1]} inside module {module.name}")
            module = Module(name_of(statement[1]))
            if len(statement) > 2:
                if statement[2] != "(" or statement[-1] != ")":
                    raise NetlistError(f"unparsed module header of {module.name}")
                for part in split_top_level(statement[3:-1]):
                    if not part:
                        continue
                    if part[0] in DECLARATIONS:
                        parse_declaration(module, ["decl"] + part)
                    module.ports.append(name_of(part[-1]))
        elif head == "endmodule":
            if module is None:
                raise NetlistError("endmodule outside a module")
            modules[module.name] = module
            module = None
        elif module is None:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:8])}")
        elif head in DECLARATIONS:
            parse_declaration(module, statement)
        elif head == "assign":
            parts = split_top_level(statement[1:], "=")
            if len(parts) != 2:
                raise NetlistError(f"unparsed assign {' '.join(statement)}")
            module.assigns.append((parts[0], parts[1]))
        elif len(statement) >= 3:
            parse_instance(module, statement)
        else:
            raise NetlistError(f"unparsed statement {' '.join(statement)}")
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules


# nets, bit by bit

def constant_bits(token):
    width, value = token.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = (value[2:] if value[0] in "sS" else value[1:]).replace("_", "")
    radix = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits.extend([digit.lower()] * radix[base])
            else:
                bits.extend(bin(int(digit, 16))[2:].zfill(radix[base]))
    size = int(width) if width else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return [("const", b) for b in bits]


def expression_bits(tokens, module, scope):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            depth = 0
            end = index
            while True:
                if tokens[end] == "{":
                    depth += 1
                elif tokens[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = tokens[index + 1:end]
            if len(inner) > 2 and inner[0].isdigit() and inner[1] == "{":
                bits.extend(expression_bits(inner[1:], module, scope) * int(inner[0]))
            else:
                for part in split_top_level(inner):
                    bits.extend(expression_bits(part, module, scope))
            index = end + 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            index += 1
        elif token == ",":
            index += 1
        elif token[0] == "\\" or re.match(r"^[A-Za-z_]", token):
            name = name_of(token)
            declared = module.ranges.get(name)
            index += 1
            if index < len(tokens) and tokens[index] == "[":
                if tokens[index + 2] == "]":
                    bits.append((scope + name, int(tokens[index + 1])))
                    index += 3
                elif tokens[index + 2] == ":" and tokens[index + 4] == "]":
                    high = int(tokens[index + 1])
                    low = int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    bits.extend((scope + name, i) for i in range(high, low + step, step))
                    index += 5
                else:
                    raise NetlistError(f"unparsed select in {' '.join(tokens)}")
            elif declared is not None:
                high, low = declared
                step = -1 if high >= low else 1
                bits.extend((scope + name, i) for i in range(high, low + step, step))
            else:
                bits.append((scope + name, None))
        else:
            raise NetlistError(f"unparsed expression {' '.join(tokens)}")
    return bits


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        if a[0] == "const" or b[0] == "const":
            return
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b


def flatten(modules, top):
    nets = Nets()
    cells = []

    def visit(module, scope, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy deeper than 64 at {scope}")
        for left, right in module.assigns:
            left_bits = expression_bits(left, module, scope)
            right_bits = expression_bits(right, module, scope)
            for a, b in zip(left_bits[::-1], right_bits[::-1]):
                nets.join(a, b)
        for cell, instance, pins in module.instances:
            path = scope + instance
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    if pin not in child.ranges and pin not in child.ports:
                        raise NetlistError(f"{path}: module {cell} has no port {pin}")
                    outer = expression_bits(expression, module, scope)
                    inner = expression_bits([pin], child, path + ".")
                    for a, b in zip(outer[::-1], inner[::-1]):
                        nets.join(a, b)
                visit(child, path + ".", depth + 1)
            else:
                cells.append((cell, path, {pin: expression_bits(e, module, scope) for pin, e in pins.items()}))

    visit(modules[top], "", 0)
    return nets, cells


def single_bit(cell, path, pins, pin):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise NetlistError(f"{path} ({cell}): pin {pin} is not one bit")
    return bits[0]


def report(level, netlist, spec):
    minimum = spec_minimum(level, spec)
    if not os.path.isfile(netlist):
        fail(level, f"missing netlist {netlist}")
    try:
        modules = parse_netlist(netlist)
        if level in modules:
            top = level
        else:
            used = {cell for m in modules.values() for cell, _, _ in m.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                fail(level, f"no single top module in {netlist} ({', '.join(tops) or 'none'})")
            top = tops[0]
        nets, cells = flatten(modules, top)

        # what drives each clock net
        drivers = {}
        gates = []
        flops = []
        for cell, path, pins in cells:
            if GATE_CELL.match(cell):
                gates.append(path)
                drivers[nets.find(single_bit(cell, path, pins, "GCLK"))] = ("gate", path, None)
            elif BUFFER_CELL.match(cell):
                drivers[nets.find(single_bit(cell, path, pins, "X"))] = ("buffer", path, single_bit(cell, path, pins, "A"))
            elif INVERTER_CELL.match(cell):
                drivers[nets.find(single_bit(cell, path, pins, "Y"))] = ("buffer", path, single_bit(cell, path, pins, "A"))
            elif cell.startswith("sg13g2_") and "CLK" in pins and not CLOCK_GATE_CELL.match(cell) and not LATCH_CELL.match(cell):
                flops.append((path, single_bit(cell, path, pins, "CLK")))
    except NetlistError as error:
        fail(level, f"{netlist}: {error}")

    behind = {gate: 0 for gate in gates}
    for path, clock in flops:
        net = nets.find(clock)
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            kind, source, input_bit = drivers[net]
            if kind == "gate":
                behind[source] += 1
                break
            net = nets.find(input_bit)

    gated = sum(behind.values())
    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"CLOCK_GATING {level} flops {len(flops)} gated {gated} share {share:.1f}% gates {len(gates)}")
    for gate in sorted(behind):
        print(f"CLOCK_GATE {level} {gate} flops {behind[gate]}")
    if not gates:
        fail(level, f"{netlist} holds no clock gate")
    if not flops:
        fail(level, f"{netlist} holds no flop")
    if share < minimum:
        fail(level, f"share {share:.1f}% is below the minimum of {minimum:g}%")
    print(f"CLOCK_GATING PASS {level}: share {share:.1f}% against a minimum of {minimum:g}%")


def spec_minimum(level, spec):
    if not os.path.isfile(spec):
        fail(level, f"missing specification {spec}")
    with open(spec) as handle:
        text = handle.read()
    section = re.search(r"^Scan and clock gating\n-+\n(.*?)(?=^\S[^\n]*\n[=-]{3,}\n)", text, re.S | re.M)
    if not section:
        fail(level, f"{spec} has no section 'Scan and clock gating'")
    rows = re.findall(rf"^``{re.escape(level)}``\s.*?(\d+(?:\.\d+)?)%\s*$", section.group(1), re.M)
    if len(rows) != 1:
        fail(level, f"{spec} gives no single minimum share for {level} in 'Scan and clock gating'")
    return float(rows[0])


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="share of flops behind a clock gate")
    parser.add_argument("--spec", default=os.path.join(root, "doc", "spec.rst"))
    parser.add_argument("level")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    report(arguments.level, arguments.netlist, arguments.spec)


if __name__ == "__main__":
    main()
