# Timing snapshot queries

# Each proc reads one name or record a line from a file and writes one line
# a record, so that a block of 55,000 cells needs no huge Tcl strings.

proc miskolc_lines {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set lines {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  return $lines
}

proc miskolc_find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

# database name of a pin; the timer's own names lose the database's escapes
proc miskolc_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# database names of pins that the timer has named
proc miskolc_db_names {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    puts $out "$name\t[expr {$pin eq "" ? "missing" : [miskolc_name $pin]}]"
  }
  close $out
}

# arrivals and slacks of pins
proc miskolc_pin_report {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    if {$pin eq ""} {
      puts $out "$name\tmissing"
      continue
    }
    set values {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall
                      slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
      lappend values [get_property $pin $property]
    }
    puts $out "$name\t[join $values { }]"
  }
  close $out
}

# worst arrival path of a clock pin, as pin names from the pin back to the source
proc miskolc_clock_paths {in_path out_path} {
  set out [open $out_path w]
  foreach line [miskolc_lines $in_path] {
    lassign [split $line "\t"] name transition
    set pin [miskolc_find_pin $name]
    if {$pin eq ""} {
      puts $out "$name\tmissing"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || $path eq ""} {
      puts $out "$name\tnone"
      continue
    }
    set names {}
    foreach node [$path pins] {
      lappend names [miskolc_name $node]
    }
    puts $out "$name\t[join $names "\t"]"
  }
  close $out
}

# unateness of cell arcs on clock paths
proc miskolc_arc_senses {in_path out_path} {
  set out [open $out_path w]
  foreach line [miskolc_lines $in_path] {
    lassign [split $line "\t"] from to
    set senses {}
    foreach edge [get_timing_edges -from [miskolc_find_pin $from] -to [miskolc_find_pin $to]] {
      lappend senses [get_property $edge sense]
    }
    puts $out "$from\t$to\t[join [lsort -unique $senses] ,]"
  }
  close $out
}

# launch arc delays (clock pin to output) as min and max per output transition
proc miskolc_arc_delays {in_path out_path} {
  set out [open $out_path w]
  foreach line [miskolc_lines $in_path] {
    lassign [split $line "\t"] from to
    set edges [get_timing_edges -from [miskolc_find_pin $from] -to [miskolc_find_pin $to]]
    if {[llength $edges] == 0} {
      puts $out "$from\t$to\tnone"
      continue
    }
    set values {}
    foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
      set best ""
      foreach edge $edges {
        set value [get_property $edge $property]
        if {![string is double -strict $value]} {
          continue
        }
        if {$best eq "" || ([string match *min* $property] && $value < $best)
            || ([string match *max* $property] && $value > $best)} {
          set best $value
        }
      }
      lappend values [expr {$best eq "" ? "INF" : $best}]
    }
    puts $out "$from\t$to\t[join $values { }]"
  }
  close $out
}

# wire and total capacitance of nets in fF
proc miskolc_net_caps {in_path out_path} {
  set out [open $out_path w]
  set scene [sta::cmd_scene]
  foreach name [miskolc_lines $in_path] {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      puts $out "$name\tmissing"
      continue
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    set total [expr {[$net capacitance $scene max] * 1e15}]
    puts $out "$name\t$wire $total"
  }
  close $out
}

# input pin capacitance of library pins (MASTER/PIN)
proc miskolc_lib_pin_caps {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set ports [get_lib_pins -quiet */$name]
    if {[llength $ports] == 0} {
      puts $out "$name\tmissing"
      continue
    }
    puts $out "$name\t[get_property [lindex $ports 0] capacitance]"
  }
  close $out
}

# clocks that reach each pin
proc miskolc_pin_clocks {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    set names {}
    if {$pin ne ""} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
      }
    }
    puts $out "$name\t[join $names ,]"
  }
  close $out
}

# sources and period of every clock
proc miskolc_clocks {out_path} {
  set out [open $out_path w]
  foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
    puts $out "[get_full_name $clock]\t[get_property $clock period]\t[join $sources ,]"
  }
  close $out
}

# false paths into pins that functional mode never captures
proc miskolc_false_paths_to {in_path} {
  set pins {}
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  if {[llength $pins] > 0} {
    set_false_path -to $pins
  }
}

# trial wires, given as driver pin, pi models (c2 rpi c1) for max and for min, and per-load Elmore delays in ps
proc miskolc_trial_wires {in_path} {
  foreach line [miskolc_lines $in_path] {
    set fields [split $line "\t"]
    set driver [lindex $fields 0]
    lassign [lindex $fields 1] c2 rpi c1
    sta::set_pi_model -max $driver $c2 $rpi $c1
    lassign [lindex $fields 2] c2 rpi c1
    sta::set_pi_model -min $driver $c2 $rpi $c1
    foreach {load delay} [lrange $fields 3 end] {
      sta::set_elmore $driver $load $delay
    }
  }
}

# reduced pi models of driver pins in user units, max then min (c2 rpi c1 each), pin loads included
proc miskolc_reduced_pi {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    set values {}
    foreach min_max {max min} {
      set pi [expr {$pin eq "" ? "" : [sta::find_pi_elmore $pin rise $min_max]}]
      if {[llength $pi] != 3} {
        break
      }
      lassign $pi c2 rpi c1
      lappend values [sta::capacitance_sta_ui $c2] [sta::resistance_sta_ui $rpi] [sta::capacitance_sta_ui $c1]
    }
    if {[llength $values] != 6} {
      puts $out "$name\tnone"
    } else {
      puts $out "$name\t[join $values { }]"
    }
  }
  close $out
}

# routed pi models and Elmore delays of driver pins, per transition and min or max, in the timer's units
proc miskolc_guard_save {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    set fields [list $name]
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set pi [expr {$pin eq "" ? "" : [sta::find_pi_elmore $pin $rf $min_max]}]
        if {[llength $pi] == 3} {
          lappend fields $pi
        }
      }
    }
    if {[llength $fields] != 5} {
      puts $out "$name\tnone"
      continue
    }
    set net [$pin net]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      lappend loads [sta::find_pin [get_full_name $port]]
    }
    foreach load $loads {
      set values [list [miskolc_name $load]]
      foreach rf {rise fall} {
        foreach min_max {max min} {
          set elmore [sta::find_elmore $pin $load $rf $min_max]
          lappend values [expr {[string is double -strict $elmore] ? $elmore : 0.0}]
        }
      }
      lappend fields [join $values " "]
    }
    puts $out [join $fields "\t"]
  }
  close $out
}

# pi models and Elmore delays in the form miskolc_guard_save writes
proc miskolc_guard_set {in_path} {
  foreach line [miskolc_lines $in_path] {
    set fields [split $line "\t"]
    set driver [miskolc_find_pin [lindex $fields 0]]
    set index 1
    foreach rf {rise fall} {
      foreach min_max {max min} {
        lassign [lindex $fields $index] c2 rpi c1
        sta::set_pi_model_cmd $driver $rf $min_max $c2 $rpi $c1
        incr index
      }
    }
    foreach item [lrange $fields 5 end] {
      set load [miskolc_find_pin [lindex $item 0]]
      set index 1
      foreach rf {rise fall} {
        foreach min_max {max min} {
          sta::set_elmore_cmd $driver $load $rf $min_max [lindex $item $index]
          incr index
        }
      }
    }
  }
}

# worst setup slack, worst hold slack and worst slew of pins
proc miskolc_guard_read {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    if {$pin eq ""} {
      puts $out "$name\tmissing"
      continue
    }
    puts $out "$name\t[get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]"
  }
  close $out
}

# slew, capacitance and fanout limit rows of every pin
proc miskolc_limit_report {out_path} {
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 1000000000 \
    -no_line_splits -digits 6 > $out_path
}

# worst slew of pins, rise and fall
proc miskolc_pin_slews {in_path out_path} {
  set out [open $out_path w]
  foreach name [miskolc_lines $in_path] {
    set pin [miskolc_find_pin $name]
    if {$pin eq ""} {
      puts $out "$name\tmissing"
      continue
    }
    puts $out "$name\t[get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  }
  close $out
}

# logic values of the enable and test pins of every clock gate
proc miskolc_gate_values {in_path out_path} {
  set out [open $out_path w]
  foreach line [miskolc_lines $in_path] {
    set ports [lassign [split $line "\t"] master]
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      set values {}
      foreach pin [get_pins -quiet -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in $ports} {
          lappend values "$port=[sta::pin_sim_logic_value $pin]"
        }
      }
      puts $out "[get_full_name $inst]\t$master\t[join $values "\t"]"
    }
  }
  close $out
}
