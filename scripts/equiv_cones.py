#!/usr/bin/env python3
# Register next-state equivalence of two flat gate netlists, cone by cone

import argparse
import gzip
import os
import re
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


GROUP = re.compile(r'^\s*(\w+)\s*\(([^{]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": None, "macro": False, "statetable": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    names = [n.strip() for n in name.split(",")]
                    cell["state"] = {"kind": kind, "vars": names}
                    pin = None
                elif cell is not None and kind == "memory":
                    cell["macro"] = True
                elif cell is not None and kind == "statetable":
                    cell["statetable"] = True
                stack.extend(["group"] * (line.count("{") - 1))
            else:
                stack.extend(["group"] * line.count("{"))
                match = ATTRIBUTE.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if len(stack) == 3 and stack[-1] in ("pin", "bus") and key in ("direction", "function"):
                        pin[key] = value
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                        cell["state"][key] = value
                    elif len(stack) == 2 and key == "is_macro_cell" and value == "true":
                        cell["macro"] = True
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
                if len(stack) < 3:
                    pin = None


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot parse function '{text}'")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise CheckError(f"trailing text in function '{text}'")
    return tree


def tree_vars(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_vars(child, found)
    return found


def tree_eval(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_eval(tree[1], values)
    left = tree_eval(tree[1], values)
    right = tree_eval(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_anf(tree):
    # Moebius transform of the truth table, bit k of a monomial is input k
    inputs = sorted(tree_vars(tree, set()))
    size = 1 << len(inputs)
    table = []
    for row in range(size):
        values = {name: (row >> k) & 1 for k, name in enumerate(inputs)}
        table.append(tree_eval(tree, values))
    for k in range(len(inputs)):
        for row in range(size):
            if row >> k & 1:
                table[row] ^= table[row ^ (1 << k)]
    return inputs, [row for row in range(size) if table[row]]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}:;,.=#])",
    re.S,
)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unexpected text at line {line}")
        position = match.end()
        if match.group(1):
            tokens.append(("id", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("id", match.group(2)))
        elif match.group(3):
            tokens.append(("num", match.group(3)))
        elif match.group(4):
            tokens.append(("p", match.group(4)))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str((int(text) >> k) & 1) for k in range(31, -1, -1)]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 10:
        bits = bin(int(digits))[2:]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(c * step if c in "xz?" else bin(int(c, base))[2:].zfill(step) for c in digits)
    width = int(width) if width else 32
    bits = bits[-width:].rjust(width, "x" if bits[0] in "xz?" else "0")
    return ["x" if c in "xz?" else c for c in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.aliases = {}
        with open(path, errors="replace") as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        raise CheckError(f"{self.path}: {message} near token {self.position}")

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def parse(self):
        self.take("module")
        self.top = self.take()[1]
        while self.peek() != ";":
            self.take()
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assign()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(self.expand(name, None))
            if self.take()[1] == ";":
                break

    def expand(self, name, select):
        if select is not None:
            msb, lsb = select
        elif name in self.ranges:
            msb, lsb = self.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                if self.tokens[self.position][0] == "num" and self.tokens[self.position + 1][1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if token[0] == "num":
            return constant_bits(token[1])
        if token[0] != "id":
            self.fail(f"unexpected '{token[1]}'")
        name = token[1]
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek() == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                return self.expand(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.expand(name, None)

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(right) < len(left):
            right = ["0"] * (len(left) - len(right)) + right
        for target, source in zip(left, right[-len(left):]):
            self.aliases[target] = source

    def instance(self):
        cell = self.take()[1]
        if self.peek() == "#":
            self.fail("parameterized instance")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Design:
    """Netlist cut at its registers, macros and input ports."""

    def __init__(self, netlist, cells, tied):
        self.netlist = netlist
        self.cells = cells
        self.tied = tied
        self.drivers = {}
        self.registers = {}
        self.duplicates = set()
        for index, (cell, name, pins) in enumerate(netlist.instances):
            library = cells.get(cell)
            if library is None:
                raise CheckError(f"{netlist.path}: cell {cell} of {name} is in no library")
            for pin, bits in pins.items():
                info = library["pins"].get(pin)
                if info is None:
                    raise CheckError(f"{netlist.path}: cell {cell} has no pin {pin} ({name})")
                if info["direction"] != "output":
                    continue
                for position, net in enumerate(bits):
                    if net in self.drivers:
                        raise CheckError(f"{netlist.path}: net {net} has two drivers")
                    self.drivers[net] = (index, pin, len(bits) - 1 - position)
            if library["state"] and library["state"]["kind"] == "ff":
                register = register_name(name)
                if register in self.registers:
                    self.duplicates.add(register)
                self.registers[register] = index

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if seen > 1000:
                raise CheckError(f"{self.netlist.path}: assign loop at {net}")
        return net

    def source(self, net):
        """('const', v), ('free', name) or ('cell', index, pin)."""
        net = self.resolve(net)
        if net in ("0", "1"):
            return ("const", int(net))
        if net == "x":
            raise CheckError(f"{self.netlist.path}: x constant in a cone")
        if net in self.tied:
            return ("const", self.tied[net])
        if net in self.netlist.inputs:
            return ("free", net)
        if net not in self.drivers:
            raise CheckError(f"{self.netlist.path}: net {net} has no driver")
        index, pin, bit = self.drivers[net]
        cell, name, pins = self.netlist.instances[index]
        library = self.cells[cell]
        if library["macro"]:
            width = len(pins[pin])
            label = f"{register_name(name)}/{pin}" + (f"[{bit}]" if width > 1 else "")
            return ("free", label)
        if library["state"]:
            register = register_name(name)
            if register in self.duplicates:
                raise CheckError(f"{self.netlist.path}: two registers named {register}")
            function = library["pins"][pin]["function"]
            return ("state", register, state_polarity(library, pin, function, cell))
        if library["statetable"] or not library["pins"][pin]["function"]:
            raise CheckError(f"{self.netlist.path}: cell {cell} ({name}) pin {pin} has no function")
        return ("cell", index, pin)


def state_polarity(library, pin, function, cell):
    # Register value is the Q level, so an output named ...N is inverted
    if not function:
        raise CheckError(f"cell {cell} pin {pin} has no function")
    names = library["state"]["vars"]
    tree = parse_function(function)
    inverted = 0
    while tree[0] == "not":
        inverted ^= 1
        tree = tree[1]
    if tree[0] != "var" or tree[1] not in names:
        raise CheckError(f"cell {cell} pin {pin} function '{function}' is not a state variable")
    if names.index(tree[1]) == 1:
        inverted ^= 1
    return inverted, int(pin.endswith("N"))


# Evaluation

class AnfDomain:
    """GF(2) polynomials as frozensets of monomial bitmasks."""

    def __init__(self, limit, deadline):
        self.limit = limit
        self.deadline = deadline
        self.variables = {}
        self.names = []

    def const(self, value):
        return frozenset([0]) if value else frozenset()

    def var(self, name):
        if name not in self.variables:
            self.variables[name] = len(self.names)
            self.names.append(name)
        return frozenset([1 << self.variables[name]])

    def xor(self, left, right):
        return left ^ right

    def product(self, left, right):
        if len(left) > len(right):
            left, right = right, left
        if not left:
            return left
        if len(left) * len(right) > self.limit * 20:
            raise OverflowError
        if len(left) > 1 and time.time() > self.deadline:
            raise TimeoutError
        result = set()
        for a in left:
            for b in right:
                result ^= {a | b}
        if len(result) > self.limit:
            raise OverflowError
        return frozenset(result)

    def cell(self, anf, values):
        inputs, monomials = anf
        total = set()
        cache = {0: frozenset([0])}
        for monomial in monomials:
            if monomial not in cache:
                low = monomial & -monomial
                rest = monomial ^ low
                if rest not in cache:
                    cache[rest] = self.product_of(rest, inputs, values, cache)
                cache[monomial] = self.product(cache[rest], values[inputs[low.bit_length() - 1]])
            total ^= cache[monomial]
        if len(total) > self.limit:
            raise OverflowError
        return frozenset(total)

    def product_of(self, monomial, inputs, values, cache):
        result = frozenset([0])
        for k, name in enumerate(inputs):
            if monomial >> k & 1:
                result = self.product(result, values[name])
        return result


class AigDomain:
    """And-inverter graph with structural hashing, literal 2n+c."""

    def __init__(self):
        self.nodes = [None]
        self.variables = {}
        self.table = {}

    def const(self, value):
        return value

    def var(self, name):
        if name not in self.variables:
            self.nodes.append(name)
            self.variables[name] = 2 * (len(self.nodes) - 1)
        return self.variables[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def xor(self, a, b):
        return self.conj(self.conj(a, b ^ 1) ^ 1, self.conj(a ^ 1, b) ^ 1) ^ 1

    def tree(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.tree(tree[1], values) ^ 1
        left = self.tree(tree[1], values)
        right = self.tree(tree[2], values)
        if kind == "and":
            return self.conj(left, right)
        if kind == "or":
            return self.conj(left ^ 1, right ^ 1) ^ 1
        return self.xor(left, right)

    def write(self, path, output):
        # AIGER wants inputs numbered ahead of and gates
        inputs = [k for k, node in enumerate(self.nodes) if isinstance(node, str)]
        gates = [k for k, node in enumerate(self.nodes) if isinstance(node, tuple)]
        number = {0: 0}
        for k in inputs + gates:
            number[k] = len(number)

        def literal(value):
            return 2 * number[value >> 1] | value & 1

        data = bytearray(f"aig {len(inputs) + len(gates)} {len(inputs)} 0 1 {len(gates)}\n{literal(output)}\n".encode())
        for k in gates:
            node = 2 * number[k]
            a, b = sorted((literal(self.nodes[k][0]), literal(self.nodes[k][1])), reverse=True)
            for delta in (node - a, a - b):
                while delta >= 0x80:
                    data.append(delta & 0x7F | 0x80)
                    delta >>= 7
                data.append(delta)
        for position, k in enumerate(inputs):
            data += f"i{position} {self.nodes[k]}\n".encode()
        with open(path, "wb") as handle:
            handle.write(data)


class Cone:
    def __init__(self, design, functions):
        self.design = design
        self.functions = functions

    def next_state(self, register, domain, memo, leaves):
        design = self.design
        path = design.netlist.path
        if register not in design.registers:
            raise CheckError(f"{path}: no register {register}")
        if register in design.duplicates:
            raise CheckError(f"{path}: two registers named {register}")
        cell, name, pins = design.netlist.instances[design.registers[register]]
        library = design.cells[cell]
        state = library["state"]
        if "clear" in state or "preset" in state:
            raise CheckError(f"{path}: {name} has an asynchronous clear or preset")
        if "next_state" not in state:
            raise CheckError(f"{path}: cell {cell} has no next_state")
        flips = set()
        for pin, info in library["pins"].items():
            if info["direction"] == "output" and pins.get(pin):
                inverted, negative = state_polarity(library, pin, info["function"], cell)
                flips.add(inverted ^ negative)
        if len(flips) != 1:
            raise CheckError(f"{path}: {name} has no single output polarity")
        tree = self.functions.tree(state["next_state"])
        values = {}
        for pin in tree_vars(tree, set()):
            if len(pins.get(pin, [])) != 1:
                raise CheckError(f"{path}: {name} pin {pin} is not connected")
            values[pin] = self.net(pins[pin][0], domain, memo, leaves)
        value = self.apply(tree, values, domain)
        if flips.pop():
            value = domain.xor(value, domain.const(1))
        return value

    def apply(self, tree, values, domain):
        if isinstance(domain, AigDomain):
            return domain.tree(tree, values)
        return domain.cell(self.functions.anf(tree), values)

    def net(self, net, domain, memo, leaves):
        design = self.design
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = design.source(current)
            if source[0] == "const":
                memo[current] = domain.const(source[1])
            elif source[0] == "free":
                leaves.add(source[1])
                memo[current] = domain.var(source[1])
            elif source[0] == "state":
                register, negative = source[1], source[2][1]
                leaves.add(register)
                value = domain.var(register)
                if negative:
                    value = domain.xor(value, domain.const(1))
                memo[current] = value
            else:
                index, pin = source[1], source[2]
                cell, name, pins = design.netlist.instances[index]
                tree = self.functions.tree(design.cells[cell]["pins"][pin]["function"])
                inputs = tree_vars(tree, set())
                for input_pin in inputs:
                    if len(pins.get(input_pin, [])) != 1:
                        raise CheckError(f"{design.netlist.path}: {name} pin {input_pin} is not connected")
                pending = [pins[input_pin][0] for input_pin in inputs if pins[input_pin][0] not in memo]
                if pending:
                    if current in active or any(bit in active for bit in pending):
                        raise CheckError(f"{design.netlist.path}: combinational loop at {current}")
                    active.add(current)
                    stack.extend(pending)
                    continue
                values = {input_pin: memo[pins[input_pin][0]] for input_pin in inputs}
                memo[current] = self.apply(tree, values, domain)
            active.discard(current)
            stack.pop()
        return memo[net]


class Functions:
    def __init__(self):
        self.trees = {}
        self.anfs = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def anf(self, tree):
        key = id(tree)
        if key not in self.anfs:
            self.anfs[key] = tree_anf(tree)
        return self.anfs[key]


# Proof

ABC_SCRIPT = """&r {miter}
&st
&synch2
&if -K 6
&mfs
&st
&cec -m
"""


def abc_prove(domain, output, work, register, seconds):
    stem = os.path.join(work, re.sub(r"[^A-Za-z0-9_]+", "_", register))
    domain.write(stem + ".aig", output)
    with open(stem + ".abc", "w") as handle:
        handle.write(ABC_SCRIPT.format(miter=stem + ".aig"))
    try:
        run = subprocess.run(["yosys-abc", "-f", stem + ".abc"], capture_output=True, text=True,
                             timeout=max(seconds, 1))
    except subprocess.TimeoutExpired:
        return "timed out in abc"
    with open(stem + ".log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        return f"abc exited with {run.returncode}"
    if "NOT EQUIVALENT" in run.stdout:
        return f"differs (abc counterexample in {stem}.log)"
    if "Networks are equivalent" in run.stdout:
        return None
    return f"undecided by abc (see {stem}.log)"


def counterexample(difference, names):
    smallest = min(difference, key=lambda monomial: bin(monomial).count("1"))
    ones = [names[k] for k in range(smallest.bit_length()) if smallest >> k & 1]
    return "differs when " + (", ".join(ones) + " = 1" if ones else "all free inputs are 0") + \
        " and every other free input is 0"


def read_registers(path, kind):
    """Registers of sign-off's points list, each an undecided one of the named kind"""
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or words[:2] != ["undecided", "registers"]:
                raise CheckError(f"{path}:{number}: not an undecided register: {line}")
            name = words[2]
            if not re.fullmatch(re.escape(kind) + r"(\[\d+\])?", name):
                raise CheckError(f"{path}:{number}: {name} is not a bit of {kind}")
            registers.append(name)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--kind", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=float, default=1800)
    parser.add_argument("--monomials", type=int, default=200000)
    arguments = parser.parse_args()
    deadline = time.time() + arguments.seconds

    try:
        registers = read_registers(arguments.registers, arguments.kind)
        if not registers:
            raise CheckError(f"{arguments.registers}: no registers listed")
        os.makedirs(arguments.work, exist_ok=True)
        cells = {}
        for path in arguments.libs:
            read_liberty(path, cells)
        tied = {"scan_en": 0}
        designs = {side: Design(Netlist(path), cells, tied)
                   for side, path in (("gold", arguments.gold), ("gate", arguments.gate))}
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL equiv-cones: {error}")
        return 1

    functions = Functions()
    cones = {side: Cone(design, functions) for side, design in designs.items()}
    anf = AnfDomain(arguments.monomials, deadline)
    memos = {"gold": {}, "gate": {}}
    proved = 0
    for register in registers:
        reason = None
        try:
            if time.time() > deadline:
                raise TimeoutError
            values = {}
            leaves = {}
            for side in ("gold", "gate"):
                leaves[side] = set()
                try:
                    values[side] = cones[side].next_state(register, anf, memos[side], leaves[side])
                except OverflowError:
                    values[side] = None
            if values["gold"] is not None and values["gate"] is not None:
                difference = values["gold"] ^ values["gate"]
                if difference:
                    reason = counterexample(difference, anf.names)
            else:
                # Polynomial too large, so fall back to SAT sweeping on a miter
                aig = AigDomain()
                outputs = [cones[side].next_state(register, aig, {}, set()) for side in ("gold", "gate")]
                reason = abc_prove(aig, aig.xor(*outputs), arguments.work, register, deadline - time.time())
        except TimeoutError:
            reason = "timed out"
        except CheckError as error:
            reason = str(error)
        except RecursionError:
            reason = "function too deep"
        if reason:
            print(f"FAIL equiv-cones {register}: {reason}", flush=True)
        else:
            proved += 1
            print(f"PASS equiv-cones {register}", flush=True)

    verdict = "PASS" if proved == len(registers) else "FAIL"
    print(f"{verdict} equiv-cones: {proved} of {len(registers)} registers proved")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL equiv-cones: {type(error).__name__}: {error}")
        sys.exit(1)
