"""ECO and close rules, without OpenROAD"""

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import eco, rounds  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402
from miskolc_scan.settings import load_settings  # noqa: E402

ROUTE_LOG = """[INFO DRT-0194] Start detailed routing.
[ERROR DRT-1231] Pin u_core/u_b_q3/SI does not have access point
[ERROR DRT-1231] Pin u_core/u_b_q3/SI does not have access point
[ERROR DRT-1231] Pin scan_out[1] does not have access point
"""


# fill cells

def test_fill_masters_take_every_flavor_in_the_libraries():
    present = {"FILLERxp5_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "DECAPx1_ASAP7_75t_R",
               "FILLERxp5_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"}
    print("libraries hold", sorted(present))
    fills = eco.fill_masters(present.__contains__)
    assert fills == ["FILLERxp5_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "DECAPx1_ASAP7_75t_R",
                     "FILLERxp5_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"]


def test_a_flavor_without_fill_is_named():
    fills = ["FILLERxp5_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_L"]
    masters = {"SDFHx1_ASAP7_75t_R", "HB1xp67_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL", "fakeram7_256x32"}
    print("masters", sorted(masters))
    assert eco.flavors_without_fill(masters, fills) == ["SLVT"]
    assert eco.flavors_without_fill(masters - {"BUFx2_ASAP7_75t_SL"}, fills) == []


# detailed routing retries

def test_pins_without_access_are_read_from_the_router_messages():
    assert eco.pins_without_access(ROUTE_LOG) == ["u_core/u_b_q3/SI", "scan_out[1]"]
    assert eco.pins_without_access("[INFO DRT-0198] Complete detail routing.") == []


# settings of close

def test_the_repair_loop_key_is_refused(tmp_path):
    # one local repair ECO runs, so close has no loop limit any more
    path = tmp_path / "settings.yaml"
    path.write_text("max_repair_loops: 1\nhold_margin_ps: 7\n")
    with pytest.raises(ScanError) as error:
        load_settings(str(path))
    print(error.value)
    assert "unknown key 'max_repair_loops'" in str(error.value)


@pytest.mark.parametrize("text", ["guard_trial_ff: 0\n", "guard_trial_ff: -1.5\n", "guard_trial_ff: yes\n",
                                  "guard_slope_factor: 4.0\n"])
def test_bad_guard_settings_are_refused(tmp_path, text):
    path = tmp_path / "settings.yaml"
    path.write_text(text)
    with pytest.raises(ScanError) as error:
        load_settings(str(path))
    print(error.value)


# misses

def hop(driver, load, hold_slow, hold_fast, setup_slow=900.0):
    return {"chain": "chain0", "piece": "chain0_p0", "driver": driver, "load": load, "cells": [],
            "timing": {"slow": {"hold_slack": [hold_slow, None], "setup_slack": [setup_slow, setup_slow + 5]},
                       "fast": {"hold_slack": [hold_fast, hold_fast + 3], "setup_slack": [950.0, 960.0]}}}


def test_a_hop_misses_below_zero_at_either_corner():
    snapshot = {"hops": [hop("a", "b", 12.0, 3.0), hop("b", "c", 40.0, -0.4), hop("c", "d", -2.0, 8.0)]}
    found = [(item["driver"], item["load"]) for item in rounds.misses(snapshot)]
    assert found == [("b", "c"), ("c", "d")]
    holds, setups = rounds.hop_slacks(snapshot["hops"][1])
    assert holds == {"slow": 40.0, "fast": -0.4} and setups == {"slow": 900.0, "fast": 950.0}
    assert rounds.worst_corner(holds) == ("fast", -0.4)
