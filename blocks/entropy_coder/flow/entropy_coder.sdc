# Entropy coder constraints (ps, fF)

source /opt/signoff/sdc.tcl

# The flow leaves scan_en and test_mode free, so that hold repair sees the
# shift paths. Sign-off reads this file once for each of its modes.
set mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# periods
# The flow's synthesis reads the coder period of its top from these lines.
set coder_period_entropy_coder 830
set coder_period [set coder_period_[current_design]]
if { [info exists ::env(CODER_PERIOD)] } {
  set coder_period $::env(CODER_PERIOD)
}
set bus_period 2000
set test_period [expr { 2 * $coder_period }]

# coder clock
create_clock -name coder_clk -period $coder_period [get_ports coder_clk]

# register-bus clock
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]

# test clock at half the coder clock's frequency
create_clock -name test_clk -period $test_period [get_ports test_clk]

# half-rate clock
# The divider's flop drives the half-rate clock mux. The clock is defined on
# the mux output, because one on the flop's own output stops the tree
# builder, and only once the tree is built, because a second clock on a mux
# output stops it too (CTS-0114). It is added beside test_clk, which reaches
# the same pin through the mux. Shift mode has test_clk alone there.
# The stock stitch reads this file in a session of its own, which builds no
# tree, and leaves out of its chains every flop that no clock reaches, so it
# gets the clock as well (STITCH_OUT is set only there).
set half_clock 0
set half_clock_wanted [expr { [info exists ::clock_tree_built] || [info exists ::env(STITCH_OUT)] }]
if { $mode eq "func" || ($mode eq "flow" && $half_clock_wanted) } {
  create_generated_clock -name half_clk -add -master_clock coder_clk \
    -source [get_ports coder_clk] -divide_by 2 [get_pins u_half_clk_mux/Y]
  set half_clock 1
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
if { $mode eq "func" } {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode selects the functional clocks in the three clock muxes.
  set_case_analysis 0 [get_ports test_mode]
}

# shift mode
if { $mode eq "shift" } {
  # Shift mode holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode selects test_clk in the three clock muxes.
  set_case_analysis 1 [get_ports test_mode]
}

# flow mode
if { $mode eq "flow" } {
  # The three muxes select test_clk at once, so behind them test_clk never
  # meets a functional clock.
  set functional_clocks [get_clocks {coder_clk bus_clk}]
  if { $half_clock } {
    set functional_clocks [get_clocks {coder_clk bus_clk half_clk}]
  }
  set_clock_groups -physically_exclusive -group $functional_clocks -group [get_clocks test_clk]
  # test_mode is static while the block runs and only selects the clocks.
  set_false_path -from [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty has only a typical view, so its derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# symbol and code word ports
# The code word port is launched and sampled on the half-rate clock, and the
# receiver samples it on coder_clk with out_phase, so every port of the
# stream is budgeted against coder_clk.
set coder_inputs [get_ports {in_valid in_data* in_last out_ready}]
set coder_outputs [get_ports {in_ready out_phase out_valid out_data* out_last}]
set outside [at_mean_arrival coder_clk]
set_input_delay {*}$outside -max [expr { 0.20 * $coder_period }] $coder_inputs
set_input_delay {*}$outside -min [expr { 0.05 * $coder_period }] $coder_inputs
set_output_delay {*}$outside -max [expr { 0.20 * $coder_period }] $coder_outputs
set_output_delay {*}$outside -min 0 $coder_outputs

# register bus ports
set bus_inputs [get_ports {bus_sel bus_write bus_addr* bus_wdata*}]
set bus_outputs [get_ports {bus_rdata* bus_ready}]
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max [expr { 0.20 * $bus_period }] $bus_inputs
set_input_delay {*}$outside -min [expr { 0.05 * $bus_period }] $bus_inputs
set_output_delay {*}$outside -max [expr { 0.20 * $bus_period }] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# scan ports
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max [expr { 0.20 * $test_period }] [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min [expr { 0.05 * $test_period }] [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max [expr { 0.20 * $test_period }] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# paths into SI
# These bounds follow the port budgets, which trace the clock path of every
# register. With the bounds already set, the timer wrote their 3,500 pins into
# each path's tag, and reading the constraints after the tree took about ten
# minutes.
set si_pins [get_pins -quiet -hierarchical */SI]
if { $mode eq "func" && [llength $si_pins] > 0 } {
  # With SE low a scan flop takes D, since its next state is !(SE ? SI : D),
  # so no path into SI is functional. The timer keeps the SI checks under
  # the case analysis, so these paths get the bound of one test period and
  # no hold check.
  set_max_delay -ignore_clock_latency $test_period -to $si_pins
  set_false_path -hold -to $si_pins
}
if { $mode eq "flow" && [llength $si_pins] > 0 } {
  # SE rises only in shift mode, where test_mode sends test_clk through the
  # three muxes, so no functional clock times a transfer into SI. Those paths
  # get the bound of one test period and no hold check, and the shift paths
  # keep their test_clk checks, hold among them.
  set_max_delay -ignore_clock_latency $test_period -from $functional_clocks -to $si_pins
  set_false_path -hold -from $functional_clocks -to $si_pins
}

# resets
# Each reset enters through a two-stage synchronizer in its own domain, so it
# is bounded like a crossing and has no hold check.
set_max_delay -ignore_clock_latency $coder_period -from [get_ports coder_rst_n]
set_false_path -hold -from [get_ports coder_rst_n]
set_max_delay -ignore_clock_latency $bus_period -from [get_ports bus_rst_n]
set_false_path -hold -from [get_ports bus_rst_n]

# coder and bus crossings
# Every crossing is a handshake whose data is held while the request is in
# flight, or a control bit through two stages, so each path is bounded to one
# coder period and has no hold check. The half-rate clock never meets
# bus_clk.
set coder_side [get_clocks coder_clk]
if { $half_clock } {
  set coder_side [get_clocks {coder_clk half_clk}]
}
set_max_delay -ignore_clock_latency $coder_period -from $coder_side -to [get_clocks bus_clk]
set_false_path -hold -from $coder_side -to [get_clocks bus_clk]
set_max_delay -ignore_clock_latency $coder_period -from [get_clocks bus_clk] -to $coder_side
set_false_path -hold -from [get_clocks bus_clk] -to $coder_side
