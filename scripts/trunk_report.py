# Clock trunk wiring report

import argparse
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
# A wire outside the rule counts as pin access when it lies this close to a pin of its net
PIN_ACCESS_UM = 1.5

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    sys.exit(f"trunk report: FAIL, cannot read {args.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = database.getTech()
failures = []


def output_of(inst, master):
    name = "Y" if re.search(r"inv", master) else ("GCLK" if "clkp_" in master else "X")
    return inst.findITerm(name)


# Walk each clock from its port and keep every net that drives a clock buffer or clock gate
trunk_nets = []
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        failures.append(f"no clock port {port}")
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
print(f"trunk report: {args.odb}, {len(trunk_nets)} trunk nets")
if not trunk_nets:
    failures.append("no trunk nets found")


def distance(box, boxes):
    best = None
    for other in boxes:
        dx = max(other.xMin() - box.xMax(), box.xMin() - other.xMax(), 0)
        dy = max(other.yMin() - box.yMax(), box.yMin() - other.yMax(), 0)
        value = max(dx, dy)
        best = value if best is None else min(best, value)
    return best


SPINE_DRIVER = re.compile(r"^(bus_)?clock_(root|spine_\d+)$")
spine_length = defaultdict(lambda: defaultdict(float))

# Read every wire of the trunk
length_by_layer = defaultdict(float)
widths_by_layer = defaultdict(set)
rule_by_layer = {}
pin_access = 0
for net in trunk_nets:
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != RULE_NAME:
        failures.append(f"{net.getName()}: no {RULE_NAME} rule")
    else:
        for name in TRUNK_LAYERS:
            layer_rule = rule.getLayerRule(tech.findLayer(name))
            if layer_rule is not None:
                rule_by_layer[name] = (layer_rule.getWidth() / units, layer_rule.getSpacing() / units)
    wire = net.getWire()
    if wire is None:
        failures.append(f"{net.getName()}: not routed")
        continue
    pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    spine = bool(drivers) and SPINE_DRIVER.match(drivers[0]) is not None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            width = min(box.getDX(), box.getDY()) / units
            length = max(box.getDX(), box.getDY()) / units
            if spine:
                spine_length[net.getName()][layer] += length
            required = rule_by_layer.get(layer, (None, None))[0]
            if layer in TRUNK_LAYERS and required is not None and width >= required - 1e-6:
                length_by_layer[layer] += length
                widths_by_layer[layer].add(round(width, 3))
                continue
            reach = distance(box.getBox(), pins)
            if reach is not None and reach / units <= PIN_ACCESS_UM:
                pin_access += 1
                continue
            failures.append(f"{net.getName()}: {layer} wire of {width:.2f} um by {length:.2f} um at "
                            f"({box.xMin() / units:.2f}, {box.yMin() / units:.2f}) outside the rule")

# Report
for layer in TRUNK_LAYERS:
    width, spacing = rule_by_layer.get(layer, (0.0, 0.0))
    print(f"  {layer}: rule width {width:.2f} um, spacing {spacing:.2f} um, "
          f"{length_by_layer[layer]:.0f} um of trunk wire, widths {sorted(widths_by_layer[layer])}")
    if width <= 0:
        failures.append(f"{RULE_NAME} has no {layer} width")
print(f"  {pin_access} pin access wires within {PIN_ACCESS_UM} um of a pin")
for name in sorted(spine_length):
    lengths = spine_length[name]
    upper = sum(lengths[layer] for layer in TRUNK_LAYERS)
    lower = sum(length for layer, length in lengths.items() if layer not in TRUNK_LAYERS)
    print(f"  spine net {name}: {upper:.0f} um on met3 and met4, {lower:.0f} um below")
for failure in failures[:40]:
    print(f"  {failure}")
if len(failures) > 40:
    print(f"  ... {len(failures) - 40} more")
print(f"trunk report: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
sys.exit(1 if failures else 0)
