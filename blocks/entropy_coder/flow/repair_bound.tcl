# Bound on the stock setup repair
#
# On this block the stock setup repair after the tree ran for more than 98
# minutes at 840 ps and for more than three hours at 822 ps, and its worst
# slack moved by under 3 ps in the last 1,200 iterations of the 840 ps run.
# This hook makes the flow's repair_timing_helper run the setup repair with
# the stock command's own bound, repair_timing -max_iterations, set by
# REPAIR_SETUP_MAX_ITERATIONS, and then the hold repair without a bound, as
# the stock call does after setup. A call that names -setup or -hold itself
# is passed on unchanged. It is sourced from the tree stage's and the global
# route stage's first hooks, inside a procedure, so its names carry '::'.

if { ![info exists ::env(REPAIR_SETUP_MAX_ITERATIONS)] } {
  utl::error FLW 941 "repair_bound: REPAIR_SETUP_MAX_ITERATIONS is not set"
}
if { ![string is integer -strict $::env(REPAIR_SETUP_MAX_ITERATIONS)] ||
     $::env(REPAIR_SETUP_MAX_ITERATIONS) < 1 } {
  utl::error FLW 942 "repair_bound: REPAIR_SETUP_MAX_ITERATIONS is not a positive integer"
}
if { [info commands ::repair_bound_stock_helper] == "" } {
  rename ::repair_timing_helper ::repair_bound_stock_helper
  proc ::repair_timing_helper { args } {
    if { [lsearch -exact $args -setup] >= 0 || [lsearch -exact $args -hold] >= 0 } {
      return [::repair_bound_stock_helper {*}$args]
    }
    utl::info FLW 943 "repair_bound: setup repair stops after $::env(REPAIR_SETUP_MAX_ITERATIONS) iterations"
    ::repair_bound_stock_helper -setup -max_iterations $::env(REPAIR_SETUP_MAX_ITERATIONS) {*}$args
    ::repair_bound_stock_helper -hold {*}$args
  }
}
