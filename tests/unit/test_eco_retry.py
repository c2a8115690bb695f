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


# a stop on a pin whose nets the attempt rerouted already

def test_a_stop_on_a_net_rerouted_already_ends_the_round_at_once(monkeypatch, inputs):
    db, edits, out = inputs

    # the step leaves out nets that its attempt rerouted, so the file lists none
    fake = FakeOdb([("stop", []), "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    with pytest.raises(ScanError) as error:
        eco.run_round(db, edits, out, reroute_nets=[NET], progress=say)
    say("stopped with: %s after %d sessions" % (error.value, len(fake.jobs)))
    match = RETRIED_ALREADY.match(str(error.value))
    assert match and match.group(1) == PIN, str(error.value)
    assert len(fake.jobs) == 1 and fake.extractions == 0
    assert not os.path.exists(os.path.join(out, "eco.odb"))
    assert os.path.isfile(os.path.join(out, "work", "openroad_eco_attempt1.log"))


def test_a_stop_on_a_retried_net_after_a_new_one_ends_the_round(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb(["stop", ("stop", []), "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    with pytest.raises(ScanError) as error:
        eco.run_round(db, edits, out, progress=say)
    say("stopped with: %s after %d sessions" % (error.value, len(fake.jobs)))
    assert RETRIED_ALREADY.match(str(error.value)), str(error.value)
    assert [job["retried_nets"] for job in fake.jobs] == [[], [NET]]
    assert fake.extractions == 0


# attempt number in each job

def test_each_session_carries_its_attempt_number(monkeypatch, inputs):
    db, edits, out = inputs
    fake = FakeOdb([("stop", ["n_1"]), ("stop", ["n_2"]), "route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    eco.run_round(db, edits, out, progress=say)
    numbers = [job.get("attempt") for job in fake.jobs]
    say("attempt numbers %s" % numbers)
    assert numbers == [1, 2, 3]


def test_a_later_round_in_the_same_folder_counts_from_one(monkeypatch, inputs):
    db, edits, out = inputs
    monkeypatch.setattr(launch, "run_odb", FakeOdb(["stop", "route"]))
    eco.run_round(db, edits, out, progress=say)
    fake = FakeOdb(["route"])
    monkeypatch.setattr(launch, "run_odb", fake)
    eco.run_round(db, edits, out, progress=say)
    assert [job.get("attempt") for job in fake.jobs] == [1]


# logs of an earlier run

class ListingOdb(FakeOdb):
    """FakeOdb that also lists the work folder's attempt logs at each session's start"""

    def __init__(self, outcomes):
        FakeOdb.__init__(self, outcomes)
        self.logs = []

    def __call__(self, script, job, out_dir, threads=4, progress=print):
        if script == "eco.py":
            self.logs.append(sorted(name for name in os.listdir(out_dir) if name.startswith("openroad_eco_attempt")))
        return FakeOdb.__call__(self, script, job, out_dir, threads, progress)


def leave_old_logs(out):
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    for attempt in (1, 2, 3):
        with open(os.path.join(work, "openroad_eco_attempt%d.log" % attempt), "w") as stream:
            stream.write("earlier run, session %d\n" % attempt)
    return work


@pytest.mark.parametrize("outcomes", [["route"], ["stop", "route"]], ids=["routed", "one_stop"])
def test_attempt_logs_of_an_earlier_run_are_removed(monkeypatch, inputs, outcomes):
    db, edits, out = inputs
    work = leave_old_logs(out)
    fake = ListingOdb(outcomes)
    monkeypatch.setattr(launch, "run_odb", fake)
    eco.run_round(db, edits, out, progress=say)
    left = sorted(name for name in os.listdir(work) if name.startswith("openroad_eco_attempt"))
    say("attempt logs at each session's start %s, after the round %s" % (fake.logs, left))
    assert fake.logs[0] == []
    assert left == ["openroad_eco_attempt%d.log" % attempt for attempt in range(1, len(outcomes))]
    for name in left:
        with open(os.path.join(work, name)) as stream:
            assert not stream.read().startswith("earlier run")



# route_or_stop of the OpenROAD step, on a stand-in design

class StoppedDesign:
    """Answers the Tcl of one detailed_route that stops with DRT-1231 on the given pins"""

    def __init__(self, pins):
        self.text = "".join("[ERROR DRT-1231] Pin %s does not have access point\n" % pin for pin in pins)
        self.commands = []

    def evalTclString(self, command):
        self.commands.append(command)
        return {"set ::miskolc_rc": "1", "set ::miskolc_msg": "DRT-1231", "utl::teeStringEnd": self.text}.get(command, "")


class Net:
    def __init__(self, name, special=False):
        self.name, self.special = name, special

    def getName(self):
        return self.name

    def isSpecial(self):
        return self.special


class Term:
    def __init__(self, net):
        self.net = net

    def getNet(self):
        return self.net


class Master:
    def isBlock(self):
        return False


class Inst:
    def __init__(self, pins):
        self.pins = pins

    def findITerm(self, name):
        return Term(self.pins[name]) if name in self.pins else None

    def getMaster(self):
        return Master()


class Block:
    def __init__(self, pins):
        self.insts = {}
        for pin, net in pins.items():
            inst, _, name = pin.rpartition("/")
            self.insts.setdefault(inst, Inst({}))
            self.insts[inst].pins[name] = net

    def findInst(self, name):
        return self.insts.get(name)

    def findBTerm(self, name):
        return None


@pytest.fixture
def odb_step(monkeypatch):
    # The step imports odb at the top; a bare module stands in for it, and
    # the modules bound to it are dropped again afterwards.
    import types
    import importlib
    import miskolc_scan.odb as package
    names = ("miskolc_scan.odb.eco", "miskolc_scan.odb.clockhold", "miskolc_scan.odb.apply")
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    for name in names:
        monkeypatch.delitem(sys.modules, name, raising=False)
        monkeypatch.delattr(package, name.rsplit(".", 1)[1], raising=False)
    module = importlib.import_module("miskolc_scan.odb.eco")
    yield module
    for name in names:
        sys.modules.pop(name, None)
        if hasattr(package, name.rsplit(".", 1)[1]):
            delattr(package, name.rsplit(".", 1)[1])


@pytest.mark.parametrize("rerouted, listed", [([], [NET]), ([NET], []), (["n_other"], [NET])],
                         ids=["new_net", "rerouted_net", "other_net_rerouted"])
def test_the_step_lists_only_nets_that_its_attempt_did_not_reroute(odb_step, tmp_path, rerouted, listed):
    no_access = str(tmp_path / "eco_no_access.json")
    design = StoppedDesign([PIN])
    block = Block({PIN: Net(NET)})
    with pytest.raises(odb_step.StepError) as error:
        odb_step.route_or_stop(design, block, str(tmp_path / "eco_drc.rpt"), no_access, rerouted=rerouted)
    with open(no_access) as stream:
        found = json.load(stream)
    say("rerouted %s: %s, file %s" % (rerouted, error.value, found))
    assert found == {"pins": [PIN], "nets": listed}
    assert any(command.startswith("set ::miskolc_rc [catch {detailed_route") for command in design.commands)


def test_a_pin_on_a_rerouted_net_beside_a_new_one_ends_the_eco(odb_step, tmp_path):
    no_access = str(tmp_path / "eco_no_access.json")
    pins = [PIN, "u_core/u_c_q1/SI"]
    block = Block({PIN: Net(NET), pins[1]: Net("u_core/n_21"), "u_core/u_c_q1/VDD": Net("VDD", special=True)})
    with pytest.raises(odb_step.StepError):
        odb_step.route_or_stop(StoppedDesign(pins + ["u_core/u_c_q1/VDD"]), block, str(tmp_path / "eco_drc.rpt"),
                               no_access, "while routing DRC nets again", rerouted=[NET])
    with open(no_access) as stream:
        found = json.load(stream)
    say("file %s" % found)
    assert found["nets"] == []
    assert found["pins"] == pins + ["u_core/u_c_q1/VDD"]


class StepOdb(FakeOdb):
    """FakeOdb whose stops go through the step's own route_or_stop, with the nets of the job as rerouted"""

    def __init__(self, step, outcomes, pins):
        FakeOdb.__init__(self, outcomes)
        self.step = step
        self.block = Block(pins)
        self.pins = list(pins)

    def __call__(self, script, job, out_dir, threads=4, progress=print):
        if script == "eco.py" and self.outcomes[0] == "stop":
            self.outcomes.pop(0)
            self.jobs.append(json.loads(json.dumps(job)))
            rerouted = sorted(set(job["reroute_nets"]) | set(job["retried_nets"]))
            try:
                self.step.route_or_stop(StoppedDesign(self.pins), self.block, os.path.join(out_dir, "eco_drc.rpt"),
                                        job["no_access"], rerouted=rerouted)
            except self.step.StepError as error:
                raise ScanError("eco failed: %s" % error)
        return FakeOdb.__call__(self, script, job, out_dir, threads, progress)



@pytest.mark.parametrize("pins", [{PIN: NET},
                                  {PIN: NET, "u_core/u_c_q1/SI": "u_core/n_21"}],
                         ids=["one_pin", "beside_a_new_net"])
def test_a_pin_on_a_rerouted_net_ends_the_round_through_the_step(odb_step, monkeypatch, inputs, pins):
    db, edits, out = inputs
    fake = StepOdb(odb_step, ["stop", "route"], {pin: Net(net) for pin, net in pins.items()})
    monkeypatch.setattr(launch, "run_odb", fake)
    try:
        eco.run_round(db, edits, out, reroute_nets=[NET], progress=say)
        outcome = "routed"
    except ScanError as error:
        outcome = str(error)
    say("pins %s with %s on the reroute list: %d sessions, %s" % (sorted(pins), NET, len(fake.jobs), outcome))
    match = RETRIED_ALREADY.match(outcome)
    assert match and match.group(1) == PIN, outcome
    assert len(fake.jobs) == 1 and fake.extractions == 0
