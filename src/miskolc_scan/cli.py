"""Command line"""

import argparse
import os
import subprocess
import sys

from . import __version__
from .errors import ScanError

REPOSITORY_ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def say(message):
    print("miskolc-scan: %s" % message, flush=True)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise ScanError(message)


def _out_dir(path, inputs):
    os.makedirs(path, exist_ok=True)
    work = os.path.join(path, "work")
    os.makedirs(work, exist_ok=True)
    return os.path.abspath(path), os.path.abspath(work)


def _existing(path, what):
    if not os.path.isfile(path):
        raise ScanError("%s %s does not exist" % (what, path))
    return os.path.abspath(path)


def _not_input(output, inputs):
    for path in inputs:
        if path and os.path.exists(output) and os.path.samefile(output, path):
            raise ScanError("output %s would overwrite an input" % output)


def _remove_stale(paths):
    for path in paths:
        if os.path.exists(path):
            os.remove(path)


def _write_text(path, text):
    with open(path, "w") as stream:
        stream.write(text)


# stitch

def stitch_parser():
    parser = Parser(prog="miskolc-scan stitch", description="Stitch scan chains at placement.")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--chain-spec", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode SDC")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remove-stock-chains", action="store_true",
                        help="take the chains of the stock stitch apart before stitching")
    parser.add_argument("--defer-latch-clocks", action="store_true",
                        help="leave lockup latch clocks open for the flow's tree stage to join")
    return parser


def clock_ports_of(data, ports):
    result = set()
    for clock in data.get("clocks", []):
        result.update(source for source in clock["sources"] if source in ports)
    return result


def run_stitch(argv):
    from .chainspec import load_chain_spec
    from .launch import run_odb
    from .netlist import Netlist
    from .scandef import write_scandef
    from .settings import load_settings
    from .stitch import report_text, stitch
    from .edits import write_edit_list
    import json

    args = stitch_parser().parse_args(argv)
    db = _existing(args.db, "database")
    chain_spec = load_chain_spec(args.chain_spec)
    settings = load_settings(args.settings)
    sdc = _existing(args.sdc, "SDC")
    libs = [_existing(path, "Liberty file") for path in args.lib]
    out, work = _out_dir(args.out, [db])
    stitched = os.path.join(out, "stitched.odb")
    _not_input(stitched, [db])
    report = os.path.join(out, "stitch_report.txt")
    _remove_stale([stitched, report, os.path.join(out, "scan.def"), os.path.join(out, "stitch_edits.json")])

    say("reading the placed database")
    netlist_path = os.path.join(work, "placed_netlist.json")
    run_odb("dump.py", {"db": db, "netlist": netlist_path, "sdc": sdc, "libs": libs, "placement": True},
            work, args.threads, say)
    with open(netlist_path) as stream:
        data = json.load(stream)
    netlist = Netlist.from_dict(data)
    placement = data.get("placement")

    try:
        clock_ports = clock_ports_of(data, netlist.ports)
        if chain_spec.test_clock not in clock_ports:
            raise ScanError("the shift-mode SDC %s defines no clock on test clock port %s"
                            % (args.sdc, chain_spec.test_clock))
        liberty_cells = set(data.get("liberty_cells", []))
        result = stitch(netlist, chain_spec, settings, clock_ports, liberty_cells, say,
                        remove_stock_chains=args.remove_stock_chains,
                        defer_latch_clocks=args.defer_latch_clocks, placement=placement)
    except ScanError as error:
        _write_text(report, "Stitch report for %s\n\nRefusals\n  %s\n\nNo database was written.\n"
                    % (netlist.design, error))
        raise

    write_scandef(result.scandef(), os.path.join(out, "scan.def"))
    edits_path = os.path.join(out, "stitch_edits.json")
    write_edit_list(result.edits, edits_path)
    _write_text(report, report_text(result, netlist))
    say("wrote scan.def, stitch_edits.json and stitch_report.txt")

    say("applying the edits")
    job = {"db": db, "edits": edits_path, "out": stitched}
    if placement is not None and placement.get("legal"):
        job["check_placement"] = os.path.join(work, "check_placement.rpt")
    try:
        run_odb("apply.py", job, work, args.threads, say)
    except ScanError as error:
        _remove_stale([stitched, os.path.join(out, "scan.def"), edits_path])
        _write_text(report, "Stitch report for %s\n\nRefusals\n  %s\n\nNo database was written.\n"
                    % (netlist.design, error))
        raise
    say("stitched %d elements into %d chains with %d lockup latches" % (
        len(result.elements), len(result.chains), len(result.latches)))
    return 0


# eco

def run_eco(argv):
    from .eco import main

    return main(argv)


# close

def run_close(argv):
    from .rounds import main

    return main(argv)


# replay

def run_replay(argv):
    from .replay import main

    return main(argv)


# commands owned elsewhere

def run_reorder(argv):
    try:
        from . import reorder
    except ImportError as error:
        raise ScanError("reorder is not available in this installation: %s" % error)
    return reorder.main(argv)


def run_trace(argv):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        [REPOSITORY_ROOT, os.path.join(REPOSITORY_ROOT, "src"), environment.get("PYTHONPATH", "")])
    return subprocess.call([sys.executable, "-m", "scanchecks"] + list(argv), env=environment)


COMMANDS = {
    "stitch": run_stitch,
    "reorder": run_reorder,
    "eco": run_eco,
    "close": run_close,
    "replay": run_replay,
    "trace": run_trace,
}


def main(argv=None):
    argv = list(sys.argv[1:] if argv is None else argv)
    if not argv or argv[0] in ("-h", "--help", "help"):
        print("usage: miskolc-scan {%s} [options]" % ",".join(COMMANDS))
        print("Run 'miskolc-scan COMMAND --help' for the options of a command.")
        return 0 if argv else 2
    if argv[0] == "--version":
        print("miskolc-scan %s" % __version__)
        return 0
    command = COMMANDS.get(argv[0])
    try:
        if command is None:
            raise ScanError("unknown command '%s' (commands: %s)" % (argv[0], ", ".join(COMMANDS)))
        code = command(argv[1:])
        return code or 0
    except ScanError as error:
        print("miskolc-scan: error: %s" % error, file=sys.stderr, flush=True)
        return 1
    except KeyboardInterrupt:
        print("miskolc-scan: error: interrupted", file=sys.stderr, flush=True)
        return 1
