"""Stitch at the branch point"""

import json
import os

import pytest
import yaml

import scanview
from scanview import base, is_buffer, is_latch, scan_edge

SITE_SEARCH_UM = 20.0

pytestmark = pytest.mark.runs("place:stock", "placed_netlist:stock", "branch:stock", "branch_netlist:stock", "sites:place:stock",
                              "sites:branch:stock", "place:stock_full", "branch:stock_full")

EXPECTED_REMOVED = {"u_scan_buf_0", "u_scan_buf_1", "u_scan_buf_2", "u_scan_buf_3"}
PORT_BUFFERS = {"u_si_buf_0": "scan_in[0]", "u_so_buf_0": "scan_out[0]"}


# reading the stock chains
def scan_ports(spec):
    return ({chain["scan_in"] for chain in spec["chains"]}, {chain["scan_out"] for chain in spec["chains"]})


def chain_spec():
    with open(os.path.join(os.path.dirname(__file__), "..", "cases", "spec", "stock_chains.yaml")) as handle:
        return yaml.safe_load(handle)


def through_buffers(netlist, net):
    """Source of a net through buffers only: ('element'|'port'|'none'|'other', name)"""
    for _ in range(50):
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return ("none", None)
        inst, pin = drivers[0]
        if inst is None:
            return ("port", pin)
        master = netlist.master(inst)
        if scan_edge(master):
            return ("element", inst)
        if is_buffer(master):
            net = netlist.net(inst, "A")
            continue
        return ("other", inst)
    return ("other", None)


def stock_parts(netlist, spec):
    """The spec's table applied by hand: SI pins, scan-out ports and buffers to take away"""
    scan_in, scan_out = scan_ports(spec)
    stock_si = []
    for name in netlist.elements():
        net = netlist.net(name, "SI")
        if net is None:
            continue
        kind, source = through_buffers(netlist, net)
        if kind == "element" or (kind == "port" and source in scan_in) or kind == "none":
            stock_si.append(name)
    stock_out = []
    for port in sorted(scan_out):
        net = netlist.ports[port]["net"]
        drivers = netlist.drivers.get(net, [])
        if drivers and drivers[0][0] is not None and scan_edge(netlist.master(drivers[0][0])):
            stock_out.append(port)

    # port buffers: the one buffer on a scan-in net, the buffer that alone drives a scan-out net
    port_buffers, out_buffers = set(), set()
    for port in scan_in:
        loads = netlist.loads.get(netlist.ports[port]["net"], [])
        if len(loads) == 1 and loads[0][0] is not None and is_buffer(netlist.master(loads[0][0])):
            port_buffers.add(loads[0][0])
    for port in scan_out:
        net = netlist.ports[port]["net"]
        drivers = netlist.drivers.get(net, [])
        if drivers and drivers[0][0] is not None and is_buffer(netlist.master(drivers[0][0])) \
                and len(netlist.loads.get(net, [])) == 1:
            port_buffers.add(drivers[0][0])
            out_buffers.add(drivers[0][0])

    # scan-only buffers, grown until no further buffer qualifies
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, inst in netlist.instances.items():
            if name in removed or name in port_buffers or not is_buffer(inst["master"]):
                continue
            loads = netlist.loads.get(netlist.net(name, "Y"), [])

            def scan_only(load):
                inst_name, pin = load
                if inst_name is None:
                    return pin in scan_out
                master = netlist.master(inst_name)
                if scan_edge(master) and pin == "SI":
                    return True
                return inst_name in removed or (inst_name in out_buffers and pin == "A")

            if loads and all(scan_only(load) for load in loads):
                removed.add(name)
                changed = True
    return stock_si, stock_out, port_buffers, removed


# placement rules
def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def site_problems(name, facts):
    """What keeps one instance from sitting on a legal free site"""
    record = facts["instances"][name]
    box = record["box"]
    problems = []
    rows = [row for row in facts["rows"] if abs(row["y_um"] - box[1]) < 1e-6]
    if not rows:
        problems.append("bottom edge %.3f is on no row" % box[1])
    for row in rows:
        steps = (box[0] - row["x_um"]) / row["step_um"]
        if abs(steps - round(steps)) > 1e-3:
            problems.append("x %.3f is off the site grid of %s" % (box[0], row["name"]))
        if box[0] < row["x_um"] - 1e-6 or box[2] > row["x_um"] + row["count"] * row["step_um"] + 1e-6:
            problems.append("outside %s" % row["name"])
        if record["orient"] != row["orient"]:
            problems.append("orientation %s, row %s has %s" % (record["orient"], row["name"], row["orient"]))
    core = facts["core"]
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        problems.append("outside the core")
    for other, item in facts["instances"].items():
        if other != name and item["status"] != "NONE" and overlaps(box, item["box"]):
            problems.append("overlaps %s" % other)
    for blockage in facts["blockages"]:
        if overlaps(box, blockage):
            problems.append("overlaps a hard blockage")
    return problems


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def nearest_free_distance(name, facts, point):
    """Least Manhattan distance from a point to the centre of a free run of sites that fits the cell"""
    box = facts["instances"][name]["box"]
    width, height = box[2] - box[0], box[3] - box[1]
    others = [item["box"] for other, item in facts["instances"].items() if other != name]
    others += facts["blockages"]
    best = None
    for row in facts["rows"]:
        dy = abs(row["y_um"] + height / 2.0 - point[1])
        if best is not None and dy >= best:
            continue
        near = [other for other in others if other[1] < row["y_um"] + height - 1e-6 and other[3] > row["y_um"] + 1e-6]
        for index in range(row["count"]):
            x = row["x_um"] + index * row["step_um"]
            if x + width > row["x_um"] + row["count"] * row["step_um"] + 1e-6:
                break
            distance = abs(x + width / 2.0 - point[0]) + dy
            if best is not None and distance >= best:
                continue
            candidate = [x, row["y_um"], x + width, row["y_um"] + height]
            if not any(overlaps(candidate, other) for other in near):
                best = distance
    return best


@pytest.fixture(scope="module")
def branch(jobs):
    run = jobs.get("branch:stock")
    assert run.code == 0, run.describe()
    with open(run.path("stitch_edits.json")) as handle:
        edits = json.load(handle)["edits"]
    before = scanview.Netlist.load(jobs.get("placed_netlist:stock"))
    after = scanview.Netlist.load(jobs.get("branch_netlist:stock"))
    return {"run": run, "edits": edits, "before": before, "after": after,
            "sites_before": jobs.get("sites:place:stock"), "sites_after": jobs.get("sites:branch:stock")}


def test_branch_stitch_succeeds_and_leaves_its_input_untouched(branch, report):
    run = branch["run"]
    report("stitch --remove-stock-chains --defer-latch-clocks on the placed stock chains: exit %s" % run.code)
    for name in ("stitched.odb", "scan.def", "stitch_edits.json", "stitch_report.txt"):
        assert os.path.exists(run.path(name)), "stitch wrote no %s" % name
    assert run.changed_inputs() == [], "stitch changed its inputs"


def test_stock_connections_are_taken_apart_before_the_new_chains(branch, report):
    stock_si, stock_out, port_buffers, removed = stock_parts(branch["before"], chain_spec())
    report("stock SI pins %d, scan-out ports driven by an element %s, port buffers %s"
           % (len(stock_si), stock_out, sorted(port_buffers)))
    assert len(stock_si) == 19 and stock_out == ["scan_out[1]"]
    assert port_buffers == set(PORT_BUFFERS)

    # find each take-down edit
    edits = branch["edits"]
    first_hop = next(index for index, edit in enumerate(edits) if "hop" in edit)
    taken = {}
    for index, edit in enumerate(edits):
        if edit["op"] == "connect" and edit["pin"] == "SI" and edit["to_net"] is None:
            taken.setdefault(edit["inst"], index)
        if edit["op"] == "connect_port" and edit["to_net"] is None:
            taken.setdefault(edit["port"], index)
    for name in stock_si + stock_out:
        report("%s disconnected by edit %s; the first hop edit is %d" % (name, taken.get(name), first_hop))
        assert name in taken, "stock connection of %s is not taken apart" % name
        assert taken[name] < first_hop, "%s is taken apart after the new chains begin" % name
    assert "scan_out[0]" not in taken, "scan_out[0] keeps its own buffer and must stay on it"


def test_scan_only_buffers_are_removed_and_no_other(branch, report):
    _, _, _, expected = stock_parts(branch["before"], chain_spec())
    assert expected == EXPECTED_REMOVED, "the case no longer holds the buffers it was written for"
    removed = {edit["inst"] for edit in branch["edits"] if edit["op"] == "remove_cell"}
    report("buffers removed %s, expected %s" % (sorted(removed), sorted(expected)))
    assert removed == expected
    edits = branch["edits"]
    first_hop = next(index for index, edit in enumerate(edits) if "hop" in edit)
    for index, edit in enumerate(edits):
        if edit["op"] == "remove_cell":
            assert index < first_hop, "buffer %s is removed after the new chains begin" % edit["inst"]
    after = branch["after"]
    for name in expected:
        assert name not in after.instances, "%s is still in the stitched database" % name
    for name in ("u_si_buf_0", "u_so_buf_0", "u_shared_buf", "u_dout"):
        assert name in after.instances, "%s must be kept" % name
    report("u_shared_buf keeps its functional loads: %s" % after.loads.get(after.net("u_shared_buf", "Y")))
    loads = {(inst, pin) for inst, pin in after.loads.get(after.net("u_shared_buf", "Y"), [])}
    assert ("u_bus_q_2", "D") in loads and ("u_flag", "A") in loads


def test_new_chains_start_and_end_on_the_port_buffers(branch, report):
    after = branch["after"]
    spec = chain_spec()
    _, pieces = scanview.read_scandef(branch["run"].path("scan.def"))
    for target in spec["chains"]:
        stages, hops = after.trace_chain(target["scan_in"], target["scan_out"])
        elements = [name for kind, name in stages if kind == "element"]
        report("%s: %d elements, first hop cells %s, last hop cells %s"
               % (target["name"], len(elements), hops[0]["cells"], hops[-1]["cells"]))
        assert abs(len(elements) - target["length"]) <= 1
        if target["scan_in"] == "scan_in[0]":
            assert hops[0]["cells"] == ["u_si_buf_0"]
        if target["scan_out"] == "scan_out[0]":
            assert hops[-1]["cells"] == ["u_so_buf_0"]
        for hop in hops:
            assert not set(hop["cells"]) & EXPECTED_REMOVED
        listed = []
        chain_pieces = scanview.chain_pieces(pieces, target["name"])
        listed = scanview.piece_members(chain_pieces[0])
        for after_piece in chain_pieces[1:]:
            if after_piece["start"][0] == "pin" and after_piece["start"][2] == "QN":
                listed.append(after_piece["start"][1])
            listed.extend(scanview.piece_members(after_piece))
        assert listed == elements, "SCANDEF order %s" % listed


def test_no_existing_cell_moves_or_changes_master(branch, report):
    before = branch["sites_before"]["instances"]
    after = branch["sites_after"]["instances"]
    kept = [name for name in before if name not in EXPECTED_REMOVED]
    report("%d cells of the placed database must keep master, origin, orientation and status" % len(kept))
    for name in kept:
        assert name in after, "%s is gone" % name
        for field in ("master", "x_um", "y_um", "orient", "status"):
            assert after[name][field] == before[name][field], \
                "%s %s %s -> %s" % (name, field, before[name][field], after[name][field])


def test_every_added_cell_sits_on_a_legal_free_site(branch, report):
    facts = branch["sites_after"]
    added = [name for name in facts["instances"] if name not in branch["sites_before"]["instances"]]
    report("added cells %s; check_placement %s" % (added, facts["check_placement"]))
    assert added, "the branch stitch added no cell"
    assert facts["check_placement"]["passed"], facts["check_placement"]["message"]
    after = branch["after"]
    for name in added:
        problems = site_problems(name, facts)
        report("%s (%s) at %s: %s" % (name, facts["instances"][name]["master"], facts["instances"][name]["box"],
                                      problems or "legal"))
        assert problems == []
        if not is_latch(facts["instances"][name]["master"]):
            continue

        # a latch is asked for at the midpoint of its hop
        driver = next(inst for inst, pin in after.drivers.get(after.net(name, "D"), []))
        load = next(inst for inst, pin in after.loads.get(after.net(name, "Q"), []) if inst is not None)
        ends = [centre(facts["instances"][end]["box"]) for end in (driver, load)]
        middle = ((ends[0][0] + ends[1][0]) / 2.0, (ends[0][1] + ends[1][1]) / 2.0)
        placed = centre(facts["instances"][name]["box"])
        distance = abs(placed[0] - middle[0]) + abs(placed[1] - middle[1])
        nearest = nearest_free_distance(name, facts, middle)
        report("%s between %s and %s: %.3f um from the hop midpoint, nearest free site %.3f um"
               % (name, driver, load, distance, nearest))
        assert distance <= SITE_SEARCH_UM
        # pins, not cell centres, set the requested point, so allow a cell width
        assert distance <= nearest + 1.5


def test_lockup_latch_clocks_are_left_open_and_recorded(branch, report):
    after = branch["after"]
    facts = branch["sites_after"]["instances"]
    latches = [name for name in after.instances if is_latch(after.master(name))]
    deferred = {edit["inst"]: edit for edit in branch["edits"] if edit["op"] == "defer_clock"}
    report("lockup latches %s, defer_clock edits %s" % (latches, sorted(deferred)))
    assert latches, "the case must need a lockup latch"
    assert sorted(deferred) == sorted(latches)
    for name in latches:
        launch = next(inst for inst, pin in after.drivers.get(after.net(name, "D"), []))
        edit = deferred[name]
        report("%s: CLK %s, defer_clock launch %s, property %s, traced launch %s"
               % (name, after.net(name, "CLK"), edit["launch"], facts[name]["lockup_clock"], launch))
        assert after.net(name, "CLK") is None, "%s has its clock connected" % name
        assert edit["pin"] == "CLK" and edit["launch"] == launch
        assert facts[name]["lockup_clock"] == launch
        expected = {"SDFH": "DLLx1", "SDFL": "DHLx1"}[base(after.master(launch))[:4]]
        assert base(after.master(name)) == expected


def test_no_free_site_is_refused_and_nothing_is_written(jobs, report):
    run = jobs.get("branch:stock_full")
    report("stitch on the filled placement: exit %s, messages %s" % (run.code, run.error_lines()))
    assert run.code not in (0, "timeout"), run.describe()
    errors = [line for line in run.error_lines() if "no free site for" in line]
    assert errors, run.describe()
    assert "the database is left as it was" in errors[0]
    assert "within 20" in errors[0]
    assert run.databases() == [], "output databases written: %s" % run.databases()
    assert run.changed_inputs() == []
    with open(run.path("stitch_report.txt")) as handle:
        text = handle.read()
    assert "no free site for" in text, "stitch_report.txt does not hold the refusal"


def test_site_check_flags_an_illegal_cell(report):
    facts = {"rows": [{"name": "ROW_0", "x_um": 2.0, "y_um": 2.0, "step_um": 0.054, "count": 100, "orient": "R0"}],
             "core": [2.0, 2.0, 7.4, 2.27], "blockages": [],
             "instances": {"a": {"box": [2.054, 2.0, 2.864, 2.27], "orient": "R0", "status": "PLACED"},
                           "b": {"box": [2.5, 2.0, 3.0, 2.27], "orient": "R0", "status": "PLACED"},
                           "c": {"box": [5.02, 2.0, 5.5, 2.27], "orient": "MX", "status": "PLACED"}}}
    problems = {name: site_problems(name, facts) for name in facts["instances"]}
    report("site check on a made-up row: %s" % problems)
    assert any("overlaps b" in problem for problem in problems["a"])
    assert any("off the site grid" in problem for problem in problems["c"])
    assert any("orientation" in problem for problem in problems["c"])
    assert nearest_free_distance("c", facts, (6.0, 2.135)) is not None
