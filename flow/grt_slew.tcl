# Slew margin after global routing, sourced at the end of the global-route
# stage (POST_GLOBAL_ROUTE_TCL)
#
# Detailed routing makes some wires longer than the global route's estimate.
# In run 11 the loads of three high-fanout nets (two SLVT inverters and an
# SLVT buffer, 25 to 41 loads each, beside the key window) measured 283 to
# 313 ps at SS with global-route parasitics, and 320.4 to 357.0 ps with the
# extracted wires against the Liberty limit of 320 ps: up to 14.2% more. The
# ECO changes flavors only, so it could not repair drivers that were already
# SLVT. The resizer therefore repairs slew here once more against a limit
# below Liberty's, then setup and hold with the stage's margins, and the
# route guides are written again for the detailed router.
#
# The margin was 15% up to run 27, where the routed wires of the placement's
# high-fanout buffer nets took their far loads further over the global
# route's estimate (the same nets with the global route's parasitics against
# the sign-off's extraction, both at SS): net9150, 91 loads behind a BUFx10,
# 258.9 to 338.0 ps (+31%); net12559, 104 loads, 251.1 to 322.0 ps (+28%);
# net12763, 58 loads, 230.0 to 317.5 ps (+38%, its driver a slower flavor
# after the threshold-voltage recovery). Two of them stayed over 320 ps after
# the ECO, which can only change flavors, and sign-off's electrical check
# failed with 36 pins over. A margin of 30% (224 ps) takes every net of those
# three into the repair.

set grt_slew_margin 30

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
source [file join [file dirname [info script]] supplies.tcl]
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
