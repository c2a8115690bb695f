"""ECO attempts after DRT-1231, without OpenROAD"""

import json
import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "src"))

from miskolc_scan import eco, launch  # noqa: E402
from miskolc_scan.errors import ScanError  # noqa: E402

RETRIED_ALREADY = re.compile(r"^detailed_route found no access point for (\S+), and its net has been "
                             r"rerouted already or is a supply net$")
EXHAUSTED = re.compile(r"^detailed_route still found pins without access point after 3 attempts "
                       r"\(first (\S+)\)$")
PIN = "u_core/u_b_q3/SI"
NET = "u_core/n_17"
OTHER_ERROR = "eco failed: detailed_route failed: [ERROR DRT-0305] Net n9 of signal type CLOCK is not routable"


def say(message):
    print("[eco retry] %s" % message, flush=True)


# route_with_retries

class Sessions:
    """One call is one OpenROAD session; each outcome is None (routed), (pins, nets) or an exception."""

    def __init__(self, outcomes):
        self.outcomes = list(outcomes)
        self.received = []

    def __call__(self, retried):
        # keep the list object itself, so that a list shared between attempts shows up
        self.received.append(retried)
        outcome = self.outcomes.pop(0)
        say("session %d with %s retried: %s" % (len(self.received), list(retried), outcome or "routed"))
        if outcome is None:
            return
        if isinstance(outcome, Exception):
            raise outcome
        raise eco.NoAccess(*outcome)


def test_the_spec_allows_three_attempts():
    assert eco.ROUTE_ATTEMPTS == 3


def test_a_stop_is_routed_again_with_the_pin_net_retried():
    sessions = Sessions([(["u_core/u_b_q3/SI"], ["u_core/n_17"]), None])
    messages = []
    retried = eco.route_with_retries(sessions, progress=messages.append)
    say("retried %s; progress %s" % (retried, messages))
    assert sessions.received == [[], ["u_core/n_17"]]
    assert retried == ["u_core/n_17"]
    assert any("attempt 2 of 3" in message for message in messages)


def test_the_retried_list_grows_with_each_attempt():
    sessions = Sessions([(["u_a/SI"], ["n_a"]), (["u_b/SI", "u_a/SI"], ["n_b", "n_a"]), None])
    retried = eco.route_with_retries(sessions, progress=say)
    assert sessions.received == [[], ["n_a"], ["n_a", "n_b"]]
    assert retried == ["n_a", "n_b"]


def test_a_pin_with_one_new_net_is_routed_again():
    sessions = Sessions([(["u_a/SI"], ["n_a"]), (["u_a/SI"], ["n_a", "n_c"]), None])
    assert eco.route_with_retries(sessions, progress=say) == ["n_a", "n_c"]
    assert len(sessions.received) == 3


def test_attempts_are_bounded_at_three():
    sessions = Sessions([(["u_%d/SI" % index], ["n_%d" % index]) for index in range(5)])
    with pytest.raises(ScanError) as error:
        eco.route_with_retries(sessions, progress=say)
    say("stopped with: %s" % error.value)
    assert len(sessions.received) == 3
    match = EXHAUSTED.match(str(error.value))
    assert match, "message differs from the user guide's: %s" % error.value
    # the pin still without access is the one the last attempt named
    assert match.group(1) == "u_2/SI"


def test_the_same_pin_twice_stops_without_a_third_attempt():
    sessions = Sessions([(["u_core/u_b_q3/SI"], ["n_17"]), (["u_core/u_b_q3/SI"], ["n_17"]), None])
    with pytest.raises(ScanError) as error:
        eco.route_with_retries(sessions, progress=say)
    say("stopped with: %s" % error.value)
    assert len(sessions.received) == 2
    match = RETRIED_ALREADY.match(str(error.value))
    assert match and match.group(1) == "u_core/u_b_q3/SI", str(error.value)


def test_a_pin_without_a_signal_net_stops_at_once():
    sessions = Sessions([(["u_tap/VDD"], []), None])
    with pytest.raises(ScanError) as error:
        eco.route_with_retries(sessions, progress=say)
    say("stopped with: %s" % error.value)
    assert len(sessions.received) == 1
    match = RETRIED_ALREADY.match(str(error.value))
    assert match and match.group(1) == "u_tap/VDD", str(error.value)


def test_another_router_error_is_not_retried():
    sessions = Sessions([ScanError(OTHER_ERROR), None])
    with pytest.raises(ScanError) as error:
        eco.route_with_retries(sessions, progress=say)
    assert len(sessions.received) == 1
    assert str(error.value) == OTHER_ERROR


# run_round with a stand-in for the OpenROAD step

class FakeOdb:
    """Stand-in for launch.run_odb that writes what the eco step writes, one outcome a call.

    An outcome is "stop" (DRT-1231 on PIN of NET: the no_access file,
    then an error), ("stop", nets) for other nets, "fail" (another error,
    no no_access file) or "route" (the step's outputs). Extraction does
    nothing.
    """

    def __init__(self, outcomes):
        self.outcomes = list(outcomes)
        self.pins = [PIN]
        self.jobs = []
        self.stale = []
        self.extractions = 0

    def __call__(self, script, job, out_dir, threads=4, progress=print):
        if script == "extract.py":
            self.extractions += 1
            return os.path.join(out_dir, "openroad_extract.log")
        assert script == "eco.py"
        self.jobs.append(json.loads(json.dumps(job)))
        self.stale.append(os.path.exists(job["no_access"]))
        attempt = len(self.jobs)
        log = os.path.join(out_dir, "openroad_%s.log" % os.path.splitext(script)[0])
        with open(log, "w") as stream:
            stream.write("session %d\n" % attempt)
        outcome = self.outcomes.pop(0)
        say("eco session %d on %s with retried %s: %s" % (attempt, job["db"], job["retried_nets"], outcome))
        if outcome == "stop" or outcome[0] == "stop":
            nets = [NET] if outcome == "stop" else outcome[1]
            with open(job["no_access"], "w") as stream:
                json.dump({"pins": self.pins, "nets": nets}, stream)
            with open(log, "a") as stream:
                stream.write("[ERROR DRT-1231] Pin %s does not have access point\n" % self.pins[0])
            raise ScanError("eco failed: detailed_route found no access point for 1 pins (first %s) (log in %s)"
                            % (self.pins[0], log))
        if outcome == "fail":
            raise ScanError(OTHER_ERROR)
        with open(job["out"], "w") as stream:
            stream.write("routed database\n")
        with open(job["report"], "w") as stream:
            stream.write("ECO report\n  nets retried (DRT-1231) %5d\n" % len(job["retried_nets"]))
        with open(job["record"], "w") as stream:
            json.dump({"drc_violations": 0}, stream)
        with open(job["summary"], "w") as stream:
            json.dump({"nets_touched": 2, "nets_rerouted": 2 + len(job["retried_nets"]),
                       "nets_retried": job["retried_nets"], "drc_violations": 0, "changed_nets": {},
                       "clock": {"changed_count": 0}, "steps": [["detailed routing", 1.0]]}, stream)
        return log


@pytest.fixture
def inputs(tmp_path):
    db = tmp_path / "6_final.odb"
    db.write_text("database before the ECO\n")
    edits = tmp_path / "edits.json"
    edits.write_text("{}\n")
    return str(db), str(edits), str(tmp_path / "eco")


def test_the_second_session_starts_from_the_database_before_the_eco(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb(["stop", "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    result = eco.run_round(db, edits, out, reroute_nets=["n_listed"], threads=2, progress=say)

    first, second = fake.jobs
    assert len(fake.jobs) == 2 and fake.extractions == 1
    assert first["db"] == second["db"] == os.path.abspath(db)
    assert second["db"] != second["out"]
    assert first["retried_nets"] == [] and second["retried_nets"] == [NET]
    assert first["reroute_nets"] == second["reroute_nets"] == ["n_listed"]
    assert result.summary["nets_retried"] == [NET]


def test_the_stale_no_access_file_is_gone_before_the_next_session(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb(["stop", "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    eco.run_round(db, edits, out, progress=say)
    say("no_access file present at each session's start: %s" % fake.stale)
    assert fake.stale == [False, False]


def test_the_stopped_session_log_is_kept(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb(["stop", "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    eco.run_round(db, edits, out, progress=say)
    work = os.path.join(out, "work")
    say("work holds %s" % sorted(os.listdir(work)))
    with open(os.path.join(work, "openroad_eco_attempt1.log")) as stream:
        kept = stream.read()
    assert kept.startswith("session 1\n") and "DRT-1231" in kept
    with open(os.path.join(work, "openroad_eco.log")) as stream:
        assert stream.read() == "session 2\n"
    assert not os.path.exists(os.path.join(work, "openroad_eco_attempt2.log"))


def test_three_stops_keep_three_logs_and_end_the_round(monkeypatch, inputs):
    db, edits, out = inputs

    # a new net each time, so that only the attempt count ends the round
    fake = FakeOdb([("stop", ["n_1"]), ("stop", ["n_2"]), ("stop", ["n_3"]), "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    with pytest.raises(ScanError) as error:
        eco.run_round(db, edits, out, progress=say)
    say("stopped with: %s" % error.value)
    assert EXHAUSTED.match(str(error.value)), str(error.value)
    assert [job["retried_nets"] for job in fake.jobs] == [[], ["n_1"], ["n_1", "n_2"]]
    assert fake.extractions == 0
    work = os.path.join(out, "work")
    for attempt in (1, 2, 3):
        with open(os.path.join(work, "openroad_eco_attempt%d.log" % attempt)) as stream:
            assert stream.read().startswith("session %d\n" % attempt)
    assert not os.path.exists(os.path.join(out, "eco.odb"))


def test_a_failure_without_no_access_file_is_raised_at_once(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb(["fail", "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    with pytest.raises(ScanError) as error:
        eco.run_round(db, edits, out, progress=say)
    say("stopped with: %s" % error.value)
    assert str(error.value) == OTHER_ERROR
    assert len(fake.jobs) == 1 and fake.extractions == 0
    assert not os.path.exists(os.path.join(out, "work", "openroad_eco_attempt1.log"))


def test_a_no_access_file_left_by_an_earlier_run_is_not_read(monkeypatch, inputs):
    db, edits, out = inputs
    earlier = FakeOdb(["stop", "route"])
    monkeypatch.setattr(launch, "run_odb", earlier)
    eco.run_round(db, edits, out, progress=say)

    # leave a stop's file behind, then fail for another reason in the same folder
    with open(earlier.jobs[0]["no_access"], "w") as stream:
        json.dump({"pins": ["u_old/SI"], "nets": ["n_old"]}, stream)
    fake = FakeOdb(["fail", "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    with pytest.raises(ScanError) as error:
        eco.run_round(db, edits, out, progress=say)
    assert str(error.value) == OTHER_ERROR
    assert fake.stale == [False] and len(fake.jobs) == 1
