"""Clock nets through an ECO route"""

import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

import odb  # noqa: E402

from miskolc_scan import kit  # noqa: E402

SUPPLY = ("POWER", "GROUND")


# clock network

def _driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def _climb(net, found, roots):
    """Add net and the nets above it through buffers, inverters and clock gates."""
    while net is not None and not net.isSpecial() and net.getName() not in found:
        found.add(net.getName())
        driver = _driver(net)
        if driver is None:
            return
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if not kit.is_clock_passing(master):
            roots.add(inst.getName())
            return
        in_pin, _ = kit.passing_pins(master)
        iterm = inst.findITerm(in_pin)
        net = iterm.getNet() if iterm is not None else None


def clock_nets(block):
    """Names of every net in a clock network of the block.

    A network runs from each clock pin of a sink (an MTerm of signal type
    CLOCK) back through buffers, inverters and clock gates to the root of
    its tree, and on through the inputs of that root (the clock mux) to
    the ports. Nets that the database types CLOCK are added as well.
    """
    found, roots = set(), set()
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
                _climb(iterm.getNet(), found, roots)
    above = set()
    for name in sorted(roots):
        for iterm in block.findInst(name).getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isInputSignal() and iterm.getMTerm().getSigType() not in SUPPLY:
                _climb(net, found, above)
    for net in block.getNets():
        if net.getSigType() == "CLOCK" and not net.isSpecial():
            found.add(net.getName())
    return found


# wire shapes

def _via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    """Segments and vias of a net's wire as (kind, layer or via, box), sorted, or None without a wire.

    The order of storage does not enter, so a wire that the router wrote
    again with the same shapes compares equal.
    """
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                found.append(("via", via.getName() if via is not None else "?", rect))
            else:
                found.append(("wire", shape.layer.getName() if shape.layer is not None else "?", rect))
    return sorted(found)


def layer_boxes(net):
    """Metal boxes of a net's wire per layer name, vias split into their layers."""
    result = {}
    wire = net.getWire()
    if wire is None:
        return result
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                if via is None:
                    continue
                box = shape.shape.getBox()
                bbox = via.getBBox()
                x = box.xMin() - bbox.xMin()
                y = box.yMin() - bbox.yMin()
                for layer, rect in _via_boxes(via, x, y):
                    result.setdefault(layer, []).append(rect)
            elif shape.layer is not None:
                box = shape.shape.getBox()
                result.setdefault(shape.layer.getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


def signature(shapes):
    return None if shapes is None else hashlib.sha1(repr(shapes).encode()).hexdigest()


def signatures(block, names=None):
    """Shape signature of every signal net, or of the named ones."""
    result = {}
    nets = block.getNets() if names is None else [block.findNet(name) for name in names]
    for net in nets:
        if net is None or net.isSpecial() or net.getSigType() in SUPPLY:
            continue
        result[net.getName()] = signature(wire_shapes(net))
    return result


# hold as fixed wiring

class Fixed:
    def __init__(self, net, original):
        self.net = net
        self.original = original


def fix(block, names):
    """Mark each named net's wire FIXED, keeping an exact copy of it for release.

    The router reads and writes back only the wire type of a wire's first
    path, so a one-point FIXED path is put in front of the wire (its point
    is the wire's own first point) and the wire is appended behind it.
    Returns the nets fixed.
    """
    fixed = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is None:
            continue
        wire = net.getWire()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        if not paths.getNextPath(path) or path.layer is None:
            continue
        original = odb.dbWire_create(block)
        original.append(wire)
        marked = odb.dbWire_create(block)
        encoder = odb.dbWireEncoder()
        encoder.begin(marked)
        encoder.newPath(path.layer, "FIXED")
        encoder.addPoint(path.point.getX(), path.point.getY())
        encoder.end()
        marked.append(wire)
        marked.attach(net)
        fixed.append(Fixed(net, original))
    return fixed


def unfix(fixed):
    """Give each fixed net back its own wire."""
    for item in fixed:
        item.original.attach(item.net)
