# Trunk report test databases

import argparse
import os
import sys

import odb

CASES = {
    "good": "double-width met3 and met4 trunk with short pin access, other nets at the rule's spacing or within pin access",
    "met2_run": "100 um met2 run from the trunk ending on the second buffer's input pin",
    "single_width": "21 um met3 leg at the layer's own width ending over the spine buffer's input pin",
    "spacing": "signal wire 0.4 um from a met3 leg of the trunk",
    "strap": "power strap 0.4 um from a met4 leg of the trunk",
}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd"))
args = parser.parse_args()
lef_dir = os.path.join(args.platform, "lef")
lefs = [os.path.join(lef_dir, name) for name in ("sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef")]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"trunk cases: no {lef}, set FLOW_HOME or --platform")


# Convert microns at the technology LEF's 1000 database units per micron
def um(value):
    return round(value * 1000)


def place(block, master, name, x, y):
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("PLACED")
    return inst


def build(name, path):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    tech = database.getTech()
    if tech.getDbUnitsPerMicron() != 1000:
        sys.exit(f"trunk cases: {tech.getDbUnitsPerMicron()} database units per micron, 1000 expected")
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "ldpc_decoder")
    block.setDieArea(odb.Rect(0, 0, um(200), um(50)))
    layers = {layer: tech.findLayer(layer) for layer in ("li1", "met1", "met2", "met3", "met4")}
    vias = {via: tech.findVia(via) for via in ("L1M1_PR", "M1M2_PR", "M2M3_PR", "M3M4_PR")}

    # Make the trunk rule as flow/trunk_rule.tcl does, double width and spacing on met3 and met4
    rule = odb.dbTechNonDefaultRule.create(block, "CLOCK_TRUNK")
    wide = {}
    for layer in ("met3", "met4"):
        wide[layer] = odb.dbTechLayerRule.create(rule, layers[layer])
        wide[layer].setWidth(2 * layers[layer].getWidth())
        wide[layer].setSpacing(2 * layers[layer].getSpacing())

    # Place two clock buffers and the flops they clock
    buffer = database.findMaster("sky130_fd_sc_hd__clkbuf_16")
    flop = database.findMaster("sky130_fd_sc_hd__dfxtp_1")
    root = place(block, buffer, "clock_root", 20, 8.16)
    spine = place(block, buffer, "clock_spine_1", 140, 8.16)
    core_flop = place(block, flop, "core_flop", 170, 8.16)
    bus_flop = place(block, flop, "bus_flop", 170, 29.92)

    # Connect the clock ports, the trunk and the branch
    nets = {}
    for net_name in ("core_clk", "hclk", "clock_trunk", "clock_branch", "data", "scan_in"):
        nets[net_name] = odb.dbNet.create(block, net_name)
    for port, y in (("core_clk", 9.205), ("hclk", 30.0)):
        bterm = odb.dbBTerm.create(nets[port], port)
        bterm.setIoType("INPUT")
        bterm.setSigType("CLOCK")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layers["met3"], 0, um(y - 0.3), um(0.6), um(y + 0.3))
        bpin.setPlacementStatus("PLACED")
    for net_name in ("core_clk", "clock_trunk"):
        nets[net_name].setSigType("CLOCK")
        nets[net_name].setNonDefaultRule(rule)
    root.findITerm("A").connect(nets["core_clk"])
    root.findITerm("X").connect(nets["clock_trunk"])
    spine.findITerm("A").connect(nets["clock_trunk"])
    spine.findITerm("X").connect(nets["clock_branch"])
    core_flop.findITerm("CLK").connect(nets["clock_branch"])
    bus_flop.findITerm("CLK").connect(nets["hclk"])
    bus_flop.findITerm("D").connect(nets["data"])
    bus_flop.findITerm("Q").connect(nets["scan_in"])

    # Draw one leg of a route, wide where a rule is given
    def leg(encoder, layer, points, layer_rule=None):
        if layer_rule is None:
            encoder.newPath(layers[layer], "ROUTED")
        else:
            encoder.newPath(layers[layer], "ROUTED", layer_rule)
        for x, y in points:
            encoder.addPoint(um(x), um(y))

    # Drop vias from a point of one layer down to a cell pin on li1
    def drop(encoder, layer, x, y, names):
        leg(encoder, layer, [(x, y)])
        for via in names:
            encoder.addTechVia(vias[via])

    # Route core_clk from its port on met3 to the root's input
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(nets["core_clk"]))
    leg(encoder, "met3", [(0.3, 9.205), (21.4, 9.205)], wide["met3"])
    drop(encoder, "met3", 21.4, 9.205, ["M2M3_PR"])
    leg(encoder, "met2", [(21.4, 9.205), (20.24, 9.205)])
    drop(encoder, "met2", 20.24, 9.205, ["M1M2_PR", "L1M1_PR"])
    encoder.end()

    # Route the trunk from the root's output to the spine buffer's input
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(nets["clock_trunk"]))
    drop(encoder, "met3", 28.44, 9.36, ["M2M3_PR", "M1M2_PR", "L1M1_PR"])
    if name == "met2_run":
        leg(encoder, "met3", [(28.44, 9.36), (40.0, 9.36)], wide["met3"])
        drop(encoder, "met3", 40.0, 9.36, ["M2M3_PR"])
        leg(encoder, "met2", [(40.0, 9.36), (140.24, 9.36)])
        drop(encoder, "met2", 140.24, 9.36, ["M1M2_PR", "L1M1_PR"])
    else:
        leg(encoder, "met3", [(28.44, 9.36), (80.0, 9.36)], wide["met3"])
        drop(encoder, "met4", 80.0, 9.36, ["M3M4_PR"])
        leg(encoder, "met4", [(80.0, 9.36), (80.0, 30.0)], wide["met4"])
        drop(encoder, "met4", 80.0, 30.0, ["M3M4_PR"])
        leg(encoder, "met3", [(80.0, 30.0), (120.0, 30.0)], wide["met3"])
        drop(encoder, "met4", 120.0, 30.0, ["M3M4_PR"])
        leg(encoder, "met4", [(120.0, 30.0), (120.0, 9.205)], wide["met4"])
        drop(encoder, "met4", 120.0, 9.205, ["M3M4_PR"])
        leg(encoder, "met3", [(120.0, 9.205), (141.4, 9.205)], None if name == "single_width" else wide["met3"])
        drop(encoder, "met3", 141.4, 9.205, ["M2M3_PR"])
        leg(encoder, "met2", [(141.4, 9.205), (140.24, 9.205)])
        drop(encoder, "met2", 140.24, 9.205, ["M1M2_PR", "L1M1_PR"])
    encoder.end()

    # Run a signal wire beside the trunk's met3 leg at y = 30 um, 0.7 um from it or 0.4 um in the spacing case
    offset = 0.4 if name == "spacing" else 0.7
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(nets["data"]))
    leg(encoder, "met3", [(85.0, 30.3 + offset + 0.15), (115.0, 30.3 + offset + 0.15)])
    encoder.end()

    # Run another signal wire 0.4 um from core_clk within pin access of the root's input
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(nets["scan_in"]))
    leg(encoder, "met3", [(19.5, 9.505 + 0.4 + 0.15), (21.5, 9.505 + 0.4 + 0.15)])
    encoder.end()

    # Add a met4 strap with a met3 stripe, far from the trunk or 0.4 um from its met4 leg at x = 80 um
    power = odb.dbNet.create(block, "VPWR")
    power.setSpecial()
    power.setSigType("POWER")
    strap = 80.3 + 0.4 + 0.8 if name == "strap" else 100.0
    swire = odb.dbSWire.create(power, "ROUTED")
    odb.dbSBox.create(swire, layers["met4"], um(strap - 0.8), 0, um(strap + 0.8), um(50), "STRIPE")
    odb.dbSBox.create(swire, layers["met3"], 0, um(44.2), um(200), um(45.8), "STRIPE")
    odb.dbSBox.create(swire, vias["M3M4_PR"], um(strap), um(45), "STRIPE")

    os.makedirs(os.path.dirname(path), exist_ok=True)
    odb.write_db(database, path)


# Write each case
for name, text in CASES.items():
    path = os.path.join(args.out, name, "6_final.odb")
    build(name, path)
    print(f"trunk cases: {path}, {text}")
