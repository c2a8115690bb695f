# Worst slack at the drivers of listed nets, for the ECO disturbance step

import json
import sys

from openroad import Design, Tech

SLACK_PROCS = """
proc disturbance_slacks {in_path out_path} {
  set in [open $in_path r]
  set out [open $out_path w]
  while {[gets $in name] >= 0} {
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts $out "$name\\tmissing"
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $pin $property]
    }
    puts $out "$name\\t[join $values { }]"
  }
  close $in
  close $out
}

proc disturbance_false_paths_to {in_path} {
  set in [open $in_path r]
  set pins {}
  while {[gets $in name] >= 0} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
      lappend pins $pin
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
      lappend pins $port
    }
  }
  close $in
  if {[llength $pins] > 0} {
    set_false_path -to $pins
  }
}
"""


def tcl(design, command):
    design.evalTclString("set ::disturbance_rc [catch {%s} ::disturbance_msg]" % command)
    if design.evalTclString("set ::disturbance_rc").strip() not in ("0", "2"):
        raise SystemExit("%s failed: %s" % (command.split()[0], design.evalTclString("set ::disturbance_msg")))


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if value != value or abs(value) >= 1e29 else value


def main(job_path):
    with open(job_path) as handle:
        job = json.load(handle)
    tech = Tech()
    design = Design(tech)
    design.readDb(job["db"])
    tcl(design, SLACK_PROCS)

    # read the corner and the mode
    for library in job["libs"]:
        tcl(design, "read_liberty {%s}" % library)
    tcl(design, "read_spef {%s}" % job["spef"])
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc {%s}" % job["sdc"])
    tcl(design, "set_propagated_clock [all_clocks]")

    # Keep shift paths out of the functional figures, as the close's own
    # snapshot does, because the flow's SDC leaves them in
    if job["mode"] == "functional":
        false_to = job["out"] + ".false_to"
        with open(false_to, "w") as handle:
            handle.write("\n".join(job["false_to"]) + "\n")
        tcl(design, "disturbance_false_paths_to {%s}" % false_to)
    tcl(design, "sta::find_timing")

    # read the slack at every driver
    pins = job["out"] + ".pins"
    answer = job["out"] + ".slacks"
    with open(pins, "w") as handle:
        handle.write("\n".join(job["pins"]) + "\n")
    tcl(design, "disturbance_slacks {%s} {%s}" % (pins, answer))
    slacks = {}
    with open(answer) as handle:
        for line in handle:
            name, _, text = line.rstrip("\n").partition("\t")
            if text == "missing":
                slacks[name] = None
                continue
            values = [number(field) for field in text.split()]
            setup = [value for value in values[:2] if value is not None]
            hold = [value for value in values[2:] if value is not None]
            slacks[name] = {"setup": min(setup) if setup else None, "hold": min(hold) if hold else None}
    with open(job["out"], "w") as handle:
        json.dump(slacks, handle)
    print(f"disturbance: {job['mode']} {job['corner']}: slack at {len(slacks)} drivers", flush=True)


if __name__ == "__main__":
    main(sys.argv[1])
