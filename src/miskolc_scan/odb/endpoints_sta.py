"""Endpoint slacks of one mode and corner"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from miskolc_scan.odb.common import progress, run_main  # noqa: E402
from miskolc_scan.odb.snapshot_sta import Session  # noqa: E402


def _worst(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def main(job):
    session = Session(job)
    session.load()
    report = session.pin_report(job["pins"], "endpoints")
    slacks = {}
    for pin, record in report.items():
        if record is None:
            slacks[pin] = None
            continue
        slacks[pin] = {"setup": _worst(record["setup_slack"]), "hold": _worst(record["hold_slack"])}
    session.mark("read %d endpoint slacks" % len(slacks))
    with open(job["out"], "w") as stream:
        json.dump({"mode": job["mode"], "corner": job["corner"], "slacks": slacks, "steps": session.steps}, stream)
    progress("%s %s: wrote %s" % (job["mode"], job["corner"], job["out"]))


if __name__ == "__main__":
    run_main(main)
