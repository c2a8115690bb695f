"""Placement facts of a database"""

# Run with: openroad -python -exit sites.py DB.odb OUT.json

import json
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# read the rows and the core
rows = []
for row in block.getRows():
    site = row.getSite()
    x, y = row.getOrigin()
    rows.append({"name": row.getName(), "x_um": x / dbu, "y_um": y / dbu, "site": site.getName(),
                 "site_width_um": site.getWidth() / dbu, "height_um": site.getHeight() / dbu,
                 "step_um": row.getSpacing() / dbu, "count": row.getSiteCount(),
                 "orient": row.getOrient()})
core = box_um(block.getCoreArea())

# read the hard placement blockages
blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]

# read every instance with its box and the lockup clock property
instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    x, y = inst.getLocation()
    record = {"master": master.getName(), "type": master.getType(), "x_um": x / dbu, "y_um": y / dbu,
              "box": box_um(inst.getBBox()), "orient": inst.getOrient(),
              "status": inst.getPlacementStatus(), "lockup_clock": None}
    found = odb.dbStringProperty.find(inst, "lockup_clock:CLK")
    if found is not None:
        record["lockup_clock"] = found.getValue()
    instances[inst.getName()] = record

# run the placement check of OpenROAD
design.evalTclString("set ::sites_rc [catch {check_placement -verbose} ::sites_msg]")
passed = design.evalTclString("set ::sites_rc").strip() == "0"
message = design.evalTclString("set ::sites_msg")

with open(target, "w") as handle:
    json.dump({"design": block.getName(), "rows": rows, "core": core, "blockages": blockages,
               "instances": instances, "check_placement": {"passed": passed, "message": message}},
              handle, indent=1)
print("sites: %d rows, %d instances, check_placement %s" % (len(rows), len(instances),
                                                           "passed" if passed else "failed"), flush=True)
