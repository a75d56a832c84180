# SLVT share of the standard cells in CHECK_ODB (openroad -exit scripts/check_vt.tcl)

set limit_pct 28.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL check_vt: no database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
    exit 1
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "Applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# Count logic cells by flavor
# Fill, decap, taps and macros are left out. Tie cells count, as they are
# logic cells of a flavor like any other.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set unknown {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown [$master getName]
    }
}

if {$cells == 0} {
    puts "FAIL check_vt: the database holds no standard cell"
    exit 1
}
if {[llength $unknown]} {
    puts "FAIL check_vt: [llength $unknown] cells of no known flavor, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells counted: %d (logic and tie cells; fill, decap, taps and macros left out)" $cells]
dict for {flavor count} $counts {
    puts [format "  %-4s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts [format "SLVT share: %.1f%% of cells, limit %.1f%%" $share $limit_pct]
if {$share <= $limit_pct} {
    puts "PASS check_vt"
    exit 0
}
puts "FAIL check_vt: SLVT share [format %.1f $share]% is over $limit_pct%"
exit 1
