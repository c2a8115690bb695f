# Macro block for the DRT-1231 retry nets test

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

import odb  # noqa: E402

from miskolc_scan.odb.eco import retry_nets  # noqa: E402

MACRO = "fakeram7_256x32"

# net: (instance, terminal) pairs
CONNECTIONS = {
    "mem_clk": [("mem", "clk"), ("u_clock_buf", "Y")],
    "clock_root": [("u_clock_buf", "A")],
    "mem_addr0": [("mem", "addr_in[0]"), ("u_drive", "Y")],
    "drive_in": [("u_drive", "A")],
    "mem_addr1": [("mem", "addr_in[1]")],
    "mem_rd0": [("mem", "rd_out[0]"), ("u_load", "A")],
    "load_out": [("u_load", "Y")],
    "mem_we": [("mem", "we_in")],
    "mem_ce_tie": [("mem", "ce_in")],
    "VDD": [("mem", "VDD"), ("u_clock_buf", "VDD"), ("u_drive", "VDD"), ("u_load", "VDD")],
    "VSS": [("mem", "VSS"), ("u_clock_buf", "VSS"), ("u_drive", "VSS"), ("u_load", "VSS")],
}
PORTS = {"drive_in": "drive_in", "addr_in_1": "mem_addr1"}


def say(message):
    print("retry-nets: %s" % message, flush=True)


def build(lef_files):
    database = odb.dbDatabase.create()
    for path in lef_files:
        # read_lef aborts the whole process on a missing file, so look first
        if not os.path.isfile(path):
            raise SystemExit("LEF file %s is missing" % path)
        odb.read_lef(database, path)
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "retry_case")
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 40 * dbu, 60 * dbu))

    # place the macro and three cells
    masters = {"mem": MACRO, "u_clock_buf": "BUFx2_ASAP7_75t_R", "u_drive": "BUFx2_ASAP7_75t_R",
               "u_load": "INVx1_ASAP7_75t_R"}
    for index, (name, master_name) in enumerate(masters.items()):
        master = database.findMaster(master_name)
        if master is None:
            raise SystemExit("master %s is not in the LEF files read" % master_name)
        inst = odb.dbInst_create(block, master, name)
        inst.setLocation(2 * dbu if name == "mem" else (15 + 3 * index) * dbu, 5 * dbu)
        inst.setPlacementStatus("PLACED")

    # connect the nets and ports
    for name, pins in CONNECTIONS.items():
        net = odb.dbNet_create(block, name)
        for inst_name, terminal in pins:
            block.findInst(inst_name).findITerm(terminal).connect(net)
    # Leave VSS as a SIGNAL net, so that only the macro's GROUND terminal marks it.
    block.findNet("VDD").setSigType("POWER")
    block.findNet("mem_ce_tie").setSpecial()
    for port, net_name in PORTS.items():
        odb.dbBTerm_create(block.findNet(net_name), port)

    return database, block


def describe(block):
    macro = block.findInst("mem")
    terminals = [(iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
                 for iterm in macro.getITerms()]
    return {
        "macro_terminals": [name for name, _ in terminals],
        "macro_nets": {name: net for name, net in terminals if net is not None},
        "unconnected": [name for name, net in terminals if net is None],
        "blocks": sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()),
        "special": sorted(net.getName() for net in block.getNets() if net.isSpecial()),
        "net_types": {net.getName(): net.getSigType() for net in block.getNets()},
    }


def main(job):
    database, block = build(job["lef"])
    facts = describe(block)
    say("%d instances, %d nets, %d ports; %s has %d terminals, %d unconnected"
        % (len(block.getInsts()), len(block.getNets()), len(block.getBTerms()), MACRO,
           len(facts["macro_terminals"]), len(facts["unconnected"])))

    # ask for the nets of each case
    results = {}
    for case in job["cases"]:
        if "clocks" in case:
            names = retry_nets(block, case["pins"], set(case["clocks"]))
        else:
            names = retry_nets(block, case["pins"])
        results[case["name"]] = names
        say("%s: pins %s, clocks %s -> %s" % (case["name"], " ".join(case["pins"]),
                                             " ".join(case.get("clocks", [])) or "none", " ".join(names) or "none"))
    with open(job["out"], "w") as stream:
        json.dump({"facts": facts, "results": results}, stream, indent=1)


if __name__ == "__main__":
    with open(sys.argv[1]) as handle:
        main(json.load(handle))
