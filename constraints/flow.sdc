# lassen_psr constraints for the physical flow (ps, fF): the functional mode
# with the test controls left free and scan_clk timed beside the functional
# clocks
#
# The flow repairs against one set of constraints. With scan_en and test_mode
# held low, as in the functional mode, shift paths and scan_clk are untimed,
# so shift hold is never repaired, and neither control net is buffered. Left
# free here, every flop sees its functional clock and scan_clk through the
# root muxes, so hold repair covers the shift paths too. Sign-off holds both
# controls by case analysis in each mode (func and shift).

source constraints/func.sdc

# Test controls
unset_case_analysis [get_ports {scan_en test_mode}]
set scan_enable_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_enable_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_enable_clock -min 0 [get_ports {scan_en test_mode}]

# scan_en's own paths need no setup repair: it is a static test control, held
# by case analysis in both sign-off modes (0 in func, 1 in shift), and the
# tester changes it only between shift and capture with the clocks stopped.
# With a budget against clk_core instead, repair after the tree spent its time
# on 8,802 SE pins (and on the hclk and clk_sw flops through the crossing
# constraints), none of which sign-off times.
set_false_path -setup -from [get_ports scan_en]
# test_mode selects the clocks at the root muxes and is set before any clock
# runs, so it has no timed path in either mode.
set_false_path -from [get_ports test_mode]

# Shift clock
# In shift every flop runs on scan_clk through its own tree, so paths between
# the trees (the crossings' first stages, the lockup latches, the ports) get
# hold repair against the trees' insertion difference. scan_clk and the
# functional clocks never share a tree at the same time.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_sw hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# Tester ports, as in the shift mode
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {scan_in[*] s_axis_* ahb_* evt_ready}]
set_input_delay {*}$tester_clock -max 3000 -add_delay $tester_inputs
set_input_delay {*}$tester_clock -min 0 -add_delay $tester_inputs
set_output_delay {*}$tester_clock -max 3000 -add_delay [all_outputs]
set_output_delay {*}$tester_clock -min 0 -add_delay [all_outputs]
