"""Scan data model"""

from dataclasses import dataclass, field
from typing import List, Optional, Tuple

RISE = "rise"
FALL = "fall"
EDGES = (RISE, FALL)

SEGMENT_KINDS = ("synchronizer", "dont_touch", "macro")
GROUP_KINDS = ("floating", "ordered")
BOUNDARY_KINDS = ("latch", "junction")

_NAME_REPLACED = "/[]();#"


def partition_name(tree, edge):
    """SCANDEF partition name of a tree and edge (u_pix_clk_mux/Y, rise -> u_pix_clk_mux_Y_rise)."""
    text = tree.replace("\\", "")
    for char in _NAME_REPLACED:
        text = text.replace(char, "_")
    return "%s_%s" % (text, edge)


@dataclass(frozen=True)
class Partition:
    tree: str
    edge: str

    @property
    def name(self):
        return partition_name(self.tree, self.edge)


@dataclass
class Element:
    name: str
    master: str
    edge: str
    tree: str
    x_um: float = 0.0
    y_um: float = 0.0
    dont_touch: bool = False
    macro_adjacent: Optional[str] = None
    clock_net: Optional[str] = None

    @property
    def partition(self):
        return Partition(self.tree, self.edge)


@dataclass
class Segment:
    kind: str
    members: List[str] = field(default_factory=list)
    macro_ends: Tuple[int, int] = (0, 0)

    def __post_init__(self):
        if self.kind not in SEGMENT_KINDS:
            raise ValueError("unknown segment kind %r" % self.kind)


@dataclass
class Group:
    kind: str
    members: List[str] = field(default_factory=list)

    def __post_init__(self):
        if self.kind not in GROUP_KINDS:
            raise ValueError("unknown group kind %r" % self.kind)


@dataclass(frozen=True)
class Endpoint:
    kind: str
    port: Optional[str] = None
    inst: Optional[str] = None
    pin: Optional[str] = None

    @classmethod
    def of_port(cls, port):
        return cls("port", port=port)

    @classmethod
    def of_pin(cls, inst, pin):
        return cls("pin", inst=inst, pin=pin)

    @property
    def is_port(self):
        return self.kind == "port"

    def __str__(self):
        return "PIN %s" % self.port if self.is_port else "%s/%s" % (self.inst, self.pin)


@dataclass
class Piece:
    name: str
    partition: str
    maxbits: Optional[int]
    start: Endpoint
    stop: Endpoint
    groups: List[Group] = field(default_factory=list)

    @property
    def order(self):
        return [member for group in self.groups for member in group.members]

    def __len__(self):
        return sum(len(group.members) for group in self.groups)

    def segments(self):
        """Ordered groups, each a fixed segment."""
        return [group.members for group in self.groups if group.kind == "ordered"]


@dataclass(frozen=True)
class Boundary:
    kind: str
    inst: Optional[str] = None
    master: Optional[str] = None
    element: Optional[str] = None

    @classmethod
    def latch(cls, inst, master=None):
        return cls("latch", inst=inst, master=master)

    @classmethod
    def junction(cls, element):
        return cls("junction", element=element)


@dataclass(frozen=True)
class Hop:
    """One scan hop: a driver output to a load input, through a latch if any.

    driver and load are element names; at the chain ends the port is given
    instead and the element name is None.
    """

    chain: str
    piece: str
    driver: Optional[str]
    load: Optional[str]
    driver_port: Optional[str] = None
    load_port: Optional[str] = None
    latch: Optional[str] = None


@dataclass
class Chain:
    name: str
    scan_in: str
    scan_out: str
    target: Optional[int]
    pieces: List[Piece] = field(default_factory=list)
    boundaries: List[Boundary] = field(default_factory=list)

    @property
    def elements(self):
        """Full shift order, junction elements included, latches left out."""
        order = []
        for index, piece in enumerate(self.pieces):
            order.extend(piece.order)
            if index < len(self.boundaries) and self.boundaries[index].kind == "junction":
                order.append(self.boundaries[index].element)
        return order

    @property
    def length(self):
        return len(self.elements)

    @property
    def slack(self):
        """Elements that may still be added before the target is passed by one."""
        return self.target + 1 - self.length

    @property
    def latches(self):
        return [boundary for boundary in self.boundaries if boundary.kind == "latch"]

    def hops(self):
        result = []
        driver, driver_port = None, self.scan_in
        latch = None
        for index, piece in enumerate(self.pieces):
            for member in piece.order:
                result.append(Hop(self.name, piece.name, driver, member, driver_port, None, latch))
                driver, driver_port, latch = member, None, None
            if index < len(self.boundaries):
                boundary = self.boundaries[index]
                if boundary.kind == "latch":
                    latch = boundary.inst
                else:
                    result.append(Hop(self.name, piece.name, driver, boundary.element, driver_port, None, latch))
                    driver, driver_port, latch = boundary.element, None, None
        last = self.pieces[-1].name if self.pieces else None
        result.append(Hop(self.name, last, driver, None, driver_port, self.scan_out, latch))
        return result
