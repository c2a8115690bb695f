# User guide settings table against the code

import dataclasses
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan.settings import Settings  # noqa: E402

GUIDE = os.path.join(ROOT, "doc", "user_guide.rst")
COLUMNS = ["key", "stage", "unit", "default", "accepted values", "meaning"]


def list_tables(lines):
    """Every list-table as (first line index, rows), each row a list of cell texts."""
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        start = index
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index]
            if line.startswith("   * - "):
                rows.append([line[len("   * - "):].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[len("     - "):].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            index += 1
        tables.append((start, rows))
    return tables


def settings_table():
    with open(GUIDE) as stream:
        lines = stream.read().splitlines()
    heading = [index for index in range(len(lines) - 1)
               if lines[index] == "Settings" and re.fullmatch(r"[~=^-]{8,}", lines[index + 1])]
    assert heading, "the user guide has no Settings heading"
    tables = [rows for start, rows in list_tables(lines) if start > heading[0]]
    assert tables, "the user guide's Settings section has no list-table"
    rows = tables[0]
    print("settings table: %d rows after the header" % (len(rows) - 1))
    assert rows and rows[0] == COLUMNS, "the settings table's header is %r, not %r" % (rows[0] if rows else None,
                                                                                     COLUMNS)
    return rows[1:]


def literal(text):
    match = re.fullmatch(r"``(.*)``", text)
    assert match, "setting name or value %r is not written as a literal" % text
    return match.group(1)


def parse_default(text, kind):
    """The table's default in the type of the setting; an entry it cannot read fails."""
    if kind is list:
        inner = literal(text)
        assert inner.startswith("[") and inner.endswith("]"), "list default %r is not [A, B]" % text
        return [item.strip() for item in inner[1:-1].split(",") if item.strip()]
    if kind is str:
        return literal(text)
    if kind is int:
        assert re.fullmatch(r"\d+", text), "whole-number default %r is no whole number" % text
        return int(text)
    assert re.fullmatch(r"\d+(\.\d+)?", text), "number default %r is no number" % text
    return float(text)


def default_of(item):
    if item.default_factory is not dataclasses.MISSING:
        return item.default_factory()
    return item.default


def test_settings_table_matches_the_code():
    code = {item.name: item for item in dataclasses.fields(Settings)}
    rows = settings_table()
    for row in rows:
        assert len(row) == len(COLUMNS), "row %r has %d cells, not %d" % (row, len(row), len(COLUMNS))
    keys = [literal(row[0]) for row in rows]
    assert len(keys) == len(set(keys)), "a key is listed twice: %s" % keys
    print("guide keys: %s" % ", ".join(keys))
    print("code keys:  %s" % ", ".join(code))
    assert set(keys) - set(code) == set(), "keys in the guide that the code lacks"
    assert set(code) - set(keys) == set(), "keys in the code that the guide lacks"

    for key, row in zip(keys, rows):
        expected = default_of(code[key])
        written = parse_default(row[3], type(expected))
        print("%-24s guide %-44r code %r" % (key, written, expected))
        assert written == expected, "default of %s is %r in the guide but %r in the code" % (key, written, expected)


def test_the_reader_refuses_a_wrong_or_unreadable_default():
    with pytest.raises(AssertionError):
        parse_default("3,0", float)
    with pytest.raises(AssertionError):
        parse_default("DLLx1_ASAP7_75t_R", str)
    assert parse_default("``[A, B]``", list) == ["A", "B"]
    assert parse_default("0.05", float) == 0.05


def replay_messages():
    """Fixed text of every ScanError message that replay.py raises, split at its placeholders."""
    import ast

    path = os.path.join(ROOT, "src", "miskolc_scan", "replay.py")
    with open(path) as stream:
        tree = ast.parse(stream.read())
    messages = []
    for node in ast.walk(tree):
        if not (isinstance(node, ast.Raise) and isinstance(node.exc, ast.Call)
                and getattr(node.exc.func, "id", None) == "ScanError"):
            continue
        text = node.exc.args[0]
        if isinstance(text, ast.BinOp):
            text = text.left
        assert isinstance(text, ast.Constant), "replay.py:%d raises a message that is no string" % node.lineno
        messages.append((node.lineno, text.value))
    assert messages, "replay.py raises no ScanError"
    return messages


def test_every_replay_refusal_is_in_the_user_guide():
    with open(GUIDE) as stream:
        lines = stream.read().splitlines()
    heading = [index for index in range(len(lines) - 1)
               if lines[index] == "replay" and re.fullmatch(r"~{6,}", lines[index + 1])]
    assert heading, "the user guide has no replay heading under Refusals"
    end = next((index for index in range(heading[0] + 2, len(lines) - 1)
                if re.fullmatch(r"[~=^-]{4,}", lines[index + 1])), len(lines))
    section = re.sub(r"\s+", " ", " ".join(lines[heading[0]:end]).replace("``", ""))

    missing = []
    for number, message in replay_messages():
        fragments = [part.strip() for part in re.split(r"%[sdr]", message)]
        absent = [part for part in fragments if len(part) >= 4 and part not in section]
        print("replay.py:%d %s" % (number, "listed" if not absent else "missing %r" % absent[0]))
        if absent:
            missing.append("replay.py:%d %r" % (number, message))
    assert not missing, "refusals missing from the user guide's replay table:\n" + "\n".join(missing)
