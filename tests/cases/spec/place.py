"""Place a small test netlist"""

# Run with: openroad -python -exit place.py CASE OUT.odb [DONT_TOUCH ...]
# The kit's LEF files are read from $FLOW_HOME at run time. Names after the
# output are marked dont-touch beside those of the case.

import os
import sys

import yaml
from openroad import Design, Tech

here = os.path.dirname(os.path.abspath(__file__))
case, out, extra_dont_touch = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(os.path.join(here, "cases.yaml")) as handle:
    setup = yaml.safe_load(handle)[case]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the kit and the netlist
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for flavour in ("R", "L", "SL"):
    tech.readLef(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
if setup.get("macros"):
    tech.readLef(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
design = Design(tech)
design.readVerilog(os.path.join(here, setup.get("netlist", case) + ".v"))
design.link(setup.get("top", case))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print("place %s: %d instances" % (case, len(block.getInsts())), flush=True)

# floorplan
side = setup["die_um"]
design.evalTclString("initialize_floorplan -die_area {0 0 %d %d} -core_area {2 2 %d %d} -site asap7sc7p5t"
                     % (side, side, side - 2, side - 2))
design.evalTclString("source %s" % os.path.join(platform, "openRoad", "make_tracks.tcl"))
design.evalTclString("place_pins -hor_layers M4 -ver_layers M5")


def move(name, x_um, y_um, status="PLACED"):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("place %s: no instance %s" % (case, name))
    inst.setLocation(int(x_um * dbu), int(y_um * dbu))
    inst.setPlacementStatus(status)


# fix the macros before the cells are placed around them
for name, (x_um, y_um) in setup.get("macros", {}).items():
    move(name, x_um, y_um, "FIRM")
if setup.get("macros"):
    design.evalTclString("cut_rows")
design.evalTclString("global_placement -skip_io -density 0.6")


# pin chosen cells by hand
for name, (x_um, y_um) in setup.get("locations", {}).items():
    move(name, x_um, y_um)

# move cells next to a port
for name, port in setup.get("near_port", {}).items():
    box = block.findBTerm(port).getBBox()
    x_um = min(max(box.xCenter() / dbu, 3), side - 5)
    y_um = min(max(box.yCenter() / dbu, 3), side - 5)
    move(name, x_um, y_um)

# legalize
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

# fill every free site
if setup.get("fill"):
    design.evalTclString("filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R}")

# mark the dont-touch cells
for name in setup.get("dont_touch", []) + extra_dont_touch:
    inst = block.findInst(name)
    if inst is None:
        sys.exit("place %s: no instance %s" % (case, name))
    inst.setDoNotTouch(True)
design.writeDb(out)
print("place %s: wrote %s" % (case, out), flush=True)
