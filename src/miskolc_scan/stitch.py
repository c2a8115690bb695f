"""Stitch at placement"""

import re
from dataclasses import dataclass, field
from typing import Dict, List

from . import kit
from .balance import Item, assignment, bisect, plan_slots
from .edits import EditList, Overlay, hop_record
from .errors import ScanError
from .model import FALL, RISE, Boundary, Chain, Element, Endpoint, Piece
from .netlist import INSTANCE, PORT
from .order import manhattan, order_nodes
from .scandef import ScanDef, piece_name
from .segments import add_dont_touch, add_macro_runs, element_node, groups_of, segment_node, segments_of
from .sites import place_new_cells
from .trees import first_stages, nearest_macro, synchronizer_segments, trace_clock
from .unstitch import find_stock_chains


@dataclass
class StitchResult:
    design: str
    elements: Dict[str, Element]
    chains: List[Chain]
    segments: list
    edits: EditList
    latches: Dict[str, dict] = field(default_factory=dict)
    notes: List[str] = field(default_factory=list)

    def scandef(self):
        kinds = {segment.members[0]: segment.kind for segment in self.segments}
        macro_ends = {segment.members[0]: tuple(segment.macro_ends) for segment in self.segments
                      if any(segment.macro_ends)}
        return ScanDef(self.design, [piece for chain in self.chains for piece in chain.pieces], kinds, macro_ends)


# checks and element extraction

def check_ports(netlist, chain_spec):
    for port in chain_spec.ports():
        if not netlist.port_exists(port):
            raise ScanError("port %s of the chain spec is missing from the database" % port)
    for target in chain_spec.chains:
        if netlist.ports[target.scan_in].direction == "OUTPUT":
            raise ScanError("scan-in port %s of chain %s is an output" % (target.scan_in, target.name))
        if netlist.ports[target.scan_out].direction == "INPUT":
            raise ScanError("scan-out port %s of chain %s is an input" % (target.scan_out, target.name))


def check_cells(netlist, liberty_cells=None):
    for name in sorted(netlist.instances):
        master = netlist.instances[name].master
        if kit.is_sequential(master) and not kit.is_scan_flop(master) and not kit.is_clock_gate(master):
            raise ScanError("%s (%s) is a sequential cell but no scan element of the kit" % (name, master))
        if liberty_cells is not None and kit.is_scan_flop(master) and master not in liberty_cells:
            raise ScanError("scan element %s has master %s, which no Liberty file defines" % (name, master))


def extract_elements(netlist, settings):
    elements = {}
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        if not kit.is_scan_flop(instance.master):
            continue
        trace = trace_clock(netlist, name)
        elements[name] = Element(
            name=name,
            master=instance.master,
            edge=trace.edge,
            tree=trace.tree,
            x_um=instance.x_um,
            y_um=instance.y_um,
            dont_touch=instance.dont_touch,
            macro_adjacent=nearest_macro(instance.x_um, instance.y_um, netlist.macros, settings.macro_distance_um),
            clock_net=trace.clock_net,
        )
    if not elements:
        raise ScanError("the database holds no scan element")
    return elements


def _through_buffers(netlist, net):
    return netlist.source_through(net, lambda master: kit.is_buffer(master) or kit.is_inverter(master))[0]


def scan_flops(netlist):
    return sorted(name for name, instance in netlist.instances.items() if kit.is_scan_flop(instance.master))


def check_unstitched(netlist, names):
    """Refuse an SI that an element or latch drives already; accept ties, ports and no net."""
    for name in sorted(names):
        net = netlist.pin_net(name, kit.SCAN_IN_PIN)
        if not net:
            continue
        driver = _through_buffers(netlist, net)
        if driver is None or driver[0] == PORT:
            continue
        master = netlist.master_of(driver[1])
        if kit.is_scan_flop(master) or kit.is_latch(master):
            raise ScanError("SI pin of %s is already driven by %s (%s), so the database is stitched; "
                            "--remove-stock-chains takes the chains of the stock stitch apart"
                            % (name, driver[1], master))
        if not kit.is_tie(master):
            raise ScanError("SI pin of %s is driven by %s (%s); a tie or no connection is expected"
                            % (name, driver[1], master))


# ordering

def _port_point(netlist, port):
    entry = netlist.ports[port]
    return (entry.x_um, entry.y_um)


def _centre(nodes):
    count = sum(len(node.members) for node in nodes)
    x = sum(node.centre[0] * len(node.members) for node in nodes) / count
    y = sum(node.centre[1] * len(node.members) for node in nodes) / count
    return (x, y)


def _order_partitions(parts, start):
    """Falling partitions first, then by tree, each time the nearest next."""
    ordered = []
    here = start
    for edge in (FALL, RISE):
        left = [p for p in parts if p.edge == edge]
        while left:
            pick = min(left, key=lambda p: (manhattan(here, parts[p][1]), p.tree))
            ordered.append(pick)
            here = parts[pick][1]
            left.remove(pick)
    return ordered


def _pick_junction(nodes, elements, point):
    free = [node for node in nodes if not node.fixed and not elements[node.members[0]].dont_touch]
    if not free:
        return None
    return min(free, key=lambda node: (manhattan(point, node.entry), node.members[0]))


def build_chain(target, slot_items, elements, netlist, kinds, lone_first_stages, settings):
    scan_in_point = _port_point(netlist, target.scan_in)
    scan_out_point = _port_point(netlist, target.scan_out)

    nodes_by_partition = {}
    for item in slot_items:
        nodes_by_partition.setdefault(item.partition, []).append(item.key)
    parts = {p: (nodes, _centre(nodes)) for p, nodes in nodes_by_partition.items()}
    sequence = _order_partitions(parts, scan_in_point)

    ordered_pieces = []
    here = scan_in_point
    previous = None
    for index, partition in enumerate(sequence):
        nodes = list(parts[partition][0])
        goal = parts[sequence[index + 1]][1] if index + 1 < len(sequence) else scan_out_point
        head = []
        if previous is not None and previous.edge == FALL and partition.edge == RISE:
            junction = _pick_junction(nodes, elements, here)
            if junction is not None:
                nodes.remove(junction)
                head = [junction]
                here = junction.exit
        order = order_nodes(nodes, here, goal)
        ordered = head + [nodes[i] for i in order]
        ordered_pieces.append((partition, ordered))
        if ordered:
            here = ordered[-1].exit
        previous = partition
    return assemble_chain(target, ordered_pieces, elements, kinds, lone_first_stages)


def assemble_chain(target, ordered_pieces, elements, kinds, lone_first_stages, settled=()):
    """Pieces, boundaries and segments of a chain from its ordered nodes.

    ordered_pieces lists (partition, nodes) in shift order. After a falling
    piece, the first free element of a rising piece becomes the junction.
    Elements in settled already sit in a kept dont-touch segment, so their
    segment is not grown again.
    """
    ordered_pieces = [(partition, list(nodes)) for partition, nodes in ordered_pieces if nodes]
    for (before, _), (after, _) in zip(ordered_pieces, ordered_pieces[1:]):
        if before.edge == RISE and after.edge == FALL:
            raise ScanError("chain %s would need a rising-to-falling hop" % target.name)
        if before == after:
            raise ScanError("chain %s holds two neighbouring pieces of partition %s" % (target.name, before.name))

    # keep the chain from ending on a synchronizer's first stage
    if ordered_pieces:
        last = ordered_pieces[-1][1]
        if last[-1].members[-1] in lone_first_stages:
            movable = [i for i in range(len(last) - 1) if last[i].members[-1] not in lone_first_stages]
            if not movable:
                raise ScanError("chain %s would end on synchronizer first stage %s"
                                % (target.name, last[-1].members[-1]))
            last.append(last.pop(movable[-1]))

    pieces_nodes = []
    boundaries = []
    macro_ends = {}
    previous = None
    for partition, nodes in ordered_pieces:
        if previous is not None:
            if previous.edge == FALL and partition.edge == RISE:
                free = [i for i, node in enumerate(nodes)
                        if not node.fixed and not elements[node.members[0]].dont_touch]
                if not free:
                    raise ScanError("piece of partition %s in chain %s holds only fixed segments and "
                                    "dont-touch elements, so none can be its junction" % (partition.name, target.name))
                junction = nodes.pop(free[0])
                boundaries.append(Boundary.junction(junction.members[0]))
            else:
                boundaries.append(Boundary.latch(None))
        nodes = add_macro_runs(nodes, elements, kinds)
        nodes = add_dont_touch(nodes, elements, kinds, settled, macro_ends)
        pieces_nodes.append((partition, nodes))
        previous = partition

    # pieces with their ends
    length = sum(len(node.members) for _, nodes in pieces_nodes for node in nodes) \
        + sum(1 for boundary in boundaries if boundary.kind == "junction")
    slack = target.length + 1 - length
    pieces = []
    for index, (partition, nodes) in enumerate(pieces_nodes):
        name = piece_name(target.name, index)
        start = Endpoint.of_port(target.scan_in) if index == 0 else None
        stop = Endpoint.of_port(target.scan_out) if index == len(pieces_nodes) - 1 else None
        count = sum(len(node.members) for node in nodes)
        pieces.append(Piece(name, partition.name, count + slack, start, stop, groups_of(nodes)))
    chain = Chain(target.name, target.scan_in, target.scan_out, target.length, pieces, boundaries)
    segments = []
    for _, nodes in pieces_nodes:
        segments.extend(segments_of(nodes, kinds, macro_ends))
    return chain, segments


# latches and connection edits

def _unique(name, taken):
    candidate = name
    counter = 1
    while candidate in taken:
        candidate = "%s_%d" % (name, counter)
        counter += 1
    taken.add(candidate)
    return candidate


def _clean(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text.replace("\\", ""))


def place_latches(chains, elements, netlist, settings):
    """Name, master and place each lockup latch, and close the piece ends."""
    taken_instances = set(netlist.instances)
    latches = {}
    for chain in chains:
        order_by_piece = [piece.order for piece in chain.pieces]
        for index, boundary in enumerate(list(chain.boundaries)):
            before, after = chain.pieces[index], chain.pieces[index + 1]
            if boundary.kind == "junction":
                before.stop = Endpoint.of_pin(boundary.element, kit.SCAN_IN_PIN)
                after.start = Endpoint.of_pin(boundary.element, kit.SCAN_OUT_PIN)
                continue
            driver = elements[order_by_piece[index][-1]]
            load = elements[order_by_piece[index + 1][0]]
            master = kit.lockup_master_for(driver.master, settings)
            name = _unique("%s_lockup%d" % (chain.name, index), taken_instances)
            latches[name] = {
                "master": master,
                "clock_net": driver.clock_net,
                "launch": driver.name,
                "x_um": round((driver.x_um + load.x_um) / 2.0, 4),
                "y_um": round((driver.y_um + load.y_um) / 2.0, 4),
                "chain": chain.name,
            }
            chain.boundaries[index] = Boundary.latch(name, master)
            before.stop = Endpoint.of_pin(name, kit.LATCH_DATA_PIN)
            after.start = Endpoint.of_pin(name, kit.LATCH_OUT_PIN)
    return latches


def _own_enable_buffer(netlist, net, scan_enable):
    """True when net is a branch of the scan enable that feeds one pin alone."""
    if not net or len(netlist.loads(net)) != 1:
        return False
    driver = netlist.driver(net)
    if driver is None or driver[0] != INSTANCE or not kit.is_buffer(netlist.master_of(driver[1])):
        return False
    source = _through_buffers(netlist, net)
    return source is not None and source[0] == PORT and source[1] == scan_enable


def _scan_load_point(hop, elements, latches, netlist, port_buffers):
    """Where the first scan load of a hop sits: its latch, SI pin, port buffer or port."""
    if hop.latch:
        latch = latches[hop.latch]
        return (latch["x_um"], latch["y_um"])
    if hop.load is not None:
        return (elements[hop.load].x_um, elements[hop.load].y_um)
    if hop.load_port in port_buffers:
        buffer = netlist.instances[port_buffers[hop.load_port][0]]
        return (buffer.x_um, buffer.y_um)
    return _port_point(netlist, hop.load_port)


def _functional_loads(view, net, hop, port_buffers):
    """Connections on a scan driver's net other than the driver, the hop's own load and port buffers."""
    count = view.connection_count(net) - 1
    if hop.load is not None and view.pin_net(hop.load, kit.SCAN_IN_PIN) == net:
        count -= 1

    # Kept scan-out port buffers still hang on the old tails until their
    # own hop moves them, so none of them is a functional load.
    for buffer, in_pin, _ in port_buffers.values():
        if view.pin_net(buffer, in_pin) == net:
            count -= 1
    return count


def connection_edits(design, chains, elements, latches, netlist, chain_spec, step="stitch", scandef_name="scan.def",
                     stock=None, defer_latch_clocks=False, isolate_um=None):
    edits = EditList(design, step, scandef_name)
    taken_nets = set(netlist.nets)
    view = Overlay(netlist)
    touched = set()
    port_buffers = stock.port_buffers if stock is not None else {}

    def add(op, reason, hop=None, **fields):
        edit = edits.add(op, reason, hop, **fields)
        failure = view.check_and_apply(edit)
        if failure:
            raise ScanError("internal edit %s fails its own precondition: %s" % (op, failure))

    def output_net(inst, pin, hop):
        net = view.pin_net(inst, pin)
        if net:
            return net
        net = _unique(_clean("%s_%s" % (inst, pin)), taken_nets)
        add("create_net", "scan output %s/%s has no net" % (inst, pin), hop, net=net)
        add("connect", "drive the new scan net", hop, inst=inst, pin=pin, from_net=None, to_net=net)
        return net

    # take the stock chains apart
    if stock is not None:
        reason = "stock chain taken apart"
        for name in stock.si_pins:
            current = view.pin_net(name, kit.SCAN_IN_PIN)
            touched.add(current)
            add("connect", reason, None, inst=name, pin=kit.SCAN_IN_PIN, from_net=current, to_net=None)
        for port in stock.ports:
            current = view.port_net(port)
            touched.add(current)
            add("connect_port", reason, None, port=port, from_net=current, to_net=None)
        for name in stock.buffers:
            master = netlist.master_of(name)
            for pin in kit.passing_pins(master):
                current = view.pin_net(name, pin)
                if current:
                    touched.add(current)
                    add("connect", "scan-only buffer of a stock chain removed", None,
                        inst=name, pin=pin, from_net=current, to_net=None)
            add("remove_cell", "scan-only buffer of a stock chain removed", None, inst=name, master=master)

    # scan enable
    enable_net = netlist.port_net(chain_spec.scan_enable)
    if not enable_net:
        enable_net = _unique(_clean(chain_spec.scan_enable), taken_nets)
        add("create_net", "scan-enable port has no net", None, net=enable_net)
        add("connect_port", "scan-enable port has no net", None,
            port=chain_spec.scan_enable, from_net=None, to_net=enable_net)
    taken_instances = set(netlist.instances) | set(latches)

    # Branches of the enable tree that already reach an element. A new load
    # joins the branch of its nearest element, because on a placed database
    # no repair follows the stitch, and loads hung on the port's own net
    # slowed every enable pin of the image pipeline by about 80 ps.
    branches = []
    for name in sorted(elements):
        if elements[name].dont_touch:
            continue
        net = view.pin_net(name, kit.SCAN_ENABLE_PIN)
        if net and net != enable_net:
            source, cells = netlist.source_through(net, lambda master: kit.is_buffer(master) or kit.is_inverter(master))
            inversions = sum(1 for cell in cells if kit.is_inverter(netlist.master_of(cell)))
            if (source is not None and source[0] == PORT and source[1] == chain_spec.scan_enable
                    and inversions % 2 == 0):
                branches.append((elements[name].x_um, elements[name].y_um, name, net))

    # Compare distances in whole nanometres, so that a tie on the
    # database grid goes to the lower element name and not to a rounding bit.
    def grid_distance(first, second):
        return sum(abs(round(a * 1000.0) - round(b * 1000.0)) for a, b in zip(first, second))

    def enable_branch(name):
        if not branches:
            return enable_net
        point = (elements[name].x_um, elements[name].y_um)
        return min(branches, key=lambda entry: (grid_distance(point, entry[:2]), entry[2]))[3]

    for name in sorted(elements):
        current = view.pin_net(name, kit.SCAN_ENABLE_PIN)

        # A dont-touch load makes the resizer stop with RSZ-3006 when it
        # buffers the scan-enable net, so each dont-touch element gets its
        # own branch buffer beside it.
        if elements[name].dont_touch and _own_enable_buffer(netlist, current, chain_spec.scan_enable):
            buffer = netlist.driver(current)[1]
            source = view.pin_net(buffer, kit.BUFFER_IN_PIN)
            branch = enable_branch(name)
            if source == enable_net and branch != enable_net:
                touched.add(source)
                add("connect", "own scan-enable buffer of dont-touch element %s to the nearest enable branch" % name,
                    None, inst=buffer, pin=kit.BUFFER_IN_PIN, from_net=source, to_net=branch)
            continue
        if elements[name].dont_touch:
            buffer = _unique(_clean("%s_se_buf" % name), taken_instances)
            branch = _unique(_clean("%s_se" % name), taken_nets)
            reason = "scan enable of dont-touch element %s through a buffer of its own" % name
            add("add_cell", reason, None, inst=buffer, master=kit.ISOLATION_BUFFER,
                x_um=round(elements[name].x_um, 4), y_um=round(elements[name].y_um, 4))
            add("create_net", reason, None, net=branch)
            add("connect", reason, None, inst=buffer, pin=kit.BUFFER_IN_PIN, from_net=None,
                to_net=enable_branch(name))
            add("connect", reason, None, inst=buffer, pin=kit.BUFFER_OUT_PIN, from_net=None, to_net=branch)
            if current:
                touched.add(current)
            add("connect", reason, None, inst=name, pin=kit.SCAN_ENABLE_PIN, from_net=current, to_net=branch)
            continue

        if current == enable_net:
            continue
        if current:
            driver = _through_buffers(netlist, current)
            if driver is not None and driver[0] == PORT and driver[1] == chain_spec.scan_enable:
                continue
            touched.add(current)
        add("connect", "scan enable from %s" % chain_spec.scan_enable, None,
            inst=name, pin=kit.SCAN_ENABLE_PIN, from_net=current, to_net=enable_branch(name))

    # hops
    for chain in chains:
        for hop in chain.hops():
            record = hop_record(chain.name, hop.piece, hop.driver or hop.driver_port, hop.load or hop.load_port)
            if hop.driver is None and hop.driver_port in port_buffers:
                buffer, _, out_pin = port_buffers[hop.driver_port]
                net = output_net(buffer, out_pin, record)
            elif hop.driver is None:
                net = view.port_net(hop.driver_port)
                if not net:
                    net = _unique(_clean(hop.driver_port), taken_nets)
                    add("create_net", "scan-in port has no net", record, net=net)
                    add("connect_port", "scan-in port has no net", record,
                        port=hop.driver_port, from_net=None, to_net=net)
            else:
                net = output_net(hop.driver, kit.SCAN_OUT_PIN, record)
                # A long new scan wire on a driver with functional loads would
                # slow those paths until the tree stage's repair, so it hangs
                # on a buffer beside the driver instead.
                driver = elements[hop.driver]
                point = _scan_load_point(hop, elements, latches, netlist, port_buffers)
                length = manhattan((driver.x_um, driver.y_um), point)
                if (isolate_um is not None and not driver.dont_touch and length > isolate_um
                        and _functional_loads(view, net, hop, port_buffers) > 0):
                    buffer = _unique(_clean("miskolc_iso_%s" % hop.driver), taken_instances)
                    branch = _unique(_clean("%s_scan" % hop.driver), taken_nets)
                    reason = ("scan wire of %.1f um from %s, which has functional loads, through a buffer "
                              "beside it" % (length, hop.driver))
                    add("add_cell", reason, record, inst=buffer, master=kit.ISOLATION_BUFFER,
                        x_um=round(driver.x_um, 4), y_um=round(driver.y_um, 4))
                    add("create_net", reason, record, net=branch)
                    add("connect", reason, record, inst=buffer, pin=kit.BUFFER_IN_PIN, from_net=None, to_net=net)
                    add("connect", reason, record, inst=buffer, pin=kit.BUFFER_OUT_PIN, from_net=None, to_net=branch)
                    net = branch
            if hop.latch:
                latch = latches[hop.latch]
                add("add_cell", "lockup latch between clock trees", record,
                    inst=hop.latch, master=latch["master"], x_um=latch["x_um"], y_um=latch["y_um"])
                add("connect", "lockup latch data", record,
                    inst=hop.latch, pin=kit.LATCH_DATA_PIN, from_net=None, to_net=net)
                if defer_latch_clocks:
                    add("defer_clock", "lockup latch joins the driver's leaf net once the tree is built", record,
                        inst=hop.latch, pin=kit.LATCH_CLOCK_PIN, launch=latch["launch"])
                else:
                    add("connect", "lockup latch clocked by the driver's clock", record,
                        inst=hop.latch, pin=kit.LATCH_CLOCK_PIN, from_net=None, to_net=latch["clock_net"])
                latch_net = _unique(_clean(hop.latch + "_q"), taken_nets)
                add("create_net", "lockup latch output", record, net=latch_net)
                add("connect", "lockup latch output", record,
                    inst=hop.latch, pin=kit.LATCH_OUT_PIN, from_net=None, to_net=latch_net)
                net = latch_net
            # The flow holds every net that feeds a dont-touch cell, and the
            # resizer then stops with ODB-0372 on the functional loads that
            # share it, so the SI of a dont-touch element hangs on a buffer of
            # its own unless the driver is dont-touch too.
            isolate = (hop.load is not None and elements[hop.load].dont_touch and not hop.latch
                       and (hop.driver is None or not elements[hop.driver].dont_touch))
            if isolate:
                buffer = _unique(_clean("%s_si_buf" % hop.load), taken_instances)
                branch = _unique(_clean("%s_si" % hop.load), taken_nets)
                reason = "scan input of dont-touch element %s through a buffer of its own" % hop.load
                add("add_cell", reason, record, inst=buffer, master=kit.ISOLATION_BUFFER,
                    x_um=round(elements[hop.load].x_um, 4), y_um=round(elements[hop.load].y_um, 4))
                add("create_net", reason, record, net=branch)
                add("connect", reason, record, inst=buffer, pin=kit.BUFFER_IN_PIN, from_net=None, to_net=net)
                add("connect", reason, record, inst=buffer, pin=kit.BUFFER_OUT_PIN, from_net=None, to_net=branch)
                net = branch
            if hop.load is not None:
                current = view.pin_net(hop.load, kit.SCAN_IN_PIN)
                if current != net:
                    if current:
                        touched.add(current)
                    add("connect", "scan hop", record,
                        inst=hop.load, pin=kit.SCAN_IN_PIN, from_net=current, to_net=net)
            elif hop.load_port in port_buffers:
                buffer, in_pin, _ = port_buffers[hop.load_port]
                current = view.pin_net(buffer, in_pin)
                if current != net:
                    if current:
                        touched.add(current)
                    add("connect", "buffer of the scan-out port driven by the last element", record,
                        inst=buffer, pin=in_pin, from_net=current, to_net=net)
            else:
                current = view.port_net(hop.load_port)
                if current != net:
                    if current:
                        touched.add(current)
                    add("connect_port", "scan-out port driven by the last element", record,
                        port=hop.load_port, from_net=current, to_net=net)

    # ties and nets left without a load
    touched.discard(None)
    for net in sorted(touched):
        if not view.net_exists(net):
            continue
        drivers = netlist.drivers(net)
        if view.connection_count(net) == 0:
            add("remove_net", "net left without connections by the stitch", None, net=net)
            continue
        if len(drivers) == 1 and drivers[0][0] == INSTANCE and view.connection_count(net) == 1:
            tie = drivers[0][1]
            master = netlist.master_of(tie)
            if kit.is_tie(master) and view.pin_net(tie, drivers[0][2]) == net:
                add("connect", "tie cell left without loads", None,
                    inst=tie, pin=drivers[0][2], from_net=net, to_net=None)
                add("remove_cell", "tie cell left without loads", None, inst=tie, master=master)
                add("remove_net", "tie net left without connections", None, net=net)
    return edits


# the whole stitch

def stitch(netlist, chain_spec, settings, clock_ports=(), liberty_cells=None, progress=print,
           remove_stock_chains=False, defer_latch_clocks=False, placement=None):
    check_ports(netlist, chain_spec)
    stock = None
    if remove_stock_chains:
        stock = take_stock_chains(netlist, chain_spec, progress)
    else:
        check_unstitched(netlist, scan_flops(netlist))
    check_cells(netlist, liberty_cells)
    check_latch_masters(netlist, settings, liberty_cells)

    elements = extract_elements(netlist, settings)
    progress("%d scan elements on %d trees" % (len(elements), len({e.tree for e in elements.values()})))
    clock_ports = set(clock_ports) | {chain_spec.test_clock}
    clock_ports |= {e.tree for e in elements.values() if e.tree in netlist.ports}

    # synchronizers
    kinds = {}
    synchronizers = synchronizer_segments(netlist, elements, clock_ports)
    in_segment = set()
    for segment in synchronizers:
        for name in segment.members:
            kinds[name] = "synchronizer"
            in_segment.add(name)
    lone_first_stages = first_stages(netlist, elements, clock_ports) - in_segment

    # composition of each chain
    counts = {}
    for element in elements.values():
        counts[element.partition] = counts.get(element.partition, 0) + 1
    targets = [target.length for target in chain_spec.chains]
    slots = plan_slots(counts, targets)

    # bisection over units that keep segments whole
    items = []
    for segment in synchronizers:
        first = elements[segment.members[0]]
        node = segment_node(segment.members, elements)
        x, y = node.centre
        items.append(Item(node, first.partition, len(segment.members), x, y))
    for name in sorted(elements):
        if name in in_segment:
            continue
        element = elements[name]
        items.append(Item(element_node(element), element.partition, 1, element.x_um, element.y_um))
    shares = bisect(slots, items)

    # match slots to chain ports by location
    size = len(slots)
    cost = []
    for slot_index in range(size):
        members = shares[slot_index]
        weight = sum(item.weight for item in members) or 1
        cx = sum(item.x_um * item.weight for item in members) / weight
        cy = sum(item.y_um * item.weight for item in members) / weight
        row = []
        for target in chain_spec.chains:
            if abs(slots[slot_index].length - target.length) > 1:
                row.append(1e12)
                continue
            row.append(manhattan(_port_point(netlist, target.scan_in), (cx, cy))
                       + manhattan((cx, cy), _port_point(netlist, target.scan_out)))
        cost.append(row)
    columns = assignment(cost)

    chains, segments = [], []
    for slot_index, column in enumerate(columns):
        target = chain_spec.chains[column]
        if abs(slots[slot_index].length - target.length) > 1:
            raise ScanError("no balance of chain lengths matches the chain spec")
        chain, chain_segments = build_chain(
            target, shares[slot_index], elements, netlist, kinds, lone_first_stages, settings)
        chains.append(chain)
        segments.extend(chain_segments)
    order = {target.name: i for i, target in enumerate(chain_spec.chains)}
    chains.sort(key=lambda chain: order[chain.name])
    progress("%d chains ordered, %d fixed segments" % (len(chains), len(segments)))

    for chain in chains:
        if abs(chain.length - chain.target) > 1:
            raise ScanError("chain %s came out with %d elements against a target of %d"
                            % (chain.name, chain.length, chain.target))

    latches = place_latches(chains, elements, netlist, settings)
    edits = connection_edits(netlist.design, chains, elements, latches, netlist, chain_spec,
                             stock=stock, defer_latch_clocks=defer_latch_clocks,
                             isolate_um=settings.isolate_scan_wire_um)
    notes = place_in_sites(edits, latches, placement, netlist, settings, progress)
    progress("%d edits, %d lockup latches" % (len(edits.edits), len(latches)))
    return StitchResult(netlist.design, elements, chains, segments, edits, latches, notes)


def take_stock_chains(netlist, chain_spec, progress=print):
    stock = find_stock_chains(netlist, chain_spec, scan_flops(netlist))
    progress("stock chains: %d SI pins, %d scan-out ports and %d scan-only buffers to take away, "
             "%d port buffers kept" % (len(stock.si_pins), len(stock.ports), len(stock.buffers),
                                       len(stock.port_buffers)))
    return stock


def check_latch_masters(netlist, settings, liberty_cells=None):
    for master in (settings.lockup_rise, settings.lockup_fall):
        if master not in netlist.masters:
            raise ScanError("lockup latch master %s is unknown to the database" % master)
        if liberty_cells is not None and master not in liberty_cells:
            raise ScanError("lockup latch master %s is in no Liberty file" % master)


def place_in_sites(edits, latches, placement, netlist, settings, progress=print):
    """Put every new cell in a free legal site, and return the notes for the report."""
    notes = []
    if placement is not None and placement.get("legal"):
        place_new_cells(edits, placement, netlist.masters, settings.site_search_um, progress)
        for edit in edits.edits:
            if edit["op"] == "add_cell" and edit["inst"] in latches:
                latches[edit["inst"]]["x_um"] = edit["x_um"]
                latches[edit["inst"]]["y_um"] = edit["y_um"]
    elif placement is not None:
        notes.append("the database is not legally placed (%d cells off the site grid), so new cells sit at "
                     "their nets' point until the flow legalizes them" % placement.get("off_grid", 0))
        progress(notes[-1])
    return notes


# report

def report_text(result, netlist):
    lines = ["Stitch report for %s" % result.design, ""]
    counts = {}
    for element in result.elements.values():
        counts.setdefault((element.tree, element.edge), 0)
        counts[(element.tree, element.edge)] += 1
    lines.append("Scan elements by tree and edge")
    lines.append("  %-40s %-5s %6s" % ("tree", "edge", "count"))
    for (tree, edge), count in sorted(counts.items()):
        lines.append("  %-40s %-5s %6d" % (tree, edge, count))
    lines.append("  %-40s %-5s %6d" % ("total", "", len(result.elements)))
    lines.append("")

    lines.append("Chains")
    lines.append("  %-12s %6s %6s %6s %7s %9s  %s" % ("chain", "target", "length", "pieces", "latches", "junctions", "scan-in to scan-out"))
    for chain in result.chains:
        junctions = sum(1 for b in chain.boundaries if b.kind == "junction")
        lines.append("  %-12s %6d %6d %6d %7d %9d  %s to %s" % (
            chain.name, chain.target, chain.length, len(chain.pieces), len(chain.latches), junctions,
            chain.scan_in, chain.scan_out))
    lines.append("")

    lines.append("Lockup latches")
    if not result.latches:
        lines.append("  none")
    for name in sorted(result.latches):
        latch = result.latches[name]
        lines.append("  %s  %s  clock net %s of %s  at (%.3f, %.3f)" % (
            name, latch["master"], latch["clock_net"], latch["launch"], latch["x_um"], latch["y_um"]))
    lines.append("")

    lines.append("Fixed segments")
    if not result.segments:
        lines.append("  none")
    for segment in result.segments:
        lines.append("  %-12s %s" % (segment.kind, " ".join(segment.members)))
    lines.append("")

    lines.append("Edits")
    for op in ("create_net", "connect", "connect_port", "add_cell", "remove_cell", "remove_net", "swap_master",
               "defer_clock"):
        lines.append("  %-13s %6d" % (op, result.edits.count(op)))
    lines.append("")
    lines.append("Refusals")
    lines.append("  none")
    for note in result.notes:
        lines.append("Note: %s" % note)
    return "\n".join(lines) + "\n"
