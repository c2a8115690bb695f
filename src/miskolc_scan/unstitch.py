"""Stock chains of a stitched database"""

from dataclasses import dataclass, field
from typing import Dict, List, Tuple

from . import kit
from .errors import ScanError
from .netlist import INSTANCE, PORT


@dataclass
class StockChains:
    """What the stitch takes away before it cuts its own chains.

    si_pins lists the elements whose SI hangs on a stock chain, ports the
    scan-out ports that an element drives directly, buffers the scan-only
    buffers of the stock chains, and port_buffers the buffer beside each scan
    port, which stays as the port's own buffer: (instance, input pin, output
    pin) by port.
    """
    si_pins: List[str] = field(default_factory=list)
    ports: List[str] = field(default_factory=list)
    buffers: List[str] = field(default_factory=list)
    port_buffers: Dict[str, Tuple[str, str, str]] = field(default_factory=dict)

    def empty(self):
        return not (self.si_pins or self.ports or self.buffers)


def _port_buffers(netlist, chain_spec):
    found = {}
    for target in chain_spec.chains:
        net = netlist.port_net(target.scan_in)
        loads = netlist.loads(net) if net else []
        if len(loads) == 1 and loads[0][0] == INSTANCE and kit.is_buffer(netlist.master_of(loads[0][1])):
            name = loads[0][1]
            found[target.scan_in] = (name,) + kit.passing_pins(netlist.master_of(name))
        net = netlist.port_net(target.scan_out)
        drivers = netlist.drivers(net) if net else []
        if (len(drivers) == 1 and drivers[0][0] == INSTANCE and kit.is_buffer(netlist.master_of(drivers[0][1]))
                and netlist.loads(net) == [(PORT, target.scan_out, None)]):
            name = drivers[0][1]
            found[target.scan_out] = (name,) + kit.passing_pins(netlist.master_of(name))
    return found


def find_stock_chains(netlist, chain_spec, elements):
    """Connections and buffers of the chains that another stitch left.

    Refuses a chain that holds a lockup latch or logic other than buffers,
    because the stock stitch adds neither, so such a database was stitched by
    another tool and taking it apart could cut a functional path.
    """
    scan_ins = {target.scan_in for target in chain_spec.chains}
    scan_outs = {target.scan_out for target in chain_spec.chains}
    port_buffers = _port_buffers(netlist, chain_spec)
    kept = {entry[0] for entry in port_buffers.values()}

    # scan ends: SI pins, scan-out ports and the inputs of their buffers
    ends = set()
    for name in elements:
        ends.add((INSTANCE, name, kit.SCAN_IN_PIN))
    for port in scan_outs:
        if port in port_buffers:
            inst, in_pin, _ = port_buffers[port]
            ends.add((INSTANCE, inst, in_pin))
        else:
            ends.add((PORT, port, None))

    # buffers whose every load is a scan end or another such buffer
    buffers = set()
    pending = sorted({netlist.pin_net(name, kit.SCAN_IN_PIN) for name in elements} - {None})
    pending += sorted(net for net in (netlist.port_net(port) for port in scan_outs) if net)
    for port in scan_outs:
        if port in port_buffers:
            inst, in_pin, _ = port_buffers[port]
            net = netlist.pin_net(inst, in_pin)
            if net:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1 or drivers[0][0] != INSTANCE:
            continue
        name = drivers[0][1]
        master = netlist.master_of(name)
        if name in kept or name in buffers or not kit.is_buffer(master):
            continue
        loads = netlist.loads(net)
        in_pin, _ = kit.passing_pins(master)
        if loads and all(load in ends or (load[0] == INSTANCE and load[1] in buffers) for load in loads):
            buffers.add(name)
            ends.add((INSTANCE, name, in_pin))
            upstream = netlist.pin_net(name, in_pin)
            if upstream:
                seen.discard(upstream)
                pending.append(upstream)

    # SI pins on a stock chain
    chains = StockChains(buffers=sorted(buffers), port_buffers=port_buffers)
    for name in sorted(elements):
        net = netlist.pin_net(name, kit.SCAN_IN_PIN)
        if not net:
            continue
        driver, _ = netlist.source_through(net, kit.is_buffer)
        if driver is None:
            chains.si_pins.append(name)
            continue
        if driver[0] == PORT:
            if driver[1] in scan_ins:
                chains.si_pins.append(name)
            continue
        master = netlist.master_of(driver[1])
        if kit.is_latch(master):
            raise ScanError("SI pin of %s is driven by latch %s (%s); the stock stitch adds no lockup latch, "
                            "so this database holds chains of another stitch" % (name, driver[1], master))
        if kit.is_scan_flop(master):
            chains.si_pins.append(name)
        elif not kit.is_tie(master):
            raise ScanError("SI pin of %s is driven by %s (%s); a scan element, a scan-in port, a tie or "
                            "no connection is expected" % (name, driver[1], master))

    # scan-out ports that an element drives
    for port in sorted(scan_outs):
        if port in port_buffers:
            continue
        net = netlist.port_net(port)
        if not net:
            continue
        driver, _ = netlist.source_through(net, kit.is_buffer)
        if driver is not None and driver[0] == INSTANCE and kit.is_latch(netlist.master_of(driver[1])):
            raise ScanError("scan-out port %s is driven by latch %s; the stock stitch adds no lockup latch, "
                            "so this database holds chains of another stitch" % (port, driver[1]))
        chains.ports.append(port)
    return chains
