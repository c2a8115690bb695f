"""Edits of the small placed block for the branch-point tests"""

# Run with: openroad -python -exit branch_tiny.py ACTION IN OUT
#   unlatch  bridge every lockup latch and remove it, which leaves chains
#            like the stock stitch's
#   fill     fill every free site with filler cells
#   cells    write each instance's master, origin, orientation, clock net and
#            string properties as JSON to OUT
#   misname  point every lockup_clock property at an instance that is gone

import json
import sys

import odb
from openroad import Design, Tech

action, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def properties(inst):
    found = {}
    for item in odb.dbProperty_getProperties(inst):
        value = odb.dbStringProperty_find(inst, item.getName())
        if value is not None:
            found[item.getName()] = value.getValue()
    return found


if action == "unlatch":
    removed = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith(("DLLx", "DHLx")):
            continue
        data = inst.findITerm("D").getNet()
        output = inst.findITerm("Q").getNet()
        loads = [iterm for iterm in output.getITerms() if iterm.getInst() != inst]
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.disconnect()
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(data)
        odb.dbNet_destroy(output)
        odb.dbInst_destroy(inst)
        removed += 1
    print("branch_tiny: %d latches removed" % removed)
    design.writeDb(target)
elif action == "fill":
    design.evalTclString("filler_placement {FILLER* DECAP*}")
    print("branch_tiny: %d instances after filling" % len(block.getInsts()))
    design.writeDb(target)
elif action == "cells":
    cells = {}
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        cells[inst.getName()] = {
            "master": inst.getMaster().getName(),
            "origin": list(inst.getLocation()),
            "orient": inst.getOrient(),
            "clock": net.getName() if net is not None else None,
            "properties": properties(inst),
        }
    with open(target, "w") as stream:
        json.dump(cells, stream, indent=1)
    print("branch_tiny: %d instances written" % len(cells))
elif action == "misname":
    changed = 0
    for inst in block.getInsts():
        for key in list(properties(inst)):
            if key.startswith("lockup_clock:"):
                odb.dbProperty_destroy(odb.dbStringProperty_find(inst, key))
                odb.dbStringProperty_create(inst, key, "no_such_flop")
                changed += 1
    print("branch_tiny: %d properties changed" % changed)
    design.writeDb(target)
else:
    sys.exit("branch_tiny: unknown action %s" % action)
