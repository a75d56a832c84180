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

# Placement buffers the long wire from each clock pin to where its mux was
# placed. The mux now moves under its pin, so those buffers only add delay
# (79 ps from clk_core's pin to the mux input in the trial tree of run 05):
# each buffer that a clock port drives is taken out, and its loads go back
# on the port's net.
foreach port {clk_core clk_sw hclk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    set removed 1
    while {$removed} {
        set removed 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $net
            }
            set name [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            puts "cts: removed buffer $name after $port"
            set removed 1
            break
        }
    }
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

# Root clock gates of clk_core at the centre of their registers
# Each gate's tree starts from where its registers are, so the wire from the
# north edge to the middle of the die is driven once, by the mux's tree, and
# not by each gate. Run 03 had the gates beside the mux at the north edge and
# saw 584 to 698 ps of insertion at SS.
foreach gate {u_parse_gate u_crypto_gate u_commit_gate u_events_gate} {
    set inst [$block findInst $gate.u_icg]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        error "cts: $gate.u_icg clocks nothing"
    }
    set y [expr {($sum_y / $count - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set x [cts_clear_of_macros $block [expr {$sum_x / $count}] $y $halo]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "cts: $gate.u_icg at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um, centre of $count clock pins"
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

# The root muxes and gates in the kit's fastest flavor: four cells, whose
# delay every clk_core flop sees (the AO22x2 mux took 87 ps at SS in run 05's
# trial tree), for a leakage that is negligible beside the block's.
foreach {name master} {u_core_clock_mux.u_mux AO22x2_ASAP7_75t_SL u_sw_clock_mux.u_mux AO22x2_ASAP7_75t_SL
                       u_bus_clock_mux.u_mux AO22x2_ASAP7_75t_SL u_parse_gate.u_icg ICGx8DC_ASAP7_75t_SL
                       u_crypto_gate.u_icg ICGx8DC_ASAP7_75t_SL u_commit_gate.u_icg ICGx8DC_ASAP7_75t_SL
                       u_events_gate.u_icg ICGx8DC_ASAP7_75t_SL} {
    set inst [$block findInst $name]
    set fast [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $fast eq "NULL"} {
        error "cts: no instance $name or no master $master"
    }
    $inst swapMaster $fast
}

# SRAM clock pins leave the tree builder
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Each pin gets a branch of its own once the tree exists
# (flow/skew.tcl), built and tuned to the skew schedule.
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
