"""SCANDEF reader and writer"""

import re
from dataclasses import dataclass, field
from typing import Dict, List, Tuple

from . import kit
from .errors import ScanError
from .model import SEGMENT_KINDS, Boundary, Chain, Endpoint, Group, Piece

# The database already holds '/', '[' and ']' inside a name with a backslash
# in front, so only the other DEF specials get one added and removed here.
_ADDED = "();#"
_KEPT = "/[]"

_PIECE_NAME = re.compile(r"^(?P<chain>.+)_p(?P<index>\d+)$")

# DEF has no field for the kind of an ORDERED segment, so it goes in a
# comment on the statement's own line, which other DEF readers skip.
_KIND_COMMENT = "segment"
_MACRO_ENDS = "macro_ends"


def escape(name):
    out = []
    previous = ""
    for char in name:
        if char in _ADDED or (char in _KEPT and previous != "\\"):
            out.append("\\")
        out.append(char)
        previous = "" if previous == "\\" else char
    return "".join(out)


def unescape(token):
    out = []
    index = 0
    while index < len(token):
        char = token[index]
        if char == "\\" and index + 1 < len(token):
            following = token[index + 1]
            if following in _ADDED:
                out.append(following)
            else:
                out.append(char + following)
            index += 2
            continue
        out.append(char)
        index += 1
    return "".join(out)


def piece_name(chain, index):
    return "%s_p%d" % (chain, index)


def split_piece_name(name):
    match = _PIECE_NAME.match(name)
    if not match:
        raise ScanError("SCANDEF chain '%s' is not named CHAIN_pN" % name)
    return match.group("chain"), int(match.group("index"))


@dataclass
class ScanDef:
    design: str
    pieces: List[Piece] = field(default_factory=list)
    kinds: Dict[str, str] = field(default_factory=dict)
    macro_ends: Dict[str, Tuple[int, int]] = field(default_factory=dict)

    def piece(self, name):
        for piece in self.pieces:
            if piece.name == name:
                return piece
        raise KeyError(name)

    def chains(self, chain_spec=None, latch_masters=None):
        return group_chains(self, chain_spec, latch_masters)

    def elements(self):
        return [member for chain in group_chains(self) for member in chain.elements]


# reading

def _tokens(text, source, comments=None):
    tokens = []
    line_number = 1
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\n":
            line_number += 1
            index += 1
            continue
        if char.isspace():
            index += 1
            continue
        if char == "#":
            start = index
            while index < length and text[index] != "\n":
                index += 1
            if comments is not None:
                comments[line_number] = text[start + 1:index].strip()
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ScanError("%s:%d: unterminated string" % (source, line_number))
            tokens.append((text[index:end + 1], line_number))
            index = end + 1
            continue
        start = index
        while index < length and not text[index].isspace():
            if text[index] == "\\" and index + 1 < length:
                index += 2
            else:
                index += 1
        tokens.append((text[start:index], line_number))
    return tokens


class _Reader:
    def __init__(self, tokens, source, comments=None):
        self.tokens = tokens
        self.position = 0
        self.source = source
        self.comments = comments or {}
        self.kinds = {}
        self.macro_ends = {}

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][0]
        return None

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return self.tokens[-1][1] if self.tokens else 0

    def fail(self, message):
        raise ScanError("%s:%d: %s" % (self.source, self.line(), message))

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file" + (" (expected '%s')" % expected if expected else ""))
        if expected is not None and token != expected:
            self.fail("expected '%s', found '%s'" % (expected, token))
        self.position += 1
        return token

    def take_int(self):
        token = self.take()
        if not re.match(r"^\d+$", token):
            self.position -= 1
            self.fail("expected a whole number, found '%s'" % token)
        return int(token)


def _endpoint(reader):
    first = reader.take()
    if first == "PIN":
        return Endpoint.of_port(reader.take())
    pin = reader.peek()
    if pin is None or pin in ("+", ";"):
        reader.fail("START or STOP of an instance needs a pin name")
    reader.take()
    return Endpoint.of_pin(unescape(first), pin)


def _group_members(reader, common):
    members = []
    while reader.peek() not in ("+", ";", None):
        name = unescape(reader.take())
        pins = {}
        while reader.peek() == "(":
            reader.take("(")
            direction = reader.take()
            if direction not in ("IN", "OUT"):
                reader.fail("expected IN or OUT, found '%s'" % direction)
            pins[direction] = reader.take()
            reader.take(")")
        scan_in = pins.get("IN", common.get("IN", kit.SCAN_IN_PIN))
        scan_out = pins.get("OUT", common.get("OUT", kit.SCAN_OUT_PIN))
        if scan_in != kit.SCAN_IN_PIN or scan_out != kit.SCAN_OUT_PIN:
            reader.fail("element %s uses pins %s and %s; only SI and QN are supported" % (name, scan_in, scan_out))
        members.append(name)
    return members


def _segment_kind(reader):
    """Kind and macro run lengths of the ORDERED statement just taken, from a comment on its line."""
    line = reader.tokens[reader.position - 1][1]
    words = reader.comments.get(line, "").split()
    if not words or words[0] != _KIND_COMMENT:
        return None, None
    if len(words) < 2 or words[1] not in SEGMENT_KINDS:
        reader.fail("segment comment '%s' must name one of %s" % (" ".join(words), ", ".join(SEGMENT_KINDS)))
    if len(words) == 2:
        return words[1], None
    if words[2] != _MACRO_ENDS or words[1] != "dont_touch":
        reader.fail("segment comment '%s' may follow its kind only with %s, and only on a dont_touch segment"
                    % (" ".join(words), _MACRO_ENDS))
    if len(words) != 5 or not all(re.fullmatch(r"[0-9]+", word) for word in words[3:]):
        reader.fail("segment comment '%s' must give %s two whole numbers" % (" ".join(words), _MACRO_ENDS))
    return words[1], (int(words[3]), int(words[4]))


def _piece(reader):
    name = reader.take()
    partition, maxbits, start, stop = None, None, None, None
    groups = []
    common = {}
    while reader.peek() == "+":
        reader.take("+")
        keyword = reader.take()
        if keyword == "PARTITION":
            partition = reader.take()
            if reader.peek() == "MAXBITS":
                reader.take()
                maxbits = reader.take_int()
        elif keyword == "START":
            start = _endpoint(reader)
        elif keyword == "STOP":
            stop = _endpoint(reader)
        elif keyword in ("FLOATING", "ORDERED"):
            kind, ends = _segment_kind(reader) if keyword == "ORDERED" else (None, None)
            groups.append(Group(keyword.lower(), _group_members(reader, common)))
            members = groups[-1].members
            if kind is not None and members:
                reader.kinds[members[0]] = kind
            if ends is not None and members:
                if sum(ends) > len(members):
                    reader.fail("%s %d %d of the segment from %s add up to more than its %d members"
                                % (_MACRO_ENDS, ends[0], ends[1], members[0], len(members)))
                if any(ends):
                    reader.macro_ends[members[0]] = ends
        elif keyword == "COMMONSCANPINS":
            while reader.peek() == "(":
                reader.take("(")
                direction = reader.take()
                common[direction] = reader.take()
                reader.take(")")
        else:
            reader.fail("unsupported SCANCHAINS statement '+ %s'" % keyword)
    reader.take(";")
    if start is None or stop is None:
        reader.fail("chain %s needs both START and STOP" % name)
    if partition is None:
        reader.fail("chain %s has no PARTITION" % name)
    return Piece(name, partition, maxbits, start, stop, groups)


def parse_scandef(text, source="SCANDEF"):
    comments = {}
    reader = _Reader(_tokens(text, source, comments), source, comments)
    design = None
    pieces = None
    while reader.peek() is not None:
        keyword = reader.take()
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
            value = reader.take()
            expected = {"DIVIDERCHAR": '"/"', "BUSBITCHARS": '"[]"'}.get(keyword)
            if expected and value != expected:
                reader.fail("%s must be %s" % (keyword, expected))
            reader.take(";")
        elif keyword == "DESIGN":
            design = reader.take()
            reader.take(";")
        elif keyword == "SCANCHAINS":
            count = reader.take_int()
            reader.take(";")
            pieces = []
            while reader.peek() == "-":
                reader.take("-")
                pieces.append(_piece(reader))
            reader.take("END")
            reader.take("SCANCHAINS")
            if len(pieces) != count:
                reader.fail("SCANCHAINS announces %d chains but holds %d" % (count, len(pieces)))
        elif keyword == "END":
            reader.take("DESIGN")
            break
        else:
            reader.fail("unexpected '%s'" % keyword)
    if design is None:
        raise ScanError("%s: no DESIGN statement" % source)
    if pieces is None:
        raise ScanError("%s: no SCANCHAINS section" % source)
    names = set()
    for piece in pieces:
        if piece.name in names:
            raise ScanError("%s: chain %s appears twice" % (source, piece.name))
        names.add(piece.name)
    return ScanDef(design, pieces, reader.kinds, reader.macro_ends)


def read_scandef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ScanError("cannot read SCANDEF %s: %s" % (path, error.strerror))
    return parse_scandef(text, str(path))


# writing

def _endpoint_text(endpoint):
    if endpoint.is_port:
        return "PIN %s" % endpoint.port
    return "%s %s" % (escape(endpoint.inst), endpoint.pin)


def format_scandef(scandef):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN %s ;" % scandef.design,
        "",
        "SCANCHAINS %d ;" % len(scandef.pieces),
    ]
    for piece in scandef.pieces:
        lines.append("- %s" % piece.name)
        partition = "  + PARTITION %s" % piece.partition
        if piece.maxbits is not None:
            partition += " MAXBITS %d" % piece.maxbits
        lines.append(partition)
        lines.append("  + START %s" % _endpoint_text(piece.start))
        for group in piece.groups:
            kind = scandef.kinds.get(group.members[0]) if group.kind == "ordered" and group.members else None
            comment = " # %s %s" % (_KIND_COMMENT, kind) if kind else ""
            ends = scandef.macro_ends.get(group.members[0]) if kind == "dont_touch" else None
            if ends:
                comment += " %s %d %d" % (_MACRO_ENDS, ends[0], ends[1])
            lines.append("  + %s" % group.kind.upper() + comment)
            for member in group.members:
                lines.append("      %s ( IN %s ) ( OUT %s )" % (escape(member), kit.SCAN_IN_PIN, kit.SCAN_OUT_PIN))
        lines.append("  + STOP %s ;" % _endpoint_text(piece.stop))
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    return "\n".join(lines)


def write_scandef(scandef, path):
    with open(path, "w") as stream:
        stream.write(format_scandef(scandef))


# chains from pieces

def group_chains(scandef, chain_spec=None, latch_masters=None):
    """Spec chains from SCANDEF pieces, joined by the CHAIN_pN naming.

    latch_masters maps a latch instance to its master where it is known.
    The target comes from the chain spec when one is given.
    """
    latch_masters = latch_masters or {}
    by_chain = {}
    order = []
    for piece in scandef.pieces:
        chain, index = split_piece_name(piece.name)
        if chain not in by_chain:
            by_chain[chain] = {}
            order.append(chain)
        by_chain[chain][index] = piece

    chains = []
    for name in order:
        indexed = by_chain[name]
        if sorted(indexed) != list(range(len(indexed))):
            raise ScanError("SCANDEF chain %s has pieces %s; expected p0 to p%d" % (
                name, ", ".join("p%d" % i for i in sorted(indexed)), len(indexed) - 1))
        pieces = [indexed[i] for i in range(len(indexed))]
        if not pieces[0].start.is_port:
            raise ScanError("SCANDEF piece %s must start at a scan-in PIN" % pieces[0].name)
        if not pieces[-1].stop.is_port:
            raise ScanError("SCANDEF piece %s must stop at a scan-out PIN" % pieces[-1].name)

        boundaries = []
        for before, after in zip(pieces, pieces[1:]):
            stop, start = before.stop, after.start
            if stop.is_port or start.is_port or stop.inst != start.inst:
                raise ScanError("SCANDEF pieces %s and %s do not meet at one instance" % (before.name, after.name))
            if stop.pin == kit.LATCH_DATA_PIN and start.pin == kit.LATCH_OUT_PIN:
                boundaries.append(Boundary.latch(stop.inst, latch_masters.get(stop.inst)))
            elif stop.pin == kit.SCAN_IN_PIN and start.pin == kit.SCAN_OUT_PIN:
                boundaries.append(Boundary.junction(stop.inst))
            else:
                raise ScanError("SCANDEF pieces %s and %s meet at %s pins %s and %s, "
                                "which is neither a latch (D, Q) nor a junction (SI, QN)" % (
                                    before.name, after.name, stop.inst, stop.pin, start.pin))
        target = None
        if chain_spec is not None:
            try:
                target = chain_spec.chain(name).length
            except KeyError:
                raise ScanError("SCANDEF chain %s is not in the chain spec" % name)
        chains.append(Chain(name, pieces[0].start.port, pieces[-1].stop.port, target, pieces, boundaries))
    return chains


def scandef_of_chains(design, chains, kinds=None):
    return ScanDef(design, [piece for chain in chains for piece in chain.pieces], dict(kinds or {}))
