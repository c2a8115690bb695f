"""Netlist dump of a database"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from miskolc_scan import clockgates  # noqa: E402
from miskolc_scan.odb.common import StepError, open_design, progress, run_main, tcl  # noqa: E402

SUPPLY = ("POWER", "GROUND")


def master_record(master, dbu):
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        pins[mterm.getName()] = mterm.getIoType()
    return {
        "pins": pins,
        "kind": master.getType(),
        "width_um": master.getWidth() / dbu,
        "height_um": master.getHeight() / dbu,
    }


PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")


def placement_record(block):
    """Rows, blockages and the box of every placed cell, in database units."""
    rows = []
    for row in block.getRows():
        site = row.getSite()
        origin = row.getOrigin()
        rows.append({"name": row.getName(), "x": origin[0], "y": origin[1],
                     "site_width": site.getWidth(), "site_height": site.getHeight(),
                     "count": row.getSiteCount(), "orient": row.getOrient()})
    by_y = {}
    for row in rows:
        by_y.setdefault(row["y"], []).append(row)

    # A cell off every row's site grid means the placement is not legal yet.
    boxes = {}
    off_grid = 0
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in PLACED:
            continue
        box = inst.getBBox()
        boxes[inst.getName()] = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        if inst.getMaster().getType() != "CORE":
            continue
        candidates = by_y.get(box.yMin(), [])
        if not any(row["x"] <= box.xMin() < row["x"] + row["count"] * row["site_width"]
                   and (box.xMin() - row["x"]) % row["site_width"] == 0 for row in candidates):
            off_grid += 1
    blockages = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        blockages.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    core = block.getCoreArea()
    return {"dbu": block.getDbUnitsPerMicron(), "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
            "rows": rows, "blockages": blockages, "boxes": boxes, "off_grid": off_grid,
            "legal": bool(rows) and off_grid == 0}


def dump_block(design):
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    database = block.getDb()

    # masters of every library, so that added cells can be checked too
    masters = {}
    for library in database.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master_record(master, dbu)

    # instances
    instances = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net is not None else None
        instances[inst.getName()] = {
            "master": master.getName(),
            "pins": pins,
            "x_um": (box.xMin() + box.xMax()) / 2.0 / dbu,
            "y_um": (box.yMin() + box.yMax()) / 2.0 / dbu,
            "dont_touch": bool(inst.isDoNotTouch()),
            "status": inst.getPlacementStatus(),
        }
        if master.isBlock():
            macros.append({
                "name": inst.getName(),
                "master": master.getName(),
                "box_um": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu],
            })

    # ports
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        box = bterm.getBBox()
        ports[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "net": net.getName() if net is not None else None,
            "x_um": (box.xMin() + box.xMax()) / 2.0 / dbu,
            "y_um": (box.yMin() + box.yMax()) / 2.0 / dbu,
        }

    nets = [net.getName() for net in block.getNets() if not net.isSpecial()]
    core = block.getCoreArea()
    return {
        "design": block.getName(),
        "core_um": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu],
        "masters": masters,
        "instances": instances,
        "ports": ports,
        "nets": nets,
        "macros": macros,
    }


def main(job):
    progress("reading %s" % job["db"])
    # keep the Tech object alive, or the database goes with it
    tech, design = open_design(job["db"])
    data = dump_block(design)

    # clocks of the SDC and cells of the Liberty files
    if job.get("libs"):
        for path in job["libs"]:
            if not os.path.isfile(path):
                raise StepError("Liberty file %s does not exist" % path)
        folder = os.path.join(os.path.dirname(os.path.abspath(job["netlist"])), "liberty")
        libraries, _ = clockgates.timing_libraries(job["libs"], folder, progress)
        for path in libraries:
            tcl(design, "read_liberty {%s}" % path)
        cells = tcl(design, "set names {}; foreach cell [get_lib_cells */*] "
                            "{lappend names [get_name $cell]}; join [lsort -unique $names] { }")
        data["liberty_cells"] = cells.split()
    if job.get("sdc"):
        if not os.path.isfile(job["sdc"]):
            raise StepError("SDC file %s does not exist" % job["sdc"])
        tcl(design, "read_sdc {%s}" % job["sdc"])
        clocks = []
        for name in tcl(design, "set names {}; foreach clock [all_clocks] "
                                "{lappend names [get_name $clock]}; join $names { }").split():
            sources = tcl(design, "set names {}; foreach pin [get_property [get_clocks {%s}] sources] "
                                  "{lappend names [get_full_name $pin]}; join $names { }" % name).split()
            period = tcl(design, "get_property [get_clocks {%s}] period" % name)
            clocks.append({"name": name, "sources": sources, "period": float(period)})
        data["clocks"] = clocks
    if not data["instances"]:
        raise StepError("database %s holds no instances" % job["db"])
    if job.get("placement"):
        data["placement"] = placement_record(design.getBlock())
        progress("%d rows, %d placed cells, %d of them off the site grid" % (
            len(data["placement"]["rows"]), len(data["placement"]["boxes"]), data["placement"]["off_grid"]))
    with open(job["netlist"], "w") as stream:
        json.dump(data, stream)
    progress("dumped %d instances, %d ports, %d macros" % (
        len(data["instances"]), len(data["ports"]), len(data["macros"])))


if __name__ == "__main__":
    run_main(main)
