"""Electrical limits of scan branches"""

import gzip
import math
import re
from dataclasses import dataclass

from . import kit
from .errors import ScanError

CORNERS = ("slow", "fast")
KINDS = ("slew", "capacitance", "fanout")
MODES = ("shift", "functional")
LN9 = math.log(9.0)
TAIL_SAMPLES = 100
MAX_BUFFERS = 8
SHORTEST_SPLIT_UM = 1.0
ROUTED_UM = 1.0


def plain(name):
    """Pin or net name without the database's escapes, as the timer writes it."""
    return name.replace("\\", "")


# Liberty

_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _tokens(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return _TOKEN.findall(text)


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text):
    """Liberty text as a tree of groups under one root."""
    tokens = _tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
            continue
        if token in ";,":
            index += 1
            continue
        name = token
        after = tokens[index + 1] if index + 1 < count else ""
        if after == ":":
            value = tokens[index + 2] if index + 2 < count else ""
            stack[-1].attributes[name] = _unquote(value)
            index += 3
            continue
        if after == "(":
            close = index + 2
            args = []
            while close < count and tokens[close] != ")":
                if tokens[close] != ",":
                    args.append(_unquote(tokens[close]))
                close += 1
            following = tokens[close + 1] if close + 1 < count else ""
            if following == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[name] = args
                index = close + 1
            continue
        index += 1
    return root


def _numbers(values):
    if isinstance(values, (str, float)):
        values = [values]
    result = []
    for value in values:
        if isinstance(value, float):
            result.append(value)
            continue
        result += [float(item) for item in value.replace(",", " ").split()]
    return result


_CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')


def _cell_text(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    return None


def _units(header):
    time = re.search(r'time_unit\s*:\s*"?\s*([\d.]+)\s*(ps|ns)', header)
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", header, re.I)
    time_scale = float(time.group(1)) * (1000.0 if time.group(2) == "ns" else 1.0) if time else 1.0
    cap_scale = float(cap.group(1)) * (1000.0 if cap.group(2).lower() == "pf" else 1.0) if cap else 1.0
    return time_scale, cap_scale


def _default(header, name):
    match = re.search(r"\b%s\s*:\s*([\d.eE+-]+)" % name, header)
    return float(match.group(1)) if match else None


def _templates(header):
    result = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: _numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        result[match.group(1)] = (variables, indexes)
    return result


def _table(group, templates, time_scale, cap_scale):
    """(slews, loads, values[slew][load]) of a transition table, in ps and fF."""
    variables, indexes = templates.get(group.args[0] if group.args else "", ({}, {}))
    first = _numbers(group.attributes.get("index_1") or indexes.get("index_1") or [])
    second = _numbers(group.attributes.get("index_2") or indexes.get("index_2") or [])
    flat = _numbers(group.attributes.get("values") or [])
    if not first or not flat:
        return None
    if not second:
        second = [0.0]
    if len(flat) != len(first) * len(second):
        return None
    rows = [flat[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    if variables.get("variable_1") == "total_output_net_capacitance":
        rows = [list(column) for column in zip(*rows)]
        first, second = second, first
    return {"slews": [value * time_scale for value in first], "loads": [value * cap_scale for value in second],
            "values": [[value * time_scale for value in row] for row in rows]}


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, masters):
    """Transition tables and limits of the given masters, from the first file that holds each.

    Returns {master: {"default_max_transition", "default_max_fanout",
    "pins": {pin: {"direction", "max_transition", "max_capacitance",
    "max_fanout", "transition": [tables]}}}}, times in ps and
    capacitance in fF.
    """
    wanted = set(masters)
    result = {}
    for path in paths:
        if not wanted:
            break
        with _open(path) as stream:
            text = stream.read()
        cells = {match.group(1): match.start() for match in _CELL.finditer(text)}
        if not cells or not wanted & set(cells):
            continue
        header = text[:min(cells.values())]
        time_scale, cap_scale = _units(header)
        templates = _templates(header)
        for master in sorted(wanted & set(cells)):
            body = _cell_text(text, cells[master])
            if body is None:
                continue
            wanted.discard(master)
            cell = parse_groups("cell (x) " + body[body.index("{"):]).groups[0]
            record = {"default_max_transition": _scaled(_default(header, "default_max_transition"), time_scale),
                      "default_max_fanout": _default(header, "default_max_fanout"),
                      "file": path, "pins": {}}
            for pin in cell.all("pin"):
                attributes = pin.attributes
                entry = {"direction": attributes.get("direction"),
                         "max_transition": _scaled(_float(attributes.get("max_transition")), time_scale),
                         "max_capacitance": _scaled(_float(attributes.get("max_capacitance")), cap_scale),
                         "max_fanout": _float(attributes.get("max_fanout")),
                         "transition": []}
                for arc in pin.all("timing"):
                    for group in arc.groups:
                        if group.kind in ("rise_transition", "fall_transition"):
                            table = _table(group, templates, time_scale, cap_scale)
                            if table:
                                table["related"] = arc.attributes.get("related_pin")
                                entry["transition"].append(table)
                for name in pin.args:
                    record["pins"][name] = entry
            result[master] = record
    return result


def _float(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def _scaled(value, scale):
    return None if value is None else value * scale


def _interpolate(axis, value):
    """(low index, fraction) on an axis, extrapolating past its ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    span = axis[index + 1] - axis[index]
    return index, (value - axis[index]) / span if span else 0.0


def lookup(table, slew, load):
    rows, columns = table["slews"], table["loads"]
    i, u = _interpolate(rows, slew)
    j, v = _interpolate(columns, load)
    values = table["values"]

    def at(row, column):
        return values[min(row, len(rows) - 1)][min(column, len(columns) - 1)]

    if len(columns) == 1:
        return at(i, 0) + u * (at(i + 1, 0) - at(i, 0))
    low = at(i, j) + v * (at(i, j + 1) - at(i, j))
    if len(rows) == 1:
        return low
    high = at(i + 1, j) + v * (at(i + 1, j + 1) - at(i + 1, j))
    return low + u * (high - low)


# timer reports

_ROW = re.compile(r"(\S+).*?\s(-?[\d.]+(?:e[-+]?\d+)?)\s+(-?[\d.]+(?:e[-+]?\d+)?)\s+(-?[\d.]+(?:e[-+]?\d+)?)\s*"
                  r"\((MET|VIOLATED)\)\s*")
_SHORT_ROW = re.compile(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*")
_SECTIONS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}


def parse_checks(text):
    """Rows of a report_check_types report as {kind: {pin: (limit, value, violated)}}.

    ScanError is raised on a line that holds figures and matches no row.
    """
    rows = {}
    kind = None
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("---") or stripped.startswith("Pin "):
            continue
        if stripped in _SECTIONS:
            kind = _SECTIONS[stripped]
            continue
        match = _ROW.fullmatch(stripped) or _SHORT_ROW.fullmatch(stripped)
        if match and kind is not None:
            rows.setdefault(kind, {})[match.group(1)] = (
                float(match.group(2)), float(match.group(3)), match.groups()[-1] == "VIOLATED")
            continue
        if re.search(r"\d|MET|VIOLATED", stripped):
            raise ScanError("cannot read the timer's limit report line: %s" % stripped)
    return rows


# session side

def net_pins(netlist, net):
    """Timer names of a net's driver and load pins."""
    names = []
    for kind, name, pin in netlist.drivers(net) + netlist.loads(net):
        names.append(plain(name if pin is None else "%s/%s" % (name, pin)))
    return names


def session_request(view, settings):
    """What the shift sessions must report: the scan nets with their pins, pin slews and Liberty masters."""
    nets, pins, masters = {}, [], set()
    for hop in view.hops():
        for net in hop.nets:
            if net and net not in nets:
                nets[net] = net_pins(view.netlist, net)
        for pin in [hop.driver_pin, hop.load_pin] + [p for cell in hop.cells for p in (cell.in_pin, cell.out_pin)]:
            pins.append(pin)
        for cell in hop.cells:
            masters.add(cell.master)
            if kit.vt_of(cell.master):
                masters.update(kit.with_vt(cell.master, vt) for vt in kit.VT_ORDER)
    for entity in view.entities.values():
        pins.append(entity.clock_pin)
        masters.add(entity.master)
    masters.add(settings.electrical_buffer)
    masters.update(settings.hold_cells)
    return {"nets": nets, "pins": sorted(set(pins)), "masters": sorted(masters)}


def session_part(session, tcl, request=None):
    """Violators of the whole block and, with a request, the limit rows of the scan nets, pin slews and Liberty.

    Runs before the session changes any parasitics.
    """
    target = session.path("electrical_limits")
    tcl(session.design, "miskolc_limit_report {%s}" % target)
    with open(target) as stream:
        rows = parse_checks(stream.read())
    if not rows.get("slew") and not rows.get("capacitance"):
        raise ScanError("the timer reports no slew or capacitance limit on any pin (%s)" % target)
    result = {"violators": {kind: {pin: row[:2] for pin, row in found.items() if row[2]}
                            for kind, found in rows.items()}}
    if request is None:
        return result
    nets = {}
    for net, pins in request["nets"].items():
        nets[net] = {kind: {pin: found[pin][:2] for pin in pins if pin in found} for kind, found in rows.items()}
    result["nets"] = nets
    slews = {}
    for fields in session.query("miskolc_pin_slews", request["pins"], "electrical_slews"):
        values = [_float(text) for text in fields[1].split()] if len(fields) > 1 and fields[1] != "missing" else []
        values = [value for value in values if value is not None and abs(value) < 1e29]
        slews[fields[0]] = max(values) if values else None
    result["slews"] = slews
    result["liberty"] = read_liberty(session.job["libs"], request["masters"])
    return result


def assemble(view, timed):
    """The snapshot's electrical part: per corner the scan nets, slews, Liberty and violators per mode."""
    part = {"corners": {}, "violators": {}}
    for corner in CORNERS:
        shift = timed[("shift", corner)]["electrical"]
        nets = {}
        for net, kinds in shift["nets"].items():
            caps = timed[("shift", corner)]["nets"].get(net) or {}
            nets[net] = {
                "total_ff": caps.get("total_ff"),
                "wire_ff": caps.get("wire_ff"),
                "fanout": len(view.netlist.loads(net)),
                "slew": {plain(pin): list(row) for pin, row in (kinds.get("slew") or {}).items()},
                "capacitance": {plain(pin): list(row) for pin, row in (kinds.get("capacitance") or {}).items()},
                "fanout_limit": {plain(pin): list(row) for pin, row in (kinds.get("fanout") or {}).items()},
            }
        part["corners"][corner] = {
            "nets": nets,
            "slews": {pin: value for pin, value in shift["slews"].items()},
            "liberty": shift["liberty"],
        }
        for mode in MODES:
            rows = timed[(mode, corner)]["electrical"]["violators"]
            part["violators"].setdefault(mode, {})[corner] = [
                [kind, pin, limit, value] for kind in KINDS for pin, (limit, value) in sorted(
                    (rows.get(kind) or {}).items())]
    return part


# prediction

@dataclass
class Failure:
    net: int
    kind: str
    corner: str
    pin: str
    value: float
    bound: float

    def text(self):
        unit = "fF" if self.kind == "capacitance" else "" if self.kind == "fanout" else "ps"
        return "%s at %s %.1f%s above its bound %.1f%s (%s)" % (
            self.kind, self.pin, self.value, unit, self.bound, unit, self.corner)


@dataclass
class Drive:
    """The routed state of a hop driver's output net."""

    other_ff: dict
    total_ff: dict
    other_fanout: int
    others: dict
    slew: dict
    in_slew: dict


def _margin_tail(values):
    if not values:
        return 0.0
    if len(values) >= TAIL_SAMPLES:
        from .predict import percentile

        tail = percentile(values, 0.99)
    else:
        tail = max(values)
    return max(tail, 0.0)


class Checker:
    """Predicted slew, capacitance and fanout of every net of a hop, against the limits less a margin."""

    def __init__(self, predictor, settings):
        self.predictor = predictor
        self.settings = settings
        snapshot = predictor.snapshot
        part = snapshot.get("electrical")
        if not part or not part.get("corners"):
            raise ScanError("the snapshot has no electrical part, so the slew, capacitance and fanout of new "
                            "branches cannot be checked; take the snapshot again")
        self.part = part
        self.corners = predictor.corners
        self.floor = settings.electrical_margin_floor
        self.buffer = settings.electrical_buffer
        for corner in self.corners:
            liberty = part["corners"][corner]["liberty"]
            if self.buffer not in liberty or not self._tables(corner, self.buffer, kit.BUFFER_OUT_PIN):
                raise ScanError("electrical buffer %s has no transition table in the Liberty of corner %s"
                                % (self.buffer, corner))
            if not all(predictor.cell_delay(self.buffer, name, "early") for name in self.corners):
                raise ScanError("electrical buffer %s has no characterized delay at both corners" % self.buffer)
        self.pin_limits = {corner: {} for corner in self.corners}
        self.master_limits = {corner: {} for corner in self.corners}
        self._learn_limits()
        self.drives = {}
        for hop in snapshot["hops"]:
            self._learn_hop(hop)
        self.rc = {}
        self.samples = {}
        for corner in self.corners:
            self.rc[corner] = self._fit_rc(corner)
        for corner in self.corners:
            self.samples[corner] = self._errors(corner)
        self.tail = {corner: {"slew": _margin_tail(self.samples[corner]["slew"]),
                              "capacitance": _margin_tail(self.samples[corner]["capacitance"])}
                     for corner in self.corners}
        self.memo = {}

    # limits

    def _learn_limits(self):
        masters = {}
        for name, entity in self.predictor.entities.items():
            masters[plain(name)] = entity["master"]
        for inst, record in self.predictor.cell_by_inst.items():
            masters[plain(inst)] = record["master"]
        for corner in self.corners:
            nets = self.part["corners"][corner]["nets"]
            for record in nets.values():
                for kind, key in (("slew", "slew"), ("capacitance", "capacitance"), ("fanout", "fanout_limit")):
                    for pin, (limit, _) in record[key].items():
                        self.pin_limits[corner].setdefault(pin, {})[kind] = limit
                        inst, _, name = pin.rpartition("/")
                        if inst in masters:
                            least = self.master_limits[corner].setdefault((masters[inst], name), {})
                            least[kind] = min(limit, least.get(kind, limit))

    def limit(self, corner, kind, pin, master, name):
        """Limit of a pin: the timer's, else the least the timer gives a pin of that name on its master, else Liberty's."""
        if pin is not None:
            known = self.pin_limits[corner].get(plain(pin), {})
            if kind in known:
                return known[kind]
        if master is None:
            return None
        seen = self.master_limits[corner].get((master, name), {})
        if kind in seen:
            return seen[kind]
        record = self.part["corners"][corner]["liberty"].get(master)
        if not record:
            return None
        entry = record["pins"].get(name) or {}
        if kind == "slew":
            return entry.get("max_transition") or record.get("default_max_transition")
        if kind == "capacitance":
            return entry.get("max_capacitance")
        return entry.get("max_fanout") or record.get("default_max_fanout")

    def bound(self, corner, kind, limit):
        if limit is None:
            return None
        if kind == "fanout":
            return limit
        return limit - max(self.floor * limit, self.tail[corner][kind])

    # routed state

    def _learn_hop(self, hop):
        part = self.part["corners"]
        nets = [hop["driver_net"]] + [cell["out_net"] for cell in hop["cells"]]
        far = [cell["inst"] + "/" + kit.BUFFER_IN_PIN for cell in hop["cells"]] + [hop["load_pin"]]
        sources = [hop["driver_pin"]] + [cell["inst"] + "/" + kit.BUFFER_OUT_PIN for cell in hop["cells"]]
        driver = hop["driver"]
        other_ff, total_ff, others, slew, in_slew = {}, {}, {}, {}, {}
        other_fanout = 0
        for corner in self.corners:
            record = part[corner]["nets"].get(nets[0]) or {}
            branch = self.predictor.routed_branch_cap(driver, corner) if hop["driver_kind"] != "port" else 0.0
            total = record.get("total_ff")
            other_ff[corner] = max((total or 0.0) - branch, 0.0) if total is not None else 0.0
            total_ff[corner] = total
            other_fanout = max(int(record.get("fanout") or 1) - 1, 0)
            slews = part[corner]["slews"]
            rows = record.get("slew") or {}
            others[corner] = {pin: row for pin, row in rows.items()
                              if pin not in (plain(far[0]), plain(sources[0]))}
            slew[corner] = slews.get(hop["driver_pin"])
            if hop["driver_kind"] == "port":
                in_slew[corner] = None
            else:
                in_slew[corner] = slews.get("%s/%s" % (driver, kit.CLOCK_PIN))
        self.drives[driver] = Drive(other_ff, total_ff, other_fanout, others, slew, in_slew)

    def _tables(self, corner, master, pin):
        record = self.part["corners"][corner]["liberty"].get(master)
        if not record:
            return []
        return (record["pins"].get(pin) or {}).get("transition") or []

    def drive_slew(self, corner, master, pin, in_slew, load):
        tables = self._tables(corner, master, pin)
        if not tables:
            return None
        return max(lookup(table, in_slew or 0.0, load) for table in tables)

    def moment(self, corner, length, end_cap):
        return length * (self.predictor.models[corner].cap_per_um_ff * length / 2.0 + end_cap)

    def _fit_rc(self, corner):
        """Slew degradation per unit of wire moment, fitted on the routed single-load scan nets."""
        numerator = denominator = 0.0
        count = 0
        for hop, net, index, length, end_cap, source, far in self._routed_nets(corner):
            record = self.part["corners"][corner]["nets"].get(net) or {}
            if record.get("fanout") != 1 or length < ROUTED_UM:
                continue
            slews = self.part["corners"][corner]["slews"]
            start, end = slews.get(source), slews.get(far)
            if start is None or end is None:
                continue
            degradation = math.sqrt(max(end * end - start * start, 0.0))
            moment = self.moment(corner, length, end_cap)
            numerator += degradation * moment
            denominator += moment * moment
            count += 1
        if not count or denominator <= 0.0:
            raise ScanError("corner %s has no routed single-load scan net of %.0f um or more, so the slew "
                            "degradation of a wire cannot be fitted" % (corner, ROUTED_UM))
        return numerator / denominator

    def _routed_nets(self, corner):
        predictor = self.predictor
        for hop in predictor.snapshot["hops"]:
            cells = [predictor.existing_cell(cell) for cell in hop["cells"]]
            distances = predictor.distances(hop["driver"], hop["load"], cells)
            nets = [hop["driver_net"]] + [cell["out_net"] for cell in hop["cells"]]
            sources = [hop["driver_pin"]] + [cell["inst"] + "/" + kit.BUFFER_OUT_PIN for cell in hop["cells"]]
            far = [cell["inst"] + "/" + kit.BUFFER_IN_PIN for cell in hop["cells"]] + [hop["load_pin"]]
            for index in range(len(nets)):
                if index < len(cells):
                    end_cap = predictor.cell_in_cap(cells[index].master, corner)
                else:
                    end_cap = predictor.in_pin_cap(hop["load"], corner)
                yield hop, nets[index], index, distances[index], end_cap, sources[index], far[index]

    def _errors(self, corner):
        """Measured less predicted slew at the far pin and capacitance of every routed scan net."""
        errors = {"slew": [], "capacitance": []}
        predictor = self.predictor
        slews = self.part["corners"][corner]["slews"]
        for hop, net, index, length, end_cap, source, far in self._routed_nets(corner):
            record = self.part["corners"][corner]["nets"].get(net) or {}
            measured_slew = slews.get(far)
            measured_cap = record.get("total_ff")
            if index == 0:
                drive = self.drives[hop["driver"]]
                other = drive.other_ff[corner]
                if hop["driver_kind"] == "port":
                    start = drive.slew[corner]
                    master = None
                else:
                    master = predictor.entities[hop["driver"]]["master"]
                    start = None
                in_slew = drive.in_slew[corner]
            else:
                cell = hop["cells"][index - 1]
                master = cell["master"]
                other = 0.0
                in_slew = slews.get(cell["inst"] + "/" + kit.BUFFER_IN_PIN)
                start = None
            total = other + predictor.models[corner].cap(length) + end_cap
            if master is not None:
                pin = kit.SCAN_OUT_PIN if index == 0 and hop["driver_kind"] == "element" else (
                    kit.LATCH_OUT_PIN if index == 0 else kit.BUFFER_OUT_PIN)
                start = self.drive_slew(corner, master, pin, in_slew, total)
                if start is None:
                    raise ScanError("no output slew can be predicted for %s (%s) at corner %s, so the electrical "
                                    "margin cannot be measured" % (source, master, corner))
            if start is None:
                continue
            far_slew = math.hypot(start, self.rc[corner] * self.moment(corner, length, end_cap))
            if measured_slew is not None:
                errors["slew"].append(measured_slew - far_slew)
            if measured_cap is not None:
                errors["capacitance"].append(measured_cap - total)
        return errors

    # checks

    def _source(self, driver, cells, index):
        """(master, output pin, instance name or None) driving net index of a hop."""
        if index == 0:
            if self.predictor.is_port(driver):
                return None, None, None
            entity = self.predictor.entities[driver]
            pin = kit.SCAN_OUT_PIN if entity["kind"] == "element" else kit.LATCH_OUT_PIN
            return entity["master"], pin, driver
        cell = cells[index - 1]
        return cell.master, kit.BUFFER_OUT_PIN, cell.inst

    def failures(self, driver, load, cells, first_only=False, strict=False):
        """Every limit that a hop through these cells is predicted to break, at both corners.

        A strict check takes the limits themselves, without the margin.
        """
        predictor = self.predictor
        cells = list(cells)
        distances = predictor.distances(driver, load, cells)
        drive = self.drives.get(driver)
        found = []
        for corner in self.corners:
            in_slew = drive.in_slew[corner] if drive else None
            for index in range(len(cells) + 1):
                master, out_pin, inst = self._source(driver, cells, index)
                if index < len(cells):
                    end_cap = predictor.cell_in_cap(cells[index].master, corner)
                    far_pin = "%s/%s" % (cells[index].inst, kit.BUFFER_IN_PIN) if cells[index].inst else None
                    far_master = cells[index].master
                    far_name = far_pin or "new %s/%s" % (far_master, kit.BUFFER_IN_PIN)
                else:
                    end_cap = predictor.in_pin_cap(load, corner)
                    if predictor.is_port(load):
                        far_pin, far_master = load, None
                    else:
                        entity = predictor.entities[load]
                        far_pin = "%s/%s" % (load, kit.SCAN_IN_PIN if entity["kind"] == "element"
                                             else kit.LATCH_DATA_PIN)
                        far_master = entity["master"]
                    far_name = far_pin
                other_ff, other_fanout, others = 0.0, 0, {}
                if index == 0 and drive is not None:
                    other_ff, other_fanout, others = drive.other_ff[corner], drive.other_fanout, drive.others[corner]
                length = distances[index]
                total = other_ff + predictor.models[corner].cap(length) + end_cap
                out_name = "%s/%s" % (inst, out_pin) if inst else "new %s/%s" % (master, out_pin)
                if master is None:
                    start = drive.slew[corner] if drive else None
                else:
                    start = self.drive_slew(corner, master, out_pin, in_slew, total)
                if start is None:
                    raise ScanError("no output slew can be predicted for %s at corner %s" % (out_name, corner))
                far = math.hypot(start, self.rc[corner] * self.moment(corner, length, end_cap))
                out_known = out_name if inst else None
                far_pin_name = far_pin.rsplit("/", 1)[-1] if far_pin and "/" in far_pin else kit.BUFFER_IN_PIN
                checks = [("slew", far_name, far, self.limit(corner, "slew", far_pin, far_master, far_pin_name))]
                # the driver's own pin may stay above its bound when the new branch loads it no more
                routed_total = drive.total_ff.get(corner) if index == 0 and drive is not None else None
                lighter = routed_total is not None and total <= routed_total + 1e-6
                if master is not None:
                    for kind, value in (("slew", start), ("capacitance", total), ("fanout", other_fanout + 1)):
                        allowed = value if lighter or (kind == "fanout" and index == 0 and drive is not None) else None
                        checks.append((kind, out_name, value, self.limit(corner, kind, out_known, master, out_pin),
                                       allowed))
                if others and drive is not None and drive.slew[corner] is not None:
                    rise = start - drive.slew[corner]
                    for pin, (limit, value) in others.items():
                        checks.append(("slew", pin, value + rise, limit, value))
                for check in checks:
                    kind, pin, value, limit = check[:4]
                    bound = limit if strict else self.bound(corner, kind, limit)
                    if bound is None or value <= bound + 1e-9:
                        continue
                    # a pin that already sat above its bound may stay, as long as it gets no worse
                    if len(check) > 4 and check[4] is not None and value <= check[4] + 1e-9:
                        continue
                    found.append(Failure(index, kind, corner, pin, value, bound))
                    if first_only:
                        return found
                in_slew = far
        return found

    def fix(self, driver, load, cells):
        """The cells with electrical buffers added where a net would break a limit, or None when none helps.

        Each step splits the first failing net at its midpoint with one
        buffer, so a long wire ends up cut into pieces of equal length.
        """
        cells = list(cells)
        for _ in range(MAX_BUFFERS + 1):
            failures = self.failures(driver, load, cells, first_only=True)
            if not failures:
                return cells
            if len([cell for cell in cells if getattr(cell, "purpose", None) == "electrical"]) >= MAX_BUFFERS:
                return None
            index = failures[0].net
            points = self.predictor.points(driver, load, cells)
            start, end = points[index], points[index + 1]
            if abs(start[0] - end[0]) + abs(start[1] - end[1]) < 2 * SHORTEST_SPLIT_UM:
                return None
            use = self.predictor.new_cell(self.buffer, (start[0] + end[0]) / 2.0, (start[1] + end[1]) / 2.0)
            if use is None:
                return None
            use.purpose = "electrical"
            cells.insert(index, use)
        return None

    def buffers(self, driver, load):
        """New buffers that a direct hop needs, or None when it cannot meet the limits."""
        key = (driver, load)
        if key not in self.memo:
            fixed = self.fix(driver, load, [])
            self.memo[key] = fixed
        return self.memo[key]

    def hop_cells(self, costs, driver, load, count, fixable):
        """Scan-only cells of a direct hop: its electrical buffers and the hold cells still needed beside them."""
        routed = self.predictor.routed.get((driver, load))
        if routed is not None and not routed["cells"]:
            return count, fixable
        buffers = self.buffers(driver, load)
        if buffers is None:
            return count, False
        if not buffers:
            return count, fixable
        slacks = self.predictor.slacks(driver, load, buffers)
        extra, ok = costs.needed({corner: slacks[corner][0] for corner in slacks}, slacks["slow"][1])
        return len(buffers) + extra, ok

    def summary_lines(self):
        from .predict import percentile

        lines = ["Electrical limits", "",
                 "Error is measured less predicted figure at the far pin of every routed scan net; the margin is "
                 "the larger of %.0f%% of the limit and the tail (99th percentile, or the largest error below %d "
                 "samples)." % (100.0 * self.floor, TAIL_SAMPLES), ""]
        header = "%-8s %-12s %6s %8s %8s %8s %8s" % ("corner", "figure", "count", "mean", "p50", "p99", "tail")
        lines += [header, "-" * len(header)]
        for corner in self.corners:
            for kind in ("slew", "capacitance"):
                values = self.samples[corner][kind]
                if not values:
                    lines.append("%-8s %-12s %6d %8s" % (corner, kind, 0, "none"))
                    continue
                lines.append("%-8s %-12s %6d %8.2f %8.2f %8.2f %8.2f" % (
                    corner, kind, len(values), sum(values) / len(values), percentile(values, 0.5),
                    percentile(values, 0.99), self.tail[corner][kind]))
        lines.append("")
        lines.append("Slew degradation per wire moment (ps per fF um): %s" % ", ".join(
            "%s %.4f" % (corner, self.rc[corner]) for corner in self.corners))
        lines.append("Electrical buffer: %s" % self.buffer)
        return lines


# violations of a timed state

def violations(snapshot):
    """{(kind, mode, corner): [(pin, limit, value)]} from a snapshot's electrical part."""
    part = snapshot.get("electrical")
    if not part:
        raise ScanError("the snapshot of %s has no electrical part" % snapshot.get("design"))
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                result[(kind, mode, corner)] = []
            for kind, pin, limit, value in part["violators"][mode][corner]:
                result[(kind, mode, corner)].append((pin, limit, value))
    return result


def counts(snapshot):
    return {key: len(rows) for key, rows in violations(snapshot).items()}


def report_lines(entries):
    """Close report table of violation counts per timed state, mode and corner."""
    lines = ["Electrical violations", "",
             "Pins over a slew, capacitance or fanout limit, from the timer on the extracted parasitics of "
             "each state.", ""]
    header = "%-10s %-10s %-6s %6s %12s %7s" % ("state", "mode", "corner", "slew", "capacitance", "fanout")
    lines += [header, "-" * len(header)]
    seen = set()
    for label, figures in entries:
        if label in seen:
            continue
        seen.add(label)
        for mode in MODES:
            for corner in CORNERS:
                lines.append("%-10s %-10s %-6s %6d %12d %7d" % (
                    label, mode, corner, figures[("slew", mode, corner)], figures[("capacitance", mode, corner)],
                    figures[("fanout", mode, corner)]))
    lines.append("")
    return lines


# repair after the last round

@dataclass
class BufferRepair:
    hop: dict
    net: str
    far_pin: str
    inst: str
    out_net: str
    x_um: float
    y_um: float
    reason: str


def _hop_pins(hop):
    nets = [hop["driver_net"]] + [cell["out_net"] for cell in hop["cells"]]
    sources = [hop["driver_pin"]] + [cell["inst"] + "/" + kit.BUFFER_OUT_PIN for cell in hop["cells"]]
    far = [cell["inst"] + "/" + kit.BUFFER_IN_PIN for cell in hop["cells"]] + [hop["load_pin"]]
    return nets, sources, far


def _hop_timing(hop):
    """({corner: hold}, {corner: setup}) of a snapshot hop, worst transition."""
    def worst(values):
        values = [value for value in values or [] if value is not None]
        return min(values) if values else None

    holds = {corner: worst(hop["timing"][corner]["hold_slack"]) for corner in hop["timing"]}
    setups = {corner: worst(hop["timing"][corner]["setup_slack"]) for corner in hop["timing"]}
    return holds, setups


def _buffer_timing(predictor, guard, settings, hop, cells, index, start, middle):
    """Why a slew buffer may not go on a hop, or None: the functional guard, then the hop's shift timing."""
    if index == 0 and guard is not None and not predictor.is_port(hop["driver"]):
        distance = abs(middle[0] - start[0]) + abs(middle[1] - start[1])
        delta = predictor.load_deltas(hop["driver"], hop["load"], settings.electrical_buffer, distance)
        verdict = guard.check(hop["driver"], delta)
        if not verdict.ok:
            return verdict.text()

    # shift timing as measured, moved by the predicted change of the buffer
    holds, setups = _hop_timing(hop)
    before = predictor.slacks(hop["driver"], hop["load"], [predictor.existing_cell(cell) for cell in hop["cells"]])
    after = predictor.slacks(hop["driver"], hop["load"], cells)
    for corner in before:
        hold_now, setup_now = holds.get(corner), setups.get(corner)
        (hold_before, setup_before), (hold_after, setup_after) = before[corner], after[corner]
        if None in (hold_before, hold_after, setup_before, setup_after):
            return "the hop's shift timing with the buffer cannot be predicted at %s" % corner
        if hold_now is not None:
            hold = hold_now + hold_after - hold_before
            if hold < min(hold_now, settings.hold_margin_ps) - 1e-9:
                return "shift hold at %s would go from %.1f ps to %.1f ps" % (corner, hold_now, hold)
        if setup_now is not None:
            setup = setup_now + setup_after - setup_before
            if setup < min(setup_now, settings.setup_margin_ps) - 1e-9:
                return "shift setup at %s would go from %.1f ps to %.1f ps" % (corner, setup_now, setup)
    return None


def plan_repairs(snapshot, netlist, settings, loop, busy_loads=(), first=None, guard=None):
    """A buffer on the scan branch of every scan net with a new violation that the buffer clears.

    Returns (repairs, others). Others are violations on nets that carry no
    scan branch, violations that the first snapshot had already, loads that
    get a hold cell in the same ECO, and violations that a buffer on the
    scan branch is not predicted to clear, each with its reason.
    """
    from .predict import Predictor

    predictor = Predictor(snapshot)
    checker = None
    # A pin over a limit in the first snapshot is left alone only where it got no worse.
    before = {}
    if first is not None:
        for (kind, _, _), rows in violations(first).items():
            for pin, _, value in rows:
                key = (kind, plain(pin))
                before[key] = max(value, before.get(key, value))
    where = {}
    for hop in snapshot["hops"]:
        nets, sources, far = _hop_pins(hop)
        for index, net in enumerate(nets):
            pins = {plain(sources[index]), plain(far[index])}
            for corner in CORNERS:
                record = snapshot["electrical"]["corners"][corner]["nets"].get(net) or {}
                for key in ("slew", "capacitance", "fanout_limit"):
                    pins.update(record.get(key, {}).keys())
            for pin in pins:
                where.setdefault(pin, (hop, index))
    used = set(netlist.instances) | set(netlist.nets)
    repairs, others, done = [], [], set()
    counter = 0
    for (kind, mode, corner), rows in sorted(violations(snapshot).items()):
        for pin, limit, value in rows:
            place = where.get(plain(pin))
            if place is None:
                others.append((kind, mode, corner, pin, limit, value, "no scan branch on its net"))
                continue
            hop, index = place
            nets, sources, far = _hop_pins(hop)
            if (kind, plain(pin)) in before and value <= before[(kind, plain(pin))] + 1e-6:
                others.append((kind, mode, corner, pin, limit, value, "over the limit in the first snapshot "
                               "already, and no worse"))
                continue
            if far[index] == hop["load_pin"] and hop["load"] in busy_loads:
                others.append((kind, mode, corner, pin, limit, value, "its load takes a hold cell in this ECO"))
                continue
            if (hop["driver"], hop["load"], index) in done:
                continue
            if index == 0:
                start = predictor.location(hop["driver"])
            else:
                cell = hop["cells"][index - 1]
                start = (cell["x_um"], cell["y_um"])
            if index < len(hop["cells"]):
                cell = hop["cells"][index]
                end = (cell["x_um"], cell["y_um"])
            else:
                end = predictor.location(hop["load"])
            middle = ((start[0] + end[0]) / 2.0, (start[1] + end[1]) / 2.0)

            # a net slowed by its functional loads gains nothing from a buffer on its scan branch
            if checker is None:
                checker = Checker(predictor, settings)
            cells = [predictor.existing_cell(cell) for cell in hop["cells"]]
            buffer = predictor.new_cell(settings.electrical_buffer, middle[0], middle[1])
            buffer.purpose = "electrical"
            cells.insert(index, buffer)
            left = [failure for failure in checker.failures(hop["driver"], hop["load"], cells, strict=True)
                    if failure.net in (index, index + 1)]
            if left:
                others.append((kind, mode, corner, pin, limit, value, "a buffer on the scan branch is predicted to "
                               "leave %s" % left[0].text()))
                continue
            refusal = _buffer_timing(predictor, guard, settings, hop, cells, index, start, middle)
            if refusal:
                others.append((kind, mode, corner, pin, limit, value, "a buffer on the scan branch is refused: %s"
                               % refusal))
                continue
            done.add((hop["driver"], hop["load"], index))
            while True:
                inst = "miskolc_repair%d_elec_%d" % (loop, counter)
                counter += 1
                if inst not in used and inst + "_y" not in used:
                    break
            used.update((inst, inst + "_y"))
            unit = "fF" if kind == "capacitance" else "" if kind == "fanout" else " ps"
            reason = ("%s %.4g%s at %s against a limit of %.4g%s (%s, %s) after the ECO; buffer on the scan "
                      "branch of net %s" % (kind, value, unit, pin, limit, unit, mode, corner, nets[index]))
            repairs.append(BufferRepair(hop, nets[index], far[index], inst, inst + "_y", middle[0], middle[1], reason))
    return repairs, others


def add_repair_edits(edit_list, repairs, master, netlist):
    from .edits import check_preconditions, describe_failure, hop_record

    for repair in repairs:
        hop = repair.hop
        record = hop_record(hop["chain"], hop["piece"], hop["driver"], hop["load"])
        edit_list.add("create_net", repair.reason, record, net=repair.out_net)
        edit_list.add("add_cell", repair.reason, record, inst=repair.inst, master=master,
                      x_um=round(repair.x_um, 3), y_um=round(repair.y_um, 3))
        edit_list.add("connect", repair.reason, record, inst=repair.inst, pin=kit.BUFFER_IN_PIN, from_net=None,
                      to_net=repair.net)
        edit_list.add("connect", repair.reason, record, inst=repair.inst, pin=kit.BUFFER_OUT_PIN, from_net=None,
                      to_net=repair.out_net)
        if "/" not in repair.far_pin:
            edit_list.add("connect_port", repair.reason, record, port=repair.far_pin, from_net=repair.net,
                          to_net=repair.out_net)
        else:
            inst, _, pin = repair.far_pin.rpartition("/")
            edit_list.add("connect", repair.reason, record, inst=inst, pin=pin, from_net=repair.net,
                          to_net=repair.out_net)
    failure = check_preconditions(edit_list, netlist)
    if failure is not None:
        raise ScanError("internal: electrical repair edits fail their preconditions: %s" % describe_failure(failure))
    return edit_list


def unfixed_records(snapshot):
    """Unfixed report records of every pin left over a limit on a scan net after the final ECO, once per pin and kind."""
    from . import unfixed

    where = {}
    for hop in snapshot["hops"]:
        nets, sources, far = _hop_pins(hop)
        for index in range(len(nets)):
            for pin in (sources[index], far[index]):
                where.setdefault(plain(pin), hop)
            for corner in CORNERS:
                record = snapshot["electrical"]["corners"][corner]["nets"].get(nets[index]) or {}
                for key in ("slew", "capacitance", "fanout_limit"):
                    for pin in record.get(key, {}):
                        where.setdefault(pin, hop)
    worst = {}
    for (kind, mode, corner), rows in sorted(violations(snapshot).items()):
        for pin, limit, value in rows:
            hop = where.get(plain(pin))
            if hop is None:
                continue
            known = worst.get((kind, pin))
            if known is not None and known[0] - known[1] <= limit - value:
                continue
            worst[(kind, pin)] = (limit, value, mode, corner, hop)
    records = []
    for (kind, pin), (limit, value, mode, corner, hop) in sorted(worst.items()):
        unit = "fF" if kind == "capacitance" else "" if kind == "fanout" else " ps"
        records.append(unfixed.record(
            hop["chain"], hop["piece"], hop["driver"], hop["load"], corner, limit - value, "electrical",
            "%s %.4g%s at %s against a limit of %.4g%s in %s mode after the final ECO, its worst mode and "
            "corner; the slack field gives the limit less the value" % (kind, value, unit, pin, limit, unit, mode)))
    return records
