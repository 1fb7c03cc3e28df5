#!/usr/bin/env python3
# Patch plan of eco1, from the base's routed netlist and the patched RTL's synthesis
#
# The group decode of GROUP_MODE is a small cone fed by two configuration
# registers per radio. Value 3 pairs lanes 0 and 1 as value 1 does and leaves
# lanes 2 and 3 alone as value 0 does, so every gate input that reads a pure
# function of the two mode bits keeps it or reads the same function with
# value 3 taken as 1. We find the inputs that must switch by comparing the
# next state of every register, clock gate and port downstream with the
# patched synthesis on random states, and build each switched function from
# the cone's own nets with at most one spare gate.
#
# The ID bits are read from a mux of the captured address. Each changed bit
# differs only where address 0 is selected, so the port's driver is patched
# at the output with that select, which one spare NOR2 builds from two nets
# of the address decode.
#
# Usage: plan.py BASE_NETLIST PATCHED_NETLIST PLAN_FILE

import gzip
import glob
import itertools
import os
import random
import re
import sys

vectors = 2048
mask = (1 << vectors) - 1


def read_cells():
    cells = {}
    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in glob.glob(os.path.join(library_dir, "*_SS_nldm*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"pins": pins, "sequential": bool(re.search(r'\b(ff|latch)\s*\(', body))}
    return cells


cells = read_cells()


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r'\b([A-Z]\w*)\b', lambda match: f'values["{match.group(1)}"]', expression)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.insts = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)?\s*\)', body):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\") if pin.group(2) else None
            self.insts[name.lstrip("\\")] = [master, pins]
        self.ports = set()
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', text, re.M):
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                self.ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                self.ports.add(name)
        self.aliases = {}
        for match in re.finditer(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)\s*;', text, re.M):
            self.aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
        self.registers = {name for name, (master, _) in self.insts.items()
                          if cells.get(master, {}).get("sequential") and not master.startswith("ICG")}
        self.index()

    def direction(self, inst, pin):
        master = self.insts[inst][0]
        return cells[master]["pins"].get(pin, (None,))[0] if master in cells else None

    def index(self):
        self.drivers, self.loads = {}, {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(name, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def evaluate(self, nets, source, extra=None):
        """Values of nets as bit vectors; source(kind, name) gives registers and ports."""
        values_of = {}
        extra = extra or {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in values_of:
                stack.pop()
                continue
            if net in extra:
                inputs, function = extra[net]
                missing = [name for name in inputs if name not in values_of]
                if missing:
                    stack.extend(missing)
                    continue
                values_of[net] = function(*[values_of[name] for name in inputs]) & mask
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None:
                if net in self.aliases:
                    if self.aliases[net] not in values_of:
                        stack.append(self.aliases[net])
                        continue
                    values_of[net] = values_of[self.aliases[net]]
                else:
                    values_of[net] = source("port", net)
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.insts[inst]
            if master not in cells:
                values_of[net] = source("macro", f"{inst}/{pin}")
            elif inst in self.registers:
                state = source("register", inst)
                values_of[net] = (~state & mask) if pin.startswith("QN") else state
            elif master.startswith("TIEHI"):
                values_of[net] = mask
            elif master.startswith("TIELO"):
                values_of[net] = 0
            else:
                inputs = {name: pins[name] for name in pins
                          if pins[name] and cells[master]["pins"].get(name, (None,))[0] == "input"}
                missing = [name for name in inputs.values() if name not in values_of]
                if missing:
                    stack.extend(missing)
                    continue
                values = {name: values_of[other] for name, other in inputs.items()}
                values_of[net] = eval(python_function(cells[master]["pins"][pin][1])) & mask
            stack.pop()
        return values_of

    def fanout_ends(self, registers):
        """Registers (D), clock gates (ENA) and ports downstream of the given registers."""
        ends, seen = set(), set()
        stack = [net for register in registers for pin, net in self.insts[register][1].items()
                 if net and self.direction(register, pin) == "output"]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                ends.add(("port", net))
            for inst, pin in self.loads.get(net, []):
                master, pins = self.insts[inst]
                if master not in cells:
                    continue
                if master.startswith("ICG"):
                    if pin == "ENA":
                        ends.add(("gate", inst))
                elif inst in self.registers:
                    if pin == "D":
                        ends.add(("register", inst))
                else:
                    stack.extend(other for name, other in pins.items()
                                 if other and self.direction(inst, name) == "output")
        return sorted(ends)

    def end_net(self, end):
        kind, name = end
        if kind == "register":
            return self.insts[name][1]["D"]
        if kind == "gate":
            return self.insts[name][1]["ENA"]
        return name


base = Netlist(sys.argv[1])
patched = Netlist(sys.argv[2])
plan_file = sys.argv[3]
proof_dir = os.path.join(os.path.dirname(os.path.abspath(plan_file)), "proof")
os.makedirs(proof_dir, exist_ok=True)


def register_key(name):
    """A register's name without the cell suffix, the same in both netlists and for layout clones."""
    return re.sub(r"\$.*", "", name)


class Source:
    """Random register states and inputs, the same for both netlists; scan and test inputs low.

    Uniform bits would almost never give a 12-bit build-out of zero or a count
    at 2, which is where a group releases, so each bus of registers or ports
    is drawn per vector as uniform, all zero, all one, or sparse with few or
    many ones. Counterexamples from the proof take the first vectors.
    """

    def __init__(self, seed, forced=None, pinned=()):
        self.random = random.Random(seed)
        self.values = {}
        self.forced = {(kind, register_key(name) if kind == "register" else name): value
                       for (kind, name), value in (forced or {}).items()}
        self.pinned = list(pinned)
        self.buses = {}

    def bits(self, count):
        value = self.random.getrandbits(vectors)
        for _ in range(count - 1):
            value &= self.random.getrandbits(vectors)
        return value

    def bus_masks(self, bus):
        if bus not in self.buses:
            draw = [self.random.getrandbits(vectors) for _ in range(3)]
            zero = draw[0] & draw[1] & draw[2]
            ones = draw[0] & draw[1] & ~draw[2] & mask
            few = draw[0] & ~draw[1] & mask
            many = ~draw[0] & draw[1] & draw[2] & mask
            self.buses[bus] = (ones, few, many, mask & ~(zero | ones | few | many))
        return self.buses[bus]

    def __call__(self, kind, name):
        key = (kind, register_key(name) if kind == "register" else name)
        if key not in self.values:
            if kind == "port" and name.startswith(("scan_en", "test_mode")):
                value = 0
            elif key in self.forced:
                value = self.forced[key]
            else:
                ones, few, many, uniform = self.bus_masks(re.sub(r"\[\d+\].*", "", key[1]))
                value = (self.random.getrandbits(vectors) & uniform) | ones
                value |= self.bits(3) & few
                value |= ~self.bits(3) & many
            for index, case in enumerate(self.pinned):
                if key in case:
                    value = (value | (1 << index)) if case[key] else (value & ~(1 << index))
            self.values[key] = value & mask
        return self.values[key]


def verilog_name(text):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def cone_lines(netlist, prefix, nets, rewires, extra_nets, source_name, lines):
    """Assigns from register outputs, macro outputs and ports up to the given nets."""
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        wire = prefix + verilog_name(net)
        if net in extra_nets:
            kind = extra_nets[net][0]
            if kind == "literal":
                lines.append(f"assign {wire} = {extra_nets[net][1]};")
            elif kind == "table":
                _, table, registers = extra_nets[net]
                bits = [source_name("register", register) for register in registers]
                terms = ["(" + " & ".join(("" if row >> index & 1 else "~") + bit for index, bit in enumerate(bits)) + ")"
                         for row in range(4) if table[row]]
                lines.append(f"assign {wire} = {' | '.join(terms) or chr(48)};")
            else:
                _, function, connected = extra_nets[net]
                function = function.replace("!", "~").replace("*", "&").replace("+", "|")
                function = re.sub(r"\b([A-Z]\w*)\b", lambda match: prefix + verilog_name(connected[match.group(1)]), function)
                lines.append(f"assign {wire} = {function};")
                stack.extend(connected.values())
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.aliases:
                lines.append(f"assign {wire} = {prefix}{verilog_name(netlist.aliases[net])};")
                stack.append(netlist.aliases[net])
            else:
                lines.append(f"assign {wire} = {source_name('port', net)};")
            continue
        inst, pin = driver
        master, pins = netlist.insts[inst]
        if master not in cells:
            lines.append(f"assign {wire} = {source_name('macro', inst + '/' + pin)};")
        elif inst in netlist.registers:
            lines.append(f"assign {wire} = {'~' if pin.startswith('QN') else ''}{source_name('register', inst)};")
        elif master.startswith(("TIELO", "TIEHI")):
            lines.append(f"assign {wire} = 1'b{1 if master.startswith('TIEHI') else 0};")
        else:
            connected = {name: rewires.get((inst, name), other) for name, other in pins.items()
                         if other and cells[master]["pins"].get(name, (None,))[0] == "input"}
            function = cells[master]["pins"][pin][1].replace("!", "~").replace("*", "&").replace("+", "|")
            function = re.sub(r"\b([A-Z]\w*)\b", lambda match: prefix + verilog_name(connected[match.group(1)]), function)
            lines.append(f"assign {wire} = {function};")
            stack.extend(connected.values())


def write_miter(path, ends, rewires, extra_nets, constants=None, choices=()):
    """Module miter: bad is high where any end of the changed base differs from the patched synthesis.

    Scan and test inputs are held low. constants fixes registers or ports on
    both sides, and choices are extra inputs that extra_nets may read.
    """
    constants = constants or {}
    lines, inputs = [], {}

    def source_name(kind, name):
        key = (kind, register_key(name) if kind == "register" else name)
        if key in constants:
            return constants[key]
        if kind == "port" and name.startswith(("scan_en", "test_mode")):
            return "1'b0"
        wire = verilog_name(f"{key[0]}_{key[1]}")
        inputs[wire] = key
        return wire

    cone_lines(base, "a_", [base.end_net(end) for end in ends], rewires, extra_nets, source_name, lines)
    cone_lines(patched, "b_", [patched.end_net(end) for end in ends], {}, {}, source_name, lines)
    differences = [f"(a_{verilog_name(base.end_net(end))} ^ b_{verilog_name(patched.end_net(end))})" for end in ends]
    wires = sorted(set(re.findall(r"assign (\S+) =", "\n".join(lines))))
    ports = sorted(inputs) + list(choices)
    with open(path, "w") as out:
        out.write(f"module miter({', '.join(ports + ['bad'])});\n")
        out.write("".join(f"input {wire};\n" for wire in ports))
        out.write("output bad;\n")
        out.write("".join(f"wire {wire};\n" for wire in wires))
        out.write("\n".join(lines) + "\n")
        # The difference is gathered in groups, since one long expression overflows the frontend
        groups = [differences[index:index + 64] for index in range(0, len(differences), 64)]
        for index, group in enumerate(groups):
            out.write(f"wire differs_{index} = {' | '.join(group)};\n")
        out.write(f"assign bad = {' | '.join(f'differs_{index}' for index in range(len(groups)))};\n")
        out.write("endmodule\n")
    return inputs


def solver(path, top, command):
    import subprocess
    result = subprocess.run(["yosys", "-p", f"read_verilog {path}; hierarchy -top {top}; proc; flatten; opt_expr; opt_clean; "
                             f"{command} -show-inputs -timeout 900"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(path + ".log", "w") as log:
        log.write(text)
    values = {match.group(1): int(match.group(2)) & 1
              for match in re.finditer(r"^\s*\\(\S+)\s+\S+\s+\S+\s+(\d+)\s*$", text, re.M)}
    if "SAT proof finished - no model found: SUCCESS" in text or "SAT solving finished - no model found" in text:
        return None
    if "model found" not in text:
        raise SystemExit(f"the solver gave no answer on {path}:\n{text[-2000:]}")
    if not values:
        raise SystemExit(f"the solver's model on {path} could not be read")
    return values


def prove(ends, extra_nets, rewired, work, constants=None):
    """None where the changed base equals the patched synthesis on the ends, else a counterexample."""
    rewires = {(inst, pin): net for inst, pin, old, net in rewired}
    inputs = write_miter(f"{work}.v", ends, rewires, extra_nets, constants)
    model = solver(f"{work}.v", "miter", "sat -prove bad 0")
    if model is None:
        return None
    return {name: value for name, value in model.items() if name in inputs}


def mismatches(ends, source, extra=None, netlist=base):
    wanted = patched.evaluate([patched.end_net(end) for end in ends], source)
    found = netlist.evaluate([netlist.end_net(end) for end in ends], source, extra)
    return {end: found[netlist.end_net(end)] ^ wanted[patched.end_net(end)] for end in ends
            if found[netlist.end_net(end)] != wanted[patched.end_net(end)]}


def pure_cone(starts):
    """Nets that are functions of the start nets alone, with their truth tables."""
    tables = dict(starts)
    width = len(next(iter(starts.values())))
    grown = True
    while grown:
        grown = False
        for net in list(tables):
            for inst, pin in base.loads.get(net, []):
                master, pins = base.insts[inst]
                if master not in cells or inst in base.registers or master.startswith("ICG"):
                    continue
                inputs = {name: other for name, other in pins.items()
                          if other and base.direction(inst, name) == "input"}
                if not all(other in tables for other in inputs.values()):
                    continue
                for name, other in pins.items():
                    if other and base.direction(inst, name) == "output" and other not in tables:
                        function = python_function(cells[master]["pins"][name][1])
                        table = []
                        for row in range(width):
                            values = {key: tables[value][row] for key, value in inputs.items()}
                            table.append(eval(function) & 1)
                        tables[other] = tuple(table)
                        grown = True
    return tables


plan = []
used_names = set()


def new_net(prefix):
    name = f"eco1_{prefix}_{len(plan)}"
    used_names.add(name)
    return name


def build(tables, wanted, region, label):
    """A net with truth table wanted: an existing one, or one spare gate on existing ones.

    Every pair of inputs that gives the table is listed, so that the layout
    can take the one whose nets have the most setup slack.
    """
    for net, table in tables.items():
        if table == wanted:
            return net
    rows = range(len(wanted))
    gates = (("NAND2", lambda a, b: 1 - (a & b)), ("NOR2", lambda a, b: 1 - (a | b)))
    for kind, function in gates:
        choices = [{"A": first, "B": second} for first, second in itertools.combinations(sorted(tables), 2)
                   if tuple(function(tables[first][row], tables[second][row]) for row in rows) == wanted
                   and not (first.startswith("eco1_") or second.startswith("eco1_"))]
        if choices:
            net = new_net(label)
            plan.append({"kind": kind, "region": region, "net": net, "inputs": choices[0],
                         "choices": choices[:24], "loads": []})
            tables[net] = wanted
            return net
    choices = [{"A": net} for net, table in sorted(tables.items()) if tuple(1 - value for value in table) == wanted]
    if choices:
        name = new_net(label)
        plan.append({"kind": "INV", "region": region, "net": name, "inputs": choices[0],
                     "choices": choices, "loads": []})
        tables[name] = wanted
        return name
    raise SystemExit(f"no spare gate builds {label} {wanted}")


def with_rewires(rewired, action):
    for inst, pin, net, name in rewired:
        base.insts[inst][1][pin] = name
    try:
        return action()
    finally:
        for inst, pin, net, name in rewired:
            base.insts[inst][1][pin] = net


# Group decode, radio by radio
#
# Rows 0 to 2 of every function of the two mode bits stay as they are. At
# value 3 each gate input that reads such a function may read 0 or 1, and we
# look for the values under which every end downstream equals the patched
# synthesis in every state. The solver proposes values that hold on the
# counterexamples found so far, with as few inputs moved as it can, and a
# proof over all states either accepts them or gives the next counterexample.
def case_constraint(index, case, choice_of_pin, ends, ones):
    """Conditions on the choice inputs under which the base meets the patched synthesis in one state.

    The base cone is evaluated with the state's values, so that only gates
    that a choice input can still change remain, as assigns.
    """
    def source(kind, name):
        key = (kind, register_key(name) if kind == "register" else name)
        if key in ones:
            return mask
        if kind == "port" and name.startswith(("scan_en", "test_mode")):
            return 0
        return mask if case.get(key, 0) else 0

    wanted = patched.evaluate([patched.end_net(end) for end in ends], source)
    values, lines = {}, []
    stack = [base.end_net(end) for end in ends]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = base.drivers.get(net)
        if driver is None:
            if net in base.aliases:
                if base.aliases[net] not in values:
                    stack.append(base.aliases[net])
                    continue
                values[net] = values[base.aliases[net]]
            else:
                values[net] = source("port", net) & 1
            stack.pop()
            continue
        inst, pin = driver
        master, pins = base.insts[inst]
        if master not in cells:
            values[net] = source("macro", f"{inst}/{pin}") & 1
        elif inst in base.registers:
            values[net] = (source("register", inst) & 1) ^ (1 if pin.startswith("QN") else 0)
        elif master.startswith(("TIEHI", "TIELO")):
            values[net] = 1 if master.startswith("TIEHI") else 0
        else:
            inputs = {name: other for name, other in pins.items()
                      if other and cells[master]["pins"].get(name, (None,))[0] == "input"}
            missing = [other for name, other in inputs.items() if (inst, name) not in choice_of_pin and other not in values]
            if missing:
                stack.extend(missing)
                continue
            known = {name: (f"choice_{choice_of_pin[inst, name]}" if (inst, name) in choice_of_pin else values[other])
                     for name, other in inputs.items()}
            function = cells[master]["pins"][pin][1]
            free = sorted(name for name, value in known.items() if isinstance(value, str))
            results = set()
            for row in range(1 << len(free)):
                trial = dict(known)
                trial.update({name: row >> bit & 1 for bit, name in enumerate(free)})
                results.add(eval(python_function(function), {"values": trial}) & 1)
            if len(results) == 1:
                values[net] = results.pop()
            else:
                wire = f"case{index}_{len(lines)}"
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: str(known[match.group(1)]), expression)
                lines.append((wire, expression))
                values[net] = wire
        stack.pop()
    differences = []
    for end in ends:
        found = values[base.end_net(end)]
        need = wanted[patched.end_net(end)] & 1
        if isinstance(found, str):
            differences.append(f"{'~' if need else ''}{found}")
        elif found != need:
            differences.append("1'b1")
    return lines, differences


def propose(path, constraints, defaults, limit):
    names = [f"choice_{index}" for index in range(len(defaults))]
    with open(path, "w") as out:
        out.write(f"module search({', '.join(names)}, ok);\n")
        out.write("".join(f"input {name};\n" for name in names))
        out.write("output ok;\n")
        bad = []
        for index, (lines, differences) in enumerate(constraints):
            out.write("".join(f"wire {wire} = {expression};\n" for wire, expression in lines))
            out.write(f"wire bad_{index} = {' | '.join(differences) or chr(48)};\n")
            bad.append(f"bad_{index}")
        terms = " + ".join(f"{{9'd0, {name} ^ 1'b{default}}}" for name, default in zip(names, defaults))
        out.write(f"wire [9:0] moved = {terms};\n")
        out.write(f"assign ok = ~({' | '.join(bad)}) & (moved <= 10'd{limit});\n")
        out.write("endmodule\n")
    model = solver(path, "search", "sat -set ok 1")
    if model is None:
        return None
    return [model.get(name, 0) for name in names]


for radio in (0, 1):
    registers = [f"u_core_registers.group_mode[{2 * radio + bit}]$_DFF_P_" for bit in (0, 1)]
    for register in registers:
        if register not in base.insts:
            raise SystemExit(f"the base has no register {register}")
    outputs = [base.insts[register][1]["QN"] for register in registers]
    tables = pure_cone({outputs[0]: (1, 0, 1, 0), outputs[1]: (1, 1, 0, 0)})

    # Inputs that read a function of the mode bits into other logic
    pins = []
    for net, table in tables.items():
        for inst, pin in base.loads.get(net, []):
            master, connections = base.insts[inst]
            if master in cells and inst in base.registers:
                if pin != "D":
                    continue
            elif master in cells and not master.startswith("ICG"):
                outs = [other for name, other in connections.items() if other and base.direction(inst, name) == "output"]
                if all(other in tables for other in outs):
                    continue
            pins.append((inst, pin, net))
    pins.sort()
    defaults = [tables[net][3] for inst, pin, net in pins]
    ends = base.fanout_ends(registers)
    missing = [end for end in ends if end[0] != "port" and end[1] not in patched.insts]
    if missing:
        raise SystemExit(f"radio {radio}: {len(missing)} ends have no twin in the patched netlist, first {missing[0]}")
    print(f"radio {radio}: {len(tables)} functions of the mode bits, {len(pins)} inputs read them, {len(ends)} ends",
          flush=True)

    constants = {("register", register_key(register)): "1'b1" for register in registers}
    work = os.path.join(proof_dir, f"radio{radio}")
    rewires = {(inst, pin): f"choice_net_{index}" for index, (inst, pin, net) in enumerate(pins)}
    free = {f"choice_net_{index}": ("literal", f"choice_{index}") for index in range(len(pins))}
    inputs = write_miter(f"{work}_cone.v", ends, rewires, free, constants, [f"choice_{index}" for index in range(len(pins))])

    # Random states at value 3 find most counterexamples faster than the proof
    rewired = [(inst, pin, net, f"choice_net_{index}") for index, (inst, pin, net) in enumerate(pins)]

    def random_counterexamples(values, seed, count=8):
        source = Source(seed, {("register", register): mask for register in registers})
        extra = {f"choice_net_{index}": ([], lambda value=value: mask if value else 0) for index, value in enumerate(values)}
        left = with_rewires(rewired, lambda: mismatches(ends, source, extra))
        cases, covered = [], set()
        for end in sorted(left):
            if end in covered:
                continue
            vector = (left[end] & -left[end]).bit_length() - 1
            cases.append({wire: source(*key) >> vector & 1 for wire, key in inputs.items()})
            covered.update(other for other, bits in left.items() if bits >> vector & 1)
            if len(cases) == count:
                break
        return cases

    values = list(defaults)
    counterexamples = []
    constraints = []
    choice_of_pin = {(inst, pin): index for index, (inst, pin, net) in enumerate(pins)}
    ones = {("register", register_key(register)) for register in registers}
    fewest = 0
    for attempt in range(60):
        moved = sum(value != default for value, default in zip(values, defaults))
        cases = random_counterexamples(values, 500 + attempt)
        if not cases:
            fixed = {f"choice_net_{index}": ("literal", f"1'b{value}") for index, value in enumerate(values)}
            write_miter(f"{work}_proof{attempt}.v", ends, rewires, fixed, constants)
            model = solver(f"{work}_proof{attempt}.v", "miter", "sat -prove bad 0")
            if model is None:
                print(f"radio {radio}: {moved} inputs moved, proved on all {len(ends)} ends at value 3 "
                      f"after {len(counterexamples)} counterexamples", flush=True)
                break
            cases = [{wire: model.get(wire, 0) for wire in inputs}]
        counterexamples.extend(cases)
        constraints.extend(case_constraint(len(constraints), {key: case.get(wire, 0) for wire, key in inputs.items()},
                                           choice_of_pin, ends, ones) for case in cases)
        # Fewest moved inputs by bisection; more counterexamples never need fewer
        best = propose(f"{work}_search{attempt}.v", constraints, defaults, len(pins))
        if best is not None:
            low, high = fewest, sum(value != default for value, default in zip(best, defaults))
            while low < high:
                middle = (low + high) // 2
                found = propose(f"{work}_search{attempt}.v", constraints, defaults, middle)
                if found is None:
                    low = middle + 1
                else:
                    best = found
                    high = sum(value != default for value, default in zip(found, defaults))
            fewest = low
        if best is None:
            raise SystemExit(f"radio {radio}: no values of the inputs hold on {len(counterexamples)} counterexamples")
        values = best
        print(f"radio {radio}, counterexample {len(counterexamples)}: "
              f"{sum(value != default for value, default in zip(values, defaults))} inputs move", flush=True)
    else:
        raise SystemExit(f"radio {radio}: no proof after {len(counterexamples)} counterexamples")

    for index, (inst, pin, net) in enumerate(pins):
        if values[index] == defaults[index]:
            continue
        table = tables[net]
        switched = (table[0], table[1], table[2], values[index])
        target = build(tables, switched, "decode", f"mode{radio}")
        if target.startswith("eco1_"):
            next(item for item in plan if item["net"] == target)["loads"].append((inst, pin))
        else:
            plan.append({"kind": "wire", "region": "decode", "net": target, "inputs": {}, "loads": [(inst, pin)]})
        print(f"  {inst}/{pin}: {net} {''.join(map(str, table))} -> {target} {''.join(map(str, switched))}")


# ID bits of the read data
address = sorted(register for register in base.registers if register.startswith("u_ahb_regs.data_address["))
if not address:
    raise SystemExit("the base has no captured read address")
ends = [end for end in base.fanout_ends(address) if end[0] == "port"]
source = Source(200)
changed = mismatches(ends, source)
print(f"read data: {len(ends)} ports downstream of the address, {len(changed)} differ: {sorted(changed)}")
rows = 1 << len(address)
address_tables = {base.insts[register][1]["QN"]: tuple(1 - (row >> bit & 1) for row in range(rows))
                  for bit, register in enumerate(address)}
decode = pure_cone(address_tables)
exhaustive = Source(201, {("register", register): sum(1 << row for row in range(rows) if row >> bit & 1)
                          for bit, register in enumerate(address)})
# The vectors cover every address once, with the other inputs random
assert rows <= vectors
select = None
for end in sorted(changed):
    difference = mismatches([end], exhaustive).get(end, 0)
    table = tuple(difference >> row & 1 for row in range(rows))
    if sum(table) == 0:
        raise SystemExit(f"{end[1]} differs on random states but on no address")
    if select is None:
        select = build(decode, table, "id", "id_select")
    elif decode[select] != table:
        raise SystemExit(f"{end[1]} differs on another set of addresses")
    port = end[1]
    buffer = base.drivers[port][0]
    inputs = [name for name, net in base.insts[buffer][1].items() if net and base.direction(buffer, name) == "input"]
    if len(inputs) != 1:
        raise SystemExit(f"{port} is not driven by a port buffer")
    pin = inputs[0]
    old = base.insts[buffer][1][pin]
    found = base.evaluate([old], exhaustive)[old]
    wanted = patched.evaluate([port], exhaustive)[port]
    if found & ~wanted & mask == 0:
        net = new_net("id_set")
        plan.append({"kind": "AO22", "region": "id", "net": net,
                     "inputs": {"A1": old, "A2": old, "B1": select, "B2": select}, "loads": [(buffer, pin)]})
    elif wanted & ~found & mask == 0:
        inverted = new_net("id_inverted")
        plan.append({"kind": "INV", "region": "id", "net": inverted, "inputs": {"A": old}, "loads": []})
        net = new_net("id_clear")
        plan.append({"kind": "NOR2", "region": "id", "net": net,
                     "inputs": {"A": inverted, "B": select}, "loads": [(buffer, pin)]})
    else:
        raise SystemExit(f"{port} both sets and clears bits")
    print(f"  {port}: {old} patched at {buffer}/{pin} by {plan[-1]['kind']}")

# Check the whole plan on fresh states, then write it
extra = {}
rewired = []
for item in plan:
    for inst, pin in item["loads"]:
        rewired.append((inst, pin, base.insts[inst][1][pin], item["net"]))
    if item["kind"] == "wire":
        continue
    inputs = item["inputs"]
    function = python_function(cells[f"{item['kind']}x1_ASAP7_75t_R"]["pins"]["Y"][1])
    names = list(inputs)
    extra[item["net"]] = ([inputs[name] for name in names],
                          lambda *values, names=names, function=function: eval(function, {"values": dict(zip(names, values))}))
registers = [f"u_core_registers.group_mode[{bit}]$_DFF_P_" for bit in range(4)]
ends = base.fanout_ends(registers + address)
for seed in (300, 301):
    source = Source(seed)
    left = with_rewires(rewired, lambda: mismatches(ends, source, extra))
    if left:
        raise SystemExit(f"the plan leaves {len(left)} ends different, first {sorted(left)[0]}")
# Every choice of a cell's inputs has the same truth table on the mode or
# address registers, so the first one stands for all in the proof.
gates = {item["net"]: ("gate", cells[f"{item['kind']}x1_ASAP7_75t_R"]["pins"]["Y"][1], item["inputs"])
         for item in plan if item["kind"] != "wire"}
case = prove(ends, gates, rewired, os.path.join(proof_dir, "plan"))
if case is not None:
    raise SystemExit(f"the plan is not equal to the patched synthesis; the counterexample sets {len(case)} inputs")
print(f"plan proved on {len(ends)} ends: {sum(item['kind'] != 'wire' for item in plan)} spare cells, "
      f"{len(rewired)} inputs moved")

with open(plan_file, "w") as out:
    out.write("# kind\tregion\tnet\tinputs\tloads\n")
    for item in plan:
        choices = item.get("choices", [item["inputs"]])
        inputs = "|".join(" ".join(f"{pin}={net}" for pin, net in choice.items()) for choice in choices) or "-"
        loads = " ".join(f"{inst}/{pin}" for inst, pin in item["loads"]) or "-"
        out.write(f"{item['kind']}\t{item['region']}\t{item['net']}\t{inputs}\t{loads}\n")
