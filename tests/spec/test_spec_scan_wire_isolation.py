"""Isolation of long scan wires"""

import copy
import re

import pytest
import yaml

import scanview
from scanview import base, is_latch

from miskolc_scan.chainspec import parse_chain_spec
from miskolc_scan.edits import check_preconditions, describe_failure
from miskolc_scan.errors import ScanError
from miskolc_scan.netlist import Instance, Master, Netlist, Port
from miskolc_scan.scandef import write_scandef
from miskolc_scan.settings import Settings, load_settings, parse_settings
from miskolc_scan.stitch import stitch

R = "_ASAP7_75t_R"
DEFAULT_UM = 30.0
PREFIX = "miskolc_iso_"

# The text measures "from the element" without saying centre, origin or pin,
# so no case puts a wire within this much of the setting.
MEASURE_TOLERANCE_UM = 3.0

# "Beside the element" has no figure in the text. On a database that is not
# legally placed the cell goes to its requested centre, taken here as near.
BESIDE_UM = 5.0

# site grid of the legal placement
CORE_UM = (140.0, 100.0)
DBU = 1000
SITE = 54
ROW = 270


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
    """A small block with two gate-built clock muxes and explicit locations"""

    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.chains = []
        for name, y_um in (("clk_a", 10.0), ("clk_b", 20.0), ("test_clk", 30.0), ("test_mode", 40.0),
                           ("scan_en", 60.0), ("din", 70.0)):
            self.ports[name] = Port(name, "INPUT", name, 0.0, y_um)
        self.cell("INVx1", "u_tm_inv", 1.0, 40.0, A="test_mode", Y="tm_n")
        for tree, y_um in (("a", 10.0), ("b", 20.0)):
            self.cell("AO22x1", "u_%s_clk_mux" % tree, 2.0, y_um, A1="clk_" + tree, A2="tm_n",
                      B1="test_clk", B2="test_mode", Y="%s_root" % tree)
            self.cell("BUFx4", "u_%s_clk_buf" % tree, 3.0, y_um, A="%s_root" % tree, Y="%s_clk" % tree)
        self.cell("TIELOx1", "u_tie", 1.0, 80.0, L="lo")

    def cell(self, master, name, x_um, y_um, dont_touch=False, **pins):
        self.instances[name] = Instance(name, master + R, dict(pins), x_um, y_um, dont_touch)
        return name

    def element(self, name, x_um, y_um, tree="a", functional=True, dont_touch=False):
        # a gate on D keeps the element from looking like a synchronizer
        self.cell("NAND2xp5", name + "_d", x_um, y_um + 2.0, A="din", B="lo", Y=name + "_dn")
        self.cell("SDFHx1", name, x_um, y_um, dont_touch, CLK="%s_clk" % tree, D=name + "_dn",
                  SE="lo", SI="lo", QN=name + "_q")
        if functional:
            self.cell("NAND2xp5", name + "_use", x_um + 1.0, y_um - 2.0, A=name + "_q", B="din",
                      Y=name + "_use_y")
        return name

    def chain(self, index, length, scan_in_at, scan_out_at):
        scan_in, scan_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        self.ports[scan_in] = Port(scan_in, "INPUT", "si_%d" % index, *scan_in_at)
        self.cell("TIELOx1", "u_tie_so%d" % index, scan_out_at[0] - 1.0, scan_out_at[1], L="so_%d" % index)
        self.ports[scan_out] = Port(scan_out, "OUTPUT", "so_%d" % index, *scan_out_at)
        self.chains.append({"name": "chain%d" % index, "scan_in": scan_in, "scan_out": scan_out,
                            "length": length})

    def stock_chain(self, index, names, in_buffer_at, out_buffer_at, scan_in_at, scan_out_at):
        """A stock-stitched chain through the given elements with a buffer on each port"""
        scan_in, scan_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        self.ports[scan_in] = Port(scan_in, "INPUT", "si_%d" % index, *scan_in_at)
        self.ports[scan_out] = Port(scan_out, "OUTPUT", "so_%d" % index, *scan_out_at)
        self.cell("BUFx2", "port_in%d" % index, *in_buffer_at, A="si_%d" % index, Y="si_%d_in" % index)
        net = "si_%d_in" % index
        for name in names:
            self.instances[name].pins["SI"] = net
            self.instances[name].pins["SE"] = "scan_en"
            net = self.instances[name].pins["QN"]
        self.cell("BUFx2", "port_out%d" % index, *out_buffer_at, A=net, Y="so_%d" % index)
        self.chains.append({"name": "chain%d" % index, "scan_in": scan_in, "scan_out": scan_out,
                            "length": len(names)})

    def netlist(self):
        return Netlist("isolation", copy.deepcopy(self.instances), copy.deepcopy(self.ports), masters(),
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
        return parse_chain_spec({"scan_enable": "scan_en", "test_mode": "test_mode", "test_clock": "test_clk",
                                 "chains": self.chains})


def quiet(message):
    print("[stitch] " + message)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Stitched:
    """A stitch result with the block before it and the edit list applied to an independent view"""

    def __init__(self, block, settings=None, remove_stock_chains=False, placement=None):
        self.settings = settings or Settings()
        self.before = block.netlist()
        self.spec = block.spec()
        self.data = self.before.to_dict()
        self.result = stitch(self.before, self.spec, self.settings, progress=quiet,
                             remove_stock_chains=remove_stock_chains, placement=placement)
        self.edits = self.result.edits.edits
        self.after_data = scanview.apply_edits(self.data, self.edits)
        self.after = scanview.Netlist(self.after_data)
        self.traced = {target.name: self.after.trace_chain(target.scan_in, target.scan_out)
                       for target in self.spec.chains}

    def added(self):
        return {edit["inst"]: edit for edit in self.edits if edit["op"] == "add_cell"}

    def isolators(self):
        return {name: edit for name, edit in self.added().items() if name.startswith(PREFIX)}

    def where(self, name):
        record = self.after_data["instances"].get(name)
        if record is not None:
            return (record["x_um"], record["y_um"])
        return (self.after_data["ports"][name]["x_um"], self.after_data["ports"][name]["y_um"])

    def functional_loads(self, element):
        """Loads of an element's QN net in the block before the stitch that are not scan loads"""
        net = self.data["instances"][element]["pins"].get("QN")
        before = scanview.Netlist(self.data)
        loads = []
        for inst, pin in before.loads.get(net, []):
            if inst is None:
                continue
            master = before.master(inst)
            if scanview.scan_edge(master) and pin == "SI":
                continue
            if before.master(inst).startswith("BUFx2") and inst.startswith("port_out"):
                continue
            loads.append((inst, pin))
        return loads

    def hops(self):
        """Every element-driven hop: (chain, driver, first scan load, its kind, cells)"""
        found = []
        for chain, (_, hops) in self.traced.items():
            for hop in hops:
                kind, driver = hop["driver"]
                if kind != "element":
                    continue
                own = [cell for cell in hop["cells"] if not cell.startswith(PREFIX)]
                load_kind, load = hop["load"]
                if own and load_kind == "port":
                    first = ("port buffer", own[0])
                else:
                    first = (load_kind, load)
                found.append({"chain": chain, "driver": driver, "first": first, "cells": hop["cells"]})
        return found

    def length(self, hop):
        return manhattan(self.where(hop["driver"]), self.where(hop["first"][1]))

    def expected(self, hop):
        """True, False, or None where the wire is too near the setting to judge"""
        record = self.data["instances"][hop["driver"]]
        if record["dont_touch"] or not self.functional_loads(hop["driver"]):
            return False
        length = self.length(hop)
        if abs(length - self.settings.isolate_scan_wire_um) <= MEASURE_TOLERANCE_UM:
            return None
        return length > self.settings.isolate_scan_wire_um


def check_isolation(view, report):
    """Check every element hop of every chain against the rule; return the buffered hops"""
    buffered = []
    isolators = view.isolators()
    for hop in view.hops():
        expected = view.expected(hop)
        name = PREFIX + hop["driver"]
        cells = [cell for cell in hop["cells"] if cell.startswith(PREFIX)]
        report("%s: %s -> %s %s, %.1f um, functional loads %d, dont-touch %s, cells %s, buffer expected %s"
               % (hop["chain"], hop["driver"], hop["first"][0], hop["first"][1], view.length(hop),
                  len(view.functional_loads(hop["driver"])), view.data["instances"][hop["driver"]]["dont_touch"],
                  hop["cells"], expected))
        if expected is None:
            continue
        if expected:
            assert cells == [name], "%s needs its own isolating buffer on the hop, found %s" % (hop["driver"], cells)
            assert hop["cells"][0] == name, "the isolating buffer must come first on the hop"
            buffered.append(hop)
        else:
            assert cells == [], "%s must not be isolated here, found %s" % (hop["driver"], cells)
    expected_names = {PREFIX + hop["driver"] for hop in buffered}
    assert set(isolators) == expected_names, "isolating buffers %s, expected %s" % (sorted(isolators),
                                                                                   sorted(expected_names))
    for hop in buffered:
        check_buffer(view, hop, report)
    return buffered


def check_buffer(view, hop, report):
    """Master, place, connections and reason of one isolating buffer"""
    name = PREFIX + hop["driver"]
    edit = view.isolators()[name]
    report("%s: %s at (%.2f, %.2f), reason '%s'" % (name, edit["master"], edit["x_um"], edit["y_um"],
                                                  edit["reason"]))
    assert base(edit["master"]) == "BUFx2", "an isolating buffer is a BUFx2, not %s" % edit["master"]

    # beside its element
    element = view.where(hop["driver"])
    load = view.where(hop["first"][1])
    beside = manhattan((edit["x_um"], edit["y_um"]), element)
    assert beside <= BESIDE_UM, "%s is %.1f um from %s" % (name, beside, hop["driver"])
    assert beside < manhattan((edit["x_um"], edit["y_um"]), load)

    # the functional loads stay on QN with the buffer, and the buffer drives scan loads alone
    qn = view.after.net(hop["driver"], "QN")
    on_qn = set(view.after.loads.get(qn, []))
    for load_pin in view.functional_loads(hop["driver"]):
        assert load_pin in on_qn, "functional load %s left the QN net of %s" % (load_pin, hop["driver"])
    assert (name, "A") in on_qn
    out = view.after.net(name, "Y")
    assert out is not None and out != qn
    for inst, pin in view.after.loads.get(out, []):
        scan_load = inst is None or pin == "SI" or (pin == "D" and is_latch(view.after.master(inst))) \
            or (pin == "A" and scanview.is_buffer(view.after.master(inst)))
        assert scan_load, "%s drives %s/%s, which is no scan load" % (name, inst, pin)

    # the reason names the wire length
    length = view.length(hop)
    figures = [float(figure) for figure in re.findall(r"(\d+(?:\.\d+)?)\s*um", edit["reason"])]
    assert any(abs(figure - length) <= MEASURE_TOLERANCE_UM for figure in figures), \
        "the reason of %s gives no length near %.1f um: '%s'" % (name, length, edit["reason"])
    assert edit.get("hop", {}).get("driver") == hop["driver"], \
        "the buffer belongs to the hop from %s: %s" % (hop["driver"], edit.get("hop"))


def check_edit_list(view, report):
    failure = check_preconditions(view.result.edits, view.before)
    report("preconditions: %s" % ("all hold" if failure is None else describe_failure(failure)))
    assert failure is None, describe_failure(failure)
    for index, edit in enumerate(view.edits):
        assert isinstance(edit.get("reason"), str) and edit["reason"].strip(), "edit %d has no reason" % index
    for target in view.spec.chains:
        stages, _ = view.traced[target.name]
        elements = [name for kind, name in stages if kind == "element"]
        assert abs(len(elements) - target.length) <= 1


# blocks
def tail_block(port_buffer_x=120.0, last_functional=True):
    """One stock chain of four elements, its scan-out port buffer far to the right"""
    block = Block()
    names = []
    for index, x_um in enumerate((5.0, 10.0, 15.0, 20.0)):
        last = index == 3
        names.append(block.element("u_tail_%d" % index, x_um, 50.0,
                                   functional=last_functional or not last))
    block.stock_chain(0, names, (2.0, 50.0), (port_buffer_x, 50.0), (0.0, 50.0), (port_buffer_x + 2.0, 50.0))
    return block


def pair_block(far_x=110.0, far_tree="a", dont_touch=False):
    """One unstitched chain of two elements on the x axis, a port beside each"""
    block = Block()
    block.element("u_near", 10.0, 50.0, dont_touch=dont_touch)
    block.element("u_far", far_x, 50.0, tree=far_tree)
    block.chain(0, 2, (5.0, 50.0), (far_x + 5.0, 50.0))
    return block


def crossed_block(tail_functional):
    """Two stock chains across the core; chain1's stock tail u_a0 lies in the west half with chain0's scan-in"""
    block = Block()
    block.element("u_a0", 10.0, 20.0, functional=tail_functional)
    block.element("u_a1", 110.0, 20.0)
    block.element("u_b0", 10.0, 80.0)
    block.element("u_b1", 110.0, 80.0)
    block.stock_chain(0, ["u_b1", "u_a1"], (2.0, 20.0), (120.0, 20.0), (0.0, 20.0), (122.0, 20.0))
    block.stock_chain(1, ["u_b0", "u_a0"], (2.0, 80.0), (120.0, 80.0), (0.0, 80.0), (122.0, 80.0))
    return block


def last_hop(view, chain="chain0"):
    return view.traced[chain][1][-1]


# tests
def test_default_and_table_value(report):
    report("isolate_scan_wire_um defaults to %.1f um, in Settings and from an empty settings file" % DEFAULT_UM)
    assert Settings().isolate_scan_wire_um == DEFAULT_UM
    assert parse_settings({}).isolate_scan_wire_um == DEFAULT_UM
    assert parse_settings(None).isolate_scan_wire_um == DEFAULT_UM


def test_chain_tail_far_from_its_port_buffer_is_isolated(tmp_path, report):
    view = Stitched(tail_block(), remove_stock_chains=True)
    buffered = check_isolation(view, report)
    stages, hops = view.traced["chain0"]
    tail = [name for kind, name in stages if kind == "element"][-1]
    report("chain0 ends on %s, last hop %s" % (tail, last_hop(view)))
    assert [hop["driver"] for hop in buffered] == [tail]
    assert tail == "u_tail_3", "the element nearest the port buffer should end the chain"
    assert last_hop(view)["cells"] == [PREFIX + tail, "port_out0"]
    assert last_hop(view)["load"] == ("port", "scan_out[0]")
    assert 95.0 < view.length(buffered[0]) < 105.0
    check_edit_list(view, report)

    # the buffer is no element of the SCANDEF
    path = tmp_path / "scan.def"
    write_scandef(view.result.scandef(), str(path))
    _, pieces = scanview.read_scandef(str(path))
    listed = [member for piece in scanview.chain_pieces(pieces, "chain0") for member in scanview.piece_members(piece)]
    report("SCANDEF chain0 %s" % listed)
    assert listed == [name for kind, name in stages if kind == "element"]


def test_chain_tail_without_functional_load_is_not_isolated(report):
    view = Stitched(tail_block(last_functional=False), remove_stock_chains=True)
    check_isolation(view, report)
    report("last hop %s" % last_hop(view))
    assert last_hop(view)["driver"] == ("element", "u_tail_3")
    assert view.functional_loads("u_tail_3") == []
    assert last_hop(view)["cells"] == ["port_out0"]
    assert view.isolators() == {}
    check_edit_list(view, report)


def test_short_wire_to_the_port_buffer_is_not_isolated(report):
    view = Stitched(tail_block(port_buffer_x=40.0), remove_stock_chains=True)
    check_isolation(view, report)
    report("last hop %s, %.1f um" % (last_hop(view), view.length(view.hops()[-1])))
    assert view.length(view.hops()[-1]) < DEFAULT_UM - MEASURE_TOLERANCE_UM
    assert last_hop(view)["cells"] == ["port_out0"]
    assert view.isolators() == {}
    check_edit_list(view, report)


def test_long_wire_straight_to_the_port_is_isolated(report):
    block = Block()
    for index, x_um in enumerate((5.0, 10.0, 15.0)):
        block.element("u_row_%d" % index, x_um, 50.0)
    block.chain(0, 3, (0.0, 50.0), (120.0, 50.0))
    view = Stitched(block)
    buffered = check_isolation(view, report)
    assert [hop["first"] for hop in buffered] == [("port", "scan_out[0]")]
    assert last_hop(view)["cells"] == [PREFIX + buffered[0]["driver"]]
    check_edit_list(view, report)


def test_long_si_hop_between_elements_is_isolated(report):
    view = Stitched(pair_block())
    buffered = check_isolation(view, report)
    stages, hops = view.traced["chain0"]
    report("chain0 %s" % hops)
    assert [name for _, name in stages] == ["u_near", "u_far"]
    assert [hop["driver"] for hop in buffered] == ["u_near"]
    assert hops[1]["load"] == ("element", "u_far") and hops[1]["cells"] == [PREFIX + "u_near"]
    check_edit_list(view, report)


@pytest.mark.parametrize("far_x, isolated", [(60.0, False), (90.0, True)])
def test_hop_into_a_lockup_latch_is_measured_to_the_latch(far_x, isolated, report):
    # The latch sits at the midpoint, 25 or 40 um from its driver, while the
    # next element is 50 or 80 um away, so only a measure to the latch gives
    # no buffer on the shorter hop.
    view = Stitched(pair_block(far_x=far_x, far_tree="b"))
    stages, hops = view.traced["chain0"]
    report("chain0 %s" % stages)
    latches = [name for kind, name in stages if kind == "latch"]
    assert len(latches) == 1, "the two trees need one lockup latch"
    into = [hop for hop in view.hops() if hop["first"][0] == "latch"]
    assert len(into) == 1
    latch_um = view.length(into[0])
    other = "u_far" if into[0]["driver"] == "u_near" else "u_near"
    element_um = manhattan(view.where(into[0]["driver"]), view.where(other))
    report("%s -> latch %s: %.1f um, to the next element %.1f um" % (into[0]["driver"], latches[0], latch_um,
                                                                    element_um))
    assert element_um > DEFAULT_UM + MEASURE_TOLERANCE_UM
    buffered = check_isolation(view, report)
    assert bool([hop for hop in buffered if hop["first"][0] == "latch"]) == isolated
    check_edit_list(view, report)


def test_buffer_takes_a_free_site_beside_the_element_on_a_legal_placement(report):
    block = tail_block()
    placement = block.placement()
    view = Stitched(block, remove_stock_chains=True, placement=placement)
    edit = view.isolators().get(PREFIX + "u_tail_3")
    assert edit is not None, "the tail needs its isolating buffer: %s" % sorted(view.added())
    element = view.where("u_tail_3")
    distance = manhattan((edit["x_um"], edit["y_um"]), element)
    report("%s at (%.3f, %.3f), %.2f um from u_tail_3, site search %.1f um"
           % (edit["inst"], edit["x_um"], edit["y_um"], distance, view.settings.site_search_um))
    assert distance <= view.settings.site_search_um

    # on the site grid, in a row, clear of every placed cell
    width = 3 * SITE
    origin = edit["x_um"] * DBU - width / 2.0
    bottom = edit["y_um"] * DBU - ROW / 2.0
    assert abs(origin / SITE - round(origin / SITE)) < 1e-3, "off the site grid"
    assert abs(bottom / ROW - round(bottom / ROW)) < 1e-3, "off the rows"
    cell = [origin, bottom, origin + width, bottom + ROW]
    for name, other in placement["boxes"].items():
        clear = cell[2] <= other[0] or other[2] <= cell[0] or cell[3] <= other[1] or other[3] <= cell[1]
        assert clear, "%s overlaps %s" % (edit["inst"], name)
    check_isolation(view, report)
    check_edit_list(view, report)


def test_dont_touch_driver_is_not_isolated(report):
    view = Stitched(pair_block(dont_touch=True))
    check_isolation(view, report)
    hop = next(hop for hop in view.hops() if hop["driver"] == "u_near")
    report("dont-touch u_near -> %s, %.1f um, cells %s" % (hop["first"], view.length(hop), hop["cells"]))
    assert view.length(hop) > DEFAULT_UM + MEASURE_TOLERANCE_UM
    assert PREFIX + "u_near" not in view.added()
    assert not any(name.startswith(PREFIX) for name in view.added()), sorted(view.added())
    check_edit_list(view, report)


def test_larger_setting_removes_the_buffer(report):
    settings = parse_settings({"isolate_scan_wire_um": 150})
    report("isolate_scan_wire_um 150 read as %r" % settings.isolate_scan_wire_um)
    assert settings.isolate_scan_wire_um == 150.0
    view = Stitched(tail_block(), settings=settings, remove_stock_chains=True)
    check_isolation(view, report)
    assert view.isolators() == {}
    assert last_hop(view)["cells"] == ["port_out0"]
    check_edit_list(view, report)


def test_setting_from_a_settings_file(tmp_path, report):
    path = tmp_path / "settings.yaml"
    path.write_text(yaml.safe_dump({"isolate_scan_wire_um": 120.5}))
    settings = load_settings(str(path))
    report("settings file gives %r" % settings.isolate_scan_wire_um)
    assert settings.isolate_scan_wire_um == 120.5
    view = Stitched(pair_block(), settings=settings)
    check_isolation(view, report)
    assert view.isolators() == {}


def test_setting_of_zero_isolates_every_hop_with_functional_loads(report):
    settings = parse_settings({"isolate_scan_wire_um": 0})
    view = Stitched(tail_block(), settings=settings, remove_stock_chains=True)
    buffered = check_isolation(view, report)
    report("isolated with 0 um: %s" % sorted(hop["driver"] for hop in buffered))
    assert sorted(hop["driver"] for hop in buffered) == ["u_tail_%d" % index for index in range(4)]
    check_edit_list(view, report)


@pytest.mark.parametrize("value", [-1, -0.5, "30", "", True, False, None, [30], {"um": 30}])
def test_invalid_setting_is_refused(value, report):
    report("isolate_scan_wire_um: %r" % (value,))
    with pytest.raises(ScanError, match="isolate_scan_wire_um"):
        parse_settings({"isolate_scan_wire_um": value})


def test_escaped_element_name(report):
    # The text gives the name as the prefix followed by the element's name. A
    # flat name holds backslash escapes, so the partition-name cleaning is also
    # accepted here.
    name = "u_pix\\/tap_reg\\[3\\]"
    block = Block()
    block.element(name, 10.0, 50.0)
    block.element("u_far", 110.0, 50.0)
    block.chain(0, 2, (5.0, 50.0), (115.0, 50.0))
    view = Stitched(block)
    found = sorted(view.isolators())
    cleaned = PREFIX + re.sub(r"[/\[\]();#]", "_", name.replace("\\", ""))
    report("isolating buffers %s; verbatim %s, cleaned %s" % (found, PREFIX + name, cleaned))
    assert found in ([PREFIX + name], [cleaned])
    hop = next(hop for hop in view.traced["chain0"][1] if hop["driver"] == ("element", name))
    assert hop["cells"] == found
    check_edit_list(view, report)


def check_old_tail_hop(view, report):
    """The stock tail u_a0 of chain1 now drives a long hop of chain0, with chain1's port buffer still on QN"""
    qn = view.data["instances"]["u_a0"]["pins"]["QN"]
    before = scanview.Netlist(view.data)
    report("before the stitch %s carries %s" % (qn, before.loads.get(qn, [])))
    assert ("port_out1", "A") in before.loads.get(qn, [])
    hop = next(hop for hop in view.hops() if hop["driver"] == "u_a0")
    report("after: %s -> %s %s, %.1f um, cells %s" % (hop["chain"], hop["first"][0], hop["first"][1],
                                                     view.length(hop), hop["cells"]))
    assert hop["chain"] == "chain0" and hop["first"] != ("port buffer", "port_out1")
    assert view.length(hop) > DEFAULT_UM + MEASURE_TOLERANCE_UM
    return hop


def test_old_tail_with_another_chains_port_buffer_is_not_isolated(report):
    view = Stitched(crossed_block(tail_functional=False), remove_stock_chains=True)
    hop = check_old_tail_hop(view, report)
    assert view.functional_loads("u_a0") == []
    assert [cell for cell in hop["cells"] if cell.startswith(PREFIX)] == []
    assert PREFIX + "u_a0" not in view.added()
    check_isolation(view, report)
    check_edit_list(view, report)


def test_old_tail_with_a_functional_load_is_isolated(report):
    view = Stitched(crossed_block(tail_functional=True), remove_stock_chains=True)
    hop = check_old_tail_hop(view, report)
    assert view.functional_loads("u_a0") == [("u_a0_use", "A")]
    assert hop["cells"][:1] == [PREFIX + "u_a0"]
    buffered = check_isolation(view, report)
    assert "u_a0" in [hop["driver"] for hop in buffered]
    check_edit_list(view, report)


def test_isolation_check_flags_a_buffer_on_the_old_tail(report):
    # show that check_isolation fails on an isolating buffer where the tail has no functional load
    view = Stitched(crossed_block(tail_functional=True), remove_stock_chains=True)
    view.data["instances"].pop("u_a0_use")
    with pytest.raises(AssertionError, match="u_a0 must not be isolated here"):
        check_isolation(view, report)
    report("a buffer on a tail whose QN carries only a port buffer is caught")
