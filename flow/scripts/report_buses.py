# length, layers, repeaters and register stages of every bus between the top
# and its partitions, from the routed top database BUS_ODB into BUS_REPORT
import os
import re
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BUS_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

repeater = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
register = re.compile(r"sg13g2_(s?df|dl)")


def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            point = shape.point
            if not shape.shape.isVia():
                name = shape.layer.getName()
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                lengths[name] = lengths.get(name, 0) + length / dbu
            previous = point
    return lengths


def add(total, part):
    for name, length in part.items():
        total[name] = total.get(name, 0) + length


def forward(net, seen=0):
    # follows repeaters from a driven net to the registers or partition pins
    # that take it, and returns (repeaters, registers, lengths, longest net)
    lengths = layer_lengths(net)
    longest = sum(lengths.values())
    repeaters = 0
    registers = 0
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        master = pin.getInst().getMaster().getName()
        if repeater.match(master) and not master.startswith("sg13g2_antenna"):
            for out in pin.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    more = forward(out.getNet(), seen + 1)
                    repeaters = max(repeaters, 1 + more[0])
                    registers = max(registers, more[1])
                    add(lengths, more[2])
                    longest = max(longest, more[3])
        elif register.match(master):
            registers = max(registers, 1)
    return repeaters, registers, lengths, longest


def backward(net):
    # follows repeaters from a partition's input back to the register that
    # launches it
    lengths = layer_lengths(net)
    longest = sum(lengths.values())
    repeaters = 0
    registers = 0
    for pin in net.getITerms():
        if not pin.isOutputSignal():
            continue
        inst = pin.getInst()
        master = inst.getMaster().getName()
        if repeater.match(master):
            for source in inst.getITerms():
                if source.isInputSignal() and source.getNet() is not None:
                    more = backward(source.getNet())
                    repeaters = 1 + more[0]
                    registers = more[1]
                    add(lengths, more[2])
                    longest = max(longest, more[3])
        elif register.match(master) or master == "acs_pair":
            registers = 1
    return repeaters, registers, lengths, longest


buses = [
    ("command", r"cmd_in_", "in"),
    ("error", r"err_in_", "in"),
    ("partial sum", r"psum_", "out"),
    ("clock", r"core_clk$", "in"),
    ("scan in", r"scan_in", "in"),
    ("scan out", r"scan_out", "out"),
]
rows = []
for index in range(4):
    inst = block.findInst(f"u_pair{index}")
    for bus, pattern, way in buses:
        bits = 0
        worst_repeaters = 0
        stages = set()
        path_layers = {}
        path_length = 0
        segment = 0
        for pin in inst.getITerms():
            if not re.match(pattern, pin.getMTerm().getName()) or pin.getNet() is None:
                continue
            net = pin.getNet()
            if way == "out":
                result = forward(net)
            else:
                result = backward(net)
            bits += 1
            worst_repeaters = max(worst_repeaters, result[0])
            stages.add(result[1])
            if sum(result[2].values()) > path_length:
                path_length = sum(result[2].values())
                path_layers = result[2]
            segment = max(segment, result[3])
        layers = " ".join(f"{name}:{length:.0f}" for name, length in sorted(path_layers.items()) if length >= 1)
        rows.append((f"u_pair{index}", bus, bits, path_length, segment, worst_repeaters,
                     "/".join(str(stage) for stage in sorted(stages)), layers))

with open(os.environ["BUS_REPORT"], "w") as report:
    report.write("instance  bus          bits  path_um  segment_um  repeaters  registers  longest path by layer (um)\n")
    for row in rows:
        report.write("%-9s %-12s %4d  %7.0f  %10.0f  %9d  %9s  %s\n" % row)
print(open(os.environ["BUS_REPORT"]).read())
