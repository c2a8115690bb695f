"""Edit list"""

import json
from dataclasses import dataclass, field
from typing import List, Optional

from .errors import ScanError

FORMAT = "miskolc-scan-edits"
VERSION = 1
STEPS = ("stitch", "reorder", "repair")

# op -> (required fields, fields that may be null)
OPS = {
    "create_net": (("net",), ()),
    "connect": (("inst", "pin", "from_net", "to_net"), ("from_net", "to_net")),
    "connect_port": (("port", "from_net", "to_net"), ("from_net", "to_net")),
    "add_cell": (("inst", "master", "x_um", "y_um"), ()),
    "remove_cell": (("inst", "master"), ()),
    "swap_master": (("inst", "from_master", "to_master"), ()),
    "remove_net": (("net",), ()),
    "defer_clock": (("inst", "pin", "launch"), ()),
}
HOP_KEYS = ("chain", "piece", "driver", "load")
_COORDINATES = ("x_um", "y_um")


@dataclass
class EditList:
    design: str
    step: str
    scandef: Optional[str]
    edits: List[dict] = field(default_factory=list)

    def add(self, op, reason, hop=None, **fields_):
        edit = {"op": op}
        edit.update(fields_)
        edit["reason"] = reason
        if hop is not None:
            edit["hop"] = dict(hop)
        validate_edit(edit, len(self.edits))
        self.edits.append(edit)
        return edit

    def to_dict(self):
        return {
            "format": FORMAT,
            "version": VERSION,
            "design": self.design,
            "step": self.step,
            "scandef": self.scandef,
            "edits": self.edits,
        }

    def count(self, op=None):
        return sum(1 for edit in self.edits if op is None or edit["op"] == op)


def hop_record(chain, piece, driver, load):
    return {"chain": chain, "piece": piece, "driver": driver, "load": load}


def validate_edit(edit, index):
    where = "edits[%d]" % index
    if not isinstance(edit, dict):
        raise ScanError("%s: an edit must be a mapping" % where)
    op = edit.get("op")
    if op not in OPS:
        raise ScanError("%s: unknown op %r (supported: %s)" % (where, op, ", ".join(OPS)))
    required, nullable = OPS[op]
    for key in required:
        if key not in edit:
            raise ScanError("%s: op '%s' needs key '%s'" % (where, op, key))
        value = edit[key]
        if key in _COORDINATES:
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                raise ScanError("%s: '%s' must be a number" % (where, key))
        elif value is None:
            if key not in nullable:
                raise ScanError("%s: '%s' must not be null" % (where, key))
        elif not isinstance(value, str) or not value:
            raise ScanError("%s: '%s' must be a name" % (where, key))
    known = set(required) | {"op", "reason", "hop"}
    for key in edit:
        if key not in known:
            raise ScanError("%s: op '%s' has no key '%s'" % (where, op, key))
    if not isinstance(edit.get("reason"), str) or not edit["reason"]:
        raise ScanError("%s: key 'reason' must be a non-empty text" % where)
    if "hop" in edit:
        hop = edit["hop"]
        if not isinstance(hop, dict) or set(hop) != set(HOP_KEYS):
            raise ScanError("%s: 'hop' must have exactly the keys %s" % (where, ", ".join(HOP_KEYS)))


def parse_edit_list(data, source="edit list"):
    if not isinstance(data, dict):
        raise ScanError("%s: expected a JSON object" % source)
    if data.get("format") != FORMAT:
        raise ScanError("%s: format %r is not supported (expected '%s')" % (source, data.get("format"), FORMAT))
    if data.get("version") != VERSION:
        raise ScanError("%s: version %r is not supported (expected %d)" % (source, data.get("version"), VERSION))
    for key in ("design", "step", "edits"):
        if key not in data:
            raise ScanError("%s: missing key '%s'" % (source, key))
    for key in data:
        if key not in ("format", "version", "design", "step", "scandef", "edits"):
            raise ScanError("%s: unknown key '%s'" % (source, key))
    if not isinstance(data["design"], str) or not data["design"]:
        raise ScanError("%s: 'design' must be the top block name" % source)
    if data["step"] not in STEPS:
        raise ScanError("%s: 'step' must be one of %s, not %r" % (source, ", ".join(STEPS), data["step"]))
    scandef = data.get("scandef")
    if scandef is not None and not isinstance(scandef, str):
        raise ScanError("%s: 'scandef' must be a file name" % source)
    if not isinstance(data["edits"], list):
        raise ScanError("%s: 'edits' must be a list" % source)
    for index, edit in enumerate(data["edits"]):
        try:
            validate_edit(edit, index)
        except ScanError as error:
            raise ScanError("%s: %s" % (source, error))
    return EditList(data["design"], data["step"], scandef, list(data["edits"]))


def load_edit_list(path):
    try:
        with open(path) as stream:
            data = json.load(stream)
    except OSError as error:
        raise ScanError("cannot read edit list %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ScanError("edit list %s is no valid JSON: %s" % (path, error))
    return parse_edit_list(data, str(path))


def write_edit_list(edit_list, path):
    with open(path, "w") as stream:
        json.dump(edit_list.to_dict(), stream, indent=1)
        stream.write("\n")


# preconditions

class Overlay:
    """Edits applied on top of a netlist view, without touching the view.

    The view needs master_of, pin_net, master_pins, net_exists,
    connection_count, port_exists and port_net, as netlist.Netlist and the
    odb view have.
    """

    _GONE = object()

    def __init__(self, view):
        self.view = view
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.nets = {}
        self.counts = {}

    def master_of(self, inst):
        value = self.masters.get(inst, None)
        if value is self._GONE:
            return None
        return value if value is not None else self.view.master_of(inst)

    def pin_net(self, inst, pin):
        if (inst, pin) in self.pins:
            return self.pins[(inst, pin)]
        if inst in self.masters and self.view.master_of(inst) is None:
            return None
        return self.view.pin_net(inst, pin)

    def net_exists(self, net):
        if net in self.nets:
            return self.nets[net]
        return self.view.net_exists(net)

    def connection_count(self, net):
        base = self.view.connection_count(net) if self.view.net_exists(net) else 0
        return base + self.counts.get(net, 0)

    def port_exists(self, port):
        return self.view.port_exists(port)

    def port_net(self, port):
        if port in self.ports:
            return self.ports[port]
        return self.view.port_net(port)

    def master_pins(self, master):
        return self.view.master_pins(master)

    def _move(self, old, new):
        if old:
            self.counts[old] = self.counts.get(old, 0) - 1
        if new:
            self.counts[new] = self.counts.get(new, 0) + 1

    def check_and_apply(self, edit):
        """Return None when the edit's precondition holds (and apply it), else the reason."""
        op = edit["op"]
        if op == "create_net":
            if self.net_exists(edit["net"]):
                return "net %s already exists" % edit["net"]
            self.nets[edit["net"]] = True
        elif op == "remove_net":
            if not self.net_exists(edit["net"]):
                return "net %s does not exist" % edit["net"]
            if self.connection_count(edit["net"]) != 0:
                return "net %s still has %d connections" % (edit["net"], self.connection_count(edit["net"]))
            self.nets[edit["net"]] = False
        elif op == "connect":
            inst, pin = edit["inst"], edit["pin"]
            master = self.master_of(inst)
            if master is None:
                return "instance %s does not exist" % inst
            pins = self.master_pins(master)
            if pins is None or pin not in pins:
                return "instance %s (%s) has no pin %s" % (inst, master, pin)
            current = self.pin_net(inst, pin)
            if current != edit["from_net"]:
                return "pin %s/%s is on %s, not on %s" % (inst, pin, _net(current), _net(edit["from_net"]))
            if edit["to_net"] is not None and not self.net_exists(edit["to_net"]):
                return "net %s does not exist" % edit["to_net"]
            self.pins[(inst, pin)] = edit["to_net"]
            self._move(current, edit["to_net"])
        elif op == "connect_port":
            port = edit["port"]
            if not self.port_exists(port):
                return "port %s does not exist" % port
            current = self.port_net(port)
            if current != edit["from_net"]:
                return "port %s is on %s, not on %s" % (port, _net(current), _net(edit["from_net"]))
            if edit["to_net"] is not None and not self.net_exists(edit["to_net"]):
                return "net %s does not exist" % edit["to_net"]
            self.ports[port] = edit["to_net"]
            self._move(current, edit["to_net"])
        elif op == "add_cell":
            if self.master_of(edit["inst"]) is not None:
                return "instance %s already exists" % edit["inst"]
            if self.master_pins(edit["master"]) is None:
                return "master %s is unknown" % edit["master"]
            self.masters[edit["inst"]] = edit["master"]
            for pin in self.master_pins(edit["master"]):
                self.pins[(edit["inst"], pin)] = None
        elif op == "remove_cell":
            inst = edit["inst"]
            master = self.master_of(inst)
            if master is None:
                return "instance %s does not exist" % inst
            if master != edit["master"]:
                return "instance %s is a %s, not a %s" % (inst, master, edit["master"])
            connected = [pin for pin in self.master_pins(master) or [] if self.pin_net(inst, pin)]
            if connected:
                return "instance %s still has pin %s connected" % (inst, connected[0])
            self.masters[inst] = self._GONE
        elif op == "swap_master":
            inst = edit["inst"]
            master = self.master_of(inst)
            if master is None:
                return "instance %s does not exist" % inst
            if master != edit["from_master"]:
                return "instance %s is a %s, not a %s" % (inst, master, edit["from_master"])
            old_pins = self.master_pins(edit["from_master"])
            new_pins = self.master_pins(edit["to_master"])
            if new_pins is None:
                return "master %s is unknown" % edit["to_master"]
            if sorted(old_pins or []) != sorted(new_pins):
                return "masters %s and %s have different pins" % (edit["from_master"], edit["to_master"])
            self.masters[inst] = edit["to_master"]
        elif op == "defer_clock":
            inst, pin = edit["inst"], edit["pin"]
            master = self.master_of(inst)
            if master is None:
                return "instance %s does not exist" % inst
            if pin not in (self.master_pins(master) or []):
                return "instance %s (%s) has no pin %s" % (inst, master, pin)
            if self.pin_net(inst, pin) is not None:
                return "pin %s/%s is on net %s, not open" % (inst, pin, self.pin_net(inst, pin))
            if self.master_of(edit["launch"]) is None:
                return "launching element %s does not exist" % edit["launch"]
        else:
            return "unknown op %s" % op
        return None


def _net(name):
    return "no net" if name is None else "net %s" % name


def check_preconditions(edit_list, view):
    """Run every edit's precondition in order against the view.

    Returns None when all hold, else (index, edit, reason) of the first
    failure. The view itself is never changed.
    """
    overlay = Overlay(view)
    for index, edit in enumerate(edit_list.edits):
        reason = overlay.check_and_apply(edit)
        if reason is not None:
            return index, edit, reason
    return None


def describe_failure(failure):
    index, edit, reason = failure
    return "edit %d (%s): precondition fails: %s" % (index, edit["op"], reason)
