"""Isolating buffers for guard misses"""

from dataclasses import dataclass

from . import kit

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
# the buffer sits at the driver's output, so its input wire is taken as 1 um
INPUT_WIRE_UM = 1.0


@dataclass
class Isolation:
    driver: str
    hop: dict
    master: str
    inst: str
    net: str
    x_um: float
    y_um: float
    first_pin: str
    driver_net: str
    deltas: dict
    after: dict
    setup_after: float


def missed_figures(guard, driver):
    """(corner, check, slack, floor) of every figure of the driver below the guard's rule."""
    result = []
    for corner in CORNERS:
        figures = guard.figures(driver, corner) or {}
        first = ((guard.first.get(driver) or {}).get("corners") or {}).get(corner) or {}
        for check in CHECKS:
            now, before = figures.get(check + "_ps"), first.get(check + "_ps")
            if now is None or before is None:
                continue
            floor = min(before, guard.margin)
            if now < floor - 0.01:
                result.append((corner, check, now, floor))
    return result


def _miss(driver, missed, fix, reason):
    corner, check, slack, floor = min(missed, key=lambda item: item[2] - item[3])
    return {"driver": driver, "corner": corner, "check": check, "slack_ps": round(slack, 2),
            "floor_ps": round(floor, 2), "fix": fix, "reason": reason}


def plan_isolation(snapshot, predictor, guard, settings, used, loop):
    """An isolating buffer at every driver below the guard's rule where it raises the missed slack.

    The buffer takes the scan branch off the driver's net, so the driver
    keeps its functional loads and sees one buffer pin instead of the
    branch. It helps a setup miss and costs hold, so it is placed only
    where the guard accepts the lower load and the hop keeps its shift
    setup margin. Returns the isolations and one record per guard miss.
    """
    hops = {hop["driver"]: hop for hop in snapshot["hops"]}
    master = kit.ISOLATION_BUFFER
    known = master in predictor.cell_delays
    isolations, misses = [], []
    counter = 0
    for driver in guard.lost():
        missed = missed_figures(guard, driver)
        if not missed:
            continue
        hop = hops.get(driver)
        entity = predictor.entities.get(driver)
        if hop is None or entity is None:
            misses.append(_miss(driver, missed, None, "%s is a cell on a scan hop, and no isolating buffer is "
                                                      "placed behind a cell" % driver))
            continue
        if hop["cells"] and not hop["cells"][0].get("scan_only", True):
            misses.append(_miss(driver, missed, None, "the scan branch of %s starts at %s, a cell with functional "
                                                      "loads, which an isolating buffer would slow"
                                % (driver, hop["cells"][0]["inst"])))
            continue
        if entity.get("dont_touch") or any(cell.get("dont_touch") for cell in hop["cells"]):
            misses.append(_miss(driver, missed, None, "the hop of %s touches a dont-touch cell" % driver))
            continue
        if not known:
            misses.append(_miss(driver, missed, None, "the isolating buffer %s has no known delay in the snapshot"
                                % master))
            continue

        # price the driver's lower load and the hop's shift timing through the buffer
        deltas = {corner: predictor.cell_in_cap(master, corner) + predictor.models[corner].cap(INPUT_WIRE_UM)
                  - predictor.routed_branch_cap(driver, corner) for corner in CORNERS}
        # The buffer is a fix whose result is judged, so its gain is taken as measured.
        verdict = guard.check(driver, deltas, gains=True)
        after = guard.slacks(driver, deltas, gains=True)
        raised = all(after[corner][check] is not None and after[corner][check] > slack + 1e-6
                     for corner, check, slack, _ in missed)
        x_um, y_um = predictor.location(driver)
        cells = [predictor.new_cell(master, x_um, y_um)] + [predictor.existing_cell(cell) for cell in hop["cells"]]
        slacks = predictor.slacks(driver, hop["load"], cells)
        setup = slacks["slow"][1]
        if not raised:
            misses.append(_miss(driver, missed, None, "an isolating buffer lowers the load of %s, which would not "
                                                      "raise the missed slack, and no order-keeping fix adds load"
                                % driver))
            continue
        if not verdict.ok:
            misses.append(_miss(driver, missed, None, "an isolating buffer: %s" % verdict.text()))
            continue
        if setup is None or setup < settings.setup_margin_ps:
            misses.append(_miss(driver, missed, None, "an isolating buffer would leave %s ps of shift setup on hop "
                                "%s -> %s, below the %.1f ps margin"
                                % ("no" if setup is None else "%.1f" % setup, driver, hop["load"],
                                   settings.setup_margin_ps)))
            continue
        while True:
            inst = "miskolc_repair%d_iso_%d" % (loop, counter)
            counter += 1
            if inst not in used and inst + "_y" not in used:
                break
        used.update((inst, inst + "_y"))
        first_pin = "%s/%s" % (hop["cells"][0]["inst"], kit.BUFFER_IN_PIN) if hop["cells"] else hop["load_pin"]
        isolations.append(Isolation(driver, hop, master, inst, inst + "_y", x_um, y_um, first_pin,
                                    hop["driver_net"], deltas, after, setup))
        misses.append(_miss(driver, missed, inst, "isolating buffer %s takes the scan branch off the net "
                                                  "(%s)" % (inst, ", ".join("%+.2f fF at %s" % (deltas[c], c)
                                                                             for c in CORNERS))))
    return isolations, misses
