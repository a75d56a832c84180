# Size, threshold voltage shares and slack per clock of REPORT_ODB

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "threshold voltage shares of the cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (at most 28%%)" \
    [expr {100.0 * [dict get $flavors L] / $cells}] [expr {100.0 * [dict get $flavors R] / $cells}] \
    [expr {100.0 * [dict get $flavors SL] / $cells}]]

# Slack per clock at the registers, setup at the slow corner and hold at the fast one
foreach clock [all_clocks] {
    set name [get_name $clock]
    set endpoints [all_registers -clock $name -data_pins]
    foreach {corner delay check} {slow max setup fast min hold} {
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -to $endpoints -corner $corner -sort_by_slack] 0] slack]
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -to $endpoints -corner $corner \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%-9s %-5s %-4s worst slack %8.1f ps, total negative slack %10.1f ps" $name $check $corner $worst $total]
    }
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
