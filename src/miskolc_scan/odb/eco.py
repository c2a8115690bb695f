"""ECO round on a routed database"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

import odb  # noqa: E402

from miskolc_scan.eco import (DRC_ATTEMPTS, ShapeIndex, changed_nets, clear_of, clock_record,  # noqa: E402
                              clock_report_lines, drc_nets, fill_masters, flavors_without_fill, nearest_clear,
                              pins_without_access, route_failure)
from miskolc_scan.odb import clockhold  # noqa: E402
from miskolc_scan.edits import check_preconditions, describe_failure, load_edit_list  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.odb.apply import OdbView, apply_edit  # noqa: E402
from miskolc_scan.odb.common import StepError, Timer, open_design, progress, run_main, tcl  # noqa: E402

SIGNAL_LAYERS = "M2-M7"
CLOCK_LAYERS = "M4-M7"
LAYER_ADJUSTMENT = 0.25
OPS = ("create_net", "connect", "connect_port", "add_cell", "remove_cell", "swap_master", "remove_net")
CLEAR_SEARCH_UM = 30.0
SUPPLY = ("POWER", "GROUND")


def routed_net_count(block):
    return sum(1 for net in block.getNets() if net.getWire() is not None)


def extracted_net(block):
    """Name of a net that extract_parasitics has left its mark on, or None.

    Extraction stores RC segments on each net and rewrites every wire in its
    own order, with pin records inside the wire. Dropping the RC data does
    not restore the wires, and detailed_route then reports connectivity
    breaks on nets that the ECO never touched.
    """
    pin_records = (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM)
    for net in block.getNets():
        if net.getRSegCount() or net.getCapNodeCount():
            return net.getName()
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in pin_records:
                return net.getName()
    return None


def placed_masters(block):
    return {inst.getMaster().getName() for inst in block.getInsts() if inst.isPlaced()}


def destroy_wire(block, name):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        return False
    wire = net.getWire()
    if wire is None:
        return False
    odb.dbWire_destroy(wire)
    return True


def nets_of_pins(block, pins):
    names = []
    for pin in pins:
        inst_name, _, pin_name = pin.rpartition("/")
        inst = block.findInst(inst_name) if inst_name else None
        iterm = inst.findITerm(pin_name) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            bterm = block.findBTerm(pin)
            net = bterm.getNet() if bterm is not None else None
        if net is not None and not net.isSpecial() and net.getName() not in names:
            names.append(net.getName())
    return names


def retry_nets(block, pins, clocks=()):
    """Nets whose wires an ECO attempt after DRT-1231 on pins destroys as well.

    These are the pins' own nets and, for a pin of a macro, the signal nets
    of every other pin of that macro, apart from the nets in clocks, which
    the ECO holds. The router stops on a macro pin whose old wire ends on
    the pin's shape inside a routing window that holds none of the pin's
    access points. With only that pin's net rerouted, the next attempt
    stops on the next pin of the same macro edge, a whole session each,
    while a net routed again in the session reaches its pins at the
    session's own access points.
    """
    names = nets_of_pins(block, pins)
    for pin in pins:
        inst_name, _, _ = pin.rpartition("/")
        inst = block.findInst(inst_name) if inst_name else None
        if inst is None or not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if (net is None or net.isSpecial() or net.getName() in clocks or net.getSigType() in SUPPLY
                    or iterm.getMTerm().getSigType() in SUPPLY):
                continue
            if net.getName() not in names:
                names.append(net.getName())
    return names


# new cells clear of clock wires

def checked_layers(master):
    """Layers of a master's pins, with the routing layer above each, where their access vias land."""
    layers = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                layers.add(layer.getName())
                cut = layer.getUpperLayer()
                above = cut.getUpperLayer() if cut is not None else None
                if above is not None:
                    layers.add(above.getName())
    return layers


def placed_box(inst, box):
    """A master box as placed with the instance, for the orientations of standard-cell rows."""
    x, y = inst.getLocation()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        raise StepError("instance %s has orientation %s, which no standard-cell row gives"
                        % (inst.getName(), orient))
    return (x + x1, y + y1, x + x2, y + y2)


def cell_boxes(inst, layers):
    """Pin and obstruction boxes of a placed instance on the checked layers, as (layer, box)."""
    master = inst.getMaster()
    pin_layers = set()
    boxes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                item = placed_box(inst, box)
                pin_layers.add(layer.getName())
                boxes.append((layer.getName(), item))
                cut = layer.getUpperLayer()
                above = cut.getUpperLayer() if cut is not None else None
                if above is not None and above.getName() in layers:
                    boxes.append((above.getName(), item))
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in pin_layers:
            continue
        boxes.append((layer.getName(), placed_box(inst, box)))
    return boxes


def row_table(block, skip):
    """Rows as (y, x0, site width, site count, occupied spans, row) with every placed cell but skip."""
    rows = []
    for row in block.getRows():
        x0, y0 = row.getOrigin()
        site = row.getSite()
        rows.append([y0, x0, site.getWidth(), row.getSiteCount(), [], row, y0 + site.getHeight()])
    for inst in block.getInsts():
        if inst.getName() in skip or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for row in rows:
            if box.yMin() < row[6] and row[0] < box.yMax():
                row[4].append((box.xMin(), box.xMax()))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        for row in rows:
            if box.yMin() < row[6] and row[0] < box.yMax():
                row[4].append((box.xMin(), box.xMax()))
    return [tuple(row[:6]) for row in rows]


def place_clear_of_clocks(block, names, shapes, limit_um=CLEAR_SEARCH_UM):
    """Move each new cell whose pins would touch a clock wire to the nearest free site that keeps clear.

    Returns (moved, stuck): moved as (name, from, to) in DBU, stuck as
    the names for which no such site lies within limit_um.
    """
    moved, stuck = [], []
    limit = int(limit_um * block.getDbUnitsPerMicron())
    for name in sorted(names):
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            continue
        layers = checked_layers(inst.getMaster())
        if clear_of(cell_boxes(inst, layers), shapes):
            continue
        start = inst.getLocation()
        orient = inst.getOrient()
        box = inst.getBBox()
        rows = row_table(block, {name})

        def is_clear(row, x):
            inst.setOrient(row[5].getOrient())
            inst.setLocation(x, row[0])
            return clear_of(cell_boxes(inst, layers), shapes)

        found = nearest_clear((box.xMin(), box.yMin()), rows, box.xMax() - box.xMin(), is_clear, limit)
        if found is None:
            inst.setOrient(orient)
            inst.setLocation(*start)
            stuck.append(name)
            continue
        row, x = found
        inst.setOrient(row[5].getOrient())
        inst.setLocation(x, row[0])
        inst.setPlacementStatus("PLACED")
        moved.append((name, tuple(start), (x, row[0])))
    return moved, stuck


def clock_shapes(block, names):
    """Metal of the named nets per layer, in bins of about 2 um."""
    shapes = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            continue
        for layer, boxes in clockhold.layer_boxes(net).items():
            shapes.setdefault(layer, []).extend(boxes)
    return ShapeIndex(shapes, 2 * block.getDbUnitsPerMicron())


def detailed_route(design, drc_report):
    """Run detailed_route and return (ok, its messages)."""
    design.evalTclString("utl::teeStringBegin")
    try:
        tcl(design, "detailed_route -output_drc {%s} -verbose 1" % drc_report)
        ok = True
    except StepError:
        ok = False
    return ok, design.evalTclString("utl::teeStringEnd")


def route_or_stop(design, block, drc_report, no_access, when="", rerouted=(), clocks=()):
    """Run detailed_route, or end the session with StepError when it stops.

    On a stop with DRT-1231 the pins, and the nets of retry_nets for them
    that this attempt did not reroute already, are written to the file
    no_access first, for the caller that starts the ECO again. A net
    rerouted already is left out, because a new attempt with the same
    inputs would stop on the same pin.
    """
    ok, text = detailed_route(design, drc_report)
    if ok:
        return
    pins = pins_without_access(text)
    if pins and no_access:
        done = set(rerouted)
        nets = [name for name in retry_nets(block, pins, clocks) if name not in done]

        # one pin on rerouted nets alone would stop the next attempt again
        if any(set(nets_of_pins(block, [pin])) <= done for pin in pins):
            nets = []
        with open(no_access, "w") as stream:
            json.dump({"pins": pins, "nets": nets}, stream, indent=1)
    message = route_failure(text)
    raise StepError(message.replace("detailed_route failed", "detailed_route failed " + when, 1) if when else message)


def reroute_window(design, block, names):
    """Destroy the wires of names inside an incremental global routing window."""
    tcl(design, "global_route -start_incremental")
    destroyed = [name for name in names if destroy_wire(block, name)]
    tcl(design, "global_route -end_incremental")
    return destroyed


def drc_count(path):
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        return sum(1 for line in stream if line.startswith("violation type"))


def main(job):
    timer = Timer()
    timer.start("reading %s" % job["db"])
    _, design = open_design(job["db"])
    block = design.getBlock()
    database = block.getDb()
    try:
        edit_list = load_edit_list(job["edits"])
    except ScanError as error:
        raise StepError(str(error))
    if edit_list.design != block.getName():
        raise StepError("edit list is for design %s, the database holds %s" % (edit_list.design, block.getName()))
    if routed_net_count(block) == 0:
        raise StepError("database %s holds no routed net; eco works on a routed database" % job["db"])

    # refuse an extracted database
    timer.start("checking the database for extraction data")
    marked = extracted_net(block)
    if marked is not None:
        raise StepError("database %s has been through extract_parasitics (net %s carries its RC data or "
                        "reordered wire), on which detailed_route breaks nets that the ECO never touched; "
                        "give eco the routed database written before extraction" % (job["db"], marked))

    # preconditions, before any change
    timer.start("checking %d edits" % len(edit_list.edits))
    failure = check_preconditions(edit_list, OdbView(block))
    if failure is not None:
        raise StepError(describe_failure(failure))
    missing = [name for name in job.get("reroute_nets", []) if block.findNet(name) is None]
    if missing:
        raise StepError("net %s of the reroute list does not exist" % missing[0])
    retried = list(job.get("retried_nets", []))

    # record every wire and the clock nets
    timer.start("recording wires and clock nets")
    clocks = clockhold.clock_nets(block)
    before = clockhold.signatures(block)
    progress("%d clock nets, %d signal nets with a wire" % (len(clocks), sum(1 for value in before.values()
                                                                              if value is not None)))

    # fill cells for every Vt flavor that the block will hold
    fills = fill_masters(lambda name: database.findMaster(name) is not None)
    masters = placed_masters(block)
    masters.update(edit["master"] for edit in edit_list.edits if edit["op"] == "add_cell")
    masters.update(edit["to_master"] for edit in edit_list.edits if edit["op"] == "swap_master")
    uncovered = flavors_without_fill(masters, fills)
    if uncovered:
        raise StepError("the database's libraries hold no fill cell of %s, which the block uses after the "
                        "edits; read that flavor's LEF into the database" % " or ".join(uncovered))
    progress("fill cells: %s" % " ".join(fills))

    # The -threads option of openroad does not reach the router in Python
    # mode, so the count is set here.
    tcl(design, "set_thread_count %d" % job.get("threads", 1))

    # open the incremental window
    timer.start("removing fill and opening incremental global routing")
    tcl(design, "remove_fillers")
    tcl(design, "set_routing_layers -signal %s -clock %s" % (SIGNAL_LAYERS, CLOCK_LAYERS))
    tcl(design, "set_global_routing_layer_adjustment %s %s" % (SIGNAL_LAYERS, LAYER_ADJUSTMENT))
    tcl(design, "global_route -start_incremental")

    # edits
    timer.start("applying %d edits" % len(edit_list.edits))
    touched, created = set(), set()
    for edit in edit_list.edits:
        apply_edit(block, edit, touched, created)
    edited_nets = set(touched)

    # check retried nets once the edits have made theirs
    missing = [name for name in retried if block.findNet(name) is None]
    if missing:
        raise StepError("net %s, retried after DRT-1231, does not exist" % missing[0])

    # legalize new cells with every other cell locked
    timer.start("legalizing %d new or changed cells" % len(created))
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in created and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    try:
        if created:
            tcl(design, "detailed_placement")
    finally:
        for inst in locked:
            inst.setPlacementStatus("PLACED")

    # move new cells off clock wires
    moved, stuck = [], []
    added = {edit["inst"] for edit in edit_list.edits if edit["op"] == "add_cell"} & created
    if added:
        timer.start("keeping %d new cells clear of clock wires" % len(added))
        shapes = clock_shapes(block, clocks - edited_nets)
        moved, stuck = place_clear_of_clocks(block, added, shapes)
        for name, start, end in moved:
            progress("moved %s from (%d, %d) to (%d, %d) to keep its pins off clock wires"
                     % (name, start[0], start[1], end[0], end[1]))
        for name in stuck:
            progress("warning: no free site within %.0f um keeps %s off clock wires; it stays where "
                     "detailed_placement put it" % (CLEAR_SEARCH_UM, name))
        if moved:
            tcl(design, "check_placement -verbose")
    for name in created:
        inst = block.findInst(name)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                touched.add(iterm.getNet().getName())
    if created and block.getGlobalConnects():
        tcl(design, "global_connect")

    # wires of touched and listed nets
    timer.start("destroying wires")
    reroute = sorted(touched | set(job.get("reroute_nets", [])) | set(retried))
    destroyed = sum(1 for name in reroute if destroy_wire(block, name))
    progress("%d nets touched by the edits, %d to reroute, %d wires destroyed"
             % (len(edited_nets), len(reroute), destroyed))

    timer.start("incremental global routing")
    tcl(design, "global_route -end_incremental")

    # The router rips up and moves clock nets beside the ones it routes.
    # Every clock net that no edit reroutes gets a FIXED first path, which
    # is all that the router reads of a wire's type, so it keeps the net.
    timer.start("fixing clock wires")
    held = clockhold.fix(block, clocks - set(reroute))
    progress("%d of %d clock nets fixed through detailed routing" % (len(held), len(clocks)))

    # An ECO route can stop with DRT-1231 on a pin of a net that it never
    # touched. A second detailed_route in the same session then reroutes
    # most of the block, so the stop ends this session: the pins' nets go
    # to the caller, which runs the whole ECO again in a new one with their
    # wires destroyed as well.
    drc_report = os.path.join(os.path.dirname(job["report"]), "work", "eco_drc.rpt")
    timer.start("detailed routing")
    if os.path.exists(drc_report):
        os.remove(drc_report)
    route_or_stop(design, block, drc_report, job.get("no_access"), rerouted=reroute, clocks=clocks)

    # Violations that the router leaves often sit on nets beside the touched
    # ones. Their wires are destroyed and routed again, except those of the
    # fixed clock nets, so the other net of such a violation moves.
    drc_retried = []
    fixed_names = {item.net.getName() for item in held}
    for attempt in range(1, DRC_ATTEMPTS + 1):
        if not drc_count(drc_report):
            break
        with open(drc_report) as stream:
            named = drc_nets(stream.read())
        nets = [name for name in named if block.findNet(name) is not None
                and not block.findNet(name).isSpecial() and name not in fixed_names]
        timer.start("routing again the %d signal nets of %d DRC violations (attempt %d of %d)"
                    % (len(nets), drc_count(drc_report), attempt, DRC_ATTEMPTS))
        destroyed_again = reroute_window(design, block, nets)
        if not destroyed_again:
            break
        drc_retried += destroyed_again
        route_or_stop(design, block, drc_report, job.get("no_access"), "while routing DRC nets again", reroute,
                      clocks)
        progress("%d DRC violations after routing %d nets again" % (drc_count(drc_report), len(destroyed_again)))

    timer.start("giving %d fixed clock nets back their own wires" % len(held))
    clockhold.unfix(held)

    # compare every wire with its state before the ECO
    timer.start("comparing wires")
    changed = changed_nets(before, clockhold.signatures(block))
    # A retried clock net is named by no edit, so the record lists it as changed without one.
    clock = clock_record(clocks, sorted(fixed_names), changed, touched | set(job.get("reroute_nets", [])))
    progress("%d nets changed their routing, %d of them clock nets (%d that no edit names)"
             % (len(changed), clock["changed_count"], len(clock["changed_unedited"])))

    timer.start("fill and global connections")
    tcl(design, "filler_placement {%s}" % " ".join(fills))
    if block.getGlobalConnects():
        tcl(design, "global_connect")
    else:
        progress("the database holds no global connection rules; supply pins left as they are")

    timer.start("writing %s" % job["out"])
    design.writeDb(job["out"])
    timer.stop()

    # report
    violations = drc_count(drc_report)
    lines = ["ECO report for %s" % block.getName(), ""]
    lines.append("Edits applied")
    for op in OPS:
        lines.append("  %-13s %6d" % (op, edit_list.count(op)))
    lines.append("")
    lines.append("Routing")
    lines.append("  nets touched           %6d" % len(edited_nets))
    lines.append("  nets rerouted          %6d" % len(reroute))
    lines.append("  nets from the list     %6d" % len(job.get("reroute_nets", [])))
    lines.append("  wires destroyed        %6d" % destroyed)
    lines.append("  nets retried (DRT-1231) %5d" % len(retried))
    lines.append("  nets retried (DRC)     %6d" % len(drc_retried))
    lines.append("  DRC violations         %6s" % ("unknown" if violations is None else violations))
    lines.append("  nets whose routing changed %2s%d" % ("", len(changed)))
    lines.append("")
    lines += clock_report_lines(clock)
    lines.append("")
    lines.append("New cells off clock wires")
    lines.append("  moved                  %6d" % len(moved))
    lines.append("  no clear site found    %6d" % len(stuck))
    for name in stuck:
        lines.append("    %s" % name)
    lines.append("")
    lines.append("Time per step (s)")
    for name, seconds in timer.steps:
        lines.append("  %-60s %8.1f" % (name, seconds))
    lines.append("")
    with open(job["report"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if violations is None:
        os.remove(job["out"])
        raise StepError("the router wrote no DRC report, so the DRC count is unknown")
    record = {
        "design": block.getName(),
        "drc_violations": violations,
        "clock": clock,
        "changed_nets": changed,
        "new_cells_moved": [{"inst": name, "from": list(start), "to": list(end)} for name, start, end in moved],
        "new_cells_on_clock_wires": stuck,
    }
    if job.get("record"):
        with open(job["record"], "w") as stream:
            json.dump(record, stream, indent=1)
    if job.get("summary"):
        with open(job["summary"], "w") as stream:
            json.dump({
                "edits": len(edit_list.edits),
                "ops": {op: edit_list.count(op) for op in OPS},
                "nets_touched": len(edited_nets),
                "nets_rerouted": len(reroute),
                "wires_destroyed": destroyed,
                "attempt": job.get("attempt", 1),
                "nets_retried": retried,
                "nets_retried_drc": drc_retried,
                "drc_violations": violations,
                "clock": clock,
                "clock_nets": sorted(clocks),
                "changed_nets": changed,
                "new_cells_moved": record["new_cells_moved"],
                "new_cells_on_clock_wires": stuck,
                "fill_masters": fills,
                "steps": [[name, seconds] for name, seconds in timer.steps],
            }, stream, indent=1)
    progress("rerouted %d nets, %d DRC violations" % (len(reroute) + len(drc_retried), violations))


if __name__ == "__main__":
    run_main(main)
