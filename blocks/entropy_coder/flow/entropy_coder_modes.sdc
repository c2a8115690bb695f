# Entropy coder mode exceptions

# Sign-off reads this file after entropy_coder.sdc in its func and shift
# modes. The flow never reads it, because with scan_en and test_mode free the
# clock groups there already keep the scan ports and the functional ports
# apart.
set mode $::env(SIGNOFF_MODE)
set test_period [get_property [get_clocks test_clk] period]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set data_inputs [get_ports {in_valid in_data* in_last out_ready bus_sel bus_write bus_addr* bus_wdata*}]
set data_outputs [get_ports {in_ready out_phase out_valid out_data* out_last bus_rdata* bus_ready}]

# functional mode
if { $mode eq "func" } {
  # Functional mode holds SE low, so a scan input reaches its first flop only
  # through a deselected SI. The path keeps a bound of one test period and
  # has no hold check.
  set_max_delay -ignore_clock_latency $test_period -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  # The tester reads no scan output in functional mode, so these paths keep
  # the same bound and no hold check.
  set_max_delay -ignore_clock_latency $test_period -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# shift mode
if { $mode eq "shift" } {
  # Shift mode selects SI in every chained flop, so a functional input
  # reaches them only through a deselected D. The path keeps a bound of one
  # test period and has no hold check.
  set_max_delay -ignore_clock_latency $test_period -from $data_inputs
  set_false_path -hold -from $data_inputs
  # The tester ignores the functional outputs while it shifts, so these paths
  # keep the same bound and no hold check.
  set_max_delay -ignore_clock_latency $test_period -to $data_outputs
  set_false_path -hold -to $data_outputs
}
