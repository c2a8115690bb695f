#!/usr/bin/env python3
"""Stage driver for the stock flow and its two branches."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import yaml

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Settings sections of a block's config.mk, in flow order. A stage depends on
# its own section and every earlier one.
# Largest difference between a corner mode's hold reading and that of a
# session of the corner alone. The modes link every cell to the slow
# Liberty, which drops the few arcs that only the fast one has (STA-1111).
CORNER_CHECK_PS = 2.0

SECTIONS = ["synthesis", "floorplan", "placement", "clock tree", "routing", "finishing"]


class Stage:
    def __init__(self, name, branch, section, targets, outputs, runner=None):
        self.name = name
        self.branch = branch
        self.section = section
        self.targets = targets
        self.outputs = outputs
        self.runner = runner


STAGES = [
    Stage("synth", "common", "synthesis",
          ["do-yosys-canonicalize", "do-yosys", "do-1_synth"],
          ["1_2_yosys.v", "1_synth.odb", "1_synth.sdc"]),
    Stage("floorplan", "common", "floorplan", ["do-floorplan"],
          ["2_floorplan.odb", "2_floorplan.sdc"]),
    Stage("place_gp", "common", "placement",
          ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
          ["3_3_place_gp.odb"]),
    Stage("stitch", "branch", "placement", [], ["3_3_place_gp.odb", "2_floorplan.sdc"],
          runner="stitch"),
    Stage("place", "branch", "placement",
          ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
          ["3_place.odb", "3_place.sdc"]),
    Stage("cts", "branch", "clock tree", ["do-4_1_cts", "do-4_cts"],
          ["4_cts.odb", "4_cts.sdc"]),
    Stage("grt", "branch", "routing", ["do-5_1_grt"], ["5_1_grt.odb", "5_1_grt.sdc"]),
    Stage("route", "branch", "routing", ["do-5_2_route"], ["5_2_route.odb"]),
    Stage("fill", "branch", "finishing",
          ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-6_1_fill",
           "do-6_1_fill.sdc", "do-6_final.sdc"],
          ["6_1_fill.odb", "6_final.sdc"]),
    Stage("final", "branch", "finishing", ["do-6_report"],
          ["6_final.odb", "6_final.spef", "6_final.v", "6_final.def"]),
    Stage("gds", "branch", "finishing", ["do-gds"], ["6_final.gds"]),
    Stage("report", "branch", "finishing", [], ["flow_summary.json"], runner="report"),
]

# The tool branch leaves the baseline after detailed placement, so it takes the
# baseline's own stock stitch, design repair and legalization, and its stitch
# replaces the stock chains in the baseline's 3_place.odb.
BRANCH_POINT = "place"
BASE_PLACE = Stage("place", "base", "placement", [], ["3_place.odb", "3_place.sdc"])
TOOL_STAGES = [Stage("stitch", "branch", "placement", [], ["3_place.odb", "3_place.sdc"],
                     runner="stitch")]
TOOL_STAGES += STAGES[[stage.name for stage in STAGES].index(BRANCH_POINT) + 1:]


def say(message):
    print(f"[flow] {message}", flush=True)


def fail(message):
    print(f"[flow] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def file_digest(path, cache={}):
    path = Path(path)
    key = (str(path), path.stat().st_mtime_ns, path.stat().st_size)
    if key not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[key] = digest.hexdigest()
    return cache[key]


def find_block(name):
    for settings in sorted(PROJECT.glob("blocks/*/flow/block.yaml")):
        data = yaml.safe_load(settings.read_text())
        if name in data.get("configurations", {}):
            entry = dict(data["configurations"][name])
            entry["config"] = PROJECT / data["config"]
            return entry
    fail(f"no blocks/*/flow/block.yaml names the configuration {name}")


def config_sections(config):
    """Variable names of config.mk, grouped by section label."""
    sections = {"common": []}
    current = "common"
    for line in config.read_text().splitlines():
        label = re.match(r"^#\s*(.+?)\s*$", line)
        if label and label.group(1) in SECTIONS:
            current = label.group(1)
            sections.setdefault(current, [])
            continue
        assignment = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=", line)
        if assignment and assignment.group(1) not in sections[current]:
            sections[current].append(assignment.group(1))
    return sections


class Flow:
    def __init__(self, args):
        self.block = args.block
        self.entry = find_block(args.block)
        if args.chains:
            self.entry["chains"] = str(Path(args.chains).resolve())
        self.config = self.entry["config"]
        self.cores = args.cores or self.entry.get("cores", 4)
        self.branch = args.branch
        self.variant = args.variant
        self.stitch = args.stitch or ("miskolc" if self.branch == "tool" else "stock")
        self.work = Path(args.work).resolve() if args.work else PROJECT / "build" / args.block
        self.overrides = dict(item.split("=", 1) for item in args.set)
        self.sections = config_sections(self.config)
        for name in self.overrides:
            if not any(name in names for names in self.sections.values()):
                self.sections["common"].append(name)
        self.values = None

    # folders
    def work_home(self, branch):
        if branch != "branch":
            return self.work / branch
        return self.work / (f"{self.branch}-{self.variant}" if self.variant else self.branch)

    def results(self, branch):
        return self.work_home(branch) / "results" / "asap7" / self.block / "base"

    def logs(self, branch):
        return self.work_home(branch) / "logs" / "asap7" / self.block / "base"

    def reports(self, branch):
        return self.work_home(branch) / "reports" / "asap7" / self.block / "base"

    def stamp(self, stage):
        return self.work_home(stage.branch) / "stamps" / f"{stage.name}.json"

    # make
    def make_args(self, branch, stage=None):
        # A configuration with a top of its own, such as a netlist drop,
        # synthesizes that top under the configuration's name.
        args = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
                f"DESIGN_CONFIG={self.config}",
                f"WORK_HOME={self.work_home(branch)}",
                f"DESIGN_NAME={self.entry.get('top', self.block)}",
                f"DESIGN_NICKNAME={self.block}",
                f"NUM_CORES={self.cores}"]
        args += [f"{name}={value}" for name, value in self.overrides.items()]
        if stage is not None:
            args += [f"{name}={value}" for name, value in self.corner_mode_settings(stage).items()]
        return args

    def corner_mode_settings(self, stage):
        """Settings that give each corner a timing mode of its own in a stage."""
        if stage.name not in self.entry.get("corner_modes", []):
            return {}
        values = self.resolve()
        libs = []
        for lib in values["SLOW_LIB_FILES"].split() + values["FAST_LIB_FILES"].split():
            if lib not in libs:
                libs.append(lib)
        return {
            "CORNERS": "",
            "LIB_FILES": " ".join(libs),
            "CORNER_MODES": "slow fast",
            "PLATFORM_TCL": str(PROJECT / "flow" / "corner_modes.tcl"),
            "CORNER_MODES_PLATFORM_TCL": values.get("PLATFORM_TCL", ""),
            # The stock metrics report power without naming a scene, which
            # OpenSTA refuses with several scenes (STA-0103).
            "SKIP_REPORT_METRICS": "1",
        }

    def environment(self):
        env = dict(os.environ)

        # A parent make's jobserver would run the ORFS targets of one stage in
        # parallel, so their order breaks.
        for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
            env.pop(name, None)
        env["TMPDIR"] = "/tmp"
        env.setdefault("TERM", "dumb")
        env["FLOW_HOME"] = str(FLOW_HOME)
        return env

    def resolve(self):
        """Values of every config.mk variable as make sees them."""
        if self.values is None:
            names = sorted({name for names in self.sections.values() for name in names})
            names += ["SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR", "TIELO_CELL_AND_PORT", "PLATFORM_TCL"]
            command = self.make_args("common") + [f"print-{name}" for name in names]
            result = subprocess.run(command, capture_output=True, text=True, env=self.environment())
            if result.returncode != 0:
                fail(f"make could not read {self.config}:\n{result.stderr}")
            self.values = {}
            for line in result.stdout.splitlines():
                match = re.match(r"^([A-Z_][A-Z0-9_]*): ?(.*)$", line)
                if match:
                    self.values[match.group(1)] = match.group(2).strip()
            missing = [name for name in names if name not in self.values]
            if missing:
                fail(f"make printed no value for {', '.join(missing)}")
        return self.values

    # stamps
    def settings_digest(self, section):
        values = self.resolve()
        chosen = self.sections["common"][:]
        for name in SECTIONS[:SECTIONS.index(section) + 1]:
            chosen += self.sections.get(name, [])
        record = {}
        for name in chosen:
            value = values.get(name, "")
            files = {token: file_digest(token) for token in value.split()
                     if token.startswith("/") and Path(token).is_file()}
            record[name] = {"value": value, "files": files}
        return record

    def stage_digest(self, stage, previous):
        record = {"stage": stage.name, "block": self.block,
                  "settings": self.settings_digest(stage.section)}
        if previous is not None:
            folder = self.results(previous.branch)
            record["inputs"] = {name: file_digest(folder / name) for name in previous.outputs
                                if (folder / name).exists()}
        if stage.runner == "stitch":
            record["stitch"] = self.stitch
            chains = PROJECT / self.entry["chains"]
            if not chains.exists():
                fail(f"no chain spec {chains}")
            record["chains"] = file_digest(chains)
            for script in ["stock_stitch.tcl", "liberty_test_cell.py"]:
                record[script] = file_digest(PROJECT / "flow" / script)
            if self.stitch == "miskolc":
                tool = sorted(path for path in (PROJECT / "src" / "miskolc_scan").rglob("*")
                              if path.is_file() and path.suffix in (".py", ".tcl"))
                record["tool"] = {str(path.relative_to(PROJECT)): file_digest(path) for path in tool}
                record["tool settings"] = file_digest(PROJECT / self.entry["settings"])
            source = self.replay_source()
            if source is not None and self.branch == "tool":
                scandef = source[1]
                record["replay"] = {"source": source[0],
                                    "scandef": file_digest(scandef) if scandef.is_file() else None}
        modes = self.corner_mode_settings(stage)
        if modes:
            record["corner modes"] = modes
            record["corner_modes.tcl"] = file_digest(PROJECT / "flow" / "corner_modes.tcl")
        if stage.runner == "report":
            record["report_timing.tcl"] = file_digest(PROJECT / "flow" / "report_timing.tcl")
            record["summary"] = file_digest(Path(__file__))
        text = json.dumps(record, sort_keys=True)
        return hashlib.sha256(text.encode()).hexdigest()

    def up_to_date(self, stage, digest):
        stamp = self.stamp(stage)
        if not stamp.exists():
            return False
        saved = json.loads(stamp.read_text())
        if saved.get("digest") != digest:
            return False
        return all((self.output_folder(stage) / name).exists() for name in stage.outputs)

    def output_folder(self, stage):
        if stage.runner == "report":
            return self.reports(stage.branch)
        return self.results(stage.branch)

    # running
    def run_make(self, stage, log):
        command = self.make_args(stage.branch, stage) + stage.targets
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, env=self.environment())
            for line in process.stdout:
                handle.write(line)
                if line.startswith("Running ") or line.startswith("Elapsed time"):
                    say(f"  {line.strip()}")
            return process.wait()

    def run_stitch(self, stage, log):
        common = self.results("common")
        target = self.results(stage.branch)
        target.mkdir(parents=True, exist_ok=True)
        for name in ["1_synth.sdc", "2_floorplan.sdc"]:
            shutil.copyfile(common / name, target / name)
        if self.branch == "tool":
            base = self.results("base")
            shutil.copyfile(base / "3_place.sdc", target / "3_place.sdc")
            options = ["--remove-stock-chains", "--defer-latch-clocks"]
            if self.replay_source() is not None:
                return self.replay_miskolc(base / "3_place.odb", target / "3_place.odb", log, options)
            return self.stitch_miskolc(base / "3_place.odb", target / "3_place.odb", log, options)
        if self.stitch == "stock":
            return self.stitch_stock(common / "3_3_place_gp.odb", target / "3_3_place_gp.odb", log)
        return self.stitch_miskolc(common / "3_3_place_gp.odb", target / "3_3_place_gp.odb", log)

    def chain_spec(self):
        return yaml.safe_load((PROJECT / self.entry["chains"]).read_text())

    def stitch_stock(self, source, target, log):
        values = self.resolve()
        spec = self.chain_spec()
        chains = spec["chains"]
        for index, chain in enumerate(chains):
            if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
                fail(f"chain {chain['name']} does not use scan_in[{index}] and scan_out[{index}]")

        # Liberty with test_cell groups
        liberty = self.work_home("branch") / "liberty"
        sequential = [lib for lib in values["SLOW_LIB_FILES"].split() if "_SEQ_" in lib]
        result = subprocess.run([sys.executable, str(PROJECT / "flow" / "liberty_test_cell.py"),
                                 "--out", str(liberty), *sequential], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"liberty_test_cell.py failed:\n{result.stderr}")
        for line in result.stdout.splitlines():
            say(f"  {line}")
        libs = [str(liberty / Path(lib).name) if "_SEQ_" in lib else lib
                for lib in values["SLOW_LIB_FILES"].split()]

        reports = self.reports("branch")
        reports.mkdir(parents=True, exist_ok=True)
        env = self.environment()
        env.update({
            "STITCH_LIBS": " ".join(libs),
            "STITCH_IN": str(source),
            "STITCH_OUT": str(target),
            "STITCH_REPORT": str(reports / "stitch.json"),
            "STITCH_PLAN": str(reports / "stitch_plan.rpt"),
            "STITCH_MAX_LENGTH": str(max(chain["length"] for chain in chains)),
            "STITCH_CHAINS": str(len(chains)),
            "FLOW_SDC": values["FLOW_SDC"],
            "SCAN_ENABLE_PORT": spec["scan_enable"],
            "TEST_MODE_PORT": spec["test_mode"],
        })
        env.update(self.overrides)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(self.cores),
                   str(PROJECT / "flow" / "stock_stitch.tcl")]
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        if code != 0:
            return code
        return self.check_partition(reports / "stitch.json")

    def check_partition(self, report):
        data = json.loads(report.read_text())
        bad = []
        for chain in data["chains"]:
            trees = {(element["tree"], element["edge"]) for element in chain["elements"]}
            say(f"  {chain['scan_in']} -> {chain['scan_out']}: {len(chain['elements'])} flops, "
                + ", ".join(f"{tree} {edge}" for tree, edge in sorted(trees)))
            if len(trees) != 1:
                bad.append(chain["scan_in"])
        # Only a dont-touch flop may stay off the stock chains; any other,
        # such as a flop that no clock reaches in the stitch session, fails.
        patterns = self.resolve().get("DONT_TOUCH_INSTANCES", "").split()
        dont_touch = [name for name in data["unstitched"]
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        others = [name for name in data["unstitched"] if name not in dont_touch]
        if dont_touch:
            say(f"  {len(dont_touch)} dont-touch flops left out of the chains")
        if others:
            say(f"  {len(others)} flops left out of the chains that DONT_TOUCH_INSTANCES "
                f"does not name, such as {others[0]}")
            return 1
        if bad:
            say(f"  chains mixing trees or edges: {', '.join(bad)}")
            return 1
        # The chain spec counts every scan flop, and the stock stitch leaves the
        # dont-touch ones off its chains. A drop that keeps another top's chain
        # spec gives its own count, which every chain must take within one.
        stitched = sum(len(chain["elements"]) for chain in data["chains"]) + len(data["unstitched"])
        lengths = [chain["length"] for chain in self.chain_spec()["chains"]]
        planned = int(self.entry.get("scan_flops", sum(lengths)))
        if not sum(lengths) - len(lengths) <= planned <= sum(lengths) + len(lengths):
            say(f"  the chain spec holds {sum(lengths)} flops in {len(lengths)} chains, "
                f"which cannot take the {planned} of block.yaml within one flop a chain")
            return 1
        if stitched != planned:
            say(f"  the chain spec holds {planned} flops, the block {stitched} scan flops")
            return 1
        return 0

    def stitch_miskolc(self, source, target, log, options=()):
        tool = shutil.which("miskolc-scan")
        if tool is None:
            fail("miskolc-scan is not installed, so the tool branch cannot be stitched")
        values = self.resolve()
        out = self.work_home("branch") / "stitch"
        libs = values["SLOW_LIB_FILES"].split() + values["FAST_LIB_FILES"].split()
        command = [tool, "stitch", "--db", str(source),
                   "--chain-spec", str(PROJECT / self.entry["chains"]),
                   "--sdc", values["FLOW_SDC"], "--settings", str(PROJECT / self.entry["settings"]),
                   "--out", str(out), *options]
        for lib in libs:
            command += ["--lib", lib]
        env = self.environment()
        env["SIGNOFF_MODE"] = "shift"
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        if code == 0:
            shutil.copyfile(out / "stitched.odb", target)
        return code

    def replay_source(self):
        """(configuration, SCANDEF) of the closed result that a netlist drop replays, or None."""
        name = self.entry.get("replay")
        if not name:
            return None
        return name, self.work.parent / name / "tool" / "close" / "scan.def"

    def replay_miskolc(self, source, target, log, options=()):
        tool = shutil.which("miskolc-scan")
        if tool is None:
            fail("miskolc-scan is not installed, so the drop cannot be replayed")
        name, scandef = self.replay_source()
        if not scandef.is_file():
            fail(f"no {scandef}, the SCANDEF of {name}'s close; make full-tool-closed BLOCK={name} writes it")
        values = self.resolve()
        out = self.work_home("branch") / "stitch"
        command = [tool, "replay", "--db", str(source), "--scandef", str(scandef),
                   "--chain-spec", str(PROJECT / self.entry["chains"]),
                   "--sdc", values["FLOW_SDC"], "--settings", str(PROJECT / self.entry["settings"]),
                   "--out", str(out), *options]
        for lib in values["SLOW_LIB_FILES"].split() + values["FAST_LIB_FILES"].split():
            command += ["--lib", lib]
        env = self.environment()
        env["SIGNOFF_MODE"] = "shift"
        say(f"  replaying {scandef}")
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode

        # The record goes beside the branch's reports, a refusal's report too.
        reports = self.reports("branch")
        reports.mkdir(parents=True, exist_ok=True)
        for written in ["replay_report.txt", "replay_record.json"]:
            if (out / written).is_file():
                shutil.copyfile(out / written, reports / written)
        if code != 0:
            return code
        record = json.loads((out / "replay_record.json").read_text())
        elements, latches = record["elements"], record["latches"]
        say(f"  {elements['kept_in_place']} elements kept in place, {elements['reordered']} reordered, "
            f"{elements['moved']} moved to balance, {elements['removed']} removed, "
            f"{elements['placed_anew']} placed anew, {elements['added']} added")
        say(f"  {record['segments']['macro_adjacent_rebuilt']} macro-adjacent segments rebuilt; lockup latches "
            f"{latches['kept']} kept, {latches['added']} added, {latches['removed']} removed")
        worst = max(abs(chain["off_target"]) for chain in record["chains"])
        say(f"  {len(record['chains'])} chains, largest difference from a target {worst}")
        shutil.copyfile(out / "stitched.odb", target)
        return 0

    def check_corner_modes(self, stage, log):
        """Set the tree stage's hold into each generated clock, read in its corner modes before the
        repair, against a session of each corner alone on the same database."""
        values = self.resolve()
        pattern = r"corner_modes: before repair (\w+) hold WNS into (\S+) (-?[\d.]+) ps at (\S+)"
        modes = {(corner, clock): float(slack)
                 for corner, clock, slack, _ in re.findall(pattern, (self.logs(stage.branch) / "4_1_cts.log").read_text())}
        if not modes:
            say("  the tree stage's log holds no hold reading of its corner modes")
            return 1
        alone = {}
        with open(log, "w") as handle:
            for corner in ["slow", "fast"]:
                env = self.environment()
                env.update({name: values[name] for name in
                            ["SLOW_LIB_FILES", "FAST_LIB_FILES", "FLOW_SDC", "LAYER_PARASITICS_FILE", "PLATFORM_DIR"]})
                env.update({"CHECK_CORNER": corner,
                            "CHECK_ODB": str(self.results(stage.branch) / "4_1_cts_before_repair.odb")})
                command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(self.cores),
                           str(PROJECT / "flow" / "corner_check.tcl")]
                result = subprocess.run(command, capture_output=True, text=True, env=env)
                handle.write(result.stdout + result.stderr)
                if result.returncode != 0:
                    say(f"  corner_check.tcl failed at {corner}")
                    return 1
                for found, clock, slack, _ in re.findall(
                        r"corner_check: alone (\w+) hold WNS into (\S+) (-?[\d.]+) ps at (\S+)", result.stdout):
                    alone[(found, clock)] = float(slack)
        rows = []
        status = 0
        for key in sorted(set(modes) | set(alone)):
            if key not in modes or key not in alone:
                say(f"  {key[0]} {key[1]}: read in only one of the two sessions")
                status = 1
                continue
            difference = modes[key] - alone[key]
            rows.append({"corner": key[0], "clock": key[1], "modes_ps": modes[key], "alone_ps": alone[key]})
            say(f"  {key[0]} hold into {key[1]} before the repair: {modes[key]:.1f} ps in the corner modes, "
                f"{alone[key]:.1f} ps with the corner alone")
            if abs(difference) > CORNER_CHECK_PS:
                status = 1
        reports = self.reports(stage.branch)
        reports.mkdir(parents=True, exist_ok=True)
        (reports / "corner_check.json").write_text(json.dumps(rows, indent=2) + "\n")
        return status

    def run_report(self, stage, log):
        values = self.resolve()
        reports = self.reports(stage.branch)
        reports.mkdir(parents=True, exist_ok=True)
        summary = {"block": self.block, "branch": self.branch, "overrides": self.overrides}
        # A block with corner modes is reported one corner a session.
        sessions = [["slow", "fast"]]
        if "report" in self.entry.get("corner_modes", []):
            sessions = [["slow"], ["fast"]]
        with open(log, "w") as handle:
            for mode in ["func", "shift"]:
                for corners in sessions:
                    name = f"timing_{mode}.json" if len(sessions) == 1 else f"timing_{mode}_{corners[0]}.json"
                    env = self.environment()
                    env.update({
                        "REPORT_ODB": str(self.results(stage.branch) / "6_final.odb"),
                        "REPORT_SPEF": str(self.results(stage.branch) / "6_final.spef"),
                        "REPORT_OUT": str(reports / name),
                        "REPORT_CORNERS": " ".join(corners),
                        "SLOW_LIBS": values["SLOW_LIB_FILES"],
                        "FAST_LIBS": values["FAST_LIB_FILES"],
                        "FLOW_SDC": values["FLOW_SDC"],
                        "MODES_SDC": values["MODES_SDC"],
                        "SIGNOFF_MODE": mode,
                    })
                    env.update(self.overrides)
                    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(self.cores),
                               str(PROJECT / "flow" / "report_timing.tcl")]
                    handle.write(f"mode {mode}, corners {' '.join(corners)}: {' '.join(command)}\n")
                    handle.flush()
                    code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
                    if code != 0:
                        return code
                    figures = json.loads((reports / name).read_text())
                    if mode not in summary:
                        summary[mode] = figures
                    else:
                        summary[mode]["corners"].update(figures["corners"])
                (reports / f"timing_{mode}.json").write_text(json.dumps(summary[mode], indent=2) + "\n")
        summary["stages"] = {}
        for flow, other in self.sequence():
            if other.runner == "report":
                continue
            stamp = flow.stamp(other)
            if stamp.exists():
                summary["stages"][other.name] = json.loads(stamp.read_text()).get("elapsed_s")
        summary["hold_buffers"] = self.hold_buffers()
        (reports / "flow_summary.json").write_text(json.dumps(summary, indent=2) + "\n")
        self.print_summary(summary)
        return 0

    def hold_buffers(self):
        counts = {}
        for name in ["4_1_cts.log", "5_1_grt.log"]:
            path = self.logs("branch") / name
            if not path.exists():
                continue
            found = re.findall(r"Inserted (\d+) hold buffers", path.read_text())
            counts[name.split(".")[0]] = sum(int(value) for value in found)
        return counts

    def print_summary(self, summary):
        for mode in ["func", "shift"]:
            figures = summary[mode]
            for corner in ["slow", "fast"]:
                numbers = figures["corners"][corner]
                say(f"  {mode} {corner}: setup WNS {numbers['setup_wns']:.1f} ps, "
                    f"TNS {numbers['setup_tns']:.1f} ps; hold WNS {numbers['hold_wns']:.1f} ps, "
                    f"TNS {numbers['hold_tns']:.1f} ps")
        cells = summary["func"]["cells"]
        say(f"  cells {cells['standard']} (hold cells {cells['hold']}, on scan paths only "
            f"{cells['hold_scan_only']}), utilization {cells['utilization_pct']:.1f}%")
        say(f"  hold buffers inserted: {summary['hold_buffers']}")

    def baseline(self):
        """The baseline's flow, whose place stage is the tool branch's start."""
        return Flow(argparse.Namespace(
            block=self.block, chains=None, cores=self.cores, branch="base",
            variant=None, stitch="stock", work=str(self.work), set=[]))

    def sequence(self):
        """(flow, stage) pairs of the branch in run order."""
        if self.branch != "tool":
            return [(self, stage) for stage in STAGES]
        base = self.baseline()
        shared = STAGES[:[stage.name for stage in STAGES].index(BRANCH_POINT) + 1]
        return [(base, stage) for stage in shared] + [(self, stage) for stage in TOOL_STAGES]

    def run(self, until):
        sequence = self.sequence()
        if until:
            names = [stage.name for _, stage in sequence]
            if until not in names:
                fail(f"unknown stage {until}; stages are {', '.join(names)}")
            last = len(names) - 1 - names[::-1].index(until)
            sequence = sequence[:last + 1]
        say(f"{self.block}: branch {self.branch}, stitch {self.stitch}, {self.cores} cores, "
            f"work {self.work}")
        if self.branch == "tool":
            # Trial settings and chain specs never reach the baseline, whose
            # folder every tool branch shares.
            if self.overrides or self.entry["chains"] != find_block(self.block)["chains"]:
                say("the baseline through its place stage keeps its own settings and chain spec")
            base = [stage for flow, stage in sequence if flow is not self]
            if base:
                say(f"baseline through {base[-1].name}, the tool branch's start")
                sequence[0][0].run_stages(base)
            own = [stage for flow, stage in sequence if flow is self]
            if own:
                self.check_branch_point()
                self.run_stages(own, BASE_PLACE)
            return
        self.run_stages([stage for _, stage in sequence])

    def check_branch_point(self):
        base = self.baseline()
        place = next(stage for stage in STAGES if stage.name == BRANCH_POINT)
        previous = STAGES[STAGES.index(place) - 1]
        if not base.up_to_date(place, base.stage_digest(place, previous)):
            fail(f"the baseline's {BRANCH_POINT} stage in {base.work_home('branch')} is not up to "
                 "date, so the tool branch has no start")

    def run_stages(self, stages, previous=None, tag=""):
        """Run stages in order, each only when its stamp is out of date."""
        prefix = f"{tag} " if tag else ""
        for stage in stages:
            digest = self.stage_digest(stage, previous)
            if self.up_to_date(stage, digest):
                say(f"{prefix}{stage.name}: up to date")
                previous = stage
                continue
            stamp = self.stamp(stage)
            stamp.parent.mkdir(parents=True, exist_ok=True)
            stamp.unlink(missing_ok=True)
            log = stamp.parent / f"{stage.name}.log"
            say(f"{prefix}{stage.name}: running, log {log}")
            start = time.time()
            if stage.runner == "stitch":
                code = self.run_stitch(stage, log)
            elif stage.runner == "report":
                code = self.run_report(stage, log)
            else:
                code = self.run_make(stage, log)
            elapsed = time.time() - start
            if code != 0 and stage.runner == "stitch":
                refusals = [line.strip() for line in log.read_text(errors="replace").splitlines()
                            if line.startswith("miskolc-scan: error:")]
                if refusals:
                    fail(f"{prefix}{stage.name} was refused after {elapsed / 60:.1f} min: {refusals[-1]} (log {log})")
            if code != 0:
                fail(f"{prefix}{stage.name} failed after {elapsed / 60:.1f} min, see {log}")
            missing = [name for name in stage.outputs
                       if not (self.output_folder(stage) / name).exists()]
            if missing:
                fail(f"{prefix}{stage.name} wrote no {', '.join(missing)}")

            if stage.name == "cts" and "cts" in self.entry.get("corner_modes", []):
                if self.check_corner_modes(stage, log.parent / "corner_check.log") != 0:
                    fail(f"{prefix}the corner modes of {stage.name} disagree with a session of each corner "
                         f"alone, see {log.parent / 'corner_check.log'}")

            # An input edited while the stage ran leaves it without a stamp.
            self.values = None
            if self.stage_digest(stage, previous) != digest:
                fail(f"{prefix}{stage.name} read inputs that changed while it ran; run it again")
            stamp.write_text(json.dumps({"digest": digest, "elapsed_s": round(elapsed, 1),
                                         "finished": time.strftime("%Y-%m-%d %H:%M:%S")}) + "\n")
            say(f"{prefix}{stage.name}: done in {elapsed / 60:.1f} min")
            previous = stage

    def status(self):
        previous = None
        for flow, stage in self.sequence():
            if flow is self and self.branch == "tool" and stage.runner == "stitch":
                previous = BASE_PLACE
            ready = previous is None or all((flow.output_folder(previous) / name).exists()
                                            for name in previous.outputs)
            fresh = ready and flow.up_to_date(stage, flow.stage_digest(stage, previous))
            where = stage.branch if stage.branch == "common" else flow.branch
            say(f"{where:6s} {stage.name:10s} {'up to date' if fresh else 'to run'}")
            previous = stage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="configuration name, such as image_pipeline_lite")
    parser.add_argument("--branch", default="base", choices=["base", "tool"],
                        help="base takes the stock stitch, tool the project's")
    parser.add_argument("--stitch", choices=["stock", "miskolc"], help="override the branch's stitch")
    parser.add_argument("--variant", help="trial name; the branch's stages go to BRANCH-VARIANT")
    parser.add_argument("--until", help="last stage to run")
    parser.add_argument("--work", help="work folder, default build/BLOCK")
    parser.add_argument("--cores", type=int, help="cores for each tool")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="flow setting for this run, also seen by the SDC")
    parser.add_argument("--chains", help="chain spec in place of the configuration's")
    parser.add_argument("--status", action="store_true", help="show which stages would run")
    parser.add_argument("--replay-source", action="store_true",
                        help="print the configuration and SCANDEF that the tool branch replays, if any")
    args = parser.parse_args()

    flow = Flow(args)
    if args.replay_source:
        source = flow.replay_source()
        if source is not None:
            print(source[0], source[1])
        return
    if args.status:
        flow.status()
    else:
        flow.run(args.until)


if __name__ == "__main__":
    main()
