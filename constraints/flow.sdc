# lassen_psr constraints for the physical flow (ps, fF): the functional mode
# with scan_en left free
#
# The flow repairs against one set of constraints. With scan_en held low, as
# in the functional mode, each scan flop's Q-to-SI path is untimed, so shift
# hold is never repaired, and the 10,913-pin scan_en net is never buffered.
# Left free here, the shift paths get hold repair on the same clock tree that
# scan_clk reaches through the root muxes, and scan_en gets a buffer tree.
# Sign-off holds scan_en by case analysis in each mode (func and shift).

source constraints/func.sdc

unset_case_analysis [get_ports scan_en]
set scan_enable_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_enable_clock -max 0 [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0 [get_ports scan_en]

# scan_en's own paths need no setup repair: it is a static test control, held
# by case analysis in both sign-off modes (0 in func, 1 in shift), and the
# tester changes it only between shift and capture with the clocks stopped.
# With a budget against clk_core instead, repair after the tree spent its time
# on 8,802 SE pins (and on the hclk and clk_sw flops through the crossing
# constraints), none of which sign-off times.
set_false_path -setup -from [get_ports scan_en]
