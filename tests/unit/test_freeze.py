# Frozen baseline check

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
BLOCK = "image_pipeline"
MANIFEST = Path("blocks") / BLOCK / "freeze.json"
FINDINGS = ("changed", "missing", "new", "dropped", "rule", "block")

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
