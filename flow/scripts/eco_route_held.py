import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

# scratch copy of the edited level, read from its DEF
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{results}/6_1_edit.def")
block = design.getBlock()

with open(f"{results}/6_1_touched.txt") as file:
    touched = set(file.read().split())

# held nets that an earlier round found in the new wiring's way are routed
# again too
released = set()
if os.path.exists(f"{results}/6_1_released.txt"):
    with open(f"{results}/6_1_released.txt") as file:
        released = set(file.read().split())
routed = touched | released

decoder_ops = odb.dbWireDecoder


# a net's wiring as special wiring of the same shapes
def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1

    # patches are offsets from the path's last point, which the path
    # iterator leaves out
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()[:2] if op == decoder_ops.POINT else decoder.getPoint_ext()[:2]
        elif op == decoder_ops.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            odb.dbSBox_create(swire, decoder.getLayer(), point[0] + x1, point[1] + y1,
                              point[0] + x2, point[1] + y2, "NONE")
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    if net.getName() in released:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    if net.getWire() is None:
        # removing the old cone's cells took the wiring of the nets that
        # they were on, which are routed here too
        routed.add(net.getName())
        continue
    held_shapes += hold(net)
    held_nets += 1
print(f"held {held_nets} nets with {held_shapes} shapes, routing {len(touched)} touched, {len(released)} released and {len(routed - touched - released)} unwired nets")

# global and detailed routing of the touched nets alone
cores = os.environ.get("NUM_CORES", "4")
design.evalTclString(f"set_thread_count {cores}")
design.evalTclString("source $::env(FASTROUTE_TCL)")
design.evalTclString(f"global_route -congestion_report_file {reports}/eco_congestion.rpt -verbose")
drc_report = f"{reports}/eco_route_drc.rpt"


# detailed routing, then the violations' areas and nets
def route(iterations):
    design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
    areas = []
    nets = set()
    with open(drc_report) as file:
        for line in file:
            fields = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
            if line.strip().startswith("srcs:"):
                for source in fields[1:]:
                    if source.startswith("net:"):
                        nets.add(source[4:])
            elif line.strip().startswith("bbox ="):
                areas.append([block.micronsToDbu(float(value)) for value in fields[2:4] + fields[5:7]])
    print(f"violations after detailed routing: {len(areas)}")
    return areas, nets


# held nets with wiring within a margin of the areas
def held_near(areas, margin):
    near = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getName() in routed or net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if any(box.xMax() >= x1 - margin and box.xMin() <= x2 + margin and
                       box.yMax() >= y1 - margin and box.yMin() <= y2 + margin
                       for x1, y1, x2, y2 in areas):
                    near.add(net.getName())
                    break
    return near


# Held nets in a violation are released for the next round. Where the
# violations lie between routed nets alone, the held nets around them are
# released instead, since they leave the router no room there.
# In the last round the wiring is kept as it is, and the finishing step
# repairs what is left with every net free.
areas, nets = route(10)
if areas and os.environ.get("ECO_LAST_ROUND") != "1":
    conflicts = nets - routed
    if not conflicts:
        conflicts = held_near(areas, block.micronsToDbu(2.0))
    if conflicts:
        with open(f"{results}/6_1_conflicts.txt", "w") as file:
            file.write("\n".join(sorted(conflicts)) + "\n")
        sys.exit(f"{len(areas)} routing violations remain, {len(conflicts)} held nets are released")
    sys.exit(f"{len(areas)} routing violations remain on the routed nets, see {drc_report}")

# Antennas are repaired here too, with the other wiring still held. The
# diodes are new cells, which the edited database gets below.
start_cells = {inst.getName() for inst in block.getInsts()}
for attempt in range(3):
    if int(design.evalTclString("check_antennas")) == 0:
        break
    design.evalTclString("repair_antennas")
    areas, nets = route(10)
diodes = [inst for inst in block.getInsts() if inst.getName() not in start_cells]
if areas:
    with open(f"{results}/6_1_violations", "w") as file:
        file.write(f"{len(areas)}\n")
print(f"{len(areas)} violations left for the finishing step")


# every segment and via of a wire, by name and position
def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append((via.getName(), item.point.x(), item.point.y()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax()))
    return found


# the new wiring goes into the edited database, whose other wiring is
# untouched
edited = odb.dbDatabase.create()
odb.read_db(edited, f"{results}/6_1_edit.odb")
edited_block = edited.getChip().getBlock()
for diode in diodes:
    copy = odb.dbInst_create(edited_block, edited.findMaster(diode.getMaster().getName()), diode.getName())
    copy.setOrient(diode.getOrient())
    copy.setLocation(*diode.getLocation())
    copy.setPlacementStatus(diode.getPlacementStatus())
    for iterm in diode.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            copy.findITerm(iterm.getMTerm().getName()).connect(edited_block.findNet(iterm.getNet().getName()))
print(f"{len(diodes)} antenna diodes added")
copied = 0
for name in sorted(routed):
    source = block.findNet(name)
    target = edited_block.findNet(name)
    if target is None or source is None:
        sys.exit(f"net {name} is missing in one of the two databases")
    if source.getWire() is None:
        continue
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    wire = odb.dbWire_create(target)
    wire.append(source.getWire())
    if shapes(wire) != shapes(source.getWire()):
        sys.exit(f"the wiring of {name} changed on the copy")
    copied += 1
print(f"copied the wiring of {copied} nets")
odb.write_db(edited, f"{results}/6_1_route.odb")
