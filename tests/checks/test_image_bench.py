# Image pipeline drop bench against planted faults

import os
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
RTL = REPO / "blocks" / "image_pipeline" / "rtl"

# a fault of the drop's own logic, and the run that must catch it
FAULTS = {
    # the local capture enable also rises after a write
    "capture": ("line_window.sv", "read_capture <= ram_ce && !ram_we;", "read_capture <= ram_ce;", "workload"),
    # SCRATCH keeps its value through a bus reset
    "scratch": ("bus_registers.sv", "scratch <= '0;", "scratch <= scratch;", "scratch"),
}


@pytest.mark.parametrize("run", sorted(FAULTS))
def test_the_drop_bench_fails_on_a_planted_fault(tmp_path, run):
    # The drop's bench runs in Icarus alone, with the faulty copy of the RTL.
    name, line, fault, caught = FAULTS[run]
    rtl = tmp_path / "rtl"
    shutil.copytree(RTL, rtl)
    source = rtl / name
    text = source.read_text()
    assert text.count(line) == 1, "%s no longer holds %r" % (name, line)
    source.write_text(text.replace(line, fault))

    env = dict(os.environ, SIMULATORS="icarus", BENCH_RTL=str(rtl), BENCH_OUT=str(tmp_path / "out"),
               BENCH_CONFIGURATIONS="image_pipeline_drop:design_drop")
    print("running the drop bench with %s changed to %r" % (name, fault))
    result = subprocess.run([str(REPO / "blocks" / "image_pipeline" / "tb" / "run.sh")],
                            env=env, capture_output=True, text=True, timeout=900)
    print(result.stdout)
    lines = [entry for entry in result.stdout.splitlines() if "+test=%s" % caught in entry]
    assert result.returncode == 1
    assert "image pipeline bench runs FAILED" in result.stdout
    assert lines and "BENCH PASS" not in lines[0], lines
    others = [entry for entry in result.stdout.splitlines() if "+test=" in entry and entry not in lines]
    print("%d other runs, %d of them passing" % (len(others), sum("BENCH PASS" in entry for entry in others)))
