# Functional timing of one stage database

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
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
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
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

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
puts "stage_timing: setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns"
set out [open $::env(STAGE_OUT) w]
puts $out "\{\"setup_wns\": $setup_wns, \"setup_tns\": $setup_tns, \"hold_wns\": $hold_wns, \"hold_tns\": $hold_tns\}"
close $out
