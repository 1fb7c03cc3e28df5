#!/usr/bin/env python3
# What eco1 changed against the base: cells, nets rerouted and mask layers
#
# Cells must keep master and place. Only the nets that the change touched may
# differ in their wiring, and neither a clock net nor a Gray pointer net may
# differ at all. The router may also redo the access to another pin of a cell
# whose input was moved; such a net is listed apart and allowed. The supply wiring must be the same. A layer counts as changed
# when any wire, patch or via on it differs.
#
# Usage: wires.py BASE_DEF ECO_DEF TOUCHED_NETS REPORT

import re
import sys

base_file, eco_file, touched_file, report_file = sys.argv[1:5]


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise SystemExit(f"{path} has no {name} section")
        found[name] = match.group(1)
    return found


def components(text):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text, re.M | re.S):
        cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return cells


def via_layers(text):
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text, re.M | re.S):
        cuts = re.findall(r"\b(V\d)\b", match.group(2))
        if not cuts:
            raise SystemExit(f"via {match.group(1)} has no cut layer")
        layers[match.group(1)] = cuts[0]
    return layers


def via_cut(name, generated):
    if name in generated:
        return generated[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return f"V{match.group(1)}"
    raise SystemExit(f"via {name} has no known cut layer")


def nets(text, generated):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        use = re.search(r"\+ USE (\w+)", body)
        shapes = set()
        routing = body.split("+ ROUTED", 1)
        if len(routing) == 2:
            for statement in re.split(r"\bNEW\b", routing[1]):
                tokens = statement.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points, last, rest = [], None, []
                index = 1
                while index < len(tokens):
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        if last:
                            x = last[0] if x == "*" else x
                            y = last[1] if y == "*" else y
                        last = (x, y)
                        points.append(last)
                        extension = tokens[index + 3]
                        index += 4 if extension == ")" else 5
                    else:
                        rest.append(tokens[index])
                        index += 1
                if rest and rest[0] == "RECT":
                    shapes.add((layer, "patch", tuple(points), " ".join(rest)))
                elif rest and rest[0] not in ("TAPER", "STYLE", "MASK"):
                    shapes.add((via_cut(rest[0], generated), "via", tuple(points), rest[0]))
                else:
                    shapes.add((layer, "wire", tuple(sorted(points)), " ".join(rest)))
        found[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return found


base = sections(base_file)
eco = sections(eco_file)
generated = via_layers(base["VIAS"])
base_cells, eco_cells = components(base["COMPONENTS"]), components(eco["COMPONENTS"])
base_nets, eco_nets = nets(base["NETS"], generated), nets(eco["NETS"], via_layers(eco["VIAS"]))
touched = {line.strip() for line in open(touched_file) if line.strip()}
faults = []

# Cells
added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1] != eco_cells[name][1])
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        faults.append(f"cells {label}: {len(names)}, first {names[0]}")

# Supply wiring
if base["SPECIALNETS"] != eco["SPECIALNETS"]:
    faults.append("the supply wiring differs")

# Nets
created = sorted(set(eco_nets) - set(base_nets))
changed = sorted(name for name in set(base_nets) & set(eco_nets)
                 if base_nets[name]["shapes"] != eco_nets[name]["shapes"])
rerouted = sorted(set(changed) | {name for name in created if eco_nets[name]["shapes"]})
patched_cells = set()
for name in set(base_nets) | set(eco_nets):
    before = set(base_nets.get(name, {"pins": []})["pins"])
    after = set(eco_nets.get(name, {"pins": []})["pins"])
    patched_cells.update(inst for inst, pin in before ^ after)
outside = [name for name in rerouted if name.replace("\\", "") not in touched]
neighbours = [name for name in outside if name in base_nets and not eco_nets[name]["use"] == "CLOCK"
              and any(inst in patched_cells for inst, pin in eco_nets[name]["pins"])]
outside = [name for name in outside if name not in neighbours]
if outside:
    faults.append(f"{len(outside)} nets the change did not touch were rerouted, first {outside[0]}")
clocks = [name for name in changed if base_nets[name]["use"] == "CLOCK"]
if clocks:
    faults.append(f"{len(clocks)} clock nets were rerouted, first {clocks[0]}")

# Gray pointer nets, from each write pointer flop through its buffers
masters = {name: master for name, (master, place) in base_cells.items()}
net_of_pin = {}
for name, net in base_nets.items():
    for inst, pin in net["pins"]:
        net_of_pin[inst, pin] = name
gray = set()
frontier = [net_of_pin[inst, pin] for inst, pin in net_of_pin
            if re.match(r"u_elastic_buffer_\d+\.write_pointer\\\[\d+\\\]", inst) and pin.startswith("Q")]
while frontier:
    name = frontier.pop()
    if name in gray:
        continue
    gray.add(name)
    for inst, pin in base_nets[name]["pins"]:
        if re.match(r"(BUF|HB)", masters.get(inst, "")) and pin == "A":
            frontier.append(net_of_pin[inst, "Y"])
if not gray:
    faults.append("no Gray pointer net found")
gray_changed = sorted(gray & set(changed))
if gray_changed:
    faults.append(f"{len(gray_changed)} Gray pointer nets were rerouted, first {gray_changed[0]}")

# Layers
layers = {}
for name in rerouted:
    before = base_nets.get(name, {"shapes": set()})["shapes"]
    after = eco_nets[name]["shapes"]
    for shape in before ^ after:
        layers[shape[0]] = layers.get(shape[0], 0) + 1

with open(report_file, "w") as out:
    out.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
    out.write(f"supply wiring {'unchanged' if base['SPECIALNETS'] == eco['SPECIALNETS'] else 'CHANGED'}\n")
    out.write(f"nets rerouted {len(rerouted)} ({len(created)} new), of {len(touched)} touched\n")
    out.write(f"nets rerouted at a pin of a patched cell, not touched: {len(neighbours)}"
              f"{' (' + ' '.join(neighbours) + ')' if neighbours else ''}\n")
    out.write(f"clock nets rerouted {len(clocks)}, Gray pointer nets rerouted {len(gray_changed)} of {len(gray)}\n")
    order = sorted(layers, key=lambda layer: (layer[1:], layer[0]))
    out.write("shapes changed by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in order) + "\n")
    out.write("layers unchanged: " + ", ".join(layer for layer in
              ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")
              if layer not in layers) + "\n")
    for name in rerouted:
        out.write(f"  {name}\n")
    for fault in faults:
        out.write(f"FAIL {fault}\n")
print(open(report_file).read().split("  ")[0].rstrip())
if faults:
    raise SystemExit("\n".join(faults))
