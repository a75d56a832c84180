# Floorplan and scan targets on CHECK_ODB, CHECK_SYNTH_ODB and CHECK_CONFIG (CHECK_FAULT damages the design first)

set passed 0
set failed 0

proc result {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc setting {name} {
    set file [open $::env(CHECK_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name = (.*)\$" $text -> value]} {
        error "$name is not set in $::env(CHECK_CONFIG)"
    }
    return [string trim $value]
}

# Boxes as lists {x1 y1 x2 y2} in database units
proc corners {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Starting area, from the synthesized netlist in a database of its own
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / pow([$synth_block getDbUnitsPerMicron], 2)}]
}
odb::dbDatabase_destroy $synth_db

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "Applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set halo [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]

# Outline
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.4) <= 0.014}] outline [format "core %.2f x %.2f um, %.3f:1 (1.4:1)" $core_width $core_height $aspect]

# Utilization
set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
result [expr {abs($start - 54.0) <= 1.0 && [setting CORE_UTILIZATION] == 54}] utilization \
    [format "synthesized cells and macros %.0f um2 fill %.1f%% of the core (54%%)" $synth_area $start]
set placed_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "INFO utilization after placement: %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# Macros of the plan: master, name, core edges it touches, orientation
set plan {
    fakeram_256x128   *hash_way0*    {west south} MY
    fakeram_256x128   *hash_way1*    {south}      R0
    fakeregfile_32x46 *fifo_lo*      {west}       MY
    fakeregfile_32x46 *fifo_hi*      {west}       MY
    fakeram_256x64    *reader_cfg*   {north}      MY
    fakeram7_64x256   *key_window*   {north}      MY
    fakeram_256x64    *writer_state* {north}      R0
    fakeram_256x64    *image0*       {south}      R0
    fakeram_256x64    *image1*       {south}      R0
    fakeram_256x64    *image2*       {south}      R0
    fakeram_256x64    *image3*       {south}      R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == [llength $plan] / 4}] macro_count "[llength $macros] macros ([expr {[llength $plan] / 4}] planned)"

# The narrowest planned channel in front of a pin edge is 8 um, between the
# image macros. Half a micron is left for snapping to the track grid.
set channel [expr {round(7.5 * [$block getDbUnitsPerMicron])}]
set fifo_bottom {}
foreach {master pattern edges orientation} $plan {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        result 0 "macro $pattern" "[llength $found] instances of $master match"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if {$master eq "fakeregfile_32x46" && ($fifo_bottom eq "" || [$box yMin] < $fifo_bottom)} {
        set fifo_bottom [$box yMin]
    }

    result [expr {[$inst getOrient] eq $orientation}] "orientation $name" "[$inst getOrient] ($orientation)"

    # Flush: no gap wider than the row halo, so no row is left beside the macro.
    set gaps [dict create \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    foreach edge $edges {
        set gap [dict get $gaps $edge]
        result [expr {$gap >= 0 && $gap <= $halo}] "edge $name" [format "%.3f um from the %s core edge" [microns $gap] $edge]
    }

    # Pin edge: west in R0, east in MY, facing a channel free of macros
    if {[$inst getOrient] eq "MY"} {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set blocked {}
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} { lappend blocked [$other getName] }
    }
    set inside [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
    result [expr {$inside && ![llength $blocked]}] "channel $name" \
        [expr {$inside ? "7.5 um in front of the pin edge: [expr {[llength $blocked] ? "blocked by $blocked" : "clear"}]" : "pin edge faces the core edge"}]

    # Keep-out: soft blockage at the pin edge, no row and no cell in the halo
    set strip 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [overlaps [corners $area] $front] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set strip 1 }
    }
    result $strip "hold strip $name" [expr {$strip ? "soft blockage along the pin edge" : "no soft blockage along the pin edge"}]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $keepout]} { incr rows }
    }
    set cells 0
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] && [overlaps [corners [$other getBBox]] $keepout]} { incr cells }
    }
    result [expr {$rows == 0 && $cells == 0}] "halo $name" "$rows rows and $cells cells within [microns $halo] um"
}

# Pins
set sides {
    top    {clk_core clk_sw hclk scan_clk rst_core_n rst_sw_n hresetn tick_1us}
    left   {s_axis_*}
    right  {ahb_* evt_*}
    bottom {test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set box [$bterm getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : "inside"}]
    if {$actual ne $expected || ($expected eq "left" && $fifo_bottom ne "" && [$box yMin] < $fifo_bottom)} {
        lappend misplaced "$name ($actual)"
    }
}
result [expr {$counted > 0 && ![llength $misplaced]}] pins \
    [expr {[llength $misplaced] ? "off their side: [lrange $misplaced 0 9]" : "$counted signal pins on their sides, stream pins above the FIFO macros"}]

# Routing layers
result [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] routing_settings \
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (M2 to M7)"
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
            } elseif {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend high [$bterm getName]
            }
        }
    }
}
result [expr {![llength $high]}] signal_pin_layers [expr {[llength $high] ? "above M7: [lrange $high 0 9]" : "all on M7 or below"}]
result [expr {$supply_layers eq "M9"}] supply_pin_layers "supply pins on [join $supply_layers {, }] (M9)"
set grid_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend grid_layers "no $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Landing pads of stacked vias are short wires too, and no strap.
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) >= 2 * [$block getDbUnitsPerMicron]} {
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $grid_layers} { lappend grid_layers $layer }
            }
        }
    }
}
set grid_layers [lsort $grid_layers]
result [expr {$grid_layers eq {M1 M2 M5 M6 M8 M9}}] grid_layers "straps and rails on [join $grid_layers {, }] (M1, M2, M5, M6, M8, M9)"

# Scan chains
# Eight chains from scan_in[i] to scan_out[i] through the SI pins, every scan
# flop in one of them, lengths within 10% of each other, and no chain ending
# on a synchronizer first stage.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {![llength $scan_flops]} {
    puts "N/A chains: no scan flops yet, so there is no chain to trace"
} else {
    set lengths {}
    set chained 0
    set broken {}
    for {set index 0} {$index < 8} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        set visited [dict create]
        while {$net ne "NULL"} {
            # Placement may buffer a chain net together with its functional loads, so the next
            # stage is searched through the whole buffer tree below the net.
            set step ""
            set pending [list $net]
            set searched [dict create]
            while {$step eq "" && [llength $pending]} {
                set pending [lassign $pending here]
                if {[dict exists $searched $here]} continue
                dict set searched $here 1
                foreach iterm [$here getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set cell [[[$iterm getInst] getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} {
                        set step $iterm
                        break
                    }
                    if {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
                        foreach output [[$iterm getInst] getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend pending [$output getNet]
                            }
                        }
                    }
                }
            }
            if {$step eq "" || [dict exists $visited [$step getInst]]} break
            set inst [$step getInst]
            dict set visited $inst 1
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr length
                set last $inst
            }
            set net "NULL"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set net [$output getNet] }
            }
        }
        set ends 0
        set pending [list $net]
        while {!$ends && [llength $pending] && [lindex $pending 0] ne "NULL"} {
            set pending [lassign $pending here]
            if {[lsearch -exact [lmap bterm [$here getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
                set ends 1
            }
            foreach iterm [$here getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {!$ends || $last eq "" || [string match -nocase *sync*meta* [$last getName]]} {
            lappend broken $index
        }
        lappend lengths $length
        incr chained $length
    }
    result [expr {![llength $broken]}] chains "chains $broken broken or ending on a synchronizer, lengths $lengths"
    result [expr {$chained == [llength $scan_flops]}] chain_cover "$chained of [llength $scan_flops] scan flops on a chain"
    result [expr {[tcl::mathfunc::max {*}$lengths] <= 1.1 * [tcl::mathfunc::min {*}$lengths]}] chain_balance "lengths $lengths"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
