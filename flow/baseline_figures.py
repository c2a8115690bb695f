#!/usr/bin/env python3
"""Baseline figures for a run record."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from compare import Missing, endpoint_figures, endpoint_slacks, field, load  # noqa: E402

CORNERS = ["SS", "TT", "FF"]


def timing_rows(signoff):
    rows = []
    for mode in ["func", "shift"]:
        for check, kind in [("setup", "max"), ("hold", "min")]:
            row = [f"{'functional' if mode == 'func' else 'shift'} {check}"]
            for corner in CORNERS:
                path = signoff / "timing" / mode / corner / "sta.tsv"
                if not path.is_file():
                    raise Missing(f"{path} is missing")
                figures = endpoint_figures(endpoint_slacks(path, kind))
                row.append(f"{figures['wns_ps']:+.1f} / {figures['tns_ps'] / 1000.0:.2f} / {figures['violating']}")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the baseline")
    parser.add_argument("--checks", help="scan checks folder of the baseline, for the hold-cell counts")
    args = parser.parse_args()
    signoff = Path(args.signoff)
    try:
        report = load(signoff / "report.json")
        figures = field(report, "figures", "sign-off's report.json")
        print("| figure | " + " | ".join(CORNERS) + " |")
        print("|---|" + "---|" * len(CORNERS))
        for row in timing_rows(signoff):
            print("| " + " | ".join(row) + " |")
        print()
        print("WNS in ps / TNS in ns / violating endpoints")
        print()
        print("| figure | value |")
        print("|---|---|")
        for key, label, scale in [("placed_cells", "placed standard cells", 1), ("cell_area_um2", "standard cell area (um2)", 1),
                                  ("wire_length_um", "total wirelength (um)", 1), ("drc_violations", "DRC violations", 1),
                                  ("port_skew_ns", "port skew (ps)", 1000), ("clock_skew_ns", "clock skew (ps)", 1000)]:
            value = field(figures, key, "sign-off's figures") * scale
            print(f"| {label} | {value:,.1f} |" if isinstance(value, float) else f"| {label} | {value:,} |")
        if args.checks:
            count = load(Path(args.checks) / "count.json")
            print(f"| scan checks' count, every added scan-only cell | {field(count, 'total', 'count.json')} |")
            second = field(count, "second_count", "count.json")
            print(f"| scan checks' second count | {field(second, 'total', 'count.json')} |")
    except Missing as error:
        print(f"[figures] error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
