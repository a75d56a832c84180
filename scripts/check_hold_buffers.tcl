# Area of hold repair cells in CHECK_ODB against the standard-cell area (openroad -exit scripts/check_hold_buffers.tcl)

set limit_pct 10.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL check_hold_buffers: no database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
    exit 1
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "Applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / pow($::dbu, 2)}]
}

# Hold cells
# repair_timing -hold names every cell it adds hold<N>, buffers and delay
# cells alike, and a functional ECO names its own eco<K>_hold_<N>. A delay
# cell by another name (an ECO's insert_buffer) counts too, unless it drives
# a clock net, where the skew schedule puts its own.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set by_master [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {$cell_area + [area $master]}]
    set hold [regexp {^(hold|eco[0-9]+_hold_)[0-9]+$} [$inst getName]]
    if {!$hold && [string match HB* [$master getName]]} {
        set hold 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set hold 0
            }
        }
    }
    if {$hold} {
        incr hold_cells
        set hold_area [expr {$hold_area + [area $master]}]
        dict incr by_master [$master getName]
    }
}

if {$cell_area == 0} {
    puts "FAIL check_hold_buffers: the database holds no standard cell"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard-cell area: %.1f um2 (logic and tie cells; fill, decap, taps and macros left out)" $cell_area]
puts [format "hold cells: %d, %.1f um2" $hold_cells $hold_area]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "hold cell share: %.2f%% of standard-cell area, limit under %.1f%%" $share $limit_pct]
if {$share < $limit_pct} {
    puts "PASS check_hold_buffers"
    exit 0
}
puts "FAIL check_hold_buffers: hold cells take [format %.2f $share]% of the standard-cell area, not under $limit_pct%"
exit 1
