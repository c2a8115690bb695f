"""Reorder after routing"""

import argparse
import json
import math
import os
import shutil
import tempfile
import time

from . import kit
from .errors import ScanError
from .snapshot import Refusal

CORNERS = ("slow", "fast")


def say(message):
    print("miskolc-scan: %s" % message, flush=True)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise ScanError(message)


def parser():
    result = Parser(prog="miskolc-scan reorder",
                    description="Reorder routed scan chains, remove needless hold cells and write an edit list.")
    result.add_argument("--db", required=True, help="routed database")
    result.add_argument("--scandef", required=True)
    result.add_argument("--chain-spec", required=True)
    result.add_argument("--func-sdc", required=True, help="functional-mode SDC")
    result.add_argument("--shift-sdc", required=True, help="shift-mode SDC")
    result.add_argument("--spef", action="append", default=[], help="CORNER=FILE, once per corner")
    result.add_argument("--lib", action="append", default=[], help="CORNER=FILE, repeated")
    result.add_argument("--settings")
    result.add_argument("--reference", help="snapshot.json of the first round")
    result.add_argument("--round", type=int, default=1)
    result.add_argument("--out", required=True)
    result.add_argument("--threads", type=int, default=4)
    return result


def _file(path, what):
    if not os.path.isfile(path):
        raise ScanError("%s %s does not exist" % (what, path))
    return os.path.abspath(path)


def _by_corner(values, option):
    result = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or corner not in CORNERS or not path:
            raise ScanError("%s takes CORNER=FILE with a corner of %s, not '%s'" % (option, ", ".join(CORNERS), value))
        result.setdefault(corner, []).append(path)
    return result


def parse_arguments(argv):
    args = parser().parse_args(argv)
    args.db = _file(args.db, "database")
    args.scandef = _file(args.scandef, "SCANDEF")
    args.chain_spec = _file(args.chain_spec, "chain spec")
    args.func_sdc = _file(args.func_sdc, "functional SDC")
    args.shift_sdc = _file(args.shift_sdc, "shift-mode SDC")
    if args.settings:
        args.settings = _file(args.settings, "settings")
    if args.reference:
        args.reference = _file(args.reference, "reference snapshot")
    if args.round < 1:
        raise ScanError("--round must be 1 or more")

    # one SPEF of its own per corner
    spefs = _by_corner(args.spef, "--spef")
    for corner in CORNERS:
        if corner not in spefs:
            raise ScanError("corner %s has no SPEF (give --spef %s=FILE)" % (corner, corner))
        if len(spefs[corner]) > 1:
            raise ScanError("corner %s has %d SPEF files; give exactly one" % (corner, len(spefs[corner])))
    args.spef = {corner: _file(spefs[corner][0], "SPEF") for corner in CORNERS}
    if os.path.realpath(args.spef["slow"]) == os.path.realpath(args.spef["fast"]):
        raise ScanError("corners slow and fast name the same SPEF %s; each corner needs its own" % args.spef["slow"])

    libs = _by_corner(args.lib, "--lib")
    for corner in CORNERS:
        if corner not in libs:
            raise ScanError("corner %s has no Liberty files (give --lib %s=FILE)" % (corner, corner))
    args.libs = {corner: [_file(path, "Liberty file") for path in libs[corner]] for corner in CORNERS}
    return args


def main(argv):
    start = time.time()
    args = parse_arguments(argv)
    work = tempfile.mkdtemp(prefix="miskolc-reorder-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        result = run(args, work)
    except Refusal:
        shutil.rmtree(work, ignore_errors=True)
        raise
    except ScanError as error:
        raise ScanError("%s (scratch files kept in %s)" % (error, work))
    out = os.path.abspath(args.out)
    keep = os.path.join(out, "work")
    shutil.rmtree(keep, ignore_errors=True)
    shutil.move(work, keep)
    say("reorder finished in %.0f s" % (time.time() - start))
    return result


def run(args, work):
    from . import snapshot
    from .chainspec import load_chain_spec
    from .guard import read_prediction
    from .launch import run_odb
    from .netlist import load_netlist
    from .scandef import read_scandef
    from .settings import load_settings

    chain_spec = load_chain_spec(args.chain_spec)
    settings = load_settings(args.settings)
    if args.round > settings.max_rounds:
        raise Refusal("round %d is past max_rounds (%d) of the settings" % (args.round, settings.max_rounds))
    if args.round > 1 and not args.reference:
        raise Refusal("round %d needs --reference, the snapshot of the first round" % args.round)
    scandef = read_scandef(args.scandef)
    chains = scandef.chains(chain_spec)
    reference = snapshot.load_snapshot(args.reference) if args.reference else None
    predicted = read_prediction(args.reference) if args.reference else None

    # read the routed netlist and trace the chains in it
    say("reading the routed database")
    netlist_path = os.path.join(work, "routed_netlist.json")
    run_odb("dump.py", {"db": args.db, "netlist": netlist_path}, work, args.threads, say)
    netlist = load_netlist(netlist_path)
    if netlist.design != scandef.design:
        raise Refusal("the database holds block %s but the SCANDEF is for %s" % (netlist.design, scandef.design))
    view = snapshot.ScanView(netlist, chains, chain_spec, settings)
    say("traced %d chains, %d pieces, %d hops, %d hold and port cells" % (
        len(chains), len(view.pieces), len(view.hops()), sum(len(hop.cells) for hop in view.hops())))

    # time the block and refuse bad inputs before any decision
    timed, trials = snapshot.time_block(view, args, settings, work, say)
    snapshot.check_inputs(view, timed, chain_spec, args)
    data = snapshot.assemble(view, timed, chain_spec, settings, trials)
    say("snapshot of %d elements, %d latches and %d hops" % (
        len(data["elements"]), len(data["latches"]), len(data["hops"])))

    if reference is not None and reference.get("design") != data["design"]:
        raise Refusal("the reference snapshot %s is of block %s, not %s"
                      % (args.reference, reference.get("design"), data["design"]))

    # decide, then write every output at once
    outcome = decide(view, chains, chain_spec, settings, data, reference, args.round, say, predicted)
    write_outputs(args.out, work, view, scandef, chain_spec, settings, data, outcome, say)
    return 0


# hop costs

BIG = 1e15
UNFIXABLE_WEIGHT = 1e12
CELL_WEIGHT = 1e6
NEIGHBOURS = 8
MIN_GAIN = 0.5
SEARCH_SECONDS = 180.0
EXHAUSTIVE_CELLS = 4
MAX_NEW_CELLS = 16
NEW_CELL_STEP = 0.1


class Costs:
    """Cost of a hop between two ends, with hold cells counted afresh.

    The cost is unfixable hops, then hold cells of the preferred master,
    then Manhattan length. A new hop is refused when it breaks the lockup
    rules, leaves shift setup at the slow corner below the margin, or
    fails the functional guard on its driver's new load; each driver has one
    scan branch, so a move passes the guard exactly when each of its new
    hops does.
    """

    def __init__(self, predictor, settings, margin, routed_pairs, guard=None, electrical=None):
        self.predictor = predictor
        self.guard = guard
        self.electrical = electrical
        self.guard_refusals = 0
        self.margin = margin
        self.setup_margin = settings.setup_margin_ps
        self.routed_pairs = routed_pairs
        self.master = None
        for master in settings.hold_cells:
            if all(predictor.cell_delay(master, corner, "early") for corner in predictor.corners):
                self.master = master
                break
        if self.master is None:
            raise ScanError("no hold cell of the settings (%s) could be characterized at both corners"
                            % ", ".join(settings.hold_cells))
        self.early = {corner: predictor.cell_delay(self.master, corner, "early") for corner in predictor.corners}
        self.late = predictor.cell_delay(self.master, "slow", "late")
        self.memo = {}

    def needed(self, holds, setup_slow):
        """(cells to add, fixable) for a hop with these hold slacks and slow setup slack."""
        count = 0
        for corner, hold in holds.items():
            if hold is None:
                return 0, False
            if hold < self.margin:
                count = max(count, int(math.ceil((self.margin - hold) / self.early[corner] - 1e-9)))
        if count == 0:
            return 0, True
        if setup_slow is None or setup_slow - count * self.late < self.setup_margin:
            return count, False
        return count, True

    def allowed(self, driver, load):
        """Lockup rules for a direct hop.

        Never rising to falling, one tree unless falling to rising, and a
        lockup latch only behind an element on its own clock net.
        """
        first = self.predictor.entities.get(driver)
        second = self.predictor.entities.get(load)
        if not first or not second:
            return True
        if second["kind"] == "latch":
            return (driver, load) in self.routed_pairs or first.get("clock_net") == second.get("clock_net")
        if first["kind"] != "element" or second["kind"] != "element":
            return True
        if first["edge"] == "rise" and second["edge"] == "fall":
            return False
        return first["tree"] == second["tree"] or (first["edge"] == "fall" and second["edge"] == "rise")

    def details(self, driver, load):
        key = (driver, load)
        if key in self.memo:
            return self.memo[key]
        if not self.allowed(driver, load):
            result = (BIG, 0, False, False, {}, None, 0.0)
            self.memo[key] = result
            return result
        slacks = self.predictor.slacks(driver, load, [])
        holds = {corner: slacks[corner][0] for corner in slacks}
        setup = slacks["slow"][1]
        distance = self.predictor.distances(driver, load, [])[0]
        feasible = key in self.routed_pairs or (setup is not None and setup >= self.setup_margin
                                                and self.guard_passes(driver, load, distance))
        count, fixable = self.needed(holds, setup)
        if self.electrical is not None and feasible:
            count, fixable = self.electrical.hop_cells(self, driver, load, count, fixable)
        if count and fixable and not self.predictor.is_port(driver) and self.guard is not None:
            # the new cells sit near the load, so the driver then sees the first cell's pin instead
            near = distance * (1.0 - count * min(NEW_CELL_STEP, 1.0 / (count + 1.0)))
            delta = self.predictor.load_deltas(driver, load, self.master, near)
            fixable = self.guard.check(driver, delta).ok
        if not feasible:
            value = BIG
        elif not fixable:
            value = UNFIXABLE_WEIGHT + distance
        else:
            value = count * CELL_WEIGHT + distance
        result = (value, count, fixable, feasible, holds, setup, distance)
        self.memo[key] = result
        return result

    def __call__(self, driver, load):
        return self.details(driver, load)[0]

    def branch_delta(self, driver, load, distance):
        return self.predictor.load_deltas(driver, load, None, distance)

    def guard_passes(self, driver, load, distance):
        if self.guard is None or self.predictor.is_port(driver):
            return True
        if self.guard.check(driver, self.branch_delta(driver, load, distance)).ok:
            return True
        self.guard_refusals += 1
        return False


# search

class PieceState:
    def __init__(self, view_piece, prefix, nodes, suffix, ordered):
        self.view = view_piece
        self.name = view_piece.name
        self.chain = view_piece.chain
        self.start = view_piece.start.name
        self.stop = view_piece.stop.name
        self.maxbits = view_piece.maxbits
        self.prefix = prefix
        self.nodes = nodes
        self.suffix = suffix
        self.ordered = ordered
        self.count = len(prefix) + sum(len(node) for node in nodes) + len(suffix)

    def head(self):
        return self.prefix[-1] if self.prefix else self.start

    def tail(self):
        return self.suffix[0] if self.suffix else self.stop

    def elements(self):
        return self.prefix + [member for node in self.nodes for member in node] + self.suffix

    def hops(self):
        order = [self.start] + self.elements() + [self.stop]
        return list(zip(order, order[1:]))


def _frozen(view, hop):
    """True when a hop may not change: a dont-touch end or cell."""
    for end in (hop.driver, hop.load):
        if not end.is_port and view.entities[end.name].dont_touch:
            return True
    return any(cell.dont_touch for cell in hop.cells)


def kept_branches(view, guard):
    """Routed hops that must stay, because a cell on each with functional loads fails the guard without its branch.

    The load such a cell loses does not depend on the new order, so the
    hop is kept from the start instead of letting the complete-order check
    send its whole partition back to the routed order.
    """
    from .guard import dropped_branches

    if guard is None:
        return set()
    return {hop.key for inst, (hop, delta) in dropped_branches(view, set(), guard).items()
            if not guard.check(inst, delta).ok}


def build_pieces(view, kept=()):
    """Search pieces: movable nodes between a fixed prefix and suffix.

    Each ORDERED group is one node. A hop that may not change, or one in
    kept, joins its two ends into one node, or pins the node to the piece
    start or stop.
    """
    states = []
    for piece in view.pieces:
        nodes = []
        ordered = []
        for group in piece.groups:
            if group.kind == "ordered":
                nodes.append(list(group.members))
                ordered.append(tuple(group.members))
            else:
                nodes += [[member] for member in group.members]
        frozen = [_frozen(view, hop) or hop.key in kept for hop in piece.hops]
        prefix, suffix = [], []
        # hops: 0 is start -> first node, last is last node -> stop; inner hops sit between elements
        position = {}
        flat = [member for node in nodes for member in node]
        for index, member in enumerate(flat):
            position[member] = index
        merged = []
        for node in nodes:
            if merged and frozen[position[node[0]]]:
                merged[-1] = merged[-1] + node
            else:
                merged.append(list(node))
        if merged and frozen[0]:
            prefix = merged.pop(0)
        if merged and frozen[-1]:
            suffix = merged.pop()
        elif not merged and prefix and frozen[-1]:
            pass
        states.append(PieceState(piece, prefix, [tuple(node) for node in merged], suffix, ordered))
    return states


class Search:
    """2-opt, Or-opt and exchange over the pieces of one partition."""

    def __init__(self, pieces, costs, guard, predictor, chain_lengths, targets, successor, deadline):
        self.pieces = pieces
        self.costs = costs
        self.guard = guard
        self.predictor = predictor
        self.lengths = chain_lengths
        self.targets = targets
        self.successor = successor
        self.deadline = deadline
        self.moves = {"2-opt": 0, "or-opt": 0, "exchange": 0}
        self.neighbours = self._neighbours()

    def _neighbours(self):
        import numpy

        names = [member for piece in self.pieces for node in piece.nodes for member in (node[0], node[-1])]
        names = sorted(set(names))
        if len(names) < 2:
            return {}
        points = numpy.array([self.predictor.location(name) for name in names], dtype=float)
        result = {}
        count = min(NEIGHBOURS, len(names) - 1)
        for start in range(0, len(names), 512):
            block = points[start:start + 512]
            distance = numpy.abs(block[:, None, :] - points[None, :, :]).sum(axis=2)
            for row in range(len(block)):
                distance[row, start + row] = numpy.inf
            nearest = numpy.argpartition(distance, count - 1, axis=1)[:, :count]
            for row in range(len(block)):
                result[names[start + row]] = [names[index] for index in nearest[row]]
        return result

    def _index(self):
        self.where = {}
        for piece in self.pieces:
            for index, node in enumerate(piece.nodes):
                self.where[node[0]] = (piece, index, "in")
                self.where[node[-1]] = (piece, index, "out") if len(node) > 1 else (piece, index, "in")

    def _commit(self, changes):
        for driver, load in changes:
            self.successor[driver] = load

    def run(self):
        passes = 0
        improved = True
        while improved and time.time() < self.deadline:
            improved = False
            passes += 1
            for piece in self.pieces:
                start = 0
                while start is not None and time.time() < self.deadline:
                    start = self._two_opt(piece, start)
                    if start is not None:
                        improved = True
            if self._or_opt():
                improved = True
            if self._exchange():
                improved = True
        return passes

    # 2-opt within a piece

    def _two_opt(self, piece, start=0):
        """One improving reversal from node start on; returns where to go on, or None."""
        nodes = piece.nodes
        count = len(nodes)
        if count < 2:
            return None
        cost = self.costs
        outs = [piece.head()] + [node[-1] for node in nodes]
        ins = [node[0] for node in nodes] + [piece.tail()]
        forward = [cost(outs[t], ins[t]) for t in range(count + 1)]
        backward = [cost(nodes[t + 1][-1], nodes[t][0]) for t in range(count - 1)]

        # refused hops are counted apart, so that their huge cost never enters a running sum
        def running(values):
            sums, refused = [0.0], [0]
            for value in values:
                sums.append(sums[-1] + (value if value < BIG else 0.0))
                refused.append(refused[-1] + (1 if value >= BIG else 0))
            return sums, refused

        forward_sum, forward_refused = running(forward)
        backward_sum, backward_refused = running(backward)
        position = {node[0]: index for index, node in enumerate(nodes)}

        def delta(i, j):
            # reverse nodes i..j: hops i-1 -> j, j..i internally, i -> j+1
            if backward_refused[j] - backward_refused[i] or forward_refused[j + 2] - forward_refused[i]:
                return BIG
            first = cost(outs[i], nodes[j][0])
            last = cost(nodes[i][-1], ins[j + 1])
            if first >= BIG or last >= BIG:
                return BIG
            old = forward_sum[j + 2] - forward_sum[i]
            inner = backward_sum[j] - backward_sum[i]
            return first + inner + last - old

        for i in range(start, count):
            candidates = set()
            for neighbour in self.neighbours.get(outs[i], []):
                j = position.get(neighbour)
                if j is not None and j > i:
                    candidates.add(j)
            for neighbour in self.neighbours.get(nodes[i][-1], []):
                j = position.get(neighbour)
                if j is not None and j - 1 > i:
                    candidates.add(j - 1)
            for j in sorted(candidates):
                gain = delta(i, j)
                if gain < -MIN_GAIN:
                    reversed_nodes = nodes[i:j + 1][::-1]
                    changes = [(outs[i], reversed_nodes[0][0])]
                    for before, after in zip(reversed_nodes, reversed_nodes[1:]):
                        changes.append((before[-1], after[0]))
                    changes.append((reversed_nodes[-1][-1], ins[j + 1]))
                    nodes[i:j + 1] = reversed_nodes
                    self._commit(changes)
                    self.moves["2-opt"] += 1
                    return i
        return None

    # relocation of runs, within and between pieces

    def _balance_ok(self, source, target, size_out, size_in=0):
        if source is target:
            return True
        if target.maxbits is not None and target.count - size_in + size_out > target.maxbits:
            return False
        if source.maxbits is not None and source.count - size_out + size_in > source.maxbits:
            return False
        if source.chain == target.chain:
            return True
        change = size_out - size_in
        for chain, step in ((source.chain, -change), (target.chain, change)):
            length = self.lengths[chain] + step
            if abs(length - self.targets[chain]) > 1:
                return False
        return True

    def _or_opt(self):
        improved = False
        self._index()
        for piece in self.pieces:
            index = 0
            while index < len(piece.nodes):
                if time.time() >= self.deadline:
                    return improved
                moved = False
                for run in (1, 2, 3):
                    if index + run > len(piece.nodes):
                        break
                    if self._relocate(piece, index, run):
                        moved = improved = True
                        break
                if not moved:
                    index += 1
        return improved

    def _slots(self, first_in, last_out):
        """Insertion points (piece, index) next to the neighbours of a run's ends."""
        slots = set()
        for neighbour in self.neighbours.get(first_in, []):
            place = self.where.get(neighbour)
            if place:
                piece, index, _ = place
                if piece.nodes[index][-1] == neighbour:
                    slots.add((id(piece), index + 1))
        for neighbour in self.neighbours.get(last_out, []):
            place = self.where.get(neighbour)
            if place:
                piece, index, _ = place
                if piece.nodes[index][0] == neighbour:
                    slots.add((id(piece), index))
        order = {id(piece): rank for rank, piece in enumerate(self.pieces)}
        by_id = {id(piece): piece for piece in self.pieces}
        return [(by_id[key], index) for key, index in sorted(slots, key=lambda item: (order[item[0]], item[1]))]

    def _relocate(self, piece, index, run):
        cost = self.costs
        nodes = piece.nodes
        block = nodes[index:index + run]
        size = sum(len(node) for node in block)
        first_in, last_out = block[0][0], block[-1][-1]
        before = nodes[index - 1][-1] if index > 0 else piece.head()
        after = nodes[index + run][0] if index + run < len(nodes) else piece.tail()
        removal = cost(before, after) - cost(before, first_in) - cost(last_out, after)
        for target, slot in self._slots(first_in, last_out):
            if target is piece and index <= slot <= index + run:
                continue
            if not self._balance_ok(piece, target, size):
                continue
            left = target.nodes[slot - 1][-1] if slot > 0 else target.head()
            right = target.nodes[slot][0] if slot < len(target.nodes) else target.tail()
            if target is piece and (left == last_out or right == first_in):
                continue
            insertion = cost(left, first_in) + cost(last_out, right) - cost(left, right)
            gain = removal + insertion
            if gain < -MIN_GAIN:
                changes = [(before, after), (left, first_in), (last_out, right)]
                del nodes[index:index + run]
                if target is piece and slot > index:
                    slot -= run
                target.nodes[slot:slot] = block
                piece.count -= size
                target.count += size
                if target.chain != piece.chain:
                    self.lengths[piece.chain] -= size
                    self.lengths[target.chain] += size
                self._commit(changes)
                self.moves["or-opt"] += 1
                self._index()
                return True
        return False

    def _exchange(self):
        if len(self.pieces) < 2:
            return False
        cost = self.costs
        improved = False
        self._index()
        for piece in self.pieces:
            for index in range(len(piece.nodes)):
                if time.time() >= self.deadline:
                    return improved
                node = piece.nodes[index]
                before = piece.nodes[index - 1][-1] if index > 0 else piece.head()
                after = piece.nodes[index + 1][0] if index + 1 < len(piece.nodes) else piece.tail()
                for neighbour in self.neighbours.get(before, []):
                    place = self.where.get(neighbour)
                    if not place or place[0] is piece:
                        continue
                    other, spot, _ = place
                    swap = other.nodes[spot]
                    if swap[0] != neighbour:
                        continue
                    if not self._balance_ok(piece, other, len(node), len(swap)):
                        continue
                    left = other.nodes[spot - 1][-1] if spot > 0 else other.head()
                    right = other.nodes[spot + 1][0] if spot + 1 < len(other.nodes) else other.tail()
                    old = (cost(before, node[0]) + cost(node[-1], after)
                           + cost(left, swap[0]) + cost(swap[-1], right))
                    new = (cost(before, swap[0]) + cost(swap[-1], after)
                           + cost(left, node[0]) + cost(node[-1], right))
                    if new - old < -MIN_GAIN:
                        changes = [(before, swap[0]), (swap[-1], after), (left, node[0]), (node[-1], right)]
                        piece.nodes[index], other.nodes[spot] = swap, node
                        change = len(node) - len(swap)
                        piece.count -= change
                        other.count += change
                        if piece.chain != other.chain and change:
                            self.lengths[piece.chain] -= change
                            self.lengths[other.chain] += change
                        self._commit(changes)
                        self.moves["exchange"] += 1
                        improved = True
                        self._index()
                        break
        return improved


# the complete order

def lost_drivers(guard, reference):
    """Drivers whose functional slack has fallen below its floor since the first snapshot."""
    if reference is None:
        return []
    return guard.lost()


def restore_hops(pieces, reference, lost, lengths, targets, costs, say):
    """Put back the first round's successor of each driver that lost functional slack.

    The restored pair becomes one node, so the search keeps it. A driver
    whose old successor is fixed elsewhere, in another partition, or would
    unbalance the chains, or whose old hop the costs refuse now (its other
    figure would fall), keeps its place, and the guard alone protects it.
    """
    if not lost:
        return 0
    first_successor = {hop["driver"]: hop["load"] for hop in reference["hops"]}
    restored = 0
    for driver in lost:
        load = first_successor.get(driver)
        home = source = None
        for piece in pieces:
            for index, node in enumerate(piece.nodes):
                if node[-1] == driver:
                    home = (piece, index)
                if node[0] == load:
                    source = (piece, index)
        if home is None or source is None or home == source or costs(driver, load) >= BIG:
            continue
        (target, spot), (origin, place) = home, source
        if target.view.partition != origin.view.partition:
            continue
        if spot + 1 < len(target.nodes) and target.nodes[spot + 1][0] == load:
            target.nodes[spot] = target.nodes[spot] + target.nodes.pop(spot + 1)
            restored += 1
            continue
        moved = origin.nodes[place]
        # the gap the node leaves and the hop after it must be allowed too
        before = origin.nodes[place - 1][-1] if place > 0 else origin.head()
        after = origin.nodes[place + 1][0] if place + 1 < len(origin.nodes) else origin.tail()
        following = target.nodes[spot + 1][0] if spot + 1 < len(target.nodes) else target.tail()
        if costs(before, after) >= BIG or costs(moved[-1], following) >= BIG:
            continue
        if origin is not target:
            if target.maxbits is not None and target.count + len(moved) > target.maxbits:
                continue
            if origin.chain != target.chain and (
                    abs(lengths[origin.chain] - len(moved) - targets[origin.chain]) > 1
                    or abs(lengths[target.chain] + len(moved) - targets[target.chain]) > 1):
                continue
        origin.nodes.pop(place)
        origin.count -= len(moved)
        target.count += len(moved)
        if origin.chain != target.chain:
            lengths[origin.chain] -= len(moved)
            lengths[target.chain] += len(moved)
        spot = next(index for index, node in enumerate(target.nodes) if node[-1] == driver)
        target.nodes[spot] = target.nodes[spot] + moved
        restored += 1
    say("restored the first round's successor of %d of %d drivers that lost functional slack"
        % (restored, len(lost)))
    return restored


def search_orders(view, chains, predictor, costs, guard, say, reference=None):
    kept = kept_branches(view, guard)
    say("routed hops kept for a cell with functional loads that the guard refuses to unload: %d" % len(kept))
    pieces = build_pieces(view, kept)
    by_partition = {}
    for piece in pieces:
        by_partition.setdefault(piece.view.partition, []).append(piece)
    lengths = {chain.name: chain.length for chain in chains}
    targets = {chain.name: chain.target for chain in chains}
    restore_hops(pieces, reference, lost_drivers(guard, reference), lengths, targets, costs, say)
    successor = {}
    for hop in view.hops():
        successor[hop.driver.name] = hop.load.name
    total = max(1, sum(piece.count for piece in pieces))
    moves = {}
    for partition, group in sorted(by_partition.items()):
        share = SEARCH_SECONDS * sum(piece.count for piece in group) / total
        search = Search(group, costs, guard, predictor, lengths, targets, successor, time.time() + share)
        before = sum(costs(a, b) for piece in group for a, b in piece.hops())
        passes = search.run()
        after = sum(costs(a, b) for piece in group for a, b in piece.hops())
        say("partition %s: %d elements, %d passes, moves %s, cost %.0f -> %.0f" % (
            partition, sum(piece.count for piece in group), passes,
            ", ".join("%s %d" % item for item in search.moves.items()), before, after))
        for key, value in search.moves.items():
            moves[key] = moves.get(key, 0) + value
    moves["guard"] = costs.guard_refusals
    say("new hops refused by the functional guard: %d" % costs.guard_refusals)
    return pieces, by_partition, lengths, moves


def order_deltas(pieces, predictor, routed_pairs):
    """Load change of every element driver under the complete order, cells left out."""
    deltas = {}
    owners = {}
    for piece in pieces:
        for driver, load in piece.hops():
            if predictor.is_port(driver) or (driver, load) in routed_pairs:
                continue
            distance = predictor.distances(driver, load, [])[0]
            deltas[driver] = predictor.load_deltas(driver, load, None, distance)
            owners[driver] = piece
    return deltas, owners


def recheck_order(view, pieces, by_partition, predictor, guard, routed_pairs, say):
    """Guard the complete order again and rebuild failing partitions from their routed order."""
    from .guard import dropped_branches

    deltas, owners = order_deltas(pieces, predictor, routed_pairs)
    failed = set()
    for driver, delta in deltas.items():
        verdict = guard.check(driver, delta)
        if not verdict.ok:
            failed.add(owners[driver].view.partition)
            say("guard: %s; partition %s keeps its routed order" % (verdict.text(), owners[driver].view.partition))
    final_pairs = {pair for piece in pieces for pair in piece.hops()}
    partition_of = {piece.name: piece.view.partition for piece in pieces}
    for inst, (hop, delta) in dropped_branches(view, final_pairs, guard).items():
        verdict = guard.check(inst, delta)
        if not verdict.ok:
            failed.add(partition_of[hop.piece])
            say("guard: %s; partition %s keeps its routed order" % (verdict.text(), partition_of[hop.piece]))
    if not failed:
        return pieces
    rebuilt = {piece.name: piece for piece in build_pieces(view)}
    return [rebuilt[piece.name] if piece.view.partition in failed else piece for piece in pieces]


# hold cells on the final hops

class HopPlan:
    def __init__(self, piece, driver, load):
        self.piece = piece
        self.driver = driver
        self.load = load
        self.cells = []
        self.swaps = {}
        self.added = []
        self.slacks = None
        self.blocked = None
        self.offered = []
        self.sequence = None
        self.vt = None

    @property
    def chain(self):
        return self.piece.chain


VT_REASONS = ("no_slower_flavor", "master_uninstanced", "no_cell_saved", "functional_guard", "electrical_limit",
              "shift_setup", "dont_touch")


class VtOutcome:
    """What the slower flavours did on one hop, counted where it has removable cells."""

    def __init__(self, reason, counted):
        self.reason = reason
        self.counted = counted
        self.tried = False
        self.refused = []
        self.without = None
        self.closed = False
        self.taken = False

    def refuse(self, swaps, kept, reason):
        if swaps:
            self.refused.append((len(kept), reason))

    def settle(self, taken, closed, cells=None):
        """Fix the reason once the hop's cells are chosen.

        Only swaps that keep fewer routed cells than the hop ends with, or any
        swap on a hop left open, could have saved a cell. Where such swaps
        were refused, the refusal that stopped most of them is the reason.
        """
        self.taken = taken
        self.closed = closed
        if taken:
            self.reason = None
        elif self.tried:
            counts = {}
            for kept, reason in self.refused:
                if cells is None or not closed or kept < cells:
                    counts[reason] = counts.get(reason, 0) + 1
            if counts:
                self.reason = max(VT_REASONS, key=lambda name: (counts.get(name, 0), -VT_REASONS.index(name)))
            else:
                self.reason = "no_cell_saved"


def slower_masters(master):
    """The same cell in each slower Vt flavour, nearest first."""
    result = []
    vt = kit.vt_of(master)
    while vt and kit.slower_vt(vt):
        vt = kit.slower_vt(vt)
        result.append(kit.with_vt(master, vt))
    return result


def in_liberty(predictor, master):
    corners = predictor.snapshot["electrical"]["corners"]
    return all(master in corners[corner]["liberty"] for corner in predictor.corners)


def flavour_reason(predictor, cells):
    """Why no swap can be tried on these cells, or None when one can."""
    reason = "no_slower_flavor"
    for cell in cells:
        for master in slower_masters(cell.master):
            if master in predictor.cell_delays:
                return None
            if in_liberty(predictor, master):
                reason = "master_uninstanced"
    return reason


def _routed_ownership(view):
    """Which final hop inherits the scan-only cells of each routed hop.

    Cells stay with a fixed end of their piece (a port, a latch or a
    junction) and otherwise travel with their load.
    """
    pieces = {piece.name: piece for piece in view.pieces}
    inherit = {}
    for hop in view.hops():
        piece = pieces[hop.piece]
        carried = [cell for cell in hop.cells if cell.scan_only]
        if hop.driver.name == piece.start.name:
            key = ("start", hop.driver.name)
        elif hop.load.name == piece.stop.name:
            key = ("stop", hop.load.name)
        else:
            key = ("load", hop.load.name)
        inherit.setdefault(key, []).extend(carried)
    return inherit


def _use(predictor, cell, master=None):
    record = predictor.cell_by_inst[cell.inst]
    use = predictor.existing_cell(record)
    if master and master != cell.master:
        use = swapped(predictor, use, master)
    return use


def swapped(predictor, use, master):
    """The same cell with another master: its measured delay moved by the masters' difference."""
    from .predict import CellUse

    delay = {}
    for corner in predictor.corners:
        load = (use.load or {}).get(corner)
        delay[corner] = {}
        for side in ("early", "late"):
            old = predictor.cell_delay_pair(use.master, corner, side, load) if load is not None else [None, None]
            new = predictor.cell_delay_pair(master, corner, side, load) if load is not None else [None, None]
            values = []
            for index in (0, 1):
                base = use.delay[corner][side][index] if use.delay and use.delay.get(corner) else None
                if base is None or old[index] is None or new[index] is None:
                    values.append(None)
                else:
                    values.append(base - old[index] + new[index])
            delay[corner][side] = values
    return CellUse(use.inst, master, use.x_um, use.y_um, use.inverting, delay, use.load)


class HoldPlanner:
    def __init__(self, view, predictor, costs, guard, settings, margin):
        self.view = view
        self.predictor = predictor
        self.costs = costs
        self.guard = guard
        self.settings = settings
        self.margin = margin
        self.routed = {hop.key: hop for hop in view.hops()}
        self.electrical = costs.electrical

    def evaluate(self, driver, load, cells):
        slacks = self.predictor.slacks(driver, load, cells)
        holds = [slacks[corner][0] for corner in slacks]
        setup = slacks["slow"][1]
        if any(value is None for value in holds):
            return None, setup, slacks
        return min(holds), setup, slacks

    def branch_delta(self, driver, load, cells):
        if self.predictor.is_port(driver):
            return 0.0
        distance = self.predictor.distances(driver, load, cells)[0]
        first = cells[0].master if cells else None
        return self.predictor.load_deltas(driver, load, first, distance)

    def candidates(self, fixed, removable):
        """(kept cells with masters, swaps) to try, fewest cells first."""
        options = []
        choices = list(removable)
        if len(choices) > EXHAUSTIVE_CELLS:
            choices = choices[:EXHAUSTIVE_CELLS]
            fixed = fixed + [cell for cell in removable if cell not in choices]
        for mask in range(1 << len(choices)):
            kept = [cell for bit, cell in enumerate(choices) if mask >> bit & 1]
            vt_sets = [[]]
            for cell in kept:
                masters = [cell.master] + [master for master in slower_masters(cell.master)
                                           if master in self.predictor.cell_delays]
                vt_sets = [prefix + [master] for prefix in vt_sets for master in masters]
            for masters in vt_sets:
                swaps = {cell.inst: master for cell, master in zip(kept, masters) if master != cell.master}
                options.append((fixed, kept, swaps))
        return options

    def frozen(self, driver, load):
        """A routed hop with a dont-touch end or cell, which no edit may touch."""
        hop = self.routed.get((driver, load))
        return hop is not None and _frozen(self.view, hop)

    def plan_hop(self, piece, driver, load, inherited):
        """Choose the cells of one final hop.

        A hop that closes takes the fewest cells, then the fewest swaps; a
        hop that cannot close keeps whatever gives it the most hold slack.
        """
        plan = HopPlan(piece, driver, load)
        order = list(inherited)
        if self.frozen(driver, load):
            plan.cells = order
            plan.slacks = self.predictor.slacks(driver, load, [_use(self.predictor, c) for c in order])
            if any(cell.removable for cell in order):
                plan.vt = VtOutcome("dont_touch", True)
            return plan
        fixed = [cell for cell in order if not cell.removable]
        removable = [cell for cell in order if cell.removable]
        vt = VtOutcome(flavour_reason(self.predictor, removable[:EXHAUSTIVE_CELLS]), bool(removable))
        routed = self.routed.get((driver, load))
        routed_setup = None
        if routed is not None:
            routed_setup = self.evaluate(driver, load, [_use(self.predictor, c) for c in routed.cells])[1]
        best = None
        electrical_refusals = 0
        for fixed_cells, kept, swaps in self.candidates(fixed, removable):
            chosen = [cell for cell in order if cell in fixed_cells or cell in kept]
            uses = [_use(self.predictor, cell, swaps.get(cell.inst)) for cell in chosen]
            unchanged = routed is not None and not swaps and [use.inst for use in uses] == [
                cell.inst for cell in routed.cells]
            if swaps:
                vt.tried = True
            if self.electrical is not None and not unchanged:
                uses = self.electrical.fix(driver, load, uses)
                if uses is None:
                    electrical_refusals += 1
                    vt.refuse(swaps, chosen, "electrical_limit")
                    continue
            hold, setup, slacks = self.evaluate(driver, load, uses)
            added = 0
            if hold is not None and hold < self.margin:
                added, fixable = self.costs.needed({c: slacks[c][0] for c in slacks}, setup)
                if not fixable:
                    added = 0
            final = uses + self.new_cells(driver, load, uses, added)
            final_hold, final_setup, final_slacks = self.evaluate(driver, load, final)
            # a chain of new cells drives less than one cell does, so add more while setup allows
            while added and final_hold is not None and final_hold < self.margin and added < MAX_NEW_CELLS:
                longer = uses + self.new_cells(driver, load, uses, added + 1)
                longer_hold, longer_setup, longer_slacks = self.evaluate(driver, load, longer)
                if longer_setup is None or longer_setup < self.settings.setup_margin_ps:
                    break
                added += 1
                final, final_hold, final_setup, final_slacks = longer, longer_hold, longer_setup, longer_slacks
            if self.electrical is not None and len(final) > len(uses):
                checked = self.electrical.fix(driver, load, final)
                if checked is None:
                    electrical_refusals += 1
                    vt.refuse(swaps, chosen, "electrical_limit")
                    continue
                if len(checked) > len(final):
                    final = checked
                    final_hold, final_setup, final_slacks = self.evaluate(driver, load, final)
            if final_setup is not None and final_setup < self.settings.setup_margin_ps and \
                    (routed_setup is None or final_setup < routed_setup - 1e-6):
                vt.refuse(swaps, chosen, "shift_setup")
                continue
            if not self.predictor.is_port(driver):
                if not self.guard.check(driver, self.branch_delta(driver, load, final)).ok:
                    vt.refuse(swaps, chosen, "functional_guard")
                    continue
            closed = final_hold is not None and final_hold >= self.margin
            hold_key = -(final_hold if final_hold is not None else -BIG)
            new = sum(1 for use in final if use.inst is None)
            # Routed cells are kept before new ones are added. Otherwise a new
            # cell of the preferred master ties with a swapped routed cell and
            # wins on the count of swaps, so a swap would never be made.
            if closed:
                score = (0, len(final), new, len(swaps), hold_key)
            else:
                score = (1, hold_key, len(final), new, len(swaps))
            if not swaps and closed and (vt.without is None or (len(final), new) < vt.without):
                vt.without = (len(final), new)
            if best is None or score < best[0]:
                best = (score, chosen, swaps, final, final_slacks)
        plan.vt = vt
        if best is None:
            plan.cells = list(order)
            plan.slacks = self.predictor.slacks(driver, load, [_use(self.predictor, c) for c in order])
            plan.blocked = "electrical" if electrical_refusals else "guard"
            vt.settle(False, False)
            return plan
        score, plan.cells, plan.swaps, plan.sequence, plan.slacks = best
        plan.added = [use for use in plan.sequence if use.inst is None]
        vt.settle(bool(plan.swaps), score[0] == 0, len(plan.sequence))
        return plan

    def new_cells(self, driver, load, uses, count):
        """New hold cells along the hop's last wire, bunched towards the load.

        Cells near the load leave the driver with nearly its routed wire, so
        its functional timing hardly moves.
        """
        if count <= 0:
            return []
        points = self.predictor.points(driver, load, uses)
        start, end = points[-2], points[-1]
        step = min(NEW_CELL_STEP, 1.0 / (count + 1.0))
        cells = []
        for index in range(count):
            fraction = 1.0 - (count - index) * step
            x = start[0] + (end[0] - start[0]) * fraction
            y = start[1] + (end[1] - start[1]) * fraction
            cells.append(self.predictor.new_cell(self.costs.master, x, y))
        return cells


def plan_hold_cells(view, pieces, predictor, costs, guard, settings, margin):
    planner = HoldPlanner(view, predictor, costs, guard, settings, margin)
    inherit = _routed_ownership(view)
    plans = []
    for piece in pieces:
        for driver, load in piece.hops():
            if (driver, load) in planner.routed:
                inherited = list(planner.routed[(driver, load)].cells)
            else:
                inherited = []
                if driver == piece.start:
                    inherited += inherit.get(("start", driver), [])
                inherited += inherit.get(("load", load), [])
                if load == piece.stop:
                    inherited += inherit.get(("stop", load), [])
            plan = planner.plan_hop(piece, driver, load, _unique(inherited))
            if not planner.frozen(driver, load):
                plan.offered = [cell for cell in _unique(inherited) if cell.removable]
            plans.append(plan)
    return plans


def _unique(cells):
    seen = set()
    result = []
    for cell in cells:
        if cell.inst not in seen:
            seen.add(cell.inst)
            result.append(cell)
    return result


# decisions

class Outcome:
    pass


def decide(view, chains, chain_spec, settings, data, reference, round_number, say, predicted=None):
    from .electrical import Checker
    from .guard import round_guard
    from .predict import Predictor, error_samples, hold_margin

    predictor = Predictor(data)
    samples = error_samples(predictor)
    margin = hold_margin(samples, settings.hold_margin_ps)
    say("hold margin %.1f ps (setting %.1f ps, prediction error tail over %d routed hops and %d trials)" % (
        margin, settings.hold_margin_ps, len(data["hops"]), len(data["trials"])))

    routed_pairs = {hop.key for hop in view.hops()}
    guard, measured = round_guard(data, reference, predicted, settings.guard_margin_ps, say)
    electrical = Checker(predictor, settings)
    say("electrical margins: %s" % "; ".join(
        "%s slew tail %.1f ps, capacitance tail %.2f fF" % (corner, electrical.tail[corner]["slew"],
                                                           electrical.tail[corner]["capacitance"])
        for corner in predictor.corners))
    costs = Costs(predictor, settings, margin, routed_pairs, guard, electrical)
    pieces, by_partition, _, moves = search_orders(view, chains, predictor, costs, guard, say, reference)
    pieces = recheck_order(view, pieces, by_partition, predictor, guard, routed_pairs, say)
    plans = plan_hold_cells(view, pieces, predictor, costs, guard, settings, margin)

    outcome = Outcome()
    outcome.predictor = predictor
    outcome.samples = samples
    outcome.margin = margin
    outcome.costs = costs
    outcome.electrical = electrical
    outcome.pieces = pieces
    outcome.plans = plans
    outcome.moves = moves
    outcome.round = round_number
    outcome.guard = guard
    outcome.measured = measured
    outcome.view = view
    return outcome


# edits

def _out_net(netlist, view, name):
    if name in netlist.ports:
        return netlist.port_net(name)
    entity = view.entities[name]
    return netlist.pin_net(name, entity.out_pin.split("/")[-1])


def build_edits(view, outcome, design):
    from .edits import EditList, Overlay, check_preconditions, describe_failure, hop_record

    netlist = view.netlist
    edit_list = EditList(design, "reorder", "scan.def")
    margin = outcome.margin
    desired = {}
    ports = {}
    added = []
    swaps = []
    kept = set()
    offered = {}
    counter = 0
    used_names = set(netlist.instances) | set(netlist.nets)

    for plan in outcome.plans:
        hop = hop_record(plan.chain, plan.piece.name, plan.driver, plan.load)
        label = "%s -> %s" % (plan.driver, plan.load)
        net = _out_net(netlist, view, plan.driver)
        by_inst = {cell.inst: cell for cell in plan.cells}
        if plan.sequence is None:
            steps = [(cell, None) for cell in plan.cells] + [(None, use) for use in plan.added]
        else:
            steps = [(by_inst[use.inst], None) if use.inst else (None, use) for use in plan.sequence]
        for cell, use in steps:
            if cell is not None:
                kept.add(cell.inst)
                desired[(cell.inst, kit.BUFFER_IN_PIN)] = (net, hop, "hold cell %s stays on hop %s" % (cell.inst, label))
                net = cell.out_net
                if cell.inst in plan.swaps:
                    swaps.append((cell.inst, cell.master, plan.swaps[cell.inst], hop, swap_reason(plan, label)))
                continue
            kind = "elec" if use.purpose == "electrical" else "hold"
            while True:
                name = "miskolc_r%d_%s_%d" % (outcome.round, kind, counter)
                counter += 1
                if name not in used_names and name + "_y" not in used_names:
                    break
            out = name + "_y"
            added.append((name, use, out, hop, label, plan))
            desired[(name, kit.BUFFER_IN_PIN)] = (net, hop, "hold cell %s added on hop %s" % (name, label))
            desired[(name, kit.BUFFER_OUT_PIN)] = (out, hop, "hold cell %s added on hop %s" % (name, label))
            net = out
        if plan.load in netlist.ports:
            ports[plan.load] = (net, hop, "scan order: scan-out port %s now follows %s" % (plan.load, plan.driver))
        else:
            pin = view.entities[plan.load].in_pin.split("/")[-1]
            desired[(plan.load, pin)] = (net, hop, "scan order: %s now follows %s" % (plan.load, plan.driver))
        for cell in plan.offered:
            offered[cell.inst] = (cell, hop, label, plan)

    # new cells and their nets first
    for name, use, out, hop, label, plan in added:
        if use.purpose == "electrical":
            what = "electrical buffer"
            reason = ("without this buffer a net of hop %s is predicted over its slew, capacitance or fanout limit "
                      "less the margin" % label)
        else:
            what = "hold cell"
            reason = "hop %s is predicted below the %.1f ps hold margin with every order tried" % (label, margin)
        edit_list.add("create_net", "output of %s %s on hop %s" % (what, name, label), hop, net=out)
        edit_list.add("add_cell", reason, hop, inst=name, master=use.master,
                      x_um=round(use.x_um, 3), y_um=round(use.y_um, 3))

    # connections that differ from the routed netlist
    touched = set()
    for (inst, pin), (net, hop, reason) in desired.items():
        current = netlist.pin_net(inst, pin) if inst in netlist.instances else None
        if current != net:
            edit_list.add("connect", reason, hop, inst=inst, pin=pin, from_net=current, to_net=net)
            if current:
                touched.add(current)
    for port, (net, hop, reason) in ports.items():
        current = netlist.port_net(port)
        if current != net:
            edit_list.add("connect_port", reason, hop, port=port, from_net=current, to_net=net)
            if current:
                touched.add(current)

    # slower Vt where it saves a cell
    for inst, old, new, hop, reason in swaps:
        edit_list.add("swap_master", reason, hop, inst=inst, from_master=old, to_master=new)

    # cells that no final hop keeps
    removed = 0
    for inst, (cell, hop, label, plan) in sorted(offered.items()):
        if inst in kept:
            continue
        slack = min(plan.slacks[corner][0] for corner in plan.slacks)
        reason = ("hold cell removed: hop %s keeps %.1f ps of hold at both corners without it (margin %.1f ps)"
                  % (label, slack, margin))
        for pin, net in ((kit.BUFFER_IN_PIN, cell.in_net), (kit.BUFFER_OUT_PIN, cell.out_net)):
            if (inst, pin) in desired:
                continue
            if net:
                edit_list.add("connect", reason, hop, inst=inst, pin=pin, from_net=net, to_net=None)
                touched.add(net)
        edit_list.add("remove_cell", reason, hop, inst=inst, master=cell.master)
        removed += 1

    # nets left with no connection
    overlay = Overlay(netlist)
    for index, edit in enumerate(edit_list.edits):
        problem = overlay.check_and_apply(edit)
        if problem:
            raise ScanError("internal: reorder edit %d (%s) fails its own precondition: %s"
                            % (index, edit["op"], problem))
    for net in sorted(touched):
        if overlay.net_exists(net) and overlay.connection_count(net) == 0:
            edit_list.add("remove_net", "net left without connections", None, net=net)
    failure = check_preconditions(edit_list, netlist)
    if failure:
        raise ScanError("internal: reorder edits fail their preconditions: %s" % describe_failure(failure))
    electrical = sum(1 for item in added if item[1].purpose == "electrical")
    return edit_list, {"added": len(added), "removed": removed, "swapped": len(swaps), "electrical": electrical}


# Vt swaps

def swap_reason(plan, label):
    vt = plan.vt
    cells = len(plan.sequence)
    if not vt.closed:
        return "slower Vt on hop %s raises its hold slack, and no choice of cells closes the hop" % label
    if vt.without is None:
        return "slower Vt closes hop %s with %d cells, and no choice without a swap closes it" % (label, cells)
    without, new = vt.without
    if without > cells:
        return ("slower Vt saves hold cells on hop %s: it closes with %d where the best choice without a swap "
                "needs %d" % (label, cells, without))
    return ("slower Vt keeps a routed cell on hop %s: it closes with %d cells, %d of them new, where the best "
            "choice without a swap needs %d new" % (label, cells, len(plan.added), new))


def vt_record(outcome):
    """Swaps tried, made and refused in one round, for the reorder and close reports."""
    predictor = outcome.predictor
    reasons = {name: 0 for name in VT_REASONS}
    made = []
    counted = tried = saved = 0
    for plan in outcome.plans:
        vt = plan.vt
        if vt is None or not vt.counted:
            continue
        counted += 1
        tried += 1 if vt.tried else 0
        if not vt.taken:
            reasons[vt.reason] += 1
            continue
        cells = len(plan.sequence)
        if vt.closed and vt.without:
            saved += vt.without[0] - cells
        swaps = [{"inst": cell.inst, "from_master": cell.master, "to_master": plan.swaps[cell.inst]}
                 for cell in plan.cells if cell.inst in plan.swaps]
        without = {"cells": vt.without[0], "new_cells": vt.without[1]} if vt.without else None
        made.append({"chain": plan.chain, "piece": plan.piece.name, "driver": plan.driver, "load": plan.load,
                     "swaps": swaps, "cells": cells, "new_cells": len(plan.added), "closed": vt.closed,
                     "without_swap": without})

    # lockup latches keep their Vt, since no trial gives a latch of another master a delay
    latches = {}
    for entity in predictor.entities.values():
        if entity["kind"] != "latch":
            continue
        slower = [master for master in slower_masters(entity["master"]) if in_liberty(predictor, master)]
        reason = "lockup_latch" if slower else "no_slower_flavor"
        latches[reason] = latches.get(reason, 0) + 1
    return {"hops": counted, "tried": tried, "taken": len(made), "swaps": sum(len(item["swaps"]) for item in made),
            "cells_saved": saved, "not_taken": reasons,
            "lockup_latches": {"count": sum(latches.values()), "not_swapped": latches}, "made": made}


VT_WORDS = {"no_slower_flavor": "no slower flavor in the Liberty", "master_uninstanced": "slower master uninstanced",
            "no_cell_saved": "no cell saved", "functional_guard": "functional guard",
            "electrical_limit": "electrical limit", "shift_setup": "shift setup margin",
            "dont_touch": "dont-touch hop", "lockup_latch": "kept by rule"}


def vt_text(records):
    """Table and details of the Vt records of the given (round, record) pairs."""
    header = "%-6s %6s %6s %6s %6s %12s %8s" % ("round", "hops", "tried", "taken", "swaps", "cells saved",
                                                "latches")
    lines = [header, "-" * len(header)]
    for number, record in records:
        lines.append("%-6d %6d %6d %6d %6d %12d %8d" % (
            number, record["hops"], record["tried"], record["taken"], record["swaps"], record["cells_saved"],
            record["lockup_latches"]["count"]))
    for number, record in records:
        lines.append("")
        left = ["%s %d" % (VT_WORDS[name], count) for name, count in record["not_taken"].items() if count]
        lines.append("Round %d, hops without a swap: %s." % (number, ", ".join(left) if left else "none"))
        latches = record["lockup_latches"]["not_swapped"]
        if latches:
            lines.append("Round %d, lockup latches without a swap: %s." % (number, ", ".join(
                "%s %d" % (VT_WORDS[name], count) for name, count in sorted(latches.items()))))
        for item in record["made"]:
            names = ", ".join("%s %s -> %s" % (swap["inst"], swap["from_master"], swap["to_master"])
                              for swap in item["swaps"])
            if not item["closed"]:
                result = "the hop still misses the margin"
            elif item["without_swap"] is None:
                result = "%d cells, and no choice without a swap closes the hop" % item["cells"]
            else:
                result = "%d cells (%d new) against %d (%d new) without a swap" % (
                    item["cells"], item["new_cells"], item["without_swap"]["cells"],
                    item["without_swap"]["new_cells"])
            lines.append("  %s -> %s: %s; %s" % (item["driver"], item["load"], names, result))
    return lines


def write_report(path, design, round_number, counts, vt):
    data = {"format": "miskolc-scan-reorder-report", "version": 1, "design": design, "round": round_number,
            "hold_cells": counts, "vt_swaps": vt}
    with open(path, "w") as stream:
        json.dump(data, stream, indent=1)
        stream.write("\n")


def read_report(path):
    """The Vt record of a reorder round's report."""
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        raise ScanError("cannot read reorder report %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ScanError("reorder report %s is no valid JSON: %s" % (path, error))
    if data.get("format") != "miskolc-scan-reorder-report" or "vt_swaps" not in data:
        raise ScanError("%s is no reorder report with a vt_swaps field" % path)
    return data


# SCANDEF of the final order

def final_scandef(scandef, chains, outcome):
    from .model import Group, Piece
    from .scandef import ScanDef

    states = {piece.name: piece for piece in outcome.pieces}
    lengths = {}
    for chain in chains:
        count = sum(states[piece.name].count for piece in chain.pieces)
        count += sum(1 for boundary in chain.boundaries if boundary.kind == "junction")
        lengths[chain.name] = count
    pieces = []
    for chain in chains:
        slack = chain.target + 1 - lengths[chain.name]
        for piece in chain.pieces:
            state = states[piece.name]
            group_of = {}
            for members in state.ordered:
                for member in members:
                    group_of[member] = members
            groups = []
            for member in state.elements():
                ordered = group_of.get(member)
                kind = "ordered" if ordered else "floating"
                if groups and groups[-1].kind == kind and (
                        kind == "floating" or tuple(groups[-1].members) != ordered):
                    if kind == "floating":
                        groups[-1].members.append(member)
                        continue
                if kind == "ordered" and groups and groups[-1].kind == "ordered" \
                        and len(groups[-1].members) < len(ordered) and groups[-1].members == list(ordered[:len(groups[-1].members)]):
                    groups[-1].members.append(member)
                    continue
                groups.append(Group(kind, [member]))
            pieces.append(Piece(piece.name, piece.partition, state.count + slack, piece.start, piece.stop, groups))
    return ScanDef(scandef.design, pieces, dict(scandef.kinds), dict(scandef.macro_ends)), lengths


# unfixed hops

def unfixed_records(view, outcome):
    from . import unfixed

    predictor = outcome.predictor
    costs = outcome.costs
    margin = outcome.margin
    ordered_pairs = set()
    for piece in view.pieces:
        for group in piece.groups:
            if group.kind == "ordered":
                ordered_pairs.update(zip(group.members, group.members[1:]))
    cells = {cell.inst: cell for hop in view.hops() for cell in hop.cells}
    records = []
    for plan in outcome.plans:
        worst_corner, worst = None, None
        for corner, (hold, _) in plan.slacks.items():
            if hold is not None and (worst is None or hold < worst):
                worst_corner, worst = corner, hold
        if worst is None or worst >= margin:
            continue
        setup = plan.slacks["slow"][1]
        count = len(plan.cells) + len(plan.added)
        dont_touch = any(not predictor.is_port(end) and view.entities[end].dont_touch
                         for end in (plan.driver, plan.load))
        dont_touch = dont_touch or any(cells[c.inst].dont_touch for c in plan.cells if c.inst in cells)
        if plan.blocked == "guard":
            reason = "functional_guard"
            detail = ("every choice of cells for this hop would lower a functional slack through %s below its floor"
                      % plan.driver)
        elif predictor.is_port(plan.driver) or predictor.is_port(plan.load):
            reason = "port_boundary"
            detail = ("hold slack %.1f ps at %s with %d cells; the hop's timing is set by the port's I/O "
                      "constraint and more cells would cut shift setup (%.1f ps at slow) below %.1f ps"
                      % (worst, worst_corner, count, setup or 0.0, outcome.costs.setup_margin))
        elif dont_touch:
            reason = "dont_touch"
            detail = "hold slack %.1f ps at %s; the hop touches a dont-touch cell, so it is left as routed" % (
                worst, worst_corner)
        else:
            needed = int(math.ceil((margin - worst) / costs.early[worst_corner] - 1e-9))
            after = (setup - needed * costs.late) if setup is not None else None
            if (plan.driver, plan.load) in ordered_pairs:
                reason = "fixed_segment"
                lead = "the hop is inside a fixed segment, so no order can change it, and "
            else:
                reason = "skew_beyond_setup"
                lead = ""
            detail = ("hold slack %.1f ps at %s with %d cells; %s%d more %s would cut shift setup at slow "
                      "from %.1f ps to %.1f ps, below the %.1f ps margin"
                      % (worst, worst_corner, count, lead, needed, costs.master, setup or 0.0, after or 0.0,
                         costs.setup_margin))
        records.append(unfixed.record(plan.chain, plan.piece.name, plan.driver, plan.load, worst_corner,
                                      worst, reason, detail))
    return records


# prediction table

def prediction_text(design, outcome):
    from .predict import percentile

    lines = ["Prediction error of %s" % design, "",
             "Error is predicted less timed slack in ps; a positive error means the prediction was optimistic.",
             ""]
    header = "%-8s %-6s %-6s %6s %8s %8s %8s %8s %8s" % ("corner", "set", "check", "count", "mean", "p1", "p50",
                                                         "p99", "max")
    for corner, sets in outcome.samples.items():
        lines += [header, "-" * len(header)]
        for name, checks in sets.items():
            for check, values in checks.items():
                if not values:
                    lines.append("%-8s %-6s %-6s %6d %8s" % (corner, name, check, 0, "none"))
                    continue
                lines.append("%-8s %-6s %-6s %6d %8.2f %8.2f %8.2f %8.2f %8.2f" % (
                    corner, name, check, len(values), sum(values) / len(values), percentile(values, 0.01),
                    percentile(values, 0.5), percentile(values, 0.99), max(values)))
        lines.append("")
    lines.append("Hold margin used: %.2f ps (the larger of the setting and the 99th percentile of hold error)."
                 % outcome.margin)
    lines += [""] + outcome.electrical.summary_lines()
    lines += ["", "Wire model, fitted to the routed hops against pin-to-pin Manhattan distance:", ""]
    lines.append("%-8s %12s %12s %12s %12s %10s %8s" % ("corner", "early ps/um", "late ps/um", "rms early", "rms late",
                                                       "fF/um", "hops"))
    for corner, model in outcome.predictor.models.items():
        lines.append("%-8s %12.4f %12.4f %12.2f %12.2f %10.4f %8d" % (
            corner, model.early_per_um, model.late_per_um, model.early_rms_ps, model.late_rms_ps,
            model.cap_per_um_ff, model.delay_samples))
    return "\n".join(lines) + "\n"


# guard prediction for the next round

def write_guard_files(out, outcome):
    from .guard import dropped_branches, prediction, write_errors, write_prediction

    predictor = outcome.predictor
    deltas = {}
    for plan in outcome.plans:
        if predictor.is_port(plan.driver):
            continue
        uses = [_use(predictor, cell, plan.swaps.get(cell.inst)) for cell in plan.cells] + list(plan.added)
        first = uses[0].master if uses else None
        distance = predictor.distances(plan.driver, plan.load, uses)[0]
        deltas[plan.driver] = predictor.load_deltas(plan.driver, plan.load, first, distance)
    final_pairs = {(plan.driver, plan.load) for plan in outcome.plans}
    for inst, (_, delta) in dropped_branches(outcome.view, final_pairs, outcome.guard).items():
        deltas[inst] = delta
    write_prediction(prediction(outcome.guard, deltas), out)
    if outcome.measured:
        measured = outcome.measured
        write_errors(out, measured["table"], measured["rows"], measured["tail"], measured["constrained"])


# outputs

def write_outputs(out, work, view, scandef, chain_spec, settings, data, outcome, say):
    from . import snapshot, unfixed
    from .edits import write_edit_list
    from .scandef import write_scandef

    chains = scandef.chains(chain_spec)
    new_scandef, lengths = final_scandef(scandef, chains, outcome)
    edit_list, counts = build_edits(view, outcome, data["design"])
    records = unfixed_records(view, outcome)
    vt = vt_record(outcome)

    os.makedirs(out, exist_ok=True)
    snapshot.write_snapshot(data, os.path.join(out, "snapshot.json"))
    write_edit_list(edit_list, os.path.join(out, "reorder_edits.json"))
    write_scandef(new_scandef, os.path.join(out, "scan.def"))
    unfixed.write_json(records, os.path.join(out, "unfixed.json"))
    unfixed.write_text(records, os.path.join(out, "unfixed.txt"), data["design"], outcome.margin)
    with open(os.path.join(out, "prediction.txt"), "w") as stream:
        stream.write(prediction_text(data["design"], outcome))
    write_guard_files(out, outcome)
    before = sum(1 for hop in view.hops() for cell in hop.cells if cell.removable)
    after = before - counts["removed"] + counts["added"]
    write_report(os.path.join(out, "reorder_report.json"), data["design"], outcome.round,
                 dict(counts, before=before, after=after), vt)
    with open(os.path.join(work, "final_hops.json"), "w") as stream:
        json.dump([{"chain": plan.chain, "piece": plan.piece.name, "driver": plan.driver, "load": plan.load,
                    "cells": [cell.inst for cell in plan.cells], "added": len(plan.added), "swaps": plan.swaps,
                    "slacks": plan.slacks} for plan in outcome.plans], stream, indent=1)

    routed = {hop.key for hop in view.hops()}
    changed = sum(1 for plan in outcome.plans if (plan.driver, plan.load) not in routed)
    wire_before = sum(outcome.predictor.distances(hop.driver.name, hop.load.name, [])[0] for hop in view.hops())
    wire_after = sum(outcome.predictor.distances(plan.driver, plan.load, [])[0] for plan in outcome.plans)
    say("hold cells on scan hops: %d -> %d (%d removed, %d added of which %d electrical buffers, %d Vt swaps)" % (
        before, after, counts["removed"], counts["added"], counts["electrical"], counts["swapped"]))
    say("changed hops: %d of %d; scan wire (pin to pin): %.0f um -> %.0f um" % (
        changed, len(outcome.plans), wire_before, wire_after))
    say("Vt swaps:\n%s" % "\n".join(vt_text([(outcome.round, vt)])))
    say("chain lengths: %s" % ", ".join("%s %d" % item for item in lengths.items()))
    say("unfixed hops: %d; wrote %d edits to %s" % (len(records), len(edit_list.edits), out))
