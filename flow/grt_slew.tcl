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

# No margin holds for the placement's buffer nets of many close loads: the
# global route sees little of their wire inside its cells. In run 30 net9314,
# 90 loads behind a BUFx10 (place9323) within 25 by 6 um, routed to 363 ps at
# SS where the global route's estimate had kept it under 224 ps (+62%), and
# the ECO, whose driver was already SLVT, left 47 pins over 320 ps; run 29 had
# the same net at 315 ps. Every signal net of more than grt_fanout_limit loads
# is therefore split first: its loads, sorted by x, go in groups of at most
# grt_fanout_group behind a BUFx12f each at the group's centre, and the slew,
# setup and hold repairs below take the new nets in. Nets on a port or marked
# do-not-touch stay as they are.
set grt_fanout_limit 64
set grt_fanout_group 32

proc grt_split_fanout {limit group_size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
        if {[llength [$net getITerms]] - 1 > $limit} {
            lappend nets $net
        }
    }
    set count 0
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [$iterm getName] $x $y]
        }
        set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set members [lrange $loads $first [expr {$first + $size - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $members {
                lappend pins [sta::find_pin [lindex $load 0]]
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set x [expr {double($sum_x) / [llength $members] / $dbu}]
            set y [expr {double($sum_y) / [llength $members] / $dbu}]
            set name grt_fanout_[incr count]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        }
        puts "grt: [$net getName] split into $groups groups of its [llength $loads] loads"
    }
    puts "grt: [llength $nets] nets over $limit loads split, $count buffers"
}

estimate_parasitics -global_routing
global_route -start_incremental
grt_split_fanout $grt_fanout_limit $grt_fanout_group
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
