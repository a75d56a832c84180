# Clock tree preparation, sourced before clock_tree_synthesis

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are routed on M5 and M6, whose resistance is far below the
# platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# Root clock muxes under their clock pins, beside the north edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {2 * $dbu}]

proc cts_clear_of_macros {block x y halo} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west [expr {[$box xMin] - $halo}]
        set east [expr {[$box xMax] + $halo}]
        if {$x > $west && $x < $east && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set x [expr {$x - $west < $east - $x ? $west - 2 * $halo : $east}]
        }
    }
    return $x
}

set root_y [expr {[$core yMax] - 4 * $row_height}]
foreach {mux port} {u_core_clock_mux clk_core u_sw_clock_mux clk_sw u_bus_clock_mux hclk} {
    set pin [[$block findBTerm $port] getBBox]
    set x [cts_clear_of_macros $block [expr {([$pin xMin] + [$pin xMax]) / 2}] $root_y $halo]
    foreach cell {u_mux u_select_inv} {
        set inst [$block findInst $mux.$cell]
        $inst setLocation $x $root_y
        $inst setPlacementStatus PLACED
    }
    set root_y [expr {$root_y - $row_height}]
}

# Root clock gates of clk_core in its row, west of its mux
set core_mux [$block findInst u_core_clock_mux.u_mux]
lassign [$core_mux getLocation] gate_x gate_y
foreach gate {u_parse_gate u_crypto_gate u_commit_gate u_events_gate} {
    set inst [$block findInst $gate.u_icg]
    set gate_x [expr {$gate_x - [[$inst getMaster] getWidth] - $dbu}]
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder reconnects the clock pins of the root gates and muxes,
# which dont_touch forbids (ODB-0370). flow/skew.tcl keeps them again
# before timing repair.
set ::cts_released {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::cts_released [$inst getName]
    }
}

# SRAM clock pins leave the tree builder
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their pins are hung on chosen taps of the built tree
# after it exists (flow/skew.tcl), to realize the skew schedule.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
