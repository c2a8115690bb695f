"""Replay on a new netlist drop"""

import bisect
import json
import os
from dataclasses import dataclass, field
from typing import List

from .errors import ScanError
from .model import FALL, RISE
from .order import manhattan, order_nodes
from .scandef import group_chains, read_scandef
from .segments import add_dont_touch, add_macro_runs, element_node, segment_node
from .stitch import (StitchResult, assemble_chain, check_cells, check_latch_masters, check_ports,
                     check_unstitched, connection_edits, extract_elements, place_in_sites, place_latches,
                     scan_flops, take_stock_chains)
from .trees import first_stages, synchronizer_segments


@dataclass
class ReplayLog:
    removed: List[str] = field(default_factory=list)
    repartitioned: List[str] = field(default_factory=list)
    added: List[tuple] = field(default_factory=list)
    new_pieces: List[tuple] = field(default_factory=list)
    moved: List[tuple] = field(default_factory=list)
    kept_segments: List[tuple] = field(default_factory=list)
    rebuilt_segments: int = 0
    old_macro_segments: int = 0
    dropped_latches: List[str] = field(default_factory=list)
    old_chains: list = field(default_factory=list)
    stock: object = None


def old_target(chain):
    """Target length that the old SCANDEF was written for, from its MAXBITS."""
    piece = chain.pieces[0]
    if piece.maxbits is None:
        return None
    return piece.maxbits - len(piece) + chain.length - 1


def check_spec_unchanged(old_chains, chain_spec, netlist):
    names = [chain.name for chain in old_chains]
    spec_names = [target.name for target in chain_spec.chains]
    if sorted(names) != sorted(spec_names):
        extra = sorted(set(names) ^ set(spec_names))
        raise ScanError("the chain spec has changed: chain %s is in only one of the SCANDEF and the chain spec"
                        % extra[0])
    for chain in old_chains:
        target = chain_spec.chain(chain.name)
        if (chain.scan_in, chain.scan_out) != (target.scan_in, target.scan_out):
            raise ScanError("the chain spec has changed: chain %s ran from %s to %s and now from %s to %s"
                            % (chain.name, chain.scan_in, chain.scan_out, target.scan_in, target.scan_out))
        before = old_target(chain)
        if before is not None and before != target.length:
            raise ScanError("the chain spec has changed: chain %s had a target of %d and now has %d"
                            % (chain.name, before, target.length))
    check_ports(netlist, chain_spec)


class Carried:
    """One chain's pieces as partitions and node lists, carried from the old order."""

    def __init__(self, target):
        self.target = target
        self.name = target.name
        self.pieces = []

    @property
    def length(self):
        return sum(len(node.members) for _, nodes in self.pieces for node in nodes)

    def partitions(self):
        return [partition for partition, _ in self.pieces]

    def piece_of(self, partition):
        for part, nodes in self.pieces:
            if part == partition:
                return nodes
        return None


def _insertion_cost(nodes, index, node):
    before = nodes[index - 1] if index > 0 else None
    after = nodes[index] if index < len(nodes) else None
    cost = 0.0
    if before is not None:
        cost += manhattan(before.exit, node.entry)
    if after is not None:
        cost += manhattan(node.exit, after.entry)
    if before is not None and after is not None:
        cost -= manhattan(before.exit, after.entry)
    return cost


def _first_open(carried, partition):
    """First index at which an element may go in; a junction keeps its place."""
    position = carried.partitions().index(partition)
    if position > 0 and carried.pieces[position - 1][0].edge == FALL and partition.edge == RISE:
        return 1
    return 0


class Slots:
    """Insertion points that leave every kept segment as it was.

    A dont-touch element placed beside a kept segment would be joined to it
    at assembly, and any element placed at the dont-touch end of a kept
    dont-touch segment would take a hop that the segment holds fixed.
    """

    def __init__(self, elements, kept):
        self.elements = elements
        self.kept = kept

    def is_kept(self, node):
        return node is not None and node.fixed and self.kept.get(node.members[0]) is node

    def allowed(self, nodes, index, node):
        before = nodes[index - 1] if index > 0 else None
        after = nodes[index] if index < len(nodes) else None
        dont_touch = any(self.elements[name].dont_touch for name in node.members)
        for neighbour, end in ((before, -1), (after, 0)):
            if not self.is_kept(neighbour):
                continue
            if dont_touch or self.elements[neighbour.members[end]].dont_touch:
                return False
        return True


def _cheapest_slot(chains, partition, node, slots=None):
    best = None
    for carried in chains:
        nodes = carried.piece_of(partition)
        if nodes is None:
            continue
        for index in range(_first_open(carried, partition), len(nodes) + 1):
            if slots is not None and not slots.allowed(nodes, index, node):
                continue
            cost = _insertion_cost(nodes, index, node)
            if best is None or cost < best[0]:
                best = (cost, carried, index)
    if best is None and slots is not None:
        return _cheapest_slot(chains, partition, node)
    return best


def _movable(carried, partition):
    nodes = carried.piece_of(partition)
    if not nodes:
        return []
    first = _first_open(carried, partition)
    ends = sorted({first, len(nodes) - 1})
    return [(carried, index) for index in ends
            if first <= index < len(nodes) and not nodes[index].fixed]


def balance(chains, log, slots=None):
    """Move elements at piece ends between pieces of one partition until every
    chain is within one element of its target."""
    for _ in range(100000):
        out = [c for c in chains if abs(c.length - c.target.length) > 1]
        if not out:
            return
        chain = out[0]
        giving = chain.length > chain.target.length + 1

        # shortest path of chains that share a partition
        def room(other):
            if giving:
                return other.length < other.target.length + 1
            return other.length > other.target.length - 1

        previous = {chain.name: None}
        queue = [chain]
        found = None
        while queue and found is None:
            current = queue.pop(0)
            for other in chains:
                if other.name in previous:
                    continue
                shared = [p for p in current.partitions() if p in other.partitions()]
                source, sink = (current, other) if giving else (other, current)
                usable = [p for p in shared if _movable(source, p)]
                if not usable:
                    continue
                previous[other.name] = (current, usable[0])
                if room(other):
                    found = other
                    break
                queue.append(other)
        if found is None:
            raise ScanError("no legal balance exists: chain %s has %d elements against a target of %d and "
                            "no chain that shares a partition with it can %s one"
                            % (chain.name, chain.length, chain.target.length, "take" if giving else "give"))

        # move one element along each link of the path
        links = []
        node_chain = found
        while previous[node_chain.name] is not None:
            current, partition = previous[node_chain.name]
            links.append((current, node_chain, partition))
            node_chain = current
        for near, far, partition in reversed(links):
            source, sink = (near, far) if giving else (far, near)
            sink_nodes = sink.piece_of(partition)
            options = _movable(source, partition)
            best = None
            for strict in (True, False):
                for carried, index in options:
                    node = carried.piece_of(partition)[index]
                    for slot in range(_first_open(sink, partition), len(sink_nodes) + 1):
                        if strict and slots is not None and not slots.allowed(sink_nodes, slot, node):
                            continue
                        cost = _insertion_cost(sink_nodes, slot, node)
                        if best is None or cost < best[0]:
                            best = (cost, index, slot)
                if best is not None:
                    break
            _, index, slot = best
            node = source.piece_of(partition).pop(index)
            sink_nodes.insert(slot, node)
            log.moved.append((node.members[0], source.target.name, sink.target.name))
    raise ScanError("no legal balance exists: balancing did not settle")


def _listed(members):
    """Members of a segment for a message, such as 'a, b and c'."""
    if len(members) > 4:
        return "%s to %s (%d members)" % (members[0], members[-1], len(members))
    if len(members) == 1:
        return members[0]
    return "%s and %s" % (", ".join(members[:-1]), members[-1])


def segment_kind(members, recorded, elements, sync_of, starts):
    """Kind of an old fixed segment: the SCANDEF's record, else what the new drop shows."""
    if recorded is not None:
        return recorded
    surviving = [name for name in members if name in elements]
    if any(elements[name].dont_touch for name in surviving):
        return "dont_touch"
    if any(name in sync_of or name in starts for name in surviving):
        return "synchronizer"

    # Without a record, a segment is taken as macro-adjacent only when the new
    # placement puts every survivor beside one macro. A dont-touch segment that
    # lost its flag or its dont-touch element, or a synchronizer whose stages
    # stopped being stages, looks the same otherwise.
    beside = {elements[name].macro_adjacent for name in surviving}
    if len(beside) == 1 and None not in beside:
        return "macro"
    lost = [name for name in members if name not in elements]
    if lost:
        raise ScanError("fixed segment of %s has lost member %s, and the SCANDEF records no kind for it, so it "
                        "may be a dont-touch segment" % (_listed(members), lost[0]))
    raise ScanError("fixed segment of %s has no kind in the SCANDEF and, in the new drop, neither a dont-touch "
                    "element, a synchronizer stage nor every member beside one macro, so it may be a dont-touch or "
                    "synchronizer segment that the drop changed" % _listed(members))


def _neighbour(order, members, elements, step):
    """Nearest surviving element of the old piece beyond one end of a segment."""
    partition = elements[members[0]].partition
    index = order.index(members[0] if step < 0 else members[-1]) + step
    while 0 <= index < len(order):
        name = order[index]
        if name in elements and elements[name].partition == partition:
            return name
        index += step
    return None


def _split_macro_ends(members, anchor, elements, sync_of, macro_ends):
    """Whether the members outside a dont-touch segment's anchor node are part of a macro run it took at stitch.

    The anchor must keep the rest of each such run, since a whole run left
    outside means that the element beside it is no longer dont-touch.
    """
    lead, trail = macro_ends
    start = members.index(anchor[0])
    outside = len(members) - start - len(anchor)
    if (start and start >= lead) or (outside and outside >= trail):
        return False
    runs = members[:lead] + members[len(members) - trail:]
    return not any(elements[name].dont_touch or name in sync_of for name in runs)


def check_segment(kind, members, piece, elements, sync_of, macro_ends=(0, 0)):
    """Refuse a synchronizer or dont-touch segment whose members the new drop changes."""
    label = "dont-touch" if kind == "dont_touch" else "synchronizer"
    lost = [name for name in members if name not in elements]
    if lost:
        left = [name for name in members if name in elements]
        if kind == "dont_touch" and not any(elements[name].dont_touch for name in left):
            raise ScanError("dont-touch segment of %s has lost member %s, and no member left is dont-touch"
                            % (_listed(members), lost[0]))
        raise ScanError("%s segment of %s has lost member %s" % (label, _listed(members), lost[0]))
    if any(elements[name].partition.name != piece.partition for name in members):
        raise ScanError("%s segment of %s no longer lies in one partition" % (label, _listed(members)))

    # the new drop's synchronizers through the segment
    for name in members:
        segment = sync_of.get(name)
        if segment is None:
            if kind == "synchronizer":
                raise ScanError("synchronizer segment of %s has lost member %s, which is no synchronizer stage "
                                "in the new drop" % (_listed(members), name))
            continue
        extra = [other for other in segment.members if other not in members]
        if extra:
            raise ScanError("synchronizer segment of %s has gained member %s" % (_listed(members), extra[0]))
    if kind == "synchronizer":
        found = [sync_of[name].members for name in members]
        if any(stages != found[0] for stages in found) or list(found[0]) != list(members):
            raise ScanError("synchronizer segment of %s is the synchronizer of %s in the new drop"
                            % (_listed(members), _listed(found[0])))
        return

    if not any(elements[name].dont_touch for name in members):
        raise ScanError("dont-touch segment of %s holds no dont-touch element in the new drop" % _listed(members))

    # Group the members as a stitch of the new drop would, with its
    # synchronizers whole and its macro-adjacent runs, and join the
    # neighbours of each dont-touch node. A macro run that the segment took
    # at stitch and that the new placement splits stays in the segment, in
    # its old order, when the SCANDEF records it.
    nodes = []
    for index, name in enumerate(members):
        segment = sync_of.get(name)
        if segment is None:
            nodes.append(element_node(elements[name]))
        elif name == segment.members[0]:
            if members[index:index + len(segment.members)] != segment.members:
                raise ScanError("dont-touch segment of %s splits synchronizer %s of the new drop"
                                % (_listed(members), _listed(segment.members)))
            nodes.append(segment_node(segment.members, elements))
    nodes = add_macro_runs(nodes, elements, {})
    joined = add_dont_touch(nodes, elements, {})
    if len(joined) > 1:
        first = next(name for name in members if elements[name].dont_touch)
        anchor = next(node for node in joined if first in node.members)
        if not _split_macro_ends(members, anchor.members, elements, sync_of, macro_ends):
            lost = [name for name in members if name not in anchor.members]
            raise ScanError("dont-touch segment of %s has lost member %s, which no dont-touch element of the "
                            "new drop holds" % (_listed(members), lost[0]))

    # A stitch joins the neighbours of a dont-touch node to its segment, so
    # a dont-touch member in the node at either end, with a neighbour in the
    # piece, means that the segment would now take that neighbour too.
    order = piece.order
    for edge, step in ((nodes[0], -1), (nodes[-1], 1)):
        marked = [name for name in edge.members if elements[name].dont_touch]
        neighbour = _neighbour(order, members, elements, step)
        if marked and neighbour is not None:
            raise ScanError("dont-touch segment of %s has gained member %s beside dont-touch element %s"
                            % (_listed(members), neighbour, marked[0]))


def check_kept(kept_segments, segments):
    """Every kept segment must come out of assembly with exactly its old members."""
    final = {name: segment for segment in segments for name in segment.members}
    for kind, members in kept_segments:
        label = "dont-touch" if kind == "dont_touch" else "synchronizer"
        segment = final.get(members[0])
        extra = [name for name in segment.members if name not in members] if segment else []
        if extra:
            raise ScanError("%s segment of %s has gained member%s %s" % (
                label, _listed(members), "s" if len(extra) > 1 else "", ", ".join(extra)))
        if segment is None or segment.members != list(members):
            raise ScanError("internal: %s segment of %s came out of assembly as %s"
                            % (label, _listed(members), segment.members if segment else "no segment"))


def replay(netlist, old_scandef, chain_spec, settings, clock_ports=(), liberty_cells=None, progress=print,
           remove_stock_chains=False, defer_latch_clocks=False, placement=None):
    log = ReplayLog()
    old_chains = group_chains(old_scandef, chain_spec)
    log.old_chains = old_chains
    check_spec_unchanged(old_chains, chain_spec, netlist)
    if remove_stock_chains:
        log.stock = take_stock_chains(netlist, chain_spec, progress)
    else:
        check_unstitched(netlist, scan_flops(netlist))
    check_cells(netlist, liberty_cells)
    check_latch_masters(netlist, settings, liberty_cells)
    elements = extract_elements(netlist, settings)
    clock_ports = set(clock_ports) | {chain_spec.test_clock}
    clock_ports |= {e.tree for e in elements.values() if e.tree in netlist.ports}
    progress("%d scan elements in the new drop" % len(elements))

    # synchronizers of the new drop
    kinds = {}
    synchronizers = synchronizer_segments(netlist, elements, clock_ports)
    sync_of = {}
    for segment in synchronizers:
        for name in segment.members:
            sync_of[name] = segment
    starts = first_stages(netlist, elements, clock_ports)
    lone_first_stages = starts - set(sync_of)

    # old fixed segments: kept, checked, or rebuilt
    kept = {}
    settled = set()
    for chain in old_chains:
        for piece in chain.pieces:
            for members in piece.segments():
                kind = segment_kind(members, old_scandef.kinds.get(members[0]), elements, sync_of, starts)
                if kind == "macro":
                    log.old_macro_segments += 1
                    continue
                check_segment(kind, members, piece, elements, sync_of,
                              old_scandef.macro_ends.get(members[0], (0, 0)))
                node = segment_node(members, elements)
                for name in members:
                    kept[name] = node
                    kinds[name] = kind
                    if kind == "dont_touch":
                        settled.add(name)
                log.kept_segments.append((kind, list(members)))

    # carry chain membership and order over
    placed = set()
    carried_chains = []
    for chain in old_chains:
        carried = Carried(chain_spec.chain(chain.name))
        for index, piece in enumerate(chain.pieces):
            order = list(piece.order)
            if index > 0 and chain.boundaries[index - 1].kind == "junction":
                order.insert(0, chain.boundaries[index - 1].element)
            if index > 0 and chain.boundaries[index - 1].kind == "latch":
                log.dropped_latches.append(chain.boundaries[index - 1].inst)
            nodes = []
            for name in order:
                if name not in elements:
                    log.removed.append(name)
                    continue
                element = elements[name]
                if element.partition.name != piece.partition:
                    log.repartitioned.append(name)
                    continue
                if name in kept:
                    if kept[name] not in nodes:
                        nodes.append(kept[name])
                    placed.add(name)
                    continue
                if name in sync_of:
                    continue
                nodes.append(element_node(element))
                placed.add(name)
            if not nodes:
                continue
            partition = elements[nodes[0].members[0]].partition
            previous = carried.pieces[-1] if carried.pieces else None
            if previous is not None and previous[0] == partition:
                previous[1].extend(nodes)
            else:
                carried.pieces.append((partition, nodes))
        carried_chains.append(carried)

    # added elements: new synchronizers whole, then single elements
    added = []
    seen = set()
    for name in sorted(elements):
        if name in placed or name in seen:
            continue
        if name in sync_of:
            segment = sync_of[name]
            if any(member in placed for member in segment.members):
                raise ScanError("synchronizer segment of %s has gained member %s"
                                % (segment.members[0], [m for m in segment.members if m not in placed][0]))
            for member in segment.members:
                kinds[member] = "synchronizer"
                seen.add(member)
            added.append(segment_node(segment.members, elements))
        else:
            seen.add(name)
            added.append(element_node(elements[name]))

    new_partitions = {}
    slots = Slots(elements, kept)
    for node in added:
        partition = elements[node.members[0]].partition
        best = _cheapest_slot(carried_chains, partition, node, slots)
        if best is None:
            new_partitions.setdefault(partition, []).append(node)
            continue
        _, carried, index = best
        carried.piece_of(partition).insert(index, node)
        log.added.extend((member, carried.target.name) for member in node.members)

    # a new tree or edge gets a piece in the cheapest chain
    for partition in sorted(new_partitions, key=lambda p: (0 if p.edge == FALL else 1, p.tree)):
        nodes = new_partitions[partition]
        count = sum(len(node.members) for node in nodes)
        centre = (sum(n.centre[0] for n in nodes) / len(nodes), sum(n.centre[1] for n in nodes) / len(nodes))

        def chain_cost(carried):
            members = [node for _, piece in carried.pieces for node in piece]
            if not members:
                return (0, 0.0)
            x = sum(n.centre[0] for n in members) / len(members)
            y = sum(n.centre[1] for n in members) / len(members)
            over = max(0, carried.length + count - carried.target.length - 1)
            return (over, manhattan(centre, (x, y)))

        carried = min(carried_chains, key=chain_cost)
        start = None
        position = len(carried.pieces)
        if partition.edge == FALL:
            position = sum(1 for part, _ in carried.pieces if part.edge == FALL)
        if position > 0:
            start = carried.pieces[position - 1][1][-1].exit
        order = order_nodes(nodes, start, None)
        carried.pieces.insert(position, (partition, [nodes[i] for i in order]))
        log.new_pieces.append((partition.name, carried.target.name, count))
        for node in nodes:
            log.added.extend((member, carried.target.name) for member in node.members)

    # balance, then rebuild pieces, latches and edits
    total = len(elements)
    low = sum(c.target.length - 1 for c in carried_chains)
    high = sum(c.target.length + 1 for c in carried_chains)
    if not low <= total <= high:
        raise ScanError("no legal balance exists: %d scan elements for chain targets that hold %d to %d"
                        % (total, low, high))
    balance(carried_chains, log, slots)

    chains, segments = [], []
    for carried in carried_chains:
        chain, chain_segments = assemble_chain(carried.target, carried.pieces, elements, kinds,
                                               lone_first_stages, settled)
        chains.append(chain)
        segments.extend(chain_segments)
    check_kept(log.kept_segments, segments)
    for segment in segments:
        if segment.kind == "dont_touch" and segment.members[0] in old_scandef.macro_ends \
                and (segment.kind, segment.members) in log.kept_segments:
            segment.macro_ends = old_scandef.macro_ends[segment.members[0]]
    order_index = {target.name: i for i, target in enumerate(chain_spec.chains)}
    chains.sort(key=lambda chain: order_index[chain.name])
    for chain in chains:
        if abs(chain.length - chain.target) > 1:
            raise ScanError("no legal balance exists: chain %s came out with %d elements against %d"
                            % (chain.name, chain.length, chain.target))
    latches = place_latches(chains, elements, netlist, settings)
    edits = connection_edits(netlist.design, chains, elements, latches, netlist, chain_spec,
                             stock=log.stock, defer_latch_clocks=defer_latch_clocks,
                             isolate_um=settings.isolate_scan_wire_um)
    notes = place_in_sites(edits, latches, placement, netlist, settings, progress)
    result = StitchResult(netlist.design, elements, chains, segments, edits, latches, notes)
    log.rebuilt_segments = sum(1 for s in segments if s.kind == "macro")
    return result, log


def _common_order(first, second):
    """Length of the longest common subsequence of two name lists."""
    position = {name: index for index, name in enumerate(second)}
    indices = [position[name] for name in first if name in position]

    # longest increasing run of positions, by patience sorting
    tails = []
    for index in indices:
        slot = bisect.bisect_left(tails, index)
        if slot == len(tails):
            tails.append(index)
        else:
            tails[slot] = index
    return len(tails)


def _crossings(chain):
    """(partition before, partition after) of every lockup latch of a chain."""
    return [(chain.pieces[index].partition, chain.pieces[index + 1].partition)
            for index, boundary in enumerate(chain.boundaries) if boundary.kind == "latch"]


def replay_record(result, log):
    """What the replay kept, changed and built, as written to replay_record.json.

    Every element of the new chains falls in exactly one class: added (not in
    the old SCANDEF), placed anew (in it, but its partition or synchronizer
    changed), moved (to another chain by the balance), kept in place (same
    chain, and in the old relative order) or reordered (same chain, out of
    that order).
    """
    old_of = {name: chain.name for chain in log.old_chains for name in chain.elements}
    placed_anew = {name for name, _ in log.added if name in old_of}
    added = {name for name, _ in log.added if name not in old_of}
    old_by_name = {chain.name: chain for chain in log.old_chains}

    chains = []
    totals = {"kept_in_place": 0, "reordered": 0, "moved": 0, "added": 0, "placed_anew": 0}
    latch_changes = {"kept": 0, "added": [], "removed": []}
    for chain in result.chains:
        old = old_by_name[chain.name]
        settled = [name for name in chain.elements if name not in added and name not in placed_anew]
        moved_here = [name for name in settled if old_of.get(name) != chain.name]
        same = set(settled) - set(moved_here)
        kept = _common_order([name for name in old.elements if name in same],
                             [name for name in chain.elements if name in same])
        entry = {
            "name": chain.name,
            "target": chain.target,
            "old_length": old.length,
            "length": chain.length,
            "off_target": chain.length - chain.target,
            "kept_in_place": kept,
            "reordered": len(same) - kept,
            "moved_in": sum(1 for _, _, sink in log.moved if sink == chain.name),
            "moved_out": sum(1 for _, source, _ in log.moved if source == chain.name),
            "added": sum(1 for name in chain.elements if name in added),
            "placed_anew": sum(1 for name in chain.elements if name in placed_anew),
            "removed": sum(1 for name in log.removed if old_of.get(name) == chain.name),
            "latches_before": len(old.latches),
            "latches_after": len(chain.latches),
        }
        chains.append(entry)
        totals["kept_in_place"] += kept
        totals["reordered"] += len(same) - kept
        totals["moved"] += len(moved_here)
        totals["added"] += entry["added"]
        totals["placed_anew"] += entry["placed_anew"]

        # latches by the partitions that they join
        before, after = _crossings(old), _crossings(chain)
        for crossing in before:
            if crossing in after:
                after.remove(crossing)
                latch_changes["kept"] += 1
            else:
                latch_changes["removed"].append({"chain": chain.name, "from": crossing[0], "to": crossing[1]})
        latch_changes["added"].extend({"chain": chain.name, "from": crossing[0], "to": crossing[1]}
                                      for crossing in after)

    record = {
        "design": result.design,
        "elements": dict(totals, removed=len(log.removed), total=len(result.elements)),
        "segments": {"kept": len(log.kept_segments), "old_macro_adjacent": log.old_macro_segments,
                     "macro_adjacent_rebuilt": log.rebuilt_segments},
        "latches": {"old": sum(len(chain.latches) for chain in log.old_chains), "new": len(result.latches),
                    "kept": latch_changes["kept"], "added": len(latch_changes["added"]),
                    "removed": len(latch_changes["removed"]),
                    "added_at": latch_changes["added"], "removed_at": latch_changes["removed"]},
        "chains": chains,
        "removed": list(log.removed),
        "placed_anew": sorted(placed_anew),
        "added": [{"element": name, "chain": chain} for name, chain in log.added if name in added],
        "moved": [{"element": name, "from": source, "to": sink} for name, source, sink in log.moved],
        "new_pieces": [{"partition": partition, "chain": chain, "elements": count}
                       for partition, chain, count in log.new_pieces],
        "notes": list(result.notes),
    }
    if log.stock is not None:
        record["stock_chains"] = {"si_pins": len(log.stock.si_pins), "scan_out_ports": len(log.stock.ports),
                                  "buffers_removed": len(log.stock.buffers),
                                  "port_buffers_kept": len(log.stock.port_buffers)}
    record["new_cells"] = result.edits.count("add_cell")
    record["removed_cells"] = result.edits.count("remove_cell")
    return record


def report_text(result, log, netlist, record=None):
    from .stitch import report_text as stitch_report

    record = record or replay_record(result, log)
    elements, latches = record["elements"], record["latches"]
    lines = ["Replay report for %s" % result.design, ""]
    lines.append("Carried over")
    for label, value in (
            ("elements kept in place", elements["kept_in_place"]),
            ("elements reordered in chain", elements["reordered"]),
            ("elements moved to balance", elements["moved"]),
            ("elements removed", elements["removed"]),
            ("elements placed anew", elements["placed_anew"]),
            ("elements added", elements["added"]),
            ("fixed segments kept", record["segments"]["kept"]),
            ("macro-adjacent segments rebuilt", record["segments"]["macro_adjacent_rebuilt"]),
            ("lockup latches kept", latches["kept"]),
            ("lockup latches added", latches["added"]),
            ("lockup latches removed", latches["removed"])):
        lines.append("  %-32s %6d" % (label, value))
    lines.append("")

    lines.append("Chains against their targets")
    lines.append("  %-12s %6s %6s %6s %5s %5s %5s %5s %5s %5s %7s" % (
        "chain", "target", "before", "after", "kept", "reord", "moved", "added", "anew", "lost", "latches"))
    for entry in record["chains"]:
        lines.append("  %-12s %6d %6d %6d %5d %5d %+5d %5d %5d %5d %7s" % (
            entry["name"], entry["target"], entry["old_length"], entry["length"], entry["kept_in_place"],
            entry["reordered"], entry["moved_in"] - entry["moved_out"], entry["added"], entry["placed_anew"],
            entry["removed"], "%d to %d" % (entry["latches_before"], entry["latches_after"])))
    worst = max((abs(entry["off_target"]) for entry in record["chains"]), default=0)
    lines.append("  largest difference from a target: %d" % worst)
    lines.append("")

    if "stock_chains" in record:
        stock = record["stock_chains"]
        lines.append("Stock chains taken apart")
        lines.append("  %d SI pins and %d scan-out ports disconnected, %d scan-only buffers removed, "
                     "%d port buffers kept" % (stock["si_pins"], stock["scan_out_ports"],
                                               stock["buffers_removed"], stock["port_buffers_kept"]))
        lines.append("")
    lines.append("Cells")
    lines.append("  %d new cells, %d cells removed (tie cells left without loads included)"
                 % (record["new_cells"], record["removed_cells"]))
    lines.append("")
    for title, items in (("Removed", log.removed), ("Placed anew", record["placed_anew"])):
        if items:
            lines.append(title)
            lines.extend("  %s" % name for name in items)
            lines.append("")
    if record["added"]:
        lines.append("Added")
        lines.extend("  %s into %s" % (item["element"], item["chain"]) for item in record["added"])
        lines.append("")
    if log.new_pieces:
        lines.append("New pieces")
        lines.extend("  %s in %s with %d elements" % item for item in log.new_pieces)
        lines.append("")
    if log.moved:
        lines.append("Moved")
        lines.extend("  %s from %s to %s" % item for item in log.moved)
        lines.append("")
    for title, key in (("Lockup latches added", "added_at"), ("Lockup latches removed", "removed_at")):
        if latches[key]:
            lines.append(title)
            lines.extend("  %s from %s to %s" % (item["chain"], item["from"], item["to"]) for item in latches[key])
            lines.append("")
    return "\n".join(lines) + "\n" + stitch_report(result, netlist)


def main(argv):
    from .chainspec import load_chain_spec
    from .cli import Parser, _existing, _not_input, _out_dir, _remove_stale, _write_text, clock_ports_of, say
    from .edits import write_edit_list
    from .launch import run_odb
    from .netlist import Netlist
    from .scandef import write_scandef
    from .settings import load_settings

    parser = Parser(prog="miskolc-scan replay", description="Carry a stitch over to a new netlist drop.")
    parser.add_argument("--db", required=True, help="new placed database")
    parser.add_argument("--scandef", required=True, help="SCANDEF of the earlier result")
    parser.add_argument("--chain-spec", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode SDC")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remove-stock-chains", action="store_true",
                        help="take the chains of the stock stitch apart before replaying")
    parser.add_argument("--defer-latch-clocks", action="store_true",
                        help="leave lockup latch clocks open for the flow's tree stage to join")
    args = parser.parse_args(argv)

    db = _existing(args.db, "database")
    old = read_scandef(_existing(args.scandef, "SCANDEF"))
    chain_spec = load_chain_spec(args.chain_spec)
    settings = load_settings(args.settings)
    sdc = _existing(args.sdc, "SDC")
    libs = [_existing(path, "Liberty file") for path in args.lib]
    out, work = _out_dir(args.out, [db])
    stitched = os.path.join(out, "stitched.odb")
    _not_input(stitched, [db])
    report = os.path.join(out, "replay_report.txt")
    record_path = os.path.join(out, "replay_record.json")
    edits_path = os.path.join(out, "stitch_edits.json")
    scandef_path = os.path.join(out, "scan.def")
    _remove_stale([stitched, report, record_path, scandef_path, edits_path])

    say("reading the new placed database")
    netlist_path = os.path.join(work, "placed_netlist.json")
    run_odb("dump.py", {"db": db, "netlist": netlist_path, "sdc": sdc, "libs": libs, "placement": True},
            work, args.threads, say)
    with open(netlist_path) as stream:
        data = json.load(stream)
    netlist = Netlist.from_dict(data)
    placement = data.get("placement")
    if old.design != netlist.design:
        raise ScanError("SCANDEF is for design %s, the database holds %s" % (old.design, netlist.design))

    try:
        clock_ports = clock_ports_of(data, netlist.ports)
        if chain_spec.test_clock not in clock_ports:
            raise ScanError("the shift-mode SDC %s defines no clock on test clock port %s"
                            % (args.sdc, chain_spec.test_clock))
        result, log = replay(netlist, old, chain_spec, settings, clock_ports,
                             set(data.get("liberty_cells", [])), say,
                             remove_stock_chains=args.remove_stock_chains,
                             defer_latch_clocks=args.defer_latch_clocks, placement=placement)
    except ScanError as error:
        _write_text(report, "Replay report for %s\n\nRefusals\n  %s\n\nNo database was written.\n"
                    % (netlist.design, error))
        raise

    write_scandef(result.scandef(), scandef_path)
    write_edit_list(result.edits, edits_path)
    record = replay_record(result, log)
    record["inputs"] = {"db": db, "scandef": os.path.abspath(args.scandef)}
    _write_text(record_path, json.dumps(record, indent=1) + "\n")
    _write_text(report, report_text(result, log, netlist, record))
    elements = record["elements"]
    say("kept %d elements in place, reordered %d, moved %d, removed %d, placed %d anew, added %d; "
        "lockup latches kept %d, added %d, removed %d" % (
            elements["kept_in_place"], elements["reordered"], elements["moved"], elements["removed"],
            elements["placed_anew"], elements["added"], record["latches"]["kept"], record["latches"]["added"],
            record["latches"]["removed"]))

    say("applying the edits")
    job = {"db": db, "edits": edits_path, "out": stitched}
    if placement is not None and placement.get("legal"):
        job["check_placement"] = os.path.join(work, "check_placement.rpt")
    try:
        run_odb("apply.py", job, work, args.threads, say)
    except ScanError as error:
        _remove_stale([stitched, scandef_path, edits_path, record_path])
        _write_text(report, "Replay report for %s\n\nRefusals\n  %s\n\nNo database was written.\n"
                    % (netlist.design, error))
        raise
    say("wrote %s" % stitched)
    return 0
