"""Hop slack prediction"""

import math
from dataclasses import dataclass
from typing import Optional

from . import kit
from .wiremodel import WireModel

RISE, FALL = 0, 1
TRANSITIONS = ("rise", "fall")
SIDES = ("early", "late")
SAME_BRANCH_UM = 1.0


@dataclass
class CellUse:
    """A cell on a predicted hop.

    An existing cell carries its measured delay and the load it was
    measured at, per corner: delay maps corner to {"early": [rise, fall],
    "late": [rise, fall]} by output transition. A new cell has neither and
    takes its master's fitted delay.
    """

    inst: Optional[str]
    master: str
    x_um: float
    y_um: float
    inverting: bool
    delay: Optional[dict] = None
    load: Optional[dict] = None
    purpose: str = "hold"


def percentile(values, fraction):
    """Nearest-rank percentile of a list."""
    if not values:
        return None
    ordered = sorted(values)
    rank = max(1, int(math.ceil(fraction * len(ordered))))
    return ordered[min(rank, len(ordered)) - 1]


def _node_transition(clock_transition, invert):
    index = TRANSITIONS.index(clock_transition)
    return 1 - index if invert else index


def _worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


class Predictor:
    """Hold and setup slack of any hop, from the timing snapshot.

    A hop is given by its driver (entity or port name), its load (entity or
    port name), the cells between them and the locations they sit at. Its
    driver keeps its routed scan branch unless replace_branch is set, in
    which case that branch gives way to the new one.
    """

    def __init__(self, snapshot):
        self.snapshot = snapshot
        self.corners = snapshot["corners"]
        self.period = snapshot["clock"]["period_ps"]
        self.entities = dict(snapshot["elements"])
        self.entities.update(snapshot["latches"])
        self.models = {corner: WireModel.from_dict(snapshot["wire_model"][corner]) for corner in self.corners}
        self.pin_caps = snapshot["pin_caps"]
        self.ports = {}
        self.routed_branch = {}
        self.kept_branch = set()
        self.requirements = {}
        self.routed = {}
        self.routed_stage = {}
        self.cell_by_inst = {cell["inst"]: cell for hop in snapshot["hops"] for cell in hop["cells"]}
        self.cell_routed_load = {}
        self._credit_cache = {}
        for hop in snapshot["hops"]:
            self._learn_hop(hop)
        self.cell_delays = self._cell_characteristics()
        for hop in snapshot["hops"]:
            self._learn_cell_loads(hop)
        self.stage_offsets = self._stage_offsets()
        for name, location in snapshot.get("ports", {}).items():
            if name in self.ports:
                self.ports[name]["location"] = (location["x_um"], location["y_um"])

    # snapshot facts

    def location(self, name):
        if name in self.entities:
            entity = self.entities[name]
            return (entity["x_um"], entity["y_um"])
        return self.ports[name]["location"]

    def is_port(self, name):
        return name not in self.entities

    def in_pin_cap(self, name, corner):
        """Input capacitance of an entity's scan input, 0 for a port."""
        if self.is_port(name):
            return 0.0
        entity = self.entities[name]
        pin = kit.SCAN_IN_PIN if entity["kind"] == "element" else kit.LATCH_DATA_PIN
        return self.pin_caps[corner].get("%s/%s" % (entity["master"], pin)) or 0.0

    def cell_in_cap(self, master, corner):
        return self.pin_caps[corner].get("%s/%s" % (master, kit.BUFFER_IN_PIN)) or 0.0

    def _learn_hop(self, hop):
        driver, load = hop["driver"], hop["load"]
        self.routed[(driver, load)] = hop
        self.routed_stage[load] = self.stage_of(driver, hop["cells"])
        first = hop["segments"][0][2]
        if hop["cells"]:
            first_master = hop["cells"][0]["master"]
        else:
            first_master = None
        self.routed_branch[driver] = (first, first_master, load, hop.get("branch_cap_ff") or {})
        # A first cell with functional loads is never removed, so a new hop adds its branch to the net.
        if hop["cells"] and not hop["cells"][0].get("scan_only", True):
            self.kept_branch.add(driver)
        if hop["driver_kind"] == "port":
            self.ports[driver] = {"location": None, "arrival": {}}
        if hop["load_kind"] == "port":
            self.ports.setdefault(load, {"location": None, "arrival": {}})
        for corner in self.corners:
            timing = hop["timing"][corner]
            if hop["driver_kind"] == "port":
                self.ports[driver]["arrival"][corner] = timing["driver_arrival"]
            self.requirements[load] = self.requirements.get(load, {})
            self.requirements[load][corner] = self._requirement(hop, corner)

    def edge_time(self, name, role, corner):
        """Time of the source clock edge that the entity launches (role 'launch') or captures on."""
        if self.is_port(name):
            return 0.0
        entity = self.entities[name]
        nodes = entity["corners"][corner]["clock_path"]
        source = nodes[0]
        index = _node_transition(entity[role], source[1])
        return source[2 + index]

    def clock_arrival(self, name, role, side, corner):
        entity = self.entities[name]
        node = entity["corners"][corner]["clock_path"][-1]
        index = TRANSITIONS.index(entity[role])
        return node[(2 if side == "early" else 4) + index]

    def credit(self, driver, load, corner):
        """Clock reconvergence credit of a pair: late less early arrival at the last shared node.

        Where launch and capture meet the node on opposite transitions, the
        smaller of the two differences is taken.
        """
        if self.is_port(driver) or self.is_port(load):
            return 0.0
        key = (driver, load, corner)
        if key in self._credit_cache:
            return self._credit_cache[key]
        first = self.entities[driver]
        second = self.entities[load]
        a_nodes = first["corners"][corner]["clock_path"]
        b_nodes = second["corners"][corner]["clock_path"]
        shared = -1
        for index in range(min(len(a_nodes), len(b_nodes))):
            if a_nodes[index][0] != b_nodes[index][0]:
                break
            shared = index
        value = 0.0
        if shared >= 0:
            node_a, node_b = a_nodes[shared], b_nodes[shared]
            t_a = _node_transition(first["launch"], node_a[1])
            t_b = _node_transition(second["capture"], node_b[1])
            spread_a = node_a[4 + t_a] - node_a[2 + t_a]
            spread_b = node_a[4 + t_b] - node_a[2 + t_b]
            value = max(0.0, min(spread_a, spread_b))
        self._credit_cache[key] = value
        return value

    def cycles(self, driver, load, corner):
        """Capture edge offsets, in periods, for the hold and the setup check."""
        launch = self.edge_time(driver, "launch", corner)
        capture = self.edge_time(load, "capture", corner)
        hold = 0 if capture <= launch + 1e-6 else -1
        setup = 1 if capture <= launch + 1e-6 else 0
        return hold, setup

    def stage_of(self, driver, cells):
        """Master that drives the load pin, which sets the slew there."""
        if cells:
            return cells[-1].master if hasattr(cells[-1], "master") else cells[-1]["master"]
        if self.is_port(driver):
            return "port"
        return self.entities[driver]["master"]

    def _stage_offsets(self):
        """Median requirement per load master and last stage, less that of the load's direct drive.

        The library hold and setup time follow the slew at the load pin, so
        a load that is now driven by another kind of stage gets the
        difference between the two medians. Groups of fewer than two hops
        give no offset.
        """
        groups = {}
        for hop in self.snapshot["hops"]:
            if hop["load_kind"] == "port":
                continue
            master = self.entities[hop["load"]]["master"]
            stage = self.stage_of(hop["driver"], hop["cells"])
            groups.setdefault((master, stage), []).append(self.requirements[hop["load"]])
        medians = {}
        for key, entries in groups.items():
            if len(entries) < 2:
                continue
            medians[key] = {}
            for corner in self.corners:
                medians[key][corner] = {}
                for kind in ("hold", "setup"):
                    medians[key][corner][kind] = [
                        percentile([e[corner][kind][index] for e in entries if e[corner][kind][index] is not None], 0.5)
                        for index in (RISE, FALL)]
        return medians

    def requirement(self, load, stage, corner, kind):
        """Requirement of a load when driven by the given stage."""
        base = self.requirements[load][corner][kind]
        if self.is_port(load):
            return base
        routed = self.routed_stage.get(load)
        master = self.entities[load]["master"]
        if routed is None or routed == stage:
            return base
        old = self.stage_offsets.get((master, routed))
        new = self.stage_offsets.get((master, stage))
        if not old or not new:
            return base
        result = []
        for index in (RISE, FALL):
            a, b = old[corner][kind][index], new[corner][kind][index]
            value = base[index]
            result.append(value - a + b if value is not None and a is not None and b is not None else value)
        return result

    def _requirement(self, hop, corner):
        """Hold and setup requirement of the load, freed of the routed driver's clock.

        For an entity load it is the library time with the uncertainty, per
        transition at the load pin; for a port it is the absolute required
        time.
        """
        timing = hop["timing"][corner]
        arrival = timing["load_arrival"]
        hold_required = [a - s if a is not None and s is not None else None
                         for a, s in zip(arrival["early"], timing["hold_slack"])]
        setup_required = [a + s if a is not None and s is not None else None
                          for a, s in zip(arrival["late"], timing["setup_slack"])]
        load = hop["load"]
        if hop["load_kind"] == "port":
            return {"hold": hold_required, "setup": setup_required}
        driver = hop["driver"]
        hold_cycle, setup_cycle = self.cycles(driver, load, corner)
        credit = self.credit(driver, load, corner)
        late = self.clock_arrival(load, "capture", "late", corner)
        early = self.clock_arrival(load, "capture", "early", corner)
        hold = [r - late - hold_cycle * self.period + credit if r is not None else None for r in hold_required]
        setup = [early + setup_cycle * self.period + credit - r if r is not None else None for r in setup_required]
        return {"hold": hold, "setup": setup}

    # cells

    def _cell_characteristics(self):
        """Delay against output load per master, corner, side and transition.

        The fit runs over the cells of the routed hops and the trial cells.
        A master with fewer than three load values gets the slope of all
        masters together.
        """
        samples = {}
        for hop in self.snapshot["hops"]:
            for cell in hop["cells"]:
                samples.setdefault(cell["master"], []).append((cell["delay"], cell.get("load_ff") or {}))
        for trial in self.snapshot.get("trials", []):
            if trial.get("cell"):
                delay = {corner: trial["timing"][corner].get("cell_delay") for corner in self.corners}
                load = {corner: trial["timing"][corner].get("cell_load_ff") for corner in self.corners}
                samples.setdefault(trial["cell"], []).append((delay, load))
        fits = {}
        pooled = {}
        for master, entries in samples.items():
            fits[master] = {}
            for corner in self.corners:
                fits[master][corner] = {}
                for side in SIDES:
                    fits[master][corner][side] = []
                    for transition in (RISE, FALL):
                        points = []
                        for delay, load in entries:
                            if not delay or not delay.get(corner):
                                continue
                            value = delay[corner][side][transition]
                            cap = load.get(corner)
                            if value is not None and cap is not None:
                                points.append((cap, value))
                        fits[master][corner][side].append(points)
                        if len(points) >= 2:
                            pooled.setdefault((corner, side, transition), []).append(points)
        common = {}
        for key, groups in pooled.items():
            numerator = denominator = 0.0
            for points in groups:
                mean_x = sum(x for x, _ in points) / len(points)
                mean_y = sum(y for _, y in points) / len(points)
                numerator += sum((x - mean_x) * (y - mean_y) for x, y in points)
                denominator += sum((x - mean_x) ** 2 for x, _ in points)
            common[key] = max(numerator / denominator, 0.0) if denominator > 1e-9 else 0.0
        result = {}
        for master, corners in fits.items():
            result[master] = {}
            for corner, sides in corners.items():
                result[master][corner] = {}
                for side, columns in sides.items():
                    lines = []
                    for transition, points in enumerate(columns):
                        if not points:
                            lines.append(None)
                            continue
                        from .wiremodel import fit_line
                        offset, slope = fit_line(points)
                        if len({round(x, 3) for x, _ in points}) < 3:
                            slope = common.get((corner, side, transition), 0.0)
                            mean_x = sum(x for x, _ in points) / len(points)
                            offset = percentile([y for _, y in points], 0.5) - slope * mean_x
                        # shift the line to the fast edge of the samples for early and the slow edge
                        # for late, because the input slew that the fit leaves out spreads them
                        residuals = [y - offset - slope * x for x, y in points]
                        offset += percentile(residuals, 0.1 if side == "early" else 0.9)
                        lines.append((offset, slope))
                    result[master][corner][side] = lines
        return result

    def cell_delay(self, master, corner, side, load=None):
        """Delay of a master at a load, min over transitions for early and max for late.

        Without a load, the master drives a copy of itself over 1 um.
        """
        if load is None:
            load = self.cell_in_cap(master, corner) + self.models[corner].cap(1.0)
        values = [value for value in self.cell_delay_pair(master, corner, side, load) if value is not None]
        if not values:
            return None
        return min(values) if side == "early" else max(values)

    def cell_delay_pair(self, master, corner, side, load):
        known = self.cell_delays.get(master)
        if not known or not known.get(corner):
            return [None, None]
        return [offset + slope * load if line else None
                for line in known[corner][side] for offset, slope in [line or (0.0, 0.0)]]

    def _learn_cell_loads(self, hop):
        """Modelled load of each routed cell where it sits, the base for moving its measured delay."""
        for index, cell in enumerate(hop["cells"]):
            if index + 1 < len(hop["cells"]):
                following = hop["cells"][index + 1]["master"]
            else:
                following = None
            distance = hop["segments"][index + 1][2]
            self.cell_routed_load[cell["inst"]] = {
                corner: self.models[corner].cap(distance) + (
                    self.cell_in_cap(following, corner) if following else self.in_pin_cap(hop["load"], corner))
                for corner in self.corners}

    def stage_delay(self, cell, corner, side, load):
        """Delay of a cell on a hop at its modelled load, per output transition.

        An existing cell keeps its measured delay, moved along its master's
        fitted slope by the change of its modelled load.
        """
        base = self.cell_routed_load.get(cell.inst, {}).get(corner) if cell.inst else None
        if cell.delay and cell.delay.get(corner) and base is not None:
            measured = cell.delay[corner][side]
            known = self.cell_delays.get(cell.master, {}).get(corner, {}).get(side) or [None, None]
            result = []
            for index in (RISE, FALL):
                value = measured[index]
                slope = known[index][1] if known[index] else 0.0
                result.append(value + slope * (load - base) if value is not None else None)
            return result
        return self.cell_delay_pair(cell.master, corner, side, load)

    def new_cell(self, master, x_um, y_um):
        if master not in self.cell_delays:
            return None
        return CellUse(None, master, x_um, y_um, kit.is_inverter(master))

    def existing_cell(self, record):
        return CellUse(record["inst"], record["master"], record["x_um"], record["y_um"], record["inverting"],
                       record["delay"], record.get("load_ff"))

    # loads

    def branch_cap(self, distance, first_master, load, corner):
        """Capacitance that a scan branch puts on its driver."""
        pin = self.cell_in_cap(first_master, corner) if first_master else self.in_pin_cap(load, corner)
        return self.models[corner].cap(distance) + pin

    def routed_branch_cap(self, driver, corner):
        """The routed scan branch's capacitance, extracted where the snapshot has it."""
        if driver not in self.routed_branch:
            return 0.0
        distance, first_master, load, extracted = self.routed_branch[driver]
        if extracted.get(corner) is not None:
            return extracted[corner]
        return self.branch_cap(distance, first_master, load, corner)

    def load_delta(self, driver, load, first_master, distance, corner):
        """Change of the driver's load when its scan branch goes to this load, through this first cell."""
        # The routed branch stands only where its first segment does: another
        # cell of the same master, placed elsewhere, moves the wire too.
        routed = self.routed_branch.get(driver)
        same_wire = routed and routed[2] == load and abs(routed[0] - distance) <= SAME_BRANCH_UM
        if same_wire and routed[1] == first_master:
            return 0.0
        # A first cell swapped to another Vt keeps its footprint and its wire, so
        # only its pin changes. Pricing it as a new branch would charge the
        # wire model's error against the extracted cap.
        if same_wire and routed[1] and first_master and kit.base_name(routed[1]) == kit.base_name(first_master):
            return self.cell_in_cap(first_master, corner) - self.cell_in_cap(routed[1], corner)
        if driver in self.kept_branch:
            return self.branch_cap(distance, first_master, load, corner)
        return self.branch_cap(distance, first_master, load, corner) - self.routed_branch_cap(driver, corner)

    def load_deltas(self, driver, load, first_master, distance):
        """load_delta at every corner."""
        return {corner: self.load_delta(driver, load, first_master, distance, corner) for corner in self.corners}

    # prediction

    def points(self, driver, load, cells):
        locations = [self.location(driver)]
        locations += [(cell.x_um, cell.y_um) for cell in cells]
        locations.append(self.location(load))
        return locations

    def distances(self, driver, load, cells):
        points = self.points(driver, load, cells)
        return [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]

    def launch(self, driver, side, corner, load_delta):
        """Arrival at the driver's output per transition."""
        if self.is_port(driver):
            return list(self.ports[driver]["arrival"][corner][side])
        entity = self.entities[driver]
        data = entity["corners"][corner]
        clock = self.clock_arrival(driver, "launch", side, corner)
        result = []
        key = side if load_delta >= 0.0 else side + "_down"
        for index in (RISE, FALL):
            ckq = data["ckq"][side][index] if data["ckq"] else None
            slope = (data["slope"] or {}).get(key, [None, None])[index]
            if ckq is None:
                result.append(None)
                continue
            result.append(clock + ckq + (slope or 0.0) * load_delta)
        return result

    def hop(self, driver, load, cells=(), corner=None, replace_branch=True, distances=None):
        """Predicted (hold slack, setup slack) of a hop at one corner, worst transition."""
        cells = list(cells)
        if distances is None:
            distances = self.distances(driver, load, cells)
        model = self.models[corner]
        first_master = cells[0].master if cells else None
        if replace_branch:
            delta = self.load_delta(driver, load, first_master, distances[0], corner)
        else:
            delta = self.branch_cap(distances[0], first_master, load, corner)

        slacks = {}
        for side in SIDES:
            arrival = self.launch(driver, side, corner, delta)
            for index, cell in enumerate(cells):
                wire = model.delay(distances[index], side)
                arrival = [value + wire if value is not None else None for value in arrival]
                if index + 1 < len(cells):
                    next_pin = self.cell_in_cap(cells[index + 1].master, corner)
                else:
                    next_pin = self.in_pin_cap(load, corner)
                delay = self.stage_delay(cell, corner, side, model.cap(distances[index + 1]) + next_pin)
                shifted = []
                for out in (RISE, FALL):
                    source = arrival[1 - out] if cell.inverting else arrival[out]
                    shifted.append(source + delay[out] if source is not None and delay[out] is not None else None)
                arrival = shifted
            wire = model.delay(distances[-1], side)
            arrival = [value + wire if value is not None else None for value in arrival]
            slacks[side] = self._check(driver, load, arrival, side, corner, self.stage_of(driver, cells))
        return slacks["early"], slacks["late"]

    def _check(self, driver, load, arrival, side, corner, stage):
        required = {"hold": self.requirement(load, stage, corner, "hold"),
                    "setup": self.requirement(load, stage, corner, "setup")}
        results = []
        if self.is_port(load):
            for index in (RISE, FALL):
                a = arrival[index]
                if side == "early":
                    r = required["hold"][index]
                    results.append(a - r if a is not None and r is not None else None)
                else:
                    r = required["setup"][index]
                    results.append(r - a if a is not None and r is not None else None)
            return _worst(results)
        hold_cycle, setup_cycle = self.cycles(driver, load, corner)
        credit = self.credit(driver, load, corner)
        for index in (RISE, FALL):
            a = arrival[index]
            if side == "early":
                requirement = required["hold"][index]
                late = self.clock_arrival(load, "capture", "late", corner)
                if a is None or requirement is None:
                    results.append(None)
                    continue
                results.append(a - (late + hold_cycle * self.period + requirement) + credit)
            else:
                requirement = required["setup"][index]
                early = self.clock_arrival(load, "capture", "early", corner)
                if a is None or requirement is None:
                    results.append(None)
                    continue
                results.append(early + setup_cycle * self.period - requirement + credit - a)
        return _worst(results)

    def slacks(self, driver, load, cells=(), replace_branch=True):
        """{corner: (hold, setup)} of a hop."""
        cells = list(cells)
        distances = self.distances(driver, load, cells)
        return {corner: self.hop(driver, load, cells, corner, replace_branch, distances) for corner in self.corners}


# prediction error

def _midpoint(a, b):
    return ((a[0] + b[0]) / 2.0, (a[1] + b[1]) / 2.0)


def error_samples(predictor):
    """Predicted less timed slack on the routed hops and the trial connections.

    Returns {corner: {"routed": {"hold": [...], "setup": [...]}, "trial": {...}}}.
    """
    result = {corner: {"routed": {"hold": [], "setup": []}, "trial": {"hold": [], "setup": []}}
              for corner in predictor.corners}
    for hop in predictor.snapshot["hops"]:
        cells = [predictor.existing_cell(cell) for cell in hop["cells"]]
        predicted = predictor.slacks(hop["driver"], hop["load"], cells)
        for corner in predictor.corners:
            timing = hop["timing"][corner]
            for index, kind in ((0, "hold"), (1, "setup")):
                actual = _worst(timing["%s_slack" % kind])
                value = predicted[corner][index]
                if actual is not None and value is not None:
                    result[corner]["routed"][kind].append(value - actual)
    for trial in predictor.snapshot.get("trials", []):
        driver, load = trial.get("driver"), trial.get("load_inst")
        if driver is None or load is None:
            continue
        cells = []
        if trial.get("cell"):
            x, y = _midpoint(predictor.location(driver), predictor.location(load))
            cell = predictor.new_cell(trial["cell"], x, y)
            if cell is None:
                continue
            cells.append(cell)
        predicted = predictor.slacks(driver, load, cells, replace_branch=False)
        for corner in predictor.corners:
            timed = (trial["timing"][corner] or {}).get("load")
            if not timed:
                continue
            for index, kind in ((0, "hold"), (1, "setup")):
                actual = _worst(timed["%s_slack" % kind])
                value = predicted[corner][index]
                if actual is not None and value is not None:
                    result[corner]["trial"][kind].append(value - actual)
    return result


def hold_margin(samples, floor_ps):
    """The larger of the floor and the 99th percentile of hold predicted too high, over both corners."""
    tail = 0.0
    for corner in samples.values():
        values = corner["routed"]["hold"] + corner["trial"]["hold"]
        value = percentile(values, 0.99)
        if value is not None:
            tail = max(tail, value)
    return max(floor_ps, tail)
