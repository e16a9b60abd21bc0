# antenna values of every signal pin of an abstract, from the routed database
# ANTENNA_ODB and the abstract ABSTRACT_LEF, written to ANTENNA_LEF
import math
import os
import re

import odb
import utl
from openroad import Design, Tech

# Tcl's binding cannot return the antenna models of a cell pin, so this runs
# under openroad -python.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ANTENNA_ODB"])
block = design.getBlock()
db_tech = block.getTech()

with open(os.environ["ABSTRACT_LEF"]) as file:
    lines = file.read().splitlines()

matches = [re.match(r"\s*DATABASE MICRONS (\d+)", line) for line in lines]
units = [int(match.group(1)) for match in matches if match]
if len(units) != 1:
    utl.error(utl.FLW, 970, "No single DATABASE MICRONS in the abstract.")
digits = 2 * round(math.log10(units[0]))
dbu = block.getDbUnitsPerMicron()


def largest(entries):
    # A cell pin lists its gate or diffusion area once per layer that joins
    # it, so the entry of the highest layer is the whole area, not the sum.
    return max((area for area, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def union_area(rects):
    # sweep over x, overlapping shapes counted once
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def wiring(net):
    rects = {}
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x = step.point.x()
                y = step.point.y()
                for box in via.getBoxes():
                    rect = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                    rects.setdefault(box.getTechLayer().getName(), []).append(rect)
            else:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                rects.setdefault(shape.getTechLayer().getName(), []).append(rect)

    # The router's patches (RECT in the DEF) are not path shapes, and Python
    # has no getRect, so their four offsets from the point before them are
    # read from the wire's data.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != decoder.END_DECODE:
        if opcode == decoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == decoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            rect = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
            rects.setdefault(decoder.getLayer().getName(), []).append(rect)
        opcode = decoder.next()

    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                rects.setdefault(box.getTechLayer().getName(), []).append(rect)
    return rects


def value(area):
    return f"{area:.{digits}f}"


# antenna statements of each signal pin
statements = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    net = bterm.getNet()
    if net is None or net.getWire() is None:
        utl.error(utl.FLW, 971, f"Pin {name} has no routed net.")

    # diffusion of the drivers and of the antenna diodes on the net
    gate = 0.0
    diffusion = 0.0
    drivers = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal():
            gate += gate_area(mterm)
        if iterm.isOutputSignal():
            drivers += 1
        diffusion += largest(mterm.getDiffArea())
    if direction == "INPUT" and gate == 0:
        utl.error(utl.FLW, 972, f"Input {name} reaches no gate.")
    if direction == "OUTPUT" and (drivers == 0 or diffusion == 0):
        utl.error(utl.FLW, 973, f"Output {name} has no driver with a diffusion area.")

    lines_of_pin = []
    layers = sorted(wiring(net).items(), key=lambda item: db_tech.findLayer(item[0]).getNumber())
    for layer_name, rects in layers:
        kind = "METAL" if db_tech.findLayer(layer_name).getType() == "ROUTING" else "CUT"
        area = union_area(rects) / (dbu * dbu)
        lines_of_pin.append(f"    ANTENNAPARTIAL{kind}AREA {value(area)} LAYER {layer_name} ;")
    if diffusion > 0:
        lines_of_pin.append(f"    ANTENNADIFFAREA {value(diffusion)} ;")
    if gate > 0:
        lines_of_pin.append(f"    ANTENNAGATEAREA {value(gate)} ;")
    statements[name] = lines_of_pin

# The statements go ahead of each pin's first PORT. Antenna lines already in
# the abstract are replaced, so that the script can rewrite its own output.
result = []
pin = None
placed = set()
for line in lines:
    match = re.match(r"  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        if block.findBTerm(pin) is None:
            utl.error(utl.FLW, 974, f"Pin {pin} of the abstract is not in the database.")
    elif pin and line == f"  END {pin}":
        pin = None
    elif pin in statements and line.strip().startswith("ANTENNA"):
        continue
    elif pin in statements and line.strip() == "PORT" and pin not in placed:
        result.extend(statements[pin])
        placed.add(pin)
    result.append(line)

missing = sorted(set(statements) - placed)
if missing:
    utl.error(utl.FLW, 975, f"Signal pins missing from the abstract or without a PORT: {' '.join(missing)}")

with open(os.environ["ANTENNA_LEF"], "w") as file:
    file.write("\n".join(result) + "\n")
utl.info(utl.FLW, 976, f"Antenna values of {len(placed)} signal pins written to {os.environ['ANTENNA_LEF']}.")
