# Retried net, for the DRT-1231 retry test

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

import odb  # noqa: E402

from miskolc_scan.odb import clockhold  # noqa: E402

SUPPLY = ("POWER", "GROUND")


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def unreached_pins(net):
    """Pins of a net that no segment or via of its wire touches, or None without a wire."""
    boxes = [box for layer in clockhold.layer_boxes(net).values() for box in layer]
    if not boxes:
        return None
    missing = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pin = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not any(touches(pin, other) for other in boxes):
            missing.append("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName()))
    return missing


def encoding(net):
    """A net's wire as stored, path by path in the order of storage, or None without a wire.

    The router writes a net's paths in its own order, so a wire that it
    wrote again differs here even where its shapes are the same.
    """
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        item = [op]
        if op == odb.dbWireDecoder.POINT:
            item.append(tuple(decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            item.append(tuple(decoder.getPoint_ext()))
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            item += [decoder.getLayer().getName(), decoder.getWireType()]
        elif op == odb.dbWireDecoder.TECH_VIA:
            item.append(decoder.getTechVia().getName())
        found.append(tuple(item))


def signal_nets(block):
    return [net for net in block.getNets() if not net.isSpecial() and net.getSigType() not in SUPPLY]


def unrouted(block):
    """Signal nets with two or more terminals and no wire."""
    return sorted(net.getName() for net in signal_nets(block)
                  if net.getWire() is None and net.getITermCount() + net.getBTermCount() >= 2)


def pick(job):
    block = read(job["db"])
    clocks = clockhold.clock_nets(block)

    # a routed two-pin signal net inside the block, away from every clock net
    chosen = None
    for net in sorted(signal_nets(block), key=lambda item: item.getName()):
        if net.getName() in clocks or net.getSigType() != "SIGNAL" or net.getBTermCount():
            continue
        if net.getITermCount() != 2 or net.getWire() is None:
            continue
        shapes = clockhold.wire_shapes(net)
        if len(shapes) < 4 or unreached_pins(net):
            continue
        chosen = net
        break
    if chosen is None:
        raise SystemExit("no routed two-pin signal net in %s" % job["db"])

    result = {"design": block.getName(), "net": chosen.getName(), "clock_nets": len(clocks),
              "shapes": len(clockhold.wire_shapes(chosen)),
              "pins": sorted("%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
                             for iterm in chosen.getITerms()),
              "unrouted": unrouted(block)}
    with open(job["out"], "w") as stream:
        json.dump(result, stream, indent=1)
    print("retried-net: chose %s (%d shapes, pins %s) of %d signal nets; %d clock nets, %d unrouted nets"
          % (result["net"], result["shapes"], " ".join(result["pins"]), len(signal_nets(block)),
             len(clocks), len(result["unrouted"])), flush=True)


def check(job):
    before, after = read(job["before"]), read(job["after"])
    clocks = clockhold.clock_nets(before)
    old = clockhold.signatures(before, clocks)
    new = clockhold.signatures(after, clocks)
    net = after.findNet(job["net"])
    if net is None:
        raise SystemExit("%s holds no net %s" % (job["after"], job["net"]))
    missing = unreached_pins(net)
    result = {
        "clock_nets": len(clocks),
        "clock_changed": sorted(name for name in clocks if old.get(name) != new.get(name)),
        "routed": net.getWire() is not None,
        "unreached_pins": missing,
        "shapes": len(clockhold.wire_shapes(net) or []),
        "same_shapes": clockhold.signature(clockhold.wire_shapes(before.findNet(job["net"])))
        == clockhold.signature(clockhold.wire_shapes(net)),
        "unrouted": unrouted(after),
        "rewritten": sorted(item.getName() for item in signal_nets(before)
                            if encoding(item) != encoding(after.findNet(item.getName()))),
    }
    with open(job["out"], "w") as stream:
        json.dump(result, stream, indent=1)
    print("retried-net: %s %s with %d shapes (%s as before), %d of %d clock nets changed, %d unrouted nets, "
          "wires written again: %s" % (job["net"], "routed" if result["routed"] else "has no wire", result["shapes"],
                                       "the same" if result["same_shapes"] else "not the same",
                                       len(result["clock_changed"]), len(clocks), len(result["unrouted"]),
                                       " ".join(result["rewritten"][:10]) or "none"), flush=True)


if __name__ == "__main__":
    with open(sys.argv[2]) as handle:
        request = json.load(handle)
    {"pick": pick, "check": check}[sys.argv[1]](request)
