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
set_input_delay {*}$scan_enable_clock -max 500 [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0 [get_ports scan_en]
