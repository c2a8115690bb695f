# Net wires of a database, for the ECO disturbance step

import hashlib
import json
import sys

import odb


def encoding(wire):
    data = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    return hashlib.sha1(repr(data).encode()).hexdigest()


def shapes(wire):
    """Hash of the wire's segments and vias, independent of the order they are stored in."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                name = via.getName() if via is not None else "via"
            else:
                name = shape.layer.getName() if shape.layer is not None else "layer"
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return hashlib.sha1(repr(sorted(found)).encode()).hexdigest()


def driver_of(net):
    drivers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
               if iterm.isOutputSignal()]
    drivers += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return drivers[0] if len(drivers) == 1 else None


def main(job_path):
    with open(job_path) as handle:
        job = json.load(handle)
    database = odb.dbDatabase.create()
    odb.read_db(database, job["db"])
    block = database.getChip().getBlock()

    # record every signal net's wire
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        record = {"driver": driver_of(net), "clock": net.getSigType() == "CLOCK"}
        if wire is not None:
            record.update(encoding=encoding(wire), shapes=shapes(wire), length=wire.getLength())
        nets[net.getName()] = record

    # nets on the pins of listed instances
    instances = {}
    for name in job.get("instances", []):
        inst = block.findInst(name)
        if inst is None:
            continue
        instances[name] = sorted({iterm.getNet().getName() for iterm in inst.getITerms()
                                  if iterm.getNet() is not None and not iterm.getNet().isSpecial()})

    # SI pins of scan elements and D pins of latches, which functional timing leaves out
    scan_pins = []
    for inst in block.getInsts():
        base = inst.getMaster().getName()
        pin = "SI" if base.startswith(("SDFH", "SDFL")) else "D" if base.startswith(("DLL", "DHL")) else None
        if pin is not None and inst.findITerm(pin) is not None:
            scan_pins.append(f"{inst.getName()}/{pin}")

    with open(job["out"], "w") as handle:
        json.dump({"db": job["db"], "nets": nets, "instances": instances, "scan_pins": scan_pins}, handle)
    print(f"disturbance: {len(nets)} nets of {job['db']} written to {job['out']}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1])
