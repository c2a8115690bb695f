# Clock tree completion and timing repair

set block [ord::get_db_block]

proc post_cts_is_buffer { inst } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { $cell != "" && [get_property [lindex $cell 0] is_buffer] }]
}

proc post_cts_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the nets of a tree that clock registers, through its buffers only, so
# that a macro hung on one of them keeps the polarity of its root.
proc post_cts_leaf_nets { root } {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [post_cts_is_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [regexp {^SDF|^DFF} [[$inst getMaster] getName]] } {
        set clocks_registers 1
      }
    }
    if { $clocks_registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

# hang macro clock pins on the register tree
set attached 0
foreach inst [$block getInsts] {
  set keys {}
  foreach property [odb::dbProperty_getProperties $inst] {
    lappend keys [$property getName]
  }
  foreach key $keys {
    if { ![regexp {^detached_clock:(.+)$} $key -> pin_name] } {
      continue
    }
    set property [odb::dbStringProperty_find $inst $key]
    set root [$block findNet [$property getValue]]
    if { $root == "NULL" } {
      utl::error FLW 921 "post_cts: clock net [$property getValue] of [$inst getName] is gone"
    }
    set iterm [$inst findITerm $pin_name]
    lassign [post_cts_center $iterm] x y
    set best ""
    set best_distance 0
    foreach net [post_cts_leaf_nets $root] {
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        lassign [post_cts_center $driver] dx dy
        set distance [expr { abs($dx - $x) + abs($dy - $y) }]
        if { $best == "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
    if { $best == "" } {
      set best $root
    }
    $iterm connect $best
    odb::dbProperty_destroy $property
    incr attached
    utl::info FLW 922 "post_cts: [$inst getName]/$pin_name on [$best getName], driver [expr { $best_distance / 1000.0 }] um away"
  }
}
utl::info FLW 923 "post_cts: $attached macro clock pins attached"

# Join lockup latches to the built tree
# The stitch leaves each latch clock pin open so that the tree builder sees
# the baseline's sinks, and names the element whose leaf net it must share.
set joined 0
foreach inst [$block getInsts] {
  set keys {}
  foreach property [odb::dbProperty_getProperties $inst] {
    lappend keys [$property getName]
  }
  foreach key $keys {
    if { ![regexp {^lockup_clock:(.+)$} $key -> pin_name] } {
      continue
    }
    set property [odb::dbStringProperty_find $inst $key]
    set launch [$block findInst [$property getValue]]
    if { $launch == "NULL" } {
      utl::error FLW 915 "post_cts: launching element [$property getValue] of lockup latch [$inst getName] is gone"
    }
    set launch_clock [$launch findITerm CLK]
    if { $launch_clock == "NULL" || [$launch_clock getNet] == "NULL" } {
      utl::error FLW 916 "post_cts: launching element [$launch getName] of lockup latch [$inst getName] has no clock net"
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm == "NULL" } {
      utl::error FLW 917 "post_cts: lockup latch [$inst getName] has no pin $pin_name"
    }
    if { [$iterm getNet] != "NULL" } {
      utl::error FLW 918 "post_cts: clock pin of lockup latch [$inst getName] is already on [[$iterm getNet] getName]"
    }
    $iterm connect [$launch_clock getNet]
    odb::dbProperty_destroy $property
    incr joined
  }
}
utl::info FLW 919 "post_cts: $joined lockup latch clock pins joined to the leaf nets of their launching elements"

# set dont-touch again
set property [odb::dbStringProperty_find $block dont_touch_released]
if { $property == "NULL" } {
  utl::error FLW 926 "post_cts: the block does not say which cells were dont-touch"
}
set touched 0
foreach name [$property getValue] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 927 "post_cts: dont-touch cell $name is gone"
  }
  $inst setDoNotTouch 1
  incr touched
}
odb::dbProperty_destroy $property
utl::info FLW 924 "post_cts: dont-touch set on $touched instances"

# Hold repair stops with RSZ-3009 when every failing load of a net is
# dont-touch, so the nets that feed dont-touch cells are set dont-touch too.
set nets 0
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 1
    incr nets
  }
}
utl::info FLW 925 "post_cts: dont-touch set on $nets nets that feed them"

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
if { [info exists ::env(CORNER_MODES)] && $::env(CORNER_MODES) ne "" } {
  corner_modes_source $::env(FLOW_SDC)
} else {
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The platform bars the HB delay cells with the other *xp* cells.
if { $::env(HOLD_FREE_DELAY_CELLS) } {
  unset_dont_use [get_lib_cells */HB*]
}

# Keep the database before the repair, so that the driver can time it with
# one corner loaded against the modes' own reading.
set corner_modes [expr { [info exists ::env(CORNER_MODES)] && $::env(CORNER_MODES) ne "" }]
if { $corner_modes } {
  corner_modes_report_generated "before repair"
  write_db $::env(RESULTS_DIR)/4_1_cts_before_repair.odb
}

# repair setup and hold
repair_timing_helper
if { $corner_modes } {
  corner_modes_report_generated "after repair"
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
