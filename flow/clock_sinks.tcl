# Flops far from their leaf buffer, sourced by flow/skew.tcl on the built tree
#
# The tree builder's sink clustering can leave a flop on a leaf buffer far from
# it: in run 29, u_seqcheck.u_sweep_timer.tick_count_q[15] hung 91 um from its
# leaf buffer among host registers, and its clock pin had 76.9 ps of slew at TT
# against sign-off's 60 ps. Each flop more than clock_sink_reach from its leaf
# buffer (Manhattan distance between the cells' origins) moves to the nearest
# leaf buffer of the same tree, the one below the same clock gate or root mux,
# where that one is at most half as far and drives fewer than
# clock_sink_fanout pins. A flop with no such leaf stays and is reported.

set ::clock_sink_reach 40.0
set ::clock_sink_fanout 32

# The net at the top of a leaf's tree: up through the tree builder's buffers
# to the first cell that is not one (a clock gate or a root mux)
proc clock_sink_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUFx12f_* [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc clock_sink_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::skew_dbu)}]
}

proc clock_sinks_mend {block} {
    # Leaf buffers by tree
    set leaves [dict create]
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set tree [clock_sink_tree $net]
        if {$tree eq ""} continue
        dict lappend leaves $tree [list [$driver getInst] $net]
    }
    set moved 0
    set stayed 0
    dict for {tree members} $leaves {
        foreach member $members {
            lassign $member buffer net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set flop [$iterm getInst]
                if {![regexp {^(SDFH|DFF)} [[$flop getMaster] getName]]} continue
                set far [clock_sink_distance $flop $buffer]
                if {$far <= $::clock_sink_reach} continue
                set best ""
                set best_distance [expr {$far / 2.0}]
                foreach other $members {
                    lassign $other other_buffer other_net
                    if {$other_net eq $net || [llength [$other_net getITerms]] > $::clock_sink_fanout} continue
                    set distance [clock_sink_distance $flop $other_buffer]
                    if {$distance <= $best_distance} {
                        set best $other_net
                        set best_distance $distance
                    }
                }
                if {$best eq ""} {
                    puts [format "clock sinks: %s stays %.1f um from %s, no nearer leaf of %s" \
                        [$flop getName] $far [$buffer getName] $tree]
                    incr stayed
                    continue
                }
                puts [format "clock sinks: %s moves from %s (%.1f um) to %s (%.1f um)" \
                    [$flop getName] [$net getName] $far [$best getName] $best_distance]
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    puts "clock sinks: $moved flops moved to a nearer leaf buffer, $stayed left over $::clock_sink_reach um"
}

clock_sinks_mend [ord::get_db_block]
