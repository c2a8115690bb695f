"""Stitch on a stock-stitched, legally placed block"""

import copy

import pytest

from miskolc_scan import kit
from miskolc_scan.edits import EditList, Overlay, check_preconditions
from miskolc_scan.errors import ScanError
from miskolc_scan.netlist import Instance
from miskolc_scan.settings import Settings
from miskolc_scan.sites import SiteMap, place_new_cells
from miskolc_scan.stitch import stitch
from miskolc_scan.unstitch import find_stock_chains

from test_dev_support import R, Builder, kit_masters


def quiet(message):
    print(message)


def stock_block():
    """Two stock chains, one per tree, with port buffers and repair buffers."""
    builder = Builder(seed=4)
    builder.flops("ar", 6)
    builder.flops("br", 6, clock="b_clk")
    spec = builder.scan_ports(2, 6)
    for index in range(2):
        del builder.instances["u_tie_so%d" % index]

    # chain 0: scan_in[0] -> port buffer -> ar_0 ... ar_5 -> repair buffer -> port buffer -> scan_out[0]
    builder.cell("BUFx2" + R, "port_in0", x=1.0, y=5.0, A="si_0", Y="si_0_in")
    builder.instances["ar_0"].pins["SI"] = "si_0_in"
    for index in range(1, 6):
        builder.instances["ar_%d" % index].pins["SI"] = "q_ar_%d" % (index - 1)
    builder.cell("BUFx2" + R, "rsz_long", A="q_ar_5", Y="so_0_long")
    builder.cell("BUFx2" + R, "port_out0", x=99.0, y=5.0, A="so_0_long", Y="so_0")

    # chain 1 has a buffer tree on one hop and a scan-out port on a functional net
    builder.cell("BUFx2" + R, "port_in1", x=1.0, y=8.0, A="si_1", Y="si_1_in")
    builder.instances["br_0"].pins["SI"] = "si_1_in"
    builder.cell("BUFx4" + R, "rsz_root", A="q_br_0", Y="tree_0")
    builder.cell("BUFx2" + R, "rsz_leaf", A="tree_0", Y="tree_1")
    builder.instances["br_1"].pins["SI"] = "tree_1"
    for index in range(2, 6):
        builder.instances["br_%d" % index].pins["SI"] = "q_br_%d" % (index - 1)
    builder.cell("NAND2xp5" + R, "u_func", A="q_br_5", B="din", Y="func_out")
    builder.cell("BUFx2" + R, "rsz_mixed", A="q_br_2", Y="mixed")
    builder.cell("NAND2xp5" + R, "u_func2", A="mixed", B="din", Y="func_out2")
    builder.ports["scan_out[1]"].net = "q_br_5"

    for name in builder.instances:
        if name.startswith(("ar_", "br_")):
            builder.instances[name].pins["SE"] = "scan_en"
    return builder, spec


def applied(netlist, edits):
    view = Overlay(netlist)
    for edit in edits.edits:
        assert view.check_and_apply(edit) is None, edit
    return view


def trace(view, netlist, scan_in, elements):
    """Elements in shift order from a scan-in port, through buffers, the stitch's own included"""
    order = []
    net = view.port_net(scan_in)
    instances = set(netlist.instances) | set(getattr(view, "masters", {}))
    while True:
        loads = []
        for name in sorted(instances):
            master = view.master_of(name)
            if master is None:
                continue
            for pin in view.master_pins(master) or []:
                if view.pin_net(name, pin) == net and pin in ("A", "SI", "D"):
                    loads.append((name, pin))
        scan = [(name, pin) for name, pin in loads if pin == "SI" or kit.is_buffer(view.master_of(name))]
        scan = [(name, pin) for name, pin in scan if pin != "A" or view.pin_net(name, "Y")]
        if not scan:
            return order
        name, pin = scan[0]
        if pin == "SI":
            order.append(name)
            net = view.pin_net(name, "QN")
        else:
            net = view.pin_net(name, "Y")


def test_stock_chains_are_found():
    builder, spec = stock_block()
    netlist = builder.netlist()
    names = sorted(name for name in netlist.instances if kit.is_scan_flop(netlist.master_of(name)))
    stock = find_stock_chains(netlist, spec, names)
    print(stock)
    assert stock.si_pins == names
    assert stock.buffers == ["rsz_leaf", "rsz_long", "rsz_root"]
    assert "rsz_mixed" not in stock.buffers, "a buffer with a functional load stays"
    assert stock.ports == ["scan_out[1]"]
    assert {port: entry[0] for port, entry in stock.port_buffers.items()} == {
        "scan_in[0]": "port_in0", "scan_in[1]": "port_in1", "scan_out[0]": "port_out0"}


def test_stitch_replaces_the_stock_chains():
    builder, spec = stock_block()
    netlist = builder.netlist()
    result = stitch(netlist, spec, Settings(), progress=quiet, remove_stock_chains=True)
    assert check_preconditions(result.edits, netlist) is None
    removed = {edit["inst"] for edit in result.edits.edits if edit["op"] == "remove_cell"}
    print("removed", sorted(removed))
    assert removed == {"rsz_leaf", "rsz_long", "rsz_root"}

    view = applied(netlist, result.edits)
    for chain in result.chains:
        order = trace(view, netlist, chain.scan_in, result.elements)
        print(chain.name, chain.elements, "traced", order)
        assert order == chain.elements
    assert view.pin_net("port_in0", "A") == "si_0" and view.pin_net("port_out0", "Y") == "so_0"
    assert view.port_net("scan_out[0]") == "so_0", "the port buffer still drives its port"
    assert view.pin_net("u_func", "A") == "q_br_5", "functional loads keep their nets"
    assert view.pin_net("rsz_mixed", "A") == "q_br_2"
    for name in result.elements:
        assert view.pin_net(name, "SE") == "scan_en"


def test_stock_chains_need_the_option():
    builder, spec = stock_block()
    with pytest.raises(ScanError, match="--remove-stock-chains"):
        stitch(builder.netlist(), spec, Settings(), progress=quiet)


def test_a_chain_through_a_latch_is_refused():
    builder, spec = stock_block()
    builder.cell("DLLx1" + R, "other_lockup", CLK="a_clk", D="q_ar_2", Q="latched")
    builder.instances["ar_3"].pins["SI"] = "latched"
    netlist = builder.netlist()
    before = copy.deepcopy(netlist.to_dict())
    with pytest.raises(ScanError, match="driven by latch other_lockup"):
        stitch(netlist, spec, Settings(), progress=quiet, remove_stock_chains=True)
    assert netlist.to_dict() == before


def test_deferred_latch_clock_names_the_launching_element():
    builder, spec = stock_block()
    spec = builder.scan_ports(1, 12)
    builder.ports["scan_out[0]"].net = "so_0"
    netlist = builder.netlist()
    result = stitch(netlist, spec, Settings(), progress=quiet, remove_stock_chains=True,
                    defer_latch_clocks=True)
    deferred = [edit for edit in result.edits.edits if edit["op"] == "defer_clock"]
    print(deferred)
    assert len(deferred) == len(result.latches) == 1
    latch = deferred[0]["inst"]
    assert deferred[0]["launch"] == result.latches[latch]["launch"]
    assert deferred[0]["pin"] == "CLK"
    view = applied(netlist, result.edits)
    assert view.pin_net(latch, "CLK") is None, "the tree builder must not see the latch"
    assert view.pin_net(deferred[0]["launch"], "QN") == view.pin_net(latch, "D")


# free sites

DBU = 1000
SITE = 54
HEIGHT = 270


def placement(rows=4, sites=40, boxes=None, blockages=()):
    return {
        "dbu": DBU,
        "core": [0, 0, sites * SITE, rows * HEIGHT],
        "rows": [{"name": "row%d" % index, "x": 0, "y": index * HEIGHT, "site_width": SITE,
                  "site_height": HEIGHT, "count": sites, "orient": "R0" if index % 2 == 0 else "MX"}
                 for index in range(rows)],
        "boxes": dict(boxes or {}),
        "blockages": list(blockages),
        "legal": True,
        "off_grid": 0,
    }


def box(site, row, width_sites):
    return [site * SITE, row * HEIGHT, (site + width_sites) * SITE, (row + 1) * HEIGHT]


def test_nearest_free_site_on_the_grid():
    taken = {"a": box(10, 1, 5), "b": box(15, 1, 3), "c": box(0, 2, 40), "d": box(0, 0, 40)}
    sites = SiteMap(placement(boxes=taken, blockages=[box(18, 1, 4)]))
    found = sites.place(3 * SITE, HEIGHT, 16 * SITE, 1.5 * HEIGHT, 5000)
    print("placed at", found)
    x, y, orient = found
    assert y == HEIGHT and orient == "MX"
    assert x % SITE == 0
    assert x == 7 * SITE or x == 22 * SITE, "next to the taken run in its own row"

    # the site just taken is no longer free
    again = sites.place(3 * SITE, HEIGHT, x + 1.5 * SITE, 1.5 * HEIGHT, 5000)
    assert again[:2] != (x, y)


def test_removed_cells_free_their_sites():
    row = {"a%d" % index: box(index * 2, 0, 2) for index in range(20)}
    data = placement(rows=1, boxes=row)
    assert SiteMap(data).place(2 * SITE, HEIGHT, 10 * SITE, HEIGHT / 2, 5000) is None
    assert SiteMap(data, removed={"a5"}).place(2 * SITE, HEIGHT, 10 * SITE, HEIGHT / 2, 5000)[0] == 10 * SITE


def test_new_cells_land_on_free_sites_or_are_refused():
    masters = kit_masters()
    for master in masters.values():
        master.width_um, master.height_um = 3 * SITE / DBU, HEIGHT / DBU
    edits = EditList("synthetic", "stitch", "scan.def")
    edits.add("add_cell", "lockup latch", None, inst="latch_0", master="DLLx1" + R, x_um=0.5, y_um=0.4)
    edits.add("add_cell", "lockup latch", None, inst="latch_1", master="DLLx1" + R, x_um=0.5, y_um=0.4)
    data = placement(rows=2, sites=20, boxes={"full": box(0, 1, 20), "left": box(0, 0, 8)})
    place_new_cells(edits, data, masters, 5.0, quiet)
    spots = [(edit["x_um"], edit["y_um"]) for edit in edits.edits]
    print(spots)
    assert spots[0] != spots[1]
    for x, y in spots:
        origin = round((x * DBU - 1.5 * SITE))
        assert origin % SITE == 0 and origin >= 8 * SITE and y == pytest.approx(0.135)

    # one more cell than the free sites hold
    crowded = EditList("synthetic", "stitch", "scan.def")
    for index in range(5):
        crowded.add("add_cell", "lockup latch", None, inst="latch_%d" % index, master="DLLx1" + R,
                    x_um=0.5, y_um=0.4)
    with pytest.raises(ScanError, match="no free site for latch_4"):
        place_new_cells(crowded, data, masters, 5.0, quiet)


def test_search_is_bounded():
    masters = kit_masters()
    for master in masters.values():
        master.width_um, master.height_um = 2 * SITE / DBU, HEIGHT / DBU
    edits = EditList("synthetic", "stitch", "scan.def")
    edits.add("add_cell", "lockup latch", None, inst="far", master="DLLx1" + R, x_um=0.1, y_um=0.1)
    data = placement(rows=1, sites=400, boxes={"wall": box(0, 0, 300)})
    with pytest.raises(ScanError, match="within 5.0 um"):
        place_new_cells(edits, data, masters, 5.0, quiet)
    place_new_cells(edits, data, masters, 20.0, quiet)
    assert edits.edits[0]["x_um"] == pytest.approx((300 * SITE + SITE) / DBU)


def test_cells_stay_unplaced_on_a_global_placement():
    builder, spec = stock_block()
    netlist = builder.netlist()
    spec = builder.scan_ports(1, 12)
    builder.ports["scan_out[0]"].net = "so_0"
    data = placement()
    data["legal"], data["off_grid"] = False, 12
    result = stitch(builder.netlist(), spec, Settings(), progress=quiet, remove_stock_chains=True,
                    placement=data)
    assert any("not legally placed" in note for note in result.notes)
    assert isinstance(netlist.instances["ar_0"], Instance)
