# Shift mode, scan output renamed to scan_q

create_clock -name test_clk -period 2000 [get_ports test_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# scan ports
set_input_delay 100 -clock test_clk [get_ports {scan_in[*]}]
set_output_delay 100 -clock test_clk [get_ports {scan_q[*]}]
