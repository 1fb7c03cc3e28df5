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


class Source:
    """Random register states and inputs, the same for both netlists; scan and test inputs low."""

    def __init__(self, seed, forced=None):
        self.random = random.Random(seed)
        self.values = dict(forced or {})

    def __call__(self, kind, name):
        if (kind, name) not in self.values:
            quiet = kind == "port" and name.startswith(("scan_en", "test_mode"))
            self.values[kind, name] = 0 if quiet else self.random.getrandbits(vectors)
        return self.values[kind, name]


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


def switched_by(choice, pins, tables, source_of):
    """Extra functions that give the chosen pins their switched tables."""
    extra, rewired = {}, []
    for index in choice:
        inst, pin, net = pins[index]
        table = tables[net]
        switched = (table[0], table[1], table[2], table[1])
        name = f"switched_{''.join(map(str, switched))}"
        extra[name] = source_of(switched)
        rewired.append((inst, pin, net, name))
    return extra, rewired


def with_rewires(rewired, action):
    for inst, pin, net, name in rewired:
        base.insts[inst][1][pin] = name
    try:
        return action()
    finally:
        for inst, pin, net, name in rewired:
            base.insts[inst][1][pin] = net


# Group decode, radio by radio
for radio in (0, 1):
    registers = [f"u_core_registers.group_mode[{2 * radio + bit}]$_DFF_P_" for bit in (0, 1)]
    for register in registers:
        if register not in base.insts:
            raise SystemExit(f"the base has no register {register}")
    outputs = [base.insts[register][1]["QN"] for register in registers]
    tables = pure_cone({outputs[0]: (1, 0, 1, 0), outputs[1]: (1, 1, 0, 0)})
    pins = []
    for net, table in tables.items():
        if table[1] == table[3]:
            continue
        for inst, pin in base.loads.get(net, []):
            master, connections = base.insts[inst]
            outs = [other for name, other in connections.items() if other and base.direction(inst, name) == "output"]
            if inst in base.registers and pin != "D":
                continue
            if not (inst in base.registers or master.startswith("ICG")) and all(other in tables for other in outs):
                continue
            pins.append((inst, pin, net))
    pins.sort()
    ends = base.fanout_ends(registers)
    missing = [end for end in ends if end[0] != "port" and end[1] not in patched.insts]
    if missing:
        raise SystemExit(f"radio {radio}: {len(missing)} ends have no twin in the patched netlist, first {missing[0]}")

    # Half of the states hold value 3, where the two decodes differ
    seed = random.Random(10 + radio)
    forced = seed.getrandbits(vectors)
    state_bits = [seed.getrandbits(vectors) | forced for _ in registers]
    source = Source(100 + radio, {("register", register): bits for register, bits in zip(registers, state_bits)})

    def source_of(table):
        rows = [(~state_bits[0] & mask) & (~state_bits[1] & mask), state_bits[0] & (~state_bits[1] & mask),
                (~state_bits[0] & mask) & state_bits[1], state_bits[0] & state_bits[1]]
        value = 0
        for row in range(4):
            if table[row]:
                value |= rows[row]
        return ([], lambda value=value: value)

    # Each input reaches only some ends, so a trial is judged on those alone
    wanted = patched.evaluate([patched.end_net(end) for end in ends], source)
    wanted = {end: wanted[patched.end_net(end)] for end in ends}
    end_of_net = {}
    for end in ends:
        end_of_net.setdefault(base.end_net(end), []).append(end)
    reach = []
    for inst, pin, net in pins:
        found, seen = set(), set()
        stack = [other for name, other in base.insts[inst][1].items()
                 if other and base.direction(inst, name) == "output"]
        if inst in base.registers or base.insts[inst][0].startswith("ICG"):
            found.update(end for end in ends if end[1] == inst)
            stack = []
        while stack:
            other = stack.pop()
            if other in seen:
                continue
            seen.add(other)
            found.update(end_of_net.get(other, []))
            for load, load_pin in base.loads.get(other, []):
                if load in base.registers or base.insts[load][0].startswith("ICG") or base.insts[load][0] not in cells:
                    continue
                stack.extend(out for name, out in base.insts[load][1].items()
                             if out and base.direction(load, name) == "output")
        reach.append(sorted(found))

    def differing(choice, subset):
        extra, rewired = switched_by(choice, pins, tables, source_of)
        found = with_rewires(rewired, lambda: base.evaluate([base.end_net(end) for end in subset], source, extra))
        return {end: found[base.end_net(end)] ^ wanted[end] for end in subset
                if found[base.end_net(end)] != wanted[end]}

    def trial(choice, changed):
        subset = sorted({end for index in changed for end in reach[index]})
        found = differing(choice ^ changed, subset)
        score = best - sum(bin(left[end]).count("1") for end in subset if end in left) \
            + sum(bin(bits).count("1") for bits in found.values())
        merged = {end: bits for end, bits in left.items() if end not in subset}
        merged.update(found)
        return score, merged

    choice = set()
    left = differing(choice, ends)
    best = sum(bin(bits).count("1") for bits in left.values())
    print(f"radio {radio}: {len(tables)} decode nets, {len(pins)} inputs that may switch, "
          f"{len(ends)} ends, {len(left)} differ at the start", flush=True)
    improved = True
    while improved and best:
        improved = False
        for index in range(len(pins)):
            score, found = trial(choice, {index})
            if score < best:
                choice, best, left, improved = choice ^ {index}, score, found, True
        if not improved and best:
            for first, second in itertools.combinations(range(len(pins)), 2):
                score, found = trial(choice, {first, second})
                if score < best:
                    choice, best, left, improved = choice ^ {first, second}, score, found, True
                    break
    # The whole set once more, on every end
    left = differing(choice, ends)
    best = sum(bin(bits).count("1") for bits in left.values())
    if best:
        raise SystemExit(f"radio {radio}: {len(left)} ends still differ, first {sorted(left)[0]}")

    for index in sorted(choice):
        inst, pin, net = pins[index]
        table = tables[net]
        switched = (table[0], table[1], table[2], table[1])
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
print(f"plan checked on {len(ends)} ends: {sum(item['kind'] != 'wire' for item in plan)} spare cells, "
      f"{len(rewired)} inputs moved")

with open(plan_file, "w") as out:
    out.write("# kind\tregion\tnet\tinputs\tloads\n")
    for item in plan:
        choices = item.get("choices", [item["inputs"]])
        inputs = "|".join(" ".join(f"{pin}={net}" for pin, net in choice.items()) for choice in choices) or "-"
        loads = " ".join(f"{inst}/{pin}" for inst, pin in item["loads"]) or "-"
        out.write(f"{item['kind']}\t{item['region']}\t{item['net']}\t{inputs}\t{loads}\n")
