"""Shared helpers for the database scripts"""

import json
import os
import sys
import time

JOB_VARIABLE = "MISKOLC_SCAN_JOB"


class StepError(Exception):
    pass


def progress(message):
    print("miskolc-scan: %s" % message, flush=True)


def fail(message):
    sys.stdout.flush()
    print("miskolc-scan: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


def read_job():
    path = os.environ.get(JOB_VARIABLE)
    if not path:
        fail("%s is not set; this script is started by the miskolc-scan command" % JOB_VARIABLE)
    with open(path) as stream:
        return json.load(stream)


def open_design(path):
    from openroad import Design, Tech

    if not os.path.isfile(path):
        raise StepError("database %s does not exist" % path)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    if design.getBlock() is None:
        raise StepError("database %s holds no block" % path)
    return tech, design


def tcl(design, command):
    """Run a Tcl command and raise StepError when it fails.

    evalTclString hands back an error message as an ordinary result, so the
    command runs under catch and the return code is read separately.
    """
    wrapped = "set ::miskolc_rc [catch {%s} ::miskolc_msg]" % command
    design.evalTclString(wrapped)
    code = design.evalTclString("set ::miskolc_rc").strip()
    message = design.evalTclString("set ::miskolc_msg")
    if code not in ("0", "2"):
        raise StepError("%s: %s" % (command.split()[0], message.strip() or "failed"))
    return message


class Timer:
    def __init__(self):
        self.steps = []
        self._start = None
        self._name = None

    def start(self, name):
        self.stop()
        self._name = name
        self._start = time.time()
        progress(name)

    def stop(self):
        if self._name is not None:
            self.steps.append((self._name, time.time() - self._start))
            self._name = None


def run_main(body):
    from miskolc_scan.errors import ScanError

    try:
        job = read_job()
        body(job)
    except (StepError, ScanError) as error:
        fail(str(error))
