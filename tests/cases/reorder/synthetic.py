# Synthetic routed blocks for the reorder tests

import math
from dataclasses import dataclass, field
from typing import List, Optional

from miskolc_scan.model import Boundary, Chain, Endpoint, Group, Piece
from miskolc_scan.netlist import Instance, Master, Netlist, Port

PERIOD = 800.0
CORNERS = {"slow": 2.0, "fast": 1.0}
CKQ_EARLY, CKQ_LATE = 20.0, 24.0
SLOPE = 8.0
HOLD_LIB, SETUP_LIB = 0.0, 15.0
WIRE_EARLY, WIRE_LATE = 0.1, 0.12
CAP_PER_UM = 0.02
PIN_CAPS = {"SI": 0.6, "A": 0.3, "D": 0.5}
CELL_EARLY, CELL_LATE, CELL_SLOPE = 10.0, 12.0, 4.0
# faster flavours of the delay cell, in ps per unit of corner factor
VT_OFFSETS = {"HB1xp67_ASAP7_75t_R": 0.0, "HB1xp67_ASAP7_75t_L": -1.5, "HB1xp67_ASAP7_75t_SL": -3.0}
PORT_ARRIVAL = 150.0
SLEW_BASE, SLEW_PER_FF, SLEW_RC = 10.0, 6.0, 0.25
SLEW_LIMIT, CAP_LIMIT = 320.0, 60.0
PORT_SLEW, CLOCK_SLEW = 20.0, 30.0

SCAN = "SDFHx1_ASAP7_75t_R"
SCAN_FALL = "SDFLx1_ASAP7_75t_R"
HOLD = "HB1xp67_ASAP7_75t_R"
LATCH = "DLLx1_ASAP7_75t_R"


@dataclass
class Flop:
    name: str
    x: float
    y: float
    branch: str = "b0"
    latency: float = 50.0
    master: str = SCAN
    tree: str = "u_mux"
    dont_touch: bool = False
    setup_ps: float = 200.0
    hold_ps: float = 30.0
    clock_net: Optional[str] = None

    @property
    def net(self):
        return self.clock_net or self.tree + "_clk"


@dataclass
class HoldCell:
    inst: str
    x: float
    y: float
    master: str = HOLD
    dont_touch: bool = False


@dataclass
class PieceSpec:
    partition: str
    groups: list
    maxbits: Optional[int] = None


@dataclass
class ChainSpecEntry:
    name: str
    scan_in: str
    scan_out: str
    target: int
    pieces: List[PieceSpec]
    boundaries: list = field(default_factory=list)


def masters():
    result = {}
    for name in (SCAN, SCAN_FALL, "SDFHx1_ASAP7_75t_L"):
        result[name] = Master(name, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"})
    for vt in ("R", "L", "SL"):
        name = "HB1xp67_ASAP7_75t_%s" % vt
        result[name] = Master(name, {"A": "INPUT", "Y": "OUTPUT"})
        name = "BUFx2_ASAP7_75t_%s" % vt
        result[name] = Master(name, {"A": "INPUT", "Y": "OUTPUT"})
    result[LATCH] = Master(LATCH, {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"})
    result["AO22x1_ASAP7_75t_R"] = Master("AO22x1_ASAP7_75t_R", {
        "A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"})
    return result


class Block:
    """A routed block with its netlist, SCANDEF chains and a timing snapshot.

    The snapshot follows one simple timing model, so the predictor must
    reproduce every routed hop exactly.
    """

    def __init__(self, flops, chains, cells=None, latches=None, trees=("u_mux",)):
        self.flops = {flop.name: flop for flop in flops}
        self.chain_specs = chains
        self.cells = cells or {}
        self.latches = latches or {}
        self.trees = trees
        self.instances = {}
        self.ports = {}
        self.build_netlist()
        self.chains = self.build_chains()

    # netlist

    def build_netlist(self):
        for tree in self.trees:
            self.instances[tree] = Instance(tree, "AO22x1_ASAP7_75t_R", {
                "A1": None, "A2": None, "B1": "test_clk", "B2": "test_mode", "Y": tree + "_clk"}, 0.0, 0.0)
        self.ports["test_clk"] = Port("test_clk", "INPUT", "test_clk")
        self.ports["test_mode"] = Port("test_mode", "INPUT", "test_mode")
        self.ports["scan_en"] = Port("scan_en", "INPUT", "scan_en")
        for flop in self.flops.values():
            self.instances[flop.name] = Instance(flop.name, flop.master, {
                "CLK": flop.net, "D": "d_" + flop.name, "SE": "scan_en", "SI": None,
                "QN": flop.name + "_qn"}, flop.x, flop.y, flop.dont_touch)
        for name, (x, y, tree) in self.latches.items():
            self.instances[name] = Instance(name, LATCH, {"CLK": tree + "_clk", "D": None, "Q": name + "_q"}, x, y)
        for chain in self.chain_specs:
            self.ports[chain.scan_in] = Port(chain.scan_in, "INPUT", "net_" + chain.scan_in, 0.0, 0.0)
            self.ports[chain.scan_out] = Port(chain.scan_out, "OUTPUT", None, 100.0, 0.0)
            previous = "net_" + chain.scan_in
            for load in self.order(chain):
                for cell in self.cells.get(load, []):
                    out = cell.inst + "_y"
                    self.instances[cell.inst] = Instance(cell.inst, cell.master, {"A": previous, "Y": out},
                                                         cell.x, cell.y, cell.dont_touch)
                    previous = out
                if load in self.latches:
                    self.instances[load].pins["D"] = previous
                    previous = load + "_q"
                elif load in self.flops:
                    self.instances[load].pins["SI"] = previous
                    previous = load + "_qn"
            self.ports[chain.scan_out].net = previous
        self.netlist = Netlist("synthetic", self.instances, self.ports, masters())

    def order(self, chain):
        """Hop loads in chain order: elements, latches and junctions."""
        loads = []
        for index, piece in enumerate(chain.pieces):
            for _, members in piece.groups:
                loads.extend(members)
            if index < len(chain.boundaries):
                loads.append(chain.boundaries[index][1])
        return loads

    def build_chains(self):
        chains = []
        for spec in self.chain_specs:
            pieces = []
            count = sum(len(m) for p in spec.pieces for _, m in p.groups)
            count += sum(1 for kind, _ in spec.boundaries if kind == "junction")
            for index, piece in enumerate(spec.pieces):
                if index == 0:
                    start = Endpoint.of_port(spec.scan_in)
                else:
                    kind, inst = spec.boundaries[index - 1]
                    start = Endpoint.of_pin(inst, "Q" if kind == "latch" else "QN")
                if index == len(spec.pieces) - 1:
                    stop = Endpoint.of_port(spec.scan_out)
                else:
                    kind, inst = spec.boundaries[index]
                    stop = Endpoint.of_pin(inst, "D" if kind == "latch" else "SI")
                members = sum(len(m) for _, m in piece.groups)
                maxbits = piece.maxbits if piece.maxbits is not None else members + spec.target + 1 - count
                pieces.append(Piece("%s_p%d" % (spec.name, index), piece.partition, maxbits, start, stop,
                                    [Group(kind, list(m)) for kind, m in piece.groups]))
            boundaries = [Boundary.latch(inst) if kind == "latch" else Boundary.junction(inst)
                          for kind, inst in spec.boundaries]
            chains.append(Chain(spec.name, spec.scan_in, spec.scan_out, spec.target, pieces, boundaries))
        return chains

    # timing model

    def location(self, name):
        if name in self.flops:
            return (self.flops[name].x, self.flops[name].y)
        if name in self.latches:
            return self.latches[name][:2]
        return (self.ports[name].x_um, self.ports[name].y_um)

    def clock_path(self, name, factor):
        if name in self.flops:
            flop = self.flops[name]
            tree, branch, latency = flop.tree, flop.branch, flop.latency
        else:
            _, _, tree = self.latches[name]
            branch, latency = "b_" + name, 40.0
        root = 10.0 * factor
        branch_early = root + 0.5 * (latency * factor - root)
        nodes = [("test_clk", 0.0), (tree + "/Y", root), (tree + "_" + branch + "/Y", branch_early),
                 ("%s/CLK" % name, latency * factor)]
        return [[pin, 0, early, early + PERIOD / 2, early * 1.1, (early + PERIOD / 2) * 1.1 if early else PERIOD / 2]
                for pin, early in nodes]

    def edge(self, name):
        return "fall" if self.flops[name].master.startswith("SDFL") else "rise"

    def entity(self, name):
        factor_records = {}
        for corner, factor in CORNERS.items():
            ckq = {"early": [CKQ_EARLY * factor] * 2, "late": [CKQ_LATE * factor] * 2}
            slope = {"early": [SLOPE] * 2, "late": [SLOPE] * 2, "early_down": [SLOPE] * 2, "late_down": [SLOPE] * 2}
            factor_records[corner] = {"clock_path": self.clock_path(name, factor), "ckq": ckq, "slope": slope,
                                      "functional_slope": slope, "load_ff": 2.0}
        if name in self.flops:
            flop = self.flops[name]
            edge = self.edge(name)
            return {"kind": "element", "master": flop.master, "edge": edge, "tree": flop.tree + "/Y",
                    "x_um": flop.x, "y_um": flop.y, "dont_touch": flop.dont_touch, "macro_adjacent": None,
                    "launch": edge, "capture": edge, "output_net": name + "_qn", "clock_net": flop.net,
                    "corners": factor_records}
        x, y, tree = self.latches[name]
        return {"kind": "latch", "master": LATCH, "edge": None, "tree": None, "x_um": x, "y_um": y,
                "dont_touch": False, "macro_adjacent": None, "launch": "fall", "capture": "rise",
                "output_net": name + "_q", "clock_net": tree + "_clk", "corners": factor_records}

    def arrival(self, name, side, factor, transition):
        path = self.clock_path(name, factor)
        index = 0 if transition == "rise" else 1
        return path[-1][(2 if side == "early" else 4) + index]

    def credit(self, driver, load, factor):
        if driver not in self.flops and driver not in self.latches:
            return 0.0
        if load not in self.flops and load not in self.latches:
            return 0.0
        a, b = self.clock_path(driver, factor), self.clock_path(load, factor)
        shared = None
        for first, second in zip(a, b):
            if first[0] != second[0]:
                break
            shared = first
        return shared[4] - shared[2] if shared else 0.0

    def hop_record(self, chain, piece, driver, load, cells):
        points = [self.location(driver)] + [(c.x, c.y) for c in cells] + [self.location(load)]
        distances = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        driver_kind = "element" if driver in self.flops else "latch" if driver in self.latches else "port"
        load_kind = "element" if load in self.flops else "latch" if load in self.latches else "port"
        out_pin = driver if driver_kind == "port" else "%s/%s" % (driver, "QN" if driver_kind == "element" else "Q")
        in_pin = load if load_kind == "port" else "%s/%s" % (load, "SI" if load_kind == "element" else "D")
        timing = {}
        cell_records = [{"inst": c.inst, "master": c.master, "in_net": None, "out_net": c.inst + "_y",
                         "x_um": c.x, "y_um": c.y, "inverting": False, "scan_only": True, "port_buffer": False,
                         "dont_touch": c.dont_touch, "removable": not c.dont_touch, "delay": {}, "load_ff": {}}
                        for c in cells]
        for corner, factor in CORNERS.items():
            arrivals = {}
            for side, ckq, wire in (("early", CKQ_EARLY, WIRE_EARLY), ("late", CKQ_LATE, WIRE_LATE)):
                if driver_kind == "port":
                    start = PORT_ARRIVAL
                else:
                    start = self.arrival(driver, side, factor, self.entity(driver)["launch"]) + ckq * factor
                value = start + wire * distances[0]
                for index, cell in enumerate(cells):
                    next_pin = PIN_CAPS["A"] if index + 1 < len(cells) else PIN_CAPS["SI" if load_kind != "latch" else "D"]
                    load_cap = CAP_PER_UM * distances[index + 1] + next_pin
                    base = (CELL_EARLY if side == "early" else CELL_LATE) + VT_OFFSETS.get(cell.master, 0.0)
                    delay = base * factor + CELL_SLOPE * load_cap
                    cell_records[index]["delay"].setdefault(corner, {})[side] = [delay, delay]
                    cell_records[index]["load_ff"][corner] = load_cap
                    value += delay + wire * distances[index + 1]
                arrivals[side] = value
            if load_kind == "port":
                hold = arrivals["early"] - 0.0
                setup = (PERIOD - 20.0) - arrivals["late"]
            else:
                capture = self.entity(load)["capture"]
                credit = self.credit(driver, load, factor)
                hold = arrivals["early"] - (self.arrival(load, "late", factor, capture) + HOLD_LIB) + credit
                setup = (self.arrival(load, "early", factor, capture) + PERIOD - SETUP_LIB + credit
                         - arrivals["late"])
            start = {"early": [PORT_ARRIVAL] * 2, "late": [PORT_ARRIVAL] * 2}
            timing[corner] = {"driver_arrival": start,
                              "load_arrival": {"early": [arrivals["early"]] * 2, "late": [arrivals["late"]] * 2},
                              "hold_slack": [hold, hold], "setup_slack": [setup, setup], "wire_delay": []}
        return {"chain": chain, "piece": piece, "driver": driver, "driver_kind": driver_kind, "load": load,
                "load_kind": load_kind, "driver_pin": out_pin, "load_pin": in_pin, "driver_net": None,
                "load_net": None, "cells": cell_records,
                "segments": [["", "", d] for d in distances], "distance_um": sum(distances),
                "routed_length_um": sum(distances), "timing": timing}

    def snapshot(self, view):
        data = {"format": "miskolc-scan-snapshot", "version": 1, "design": "synthetic",
                "corners": list(CORNERS), "clock": {"name": "test_clk", "port": "test_clk", "period_ps": PERIOD},
                "elements": {}, "latches": {}, "functional": {}, "hops": [], "wire_model": {}, "pin_caps": {},
                "trials": [], "ports": {}, "sessions": {}}
        for name in self.flops:
            data["elements"][name] = self.entity(name)
            flop = self.flops[name]
            data["functional"][name] = {"setup_slow_ps": flop.setup_ps, "hold_fast_ps": flop.hold_ps,
                                        "setup_fast_ps": None, "hold_slow_ps": None}
        data["guard"] = guard_section(data["functional"], SLOPE)
        for name in self.latches:
            data["latches"][name] = self.entity(name)
        for hop in view.hops():
            cells = [HoldCell(c.inst, c.x_um, c.y_um, c.master, c.dont_touch) for c in hop.cells]
            record = self.hop_record(hop.chain, hop.piece, hop.driver.name, hop.load.name, cells)
            for mine, theirs in zip(record["cells"], hop.cells):
                mine.update({"in_net": theirs.in_net, "out_net": theirs.out_net, "scan_only": theirs.scan_only,
                             "port_buffer": theirs.port_buffer, "removable": theirs.removable})
            record["driver_net"], record["load_net"] = hop.driver_net, hop.load_net
            record["driver_pin"], record["load_pin"] = hop.driver_pin, hop.load_pin
            data["hops"].append(record)
        for corner in CORNERS:
            data["wire_model"][corner] = {"early_per_um": WIRE_EARLY, "early_offset_ps": 0.0,
                                          "late_per_um": WIRE_LATE, "late_offset_ps": 0.0,
                                          "cap_per_um_ff": CAP_PER_UM, "detour": 1.0, "delay_samples": 0,
                                          "cap_samples": 0, "early_rms_ps": 0.0, "late_rms_ps": 0.0}
            caps = {}
            for master in masters():
                for pin, cap in PIN_CAPS.items():
                    caps["%s/%s" % (master, pin)] = cap
            data["pin_caps"][corner] = caps
        for chain in self.chain_specs:
            for port in (chain.scan_in, chain.scan_out):
                data["ports"][port] = {"x_um": self.ports[port].x_um, "y_um": self.ports[port].y_um}
        self.add_cell_trials(data)
        data["electrical"] = self.electrical_part(data)
        return data

    def electrical_part(self, data):
        """Liberty, limits and measured slews that follow the slew model exactly."""
        table = {"slews": [0.0, 100.0], "loads": [0.0, 100.0], "related": None,
                 "values": [[SLEW_BASE, SLEW_BASE + 100.0 * SLEW_PER_FF]] * 2}
        liberty = {}
        for name, master in masters().items():
            pins = {}
            for pin, direction in master.pins.items():
                output = direction == "OUTPUT"
                pins[pin] = {"direction": direction.lower(), "max_transition": None if output else SLEW_LIMIT,
                             "max_capacitance": CAP_LIMIT if output else None, "max_fanout": None,
                             "transition": [table] if output else []}
            liberty[name] = {"default_max_transition": SLEW_LIMIT, "default_max_fanout": None, "pins": pins}
        part = {"corners": {}, "violators": {mode: {corner: [] for corner in CORNERS}
                                             for mode in ("shift", "functional")}}
        for corner in CORNERS:
            nets, slews = {}, {}
            for name in list(self.flops) + list(self.latches):
                slews["%s/CLK" % name] = CLOCK_SLEW
            for hop in data["hops"]:
                pins = [hop["load_pin"]]
                for cell in reversed(hop["cells"]):
                    pins.insert(0, cell["inst"] + "/A")
                sources = [hop["driver_pin"]] + [cell["inst"] + "/Y" for cell in hop["cells"]]
                names = [hop["driver_net"]] + [cell["out_net"] for cell in hop["cells"]]
                for index, (net, source, far) in enumerate(zip(names, sources, pins)):
                    length = hop["segments"][index][2]
                    if index < len(hop["cells"]):
                        end = PIN_CAPS["A"]
                    elif hop["load_kind"] == "port":
                        end = 0.0
                    else:
                        end = PIN_CAPS["SI" if hop["load_kind"] == "element" else "D"]
                    total = CAP_PER_UM * length + end
                    if index == 0 and hop["driver_kind"] == "port":
                        start = PORT_SLEW
                    else:
                        start = SLEW_BASE + SLEW_PER_FF * total
                    moment = length * (CAP_PER_UM * length / 2.0 + end)
                    slews[source] = start
                    slews[far] = math.hypot(start, SLEW_RC * moment)
                    record = {"total_ff": total, "wire_ff": CAP_PER_UM * length, "fanout": 1,
                              "slew": {source: [SLEW_LIMIT, start], far: [SLEW_LIMIT, slews[far]]},
                              "capacitance": {}, "fanout_limit": {}}
                    if index > 0 or hop["driver_kind"] != "port":
                        record["capacitance"][source] = [CAP_LIMIT, total]
                    nets[net] = record
            part["corners"][corner] = {"nets": nets, "slews": slews, "liberty": liberty}
        return part

    def add_cell_trials(self, data):
        """Trial cells of every hold-cell master at three loads, so each has its own fit."""
        for master, extra in list(VT_OFFSETS.items()) + [("BUFx2_ASAP7_75t_R", 2.0)]:
            for load in (0.4, 0.8, 1.2):
                timing = {}
                for corner, factor in CORNERS.items():
                    early = (CELL_EARLY + extra) * factor + CELL_SLOPE * load
                    late = (CELL_LATE + extra) * factor + CELL_SLOPE * load
                    timing[corner] = {"load": None, "cell_delay": {"early": [early] * 2, "late": [late] * 2},
                                      "cell_load_ff": load}
                data["trials"].append({"driver": None, "load_inst": None, "cell": master, "timing": timing,
                                       "distance_um": 0.0})


def chain_spec_for(block):
    from miskolc_scan.chainspec import ChainSpec, ChainTarget

    return ChainSpec("scan_en", "test_mode", "test_clk",
                     [ChainTarget(c.name, c.scan_in, c.scan_out, c.target) for c in block.chain_specs])


def ceil_div(value, step):
    return int(math.ceil(value / step))


def guard_section(functional, slope):
    """Load-trial figures matching the functional slacks: setup falls and hold rises by slope ps per fF."""
    drivers = {}
    for name, figures in functional.items():
        corners = {}
        for corner in CORNERS:
            corners[corner] = {"setup_ps": figures.get("setup_%s_ps" % corner),
                               "hold_ps": figures.get("hold_%s_ps" % corner),
                               "setup_up": -slope, "setup_down": -slope, "hold_up": slope, "hold_down": slope,
                               "up_ff": 2.0, "down_ff": 1.0, "setup_restore_ps": 0.0, "hold_restore_ps": 0.0,
                               "slew_ps": [20.0, 30.0, 15.0]}
        drivers[name] = {"pin": name + "/QN", "corners": corners}
    return {"step_ff": 2.0, "drivers": drivers}


def set_functional(data, name, **slacks):
    """Set functional slacks (setup_slow_ps and the like) in both the functional and the guard section."""
    data["functional"][name].update(slacks)
    for key, value in slacks.items():
        check, corner, _ = key.split("_")
        data["guard"]["drivers"][name]["corners"][corner][check + "_ps"] = value
