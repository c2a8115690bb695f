#!/usr/bin/env python3
"""Baseline freeze manifest."""

import argparse
import ast
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# The rule is stored in the manifest, and a check against a manifest written
# under another rule fails.
RULE = [
    "every file under blocks/BLOCK/flow/",
    "for each configuration in blocks/BLOCK/flow/block.yaml: its design and chains files",
    "in each design file: every path under files and inc (a folder gives every file under it), "
    "flow.config and every path under flow.sdc",
    "in the file named by config in block.yaml, evaluated by make with DESIGN_NAME set to each "
    "configuration: every word of every variable set in that file that is an absolute path "
    "inside the repository and not a folder",
    "flow/driver.py, and every string constant in it that is the name of a file in flow/",
    "for each configuration: signoff/CONFIGURATION.toml, the files it includes, and every string "
    "in them that contains a slash and no space, dollar or wildcard",
    "never a path under build/ or src/, nor blocks/BLOCK/settings.yaml",
]
EXCLUDED = ["build/", "src/", "blocks/{block}/settings.yaml"]
COMMAND = "python3 flow/freeze.py write --block {block}"
# A configuration's own manifest applies the rule to that configuration alone.
SCOPE = "configuration {configuration} alone: 'each configuration' in the rule means this one"


class CannotCheck(Exception):
    pass


def say(message):
    print(f"[freeze] {message}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_block_yaml(path):
    """Nested mappings of plain scalars, the only YAML that block.yaml holds."""
    root = {}
    stack = [(-1, root)]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = re.sub(r"(^|\s)#.*$", "", line).rstrip()
        if not text.strip():
            continue
        indent = len(text) - len(text.lstrip(" "))
        match = re.fullmatch(r"([A-Za-z0-9_.-]+):(?:\s+(.*))?", text.strip())
        value = (match.group(2) or "") if match else ""
        words = re.fullmatch(r"\[([A-Za-z0-9_., -]*)\]", value)
        if match is None or (value.startswith(("[", "{", "|", ">", "&", "*", "-")) and words is None):
            raise CannotCheck(f"{path}:{number}: unsupported YAML: {line.strip()}")
        while indent <= stack[-1][0]:
            stack.pop()
        parent = stack[-1][1]
        if match.group(2) is None:
            parent[match.group(1)] = {}
            stack.append((indent, parent[match.group(1)]))
        elif words is not None:
            parent[match.group(1)] = [word.strip() for word in words.group(1).split(",") if word.strip()]
        else:
            parent[match.group(1)] = match.group(2).strip().strip("'\"")
    return root


class Selection:
    def __init__(self, root, block):
        self.root = root
        self.block = block
        self.paths = {}
        self.excluded = [item.format(block=block) for item in EXCLUDED]

    def relative(self, path):
        """Repository path of an absolute or repository-relative path, or None outside it."""
        path = Path(path)
        if not path.is_absolute():
            path = self.root / path
        try:
            return Path(os.path.normpath(path)).relative_to(self.root).as_posix()
        except ValueError:
            return None

    def add(self, path, source):
        name = self.relative(path)
        if name is None:
            return
        if any(name == item or name.startswith(item) for item in self.excluded if item.endswith("/")):
            return
        if name in self.excluded:
            return
        self.paths.setdefault(name, source)

    def add_tree(self, folder, source):
        folder = self.root / folder
        for path in sorted(folder.rglob("*")):
            if path.is_file():
                self.add(path, source)

    def count(self, source):
        return sum(1 for value in self.paths.values() if value == source)


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotCheck(f"cannot read {path}: {error}")


def make_words(root, config, design_name):
    """Words of every variable that config sets, as make evaluates them."""
    script = (f"include {config}\n"
              "$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file override,$(origin $(name))),"
              "$(info FREEZE $(name)=$($(name)))))\n"
              ".PHONY: freeze-print\nfreeze-print: ; @:\n")
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-",
                                 f"DESIGN_NAME={design_name}", "freeze-print"],
                                input=script, capture_output=True, text=True, cwd=root, env=env,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotCheck(f"make could not evaluate {config}: {error}")
    if result.returncode != 0:
        raise CannotCheck(f"make could not evaluate {config}:\n{result.stderr.strip()}")
    words = []
    for line in result.stdout.splitlines():
        match = re.match(r"^FREEZE ([.A-Za-z_][.A-Za-z0-9_]*)=(.*)$", line)
        if match is None:
            raise CannotCheck(f"unexpected line from make on {config}: {line}")
        words += match.group(2).split()
    return words


def toml_strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from toml_strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from toml_strings(item)


def select(root, block, configuration=None):
    selection = Selection(root, block)
    block_flow = root / "blocks" / block / "flow"
    settings = block_flow / "block.yaml"
    if not settings.is_file():
        raise CannotCheck(f"no {settings.relative_to(root)} for block {block}")

    # block flow folder
    selection.add_tree(block_flow.relative_to(root), "block flow folder")
    say(f"block flow folder: {selection.count('block flow folder')} files")

    # configurations and their design and chain files
    data = read_block_yaml(settings)
    configurations = data.get("configurations")
    if not isinstance(configurations, dict) or not configurations or "config" not in data:
        raise CannotCheck(f"{settings.relative_to(root)} names no config or no configurations")
    if configuration is not None:
        if configuration not in configurations:
            raise CannotCheck(f"{settings.relative_to(root)} has no configuration {configuration}")
        configurations = {configuration: configurations[configuration]}
    designs = []
    for name, entry in configurations.items():
        for key in ("design", "chains"):
            if not isinstance(entry, dict) or key not in entry:
                raise CannotCheck(f"configuration {name} in block.yaml has no {key}")
            selection.add(entry[key], "block.yaml")
        designs.append(root / entry["design"])
    say(f"configurations {', '.join(configurations)}: {selection.count('block.yaml')} files")

    # design files
    for design in designs:
        data_design = read_json(design)
        flow = data_design.get("flow") or {}
        for item in list(data_design.get("files", [])) + list(data_design.get("inc", [])):
            if (root / item).is_dir():
                selection.add_tree(item, "design")
            else:
                selection.add(item, "design")
        if "config" in flow:
            selection.add(flow["config"], "design")
        for item in flow.get("sdc", []):
            selection.add(item, "design")
    say(f"design files: {selection.count('design')} more files")

    # flow settings through make
    config = root / data["config"]
    if not config.is_file():
        raise CannotCheck(f"no flow settings {data['config']}")
    for name in configurations:
        for word in make_words(root, config, name):
            if word.startswith("/") and not Path(word).is_dir():
                selection.add(word, "config.mk")
    say(f"{data['config']}: {selection.count('config.mk')} more files")

    # stage driver and the scripts it names
    driver = root / "flow" / "driver.py"
    if not driver.is_file():
        raise CannotCheck("no flow/driver.py")
    selection.add(driver, "driver.py")
    try:
        tree = ast.parse(driver.read_text(), filename=str(driver))
    except SyntaxError as error:
        raise CannotCheck(f"cannot parse flow/driver.py: {error}")
    for node in ast.walk(tree):
        if isinstance(node, ast.Constant) and isinstance(node.value, str) \
                and "/" not in node.value and (root / "flow" / node.value).is_file():
            selection.add(root / "flow" / node.value, "driver.py")
    say(f"flow/driver.py: {selection.count('driver.py')} more files")

    # sign-off configurations and their includes
    pending = [Path("signoff") / f"{name}.toml" for name in configurations]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.add(current)
        selection.add(current, "signoff")
        try:
            data_signoff = tomllib.loads((root / current).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CannotCheck(f"cannot read {current}: {error}")
        includes = data_signoff.get("include", [])
        pending += [Path(item) for item in ([includes] if isinstance(includes, str) else includes)]
        for text in toml_strings(data_signoff):
            if "/" in text and not re.search(r"[\s$*?\[]", text):
                selection.add(text, "signoff")
    say(f"sign-off configurations: {selection.count('signoff')} more files")

    return sorted(configurations), selection.paths


def manifest_path(args, root):
    if args.manifest:
        return Path(args.manifest).resolve()
    if args.configuration:
        return root / "blocks" / args.block / f"freeze_{args.configuration}.json"
    return root / "blocks" / args.block / "freeze.json"


def write(args, root):
    configurations, paths = select(root, args.block, args.configuration)
    absent = [name for name in paths if not (root / name).is_file()]
    if absent:
        raise CannotCheck("selected files do not exist: " + ", ".join(sorted(absent)))
    command = COMMAND.format(block=args.block)
    if args.configuration:
        command += f" --configuration {args.configuration}"
    manifest = {
        "generated": f"by flow/freeze.py, with '{command}' from the repository root; do not edit",
        "block": args.block,
        "configurations": configurations,
        "rule": RULE,
        "excluded": [item.format(block=args.block) for item in EXCLUDED],
        "files": [{"path": name, "sha256": digest(root / name)} for name in sorted(paths)],
    }
    if args.configuration:
        manifest["scope"] = SCOPE.format(configuration=args.configuration)
    target = manifest_path(args, root)
    target.write_text(json.dumps(manifest, indent=2) + "\n")
    say(f"PASS: wrote {len(paths)} files to {target}")
    return 0


def check(args, root):
    target = manifest_path(args, root)
    say(f"manifest {target}")
    manifest = read_json(target)
    if not isinstance(manifest, dict) or not isinstance(manifest.get("files"), list):
        raise CannotCheck(f"{target} holds no file list")
    try:
        frozen = {entry["path"]: entry["sha256"] for entry in manifest["files"]}
    except (TypeError, KeyError) as error:
        raise CannotCheck(f"{target} has a file entry without path or sha256: {error}")

    problems = []
    if manifest.get("block") != args.block:
        problems.append(f"block: manifest is for {manifest.get('block')}, not {args.block}")
    if manifest.get("rule") != RULE:
        problems.append("rule: the manifest was written under another selection rule")
    scope = SCOPE.format(configuration=args.configuration) if args.configuration else None
    if manifest.get("scope") != scope:
        problems.append(f"scope: the manifest covers {manifest.get('scope') or 'every configuration'}, "
                        f"the check {scope or 'every configuration'}")

    _, paths = select(root, args.block, args.configuration)
    for name in sorted(set(paths) | set(frozen)):
        present = (root / name).is_file()
        if not present:
            problems.append(f"missing: {name}")
        elif name not in frozen:
            problems.append(f"new: {name}")
        elif name not in paths:
            problems.append(f"dropped: {name} is no longer selected")
        elif digest(root / name) != frozen[name]:
            problems.append(f"changed: {name}")
    for problem in problems:
        say(f"  {problem}")

    if problems:
        noun = "difference" if len(problems) == 1 else "differences"
        say(f"FAIL: {len(problems)} {noun} against {len(frozen)} frozen files")
        return 1
    say(f"PASS: {len(frozen)} files match the manifest")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--block", required=True, help="folder under blocks/, such as image_pipeline")
    parser.add_argument("--configuration",
                        help="one configuration of block.yaml alone, manifest default blocks/BLOCK/freeze_NAME.json")
    parser.add_argument("--manifest", help="manifest path, default blocks/BLOCK/freeze.json")
    parser.add_argument("--root", help="repository to read, default the one holding this script")
    args = parser.parse_args()

    root = Path(args.root).resolve() if args.root else PROJECT
    say(f"{args.action} {args.block}{' configuration ' + args.configuration if args.configuration else ''} in {root}")
    try:
        code = write(args, root) if args.action == "write" else check(args, root)
    except (CannotCheck, OSError) as error:
        say(f"FAIL: cannot {args.action}: {error}")
        code = 2
    sys.exit(code)


if __name__ == "__main__":
    main()
