import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--check", action="store_true", help="read the LEF back and compare, without writing")
parser.add_argument("--table", help="figures of every pin, one line each")
arguments = parser.parse_args()


def union_area(rectangles):
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom >= top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def largest(entries):
    return max((area for area, layer in entries), default=None)


def shown(value):
    return "none" if value is None else f"{value:.4f}"


def layer_name(layer):
    return "" if layer is None else layer.getName()


# WIRE OF A NET
# The pin's own shape and the via enclosures count as metal of their
# layers. Overlaps are counted once, as the rule measures drawn area.
def wire_areas(net, pin_boxes, units):
    metal = collections.defaultdict(list)
    for box in pin_boxes:
        metal[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    cut = collections.defaultdict(int)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if not item.isVia():
                    metal[item.getTechLayer().getName()].append((item.xMin(), item.yMin(), item.xMax(), item.yMax()))
                    continue
                via = item.getTechVia() or item.getVia()
                frame = via.getBBox()
                dx = item.xMin() - frame.xMin()
                dy = item.yMin() - frame.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cut[layer.getName()] += box.getDX() * box.getDY()
                    else:
                        metal[layer.getName()].append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    square = float(units) ** 2
    return ({layer: union_area(boxes) / square for layer, boxes in metal.items()},
            {layer: area / square for layer, area in cut.items()})


# FIGURES FROM THE LAYOUT
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
expected = {}
loads = {}
faults = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        faults.append(f"{name}: no net")
        continue
    gate = 0.0
    diffusion = 0.0
    reached = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster().getName()
        direction = mterm.getIoType()
        diffusion_entries = mterm.getDiffArea()
        gate_entries = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []

        # A cell that lists its gate on two layers has one gate.
        if direction == "INPUT" and gate_entries:
            gate += largest(gate_entries)
            reached.append(f"{iterm.getInst().getName()}/{mterm.getName()} {master} gate {largest(gate_entries):.4f}")
        if diffusion_entries:
            diffusion += largest(diffusion_entries)
            reached.append(f"{iterm.getInst().getName()}/{mterm.getName()} {master} diffusion {largest(diffusion_entries):.4f}")
        if not gate_entries and not diffusion_entries:
            faults.append(f"{name}: {master} pin {mterm.getName()} has no antenna figures, so its net cannot be counted")
    if net.getITerms() and net.getWire() is None:
        faults.append(f"{name}: net {net.getName()} has no wire")
    pin_boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    metal, cut = wire_areas(net, pin_boxes, units)
    pin_layers = sorted({box.getTechLayer().getName() for box in pin_boxes})
    if len(pin_layers) != 1:
        faults.append(f"{name}: pin on layers {pin_layers}, expected one")
        continue
    figures = {}
    for layer, area in sorted(metal.items()):
        figures[("ANTENNAPARTIALMETALAREA", layer)] = area
    for layer, area in sorted(cut.items()):
        figures[("ANTENNAPARTIALCUTAREA", layer)] = area
    if diffusion > 0:
        figures[("ANTENNADIFFAREA", pin_layers[0])] = diffusion
    if gate > 0:
        figures[("ANTENNAGATEAREA", pin_layers[0])] = gate
    expected[name] = figures
    loads[name] = reached

if faults:
    for fault in faults:
        print(f"Error: {fault}")
    sys.exit(1)


def statements(figures):
    lines = []
    for kind in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA"):
        for (entry, layer), area in figures.items():
            if entry == kind:
                lines.append(f"    {kind} {area:.4f} LAYER {layer} ;")
    for (entry, layer), area in figures.items():
        if entry == "ANTENNAGATEAREA":
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {area:.4f} LAYER {layer} ;")
    return lines


# PIN STATEMENTS
# Figures go after USE, ahead of PORT, in the order of the cell LEF.
# Earlier antenna lines are dropped, so the pass can be repeated.
if not arguments.check:
    with open(arguments.lef) as file:
        lines = file.read().split("\n")
    text = []
    pin = None
    written = set()
    for line in lines:
        match = re.match(r"  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        elif re.match(r"  END ", line):
            pin = None
        if pin is not None and re.match(r"\s+ANTENNA", line):
            continue
        text.append(line)
        if pin in expected and re.match(r"    USE (SIGNAL|CLOCK) ;", line):
            text.extend(statements(expected[pin]))
            written.add(pin)
    missing = sorted(set(expected) - written)
    if missing:
        print(f"Error: {len(missing)} pins of the layout are not in {arguments.lef}: {' '.join(missing[:10])}")
        sys.exit(1)
    with open(arguments.lef, "w") as file:
        file.write("\n".join(text))

# READ-BACK
# The LEF is read by OpenROAD's own reader on the technology LEF alone,
# and every signal pin must carry exactly the figures of the layout.
readback = odb.dbDatabase.create()
odb.read_lef(readback, arguments.tech_lef)
library = odb.read_lef(readback, arguments.lef)
masters = library.getMasters() if library is not None else []
if len(masters) != 1:
    print(f"Error: {arguments.lef} holds {len(masters)} macros, expected one")
    sys.exit(1)
found = {}
for mterm in masters[0].getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    figures = {}
    for area, layer in mterm.getDiffArea():
        figures[("ANTENNADIFFAREA", layer_name(layer))] = area
    if mterm.hasDefaultAntennaModel():
        for area, layer in mterm.getDefaultAntennaModel().getGateArea():
            figures[("ANTENNAGATEAREA", layer_name(layer))] = area
    found[mterm.getName()] = figures

# The partial areas are not read back by odb's Python API, so they are
# compared in the text.
with open(arguments.lef) as file:
    pin = None
    for line in file:
        match = re.match(r"  PIN (\S+)$", line)
        if match:
            pin = match.group(1)
        partial = re.match(r"\s+(ANTENNAPARTIAL(?:METAL|CUT)AREA) (\S+) LAYER (\S+) ;", line)
        if partial and pin in found:
            found[pin][(partial.group(1), partial.group(3))] = float(partial.group(2))

for name in sorted(set(expected) | set(found)):
    if name not in found:
        faults.append(f"{name}: pin missing from the LEF")
        continue
    if name not in expected:
        faults.append(f"{name}: pin not in the layout")
        continue
    for key in sorted(set(expected[name]) | set(found[name])):
        want = expected[name].get(key)
        have = found[name].get(key)
        if want is None or have is None or abs(want - have) > 0.0001:
            faults.append(f"{name}: {key[0]} {key[1]} is {shown(have)} in the LEF, {shown(want)} in the layout")

if arguments.table:
    with open(arguments.table, "w") as file:
        for name in sorted(expected):
            figures = " ".join(f"{kind}:{layer}={area:.4f}" for (kind, layer), area in sorted(expected[name].items()))
            file.write(f"{name} {figures}\n")
            for load in loads[name]:
                file.write(f"    {load}\n")

gates = sum(1 for figures in expected.values() if any(kind == "ANTENNAGATEAREA" for kind, layer in figures))
diffusions = sum(1 for figures in expected.values() if any(kind == "ANTENNADIFFAREA" for kind, layer in figures))
print(f"antenna figures: {len(expected)} signal pins, {gates} with gate area, {diffusions} with diffusion area")
if faults:
    for fault in faults[:20]:
        print(f"Error: {fault}")
    print(f"ANTENNA PINS FAIL: {len(faults)} faults in {arguments.lef}")
    sys.exit(1)
print(f"ANTENNA PINS PASS: {arguments.lef}")
