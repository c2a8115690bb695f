# Functional timing of one stage database

# One corner a session, as sign-off times, because with both corners loaded
# a divided clock gets the slow latency up to its divider at the fast corner.
set corner $::env(STAGE_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics as the stage has them
set parasitics $::env(STAGE_PARASITICS)
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing
} elseif { $parasitics eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_SPEF)
  read_spef $::env(STAGE_SPEF)
} else {
  read_spef $parasitics
}

# Before the tree the clocks stay ideal, as the flow's own placement timing
# has them.
if { $::env(STAGE_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if { $::env(STAGE_TREE) } {
  set_propagated_clock [all_clocks]
}

# setup at the slow corner, hold at the fast one
if { $corner eq "slow" } {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set names {setup_wns setup_tns}
} else {
  set wns [sta::worst_slack -min]
  set tns [sta::total_negative_slack -min]
  set names {hold_wns hold_tns}
}
puts "stage_timing: $corner [lindex $names 0] $wns [lindex $names 1] $tns"
set out [open $::env(STAGE_OUT) w]
puts $out "\{\"[lindex $names 0]\": $wns, \"[lindex $names 1]\": $tns\}"
close $out
