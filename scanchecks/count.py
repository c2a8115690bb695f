# Hold-cell count on scan paths

import json
import os
import re

from . import chainspec, database, kit
from .common import ERROR, PASS, CannotRun, make_out, normalize, progress, verdict

COMMAND = "count"
CATEGORIES = ["buffers", "delay_cells", "inverter_pairs", "odd_inverters", "same_tree_latches"]
ODD_RULE = ("Inverters are paired along each hop, nearest the SI pin first. An inverter left over "
            "on a hop counts as one cell of its own (odd_inverters).")

# Second count: cells recognized by the names that the stock hold repair and
# miskolc-scan give them
STOCK_HOLD_NAME = re.compile(r"^hold\d+$")
TOOL_NAME = re.compile(r"^miskolc_")
SECOND_RULES = ["stock_hold_repair", "tool_cells", "same_tree_latches"]
SECOND_RULE = ("Second count: the cells of the first count named holdN (the stock hold repair), every cell "
               "added after stitching whose name begins with miskolc_ (the tool), scan-only or not, and "
               "every same-tree latch. An inverter pair counts when either inverter has such a name.")


def scan_ends(netlist, net, scan_outs):
    return sorted({tuple(terminal) for terminal, _ in netlist.follow_scan(net)
                   if terminal[0] == "element" or terminal[1] in scan_outs})


def count_cells(final, stitched, scan_outs):
    before = {normalize(name) for name in stitched.instances}
    counted = []
    skipped = []
    inverters = {}

    # added repeaters that only feed scan paths
    for inst in final.of_kind(*kit.REPEATER_KINDS):
        if normalize(inst) in before:
            continue
        output = final.net_of(inst, "Y")
        ends = scan_ends(final, output, scan_outs)
        if not final.scan_only(inst, scan_outs):
            if ends:
                skipped.append({"inst": inst, "master": final.instances[inst],
                                "reason": "added after stitching on a scan path, but not scan-only"})
            continue
        kind = final.kinds[inst]
        if kind == kit.INVERTER:
            depth = min(len(cells) for _, cells in final.follow_scan(output)) if ends else 0
            inverters.setdefault(tuple(map(tuple, ends)), []).append((depth, inst))
            continue
        counted.append({"inst": inst, "master": final.instances[inst],
                        "category": "buffers" if kind == kit.BUFFER else "delay_cells",
                        "cells": 1, "ends": [" ".join(end) for end in ends]})

    # pair inverters on each hop
    for ends, group in sorted(inverters.items()):
        group.sort()
        for index in range(0, len(group) - 1, 2):
            pair = [group[index][1], group[index + 1][1]]
            counted.append({"inst": " ".join(pair), "master": " ".join(final.instances[cell] for cell in pair),
                            "category": "inverter_pairs", "cells": 1, "ends": [" ".join(end) for end in ends]})
        if len(group) % 2:
            cell = group[-1][1]
            counted.append({"inst": cell, "master": final.instances[cell], "category": "odd_inverters",
                            "cells": 1, "ends": [" ".join(end) for end in ends]})

    # latches inside one tree
    for inst in final.of_kind(kit.LATCH_LOW, kit.LATCH_HIGH):
        driver, _ = final.follow_back(final.net_of(inst, "D"))
        ends = scan_ends(final, final.net_of(inst, "Q"), scan_outs)
        elements = [end for end in ends if end[0] == "element"]
        if driver[0] != "element" or len(ends) != 1 or not elements:
            skipped.append({"inst": inst, "master": final.instances[inst],
                            "reason": f"latch between {' '.join(driver)} and "
                                      f"{', '.join(' '.join(end) for end in ends) or 'no scan end'}"})
            continue
        source, _, _ = final.clock_root(final.net_of(driver[1], "CLK"))
        sink, _, _ = final.clock_root(final.net_of(elements[0][1], "CLK"))
        if source is None or sink is None:
            skipped.append({"inst": inst, "master": final.instances[inst],
                            "reason": "a clock of its driver or load cannot be traced"})
        elif source == sink:
            counted.append({"inst": inst, "master": final.instances[inst], "category": "same_tree_latches",
                            "cells": 1, "ends": [f"element {driver[1]}", " ".join(elements[0])],
                            "tree": source})
    return counted, skipped


def second_count(final, stitched, counted):
    before = {normalize(name) for name in stitched.instances}
    chosen = []
    listed = set()

    # cells of the first count by their names
    for item in counted:
        names = [normalize(name) for name in item["inst"].split()]
        listed.update(names)
        if item["category"] == "same_tree_latches":
            rule = "same_tree_latches"
        elif any(STOCK_HOLD_NAME.match(name) for name in names):
            rule = "stock_hold_repair"
        elif any(TOOL_NAME.match(name) for name in names):
            rule = "tool_cells"
        else:
            continue
        chosen.append(dict(item, rule=rule, scan_only=True))

    # tool cells that the first count leaves out
    for inst in sorted(final.instances):
        name = normalize(inst)
        if name in listed or name in before or not TOOL_NAME.match(name):
            continue
        if final.kinds[inst] == kit.PHYSICAL:
            continue
        chosen.append({"inst": inst, "master": final.instances[inst], "category": final.kinds[inst],
                       "cells": 1, "ends": [], "rule": "tool_cells", "scan_only": False})
    rules = {rule: sum(item["cells"] for item in chosen if item["rule"] == rule) for rule in SECOND_RULES}
    return {"total": sum(rules.values()), "rules": rules, "rule": SECOND_RULE, "instances": chosen}


def write_reports(out, result):
    with open(os.path.join(out, "count.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    lines = [f"Hold cells on scan paths of {result['design']}",
             f"final database {result['database']}", f"stitched database {result['stitched']}", "",
             f"{'category':<20} {'cells':>6}"]
    for category in CATEGORIES:
        lines.append(f"{category:<20} {result['categories'][category]:>6}")
    lines += [f"{'total':<20} {result['total']:>6}", "", ODD_RULE, "",
              f"{'instance':<50} {'master':<40} category"]
    for item in result["instances"]:
        lines.append(f"{item['inst']:<50} {item['master']:<40} {item['category']}")
    second = result["second_count"]
    lines += ["", "Second count (stock hold repair, tool cells, same-tree latches)", "",
              f"{'rule':<20} {'cells':>6}"]
    for rule in SECOND_RULES:
        lines.append(f"{rule:<20} {second['rules'][rule]:>6}")
    lines += [f"{'total':<20} {second['total']:>6}", "", SECOND_RULE, "",
              f"{'instance':<50} {'master':<40} rule"]
    for item in second["instances"]:
        only = "" if item["scan_only"] else " (not scan-only)"
        lines.append(f"{item['inst']:<50} {item['master']:<40} {item['rule']}{only}")
    if result["not_counted"]:
        lines += ["", "Not counted:"]
        lines += [f"  {item['inst']} ({item['master']}): {item['reason']}" for item in result["not_counted"]]
    with open(os.path.join(out, "count.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(arguments):
    try:
        out = make_out(arguments.out)
        spec = chainspec.read(arguments.chain_spec)
        final = database.load(arguments.db, out, COMMAND, "final")
        stitched = database.load(arguments.stitched, out, COMMAND, "stitched")
        if normalize(final.design) != normalize(stitched.design):
            raise CannotRun(f"the stitched database holds {stitched.design}, the final one {final.design}")
        if not stitched.of_kind(kit.SCAN_RISE, kit.SCAN_FALL):
            raise CannotRun("the stitched database holds no scan element")
        for chain in spec["chains"]:
            if chain["scan_out"] not in final.ports:
                raise CannotRun(f"scan-out port {chain['scan_out']} is not in the final database")
    except CannotRun as error:
        return verdict(COMMAND, ERROR, str(error))

    scan_outs = {chain["scan_out"] for chain in spec["chains"]}
    progress(COMMAND, f"{len(stitched.instances)} instances at stitching, {len(final.instances)} final")
    counted, skipped = count_cells(final, stitched, scan_outs)
    categories = {category: sum(item["cells"] for item in counted if item["category"] == category)
                  for category in CATEGORIES}
    total = sum(categories.values())
    second = second_count(final, stitched, counted)
    result = {"design": final.design, "database": os.path.abspath(arguments.db),
              "stitched": os.path.abspath(arguments.stitched), "total": total, "categories": categories,
              "odd_inverter_rule": ODD_RULE, "instances": counted, "not_counted": skipped,
              "second_count": second}
    write_reports(out, result)
    for category in CATEGORIES:
        progress(COMMAND, f"{category}: {categories[category]}")
    for rule in SECOND_RULES:
        progress(COMMAND, f"second count, {rule}: {second['rules'][rule]}")
    detail = ", ".join(f"{categories[category]} {category.replace('_', ' ')}" for category in CATEGORIES)
    rules = ", ".join(f"{second['rules'][rule]} {rule.replace('_', ' ')}" for rule in SECOND_RULES)
    return verdict(COMMAND, PASS, f"{total} hold cells on scan paths ({detail}); "
                                  f"second count {second['total']} ({rules})")
