"""Unfixed hop report"""

import json

REASONS = ("fixed_segment", "dont_touch", "skew_beyond_setup", "port_boundary", "after_final_eco",
           "functional_guard", "electrical")
FIELDS = ("chain", "piece", "driver", "load", "corner", "slack_ps", "reason", "detail")


def record(chain, piece, driver, load, corner, slack_ps, reason, detail):
    if reason not in REASONS:
        raise ValueError("unknown unfixed reason %r" % reason)
    return {
        "chain": chain,
        "piece": piece,
        "driver": driver,
        "load": load,
        "corner": corner,
        "slack_ps": round(slack_ps, 2),
        "reason": reason,
        "detail": detail,
    }


def write_json(records, path):
    with open(path, "w") as stream:
        json.dump(records, stream, indent=1)
        stream.write("\n")


def write_text(records, path, design, margin_ps):
    lines = ["Unfixed scan hops of %s" % design, ""]
    if not records:
        lines.append("Every hop is predicted to keep the hold margin of %.1f ps at both corners." % margin_ps)
    else:
        lines.append("%d hops are predicted below the hold margin of %.1f ps." % (len(records), margin_ps))
        lines.append("")
        widths = [max(len(str(r[key])) for r in records + [dict(zip(FIELDS, FIELDS))]) for key in FIELDS[:7]]
        header = "  ".join(name.ljust(width) for name, width in zip(FIELDS[:7], widths))
        lines += [header, "-" * len(header)]
        for entry in records:
            lines.append("  ".join(str(entry[key]).ljust(width) for key, width in zip(FIELDS[:7], widths)))
        lines += ["", "Details", ""]
        for entry in records:
            lines.append("%s -> %s: %s" % (entry["driver"], entry["load"], entry["detail"]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
