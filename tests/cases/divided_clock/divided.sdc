# Divided clock case (ps)

create_clock -name coder_clk -period 814 [get_ports coder_clk]
create_clock -name test_clk -period 1628 [get_ports test_clk]

# half-rate clock on the mux output
if { ![info exists ::env(CASE_NO_HALF_CLOCK)] } {
  create_generated_clock -name half_clk -add -master_clock coder_clk \
    -source [get_ports coder_clk] -divide_by 2 [get_pins u_half_mux/Y]
}

# Functional mode selects the divided clock.
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
# input budget, against the mean clock arrival once the tree is built
if { [info exists ::env(CASE_BUDGET)] } {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set_input_delay 0 {*}[at_mean_arrival coder_clk] [get_ports d]
} else {
  set_input_delay 0 -clock coder_clk [get_ports d]
}

# extra hold uncertainty, to tell a constraint file read again
if { [info exists ::env(CASE_HOLD_UNCERTAINTY)] } {
  set_clock_uncertainty -hold $::env(CASE_HOLD_UNCERTAINTY) [all_clocks]
}
