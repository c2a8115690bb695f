# Final timing and cell figures

proc report_is_cell { inst property } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { $cell != "" && [get_property [lindex $cell 0] $property] }]
}

# A hold cell is scan-only when every path from it, through other buffers,
# ends at an SI pin or a scan-out port.
proc report_scan_only { inst } {
  set queue [list $inst]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach output [$current getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if { ![string match scan_out* [$bterm getName]] } {
          return 0
        }
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set next [$load getInst]
        if { [report_is_cell $next is_buffer] } {
          lappend queue $next
        } elseif { [[$load getMTerm] getName] != "SI" } {
          return 0
        }
      }
    }
  }
  return 1
}

# read the routed block
# A block with a divided clock is reported one corner a session, because
# with several corners loaded its fast corner gets the slow latency up to
# the divider.
set corners {slow fast}
if { [info exists ::env(REPORT_CORNERS)] } {
  set corners $::env(REPORT_CORNERS)
}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
if { [llength $corners] > 1 } {
  foreach corner $corners {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  read_spef $::env(REPORT_SPEF)
}

# Read the constraints after the parasitics, because the port budgets take
# their reference pin from the routed tree's mean clock arrival. Read before
# the SPEF, the report chose a pin 12.8 ps early and read input hold 12.7 ps
# worse than sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(MODES_SDC)
set_propagated_clock [all_clocks]

# slack at each corner
set figures [dict create]
foreach corner $corners {
  set scene [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
  dict set figures $corner setup_wns [sta::worst_slack {*}$scene -max]
  dict set figures $corner setup_tns [sta::total_negative_slack {*}$scene -max]
  dict set figures $corner hold_wns [sta::worst_slack {*}$scene -min]
  dict set figures $corner hold_tns [sta::total_negative_slack {*}$scene -min]
  puts "$::env(SIGNOFF_MODE) $corner: [dict get $figures $corner]"
  if { $corner eq "slow" } {
    report_checks -path_delay max {*}$scene -format full_clock_expanded -digits 1
  } else {
    report_checks -path_delay min {*}$scene -format full_clock_expanded -digits 1
  }
}

# count cells
set standard 0
set area 0.0
set hold 0
set hold_scan_only 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / 1000.0 }]
  set height [expr { [$master getHeight] / 1000.0 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $width * $height }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr standard
  set area [expr { $area + $width * $height }]
  if { [string match hold* [$inst getName]] } {
    incr hold
    if { [report_scan_only $inst] } {
      incr hold_scan_only
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { ([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / 1e6 }]
set utilization [expr { 100.0 * ($area + $macro_area) / $core_area }]
puts "cells $standard, area $area um2, hold cells $hold ($hold_scan_only scan-only), utilization $utilization%"

# write the figures
set out [open $::env(REPORT_OUT) w]
puts $out "\{\"mode\": \"$::env(SIGNOFF_MODE)\", \"corners\": \{"
set rows {}
foreach corner $corners {
  set items {}
  dict for {key value} [dict get $figures $corner] {
    lappend items "\"$key\": $value"
  }
  lappend rows "\"$corner\": \{[join $items ", "]\}"
}
puts $out "[join $rows ",\n"]\},"
puts $out "\"cells\": \{\"standard\": $standard, \"area_um2\": $area, \"hold\": $hold, \"hold_scan_only\": $hold_scan_only, \"core_area_um2\": $core_area, \"macro_area_um2\": $macro_area, \"utilization_pct\": $utilization\}\}"
close $out
