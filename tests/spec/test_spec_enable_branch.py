"""Scan-enable branches for new SE loads"""

import copy

import pytest

import scanview
from scanview import base, is_buffer, is_inverter, scan_edge

from miskolc_scan.chainspec import parse_chain_spec
from miskolc_scan.edits import check_preconditions, describe_failure
from miskolc_scan.netlist import Instance, Master, Netlist, Port
from miskolc_scan.settings import Settings
from miskolc_scan.stitch import stitch

R = "_ASAP7_75t_R"
PORT = "scan_en"

# site grid of the legal placement
CORE_UM = (140.0, 100.0)
DBU = 1000
SITE = 54
ROW = 270

# "Beside it" has no figure in the text, so a buffer within this much of its
# element counts as beside it.
BESIDE_UM = 5.0


# kit cells that the small blocks use
def masters():
    found = {}
    for name in ("SDFHx1", "SDFLx1"):
        found[name + R] = Master(name + R, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT",
                                            "QN": "OUTPUT"})
    for name in ("DLLx1", "DHLx1"):
        found[name + R] = Master(name + R, {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"})
    for name in ("BUFx2", "BUFx4", "INVx1", "HB1xp67"):
        found[name + R] = Master(name + R, {"A": "INPUT", "Y": "OUTPUT"})
    found["AO22x1" + R] = Master("AO22x1" + R, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT",
                                                "Y": "OUTPUT"})
    found["NAND2xp5" + R] = Master("NAND2xp5" + R, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"})
    found["TIELOx1" + R] = Master("TIELOx1" + R, {"L": "OUTPUT"})
    for master in found.values():
        master.width_um, master.height_um = 3 * SITE / DBU, ROW / DBU
    return found


class Block:
    """A small block on one clock tree with its scan-enable tree built by hand"""

    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.elements = []
        for name, y_um in (("clk_a", 10.0), ("test_clk", 30.0), ("test_mode", 40.0), (PORT, 60.0),
                           ("din", 70.0), ("hold_en", 90.0)):
            self.ports[name] = Port(name, "INPUT", name, 0.0, y_um)
        self.cell("INVx1", "u_tm_inv", 1.0, 40.0, A="test_mode", Y="tm_n")
        self.cell("AO22x1", "u_a_clk_mux", 2.0, 10.0, A1="clk_a", A2="tm_n", B1="test_clk", B2="test_mode",
                  Y="a_root")
        self.cell("BUFx4", "u_a_clk_buf", 3.0, 10.0, A="a_root", Y="a_clk")
        self.cell("TIELOx1", "u_tie", 1.0, 80.0, L="lo")

    def cell(self, master, name, x_um, y_um, dont_touch=False, **pins):
        self.instances[name] = Instance(name, master + R, dict(pins), x_um, y_um, dont_touch)
        return name

    def element(self, name, x_um, y_um, enable, dont_touch=False):
        # a gate on D keeps the element from looking like a synchronizer
        self.cell("NAND2xp5", name + "_d", x_um, y_um + 2.0, A="din", B="lo", Y=name + "_dn")
        self.cell("SDFHx1", name, x_um, y_um, dont_touch, CLK="a_clk", D=name + "_dn", SE=enable, SI="lo",
                  QN=name + "_q")
        self.elements.append(name)
        return name

    def port_buffer(self, x_um=2.0, y_um=60.0):
        """The port's one load, driving the net se_root"""
        return self.cell("BUFx4", "u_se_port_buf", x_um, y_um, A=PORT, Y="se_root")

    def branch(self, name, x_um, y_um, source="se_root"):
        """One SE branch buffer driving the net se_NAME"""
        self.cell("BUFx2", "u_se_br_" + name, x_um, y_um, A=source, Y="se_" + name)
        return "se_" + name

    def fresh_chain(self, scan_in_at, scan_out_at):
        self.ports["scan_in[0]"] = Port("scan_in[0]", "INPUT", "si_0", *scan_in_at)
        self.cell("TIELOx1", "u_tie_so0", scan_out_at[0] - 1.0, scan_out_at[1], L="so_0")
        self.ports["scan_out[0]"] = Port("scan_out[0]", "OUTPUT", "so_0", *scan_out_at)
        self.stock = False

    def stock_chain(self, scan_in_at, scan_out_at):
        """A stock-stitched chain through the elements in their order, a buffer on each port"""
        self.ports["scan_in[0]"] = Port("scan_in[0]", "INPUT", "si_0", *scan_in_at)
        self.ports["scan_out[0]"] = Port("scan_out[0]", "OUTPUT", "so_0", *scan_out_at)
        self.cell("BUFx2", "port_in0", scan_in_at[0] + 2.0, scan_in_at[1], A="si_0", Y="si_0_in")
        net = "si_0_in"
        for name in self.elements:
            self.instances[name].pins["SI"] = net
            net = self.instances[name].pins["QN"]
        self.cell("BUFx2", "port_out0", scan_out_at[0] - 2.0, scan_out_at[1], A=net, Y="so_0")
        self.stock = True

    def netlist(self):
        return Netlist("enable", copy.deepcopy(self.instances), copy.deepcopy(self.ports), masters(),
                       core_um=[0.0, 0.0, CORE_UM[0], CORE_UM[1]])

    def placement(self):
        """A legal placement on the kit's site grid, each cell three sites wide"""
        rows = int(CORE_UM[1] * DBU) // ROW
        sites = int(CORE_UM[0] * DBU) // SITE
        boxes = {}
        for name, instance in self.instances.items():
            x = int(round((instance.x_um * DBU - 1.5 * SITE) / SITE)) * SITE
            y = int(instance.y_um * DBU) // ROW * ROW
            boxes[name] = [x, y, x + 3 * SITE, y + ROW]
        return {"dbu": DBU, "core": [0, 0, sites * SITE, rows * ROW],
                "rows": [{"name": "row%d" % index, "x": 0, "y": index * ROW, "site_width": SITE,
                          "site_height": ROW, "count": sites, "orient": "R0" if index % 2 == 0 else "MX"}
                         for index in range(rows)],
                "boxes": boxes, "blockages": [], "legal": True, "off_grid": 0}

    def spec(self):
        return parse_chain_spec({"scan_enable": PORT, "test_mode": "test_mode", "test_clock": "test_clk",
                                 "chains": [{"name": "chain0", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                                             "length": len(self.elements)}]})


def say(message):
    print("[enable] " + message, flush=True)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def enable_source(netlist, net):
    """Trace a net back through buffers and inverters: ('port', name, inversions) or ('other', what, 0)"""
    inversions = 0
    for _ in range(50):
        if net is None:
            return ("other", "no net", 0)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("other", "%d drivers" % len(drivers), 0)
        inst, pin = drivers[0]
        if inst is None:
            return ("port", pin, inversions)
        master = netlist.master(inst)
        if is_inverter(master):
            inversions += 1
        elif not is_buffer(master):
            return ("other", inst, 0)
        net = netlist.net(inst, "A")
    return ("other", "loop", 0)


def on_branch(netlist, element):
    """True when the element's SE net reaches the port through buffers and an even number of inverters
    and is not its net"""
    net = netlist.net(element, "SE")
    if net is None or net == netlist.ports[PORT]["net"]:
        return False
    source = enable_source(netlist, net)
    return source[:2] == ("port", PORT) and source[2] % 2 == 0


def on_tree(netlist, element):
    return enable_source(netlist, netlist.net(element, "SE"))[:2] == ("port", PORT)


def expected_net(netlist, point):
    """The rule of the text: the branch net of the nearest element on a branch, else the port's net"""
    candidates = [name for name in netlist.elements() if on_branch(netlist, name)]
    if not candidates:
        return netlist.ports[PORT]["net"], None
    where = {name: (netlist.instances[name]["x_um"], netlist.instances[name]["y_um"]) for name in candidates}
    nearest = min(candidates, key=lambda name: (manhattan(where[name], point), name))
    return netlist.net(nearest, "SE"), nearest


class Stitched:
    """A stitch result, with the edit list applied to an independent view of the block"""

    def __init__(self, block, settings=None, placement=None):
        self.block = block
        self.settings = settings or Settings()
        self.netlist_in = block.netlist()
        self.data = self.netlist_in.to_dict()
        self.before = scanview.Netlist(self.data)
        self.result = stitch(self.netlist_in, block.spec(), self.settings, progress=say,
                             remove_stock_chains=block.stock, placement=placement)
        self.edits = self.result.edits.edits
        self.after_data = scanview.apply_edits(self.data, self.edits)
        self.after = scanview.Netlist(self.after_data)

    def where(self, name):
        record = self.after_data["instances"][name]
        return (record["x_um"], record["y_um"])

    def added(self):
        return {edit["inst"]: edit for edit in self.edits if edit["op"] == "add_cell"}

    def se_buffer(self, element):
        """The new buffer that drives the dont-touch element's SE pin"""
        drivers = self.after.drivers.get(self.after.net(element, "SE"), [])
        assert len(drivers) == 1, "SE of %s has drivers %s" % (element, drivers)
        name = drivers[0][0]
        assert name in self.added(), "SE of %s is driven by %s, which stitch did not add" % (element, name)
        return name


def check_dont_touch_buffer(view, element, report):
    """A BUFx2 of its own beside the element, its input on the branch that the rule picks"""
    buffer = view.se_buffer(element)
    master = view.after.master(buffer)
    distance = manhattan(view.where(buffer), view.where(element))
    own = view.after.loads.get(view.after.net(element, "SE"), [])
    joined = view.after.net(buffer, "A")
    expected, nearest = expected_net(view.before, view.where(element))
    report("%s: SE buffer %s (%s) %.2f um away, drives %s, input on %s; nearest branch element %s on %s"
           % (element, buffer, master, distance, own, joined, nearest, expected))
    assert base(master) == "BUFx2"
    assert distance <= BESIDE_UM, "%s is %.1f um from %s" % (buffer, distance, element)
    assert own == [(element, "SE")], "the SE buffer of %s drives %s" % (element, own)
    assert joined == expected, "%s joins %s, the rule gives %s" % (buffer, joined, expected)
    return joined


def check_joined(view, element, report):
    """An element that was not on the tree joins the branch that the rule picks"""
    expected, nearest = expected_net(view.before, view.where(element))
    joined = view.after.net(element, "SE")
    report("%s: SE was %s, now %s; nearest branch element %s on %s"
           % (element, view.before.net(element, "SE"), joined, nearest, expected))
    assert joined == expected, "SE of %s joins %s, the rule gives %s" % (element, joined, expected)
    return joined


def check_enable_tree(view, report):
    """Every SE pin traces to the port, elements already on it stay, and the edit list holds"""
    for name in view.after.elements():
        source = enable_source(view.after, view.after.net(name, "SE"))
        assert source[:2] == ("port", PORT), "SE of %s traces to %s" % (name, source)
        kept = name in view.before.instances and not view.data["instances"][name]["dont_touch"]
        if kept and on_tree(view.before, name):
            assert view.after.net(name, "SE") == view.before.net(name, "SE"), \
                "%s was on the tree and moved from %s" % (name, view.before.net(name, "SE"))
        else:
            assert source[2] % 2 == 0, "SE of %s passes %d inverters" % (name, source[2])
    failure = check_preconditions(view.result.edits, view.netlist_in)
    report("SE pins of %d elements reach %s; preconditions %s"
           % (len(view.after.elements()), PORT, "all hold" if failure is None else describe_failure(failure)))
    assert failure is None, describe_failure(failure)
    for index, edit in enumerate(view.edits):
        assert isinstance(edit.get("reason"), str) and edit["reason"].strip(), "edit %d has no reason" % index
    stages, _ = view.after.trace_chain("scan_in[0]", "scan_out[0]")
    elements = [name for kind, name in stages if kind == "element"]
    assert sorted(elements) == sorted(view.block.elements), "chain0 holds %s" % elements


def check_si_buffers(view, report):
    """A BUFx2 of its own beside each dont-touch SI, unless a dont-touch element or a latch drives the hop"""
    _, hops = view.after.trace_chain("scan_in[0]", "scan_out[0]")
    checked = 0
    for hop in hops:
        kind, load = hop["load"]
        if kind != "element" or not view.data["instances"][load]["dont_touch"]:
            continue
        driver_kind, driver = hop["driver"]
        exempt = driver_kind == "latch" or (driver_kind == "element" and view.data["instances"][driver]["dont_touch"])
        last = hop["cells"][-1] if hop["cells"] else None
        own = last is not None and last in view.added() and base(view.after.master(last)) == "BUFx2" \
            and view.after.loads.get(view.after.net(last, "Y"), []) == [(load, "SI")] \
            and manhattan(view.where(last), view.where(load)) <= BESIDE_UM
        report("hop %s %s -> %s: cells %s, own SI buffer %s, exempt %s" % (driver_kind, driver, load, hop["cells"],
                                                                         own, exempt))
        if exempt:
            assert not (last in view.added() and base(view.after.master(last)) == "BUFx2"
                        and manhattan(view.where(last), view.where(load)) <= BESIDE_UM), \
                "%s needs no SI buffer after %s" % (load, driver)
        else:
            assert own, "%s has no BUFx2 of its own on SI" % load
        checked += 1
    return checked


def port_loads(view):
    return view.after.loads.get(view.after.ports[PORT]["net"], [])


# blocks
def two_branch_block(stock, dont_touch_at=(125.0, 85.0), dont_touch_enable=None):
    """A port buffer drives a west and an east branch, and a dont-touch element sits far from the port"""
    block = Block()
    block.port_buffer()
    west = block.branch("west", 15.0, 45.0)
    east = block.branch("east", 95.0, 45.0)
    for index, x_um in enumerate((10.0, 20.0, 30.0)):
        block.element("u_west_%d" % index, x_um, 50.0, west)
    for index, x_um in enumerate((90.0, 100.0, 110.0)):
        block.element("u_east_%d" % index, x_um, 50.0, east)
    block.element("u_sync", *dont_touch_at, dont_touch_enable, dont_touch=True)
    if stock:
        block.stock_chain((0.0, 50.0), (130.0, 50.0))
    else:
        block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    return block


# tests
@pytest.mark.parametrize("stock", [False, True], ids=["fresh", "stock"])
@pytest.mark.parametrize("enable", [None, "lo", PORT], ids=["open", "tied", "port"])
def test_dont_touch_buffer_joins_the_branch_of_its_nearest_element(stock, enable, report):
    report("two branches under one port buffer, dont-touch u_sync at (125, 85) with SE on %s, %s netlist"
           % (enable, "stock" if stock else "fresh"))
    view = Stitched(two_branch_block(stock, dont_touch_enable=enable))
    joined = check_dont_touch_buffer(view, "u_sync", report)
    assert joined == "se_east"
    loads = port_loads(view)
    report("loads of the port's net: %s" % loads)
    assert loads == [("u_se_port_buf", "A")], "the port's net must keep its one load"
    check_enable_tree(view, report)


@pytest.mark.parametrize("at, branch", [((25.0, 85.0), "se_west"), ((95.0, 15.0), "se_east"),
                                        ((58.0, 50.0), "se_west"), ((62.0, 50.0), "se_east")])
def test_nearer_branch_is_chosen(at, branch, report):
    # At x 58 and 62 the nearest elements lie 28 and 32 um away on either side,
    # so only the element distance, not the branch buffer's, picks the branch.
    view = Stitched(two_branch_block(False, dont_touch_at=at))
    joined = check_dont_touch_buffer(view, "u_sync", report)
    assert joined == branch
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


@pytest.mark.parametrize("west_name, east_name, branch", [("u_tie_a", "u_tie_b", "se_west"),
                                                          ("u_tie_b", "u_tie_a", "se_east")])
def test_tie_goes_by_element_name(west_name, east_name, branch, report):
    # The text does not say which way names are sorted. The lower name is
    # taken to win, as in every other tie of the tool.
    block = Block()
    block.port_buffer()
    west = block.branch("west", 45.0, 25.0)
    east = block.branch("east", 75.0, 25.0)
    block.element(west_name, 50.0, 20.0, west)
    block.element(east_name, 70.0, 20.0, east)
    block.element("u_far_w", 10.0, 80.0, west)
    block.element("u_far_e", 110.0, 80.0, east)
    block.element("u_open", 60.0, 20.0, None)
    block.fresh_chain((0.0, 20.0), (130.0, 20.0))
    view = Stitched(block)
    report("u_open at (60, 20) lies 10 um from %s on se_west and from %s on se_east" % (west_name, east_name))
    assert check_joined(view, "u_open", report) == branch
    check_enable_tree(view, report)


@pytest.mark.parametrize("west_name, east_name, branch", [("u_tie_a", "u_tie_b", "se_west"),
                                                          ("u_tie_b", "u_tie_a", "se_east")])
def test_tie_goes_by_element_name(west_name, east_name, branch, report):
    # The text does not say which way names are sorted. The lower name is
    # taken to win, as in every other tie of the tool.
    block = Block()
    block.port_buffer()
    west = block.branch("west", 45.0, 25.0)
    east = block.branch("east", 75.0, 25.0)
    block.element(west_name, 50.0, 20.0, west)
    block.element(east_name, 70.0, 20.0, east)
    block.element("u_far_w", 10.0, 80.0, west)
    block.element("u_far_e", 110.0, 80.0, east)
    block.element("u_open", 60.0, 20.0, None)
    block.fresh_chain((0.0, 20.0), (130.0, 20.0))
    view = Stitched(block)
    report("u_open at (60, 20) lies 10 um from %s on se_west and from %s on se_east" % (west_name, east_name))
    assert check_joined(view, "u_open", report) == branch
    check_enable_tree(view, report)


FLOAT_TIE = pytest.mark.xfail(strict=True, reason="stitch compares distances in floating-point um, so two "
                                                  "distances that are equal on the 1 nm grid differ in the last "
                                                  "bit and the nearer one by rounding wins over the lower name")


@pytest.mark.parametrize("west_name, east_name, branch", [
    ("u_tie_a", "u_tie_b", "se_west"),
    ("u_tie_b", "u_tie_a", "se_east")])
def test_tie_on_the_database_grid_goes_by_element_name(west_name, east_name, branch, report):
    # Both distances are 10.1 um on the 1 nm grid, while 60.3 - 50.2 and
    # 70.4 - 60.3 differ in floating point.
    block = Block()
    block.port_buffer()
    west = block.branch("west", 45.0, 25.0)
    east = block.branch("east", 75.0, 25.0)
    block.element(west_name, 50.2, 20.0, west)
    block.element(east_name, 70.4, 20.0, east)
    block.element("u_open", 60.3, 20.0, None)
    block.fresh_chain((0.0, 20.0), (130.0, 20.0))
    view = Stitched(block)
    report("u_open at (60.3, 20) lies 10.1 um from %s on se_west and from %s on se_east" % (west_name, east_name))
    joined = view.after.net("u_open", "SE")
    report("u_open joins %s, the lower name gives %s" % (joined, branch))
    assert joined == branch
    check_enable_tree(view, report)


@pytest.mark.parametrize("stock", [False, True], ids=["fresh", "stock"])
def test_open_se_pin_joins_the_nearest_branch(stock, report):
    block = two_branch_block(stock)
    block.instances["u_west_2"].pins["SE"] = None
    block.instances["u_east_0"].pins["SE"] = None
    view = Stitched(block)
    report("u_west_2 and u_east_0 have no SE net; their neighbours sit on the two branches")
    assert check_joined(view, "u_west_2", report) == "se_west"
    assert check_joined(view, "u_east_0", report) == "se_east"
    check_dont_touch_buffer(view, "u_sync", report)
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


@pytest.mark.parametrize("buffered", [False, True], ids=["bare_port", "port_buffer_only"])
def test_without_a_branch_new_loads_join_the_port_net(buffered, report):
    # With a port buffer whose own net feeds no element, no element is on a
    # branch either, so the new loads still go to the port's net.
    block = Block()
    if buffered:
        block.port_buffer()
    for index, x_um in enumerate((10.0, 40.0, 70.0)):
        block.element("u_direct_%d" % index, x_um, 50.0, PORT)
    block.element("u_open", 100.0, 50.0, None)
    block.element("u_sync", 125.0, 85.0, None, dont_touch=True)
    block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    view = Stitched(block)
    report("every SE pin on the port's net%s" % (", beside a port buffer that drives nothing" if buffered else ""))
    assert check_joined(view, "u_open", report) == PORT
    assert check_dont_touch_buffer(view, "u_sync", report) == PORT
    for index in range(3):
        assert view.after.net("u_direct_%d" % index, "SE") == PORT
    check_enable_tree(view, report)


def test_branch_through_an_inverter_pair_counts(report):
    block = Block()
    block.port_buffer()
    block.cell("INVx1", "u_se_inv_0", 80.0, 40.0, A="se_root", Y="se_n")
    block.cell("INVx1", "u_se_inv_1", 90.0, 40.0, A="se_n", Y="se_pair")
    west = block.branch("west", 15.0, 45.0)
    for index, x_um in enumerate((10.0, 20.0)):
        block.element("u_west_%d" % index, x_um, 50.0, west)
    for index, x_um in enumerate((95.0, 105.0)):
        block.element("u_pair_%d" % index, x_um, 50.0, "se_pair")
    block.element("u_open", 50.0, 48.0, None)
    block.element("u_sync", 120.0, 80.0, None, dont_touch=True)
    block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    view = Stitched(block)
    report("u_pair_* sit on se_pair, two inverters below the port buffer")
    assert enable_source(view.before, "se_pair") == ("port", PORT, 2)
    assert check_dont_touch_buffer(view, "u_sync", report) == "se_pair"
    assert check_joined(view, "u_open", report) == "se_west"
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


def inverting_block(far, sync_enable=None):
    """Elements near the dont-touch element hang one inverter below the port buffer, a true branch lies farther off"""
    block = Block()
    block.port_buffer()
    block.cell("INVx1", "u_se_inv", 100.0, 45.0, A="se_root", Y="se_inv")
    for index, x_um in enumerate((110.0, 120.0)):
        block.element("u_inv_%d" % index, x_um, 50.0, "se_inv")
    if far == "buffer":
        far_net = block.branch("west", 15.0, 45.0)
    else:
        block.cell("INVx1", "u_se_pair_0", 12.0, 45.0, A="se_root", Y="se_pair_n")
        block.cell("INVx1", "u_se_pair_1", 16.0, 45.0, A="se_pair_n", Y="se_pair")
        far_net = "se_pair"
    for index, x_um in enumerate((10.0, 20.0)):
        block.element("u_west_%d" % index, x_um, 50.0, far_net)
    block.element("u_open", 105.0, 60.0, None)
    block.element("u_sync", 125.0, 85.0, sync_enable, dont_touch=True)
    block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    return block, far_net


def only_inverting_block():
    """One branch through one inverter, another through three, and no other branch"""
    block = Block()
    block.port_buffer()
    block.cell("INVx1", "u_se_inv", 100.0, 45.0, A="se_root", Y="se_inv")
    net = "se_root"
    for index in range(3):
        block.cell("INVx1", "u_se_odd_%d" % index, 12.0 + 2.0 * index, 45.0, A=net, Y="se_odd_%d" % index)
        net = "se_odd_%d" % index
    for index, x_um in enumerate((110.0, 120.0)):
        block.element("u_inv_%d" % index, x_um, 50.0, "se_inv")
    for index, x_um in enumerate((10.0, 20.0)):
        block.element("u_odd_%d" % index, x_um, 50.0, net)
    block.element("u_open", 105.0, 60.0, None)
    block.element("u_sync", 125.0, 85.0, None, dont_touch=True)
    block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    return block


@pytest.mark.parametrize("sync_enable", [None, "se_inv"], ids=["open", "on_inverted"])
@pytest.mark.parametrize("far", ["buffer", "pair"])
def test_new_loads_skip_a_nearer_inverting_branch(far, sync_enable, report):
    # u_inv_* lie 10 to 25 um from u_open and u_sync, the far branch about
    # 100 um, so only the count of inverters keeps the loads off se_inv.
    block, far_net = inverting_block(far, sync_enable)
    view = Stitched(block)
    report("u_inv_* on se_inv %s, u_west_* on %s %s; u_sync SE on %s"
           % (enable_source(view.before, "se_inv"), far_net, enable_source(view.before, far_net), sync_enable))
    assert enable_source(view.before, "se_inv") == ("port", PORT, 1)
    assert enable_source(view.before, far_net)[2] % 2 == 0
    assert check_dont_touch_buffer(view, "u_sync", report) == far_net
    assert check_joined(view, "u_open", report) == far_net
    assert ("u_sync", "SE") not in view.after.loads.get("se_inv", [])
    for index in range(2):
        assert view.after.net("u_inv_%d" % index, "SE") == "se_inv"
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


@pytest.mark.parametrize("far", ["buffer", "pair"])
def test_own_buffer_on_the_port_net_skips_a_nearer_inverting_branch(far, report):
    block, far_net = inverting_block(far)
    block.cell("BUFx2", "u_dt_se_buf", 125.0, 84.0, A=PORT, Y="se_dt")
    block.instances["u_sync"].pins["SE"] = "se_dt"
    view = Stitched(block)
    net = view.after.net("u_sync", "SE")
    buffer = view.after.drivers[net][0][0]
    report("u_sync SE on %s from %s, whose input is on %s; loads of the port's net %s"
           % (net, buffer, view.after.net(buffer, "A"), port_loads(view)))
    assert buffer == "u_dt_se_buf" and net == "se_dt"
    assert view.after.loads.get(net, []) == [("u_sync", "SE")]
    assert view.after.net(buffer, "A") == far_net
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


@pytest.mark.parametrize("own_buffer", [False, True], ids=["new_buffer", "own_buffer"])
def test_with_only_inverting_branches_new_loads_join_the_port_net(own_buffer, report):
    block = only_inverting_block()
    if own_buffer:
        block.cell("BUFx2", "u_dt_se_buf", 125.0, 84.0, A=PORT, Y="se_dt")
        block.instances["u_sync"].pins["SE"] = "se_dt"
    view = Stitched(block)
    report("u_inv_* one inverter below the port buffer, u_odd_* three; %s"
           % ("u_sync has its own SE buffer on the port's net" if own_buffer else "u_sync has no SE net"))
    assert enable_source(view.before, "se_odd_2") == ("port", PORT, 3)

    # The own buffer's net se_dt feeds u_sync alone, so it is no branch for
    # u_open, as in the test of a dont-touch buffer's net above.
    report("u_open: SE now %s" % view.after.net("u_open", "SE"))
    assert view.after.net("u_open", "SE") == PORT
    if own_buffer:
        assert view.after.drivers[view.after.net("u_sync", "SE")][0][0] == "u_dt_se_buf"
        assert view.after.net("u_dt_se_buf", "A") == PORT
    else:
        assert check_dont_touch_buffer(view, "u_sync", report) == PORT
    joined = sorted(load for load in port_loads(view) if load != ("u_se_port_buf", "A"))
    report("loads of the port's net besides its buffer: %s" % joined)
    assert ("u_open", "SE") in joined and len(joined) == 2
    check_enable_tree(view, report)


def test_branch_check_flags_a_buffer_on_an_inverting_branch(report):
    # show that check_dont_touch_buffer fails when the SE buffer joins the nearer inverting branch
    block, _ = inverting_block("buffer")
    view = Stitched(block)
    buffer = view.se_buffer("u_sync")
    broken = copy.deepcopy(view.after_data)
    broken["instances"][buffer]["pins"]["A"] = "se_inv"
    view.after = scanview.Netlist(broken)
    with pytest.raises(AssertionError, match="joins se_inv, the rule gives se_west"):
        check_dont_touch_buffer(view, "u_sync", report)
    report("an SE buffer on the inverting branch is caught")


def decoy_block(kind):
    """Elements near the dont-touch element whose SE nets are no branch, a true branch farther off"""
    block = Block()
    block.port_buffer()
    west = block.branch("west", 15.0, 45.0)
    for index, x_um in enumerate((10.0, 20.0)):
        block.element("u_west_%d" % index, x_um, 50.0, west)
    if kind == "other_port":
        block.cell("BUFx2", "u_hold_buf", 100.0, 75.0, A="hold_en", Y="decoy")
    else:
        block.cell("NAND2xp5", "u_se_gate", 100.0, 75.0, A="se_root", B="din", Y="decoy_n")
        block.cell("INVx1", "u_se_gate_inv", 102.0, 75.0, A="decoy_n", Y="decoy")
    for index, x_um in enumerate((110.0, 115.0)):
        block.element("u_decoy_%d" % index, x_um, 80.0, "decoy")
    block.element("u_sync", 120.0, 85.0, None, dont_touch=True)
    block.fresh_chain((0.0, 50.0), (130.0, 50.0))
    return block


@pytest.mark.parametrize("kind", ["other_port", "gate"])
def test_net_from_another_port_or_through_logic_is_no_branch(kind, report):
    # The decoy elements are not on the scan-enable tree either, so the text
    # has them join the west branch as well.
    view = Stitched(decoy_block(kind))
    source = enable_source(view.before, "decoy")
    report("decoy net traces to %s; u_decoy_* lie 10 um from u_sync, the west branch about 165 um" % (source,))
    assert source[:2] != ("port", PORT)
    assert check_dont_touch_buffer(view, "u_sync", report) == "se_west"
    for index in range(2):
        assert check_joined(view, "u_decoy_%d" % index, report) == "se_west"
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


def test_net_of_a_dont_touch_buffer_takes_no_other_load(report):
    # u_sync already has a buffer of its own on se_dt, the branch nearest
    # u_open. The text would have u_open join se_dt, which would then no
    # longer feed u_sync alone, so the buffer of its own wins here.
    block = two_branch_block(False, dont_touch_at=(60.0, 85.0))
    block.cell("BUFx2", "u_dt_se_buf", 60.0, 84.0, A="se_root", Y="se_dt")
    block.instances["u_sync"].pins["SE"] = "se_dt"
    block.element("u_open", 62.0, 80.0, None)
    view = Stitched(block)
    net = view.after.net("u_sync", "SE")
    loads = view.after.loads.get(net, [])
    driver = view.after.drivers[net][0][0]
    report("u_sync SE on %s from %s, loads %s; u_open joins %s"
           % (net, driver, loads, view.after.net("u_open", "SE")))
    assert loads == [("u_sync", "SE")]
    assert base(view.after.master(driver)) == "BUFx2"
    assert view.after.net("u_open", "SE") in ("se_west", "se_east")
    check_enable_tree(view, report)


@pytest.mark.parametrize("stock", [False, True], ids=["fresh", "stock"])
def test_own_buffer_found_on_the_port_net_joins_the_nearest_branch(stock, report):
    block = two_branch_block(stock)
    block.cell("BUFx2", "u_dt_se_buf", 125.0, 84.0, A=PORT, Y="se_dt")
    block.instances["u_sync"].pins["SE"] = "se_dt"
    view = Stitched(block)
    buffer = view.after.drivers[view.after.net("u_sync", "SE")][0][0]
    report("u_sync SE from %s, whose input is on %s; loads of the port's net %s"
           % (buffer, view.after.net(buffer, "A"), port_loads(view)))
    assert view.after.loads.get(view.after.net("u_sync", "SE"), []) == [("u_sync", "SE")]
    assert view.after.net(buffer, "A") == "se_east"
    assert port_loads(view) == [("u_se_port_buf", "A")]
    check_enable_tree(view, report)


def test_tree_check_flags_a_pin_off_the_tree(report):
    # show that check_enable_tree fails on an SE pin left on a tie
    view = Stitched(two_branch_block(False))
    broken = copy.deepcopy(view.after_data)
    broken["instances"]["u_east_1"]["pins"]["SE"] = "lo"
    view.after = scanview.Netlist(broken)
    with pytest.raises(AssertionError, match="SE of u_east_1 traces to"):
        check_enable_tree(view, report)
    report("an SE pin on the tie net is caught")


def test_branch_check_flags_a_buffer_on_the_port_net(report):
    # show that check_dont_touch_buffer fails when the SE buffer hangs on the port's net
    view = Stitched(two_branch_block(False))
    buffer = view.se_buffer("u_sync")
    broken = copy.deepcopy(view.after_data)
    broken["instances"][buffer]["pins"]["A"] = PORT
    view.after = scanview.Netlist(broken)
    with pytest.raises(AssertionError, match="joins scan_en, the rule gives se_east"):
        check_dont_touch_buffer(view, "u_sync", report)
    report("an SE buffer on the port's net is caught")


def test_each_dont_touch_element_has_buffers_of_its_own(report):
    block = two_branch_block(False)
    block.element("u_sync_b", 122.0, 60.0, "se_east", dont_touch=True)
    block.element("u_sync_c", 15.0, 85.0, PORT, dont_touch=True)
    view = Stitched(block)
    buffers = {name: view.se_buffer(name) for name in ("u_sync", "u_sync_b", "u_sync_c")}
    report("SE buffers %s" % buffers)
    assert len(set(buffers.values())) == 3, "each dont-touch element needs an SE buffer of its own"
    assert check_dont_touch_buffer(view, "u_sync", report) == "se_east"
    assert check_dont_touch_buffer(view, "u_sync_b", report) == "se_east"
    assert check_dont_touch_buffer(view, "u_sync_c", report) == "se_west"
    assert port_loads(view) == [("u_se_port_buf", "A")]
    assert check_si_buffers(view, report) == 3
    check_enable_tree(view, report)


@pytest.mark.parametrize("stock", [False, True], ids=["fresh", "stock"])
def test_single_dont_touch_element_has_its_own_si_buffer(stock, report):
    view = Stitched(two_branch_block(stock))
    assert check_si_buffers(view, report) == 1


def test_buffers_take_free_sites_beside_the_element_on_a_legal_placement(report):
    block = two_branch_block(True)
    placement = block.placement()
    view = Stitched(block, placement=placement)
    for name in ("u_sync_se_buf", "u_sync_si_buf"):
        assert name not in placement["boxes"]
    buffers = [view.se_buffer("u_sync"), view.after.drivers[view.after.net("u_sync", "SI")][0][0]]
    for buffer in buffers:
        edit = view.added()[buffer]
        distance = manhattan((edit["x_um"], edit["y_um"]), view.where("u_sync"))
        report("%s at (%.3f, %.3f), %.2f um from u_sync" % (buffer, edit["x_um"], edit["y_um"], distance))
        assert distance <= view.settings.site_search_um

        # on the site grid, clear of every placed cell
        origin = edit["x_um"] * DBU - 1.5 * SITE
        bottom = edit["y_um"] * DBU - ROW / 2.0
        assert abs(origin / SITE - round(origin / SITE)) < 1e-3, "off the site grid"
        assert abs(bottom / ROW - round(bottom / ROW)) < 1e-3, "off the rows"
        cell = [origin, bottom, origin + 3 * SITE, bottom + ROW]
        for name, other in placement["boxes"].items():
            clear = cell[2] <= other[0] or other[2] <= cell[0] or cell[3] <= other[1] or other[3] <= cell[1]
            assert clear, "%s overlaps %s" % (buffer, name)
    assert check_dont_touch_buffer(view, "u_sync", report) == "se_east"
    check_enable_tree(view, report)
