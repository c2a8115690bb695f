"""Stamp of the tool's close in the post-route step"""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import post_route  # noqa: E402


def inputs_in(folder):
    files = {}
    for name in ["routed", "spef", "scandef", "chains"]:
        path = folder / f"{name}.txt"
        path.write_text(f"{name} content\n")
        files[name] = path
    return files


def closed(folder):
    close = folder / "close"
    close.mkdir()
    for name in post_route.CLOSE_RESULTS:
        (close / name).write_text("result\n")
    return close


def test_close_with_the_same_inputs_is_up_to_date(tmp_path):
    inputs = inputs_in(tmp_path)
    close = closed(tmp_path)
    stamp = tmp_path / "close.json"
    digest = post_route.close_digest(inputs, [])
    stamp.write_text(json.dumps({"digest": digest}))
    print("digest", digest)
    assert post_route.close_is_current(stamp, digest, close)
    assert post_route.close_digest(inputs, []) == digest


def test_changed_input_content_runs_the_close_again(tmp_path):
    inputs = inputs_in(tmp_path)
    close = closed(tmp_path)
    stamp = tmp_path / "close.json"
    stamp.write_text(json.dumps({"digest": post_route.close_digest(inputs, [])}))
    inputs["scandef"].write_text("another order\n")
    digest = post_route.close_digest(inputs, [])
    assert not post_route.close_is_current(stamp, digest, close)


def test_missing_result_or_stamp_runs_the_close_again(tmp_path):
    inputs = inputs_in(tmp_path)
    close = closed(tmp_path)
    stamp = tmp_path / "close.json"
    digest = post_route.close_digest(inputs, [])
    assert not post_route.close_is_current(stamp, digest, close)
    stamp.write_text("not json")
    assert not post_route.close_is_current(stamp, digest, close)
    stamp.write_text(json.dumps({"digest": digest}))
    (close / "final.odb").unlink()
    assert not post_route.close_is_current(stamp, digest, close)
