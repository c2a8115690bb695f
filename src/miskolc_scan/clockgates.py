"""Clock-gate Liberty copies"""

import gzip
import itertools
import os
import re

from .errors import ScanError

ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}
RISE_TABLES = ("cell_rise", "rise_propagation")
FALL_TABLES = ("cell_fall", "fall_propagation")
MARK = "clock_gating_integrated_cell"

_CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
_PIECE = re.compile(
    r'/\*.*?\*/'
    r'|"(?:[^"\\]|\\.)*"'
    r'|([A-Za-z_][\w.]*)\s*\(([^(){};"]*(?:"[^"]*"[^(){};"]*)*)\)\s*\{'
    r'|([A-Za-z_]\w*)[ \t]*:\s*("(?:[^"\\]|\\.)*"|[^;{}"\n]*?)[ \t]*(?:;|(?=[\n}]))'
    r'|[{}]', re.S)


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        entry = self.attributes.get(name)
        return entry[0] if entry else None


def _unquote(text):
    text = text.strip()
    return text[1:-1].strip() if len(text) > 1 and text[0] == text[-1] == '"' else text


def parse_group(text, start):
    """The group whose header begins at start, with the offsets of its attributes."""
    stack = []
    for match in _PIECE.finditer(text, start):
        kind, args, name, value = match.group(1, 2, 3, 4)
        piece = match.group(0)
        if kind:
            group = Group(kind, [_unquote(arg) for arg in args.split(",") if arg.strip()], match.start())
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
        elif name:
            if not stack:
                raise Unparsed("attribute %s outside the group" % name)
            stack[-1].attributes.setdefault(name, (_unquote(value), match.start(), match.end()))
        elif piece == "{":
            anonymous = Group("", [], match.start())
            if stack:
                stack[-1].groups.append(anonymous)
            stack.append(anonymous)
        elif piece == "}":
            if not stack:
                raise Unparsed("closing brace before any group")
            group = stack.pop()
            group.end = match.end()
            if not stack:
                return group
    raise Unparsed("the group opened at offset %d never closes" % start)


# conditions

_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def _tokens(condition):
    tokens = []
    position = 0
    while position < len(condition):
        match = _TOKEN.match(condition, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant == "1"))
        elif symbol and not symbol.isspace():
            tokens.append(("symbol", symbol))
    return tokens


class Condition:
    """A Liberty boolean expression (! and ' for not, * & or juxtaposition for and, ^, + |)."""

    def __init__(self, text):
        self.text = text
        self.tokens = _tokens(text)
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise Unparsed("condition %r has text left after %r" % (text, self.tokens[self.position][1]))
        self.names = sorted({value for kind, value in self.tokens if kind == "name"})

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def _symbol(self, *symbols):
        kind, value = self._peek()
        if kind == "symbol" and value in symbols:
            self.position += 1
            return True
        return False

    def _or(self):
        terms = [self._xor()]
        while self._symbol("+", "|"):
            terms.append(self._xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def _xor(self):
        terms = [self._and()]
        while self._symbol("^"):
            terms.append(self._and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def _and(self):
        terms = [self._unary()]
        while True:
            if self._symbol("*", "&"):
                terms.append(self._unary())
                continue
            kind, value = self._peek()
            if kind in ("name", "constant") or (kind == "symbol" and value in "!("):
                terms.append(self._unary())
                continue
            break
        return ("and", terms) if len(terms) > 1 else terms[0]

    def _unary(self):
        if self._symbol("!"):
            return ("not", [self._unary()])
        node = self._primary()
        while self._symbol("'"):
            node = ("not", [node])
        return node

    def _primary(self):
        kind, value = self._peek()
        if kind in ("name", "constant"):
            self.position += 1
            return (kind, value)
        if self._symbol("("):
            node = self._or()
            if not self._symbol(")"):
                raise Unparsed("condition %r lacks a closing parenthesis" % self.text)
            return node
        raise Unparsed("condition %r cannot be read at %r" % (self.text, value))

    def evaluate(self, values, node=None):
        kind, content = node or self.tree
        if kind == "name":
            return values[content]
        if kind == "constant":
            return content
        results = [self.evaluate(values, child) for child in content]
        if kind == "not":
            return not results[0]
        if kind == "and":
            return all(results)
        if kind == "or":
            return any(results)
        return sum(results) % 2 == 1

    def holds_with(self, pin):
        """True when the expression is 1 for every value of the other names while pin is 1."""
        others = [name for name in self.names if name != pin]
        for values in itertools.product((False, True), repeat=len(others)):
            scope = dict(zip(others, values))
            scope[pin] = True
            if not self.evaluate(scope):
                return False
        return True


# clock-gating cells

def _edges(timing):
    tables = {group.kind for group in timing.groups}
    edges = set()
    if tables & set(RISE_TABLES):
        edges.add("rise")
    if tables & set(FALL_TABLES):
        edges.add("fall")
    kind = timing.value("timing_type") or "combinational"
    if kind == "combinational_rise":
        edges &= {"rise"}
    elif kind == "combinational_fall":
        edges &= {"fall"}
    return edges


def gate_edits(cell, path):
    """Roles of one clock-gating cell and the offsets of the when attributes to drop."""
    roles = {role: [] for role in ROLES.values()}
    pins = {}
    for pin in cell.all("pin"):
        for name in pin.args:
            pins[name] = pin
            for attribute, role in ROLES.items():
                if (pin.value(attribute) or "").lower() == "true":
                    roles[role].append(name)
    for role in ("clock", "enable", "out"):
        if len(roles[role]) != 1:
            raise ScanError("clock-gating cell %s in %s has %d pins marked clock_gate_%s_pin, not one"
                            % (cell.args[0], path, len(roles[role]), role))
    clock, enable, out = roles["clock"][0], roles["enable"][0], roles["out"][0]

    # arcs from the clock pin to the gated output
    arcs = [timing for timing in pins[out].all("timing")
            if clock in (timing.value("related_pin") or "").split()]
    if not any(timing.value("when") is None and _edges(timing) == {"rise", "fall"} for timing in arcs):
        raise ScanError("clock-gating cell %s in %s has no unconditional rise and fall arc from %s to %s, "
                        "so the Liberty copy cannot keep its rising clock edge in the timer"
                        % (cell.args[0], path, clock, out))

    # drop the condition of one-edge arcs that hold while the gate is enabled
    dropped = []
    for timing in arcs:
        entry = timing.attributes.get("when")
        if entry is None or len(_edges(timing)) != 1:
            continue
        try:
            condition = Condition(entry[0])
        except Unparsed as error:
            raise ScanError("clock-gating cell %s in %s: %s" % (cell.args[0], path, error))
        if condition.holds_with(enable):
            dropped.append((entry[1], entry[2]))
    return {"clock": clock, "enable": roles["enable"], "test": roles["test"], "out": out}, dropped


def _read(path):
    # latin-1 without newline translation, so that the copy differs only where an attribute is dropped
    if path.endswith(".gz"):
        with gzip.open(path, "rt", encoding="latin-1", newline="") as stream:
            return stream.read()
    with open(path, encoding="latin-1", newline="") as stream:
        return stream.read()


def scan_library(path):
    """Clock-gating cells of one Liberty file: ({cell: roles}, text with the conditions dropped, count)."""
    text = _read(path)
    if MARK not in text:
        return {}, text, 0
    starts = [match.start() for match in _CELL.finditer(text)]
    gates = {}
    dropped = []
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(text)
        if MARK not in text[start:stop]:
            continue
        try:
            cell = parse_group(text, start)
        except Unparsed as error:
            name = _CELL.match(text, start).group(1)
            raise ScanError("Liberty file %s cannot be parsed for the groups of cell %s: %s" % (path, name, error))
        if cell.value(MARK) is None:
            continue
        roles, spans = gate_edits(cell, path)
        gates[cell.args[0]] = roles
        dropped += spans
    for first, last in sorted(dropped, reverse=True):
        text = text[:first] + text[last:]
    return gates, text, len(dropped)


def timing_libraries(paths, folder, progress=None):
    """Liberty files for a timing session, and the roles of every clock-gating cell in them.

    A file with a clock-gating cell is copied into folder, outside the
    kit, with the conditions dropped. Every other file is returned as it
    was given.
    """
    libraries = []
    gates = {}
    names = set()
    for path in paths:
        cells, text, count = scan_library(path)
        gates.update(cells)
        if not count:
            libraries.append(path)
            continue
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        stem = name
        suffix = 1
        while name in names:
            suffix += 1
            name = "%d_%s" % (suffix, stem)
        names.add(name)
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, name)
        if os.path.realpath(target) == os.path.realpath(path):
            raise ScanError("the Liberty copy of %s would overwrite the file itself; give another work folder"
                            % path)
        with open(target, "w", encoding="latin-1", newline="") as stream:
            stream.write(text)
        libraries.append(target)
        if progress:
            progress("Liberty copy of %s: dropped %d clock-gate arc conditions" % (os.path.basename(path), count))
    return libraries, gates


def held_gate_refusal(instance, master, values, roles, mode):
    """Refusal text for a gate that the timer treats as closed while its test pin opens it, or None."""
    tests = [pin for pin in roles["test"] if values.get(pin) == "1"]
    enables = [pin for pin in roles["enable"] if values.get(pin) == "0"]
    if not tests or not enables:
        return None
    held = " and ".join("%s held at %s" % (pin, values[pin]) for pin in tests + enables)
    return ("clock gate %s (%s) has %s in %s mode. The timer treats such a gate as closed "
            "and leaves the registers behind it without a clock" % (instance, master, held, mode))
