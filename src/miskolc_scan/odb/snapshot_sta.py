"""Timing snapshot session"""

import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from miskolc_scan import clockgates, electrical, wiremodel  # noqa: E402
from miskolc_scan.odb.common import StepError, open_design, progress, run_main, tcl  # noqa: E402

TCL_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tcl")
SLOPE_STEP_FF = 1.0
SLOPE_DOWN_FF = 0.5


def pi_text(pi, added):
    """A routed pi model with capacitance added at its far end, in the form the Tcl procs read."""
    c2, rpi, c1 = pi
    return "%.5f %.5f %.5f" % (max(c2, 0.001), max(rpi, 0.001), max(c1 + added, 0.001))


def number(text):
    """Float of a timer value, or None for INF and anything unparsed."""
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    if value != value or abs(value) >= 1e29:
        return None
    return value


class Session:
    def __init__(self, job):
        self.job = job
        self.work = job["work"]
        os.makedirs(self.work, exist_ok=True)
        self.tag = "%s_%s" % (job["mode"], job["corner"])
        self.design = None
        self.steps = []
        self._clock = time.time()

    def mark(self, name):
        now = time.time()
        self.steps.append([name, round(now - self._clock, 2)])
        self._clock = now
        progress("%s %s: %s" % (self.job["mode"], self.job["corner"], name))

    def path(self, name):
        return os.path.join(self.work, "%s_%s.txt" % (self.tag, name))

    def query(self, proc, lines, name):
        """Run a file-based query proc and return its output lines split on tabs."""
        source = self.path(name + "_in")
        target = self.path(name + "_out")
        with open(source, "w") as stream:
            for line in lines:
                stream.write(line + "\n")
        tcl(self.design, "%s {%s} {%s}" % (proc, source, target))
        with open(target) as stream:
            return [line.rstrip("\n").split("\t") for line in stream if line.strip()]

    # loading

    def load(self):
        job = self.job
        # keep the Tech object alive, or the database goes with it
        self.tech, self.design = open_design(job["db"])
        tcl(self.design, "source {%s}" % os.path.join(TCL_DIR, "snapshot.tcl"))
        for library in job["libs"]:
            if not os.path.isfile(library):
                raise StepError("Liberty file %s does not exist" % library)

        # The kit's clock-gate models lose their rising arc in this timer when the enable or test
        # pin is held at 1, so every file with a clock gate is read from a copy that keeps the arc.
        libraries, self.gates = clockgates.timing_libraries(job["libs"], os.path.join(self.work, "liberty"),
                                                            progress)
        for library in libraries:
            tcl(self.design, "read_liberty {%s}" % library)
        tcl(self.design, "read_spef {%s}" % job["spef"])
        # A routed block has its trees, so the SDC's own helpers may measure them while it is read
        # (port budgets against the mean clock arrival), and every clock is propagated after it.
        tcl(self.design, "set ::clock_tree_built 1")
        tcl(self.design, "read_sdc {%s}" % job["sdc"])
        tcl(self.design, "set_propagated_clock [all_clocks]")
        tcl(self.design, "sta::find_timing")
        self.check_clock_gates()
        self.mark("loaded database, Liberty, SPEF and SDC")

    def check_clock_gates(self):
        """Refuse a gate held open by its test pin while its enable pin is held at 0."""
        lines = ["\t".join([master] + roles["enable"] + roles["test"]) for master, roles in sorted(self.gates.items())]
        for fields in self.query("miskolc_gate_values", lines, "clock_gates"):
            instance, master = fields[0], fields[1]
            values = dict(item.split("=", 1) for item in fields[2:])
            refusal = clockgates.held_gate_refusal(instance, master, values, self.gates[master], self.job["mode"])
            if refusal:
                raise StepError(refusal)

    # shared queries

    def pin_report(self, pins, name):
        result = {}
        for fields in self.query("miskolc_pin_report", pins, name):
            if len(fields) < 2 or fields[1] == "missing":
                result[fields[0]] = None
                continue
            values = [number(text) for text in fields[1].split()]
            result[fields[0]] = {
                "arrival_early": values[0:2],
                "arrival_late": values[2:4],
                "hold_slack": values[4:6],
                "setup_slack": values[6:8],
            }
        return result

    def arc_delays(self, arcs, name):
        result = {}
        for fields in self.query("miskolc_arc_delays", ["%s\t%s" % arc for arc in arcs], name):
            key = "%s>%s" % (fields[0], fields[1])
            if fields[2] == "none":
                result[key] = None
                continue
            values = [number(text) for text in fields[2].split()]
            result[key] = {"early": values[0:2], "late": values[2:4]}
        return result

    def net_caps(self, nets, name):
        result = {}
        for fields in self.query("miskolc_net_caps", nets, name):
            if fields[1] == "missing":
                result[fields[0]] = None
                continue
            wire, total = (number(text) for text in fields[1].split())
            result[fields[0]] = {"wire_ff": wire, "total_ff": total}
        return result

    # shift mode

    def annotation(self):
        target = self.path("annotation")
        tcl(self.design, "report_parasitic_annotation -report_unannotated > {%s}" % target)
        drivers = []
        counts = {}
        with open(target) as stream:
            for line in stream:
                text = line.strip()
                if text.startswith("Found "):
                    words = text.split()
                    counts[" ".join(words[2:])] = int(words[1])
                elif text and not line.startswith("  "):
                    # deeper lines list the unannotated loads of a partly annotated driver
                    drivers.append(text)
        if not counts:
            raise StepError("report_parasitic_annotation gave no summary line")
        names = {}
        for fields in self.query("miskolc_db_names", drivers, "annotation_names"):
            if fields[1] == "missing":
                raise StepError("report_parasitic_annotation names driver %s, which the timer cannot find" % fields[0])
            names[fields[0]] = fields[1]
        return {"counts": counts, "drivers": [names[driver] for driver in drivers]}

    def clock_paths(self):
        rows = self.query("miskolc_clock_paths", ["%s\t%s" % tuple(item) for item in self.job["clock_pins"]],
                          "clock_paths")
        paths = {}
        for fields in rows:
            if fields[1] in ("missing", "none"):
                paths[fields[0]] = None
            else:
                paths[fields[0]] = list(reversed(fields[1:]))
        return paths

    def arc_senses(self, paths):
        pairs = set()
        for nodes in paths.values():
            for before, after in zip(nodes or [], (nodes or [])[1:]):
                if before.split("/")[0] == after.split("/")[0] and "/" in before:
                    pairs.add((before, after))
        senses = {}
        for fields in self.query("miskolc_arc_senses", ["%s\t%s" % pair for pair in sorted(pairs)], "senses"):
            senses["%s>%s" % (fields[0], fields[1])] = fields[2] if len(fields) > 2 else ""
        return senses

    def shift(self):
        job = self.job
        result = {"annotation": self.annotation()}
        self.mark("checked parasitic annotation")

        clocks = {}
        target = self.path("clocks")
        tcl(self.design, "miskolc_clocks {%s}" % target)
        with open(target) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 2:
                    clocks[fields[0]] = {"period": number(fields[1]),
                                         "sources": fields[2].split(",") if len(fields) > 2 and fields[2] else []}
        result["clocks"] = clocks

        pin_clocks = {}
        for fields in self.query("miskolc_pin_clocks", [item[0] for item in job["clock_pins"]], "pin_clocks"):
            pin_clocks[fields[0]] = [name for name in (fields[1] if len(fields) > 1 else "").split(",") if name]
        result["pin_clocks"] = pin_clocks

        paths = self.clock_paths()
        result["clock_paths"] = paths
        result["senses"] = self.arc_senses(paths)
        nodes = sorted({node for nodes in paths.values() if nodes for node in nodes})
        result["clock_nodes"] = self.pin_report(nodes, "clock_nodes")
        self.mark("traced %d clock paths over %d nodes" % (len(paths), len(nodes)))

        result["arcs"] = self.arc_delays([tuple(arc) for arc in job["arcs"]], "arcs")
        result["pins"] = self.pin_report(job["pins"], "pins")
        result["nets"] = self.net_caps(job["nets"], "nets")
        result["lib_pins"] = {}
        for fields in self.query("miskolc_lib_pin_caps", job["lib_pins"], "lib_pins"):
            result["lib_pins"][fields[0]] = number(fields[1])
        result["routed_um"] = self.routed_lengths(job["nets"])
        self.mark("read arcs, %d pins and %d nets" % (len(job["pins"]), len(job["nets"])))
        result["electrical"] = electrical.session_part(self, tcl, job["electrical"])
        self.mark("read the limits of %d scan nets" % len(job["electrical"]["nets"]))

        # slopes first, from the routed loads; the trials then start from the routed pi models again
        result["slopes"], reduced = self.slopes(job["slope_nets"])
        if job.get("trials"):
            samples = wiremodel.samples_from_report(job["segments"], result["pins"], result["nets"],
                                                    job["two_pin_nets"])
            model = wiremodel.fit(samples)
            result["trials"] = self.trials(job["trials"], result["nets"], model, result["lib_pins"], reduced)
            self.mark("timed %d trial connections" % len(job["trials"]))
        return result

    def routed_lengths(self, nets):
        block = self.design.getBlock()
        dbu = block.getDbUnitsPerMicron()
        lengths = {}
        for name in nets:
            net = block.findNet(name)
            lengths[name] = self.design.getNetRoutedLength(net) / dbu if net is not None else None
        return lengths

    def trials(self, trials, caps, model, pin_caps, reduced):
        """Reconnect every trial load at once, annotate the new wires, time, and read the loads.

        Every trial uses its own driver and load, so that one timing update
        serves all of them. The session ends afterwards, so nothing is put
        back. The timer takes the larger of a set pi model and the pin
        capacitance as the load, so each pi model carries the pins too.
        """
        import odb

        block = self.design.getBlock()

        def wire_cap(distance):
            return max(model.cap(distance), 0.001)

        def wire_delay(distance):
            return max(model.delay(distance, "early"), 0.001)

        annotations = []
        read_pins = []
        for index, trial in enumerate(trials):
            load_inst = block.findInst(trial["load_inst"])
            driver_net = block.findNet(trial["driver_net"])
            if load_inst is None or driver_net is None:
                raise StepError("trial %d names %s or %s, which the database lacks" % (
                    index, trial["load_inst"], trial["driver_net"]))
            pi = reduced.get(trial["driver_pin"])
            if pi is None:
                base = (caps.get(trial["driver_net"]) or {}).get("total_ff") or 0.0
                pi = ([0.001, 0.001, base], [0.001, 0.001, base])
            load_term = load_inst.findITerm(trial["load_pin"])

            # lift dont-touch in this throwaway session, since the trial
            # connections are never written back
            for item in (load_inst, driver_net, load_term.getNet()):
                if item is not None and item.isDoNotTouch():
                    item.setDoNotTouch(False)
            load_term.disconnect()
            distance = trial["distance_um"]
            load_cap = pin_caps.get("%s/%s" % (trial["load_master"], trial["load_pin"])) or 0.0
            load_pin = "%s/%s" % (trial["load_inst"], trial["load_pin"])
            if trial.get("cell"):
                master = self.design.getDb().findMaster(trial["cell"])
                if master is None:
                    raise StepError("trial cell master %s is not in the database's libraries" % trial["cell"])
                name = "miskolc_trial_%d" % index
                cell = odb.dbInst_create(block, master, name)
                net = odb.dbNet_create(block, name + "_y")
                cell.findITerm("A").connect(driver_net)
                cell.findITerm("Y").connect(net)
                load_term.connect(net)
                half = distance / 2.0
                cell_cap = pin_caps.get("%s/A" % trial["cell"]) or 0.0
                added = wire_cap(half) + cell_cap
                first = "%s\t%s" % (pi_text(pi[0], added), pi_text(pi[1], added))
                second = pi_text([0.001, 0.001, 0.0], wire_cap(half) + load_cap)
                annotations.append("%s\t%s\t%s/A\t%.4f" % (trial["driver_pin"], first, name, wire_delay(half)))
                annotations.append("%s/Y\t%s\t%s\t%s\t%.4f" % (name, second, second, load_pin, wire_delay(half)))
                read_pins += ["%s/A" % name, "%s/Y" % name]
            else:
                load_term.connect(driver_net)
                added = wire_cap(distance) + load_cap
                wire = "%s\t%s" % (pi_text(pi[0], added), pi_text(pi[1], added))
                annotations.append("%s\t%s\t%s\t%.4f" % (trial["driver_pin"], wire, load_pin, wire_delay(distance)))
            read_pins.append(load_pin)

        # time once before annotating, because the timer drops the parasitics of reconnected nets
        # at its next update, and would drop the trial wires with them
        tcl(self.design, "sta::find_timing")
        source = self.path("trial_wires")
        with open(source, "w") as stream:
            stream.write("\n".join(annotations) + "\n")
        tcl(self.design, "miskolc_trial_wires {%s}" % source)
        tcl(self.design, "sta::find_timing")
        return self.pin_report(read_pins, "trial_pins")

    def reduced_pi(self, pins, name):
        """Routed pi models per driver: ([c2, rpi, c1] for max, the same for min), or None."""
        reduced = {}
        for fields in self.query("miskolc_reduced_pi", pins, name):
            if fields[1] == "none":
                reduced[fields[0]] = None
                continue
            values = [float(value) for value in fields[1].split()]
            reduced[fields[0]] = (values[0:3], values[3:6])
        return reduced

    def slopes(self, slope_nets):
        """Launch arc delay against load steps on each driver's reduced pi model.

        The steps go on the far capacitance of the routed pi model, as the
        trial wires do: one up and one down, because the tables bend at
        small loads. The models stay changed afterwards.
        """
        arcs = [(item[1], item[2]) for item in slope_nets]
        base = self.arc_delays(arcs, "slope_base")
        reduced = self.reduced_pi([item[2] for item in slope_nets], "slope_pi")
        result = {}
        for label, step in (("up", SLOPE_STEP_FF), ("down", -SLOPE_DOWN_FF)):
            lines = []
            for pin, pi in reduced.items():
                if pi is not None:
                    lines.append("%s\t%s\t%s" % (pin, pi_text(pi[0], step), pi_text(pi[1], step)))
            source = self.path("slope_wires_%s" % label)
            with open(source, "w") as stream:
                stream.write("\n".join(lines) + "\n")
            tcl(self.design, "miskolc_trial_wires {%s}" % source)
            tcl(self.design, "sta::find_timing")
            stepped = self.arc_delays(arcs, "slope_%s" % label)
            for key, before in base.items():
                after = stepped.get(key)
                entry = result.setdefault(key, {})
                if before is None or after is None:
                    continue
                for side in ("early", "late"):
                    entry[side if label == "up" else side + "_down"] = [
                        (h - l) / step if h is not None and l is not None else None
                        for l, h in zip(before[side], after[side])
                    ]
        self.mark("measured clock-to-output slopes of %d drivers" % len(arcs))
        return {key: (value or None) for key, value in result.items()}, reduced

    # functional mode

    def functional(self):
        job = self.job
        source = self.path("false_to")
        with open(source, "w") as stream:
            stream.write("\n".join(job["false_to"]) + "\n")
        tcl(self.design, "miskolc_false_paths_to {%s}" % source)
        tcl(self.design, "sta::find_timing")
        result = {"pins": self.pin_report(job["pins"], "functional_pins")}
        self.mark("read functional slack at %d drivers" % len(job["pins"]))
        result["electrical"] = electrical.session_part(self, tcl)

        result["guard"] = self.guard_trials(job["guard"])
        return result

    def guard_read(self, pins, name):
        result = {}
        for fields in self.query("miskolc_guard_read", pins, name):
            if fields[1] == "missing":
                raise StepError("the timer cannot find scan driver %s" % fields[0])
            setup, hold, slew = (number(text) for text in fields[1].split())
            result[fields[0]] = [setup, hold, slew]
        return result

    def guard_set(self, lines, name):
        source = self.path(name)
        with open(source, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        tcl(self.design, "miskolc_guard_set {%s}" % source)
        tcl(self.design, "sta::find_timing")

    def guard_trials(self, spec):
        """Functional slack of every scan driver with its routed load, a known larger and a known smaller one.

        Each driver's routed pi models and Elmore delays are read back and
        set again, because a set pi model drops the reduced network's Elmore
        delays; the timing with the models set as read is the base of the
        trials. The larger load adds the step to the far capacitance of every
        model. The smaller one detaches the scan branch's first pin and takes
        the branch (its share of the net's wire and that pin) off the far
        capacitance, then off the near one. Every driver changes at once, so
        a path through two scan drivers is charged for both.
        """
        drivers = spec["drivers"]
        pins = [item["pin"] for item in drivers]
        caps = self.net_caps(sorted({item["net"] for item in drivers}), "guard_nets")
        pin_caps = {}
        names = sorted({item["master_pin"] for item in drivers if item["master_pin"]})
        for fields in self.query("miskolc_lib_pin_caps", names, "guard_lib_pins"):
            pin_caps[fields[0]] = number(fields[1])
        saved = {}
        for fields in self.query("miskolc_guard_save", pins, "guard_saved"):
            if fields[1] != "none":
                saved[fields[0]] = fields
        reads = {"routed": self.guard_read(pins, "guard_routed")}

        def lines(change):
            result = []
            for item in drivers:
                fields = saved.get(item["pin"])
                if fields is None:
                    continue
                added = change(item)
                models = []
                for text in fields[1:5]:
                    c2, rpi, c1 = (float(value) for value in text.split())
                    # the timer's units are farads here
                    c1 += added * 1e-15
                    if c1 < 1e-18:
                        c2 = max(c2 + c1 - 1e-18, 1e-18)
                        c1 = 1e-18
                    models.append("%r %r %r" % (c2, rpi, c1))
                result.append("\t".join([fields[0]] + models + fields[5:]))
            return result

        step = spec["step_ff"]
        self.guard_set(lines(lambda item: 0.0), "guard_same")
        reads["same"] = self.guard_read(pins, "guard_same_read")
        self.guard_set(lines(lambda item: step), "guard_up")
        reads["up"] = self.guard_read(pins, "guard_up_read")

        # The timer never takes less load than the pins on the net, so the
        # smaller load detaches each branch's first pin and then sets the
        # routed models less the branch. This comes last, because the
        # session is never written back.
        down = {}
        detached = set()
        block = self.design.getBlock()
        for item in drivers:
            fields = saved.get(item["pin"])
            first = item["first_pin"]
            if fields is None or not first or "/" not in first:
                continue
            inst_name, pin_name = first.rsplit("/", 1)
            inst = block.findInst(inst_name)
            term = inst.findITerm(pin_name) if inst is not None else None
            if term is None or term.getNet() is None:
                raise StepError("scan branch pin %s of driver %s is not in the database" % (first, item["pin"]))
            for thing in (inst, term.getNet()):
                if thing.isDoNotTouch():
                    thing.setDoNotTouch(False)
            wire = (caps.get(item["net"]) or {}).get("wire_ff") or 0.0
            branch = wire * item["share"] + (pin_caps.get(item["master_pin"]) or 0.0)
            c2, _, c1 = (float(value) for value in fields[1].split())
            down[item["pin"]] = min(branch, (c1 + c2) * 1e15 - 2e-3)
            term.disconnect()
            detached.add(first)
        tcl(self.design, "sta::find_timing")
        trial = []
        for line in lines(lambda item: -down.get(item["pin"], 0.0)):
            fields = line.split("\t")
            kept = [item for item in fields[5:] if item.split(" ")[0] not in detached]
            trial.append("\t".join(fields[:5] + kept))
        self.guard_set(trial, "guard_down")
        reads["down"] = self.guard_read(pins, "guard_down_read")
        self.mark("timed %d scan drivers at their routed load, %.1f fF more and their scan branch less"
                  % (len(saved), step))
        result = {}
        for item in drivers:
            pin = item["pin"]
            if pin not in saved:
                result[pin] = None
                continue
            record = {label: reads[label][pin] for label in reads}
            record["up_ff"] = step
            record["down_ff"] = down.get(pin)
            result[pin] = record
        return result


def main(job):
    session = Session(job)
    session.load()
    if job["mode"] == "shift":
        result = session.shift()
    else:
        result = session.functional()
    result["mode"] = job["mode"]
    result["corner"] = job["corner"]
    result["steps"] = session.steps
    with open(job["out"], "w") as stream:
        json.dump(result, stream)
    progress("%s %s: wrote %s" % (job["mode"], job["corner"], job["out"]))


if __name__ == "__main__":
    run_main(main)
