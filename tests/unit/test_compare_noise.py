"""Noise runs that ended with router violations"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from test_compare import SLACKS, expect, expect_unjudged, inputs, run_compare, set_slack  # noqa: E402

LATE = SLACKS["setup_slack_func_SS_ns"] - 0.0025


def test_a_rerun_with_router_violations_gives_no_allowance(tmp_path):
    files = inputs()
    # base-eco0 alone reads 0.003 ns more functional setup at SS than the baseline
    files["base-eco0/noise.json"] = {"router_violations": 81}
    set_slack(files, "tool-final", "setup_slack_func_SS_ns", LATE)
    result, out = run_compare(tmp_path, files, noise_runs="base-eco0")
    print(result.stdout)
    assert "base-eco0 ended with 81 router violations, so it is not a noise sample" in result.stdout
    assert "noise from base\n" in result.stdout + "\n"
    assert "no rerun is a noise sample" in result.stdout
    assert result.returncode == 1


def test_the_same_rerun_without_violations_gives_its_allowance(tmp_path):
    files = inputs()
    set_slack(files, "tool-final", "setup_slack_func_SS_ns", LATE)
    result, out = run_compare(tmp_path, files, noise_runs="base-eco0")
    assert "noise from base, base-eco0" in result.stdout
    assert "not a noise sample" not in result.stdout
    assert result.returncode == 0


def test_a_clean_rerun_stays_beside_a_refused_one(tmp_path):
    files = inputs()
    files["base-seed1/noise.json"] = {"router_violations": 3}
    result, _ = run_compare(tmp_path, files)
    assert "noise from base, base-seed2, base-eco0" in result.stdout
    expect(tmp_path, files)


def test_a_rerun_without_its_violation_count_is_unjudged(tmp_path):
    files = inputs()
    files["base-eco0/noise.json"] = {"or_seed": 1}
    expect_unjudged(tmp_path, files, noise_runs="base-eco0")
    del files["base-eco0/noise.json"]
    expect_unjudged(tmp_path, files, noise_runs="base-eco0")
