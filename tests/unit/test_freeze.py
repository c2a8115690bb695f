# Frozen baseline check

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest
import yaml

REPO = Path(__file__).resolve().parents[2]
BLOCK = "image_pipeline"
MANIFEST = Path("blocks") / BLOCK / "freeze.json"
FINDINGS = ("changed", "missing", "new", "dropped", "rule", "block", "scope")
DROP = "image_pipeline_drop"
DROP_MANIFEST = Path("blocks") / BLOCK / f"freeze_{DROP}.json"

# Copy what the rule reads, plus src/ and the make fragments so that edits there can be tried.
COPIED = ["Makefile", "mk", "flow", "signoff", "src", f"blocks/{BLOCK}"]


def copy_tree(target):
    for name in COPIED:
        source = REPO / name
        if source.is_dir():
            shutil.copytree(source, target / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
    return target


def run_check(root, *extra):
    command = [sys.executable, str(REPO / "flow" / "freeze.py"), "check", "--block", BLOCK,
               "--root", str(root), *extra]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=60)
    print(f"exit {result.returncode}\n{result.stdout}{result.stderr}")
    return result


def verdict(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("[freeze] PASS")
             or line.startswith("[freeze] FAIL")]
    assert len(lines) == 1, f"expected one verdict line, got {lines}\n{result.stdout}{result.stderr}"
    return lines[0]


def findings(result):
    # The document gives no layout for a finding line, so "[freeze] WORD: text" is assumed.
    found = []
    for line in result.stdout.splitlines():
        match = re.match(r"\[freeze\]\s+(\w+):\s*(.*)", line)
        if match and match.group(1) in FINDINGS:
            found.append((match.group(1), match.group(2)))
    return found


def listed(root):
    return {entry["path"] for entry in json.loads((root / MANIFEST).read_text())["files"]}


def assert_finding(result, word, path=None):
    hits = [text for kind, text in findings(result) if kind == word and (path is None or path in text)]
    assert hits, f"no '{word}' finding for {path or 'the manifest'} in:\n{result.stdout}{result.stderr}"
    assert result.returncode == 1, f"a finding must exit 1, got {result.returncode}"
    assert verdict(result).startswith("[freeze] FAIL"), "a finding must give a FAIL verdict"


@pytest.fixture(scope="session")
def template(tmp_path_factory):
    # Write a fresh manifest in the copy, so that the findings below do not hang on the committed one.
    root = copy_tree(tmp_path_factory.mktemp("frozen"))
    written = subprocess.run([sys.executable, "flow/freeze.py", "write", "--block", BLOCK],
                             cwd=root, capture_output=True, text=True, timeout=60)
    assert written.returncode == 0, f"freeze.py write failed in the copy:\n{written.stdout}{written.stderr}"
    return root


@pytest.fixture
def tree(template, tmp_path):
    root = tmp_path / "tree"
    shutil.copytree(template, root)
    return root


def test_committed_tree_passes_against_committed_manifest(tmp_path):
    root = copy_tree(tmp_path / "tree")
    result = run_check(root)
    assert result.returncode == 0, f"committed tree differs from its manifest:\n{result.stdout}{result.stderr}"
    assert verdict(result).startswith("[freeze] PASS"), "committed tree must give a PASS verdict"
    assert not findings(result), f"a passing check printed findings: {findings(result)}"


def test_fresh_copy_passes(tree):
    result = run_check(tree)
    assert result.returncode == 0 and verdict(result).startswith("[freeze] PASS"), \
        f"unedited copy must pass:\n{result.stdout}{result.stderr}"


def test_changed_byte_in_frozen_sdc_is_changed(tree):
    path = f"blocks/{BLOCK}/flow/{BLOCK}.sdc"
    assert path in listed(tree), f"{path} must be frozen for this test"
    data = bytearray((tree / path).read_bytes())
    middle = len(data) // 2
    data[middle] = ord("x") if data[middle] != ord("x") else ord("y")
    (tree / path).write_bytes(bytes(data))
    assert_finding(run_check(tree), "changed", path)


def test_removed_frozen_file_is_missing(tree):
    path = f"blocks/{BLOCK}/rtl/reset_sync.sv"
    assert path in listed(tree), f"{path} must be frozen for this test"
    (tree / path).unlink()
    assert_finding(run_check(tree), "missing", path)


def test_new_file_in_block_flow_folder_is_new(tree):
    path = f"blocks/{BLOCK}/flow/extra_hook.tcl"
    (tree / path).write_text("puts extra\n")
    assert_finding(run_check(tree), "new", path)


def test_removed_hook_line_in_config_mk_is_dropped(tree):
    config = tree / "blocks" / BLOCK / "flow" / "config.mk"
    hook = "export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pre_cts.tcl\n"
    text = config.read_text()
    assert hook in text and "flow/pre_cts.tcl" in listed(tree), "the PRE_CTS_TCL hook must be frozen"
    config.write_text(text.replace(hook, ""))
    result = run_check(tree)
    assert_finding(result, "dropped", "flow/pre_cts.tcl")
    assert_finding(result, "changed", f"blocks/{BLOCK}/flow/config.mk")


def test_manifest_of_another_block_is_block(tree):
    manifest = json.loads((tree / MANIFEST).read_text())
    manifest["block"] = "entropy_coder"
    (tree / MANIFEST).write_text(json.dumps(manifest, indent=2))
    assert_finding(run_check(tree), "block")


def test_edited_stored_rule_is_rule(tree):
    manifest = json.loads((tree / MANIFEST).read_text())
    assert manifest.get("rule"), "the manifest must store its rule"
    manifest["rule"][0] = manifest["rule"][0].replace("every file", "every Tcl file")
    (tree / MANIFEST).write_text(json.dumps(manifest, indent=2))
    assert_finding(run_check(tree), "rule")


def break_manifest(root, how):
    path = root / MANIFEST
    if how == "absent":
        path.unlink()
        return
    if how == "not json":
        path.write_text(path.read_text()[:-40])
        return
    manifest = json.loads(path.read_text())
    if how == "no file list":
        del manifest["files"]
    elif how == "entry without sha256":
        del manifest["files"][0]["sha256"]
    path.write_text(json.dumps(manifest, indent=2))


@pytest.mark.parametrize("how", ["absent", "not json", "no file list", "entry without sha256"])
def test_unusable_manifest_exits_2(tree, how):
    break_manifest(tree, how)
    result = run_check(tree)
    assert result.returncode == 2, f"manifest {how}: expected exit 2, got {result.returncode}\n{result.stdout}"
    assert "Traceback" not in result.stderr, f"manifest {how}: the check crashed\n{result.stderr}"
    assert "[freeze] PASS" not in result.stdout, f"manifest {how}: a check that cannot run passed"


def test_missing_manifest_path_exits_2(tree):
    result = run_check(tree, "--manifest", str(tree / "nowhere.json"))
    assert result.returncode == 2, f"--manifest to a missing file: expected exit 2, got {result.returncode}"


@pytest.mark.parametrize("area", ["settings", "src"])
def test_edit_of_tuned_file_passes(tree, area):
    if area == "settings":
        target = tree / "blocks" / BLOCK / "settings.yaml"
    else:
        target = min((tree / "src").rglob("*.py"))
    path = target.relative_to(tree)
    assert target.is_file(), f"{path} must exist for this test"
    with target.open("a") as stream:
        stream.write("\n# edited by test\n")
    result = run_check(tree)
    assert result.returncode == 0, f"editing {path} must not fail the check:\n{result.stdout}"
    assert verdict(result).startswith("[freeze] PASS"), f"editing {path} must keep a PASS verdict"


def test_block_yaml_list_of_words_is_read_and_other_flow_forms_refused(tmp_path):
    sys.path.insert(0, str(REPO / "flow"))
    import freeze

    path = tmp_path / "block.yaml"
    path.write_text("configurations:\n  block:\n    corner_modes: [cts, grt, report]\n")
    print("reading a list of words")
    assert freeze.read_block_yaml(path)["configurations"]["block"]["corner_modes"] == ["cts", "grt", "report"]
    for value in ["[cts, [grt]]", "{a: b}", "- cts"]:
        path.write_text(f"configurations:\n  block:\n    corner_modes: {value}\n")
        print("refusing", value)
        with pytest.raises(freeze.CannotCheck):
            freeze.read_block_yaml(path)


# one configuration alone
def run_freeze(root, action, *extra):
    command = [sys.executable, "flow/freeze.py", action, "--block", BLOCK, *extra]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=60)
    print(f"$ {' '.join(command[1:])}\nexit {result.returncode}\n{result.stdout}{result.stderr}")
    return result


def configurations(root):
    return yaml.safe_load((root / "blocks" / BLOCK / "flow" / "block.yaml").read_text())["configurations"]


def signoff_closure(root, name):
    """signoff/NAME.toml and the files that it includes, as the document's rule 6 reads them"""
    found, pending = [], [f"signoff/{name}.toml"]
    while pending:
        current = pending.pop(0)
        if current in found:
            continue
        found.append(current)
        includes = tomllib.loads((root / current).read_text()).get("include", [])
        pending += [includes] if isinstance(includes, str) else list(includes)
    return set(found)


def append(path, text):
    with path.open("a") as stream:
        stream.write(text)


@pytest.fixture(scope="session")
def drop_template(template, tmp_path_factory):
    # Write the drop's manifest afresh beside a fresh whole-block one, after removing the committed copy.
    root = tmp_path_factory.mktemp("frozen_drop") / "tree"
    shutil.copytree(template, root)
    (root / DROP_MANIFEST).unlink()
    whole = (root / MANIFEST).read_bytes()
    written = run_freeze(root, "write", "--configuration", DROP)
    assert written.returncode == 0, f"write --configuration {DROP} failed"
    assert (root / MANIFEST).read_bytes() == whole, "writing one configuration must leave freeze.json alone"
    return root


@pytest.fixture
def drop_tree(drop_template, tmp_path):
    root = tmp_path / "tree"
    shutil.copytree(drop_template, root)
    return root


def test_configuration_manifest_holds_that_configuration_alone(drop_template):
    root = drop_template
    path = root / DROP_MANIFEST
    assert path.is_file(), f"write --configuration {DROP} wrote no {DROP_MANIFEST}"
    manifest = json.loads(path.read_text())
    files = [entry["path"] for entry in manifest["files"]]
    print(f"{DROP_MANIFEST}: {len(files)} files, scope {manifest.get('scope')!r}")
    assert manifest.get("block") == BLOCK
    assert isinstance(manifest.get("scope"), str) and DROP in manifest["scope"], "the scope line must name the configuration"
    assert not json.loads((root / MANIFEST).read_text()).get("scope"), "the whole-block manifest has no scope line"
    assert files == sorted(files), "the file list must be sorted by path"
    for entry in manifest["files"]:
        assert hashlib.sha256((root / entry["path"]).read_bytes()).hexdigest() == entry["sha256"], entry["path"]

    # design, chains and sign-off files of this configuration, none of the others
    named = configurations(root)
    own = {named[DROP]["design"], named[DROP]["chains"]} | signoff_closure(root, DROP)
    others = set()
    for name, entry in named.items():
        if name != DROP:
            others |= {entry["design"], entry["chains"]} | signoff_closure(root, name)
    others -= own
    print(f"own {sorted(own)}\nother configurations only {sorted(others)}")
    assert others, "the block must have files that only another configuration uses"
    assert own <= set(files), f"missing from the manifest: {sorted(own - set(files))}"
    assert not others & set(files), f"another configuration's files are listed: {sorted(others & set(files))}"

    # the rest of the rule still applies
    flow_folder = {path.relative_to(root).as_posix() for path in (root / "blocks" / BLOCK / "flow").rglob("*")
                   if path.is_file()}
    assert flow_folder <= set(files) and "flow/driver.py" in files


def test_configuration_check_passes_on_unchanged_tree(drop_tree):
    result = run_check(drop_tree, "--configuration", DROP)
    assert result.returncode == 0, f"unchanged tree must pass:\n{result.stdout}"
    assert verdict(result).startswith("[freeze] PASS") and not findings(result)


def test_committed_configuration_manifest_passes(tmp_path):
    root = copy_tree(tmp_path / "tree")
    result = run_check(root, "--configuration", DROP)
    assert result.returncode == 0, f"committed tree differs from {DROP_MANIFEST}:\n{result.stdout}"
    assert verdict(result).startswith("[freeze] PASS")


@pytest.mark.parametrize("path, text", [(f"blocks/{BLOCK}/design_drop.json", "\n"),
                                        (f"signoff/{DROP}.toml", "# edited by test\n")])
def test_changed_file_of_the_configuration_is_changed(drop_tree, path, text):
    manifest = json.loads((drop_tree / DROP_MANIFEST).read_text())
    assert path in {entry["path"] for entry in manifest["files"]}, f"{path} must be frozen for this test"
    append(drop_tree / path, text)
    result = run_check(drop_tree, "--configuration", DROP)
    assert_finding(result, "changed", path)


@pytest.mark.parametrize("path, text", [(f"blocks/{BLOCK}/design_lite.json", "\n"),
                                        (f"blocks/{BLOCK}/chains_lite.yaml", "# edited by test\n"),
                                        (f"blocks/{BLOCK}/design.json", "\n"),
                                        ("signoff/image_pipeline_lite.toml", "# edited by test\n")])
def test_file_of_another_configuration_does_not_fail_it(drop_tree, path, text):
    manifest = json.loads((drop_tree / DROP_MANIFEST).read_text())
    assert path not in {entry["path"] for entry in manifest["files"]}, f"{path} is frozen for {DROP}"
    assert path in listed(drop_tree), f"{path} must be frozen for the whole block"
    append(drop_tree / path, text)
    result = run_check(drop_tree, "--configuration", DROP)
    assert result.returncode == 0, f"a change to {path} must not fail {DROP}:\n{result.stdout}"
    assert verdict(result).startswith("[freeze] PASS")

    # the whole block still sees it
    assert_finding(run_check(drop_tree), "changed", path)


def test_whole_block_manifest_checked_for_one_configuration_is_scope(drop_tree):
    result = run_check(drop_tree, "--configuration", DROP, "--manifest", str(drop_tree / MANIFEST))
    assert_finding(result, "scope")


def test_configuration_manifest_checked_for_the_whole_block_is_scope(drop_tree):
    result = run_check(drop_tree, "--manifest", str(drop_tree / DROP_MANIFEST))
    assert_finding(result, "scope")


def test_manifest_of_another_configuration_is_scope(drop_tree):
    other = "image_pipeline_lite"
    assert run_freeze(drop_tree, "write", "--configuration", other).returncode == 0
    written = drop_tree / "blocks" / BLOCK / f"freeze_{other}.json"
    assert written.is_file()
    result = run_check(drop_tree, "--configuration", DROP, "--manifest", str(written))
    assert_finding(result, "scope")


@pytest.mark.parametrize("action", ["check", "check with a manifest", "write"])
def test_configuration_not_in_block_yaml_exits_2(drop_tree, action):
    name = "image_pipeline_nowhere"
    assert name not in configurations(drop_tree)
    target = drop_tree / "blocks" / BLOCK / f"freeze_{name}.json"

    # a manifest at the default path keeps the exit from coming from a missing file
    if action == "check with a manifest":
        shutil.copy2(drop_tree / DROP_MANIFEST, target)
    result = run_freeze(drop_tree, action.split()[0], "--configuration", name)
    assert result.returncode == 2, f"{action} of an unknown configuration: expected exit 2, got {result.returncode}"
    assert "Traceback" not in result.stderr
    assert "[freeze] PASS" not in result.stdout
    if action == "check with a manifest":
        assert "block.yaml" in result.stdout, "the message must say that block.yaml does not name it"
    else:
        assert not target.exists(), "a manifest was written"


# make freeze-check on a copy of the repository
def copy_for_make(target):
    for name in ["Makefile", "mk", "flow", "signoff", "src", "blocks"]:
        source = REPO / name
        if source.is_dir():
            shutil.copytree(source, target / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            target.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
    return target


def run_make(root, *variables):
    # The copy's flow/freeze.py takes the copy as its root, since the target passes no --root.
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    command = ["make", "--no-print-directory", "-C", str(root), "freeze-check", *variables]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=env)
    print(f"$ {' '.join(command)}\nexit {result.returncode}\n{result.stdout}{result.stderr}")
    return result


def test_make_freeze_check_covers_the_drop_configuration(tmp_path):
    root = copy_for_make(tmp_path / "repo")
    result = run_make(root)
    assert result.returncode == 0, "make freeze-check must pass on the committed tree"
    passes = [line for line in result.stdout.splitlines() if line.startswith("[freeze] PASS")]
    assert len(passes) == 3, f"expected a PASS for two blocks and one configuration: {passes}"
    assert f"configuration {DROP}" in result.stdout, "the default FREEZE_CONFIGURATIONS must check the drop"

    # a drop-only file
    path = f"blocks/{BLOCK}/design_drop.json"
    named = configurations(root)
    assert [name for name, entry in named.items() if path in entry.values()] == [DROP]
    append(root / path, "\n")
    result = run_make(root)
    assert result.returncode != 0, f"make freeze-check must fail after {path} changed"
    assert f"changed: {path}" in result.stdout

    # the configuration's own check catches it with the whole block left out
    result = run_make(root, "FREEZE_BLOCKS=entropy_coder")
    assert result.returncode != 0 and f"changed: {path}" in result.stdout
    result = run_make(root, "FREEZE_BLOCKS=entropy_coder", "FREEZE_CONFIGURATIONS=")
    assert result.returncode == 0, "with neither check on the image pipeline the change goes unseen"
