"""Timing snapshot"""

import json
import os
import random
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from typing import List, Optional

from . import electrical, kit, wiremodel
from .errors import ScanError
from .guard import sensitivity_records, trial_drivers
from .netlist import PORT
from .trees import nearest_macro, trace_clock

CORNERS = ("slow", "fast")
FORMAT = "miskolc-scan-snapshot"
VERSION = 1
RISE, FALL = 0, 1
TRANSITIONS = ("rise", "fall")


class Refusal(ScanError):
    """Bad input found before any decision; nothing is written."""


def _passing(master):
    return kit.is_buffer(master) or kit.is_inverter(master)


@dataclass
class Entity:
    """A scan element or a lockup latch, as a hop end."""

    name: str
    kind: str
    master: str
    edge: Optional[str]
    tree: Optional[str]
    x_um: float
    y_um: float
    dont_touch: bool
    macro_adjacent: Optional[str]
    launch: str
    capture: str

    @property
    def clock_pin(self):
        return "%s/%s" % (self.name, kit.CLOCK_PIN)

    @property
    def out_pin(self):
        return "%s/%s" % (self.name, kit.SCAN_OUT_PIN if self.kind == "element" else kit.LATCH_OUT_PIN)

    @property
    def in_pin(self):
        return "%s/%s" % (self.name, kit.SCAN_IN_PIN if self.kind == "element" else kit.LATCH_DATA_PIN)

    @property
    def partition(self):
        return (self.tree, self.edge)


@dataclass
class Cell:
    inst: str
    master: str
    in_net: str
    out_net: str
    x_um: float
    y_um: float
    inverting: bool
    scan_only: bool
    port_buffer: bool
    dont_touch: bool

    @property
    def in_pin(self):
        return "%s/%s" % (self.inst, kit.BUFFER_IN_PIN)

    @property
    def out_pin(self):
        return "%s/%s" % (self.inst, kit.BUFFER_OUT_PIN)

    @property
    def removable(self):
        return self.scan_only and kit.is_buffer(self.master) and not self.port_buffer and not self.dont_touch


@dataclass
class End:
    """Driver or load of a hop: an entity, or a port."""

    kind: str
    name: str

    @property
    def is_port(self):
        return self.kind == "port"


@dataclass
class RoutedHop:
    chain: str
    piece: str
    driver: End
    load: End
    driver_pin: str
    load_pin: str
    driver_net: str
    load_net: str
    cells: List[Cell] = field(default_factory=list)
    segments: list = field(default_factory=list)

    @property
    def key(self):
        return (self.driver.name, self.load.name)

    @property
    def distance_um(self):
        return sum(segment[2] for segment in self.segments)

    @property
    def nets(self):
        return [self.driver_net] + [cell.out_net for cell in self.cells]


@dataclass
class PieceView:
    name: str
    chain: str
    partition: str
    maxbits: Optional[int]
    start: End
    stop: End
    groups: list
    hops: List[RoutedHop] = field(default_factory=list)

    @property
    def order(self):
        return [member for group in self.groups for member in group.members]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class ScanView:
    """SCANDEF chains traced in the routed netlist.

    Raises ScanError, naming the first case, where the database does not
    match the SCANDEF.
    """

    def __init__(self, netlist, chains, chain_spec, settings):
        self.netlist = netlist
        self.chains = chains
        self.chain_spec = chain_spec
        self.entities = {}
        self.pieces = []
        self.scan_out_ports = {chain.scan_out for chain in chains}
        self._scan_only = {}
        self.latch_names = {b.inst for chain in chains for b in chain.boundaries if b.kind == "latch"}
        self._collect_entities(settings)
        for chain in chains:
            self._trace_chain(chain)

    # entities

    def _instance(self, name, what):
        instance = self.netlist.instances.get(name)
        if instance is None:
            raise Refusal("the database does not match the SCANDEF: %s %s is not in the database" % (what, name))
        return instance

    def _collect_entities(self, settings):
        macros = self.netlist.macros
        for chain in self.chains:
            for piece in chain.pieces:
                for member in piece.order:
                    self._add_element(member, piece.name, macros, settings)
            for boundary in chain.boundaries:
                if boundary.kind == "junction":
                    self._add_element(boundary.element, chain.name, macros, settings)
                else:
                    self._add_latch(boundary.inst)
        for chain in self.chains:
            for piece in chain.pieces:
                for member in piece.order:
                    entity = self.entities[member]
                    name = _partition_name(entity)
                    if name != piece.partition:
                        raise Refusal(
                            "the database does not match the SCANDEF: %s is on tree %s with edge %s, "
                            "but piece %s is partition %s" % (member, entity.tree, entity.edge, piece.name,
                                                                piece.partition))

    def _add_element(self, name, where, macros, settings):
        if name in self.entities:
            raise Refusal("the SCANDEF lists element %s twice (again in %s)" % (name, where))
        instance = self._instance(name, "element")
        if not kit.is_scan_flop(instance.master):
            raise Refusal("the database does not match the SCANDEF: %s is a %s, no scan flop"
                          % (name, instance.master))
        try:
            trace = trace_clock(self.netlist, name)
        except ScanError as error:
            raise Refusal(str(error))
        own = kit.scan_edge(instance.master)
        self.entities[name] = Entity(
            name, "element", instance.master, trace.edge, trace.tree, instance.x_um, instance.y_um,
            instance.dont_touch,
            nearest_macro(instance.x_um, instance.y_um, macros, settings.macro_distance_um),
            own, own)

    def _add_latch(self, name):
        instance = self._instance(name, "lockup latch")
        if not kit.is_latch(instance.master):
            raise Refusal("the database does not match the SCANDEF: lockup latch %s is a %s"
                          % (name, instance.master))
        # a latch launches when it opens and captures when it closes
        if kit.latch_transparent_when(instance.master) == "low":
            launch, capture = "fall", "rise"
        else:
            launch, capture = "rise", "fall"
        self.entities[name] = Entity(name, "latch", instance.master, None, None, instance.x_um, instance.y_um,
                                     instance.dont_touch, None, launch, capture)

    # tracing

    def _location(self, end):
        if end.is_port:
            port = self.netlist.ports[end.name]
            return (port.x_um, port.y_um)
        entity = self.entities[end.name]
        return (entity.x_um, entity.y_um)

    def _end_of(self, endpoint, side):
        """End of a SCANDEF START (side 'start') or STOP (side 'stop')."""
        if endpoint.is_port:
            if endpoint.port not in self.netlist.ports:
                raise Refusal("the database does not match the SCANDEF: port %s is missing" % endpoint.port)
            return End("port", endpoint.port)
        return End(self.entities[endpoint.inst].kind, endpoint.inst)

    def _load_net(self, end, piece):
        if end.is_port:
            net = self.netlist.port_net(end.name)
            pin = end.name
        else:
            entity = self.entities[end.name]
            pin = entity.in_pin
            net = self.netlist.pin_net(end.name, pin.split("/")[-1])
        if not net:
            raise Refusal("the database does not match the SCANDEF: %s (%s) is unconnected" % (pin, piece))
        return net, pin

    def _driver_pin(self, end):
        if end.is_port:
            return end.name
        return self.entities[end.name].out_pin

    def _trace_chain(self, chain):
        for piece in chain.pieces:
            view = PieceView(piece.name, chain.name, piece.partition, piece.maxbits,
                             self._end_of(piece.start, "start"), self._end_of(piece.stop, "stop"), piece.groups)
            drivers = [view.start] + [End("element", name) for name in piece.order]
            loads = [End("element", name) for name in piece.order] + [view.stop]
            for driver, load in zip(drivers, loads):
                view.hops.append(self._trace_hop(chain.name, piece.name, driver, load))
            self.pieces.append(view)

    def _trace_hop(self, chain, piece, driver, load):
        load_net, load_pin = self._load_net(load, piece)
        found, cells = self.netlist.source_through(load_net, _passing)
        expected_pin = self._driver_pin(driver)
        if found is None:
            raise Refusal("the database does not match the SCANDEF: %s (%s) has no driver" % (load_pin, piece))
        kind, name, pin = found
        actual = name if kind == PORT else "%s/%s" % (name, pin)
        if actual != expected_pin:
            raise Refusal(
                "the database does not match the SCANDEF: %s (%s) is driven by %s through %d cells, "
                "but the SCANDEF puts %s before it" % (load_pin, piece, actual, len(cells), expected_pin))
        if driver.is_port:
            driver_net = self.netlist.port_net(driver.name)
        else:
            driver_net = self.netlist.pin_net(driver.name, expected_pin.split("/")[-1])
        hop = RoutedHop(chain, piece, driver, load, expected_pin, load_pin, driver_net, load_net)
        port_nets = {port.net for port in self.netlist.ports.values() if port.net}
        for inst in reversed(cells):
            instance = self.netlist.instances[inst]
            in_pin, out_pin = kit.passing_pins(instance.master)
            in_net, out_net = instance.pins.get(in_pin), instance.pins.get(out_pin)
            hop.cells.append(Cell(
                inst, instance.master, in_net, out_net, instance.x_um, instance.y_um,
                kit.is_inverter(instance.master), self.scan_only(inst),
                in_net in port_nets or out_net in port_nets, instance.dont_touch))
        points = [(expected_pin, self._location(driver))]
        points += [(cell.in_pin, (cell.x_um, cell.y_um)) for cell in hop.cells]
        points += [(load_pin, self._location(load))]
        outs = [expected_pin] + [cell.out_pin for cell in hop.cells]
        for index, out in enumerate(outs):
            start, end = points[index][1], points[index + 1][1]
            hop.segments.append((out, points[index + 1][0], manhattan(start, end)))
        return hop

    def scan_only(self, inst):
        """True when every load path of the cell ends at an SI pin or a scan-out port."""
        if inst in self._scan_only:
            return self._scan_only[inst]
        self._scan_only[inst] = False
        instance = self.netlist.instances[inst]
        if kit.is_latch(instance.master):
            out_pin = kit.LATCH_OUT_PIN
        else:
            out_pin = kit.BUFFER_OUT_PIN
        net = instance.pins.get(out_pin)
        result = True
        for kind, name, pin in (self.netlist.loads(net) if net else []):
            if kind == PORT:
                ok = name in self.scan_out_ports
            else:
                master = self.netlist.instances[name].master
                if kit.is_scan_flop(master):
                    ok = pin == kit.SCAN_IN_PIN
                elif kit.is_latch(master):
                    ok = name in self.latch_names and pin == kit.LATCH_DATA_PIN and self.scan_only(name)
                elif _passing(master):
                    ok = self.scan_only(name)
                else:
                    ok = False
            if not ok:
                result = False
                break
        self._scan_only[inst] = result
        return result

    # lookups

    def hops(self):
        return [hop for piece in self.pieces for hop in piece.hops]

    def elements(self):
        return [entity for entity in self.entities.values() if entity.kind == "element"]


def _partition_name(entity):
    from .model import partition_name

    return partition_name(entity.tree, entity.edge)


# session jobs

def _clock_jobs(view):
    pins = []
    for entity in view.entities.values():
        pins.append([entity.clock_pin, entity.launch])
    return pins


def _hop_pins(view):
    pins = []
    seen = set()
    for hop in view.hops():
        for pin in [hop.driver_pin] + [p for cell in hop.cells for p in (cell.in_pin, cell.out_pin)] + [hop.load_pin]:
            if pin not in seen:
                seen.add(pin)
                pins.append(pin)
    return pins


def _hop_nets(view):
    nets = []
    seen = set()
    for hop in view.hops():
        for net in hop.nets:
            if net and net not in seen:
                seen.add(net)
                nets.append(net)
    for entity in view.entities.values():
        net = view.netlist.pin_net(entity.name, entity.out_pin.split("/")[-1])
        if net and net not in seen:
            seen.add(net)
            nets.append(net)
    return nets


def _two_pin_nets(view):
    result = []
    for hop in view.hops():
        nets = hop.nets
        for index, net in enumerate(nets):
            if net and len(view.netlist.loads(net)) == 1:
                result.append([net, hop.segments[index][2]])
    return result


def library_pins(view, settings):
    """MASTER/PIN names whose input capacitance the prediction needs."""
    names = set()
    for entity in view.entities.values():
        names.add("%s/%s" % (entity.master, entity.in_pin.split("/")[-1]))
        if entity.kind == "latch":
            for vt in kit.VT_ORDER:
                names.add("%s/%s" % (kit.with_vt(entity.master, vt), kit.LATCH_DATA_PIN))
    for hop in view.hops():
        for cell in hop.cells:
            for vt in kit.VT_ORDER:
                names.add("%s/%s" % (kit.with_vt(cell.master, vt) if kit.vt_of(cell.master) else cell.master,
                                     kit.BUFFER_IN_PIN))
    for master in settings.hold_cells + [settings.electrical_buffer]:
        names.add("%s/%s" % (master, kit.BUFFER_IN_PIN))
    return sorted(names)


def characterized_masters(view, settings):
    """Hold-cell masters whose delay must come from a trial cell because no hop holds one."""
    present = {cell.master for hop in view.hops() for cell in hop.cells}
    wanted = list(settings.hold_cells) + [settings.electrical_buffer]
    for hop in view.hops():
        for cell in hop.cells:
            if cell.removable and kit.vt_of(cell.master):
                wanted += [kit.with_vt(cell.master, vt) for vt in kit.VT_ORDER]
    result = []
    for master in wanted:
        if master not in present and master not in result:
            result.append(master)
    return result


def choose_trials(view, count, cell_masters, seed=1):
    """New element pairs of one partition, each element once as driver and once as load.

    Loads are drawn among the eight nearest elements of the driver, since
    the search only makes short hops. Cell masters get one trial each, with
    the cell inserted between the pair.
    """
    rng = random.Random(seed)
    current = {(hop.driver.name, hop.load.name) for hop in view.hops()}
    by_partition = {}
    for entity in view.elements():
        by_partition.setdefault(entity.partition, []).append(entity)
    drivers = [entity for entity in view.elements() if not entity.dont_touch]
    rng.shuffle(drivers)
    used_loads = set()
    trials = []
    wanted = count + len(cell_masters)
    for driver in drivers:
        if len(trials) >= wanted:
            break
        net = view.netlist.pin_net(driver.name, kit.SCAN_OUT_PIN)
        if not net:
            continue
        peers = [e for e in by_partition[driver.partition]
                 if e.name != driver.name and e.name not in used_loads and not e.dont_touch
                 and (driver.name, e.name) not in current]
        if not peers:
            continue
        peers.sort(key=lambda e: manhattan((driver.x_um, driver.y_um), (e.x_um, e.y_um)))
        load = rng.choice(peers[:8])
        used_loads.add(load.name)
        trials.append({
            "driver": driver.name,
            "driver_pin": driver.out_pin,
            "driver_net": net,
            "load_inst": load.name,
            "load_pin": kit.SCAN_IN_PIN,
            "load_master": load.master,
            "distance_um": manhattan((driver.x_um, driver.y_um), (load.x_um, load.y_um)),
            "cell": None,
        })
    for index, master in enumerate(cell_masters):
        if index < len(trials):
            trials[-1 - index]["cell"] = master
    return trials


def _run_sessions(jobs, work, threads, say):
    from .launch import run_odb

    def run(job):
        folder = os.path.join(work, "%s_%s" % (job["mode"], job["corner"]))
        os.makedirs(folder, exist_ok=True)
        job["work"] = folder
        run_odb("snapshot_sta.py", job, folder, 1, say)
        with open(job["out"]) as stream:
            return json.load(stream)

    with ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        futures = [pool.submit(run, job) for job in jobs]
        return [future.result() for future in futures]


def time_block(view, args, settings, work, say):
    """Run the four timer sessions and return their results by (mode, corner)."""
    pins = _hop_pins(view)
    nets = _hop_nets(view)
    segments = [list(segment) for hop in view.hops() for segment in hop.segments]
    cell_masters = characterized_masters(view, settings)
    trials = choose_trials(view, settings.trial_pairs, cell_masters)
    driver_pins = sorted({hop.driver_pin for hop in view.hops() if not hop.driver.is_port}
                         | {cell.out_pin for hop in view.hops() for cell in hop.cells})
    false_to = sorted({hop.load_pin for hop in view.hops()})
    slope_nets = []
    for entity in view.entities.values():
        net = view.netlist.pin_net(entity.name, entity.out_pin.split("/")[-1])
        if net:
            slope_nets.append([net, entity.clock_pin, entity.out_pin])

    guard_drivers = trial_drivers(view)

    jobs = []
    for corner in CORNERS:
        common = {"db": args.db, "corner": corner, "libs": args.libs[corner], "spef": args.spef[corner]}
        shift = dict(common, mode="shift", sdc=args.shift_sdc,
                     out=os.path.join(work, "shift_%s.json" % corner),
                     clock_pins=_clock_jobs(view),
                     arcs=[[e.clock_pin, e.out_pin] for e in view.entities.values()],
                     pins=pins, nets=nets, lib_pins=library_pins(view, settings),
                     segments=segments, two_pin_nets=_two_pin_nets(view), trials=trials,
                     slope_nets=slope_nets, electrical=electrical.session_request(view, settings))
        functional = dict(common, mode="functional", sdc=args.func_sdc,
                          out=os.path.join(work, "functional_%s.json" % corner),
                          pins=driver_pins, false_to=false_to,
                          guard={"drivers": guard_drivers, "step_ff": settings.guard_trial_ff})
        jobs += [shift, functional]
    say("timing the block in shift and functional mode at %s (%d sessions, %d at once)"
        % (" and ".join(CORNERS), len(jobs), max(1, args.threads)))
    results = _run_sessions(jobs, work, args.threads, say)
    return {(result["mode"], result["corner"]): result for result in results}, trials


# input checks

def check_inputs(view, timed, chain_spec, args):
    """Refusals of the timed inputs, before any decision."""
    for corner in CORNERS:
        shift = timed[("shift", corner)]
        annotation = shift["annotation"]
        for driver in annotation["drivers"]:
            net = _net_of_pin(view.netlist, driver)
            # a tie cell's net is a constant and has no timing to annotate
            inst = driver.rsplit("/", 1)[0] if "/" in driver else None
            if inst in view.netlist.instances and kit.is_tie(view.netlist.instances[inst].master):
                continue
            if net and view.netlist.loads(net):
                raise Refusal("net %s (driven by %s) has loads but no parasitics in the SPEF of corner %s (%s)"
                              % (net, driver, corner, args.spef[corner]))

        clocks = shift["clocks"]
        test_clocks = {name for name, clock in clocks.items() if chain_spec.test_clock in clock["sources"]}
        if not test_clocks:
            raise Refusal("the shift-mode SDC %s defines no clock on test clock port %s"
                          % (args.shift_sdc, chain_spec.test_clock))
        for entity in view.entities.values():
            names = set(shift["pin_clocks"].get(entity.clock_pin) or [])
            path = shift["clock_paths"].get(entity.clock_pin)
            node = shift["clock_nodes"].get(entity.clock_pin) if path else None
            arrivals = []
            if node:
                for transition in (entity.launch, entity.capture):
                    index = TRANSITIONS.index(transition)
                    arrivals += [node["arrival_early"][index], node["arrival_late"][index]]
            if not (names & test_clocks) or not node or any(value is None for value in arrivals):
                raise Refusal("%s %s has no shift-mode arrival from test clock %s at corner %s"
                              % (entity.kind, entity.name, chain_spec.test_clock, corner))

        for hop in view.hops():
            report = shift["pins"].get(hop.load_pin)
            label = "%s -> %s (%s)" % (hop.driver_pin, hop.load_pin, hop.piece)
            if not report or all(value is None for value in report["hold_slack"]):
                raise Refusal("scan hop %s has no hold check in shift mode at corner %s" % (label, corner))
            if all(value is None for value in report["setup_slack"]):
                raise Refusal("scan hop %s has no setup check in shift mode at corner %s" % (label, corner))


def _net_of_pin(netlist, pin):
    if pin in netlist.ports:
        return netlist.port_net(pin)
    if "/" not in pin:
        return None
    inst, name = pin.rsplit("/", 1)
    return netlist.pin_net(inst, name)


# assembly

def _node_inversions(path, senses):
    """Per node, whether its transition is the inverse of the clock pin's, from the source down."""
    flags = [False] * len(path)
    invert = False
    for index in range(len(path) - 1, 0, -1):
        before, after = path[index - 1], path[index]
        sense = senses.get("%s>%s" % (before, after), "")
        if "negative" in sense:
            invert = not invert
        flags[index - 1] = invert
    return flags


def _entity_record(view, entity, timed):
    record = {
        "kind": entity.kind,
        "master": entity.master,
        "edge": entity.edge,
        "tree": entity.tree,
        "x_um": entity.x_um,
        "y_um": entity.y_um,
        "dont_touch": entity.dont_touch,
        "macro_adjacent": entity.macro_adjacent,
        "launch": entity.launch,
        "capture": entity.capture,
        "output_net": view.netlist.pin_net(entity.name, entity.out_pin.split("/")[-1]),
        "clock_net": view.netlist.pin_net(entity.name, kit.CLOCK_PIN),
        "corners": {},
    }
    for corner in CORNERS:
        shift = timed[("shift", corner)]
        path = shift["clock_paths"][entity.clock_pin]
        flags = _node_inversions(path, shift["senses"])
        nodes = []
        for pin, invert in zip(path, flags):
            report = shift["clock_nodes"][pin]
            nodes.append([pin, int(invert)] + report["arrival_early"] + report["arrival_late"])
        arc = shift["arcs"].get("%s>%s" % (entity.clock_pin, entity.out_pin))
        key = "%s>%s" % (entity.clock_pin, entity.out_pin)
        ckq, slope = _derated_launch(entity, nodes[-1], shift["pins"].get(entity.out_pin), arc,
                                     shift["slopes"].get(key))
        net = record["output_net"]
        load = (shift["nets"].get(net) or {}).get("total_ff") if net else None
        record["corners"][corner] = {
            "clock_path": nodes,
            "ckq": ckq,
            "slope": slope,
            "load_ff": load,
        }
    return record


def _derated_launch(entity, clock_node, out, arc, slope):
    """Clock-to-output from the arrivals, derates included, and the arc slope scaled to match.

    The timing arc's own delay carries no derate, while the path's does, so
    the arrival difference is taken and the slope scaled by the same ratio.
    """
    index = TRANSITIONS.index(entity.launch)
    ckq = {}
    scaled = {}
    for side, key, column in (("early", "arrival_early", 2), ("late", "arrival_late", 4)):
        clock = clock_node[column + index]
        values = []
        for transition in (RISE, FALL):
            value = out[key][transition] - clock if out and out[key][transition] is not None else None
            values.append(value)
            raw = arc[side][transition] if arc else None
            for label in (side, side + "_down"):
                step = slope[label][transition] if slope and slope.get(label) else None
                if step is not None and value is not None and raw:
                    step *= value / raw
                scaled.setdefault(label, []).append(step)
        ckq[side] = values
    return ckq, scaled


def _cell_record(cell, timed):
    record = {
        "inst": cell.inst, "master": cell.master, "in_net": cell.in_net, "out_net": cell.out_net,
        "x_um": cell.x_um, "y_um": cell.y_um, "inverting": cell.inverting, "scan_only": cell.scan_only,
        "port_buffer": cell.port_buffer, "dont_touch": cell.dont_touch, "removable": cell.removable,
        "delay": {},
    }
    record["load_ff"] = {}
    for corner in CORNERS:
        pins = timed[("shift", corner)]["pins"]
        start, end = pins.get(cell.in_pin), pins.get(cell.out_pin)
        record["delay"][corner] = _delay_between(start, end, cell.inverting)
        record["load_ff"][corner] = (timed[("shift", corner)]["nets"].get(cell.out_net) or {}).get("total_ff")
    return record


def _delay_between(start, end, inverting):
    """Cell delay per output transition from the arrivals at its pins."""
    result = {}
    for side, key in (("early", "arrival_early"), ("late", "arrival_late")):
        values = []
        for out_index in (RISE, FALL):
            in_index = 1 - out_index if inverting else out_index
            a = start[key][in_index] if start else None
            b = end[key][out_index] if end else None
            values.append(b - a if a is not None and b is not None else None)
        result[side] = values
    return result


def branch_cap(view, hop, timed, corner):
    """Capacitance that the hop's scan branch puts on its driver, from the extracted net.

    A net with one load gives its branch whole. On a net with more loads the
    branch gets the share of the net's wire capacitance that its distance
    has among the star distances to every load.
    """
    shift = timed[("shift", corner)]
    if hop.driver.is_port:
        return None
    if hop.cells:
        first = "%s/%s" % (hop.cells[0].master, kit.BUFFER_IN_PIN)
    else:
        entity = view.entities[hop.load.name] if not hop.load.is_port else None
        first = "%s/%s" % (entity.master, entity.in_pin.split("/")[-1]) if entity else None
    pin = shift["lib_pins"].get(first) or 0.0 if first else 0.0
    wire = (shift["nets"].get(hop.driver_net) or {}).get("wire_ff")
    if wire is None:
        return None
    loads = view.netlist.loads(hop.driver_net)
    if len(loads) <= 1:
        return wire + pin
    origin = view.netlist.instances[hop.driver.name]
    total = 0.0
    for kind, name, _ in loads:
        place = view.netlist.ports[name] if kind == PORT else view.netlist.instances[name]
        total += manhattan((origin.x_um, origin.y_um), (place.x_um, place.y_um))
    share = hop.segments[0][2] / total if total > 0 else 1.0 / len(loads)
    return wire * share + pin


def _hop_record(view, hop, timed):
    record = {
        "chain": hop.chain, "piece": hop.piece,
        "driver": hop.driver.name, "driver_kind": hop.driver.kind,
        "load": hop.load.name, "load_kind": hop.load.kind,
        "driver_pin": hop.driver_pin, "load_pin": hop.load_pin,
        "driver_net": hop.driver_net, "load_net": hop.load_net,
        "cells": [_cell_record(cell, timed) for cell in hop.cells],
        "segments": [list(segment) for segment in hop.segments],
        "distance_um": hop.distance_um,
        "routed_length_um": None,
        "timing": {},
    }
    routed = timed[("shift", CORNERS[0])]["routed_um"]
    lengths = [routed.get(net) for net in hop.nets if net]
    record["routed_length_um"] = sum(value for value in lengths if value is not None)
    record["branch_cap_ff"] = {corner: branch_cap(view, hop, timed, corner) for corner in CORNERS}
    for corner in CORNERS:
        pins = timed[("shift", corner)]["pins"]
        load = pins.get(hop.load_pin)
        wires = []
        for out, into, _ in hop.segments:
            wires.append(_delay_between(pins.get(out), pins.get(into), False))
        record["timing"][corner] = {
            "driver_arrival": {"early": pins[hop.driver_pin]["arrival_early"],
                               "late": pins[hop.driver_pin]["arrival_late"]},
            "load_arrival": {"early": load["arrival_early"], "late": load["arrival_late"]},
            "hold_slack": load["hold_slack"],
            "setup_slack": load["setup_slack"],
            "wire_delay": wires,
        }
    return record


def assemble(view, timed, chain_spec, settings, trials):
    clocks = timed[("shift", CORNERS[0])]["clocks"]
    test_clock = next(name for name, clock in clocks.items() if chain_spec.test_clock in clock["sources"])
    snapshot = {
        "format": FORMAT,
        "version": VERSION,
        "design": view.netlist.design,
        "corners": list(CORNERS),
        "clock": {"name": test_clock, "port": chain_spec.test_clock, "period_ps": clocks[test_clock]["period"]},
        "elements": {},
        "latches": {},
        "functional": {},
        "hops": [_hop_record(view, hop, timed) for hop in view.hops()],
        "wire_model": {},
        "pin_caps": {},
        "trials": [],
        "ports": {},
        "sessions": {"%s_%s" % key: result["steps"] for key, result in timed.items()},
    }
    for hop in view.hops():
        for end in (hop.driver, hop.load):
            if end.is_port:
                port = view.netlist.ports[end.name]
                snapshot["ports"][end.name] = {"x_um": port.x_um, "y_um": port.y_um}
    for entity in view.entities.values():
        target = snapshot["elements"] if entity.kind == "element" else snapshot["latches"]
        target[entity.name] = _entity_record(view, entity, timed)

    # functional slack of paths from each driver, scan endpoints set false
    for pin in sorted({hop["driver_pin"] for hop in snapshot["hops"] if hop["driver_kind"] != "port"}):
        slow = timed[("functional", "slow")]["pins"].get(pin)
        fast = timed[("functional", "fast")]["pins"].get(pin)
        setup = _worst(slow["setup_slack"]) if slow else None
        hold = _worst(fast["hold_slack"]) if fast else None
        snapshot["functional"][pin.rsplit("/", 1)[0]] = {
            "setup_slow_ps": setup, "hold_fast_ps": hold,
            "setup_fast_ps": _worst(fast["setup_slack"]) if fast else None,
            "hold_slow_ps": _worst(slow["hold_slack"]) if slow else None}
    snapshot["guard"] = {"step_ff": settings.guard_trial_ff, "drivers": sensitivity_records(timed)}

    for corner in CORNERS:
        shift = timed[("shift", corner)]
        samples = wiremodel.samples_from_report(
            [list(s) for hop in view.hops() for s in hop.segments], shift["pins"], shift["nets"],
            _two_pin_nets(view), shift["routed_um"])
        snapshot["wire_model"][corner] = wiremodel.fit(samples).to_dict()
        snapshot["pin_caps"][corner] = shift["lib_pins"]
    snapshot["electrical"] = electrical.assemble(view, timed)

    # requirements at each hop's input pin, freed of the routed driver's clock
    from .predict import Predictor

    predictor = Predictor(snapshot)
    for name, requirement in predictor.requirements.items():
        record = snapshot["elements"].get(name) or snapshot["latches"].get(name)
        if record is None:
            continue
        for corner in CORNERS:
            record["corners"][corner]["scan_in_hold_ps"] = requirement[corner]["hold"]
            record["corners"][corner]["scan_in_setup_ps"] = requirement[corner]["setup"]

    for trial in trials:
        record = dict(trial)
        record["timing"] = {}
        for corner in CORNERS:
            pins = timed[("shift", corner)].get("trials") or {}
            load_pin = "%s/%s" % (trial["load_inst"], trial["load_pin"])
            entry = {"load": pins.get(load_pin)}
            if trial.get("cell"):
                index = trials.index(trial)
                name = "miskolc_trial_%d" % index
                entry["cell_delay"] = _delay_between(pins.get(name + "/A"), pins.get(name + "/Y"), False)
                model = wiremodel.WireModel.from_dict(snapshot["wire_model"][corner])
                pin_cap = snapshot["pin_caps"][corner].get("%s/%s" % (trial["load_master"], trial["load_pin"]))
                entry["cell_load_ff"] = model.cap(trial["distance_um"] / 2.0) + (pin_cap or 0.0)
            record["timing"][corner] = entry
        snapshot["trials"].append(record)
    return snapshot


def _worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def write_snapshot(snapshot, path):
    with open(path, "w") as stream:
        json.dump(snapshot, stream, indent=None, separators=(",", ":"))
        stream.write("\n")


def load_snapshot(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        raise ScanError("cannot read snapshot %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ScanError("snapshot %s is no valid JSON: %s" % (path, error))
    if data.get("format") != FORMAT or data.get("version") != VERSION:
        raise ScanError("%s is no miskolc-scan snapshot of version %d" % (path, VERSION))
    return data
