# Lockup latches beside their launching flops, ahead of detailed placement
#
# flow/scan_stitch.tcl places each lockup latch on its launching flop before
# global placement, and global placement then pulls the latch towards the
# flop of the other tree that its output feeds. Run 08 left scan_lockup_2,
# clocked by clk_sw, 49 um from its clk_sw leaf buffer beside a clk_core flop
# of the AES unit, and its clock pin's slew was 64 ps at TT against 60 ps.
# The latch belongs to the launching flop's tree, so it goes back beside that
# flop; detailed placement then finds it a legal site nearby, and the tree
# builder clusters it with that flop. The long wire is then the latch's
# output, a data net that repair may buffer.

set block [ord::get_db_block]

# The flop that launches into a latch, through the buffers and inverters that
# placement's repair may have put on the net
proc lockup_launch {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set launch [lockup_launch [[$inst findITerm D] getNet]]
    if {$launch eq ""} {
        error "lockup_place: no launching flop found for [$inst getName]"
    }
    if {[[$launch findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        error "lockup_place: [$inst getName] and its launching flop [$launch getName] are on different clock nets"
    }
    lassign [$inst getLocation] old_x old_y
    lassign [$launch getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
    puts [format "lockup_place: %s beside %s, moved %.1f um" [$inst getName] [$launch getName] $distance]
    incr moved
}
puts "lockup_place: $moved lockup latches beside their launching flops"
