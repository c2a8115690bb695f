# Design repair after the global-route timing repair
#
# The stock flow repairs slew, capacitance and fanout after global routing and
# then repairs timing, with no design repair after it. On the image pipeline
# that timing repair left 175 scan-enable pins over Liberty's slew limit at
# global route and 236 at the final report. This hook runs the stock design
# repair again after the timing repair, on the same global-route parasitics,
# legalizes, and routes the changed nets again. It uses only the flow's own
# commands. It is sourced inside a procedure, so shared names carry '::'.

proc post_grt_violations { } {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  return [list $slew $cap $fanout]
}

log_cmd estimate_parasitics -global_routing
lassign [post_grt_violations] slew cap fanout
utl::info FLW 931 "post_grt: before design repair, $slew slew, $cap capacitance and $fanout fanout violations"

# The routed scan-enable branch came out more resistive than its global-route
# estimate, so this repair takes its own slew margin (30 left the baseline
# clean where the block's 20 left 15 pins over at FF).
set slew_margin $::env(SLEW_MARGIN)
if { [info exists ::env(POST_GRT_SLEW_MARGIN)] } {
  set ::env(SLEW_MARGIN) $::env(POST_GRT_SLEW_MARGIN)
}
repair_design_helper
set ::env(SLEW_MARGIN) $slew_margin
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

log_cmd estimate_parasitics -global_routing
lassign [post_grt_violations] slew cap fanout
utl::info FLW 932 "post_grt: after design repair, $slew slew, $cap capacitance and $fanout fanout violations"
report_worst_slack -max
report_worst_slack -min

# The guides were written before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
