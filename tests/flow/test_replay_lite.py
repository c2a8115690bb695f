"""Replay of the reduced image pipeline's close onto its own placed baseline"""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BLOCK = "image_pipeline_lite"
OUT = os.path.join(ROOT, "build", BLOCK, "replay_check")


def test_replay_of_the_close_changes_only_scan_connections():
    command = [sys.executable, os.path.join(ROOT, "flow", "replay_check.py"), "--block", BLOCK, "--cores", "2"]
    print("running:", " ".join(command), flush=True)
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(process.stdout[-8000:])
    assert process.returncode == 0, "replay_check.py failed"

    with open(os.path.join(OUT, "replay_check.json")) as stream:
        summary = json.load(stream)
    record = summary["record"]
    print("record:", record["elements"], "latches", {key: record["latches"][key] for key in ("kept", "added", "removed")})
    assert summary["problems"] == []
    assert record["elements"]["total"] > 0 and record["elements"]["kept_in_place"] == record["elements"]["total"]
    assert record["latches"]["kept"] == record["latches"]["old"] > 0
    assert all(entry["length"] == entry["old_length"] for entry in record["chains"])
    assert "stock_chains" in record and record["stock_chains"]["si_pins"] > 0
    assert summary["trace"].startswith("scanchecks trace: PASS")
