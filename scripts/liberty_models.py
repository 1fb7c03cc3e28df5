#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions."""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys


# Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def logical_lines(text):
    """Lines with comments removed and backslash continuations joined."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for line in text.split("\n"):
        line = line.strip()
        closing = 0
        while line.endswith("}") and not line.startswith("}"):
            line = line[:-1].rstrip()
            closing += 1
        if line:
            yield line
        for _ in range(closing):
            yield "}"


GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{(.*)$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = []

    def add_pin(self, name):
        return self.pins.setdefault(name, {})


def read_cells(path, wanted):
    """Cells of one Liberty file, keeping only the attributes a functional model needs."""
    cells = {}
    stack = []
    cell = None
    with open_text(path) as handle:
        text = handle.read()
    if wanted is not None and not wanted & set(CELL_NAME.findall(text)):
        return cells
    for line in logical_lines(text):
        if cell is None and len(stack) > 1 and "{" not in line and "}" not in line:
            continue
        match = GROUP.match(line) if "{" in line else None
        if match:
            kind, arguments, rest = match.groups()
            arguments = [word.strip().strip('"') for word in arguments.split(",")]
            record = None
            if kind == "cell" and len(stack) == 1:
                name = arguments[0]
                cell = Cell(name) if wanted is None or name in wanted else None
                if cell:
                    cells[name] = cell
            elif cell is not None and len(stack) == 2:
                if kind == "pin":
                    record = cell.add_pin(arguments[0])
                elif kind in ("ff", "latch", "statetable"):
                    record = {"kind": kind, "variables": arguments}
                    cell.sequential.append(record)
            stack.append((kind, record))
            line = rest.strip()
            if not line:
                continue
        if line.startswith("}"):
            if stack:
                stack.pop()
                if len(stack) == 1:
                    cell = None
            continue
        if cell is None or len(stack) != 3:
            continue
        record = stack[-1][1]
        if record is None:
            continue
        match = SIMPLE.match(line)
        if match:
            key, value = match.groups()
            record[key] = value.strip().strip('"')
    return cells


# Boolean functions

class FunctionParser:
    """Liberty function syntax: ! and ' negate, * & and juxtaposition AND, + | OR, ^ XOR."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r} in function")
        return tree

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            tree = ("name", token)
        else:
            raise ValueError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def names_in(tree):
    kind = tree[0]
    if kind == "name":
        return {tree[1]}
    if kind == "constant":
        return set()
    if kind == "not":
        return names_in(tree[1])
    return set().union(*(names_in(term) for term in tree[1]))


def to_verilog(tree, rename):
    kind = tree[0]
    if kind == "name":
        return rename.get(tree[1], tree[1])
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return "~" + to_verilog(tree[1], rename)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(term, rename) for term in tree[1]) + ")"


def expression(text, rename=None):
    return to_verilog(FunctionParser(text).parse(), rename or {})


# Sum of products from a truth table, for statetables

def minimize(inputs, ones, dont_cares):
    """Prime implicants of ones and don't-cares, greedily covering the ones."""
    if not ones:
        return "1'b0"
    width = len(inputs)
    if len(ones) + len(dont_cares) == 2 ** width:
        return "1'b1"
    terms = {(minterm, 0) for minterm in ones | dont_cares}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms), 2):
            if first[1] != second[1]:
                continue
            difference = first[0] ^ second[0]
            if difference and difference & (difference - 1) == 0:
                merged.add((first[0] & ~difference, first[1] | difference))
                used.update((first, second))
        primes |= terms - used
        terms = merged

    def covers(prime, minterm):
        return minterm & ~prime[1] == prime[0]

    remaining = set(ones)
    chosen = []
    while remaining:
        best = max(sorted(primes), key=lambda prime: sum(covers(prime, m) for m in remaining))
        chosen.append(best)
        remaining = {m for m in remaining if not covers(best, m)}

    products = []
    for value, mask in chosen:
        literals = []
        for bit, name in enumerate(inputs):
            weight = 1 << (width - 1 - bit)
            if mask & weight:
                continue
            literals.append(name if value & weight else "~" + name)
        products.append("(" + " & ".join(literals) + ")" if len(literals) > 1 else literals[0])
    return " | ".join(products)


def statetable_latch(record):
    """Enable and data of a statetable that behaves as a level-sensitive latch on one node."""
    inputs = record["variables"][0].split()
    nodes = record["variables"][1].split()
    if len(nodes) != 1:
        raise ValueError("statetable with more than one internal node")
    rows = [row.strip() for row in record["table"].split(",") if row.strip()]
    enable_ones = set()
    data_ones = set()
    seen = set()
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ValueError(f"cannot read statetable row {row!r}")
        values, current, following = fields
        if current not in (["-"],) or following[0] not in ("L", "H", "N"):
            raise ValueError(f"statetable row {row!r} is not a plain latch")
        choices = []
        for value in values:
            if value not in ("L", "H", "-"):
                raise ValueError(f"statetable row {row!r} is not level-sensitive")
            choices.append({"L": [0], "H": [1], "-": [0, 1]}[value])
        for combination in itertools.product(*choices):
            minterm = int("".join(map(str, combination)), 2)
            if minterm in seen:
                continue
            seen.add(minterm)
            if following[0] != "N":
                enable_ones.add(minterm)
                if following[0] == "H":
                    data_ones.add(minterm)
    everything = set(range(2 ** len(inputs)))
    enable = minimize(inputs, enable_ones, set())
    data = minimize(inputs, data_ones, everything - enable_ones)
    return nodes[0], enable, data


# Verilog writing

def port_lines(cell):
    lines = []
    for name, pin in sorted(cell.pins.items()):
        direction = pin.get("direction")
        if direction in ("input", "output", "inout"):
            lines.append(f"    {direction} {name}")
    return lines


def write_cell(cell, four_state):
    ports = port_lines(cell)
    lines = [f"module {cell.name} (", ",\n".join(ports), ");"] if ports else [f"module {cell.name};"]
    body = []

    for record in cell.sequential:
        kind = record["kind"]
        if kind == "ff":
            state, complement = (record["variables"] + [None])[:2]
            clock = expression(record["clocked_on"])
            next_state = expression(record["next_state"])
            body.append(f"  reg {state};")
            if clock not in cell.pins:
                body.append(f"  wire {state}_clock = {clock};")
                clock = f"{state}_clock"
            body.append(f"  wire {state}_next = {next_state};")
            events = [f"posedge {clock}"]
            branches = []
            clear = record.get("clear")
            preset = record.get("preset")
            if clear:
                body.append(f"  wire {state}_clear = {expression(clear)};")
                events.append(f"posedge {state}_clear")
            if preset:
                body.append(f"  wire {state}_preset = {expression(preset)};")
                events.append(f"posedge {state}_preset")
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
                value = both[record.get("clear_preset_var1", "X")]
                branches.append(f"if ({state}_clear && {state}_preset) {state} <= {value};")
            if clear:
                branches.append(f"if ({state}_clear) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({state}_preset) {state} <= 1'b1;")
            branches.append(f"{state} <= {state}_next;")
            body.append(f"  always @({' or '.join(events)})")
            body.append("    " + "\n    else ".join(branches))
            if complement:
                both = {"L": "1'b0", "H": "1'b1"}.get(record.get("clear_preset_var2", ""), None)
                if clear and preset and both:
                    body.append(f"  wire {complement} = ({state}_clear && {state}_preset) ? {both} : ~{state};")
                else:
                    body.append(f"  wire {complement} = ~{state};")
        elif kind == "latch":
            state, complement = (record["variables"] + [None])[:2]
            if record.get("clear") or record.get("preset"):
                raise ValueError(f"{cell.name}: latch with clear or preset")
            enable = expression(record["enable"])
            data = expression(record["data_in"])
            body.append(f"  reg {state};")
            body += latch_lines(state, enable, data, four_state)
            if complement:
                body.append(f"  wire {complement} = ~{state};")
        else:
            state, enable, data = statetable_latch(record)
            body.append(f"  reg {state};")
            body += latch_lines(state, enable, data, four_state)

    for name, pin in sorted(cell.pins.items()):
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        body.append(f"  assign {name} = {expression(function)};")

    return "\n".join(lines + body + ["endmodule", ""])


def latch_lines(state, enable, data, four_state):
    if not four_state:
        return [f"  always_latch", f"    if ({enable}) {state} = {data};"]
    # An unknown enable keeps the state only where the data agrees with it.
    return [
        "  always @*",
        f"    if (({enable}) === 1'b1) {state} = {data};",
        f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} = 1'bx;",
    ]


# Netlist cells

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


EMPTY_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", re.M)


def netlist_cells(paths):
    """Cells with connections, and cells only ever placed unconnected (taps, fill)."""
    connected = set()
    unconnected = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        every = {match.group(1) for match in INSTANCE.finditer(text)}
        empty = {match.group(1) for match in EMPTY_INSTANCE.finditer(text)}
        every -= KEYWORDS
        unconnected |= empty
        connected |= every - empty
    return connected, unconnected - connected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns, .gz allowed")
    parser.add_argument("--netlist", nargs="*", default=[], help="model only the cells these netlists use")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere (macros)")
    parser.add_argument("--four-state", action="store_true", help="latches go unknown on an unknown enable")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(os.path.expandvars(pattern))})
    if not paths:
        sys.exit("liberty_models: no Liberty file matches")

    wanted = None
    physical = set()
    if arguments.netlist:
        wanted, physical = netlist_cells(arguments.netlist)
        wanted -= set(arguments.skip)
        physical -= set(arguments.skip)

    cells = {}
    for path in paths:
        for name, cell in read_cells(path, wanted).items():
            cells.setdefault(name, cell)

    if wanted is not None:
        missing = sorted(wanted - set(cells))
        if missing:
            sys.exit("liberty_models: no Liberty cell for " + " ".join(missing))

    text = ["// Written by scripts/liberty_models.py; do not edit", "`timescale 1ns/1ps", ""]
    failures = []
    for name in sorted(cells):
        try:
            text.append(write_cell(cells[name], arguments.four_state))
        except (KeyError, ValueError) as error:
            failures.append(f"{name}: {error}")
    if failures:
        sys.exit("liberty_models: " + "; ".join(failures))

    # Physical cells
    for name in sorted(physical - set(cells)):
        text.append(f"module {name};\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty_models: {len(cells)} cells from {len(paths)} files and {len(physical - set(cells))} physical cells"
          f" into {arguments.output}")


if __name__ == "__main__":
    main()
