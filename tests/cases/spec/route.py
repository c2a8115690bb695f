"""Route and extract the stitched test netlist"""

# Run with: openroad -python -exit route.py PLACED.odb OUT_DIR

import os
import re
import sys

from openroad import Design, Tech

placed, out = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = Tech()
design = Design(tech)
design.readDb(placed)


def run(command):
    design.evalTclString("set ::route_rc [catch {%s} ::route_msg]" % command)
    if design.evalTclString("set ::route_rc").strip() == "1":
        sys.exit("route: %s failed: %s" % (command.split()[0], design.evalTclString("set ::route_msg")))


# route
print("route: global routing", flush=True)
run("set_routing_layers -signal M2-M7 -clock M4-M7")
run("set_global_routing_layer_adjustment M2-M7 0.25")
run("global_route")
print("route: detailed routing", flush=True)
run("detailed_route -droute_end_iter 10 -verbose 0")
# fill with the cells of every Vt flavour that the block uses
flavours = sorted({inst.getMaster().getName().rsplit("_", 1)[1] for inst in design.getBlock().getInsts()
                   if "_ASAP7_75t_" in inst.getMaster().getName()})
fillers = " ".join("FILLERxp5_ASAP7_75t_%s FILLER_ASAP7_75t_%s DECAPx1_ASAP7_75t_%s" % (flavour, flavour, flavour)
                   for flavour in flavours)
run("filler_placement {%s}" % fillers)

# Write the database before extraction, because the RC data that extract_parasitics leaves in it
# breaks the connectivity check of a later incremental detailed_route.
design.writeDb(os.path.join(out, "routed.odb"))

# extract
print("route: extracting", flush=True)
slow = os.path.join(out, "slow.spef")
run("extract_parasitics -ext_model_file %s" % os.path.join(platform, "rcx_patterns.rules"))
run("write_spef %s" % slow)

# derive the fast corner by scaling every R and C by 0.8, so that each corner has a file of its own
number = re.compile(r"^(\*?\d+\s+(?:\S+\s+){1,2})([0-9.eE+-]+)(\s*)$")
with open(slow) as source, open(os.path.join(out, "fast.spef"), "w") as target:
    section = None
    for line in source:
        if line.startswith("*D_NET"):
            parts = line.split()
            parts[2] = "%g" % (float(parts[2]) * 0.8)
            line = " ".join(parts) + "\n"
        elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
            section = line.strip()
        elif section in ("*CAP", "*RES"):
            match = number.match(line)
            if match:
                line = "%s%g%s" % (match.group(1), float(match.group(2)) * 0.8, match.group(3) or "\n")
        target.write(line)
print("route: wrote %s" % out, flush=True)
