"""Nets retried after DRT-1231, on a small macro block built from the kit's LEF"""

import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "eco_retry_nets_test")
HELPER = os.path.join(ROOT, "tests", "eco", "retry_nets_case.py")
LEF_NAMES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef")
CLOCKS = ["mem_clk"]
SUPPLY = ("VDD", "VSS")
SPECIAL = "mem_ce_tie"

# name: (pins, clocks), with None for a call without clocks
CASES = {
    "macro_pin": (["mem/rd_out[0]"], None),
    "macro_pin_clocks": (["mem/rd_out[0]"], CLOCKS),
    "two_macro_pins": (["mem/addr_in[1]", "mem/rd_out[0]"], CLOCKS),
    "two_macro_pins_no_clocks": (["mem/addr_in[1]", "mem/rd_out[0]"], []),
    "cell_input": (["u_load/A"], None),
    "cell_output": (["u_drive/Y"], CLOCKS),
    "cell_own_net": (["u_load/Y"], None),
    "cell_clock_input": (["u_clock_buf/A"], CLOCKS),
    "port": (["addr_in_1"], None),
    "mix": (["u_load/Y", "mem/we_in", "drive_in", "mem/ce_in", "u_drive/Y"], CLOCKS),
    "mix_no_clocks": (["u_load/Y", "mem/we_in", "drive_in", "mem/ce_in", "u_drive/Y"], None),
    "special_macro_pin": (["mem/ce_in"], CLOCKS),
    "unconnected_macro_pin": (["mem/wd_in[5]"], CLOCKS),
    "named_clock_pin": (["mem/clk"], CLOCKS),
}


def say(message):
    print("[retry nets] %s" % message, flush=True)


@pytest.fixture(scope="module")
def outcome():
    # check the tools and the kit
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    lef_files = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in LEF_NAMES]
    missing = [path for path in lef_files if not os.path.isfile(path)]
    if missing:
        pytest.fail("LEF files missing: %s" % " ".join(missing))

    # build the block and ask for every case in one session
    os.makedirs(WORK, exist_ok=True)
    out = os.path.join(WORK, "retry_nets.json")
    if os.path.exists(out):
        os.remove(out)
    cases = []
    for name, (pins, clocks) in CASES.items():
        case = {"name": name, "pins": pins}
        if clocks is not None:
            case["clocks"] = clocks
        cases.append(case)
    job = os.path.join(WORK, "job.json")
    with open(job, "w") as stream:
        json.dump({"lef": lef_files, "cases": cases, "out": out}, stream, indent=1)
    command = ["openroad", "-python", "-no_splash", "-exit", HELPER, job]
    say("running %s" % " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    for line in result.stdout.splitlines():
        if line.startswith("retry-nets:"):
            say(line[len("retry-nets:"):].strip())
    assert result.returncode == 0 and os.path.isfile(out), (
        "the helper failed:\n%s%s" % (result.stdout[-2000:], result.stderr[-2000:]))
    with open(out) as stream:
        return json.load(stream)


def nets(outcome, name):
    found = outcome["results"][name]
    say("%s: %s" % (name, found))
    return found


def test_the_block_holds_what_the_cases_assume(outcome):
    facts = outcome["facts"]
    order = facts["macro_terminals"]
    say("blocks %s, special nets %s, %d of %d macro terminals unconnected"
        % (facts["blocks"], facts["special"], len(facts["unconnected"]), len(order)))
    assert facts["blocks"] == ["mem"]
    assert facts["special"] == [SPECIAL]
    assert facts["net_types"]["VDD"] == "POWER"
    assert facts["net_types"]["VSS"] == "SIGNAL"
    assert facts["macro_nets"] == {"rd_out[0]": "mem_rd0", "addr_in[0]": "mem_addr0", "addr_in[1]": "mem_addr1",
                                   "we_in": "mem_we", "ce_in": SPECIAL, "clk": "mem_clk", "VSS": "VSS",
                                   "VDD": "VDD"}
    assert "wd_in[5]" in facts["unconnected"] and len(facts["unconnected"]) > 60

    # the expected lists below follow the macro's terminal order
    positions = [order.index(name) for name in ("rd_out[0]", "addr_in[0]", "addr_in[1]", "we_in", "clk")]
    assert positions == sorted(positions)


def test_a_macro_pin_gives_every_signal_net_of_the_macro(outcome):
    assert nets(outcome, "macro_pin") == ["mem_rd0", "mem_addr0", "mem_addr1", "mem_we", "mem_clk"]


def test_clock_nets_are_left_out_of_the_other_macro_pins(outcome):
    assert nets(outcome, "macro_pin_clocks") == ["mem_rd0", "mem_addr0", "mem_addr1", "mem_we"]
    assert nets(outcome, "special_macro_pin") == ["mem_rd0", "mem_addr0", "mem_addr1", "mem_we"]
    assert nets(outcome, "unconnected_macro_pin") == ["mem_rd0", "mem_addr0", "mem_addr1", "mem_we"]


def test_two_pins_of_one_macro_give_each_net_once_in_order(outcome):
    assert nets(outcome, "two_macro_pins") == ["mem_addr1", "mem_rd0", "mem_addr0", "mem_we"]
    assert nets(outcome, "two_macro_pins_no_clocks") == ["mem_addr1", "mem_rd0", "mem_addr0", "mem_we", "mem_clk"]


def test_a_standard_cell_pin_gives_its_own_net_only(outcome):
    # A cell pin on a macro net must not pull in the macro's other nets.
    assert nets(outcome, "cell_input") == ["mem_rd0"]
    assert nets(outcome, "cell_output") == ["mem_addr0"]
    assert nets(outcome, "cell_own_net") == ["load_out"]
    assert nets(outcome, "cell_clock_input") == ["clock_root"]
    assert nets(outcome, "port") == ["mem_addr1"]


def test_a_mix_of_pins(outcome):
    assert nets(outcome, "mix") == ["load_out", "mem_we", "drive_in", "mem_addr0", "mem_rd0", "mem_addr1"]
    assert nets(outcome, "mix_no_clocks") == ["load_out", "mem_we", "drive_in", "mem_addr0", "mem_rd0",
                                              "mem_addr1", "mem_clk"]


def test_a_named_clock_pin_keeps_its_own_net(outcome):
    # The router stopped on this pin, so its net is retried even though the ECO holds it.
    assert nets(outcome, "named_clock_pin") == ["mem_clk", "mem_rd0", "mem_addr0", "mem_addr1", "mem_we"]


def test_no_case_gives_a_supply_or_special_net_or_a_name_twice(outcome):
    for name, found in outcome["results"].items():
        assert len(found) == len(set(found)), "%s names a net twice: %s" % (name, found)
        assert not set(found) & set(SUPPLY), "%s gives a supply net: %s" % (name, found)
        assert SPECIAL not in found, "%s gives the special net: %s" % (name, found)
    say("%d cases without a supply net, the special net or a repeated name" % len(outcome["results"]))
