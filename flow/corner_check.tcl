# Generated-clock hold at one corner alone

# Reads CHECK_ODB with the Liberty of CHECK_CORNER only, as sign-off times
# one corner a session, and prints the worst hold into every generated clock
# in the same line format as corner_modes.tcl, on placement parasitics.

set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Estimate the wires first, as the tree stage does before it reads the
# constraints again, so that the port budgets take the same reference pins.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set found 0
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  set name [get_property $clock full_name]
  set paths [find_timing_paths -path_delay min -to [get_clocks $name]]
  if { [llength $paths] == 0 } {
    utl::error FLW 945 "corner_check: $corner found no hold path into $name"
  }
  set path [lindex $paths 0]
  puts [format "corner_check: alone %s hold WNS into %s %.1f ps at %s" \
    $corner $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  incr found
}
if { $found == 0 } {
  utl::error FLW 946 "corner_check: the constraints define no generated clock"
}
