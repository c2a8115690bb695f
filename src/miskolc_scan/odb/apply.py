"""Edit list applier"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

import odb  # noqa: E402

from miskolc_scan.edits import check_preconditions, describe_failure, load_edit_list  # noqa: E402
from miskolc_scan.odb.common import StepError, open_design, progress, run_main, tcl  # noqa: E402

SUPPLY = ("POWER", "GROUND")


class OdbView:
    """Netlist view of a database block for the precondition check."""

    def __init__(self, block):
        self.block = block
        self.database = block.getDb()
        self._pins = {}

    def master_of(self, inst):
        found = self.block.findInst(inst)
        return found.getMaster().getName() if found is not None else None

    def pin_net(self, inst, pin):
        found = self.block.findInst(inst)
        if found is None:
            return None
        iterm = found.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        return iterm.getNet().getName()

    def master_pins(self, master):
        if master not in self._pins:
            found = self.database.findMaster(master)
            self._pins[master] = None if found is None else sorted(
                mterm.getName() for mterm in found.getMTerms() if mterm.getSigType() not in SUPPLY)
        return self._pins[master]

    def net_exists(self, net):
        return self.block.findNet(net) is not None

    def connection_count(self, net):
        found = self.block.findNet(net)
        if found is None:
            return 0
        iterms = [i for i in found.getITerms() if i.getMTerm().getSigType() not in SUPPLY]
        return len(iterms) + len(found.getBTerms())

    def port_exists(self, port):
        return self.block.findBTerm(port) is not None

    def port_net(self, port):
        found = self.block.findBTerm(port)
        if found is None or found.getNet() is None:
            return None
        return found.getNet().getName()


class Untouched:
    """Lift dont-touch from an instance and its nets while one edit runs.

    The applier edits dont-touch scan elements (their SI and SE pins) on
    purpose, and odb refuses any change to a dont-touch object.
    """

    def __init__(self, *objects):
        self.objects = [item for item in objects if item is not None and item.isDoNotTouch()]

    def __enter__(self):
        for item in self.objects:
            item.setDoNotTouch(False)

    def __exit__(self, *exc):
        for item in self.objects:
            item.setDoNotTouch(True)


def _need(value, what):
    if value is None:
        raise StepError("%s vanished during the edits" % what)
    return value


def row_at(block, x, y):
    """Row whose site grid holds the origin (x, y), or None."""
    for row in block.getRows():
        origin = row.getOrigin()
        width = row.getSite().getWidth()
        if origin[1] == y and origin[0] <= x < origin[0] + row.getSiteCount() * width \
                and (x - origin[0]) % width == 0:
            return row
    return None


def apply_edit(block, edit, touched, created):
    database = block.getDb()
    dbu = block.getDbUnitsPerMicron()
    op = edit["op"]
    if op == "create_net":
        odb.dbNet_create(block, edit["net"])
    elif op == "remove_net":
        odb.dbNet_destroy(_need(block.findNet(edit["net"]), "net %s" % edit["net"]))
    elif op == "connect":
        inst = _need(block.findInst(edit["inst"]), "instance %s" % edit["inst"])
        iterm = inst.findITerm(edit["pin"])
        old = iterm.getNet()
        new = block.findNet(edit["to_net"]) if edit["to_net"] is not None else None
        with Untouched(inst, old, new):
            if old is not None:
                iterm.disconnect()
                touched.add(old.getName())
            if new is not None:
                iterm.connect(new)
                touched.add(new.getName())
    elif op == "connect_port":
        bterm = _need(block.findBTerm(edit["port"]), "port %s" % edit["port"])
        old = bterm.getNet()
        new = block.findNet(edit["to_net"]) if edit["to_net"] is not None else None
        with Untouched(old, new):
            if old is not None:
                bterm.disconnect()
                touched.add(old.getName())
            if new is not None:
                bterm.connect(new)
                touched.add(new.getName())
    elif op == "add_cell":
        master = database.findMaster(edit["master"])
        inst = odb.dbInst_create(block, master, edit["inst"])
        x = int(round(edit["x_um"] * dbu - master.getWidth() / 2.0))
        y = int(round(edit["y_um"] * dbu - master.getHeight() / 2.0))
        row = row_at(block, x, y)
        if row is not None:
            inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        created.add(edit["inst"])
    elif op == "defer_clock":
        inst = _need(block.findInst(edit["inst"]), "instance %s" % edit["inst"])
        odb.dbStringProperty_create(inst, "lockup_clock:%s" % edit["pin"], edit["launch"])
    elif op == "remove_cell":
        inst = _need(block.findInst(edit["inst"]), "instance %s" % edit["inst"])
        with Untouched(inst):
            odb.dbInst_destroy(inst)
        created.discard(edit["inst"])
    elif op == "swap_master":
        inst = _need(block.findInst(edit["inst"]), "instance %s" % edit["inst"])
        master = database.findMaster(edit["to_master"])
        with Untouched(inst):
            if not inst.swapMaster(master):
                raise StepError("swap of %s to %s was refused by the database" % (edit["inst"], edit["to_master"]))
        created.add(edit["inst"])
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in SUPPLY:
                touched.add(iterm.getNet().getName())
    else:
        raise StepError("unknown op %s" % op)


def apply_edit_list(block, edit_list):
    """Check every precondition, then apply the edits in order.

    Returns (touched net names, new or changed instance names). When a
    precondition fails nothing is changed.
    """
    if edit_list.design != block.getName():
        raise StepError("edit list is for design %s, the database holds %s" % (edit_list.design, block.getName()))
    failure = check_preconditions(edit_list, OdbView(block))
    if failure is not None:
        raise StepError(describe_failure(failure))
    touched, created = set(), set()
    for edit in edit_list.edits:
        apply_edit(block, edit, touched, created)
    return touched, created


def main(job):
    from miskolc_scan.errors import ScanError

    progress("reading %s" % job["db"])
    _, design = open_design(job["db"])
    block = design.getBlock()
    try:
        edit_list = load_edit_list(job["edits"])
    except ScanError as error:
        raise StepError(str(error))
    progress("checking %d edits" % len(edit_list.edits))
    touched, created = apply_edit_list(block, edit_list)
    progress("applied %d edits, %d nets touched, %d cells new or changed" % (
        len(edit_list.edits), len(touched), len(created)))

    # A legal placement must stay legal, so OpenROAD's own check runs on it
    # before anything is written.
    if job.get("check_placement"):
        tcl(design, "check_placement -verbose -report_file_name {%s}" % job["check_placement"])
        progress("check_placement found no violation after the edits")

    # supply pins of new cells
    if created:
        if block.getGlobalConnects():
            tcl(design, "global_connect")
        else:
            progress("the database holds no global connection rules, so the supply pins of "
                     "%d new cells are left to the flow" % len(created))
    design.writeDb(job["out"])
    progress("wrote %s" % job["out"])


if __name__ == "__main__":
    run_main(main)
