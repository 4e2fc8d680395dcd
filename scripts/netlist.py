"""Structural netlist reader"""

import gzip
import re

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "wand", "wor", "tri0", "tri1", "logic",
}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


def statements(text):
    """Statements of a source as token lists, with the line of each"""
    current = []
    line = 1
    start_line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        if not current:
            start_line = line
        if token == ";":
            yield current, start_line
            current = []
            continue
        current.append(token)
        if token in ("endmodule",) and len(current) == 1:
            yield current, start_line
            current = []
    if current:
        yield current, start_line


def split_top(tokens, separator=","):
    """Split a token list at separators outside brackets"""
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def matching(tokens, start):
    """Index of the bracket that closes the one at start"""
    opening = tokens[start]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError(f"unbalanced {opening}")


def parse_range(tokens):
    text = "".join(tokens)
    found = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", text)
    if not found:
        raise NetlistError(f"unsupported range {text}")
    return int(found.group(1)), int(found.group(2))


def constant_bits(token):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not found:
        raise NetlistError(f"unsupported constant {token}")
    width = int(found.group(1)) if found.group(1) else 32
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d in "z?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d in "z?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{b}" for b in bits]


def expression_bits(module, tokens):
    """Bit names of a connection or assignment side, most significant first"""
    if not tokens:
        return []
    if tokens[0] == "{":
        end = matching(tokens, 0)
        if end != len(tokens) - 1:
            raise NetlistError("unsupported expression " + " ".join(tokens))
        bits = []
        for part in split_top(tokens[1:end]):
            bits.extend(expression_bits(module, part))
        return bits
    if len(tokens) == 1 and "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        inside = tokens[2:-1]
        if len(inside) == 1:
            return [f"{name}[{int(inside[0])}]"]
        if len(inside) == 3 and inside[1] == ":":
            high, low = int(inside[0]), int(inside[2])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
    raise NetlistError("unsupported expression " + " ".join(tokens))


def parse_verilog(path, connections=True):
    """Modules of a structural Verilog netlist, by name"""
    with open_text(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for tokens, line in statements(text):
        head = tokens[0]
        try:
            if head == "module":
                module = Module(plain_name(tokens[1]))
                modules[module.name] = module
                if "(" in tokens:
                    start = tokens.index("(")
                    module.ports = [part[-1] for part in split_top(tokens[start + 1:matching(tokens, start)]) if part]
                continue
            if module is None:
                if head.startswith("`"):
                    continue
                raise NetlistError(f"text outside a module: {' '.join(tokens[:6])}")
            if head == "endmodule":
                module = None
                continue
            if head in ("input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1"):
                rest = tokens[1:]
                while rest and rest[0] in ("wire", "reg", "logic", "signed"):
                    rest = rest[1:]
                declared_range = None
                if rest and rest[0] == "[":
                    end = matching(rest, 0)
                    declared_range = parse_range(rest[:end + 1])
                    rest = rest[end + 1:]
                for part in split_top(rest):
                    if not part:
                        continue
                    name = part[0]
                    if declared_range is not None:
                        module.ranges[name] = declared_range
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
                    if head in ("supply0", "supply1"):
                        module.assigns.append((name, "1'b0" if head == "supply0" else "1'b1"))
                continue
            if head == "assign":
                if not connections:
                    continue
                for part in split_top(tokens[1:]):
                    equal = part.index("=")
                    left = expression_bits(module, part[:equal])
                    right = expression_bits(module, part[equal + 1:])
                    if len(left) != len(right):
                        right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                    module.assigns.extend(zip(left, right))
                continue
            if head in KEYWORDS or head.startswith("`"):
                continue
            # Read an instance and its connections by name
            index = 1
            if tokens[index] == "#":
                index = matching(tokens, index + 1) + 1
            name = plain_name(tokens[index])
            index += 1
            if tokens[index] == "[":
                raise NetlistError(f"instance array {name}")
            if tokens[index] != "(" or matching(tokens, index) != len(tokens) - 1:
                raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
            pins = {}
            if connections:
                for part in split_top(tokens[index + 1:-1]):
                    if not part:
                        continue
                    if part[0] != "." or part[2] != "(" or part[-1] != ")":
                        raise NetlistError(f"{name}: connections by order are not read")
                    pins[plain_name(part[1])] = expression_bits(module, part[3:-1])
            module.instances.append(Instance(plain_name(head), name, pins, line))
        except (NetlistError, IndexError, ValueError) as error:
            raise NetlistError(f"{path}:{line}: {error}") from None
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
    return modules[tops[0]]


def cell_counts(modules, top=None):
    """Leaf cell counts of the whole design, through its hierarchy"""
    top = top or top_module(modules)
    memo = {}

    def count(module):
        if module.name in memo:
            return memo[module.name]
        totals = {}
        for instance in module.instances:
            if instance.cell in modules:
                for cell, number in count(modules[instance.cell]).items():
                    totals[cell] = totals.get(cell, 0) + number
            else:
                totals[instance.cell] = totals.get(instance.cell, 0) + 1
        memo[module.name] = totals
        return totals

    return count(top)


def def_cell_counts(path):
    """Cell counts of the COMPONENTS section of a DEF"""
    totals = {}
    declared = None
    inside = False
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise NetlistError(f"{path}:{line_number}: unparsed component line")
                totals[words[2]] = totals.get(words[2], 0) + 1
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    found = sum(totals.values())
    if found != declared:
        raise NetlistError(f"{path}: COMPONENTS declares {declared} but lists {found}")
    return totals
