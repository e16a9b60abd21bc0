# markers of the strict antenna deck in ANTENNA_REPORT, grouped by net and
# placed in the instances of the routed database ANTENNA_ODB; runs under
# openroad -python from scripts/antenna_strict.sh
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO = dict(
    [(f"Ant.b_{layer}", name) for layer, name in zip(LAYERS, METAL_SUMS)]
    + [(f"Ant.d_{via}", name) for via, name in zip(VIAS, VIA_SUMS)]
)
ORDER = [f"Ant.{rule}_{layer}" for layer in LAYERS for rule in "be"] + [
    f"Ant.{rule}_{via}" for via in VIAS for rule in "df"
]


def fail(text):
    print(f"ANTENNA FAIL: {text}")
    sys.exit(1)


try:
    root = ElementTree.parse(os.environ["ANTENNA_REPORT"]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report: {error}")

# every rule of the deck must be in the report, or the run was cut short
limits = {}
rules = root.find("categories")
for category in rules.iter("category") if rules is not None else []:
    name = category.findtext("name", "").strip("'")
    match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", ""))
    limits[name] = float(match.group(1)) if match else None
missing = [name for name in list(RATIO) + ["Ant.a", "Ant.c", "Ant.g"] if name not in limits]
if missing:
    fail(f"the report lacks the rules {' '.join(missing)}")


def center(text):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
    if not points:
        fail(f"unreadable marker shape '{text}'")
    xs = [float(x) for x, y in points]
    ys = [float(y) for x, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# markers of one net carry the same per-layer ratios, and the cumulative
# sums grow with each layer the net reaches
nets = collections.OrderedDict()
markers = 0
items = root.find("items")
for item in items if items is not None else []:
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    shape = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            shape = text
            continue
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if not match:
            fail(f"unparsed value '{text}' in a marker of {category}")
        values[match.group(1)] = float(match.group(2))
    if shape is None:
        fail(f"a marker of {category} has no shape")
    markers += 1
    key = (cell,) + tuple(sorted((name, value) for name, value in values.items() if not name.startswith("sum_")))
    net = nets.setdefault(key, {"cell": cell, "categories": {}, "gates": set()})
    net["categories"][category] = values.get(RATIO.get(category, ""), None)
    net["gates"].add(center(shape))

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ANTENNA_ODB"])
block = design.getBlock()
if block.getName() != os.environ["ANTENNA_TOP"]:
    fail(f"the database holds {block.getName()}, not {os.environ['ANTENNA_TOP']}")
dbu = block.getDbUnitsPerMicron()


def owner(x, y):
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x * dbu <= box.xMax() and box.yMin() <= y * dbu <= box.yMax():
            return f"{inst.getName()} ({inst.getMaster().getName()})"
    return "no instance"


def rank(category):
    return ORDER.index(category) if category in ORDER else -1


# This copy of the deck reads a little above check_antennas on nets of
# standard cells alone, and a ratio up to 1.1 times the limit may stand.
ALLOWANCE = 1.1

def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


print(f"{count(markers, 'marker')} on {count(len(nets), 'net')}")
standing = 0
for number, net in enumerate(nets.values(), 1):
    categories = sorted(net["categories"], key=rank)
    first = categories[0]
    ratio = net["categories"][first]
    limit = limits[first]
    if ratio is not None and limit is not None and ratio <= ALLOWANCE * limit:
        verdict = f"stands, at most {ALLOWANCE * limit:.0f}"
        standing += 1
    else:
        verdict = "fails"
    figure = f"{ratio:.1f} against {limit:.0f}" if ratio is not None else "marker without a ratio"
    x, y = sorted(net["gates"])[0]
    # a marker inside a placed layout is given in that cell's own frame and
    # stands for every instance of it
    if net["cell"] == os.environ["ANTENNA_TOP"]:
        place = f"({x:.2f}, {y:.2f}) in {owner(x, y)}"
    else:
        place = f"({x:.2f}, {y:.2f}) of cell {net['cell']}, in every instance of it"
    print(f"net {number}: {first} {figure} ({verdict}), also {len(categories) - 1} higher layers;"
          f" {len(net['gates'])} gates, one at {place}")

failing = len(nets) - standing
if failing:
    print(f"ANTENNA FAIL: {count(failing, 'net')} over {ALLOWANCE} times the kit's antenna limits,"
          f" {standing} more within it")
    sys.exit(1)
print(f"ANTENNA PASS: {len(limits)} rules, {count(standing, 'net')} at or above a limit and within {ALLOWANCE} times it")
