# Finished result and noise run refusals

import json
import os
import shutil
import subprocess
import sys
import textwrap
import types
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BLOCK = "image_pipeline_lite"
SEED_STAGES = ["route", "fill", "final", "gds", "report"]
EDIT_KEYS = {"format", "version", "design", "step", "scandef", "edits"}
EDIT_STEPS = {"stitch", "reorder", "repair"}


def base_folder(project, kind, branch="base", block=BLOCK):
    return project / "build" / block / branch / kind / "asap7" / block / "base"


@pytest.fixture
def project(tmp_path):
    """Project copy whose build/ is empty, so that no run reaches the shared build folder."""
    root = tmp_path / "project"
    root.mkdir()

    # Copy the scripts, because they find the project from their own resolved path.
    shutil.copytree(REPO / "flow", root / "flow", ignore=shutil.ignore_patterns("__pycache__"))
    for name in ["blocks", "src", "bin", "signoff"]:
        if (REPO / name).exists():
            (root / name).symlink_to(REPO / name)
    (root / "build").mkdir()
    return root


def guarded_environment():
    # Point the flow's tools at /bin/false, so that a stage started by mistake fails at once.
    env = dict(os.environ)
    env["OPENROAD_EXE"] = "/bin/false"
    env["YOSYS_EXE"] = "/bin/false"
    env["TMPDIR"] = "/tmp"
    env.setdefault("TERM", "dumb")
    return env


def run_script(project, script, *arguments, timeout=120):
    command = [sys.executable, str(project / "flow" / script), *arguments]
    print("running " + " ".join(command), flush=True)
    result = subprocess.run(command, cwd=project, capture_output=True, text=True,
                            env=guarded_environment(), timeout=timeout)
    print(f"exit {result.returncode}\n{result.stdout}{result.stderr}", flush=True)
    return result


def write_database(path, top):
    script = path.parent / "make_block.py"
    script.write_text(textwrap.dedent("""\
        import odb, sys
        db = odb.dbDatabase.create()
        tech = odb.dbTech.create(db, "case_tech")
        chip = odb.dbChip.create(db, tech)
        odb.dbBlock.create(chip, sys.argv[2])
        odb.write_db(db, sys.argv[1])
        """))
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(path), top],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and path.is_file(), result.stdout + result.stderr
    return path


def finished_source(project, branch="tool", overrides=None, block=BLOCK):
    """A source branch that has passed its fill and report stages, as far as finish.py reads it."""
    reports = base_folder(project, "reports", branch, block)
    reports.mkdir(parents=True)
    (reports / "flow_summary.json").write_text(json.dumps({"overrides": overrides or {}}) + "\n")
    results = base_folder(project, "results", branch, block)
    results.mkdir(parents=True)
    for name in ["6_1_fill.sdc", "6_final.sdc"]:
        (results / name).write_text("create_clock -name clk -period 1000 [get_ports clk]\n")


def imported(project, variant="tool-final"):
    home = project / "build" / BLOCK / variant
    return [path for path in [home / "finish.json",
                              home / "results" / "asap7" / BLOCK / "base" / "6_1_fill.odb"]
            if path.exists()]


# finish.py

def test_finish_refuses_missing_database(project, tmp_path):
    finished_source(project)
    missing = tmp_path / "absent" / "final.odb"

    result = run_script(project, "finish.py", "--block", BLOCK, "--db", str(missing))

    assert result.returncode == 1
    assert f"no database {missing}" in result.stderr
    assert not (project / "build" / BLOCK / "tool-final").exists()


def test_finish_refuses_other_top_block(project, tmp_path):
    finished_source(project)
    database = write_database(tmp_path / "other.odb", "other_top")

    result = run_script(project, "finish.py", "--block", BLOCK, "--db", str(database))

    assert result.returncode == 1
    assert f"holds block other_top, not {BLOCK}" in result.stderr
    assert imported(project) == []


def test_finish_takes_a_drop_under_the_name_of_its_top(project, tmp_path):
    drop = "image_pipeline_drop"
    finished_source(project, block=drop)
    named = write_database(tmp_path / "named.odb", drop)
    result = run_script(project, "finish.py", "--block", drop, "--db", str(named))
    assert result.returncode == 1
    assert f"holds block {drop}, not image_pipeline" in result.stderr

    # The top's name passes the check, and the final stage then fails on the stand-in tools.
    top = write_database(tmp_path / "top.odb", "image_pipeline")
    result = run_script(project, "finish.py", "--block", drop, "--db", str(top))
    assert "holds block" not in result.stderr
    assert (project / "build" / drop / "tool-final" / "finish.json").is_file(), "the database was not imported"


# noise.py

def seed_homes(project):
    return sorted(path.name for path in (project / "build" / BLOCK).glob("base-*"))


def test_noise_refuses_empty_work_folder(project):
    result = run_script(project, "noise.py", "--block", BLOCK, "--runs", "seeds")

    assert result.returncode == 1
    assert "flow_summary.json" in result.stderr and "report stage" in result.stderr
    assert "[noise] seed" not in result.stdout
    assert seed_homes(project) == []


def test_noise_refuses_missing_stages(project):
    finished_source(project, branch="base")

    result = run_script(project, "noise.py", "--block", BLOCK, "--runs", "seeds")

    assert result.returncode == 1
    assert f"stages {', '.join(SEED_STAGES)} are out of date" in result.stderr
    assert "[noise] seed" not in result.stdout
    assert seed_homes(project) == []


def write_stamps(project, current, stale):
    """Stamps of the baseline's stages as the driver would write them, some with a wrong digest."""
    script = textwrap.dedent(f"""\
        import json, sys
        sys.path.insert(0, {str(project / 'flow')!r})
        import finish
        base = finish.make_flow({BLOCK!r}, "base", None, 4, [])
        for stage in [finish.stage("grt")] + [finish.stage(name) for name in {SEED_STAGES!r}]:
            folder = base.output_folder(stage)
            folder.mkdir(parents=True, exist_ok=True)
            for name in stage.outputs:
                if not (folder / name).exists():
                    (folder / name).write_text(stage.name + "\\n")
        previous = finish.stage("grt")
        for name in {current + stale!r}:
            stage = finish.stage(name)
            digest = base.stage_digest(stage, previous) if name in {current!r} else "0" * 64
            base.stamp(stage).parent.mkdir(parents=True, exist_ok=True)
            base.stamp(stage).write_text(json.dumps({{"digest": digest}}) + "\\n")
            previous = stage
        """)
    result = subprocess.run([sys.executable, "-c", script], cwd=project, capture_output=True, text=True,
                            env=guarded_environment(), timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def test_noise_refuses_stale_stages(project):
    finished_source(project, branch="base")
    write_stamps(project, current=["route", "fill"], stale=["final"])

    result = run_script(project, "noise.py", "--block", BLOCK, "--runs", "seeds")

    # Only the stale stage and the two without a stamp are named.
    assert result.returncode == 1
    assert "stages final, gds, report are out of date" in result.stderr
    assert "[noise] seed" not in result.stdout
    assert seed_homes(project) == []


def test_noise_takes_a_stale_baseline_as_built_only_when_asked(project):
    finished_source(project, branch="base")
    write_stamps(project, current=["route", "fill"], stale=["final"])

    result = run_script(project, "noise.py", "--block", BLOCK, "--runs", "eco", "--baseline-as-built")

    print(result.stdout, result.stderr)
    assert "rebuild it first" not in result.stderr
    assert "stages final, gds, report are out of date with the flow, and are taken as built" in result.stdout


def empty_edit_list(project, tmp_path, block):
    """The empty-edit ECO's edit list, caught before the ECO and the finish would run."""
    work = project / "build" / block
    (work / "tool" / "close").mkdir(parents=True)
    (work / "tool" / "close" / "final.odb").write_text("tool database\n")
    base_folder(project, "results", block=block).mkdir(parents=True)
    (base_folder(project, "results", block=block) / "6_final.odb").write_text("baseline database\n")
    caught = tmp_path / "edits_seen.json"

    # Stand in for net selection and the ECO, and copy the edit list that the ECO is given.
    script = textwrap.dedent(f"""\
        import json, shutil, subprocess, sys
        from pathlib import Path
        sys.path.insert(0, {str(project / 'flow')!r})
        import driver, finish, noise

        def fake_run(command, **options):
            out = Path(command[command.index("--out") + 1])
            out.mkdir(parents=True, exist_ok=True)
            if command[0] == "openroad":
                (out / "reroute_nets.txt").write_text("name 0\\n")
                return subprocess.CompletedProcess(command, 0, "[noise] stand-in selection\\n", "")
            shutil.copyfile(command[command.index("--edits") + 1], {str(caught)!r})
            (out / "eco.odb").write_text("eco\\n")
            (out / "eco_report.txt").write_text("  nets 0\\n")
            (out / "eco_record.json").write_text(json.dumps({{"drc_violations": 2, "clock": {{"changed": []}}}}))
            return subprocess.CompletedProcess(command, 0)

        noise.subprocess.run = fake_run
        finish.finish = lambda *arguments, **options: None
        noise.empty_eco(driver, finish, {block!r}, "tool", 1, {{}})
        """)
    result = subprocess.run([sys.executable, "-c", script], cwd=project, capture_output=True, text=True,
                            env=guarded_environment(), timeout=120)
    print(result.stdout + result.stderr)
    assert result.returncode == 0
    assert caught.is_file(), "the ECO was not given an edit list"
    noise_record = json.loads((work / "base-eco0" / "noise.json").read_text())
    assert noise_record["router_violations"] == 2, "compare cannot read the ECO's router violations"
    return caught


def test_noise_empty_edit_list(project, tmp_path):
    caught = empty_edit_list(project, tmp_path, BLOCK)

    # check the format of the specification's edit list
    edits = json.loads(caught.read_text())
    assert set(edits) <= EDIT_KEYS, f"keys outside the edit-list format: {set(edits) - EDIT_KEYS}"
    assert edits["format"] == "miskolc-scan-edits"
    assert edits["version"] == 1
    assert edits["design"] == BLOCK
    assert edits["step"] in EDIT_STEPS
    assert edits["edits"] == []

    # read it as eco does
    sys.path.insert(0, str(REPO / "src"))
    try:
        from miskolc_scan.edits import load_edit_list
        edit_list = load_edit_list(caught)
    finally:
        sys.path.remove(str(REPO / "src"))
    assert edit_list.design == BLOCK and edit_list.edits == []


def test_noise_empty_edit_list_of_a_drop_names_its_top(project, tmp_path):
    caught = empty_edit_list(project, tmp_path, "image_pipeline_drop")
    edits = json.loads(caught.read_text())
    print("design", edits["design"])
    assert edits["design"] == "image_pipeline", "eco refuses an edit list for another design than the database's"


# net selection of the empty-edit ECO

CASE_BLOCK = textwrap.dedent("""\
    import odb, sys
    path, extra = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    tech = odb.dbTech.create(db, "case_tech")
    lib = odb.dbLib.create(db, "case_lib", tech, "/")
    masters = {}
    for name, pins in (("SDF", [("SI", "INPUT"), ("QN", "OUTPUT")]), ("HB", [("A", "INPUT"), ("Y", "OUTPUT")])):
        master = odb.dbMaster.create(lib, name)
        master.setWidth(1000)
        master.setHeight(1000)
        master.setType("CORE")
        for pin, direction in pins:
            odb.dbMTerm.create(master, pin, direction, "SIGNAL")
        master.setFrozen()
        masters[name] = master
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "case")

    # a chain f0 to f6, net n_fK from fK/QN to fK+1/SI
    flops = [odb.dbInst_create(block, masters["SDF"], "f%d" % index) for index in range(7)]
    for index in range(6):
        net = odb.dbNet_create(block, "n_f%d" % index)
        flops[index].findITerm("QN").connect(net)
        flops[index + 1].findITerm("SI").connect(net)

    # one cell more makes each database differ from the others
    odb.dbInst_create(block, masters["HB"], extra)
    odb.write_db(db, path)
    """)


def edit_list(*edits):
    return {"format": "miskolc-scan-edits", "version": 1, "design": "case", "step": "reorder", "scandef": None,
            "edits": [dict(edit, reason="case") for edit in edits]}


def write_eco(close, name, source, edits, tag):
    """One ECO folder as the close leaves it: its job, its edit list and its result."""
    folder = close / name
    (folder / "work").mkdir(parents=True)
    (folder / "edits.json").write_text(json.dumps(edits) + "\n")
    job = {"db": str(source), "edits": str(folder / "edits.json"), "reroute_nets": [],
           "out": str(folder / "eco.odb")}
    (folder / "work" / "job_eco.json").write_text(json.dumps(job, indent=1) + "\n")
    return make_block(folder / "eco.odb", tag)


def make_block(path, tag):
    script = path.parent / f"make_{tag}.py"
    script.write_text(CASE_BLOCK)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(path), tag],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and path.is_file(), result.stdout + result.stderr
    script.unlink()
    return path


def test_noise_takes_the_nets_of_every_eco_of_the_close(project, tmp_path):
    close = tmp_path / "close"
    close.mkdir()
    routed = make_block(tmp_path / "routed.odb", "routed")
    baseline = make_block(tmp_path / "baseline.odb", "baseline")

    # two reorder ECOs and one repair ECO, each on the result of the one before
    first = write_eco(close, "eco1", routed, edit_list(
        {"op": "connect", "inst": "f2", "pin": "SI", "from_net": "n_f1", "to_net": "n_f0"}), "eco1")
    second = write_eco(close, "eco2", first, edit_list(
        {"op": "swap_master", "inst": "f3", "from_master": "SDF", "to_master": "SDF"}), "eco2")
    repair = write_eco(close, "repair1", second, edit_list(
        {"op": "create_net", "net": "hold_1_y"},
        {"op": "add_cell", "inst": "hold_1", "master": "HB", "x_um": 1.0, "y_um": 1.0},
        {"op": "connect", "inst": "hold_1", "pin": "A", "from_net": None, "to_net": "n_f5"},
        {"op": "connect", "inst": "hold_1", "pin": "Y", "from_net": None, "to_net": "hold_1_y"},
        {"op": "connect", "inst": "f6", "pin": "SI", "from_net": "n_f5", "to_net": "hold_1_y"}), "repair1")
    shutil.copyfile(repair, close / "final.odb")

    # a repair folder that an earlier close left, which led nowhere
    write_eco(close, "repair2", routed, edit_list(
        {"op": "connect", "inst": "f5", "pin": "SI", "from_net": "n_f4", "to_net": "n_f3"}), "stale")

    out = tmp_path / "selection"
    command = ["openroad", "-python", "-no_splash", "-exit", str(project / "flow" / "noise.py"), "select",
               "--close", str(close), "--baseline", str(baseline), "--out", str(out)]
    print("running " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(f"exit {result.returncode}\n{result.stdout}{result.stderr}", flush=True)
    assert result.returncode == 0
    summary = json.loads((out / "reroute_nets.json").read_text())

    # n_f5 comes from the repair alone, and the repair's new net, which the
    # baseline lacks, is made up by another scan hop net
    assert summary["tool_nets"] == 6
    assert summary["nets"] == {"n_f0": "name", "n_f1": "name", "n_f2": "name", "n_f3": "name", "n_f5": "name",
                               "n_f4": "fill"}

    # every ECO that led to final.odb, in order, and not the stale folder
    assert list(summary["ecos"]) == ["eco1", "eco2", "repair1"]
    assert "left out repair2" in result.stdout
    assert summary["ecos"] == {"eco1": 2, "eco2": 2, "repair1": 2}
    listed = (out / "reroute_nets.txt").read_text().splitlines()
    assert "eco1, eco2, repair1" in listed[0]
    assert sorted(line for line in listed if not line.startswith("#")) == sorted(summary["nets"])


# retried nets of a tool ECO, on a stand-in database

class Term:
    def __init__(self, inst, pin, net, output):
        self.inst, self.pin, self.net, self.output = inst, pin, net, output

    def isOutputSignal(self):
        return self.output

    def getInst(self):
        return self.inst

    def getMTerm(self):
        return types.SimpleNamespace(getName=lambda: self.pin)

    def getNet(self):
        return self.net


class Inst:
    def __init__(self, name):
        self.name, self.terms = name, []

    def getName(self):
        return self.name

    def getITerms(self):
        return self.terms


class Net:
    def __init__(self, name):
        self.name, self.terms = name, []

    def getName(self):
        return self.name

    def getITerms(self):
        return self.terms

    def getBTerms(self):
        return []

    def isSpecial(self):
        return False


class StandInBlock:
    """A chain f0 to f6, net n_fK from fK/QN to fK+1/SI, as in the case block above"""

    def __init__(self):
        self.insts = {"f%d" % index: Inst("f%d" % index) for index in range(7)}
        self.nets = {}
        for index in range(6):
            net = self.nets["n_f%d" % index] = Net("n_f%d" % index)
            for inst, pin, output in ((self.insts["f%d" % index], "QN", True),
                                      (self.insts["f%d" % (index + 1)], "SI", False)):
                term = Term(inst, pin, net, output)
                inst.terms.append(term)
                net.terms.append(term)

    def findNet(self, name):
        return self.nets.get(name)

    def findInst(self, name):
        return self.insts.get(name)

    def getNets(self):
        return list(self.nets.values())


def stand_in_odb(blocks):
    """An odb module whose read_db gives the stand-in block of each path"""
    def read_db(database, path):
        database.block = blocks[str(path)]

    def create():
        database = types.SimpleNamespace(block=None)
        database.getChip = lambda: types.SimpleNamespace(getBlock=lambda: database.block)
        return database

    return types.SimpleNamespace(dbDatabase=types.SimpleNamespace(create=create), read_db=read_db)


def noise_module():
    sys.path.insert(0, str(REPO / "flow"))
    try:
        import noise
    finally:
        sys.path.remove(str(REPO / "flow"))
    return noise


def write_job(folder, db, edits, **lists):
    (folder / "work").mkdir(parents=True, exist_ok=True)
    (folder / "edits.json").write_text(json.dumps(edit_list(*edits)) + "\n")
    job = dict({"db": str(db), "edits": str(folder / "edits.json"), "reroute_nets": [],
                "out": str(folder / "eco.odb")}, **lists)
    (folder / "work" / "job_eco.json").write_text(json.dumps(job, indent=1) + "\n")
    return job


def test_eco_nets_take_the_nets_retried_after_drt_1231(tmp_path):
    noise = noise_module()
    job = write_job(tmp_path, "routed.odb", [
        {"op": "connect", "inst": "f2", "pin": "SI", "from_net": "n_f1", "to_net": "n_f0"},
        {"op": "remove_net", "net": "n_f5"}],
        reroute_nets=["n_f3"], retried_nets=["n_f4", "n_f3", "n_f5"])
    nets = noise.eco_nets(stand_in_odb({"routed.odb": StandInBlock()}), job)
    print("nets of the ECO: %s" % nets, flush=True)
    assert sorted(nets) == ["n_f0", "n_f1", "n_f3", "n_f4"]
    assert nets["n_f4"] == {"driver": "f4/QN", "scan_loads": ["f5"]}
    assert nets["n_f0"]["scan_loads"] == ["f1", "f2"]


def test_selection_reroutes_a_retried_net_of_the_baseline(tmp_path, monkeypatch):
    noise = noise_module()
    close = tmp_path / "close"
    folder = close / "eco1"
    write_job(folder, tmp_path / "routed.odb", [
        {"op": "connect", "inst": "f2", "pin": "SI", "from_net": "n_f1", "to_net": "n_f0"}],
        reroute_nets=[], retried_nets=["n_f4"], attempt=2)
    (folder / "eco.odb").write_text("result of eco1\n")
    shutil.copyfile(folder / "eco.odb", close / "final.odb")
    baseline = tmp_path / "baseline.odb"
    blocks = {str(tmp_path / "routed.odb"): StandInBlock(), str(baseline): StandInBlock()}
    monkeypatch.setitem(sys.modules, "odb", stand_in_odb(blocks))
    noise.select_nets(close, baseline, tmp_path / "selection")
    summary = json.loads((tmp_path / "selection" / "reroute_nets.json").read_text())
    print("selection: %s" % summary["nets"], flush=True)
    assert summary["tool_nets"] == 3
    assert summary["nets"] == {"n_f0": "name", "n_f1": "name", "n_f4": "name"}
