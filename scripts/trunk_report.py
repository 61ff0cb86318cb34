# Clock trunk wiring report

import argparse
import math
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    sys.exit("trunk report: FAIL, odb is missing, run this script with openroad -python")

TRUNK_LAYERS = ("met3", "met4")
RULE_NAME = "CLOCK_TRUNK"
CLOCK_PORTS = ("core_clk", "hclk")
# Only the part of a wire outside the rule that lies this close to a pin of its net is pin access
PIN_ACCESS_UM = 1.5
BIN_UM = 10.0
KINDS = {
    "layer": "wires outside met3 and met4 beyond pin access",
    "width": "wires below the rule's width on met3 and met4 beyond pin access",
    "spacing": "pairs of a trunk wire and another net closer than the rule's spacing",
    "missing": "ports, rules or routes missing",
}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

# Read the database
if not os.path.isfile(args.odb):
    print(f"trunk report: FAIL, no database {args.odb}")
    sys.exit(1)
database = odb.dbDatabase.create()
chip = database.getChip() if odb.read_db(database, args.odb) is not None else None
block = None if chip is None else chip.getBlock()
if block is None:
    print(f"trunk report: FAIL, cannot read a block from {args.odb}")
    sys.exit(1)
units = block.getDbUnitsPerMicron()
tech = database.getTech()
problems = []


def fail(kind, text):
    problems.append((kind, text))


def output_of(inst, master):
    name = "Y" if re.search(r"inv", master) else ("GCLK" if "clkp_" in master else "X")
    return inst.findITerm(name)


# Walk each clock from its port and keep every net that drives a clock buffer or clock gate
trunk_nets = []
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail("missing", f"no clock port {port}")
        continue
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop(0)
        is_trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if re.search(r"__(clk)?(buf|inv)", master) and pin == "A":
                pass
            elif "clkp_" in master and pin == "CLK":
                pass
            else:
                continue
            # Skip the tree builder's dummy loads, whose outputs are left open
            output = output_of(inst, master)
            if output is None or output.getNet() is None:
                continue
            is_trunk = True
            pending.append(output.getNet())
        if is_trunk:
            trunk_nets.append(net)
print(f"trunk report: {args.odb}, {len(trunk_nets)} trunk nets", flush=True)
if not trunk_nets:
    fail("missing", "no trunk nets found")

# Read the rule's width and spacing on each trunk layer
rule_by_layer = {}
rule = block.findNonDefaultRule(RULE_NAME)
if rule is None:
    fail("missing", f"no {RULE_NAME} rule in the block")
else:
    for name in TRUNK_LAYERS:
        layer_rule = rule.getLayerRule(tech.findLayer(name))
        if layer_rule is None or layer_rule.getWidth() <= 0:
            fail("missing", f"{RULE_NAME} has no {name} width")
        else:
            rule_by_layer[name] = (layer_rule.getWidth(), layer_rule.getSpacing())


def via_shapes(via, x, y):
    if via.getTopLayer().getName() not in TRUNK_LAYERS and via.getBottomLayer().getName() not in TRUNK_LAYERS:
        return
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())


def wire_shapes(net):
    # Give each wire segment, and the metal of each via, as (layer, box, is_via)
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                for layer, rect in via_shapes(box.getTechVia() or box.getVia(), *box.getViaXY()):
                    yield layer, rect, True
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from via_shapes(box.getTechVia() or box.getBlockVia(), *box.getViaXY())
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_reaches(net):
    # Bloat every pin shape of the net by the pin access distance
    reach = round(PIN_ACCESS_UM * units)
    rects = [rect for iterm in net.getITerms() for _, rect in iterm.getGeometries()]
    rects += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return [(rect.xMin() - reach, rect.yMin() - reach, rect.xMax() + reach, rect.yMax() + reach) for rect in rects]


def beyond_access(box, horizontal, reaches):
    # Measure the length of the box along the wire that no pin reach covers
    low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
    spans = []
    for reach in reaches:
        if horizontal and reach[1] <= box[3] and reach[3] >= box[1]:
            spans.append((reach[0], reach[2]))
        elif not horizontal and reach[0] <= box[2] and reach[2] >= box[0]:
            spans.append((reach[1], reach[3]))
    covered = 0
    start = low
    for span_low, span_high in sorted(spans):
        span_low = max(span_low, start)
        span_high = min(span_high, high)
        if span_high > span_low:
            covered += span_high - span_low
            start = span_high
    return high - low - covered


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return math.hypot(dx, dy)


def at(box):
    return f"({box[0] / units:.2f}, {box[1] / units:.2f})"


# Read every wire of the trunk
SPINE_DRIVER = re.compile(r"^(bus_)?clock_(root|spine_\d+)$")
spine_length = defaultdict(lambda: defaultdict(float))
trunk_wires = []
pin_access = 0
for net in trunk_nets:
    net_rule = net.getNonDefaultRule()
    if net_rule is None or net_rule.getName() != RULE_NAME:
        fail("missing", f"{net.getName()}: no {RULE_NAME} rule")
    if net.getWire() is None:
        fail("missing", f"{net.getName()}: not routed")
        continue
    reaches = pin_reaches(net)
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    spine = bool(drivers) and SPINE_DRIVER.match(drivers[0]) is not None
    for layer, box, is_via in wire_shapes(net):
        if is_via:
            continue
        horizontal = box[2] - box[0] >= box[3] - box[1]
        width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
        length = (box[2] - box[0]) if horizontal else (box[3] - box[1])
        if spine:
            spine_length[net.getName()][layer] += length / units
        beyond = 0
        required = rule_by_layer.get(layer, (None, None))[0]
        if required is None or width < required:
            beyond = beyond_access(box, horizontal, reaches)
            if beyond <= 0:
                pin_access += 1
            elif layer in TRUNK_LAYERS:
                fail("width", f"{net.getName()}: {layer} wire {width / units:.2f} um wide at {at(box)}, "
                     f"{beyond / units:.2f} um of {length / units:.2f} um beyond pin access")
            else:
                fail("layer", f"{net.getName()}: {layer} wire {width / units:.2f} um wide at {at(box)}, "
                     f"{beyond / units:.2f} um of {length / units:.2f} um beyond pin access")
        trunk_wires.append((net, layer, box, horizontal, width, length, beyond, reaches))
print(f"trunk report: {len(trunk_wires)} trunk wires read", flush=True)

# Index the shapes of every net on the trunk layers in square bins
bin_size = round(BIN_UM * units)
shapes = []
bins = defaultdict(list)


def bin_range(layer, box, margin):
    return [(layer, x, y) for x in range((box[0] - margin) // bin_size, (box[2] + margin) // bin_size + 1)
            for y in range((box[1] - margin) // bin_size, (box[3] + margin) // bin_size + 1)]


nets = block.getNets()
print(f"trunk report: indexing {' and '.join(TRUNK_LAYERS)} shapes of {len(nets)} nets", flush=True)
for count, net in enumerate(nets, 1):
    found = [(layer, box) for layer, box, _ in wire_shapes(net)] + list(special_shapes(net))
    for layer, box in found:
        if layer not in TRUNK_LAYERS:
            continue
        shapes.append((net.getId(), net.getName(), box))
        for key in bin_range(layer, box, 0):
            bins[key].append(len(shapes) - 1)
    if count % 10000 == 0:
        print(f"  {count} of {len(nets)} nets, {len(shapes)} shapes", flush=True)
print(f"trunk report: {len(shapes)} shapes in {len(bins)} bins", flush=True)

# Measure each trunk wire on met3 and met4 against the shapes of other nets
nearest = {}
checked = 0
excused = 0
for net, layer, box, horizontal, width, length, beyond, reaches in trunk_wires:
    if layer not in rule_by_layer:
        continue
    spacing = rule_by_layer[layer][1]
    margin = 2 * spacing
    own = net.getId()
    closest = {}
    candidates = set()
    for key in bin_range(layer, box, margin):
        candidates.update(bins.get(key, ()))
    for index in candidates:
        other_id, other_name, other = shapes[index]
        if other_id == own:
            continue
        distance = gap(box, other)
        if distance > margin:
            continue
        nearest[layer, width] = min(nearest.get((layer, width), distance), distance)
        if distance >= spacing:
            continue
        # Excuse only a miss whose stretch of wire lies wholly within pin access
        if horizontal:
            along = math.sqrt(spacing ** 2 - max(other[1] - box[3], box[1] - other[3], 0) ** 2)
            near = (max(box[0], other[0] - along), box[1], min(box[2], other[2] + along), box[3])
        else:
            along = math.sqrt(spacing ** 2 - max(other[0] - box[2], box[0] - other[2], 0) ** 2)
            near = (box[0], max(box[1], other[1] - along), box[2], min(box[3], other[3] + along))
        if beyond_access(near, horizontal, reaches) <= 0:
            excused += 1
        elif distance < closest.get(other_name, (spacing, None))[0]:
            closest[other_name] = (distance, near)
    for other_name, (distance, near) in sorted(closest.items()):
        fail("spacing", f"{net.getName()}: {layer} wire {distance / units:.3f} um from {other_name} at {at(near)}, "
             f"rule {spacing / units:.2f} um")
    checked += 1
    if checked % 1000 == 0:
        print(f"  {checked} trunk wires measured", flush=True)

# Report
print(f"  rule {RULE_NAME}: " + ", ".join(f"{layer} width {width / units:.2f} um spacing {spacing / units:.2f} um"
                                         for layer, (width, spacing) in rule_by_layer.items()))
print("  spacing is measured to the wires, vias and special wires of other nets on met3 and met4, "
      "not to cell or macro pins or obstructions, nor from the trunk's own vias")
classes = defaultdict(lambda: [0, 0.0, 0.0])
for net, layer, box, horizontal, width, length, beyond, reaches in trunk_wires:
    entry = classes[layer, width]
    entry[0] += 1
    entry[1] += length / units
    entry[2] += beyond / units
level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
for (layer, width), (count, length, beyond) in sorted(classes.items(), key=lambda item: (level[item[0][0]], item[0][1])):
    if layer not in rule_by_layer:
        measured = "spacing not measured"
    elif (layer, width) in nearest:
        measured = f"nearest other net {nearest[layer, width] / units:.3f} um"
    else:
        measured = f"no other net within {2 * rule_by_layer[layer][1] / units:.2f} um"
    print(f"  {layer} width {width / units:.2f} um: {count} wires, {length:.0f} um, "
          f"{beyond:.1f} um beyond pin access, {measured}")
print(f"  {pin_access} wires outside the rule lie wholly within {PIN_ACCESS_UM} um of a pin of their net")
print(f"  {excused} shapes of other nets within the rule's spacing, beside pin access only")
for name in sorted(spine_length):
    lengths = spine_length[name]
    upper = sum(lengths[layer] for layer in TRUNK_LAYERS)
    lower = sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
    print(f"  spine net {name}: {upper:.0f} um on met3 and met4, {lower:.0f} um below")
counts = defaultdict(int)
for kind, _ in problems:
    counts[kind] += 1
for kind, text in KINDS.items():
    print(f"  {counts[kind]} {text}")
for kind, text in problems[:40]:
    print(f"  {kind}: {text}")
if len(problems) > 40:
    print(f"  ... {len(problems) - 40} more")
print(f"trunk report: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
sys.exit(1 if problems else 0)
