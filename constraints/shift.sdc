# lassen_psr scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# test_mode is high, so the three root clock muxes pass scan_clk to every flop.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting, so scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.tcl

# Tester ports (scan_clk)
# The tester drives and strobes every port at the shift rate, so the
# functional ports get the same budget as scan_in and scan_out. Clocks, the
# held test controls and the asynchronous inputs are left out.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {scan_in[*] s_axis_* ahb_* evt_ready}]
set_input_delay {*}$tester_clock -max 3000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 3000 [all_outputs]
set_output_delay {*}$tester_clock -min 0 [all_outputs]
