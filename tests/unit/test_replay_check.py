"""The replay check's comparison of two databases and two SCANDEFs"""

import copy
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "flow"))
sys.path.insert(0, str(REPO))
import replay_check  # noqa: E402
from scanchecks import scandef as scandef_reader  # noqa: E402

R = "_ASAP7_75t_R"
SCAN_OUTS = {"scan_out[0]"}


def cell(master, origin, **pins):
    """Dump entry of a cell; a pin given a driver is an input, None an output."""
    return {"master": master + R, "origin": list(origin), "orient": "R0",
            "pins": {pin: {"direction": "OUTPUT" if driver is None else "INPUT", "driver": driver or None}
                     for pin, driver in pins.items()}}


def base_dump():
    """Two flops on one stock chain through a scan-only buffer, and a gate on a functional path."""
    instances = {
        "ff_a": cell("SDFHx1", (0, 0), D="g/Y", SI="PORT scan_in[0]", SE="PORT scan_en", CLK="PORT clk", QN=None),
        "ff_b": cell("SDFHx1", (540, 0), D="ff_a/QN", SI="buf_long/Y", SE="tie_se/L", CLK="PORT clk", QN=None),
        "buf_long": cell("BUFx2", (270, 0), A="ff_a/QN", Y=None),
        "tie_se": cell("TIELOx1", (810, 0), L=None),
        "g": cell("NAND2xp5", (1080, 0), A="ff_b/QN", B="PORT din", Y=None),
    }
    ports = {"scan_in[0]": {"direction": "INPUT", "driver": None}, "scan_en": {"direction": "INPUT", "driver": None},
             "clk": {"direction": "INPUT", "driver": None}, "din": {"direction": "INPUT", "driver": None},
             "scan_out[0]": {"direction": "OUTPUT", "driver": "ff_b/QN"},
             "func_out": {"direction": "OUTPUT", "driver": "g/Y"}}
    return {"design": "case", "instances": instances, "ports": ports}


def replayed_dump():
    """The same block restitched: a latch on the hop, the buffer and tie gone, the order reversed."""
    dump = copy.deepcopy(base_dump())
    cells = dump["instances"]
    del cells["buf_long"]
    del cells["tie_se"]
    cells["chain0_lockup0"] = cell("DLLx1", (300, 270), D="ff_b/QN", CLK="PORT clk", Q=None)
    cells["ff_b_se_buf"] = cell("BUFx2", (600, 270), A="PORT scan_en", Y=None)
    cells["ff_b"]["pins"]["SI"]["driver"] = "PORT scan_in[0]"
    cells["ff_b"]["pins"]["SE"]["driver"] = "ff_b_se_buf/Y"
    cells["ff_a"]["pins"]["SI"]["driver"] = "chain0_lockup0/Q"
    dump["ports"]["scan_out[0]"]["driver"] = "ff_a/QN"
    return dump


EDITS = [{"op": "add_cell", "inst": "chain0_lockup0"}, {"op": "add_cell", "inst": "ff_b_se_buf"},
         {"op": "remove_cell", "inst": "buf_long"}, {"op": "remove_cell", "inst": "tie_se"}]


def findings(base, replayed, edits=EDITS):
    found = replay_check.compare_databases(base, replayed, edits, SCAN_OUTS)
    for kind, items in found.items():
        if items:
            print(kind, items)
    return {kind: items for kind, items in found.items() if items}


def test_scan_connections_alone_pass():
    assert findings(base_dump(), replayed_dump()) == {}


def rewired(dump):
    dump["instances"]["g"]["pins"]["A"]["driver"] = "ff_a/QN"


def moved(dump):
    dump["instances"]["g"]["origin"] = [1134, 0]


def remastered(dump):
    dump["instances"]["g"]["master"] = "NAND2x2" + R


def unexplained(dump):
    dump["instances"]["extra"] = cell("BUFx2", (0, 270), A="ff_a/QN", Y=None)


def port_changed(dump):
    dump["ports"]["func_out"]["driver"] = "ff_a/QN"


def functional_removed(dump):
    del dump["instances"]["g"]


@pytest.mark.parametrize("plant, edits, kind", [
    (rewired, EDITS, "changed_pins"),
    (moved, EDITS, "moved"),
    (remastered, EDITS, "remastered"),
    (unexplained, EDITS, "unexplained_new"),
    (port_changed, EDITS, "changed_ports"),
    (functional_removed, EDITS + [{"op": "remove_cell", "inst": "g"}], "removed_not_scan_only"),
    (functional_removed, EDITS, "missing"),
    (lambda dump: dump["instances"].update(u_new=cell("NAND2xp5", (0, 540), A="ff_a/QN", B="PORT din", Y=None)),
     EDITS + [{"op": "add_cell", "inst": "u_new"}], "new_not_scan_cell"),
])
def test_a_planted_change_is_found(plant, edits, kind):
    replayed = replayed_dump()
    plant(replayed)
    found = findings(base_dump(), replayed, edits)
    assert list(found) == [kind]


def test_a_removed_buffer_with_a_functional_load_is_found():
    base = base_dump()
    base["instances"]["g"]["pins"]["B"]["driver"] = "buf_long/Y"
    replayed = replayed_dump()
    replayed["instances"]["g"]["pins"]["B"]["driver"] = "ff_a/QN"
    found = findings(base, replayed)
    assert "removed_not_scan_only" in found and "which fed g/B" in found["removed_not_scan_only"][0]
    assert "changed_pins" in found


SCANDEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;

SCANCHAINS 3 ;
- chain0_p0
  + PARTITION a_fall MAXBITS 4
  + START PIN scan_in[0]
  + FLOATING
      f1 ( IN SI ) ( OUT QN )
      f2 ( IN SI ) ( OUT QN )
  + STOP j1 SI ;
- chain0_p1
  + PARTITION a_rise MAXBITS 4
  + START j1 QN
  + FLOATING
      r1 ( IN SI ) ( OUT QN )
  + STOP chain0_lockup1 D ;
- chain0_p2
  + PARTITION b_rise MAXBITS 4
  + START chain0_lockup1 Q
  + ORDERED # segment macro
      {second} ( IN SI ) ( OUT QN )
      {third} ( IN SI ) ( OUT QN )
  + STOP PIN scan_out[0] ;
END SCANCHAINS

END DESIGN
"""


def orders(tmp_path, name, second="m1", third="m2"):
    path = tmp_path / name
    path.write_text(SCANDEF.format(second=second, third=third))
    return replay_check.chain_orders(scandef_reader.read(str(path)))


def test_chain_orders_take_junctions_and_leave_latches_out(tmp_path):
    found = orders(tmp_path, "old.def")
    print(found)
    assert found == {"chain0": ["f1", "f2", "j1", "r1", "m1", "m2"]}
    assert replay_check.compare_orders(found, orders(tmp_path, "same.def")) == []


def test_a_changed_order_is_found(tmp_path):
    differences = replay_check.compare_orders(orders(tmp_path, "old.def"), orders(tmp_path, "new.def", "m2", "m1"))
    print(differences)
    assert differences == ["chain chain0 differs from element 4 on (6 elements before, 6 after)"]
    assert replay_check.compare_orders(orders(tmp_path, "old.def"), {}) == ["chain chain0 is in only one SCANDEF"]
