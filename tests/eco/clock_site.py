# Free site on a clock wire, for the clock-hold test

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

import odb  # noqa: E402

from miskolc_scan import kit  # noqa: E402
from miskolc_scan.eco import clear_of, free_positions  # noqa: E402
from miskolc_scan.odb import clockhold  # noqa: E402
from miskolc_scan.odb.eco import cell_boxes, checked_layers, clock_shapes, row_table  # noqa: E402


def pick(job):
    database = odb.dbDatabase.create()
    odb.read_db(database, job["db"])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    master = database.findMaster(job["master"])
    if master is None:
        raise SystemExit("master %s is not in %s" % (job["master"], job["db"]))

    # clock shapes, and rows with fill taken out as the ECO takes it out
    clocks = clockhold.clock_nets(block)
    shapes = clock_shapes(block, clocks)
    fill = {inst.getName() for inst in block.getInsts() if kit.is_filler(inst.getMaster().getName())
            and not kit.base_name(inst.getMaster().getName()).startswith("TAPCELL")}
    rows = row_table(block, fill)
    print("clock-site: %d clock nets, %d rows, %d fill cells set aside" % (len(clocks), len(rows), len(fill)),
          flush=True)

    # scan-in pins, to hang the new cell on the nearest hop
    scan_pins = []
    for inst in block.getInsts():
        if kit.is_scan_flop(inst.getMaster().getName()):
            iterm = inst.findITerm(kit.SCAN_IN_PIN)
            if iterm is not None and iterm.getNet() is not None:
                box = inst.getBBox()
                scan_pins.append((inst.getName(), iterm.getNet().getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))

    # free positions where the cell's pins would lie on a clock wire
    probe = odb.dbInst_create(block, master, "clock_site_probe")
    layers = checked_layers(master)
    core = block.getCoreArea()
    centre = (core.xCenter(), core.yCenter())
    found = []
    for y, x0, site_width, count, occupied, row in rows:
        positions = free_positions(x0, site_width, count, occupied, master.getWidth())
        for x in positions:
            probe.setOrient(row.getOrient())
            probe.setLocation(x, y)
            if clear_of(cell_boxes(probe, layers), shapes):
                continue
            # a site with free room on both sides, so that the cell has somewhere near to go
            room = sum(1 for other in positions if abs(other - x) <= 20 * site_width)
            found.append((abs(x - centre[0]) + abs(y - centre[1]) - 1000 * room, x, y, row.getOrient()))
    if not found:
        raise SystemExit("no free site of %s lies on a clock wire in %s" % (job["master"], job["db"]))
    found.sort()
    _, x, y, orient = found[0]
    probe.setOrient(orient)
    probe.setLocation(x, y)
    boxes = cell_boxes(probe, layers)
    hits = sorted(name for name in clocks if not clear_of(boxes, clock_shapes(block, [name])))
    odb.dbInst_destroy(probe)
    x_um = (x + master.getWidth() / 2.0) / dbu
    y_um = (y + master.getHeight() / 2.0) / dbu
    inst, net, _, _ = min(scan_pins, key=lambda item: abs(item[2] - x) + abs(item[3] - y))
    result = {"x": x, "y": y, "x_um": x_um, "y_um": y_um, "orient": orient, "clock_nets": hits,
              "si_inst": inst, "si_net": net, "sites_on_clock_wires": len(found), "design": block.getName()}
    with open(job["out"], "w") as stream:
        json.dump(result, stream, indent=1)
    print("clock-site: %d free sites lie on clock wires; chose (%.3f, %.3f) um on %s, beside %s"
          % (len(found), x_um, y_um, ", ".join(hits), inst), flush=True)


def check(job):
    before_db = odb.dbDatabase.create()
    odb.read_db(before_db, job["before"])
    after_db = odb.dbDatabase.create()
    odb.read_db(after_db, job["after"])
    before, after = before_db.getChip().getBlock(), after_db.getChip().getBlock()
    clocks = clockhold.clock_nets(before)
    old = clockhold.signatures(before, clocks)
    new = clockhold.signatures(after, clocks)
    changed = sorted(name for name in clocks if old.get(name) != new.get(name))
    inst = after.findInst(job["inst"])
    if inst is None:
        raise SystemExit("%s holds no instance %s" % (job["after"], job["inst"]))
    shapes = clock_shapes(before, clocks)
    boxes = cell_boxes(inst, checked_layers(inst.getMaster()))
    location = inst.getLocation()
    result = {"clock_nets": len(clocks), "changed": changed, "location": list(location),
              "status": inst.getPlacementStatus(), "clear": clear_of(boxes, shapes)}
    with open(job["out"], "w") as stream:
        json.dump(result, stream, indent=1)
    print("clock-site: %d of %d clock nets changed; %s at (%d, %d), %s"
          % (len(changed), len(clocks), job["inst"], location[0], location[1],
             "clear of clock wires" if result["clear"] else "on a clock wire"), flush=True)


if __name__ == "__main__":
    with open(sys.argv[2]) as handle:
        request = json.load(handle)
    {"pick": pick, "check": check}[sys.argv[1]](request)
