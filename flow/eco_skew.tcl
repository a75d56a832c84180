# SRAM clock branches set again against the extracted wires, sourced by flow/eco.tcl
#
# flow/skew.tcl sets each branch's delay cells with global-route parasitics.
# On run 07 the fifo_hi read clock measured 25.7 ps late that way and 31.5 ps
# early with the router's wires, against a tolerance of 20 ps. Here each
# clk_core branch is measured as the project's clock check measures it (the
# pin's late arrival against the mean of the unscheduled clk_core flops) and
# gains or loses delay cells in front of its head buffer. A branch that is
# late with no delay cell left stays as it is and is reported.

set eco_skew_delay_master BUFx4f_ASAP7_75t_L
set eco_skew_schedule_file [file join [file dirname [info script]] skew_schedule.txt]

proc eco_skew_schedule {} {
    set schedule {}
    set file [open $::eco_skew_schedule_file]
    foreach line [split [read $file] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} {
            lappend schedule $line
        }
    }
    close $file
    return $schedule
}

proc eco_skew_offset {schedule name} {
    foreach entry $schedule {
        foreach pattern [split [lindex $entry 1] ,] {
            if {[string match $pattern $name]} {
                return [lindex $entry 2]
            }
        }
    }
    return ""
}

proc eco_skew_clocks {pin_name} {
    return [lmap clock [get_property [sta::find_pin $pin_name] clocks] {get_name $clock}]
}

proc eco_skew_arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# Mean late arrival at the unscheduled clk_core flops
proc eco_skew_reference {schedule} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        if {[eco_skew_offset $schedule [$inst getName]] ne ""} continue
        set pin [$inst getName]/CLK
        if {"clk_core" ni [eco_skew_clocks $pin]} continue
        lappend arrivals [eco_skew_arrival $pin]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Branches built by flow/skew.tcl: head, its delay cells, and the macro pin
# behind the end buffer
proc eco_skew_branches {} {
    set block [ord::get_db_block]
    set branches {}
    for {set index 0} {[$block findInst skew_sram_$index] ne "NULL"} {incr index} {
        set head skew_sram_$index
        set delays {}
        for {set count 0} {[$block findInst ${head}_delay_$count] ne "NULL"} {incr count} {
            lappend delays ${head}_delay_$count
        }
        set macro_pin ""
        foreach iterm [[[[$block findInst ${head}_end] findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        lappend branches [dict create head $head end ${head}_end delays $delays pin $macro_pin]
    }
    return $branches
}

# The branch's cells are kept from repair, so they are released while their
# pins are connected again.
proc eco_skew_add_delay {branch} {
    set block [ord::get_db_block]
    set head [$block findInst [dict get $branch head]]
    set input [$head findITerm A]
    set net [$input getNet]
    set name "[dict get $branch head]_delay_[llength [dict get $branch delays]]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_skew_delay_master] $name]
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_clk"]
    $head setDoNotTouch 0
    $input disconnect
    $input connect $output
    $head setDoNotTouch 1
    [$cell findITerm Y] connect $output
    $cell setDoNotTouch 1
    dict lappend branch delays $name
    dict lappend branch nets [$net getName] [$output getName]
    return $branch
}

proc eco_skew_remove_delay {branch} {
    set block [ord::get_db_block]
    set name [lindex [dict get $branch delays] end]
    set cell [$block findInst $name]
    $cell setDoNotTouch 0
    set net [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set head [$block findInst [dict get $branch head]]
    set input [$head findITerm A]
    $head setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input connect $net
    $head setDoNotTouch 1
    dict set branch delays [lrange [dict get $branch delays] 0 end-1]
    dict lappend branch nets [$net getName]
    return $branch
}

# A late branch with no delay cell left moves its head up one level of the
# tree, beside the driver of the net that feeds its present source, when the
# stage delay saved, less the longer wire to the end buffer, brings it
# nearer its target. The wire is counted at 0.20 ps/um, the figure that
# flow/skew.tcl estimates branches with.
proc eco_skew_move_up {branch difference} {
    set block [ord::get_db_block]
    set head [$block findInst [dict get $branch head]]
    set source [[$head findITerm A] getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
        return $branch
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        return $branch
    }
    set parent [[$driver_inst findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL"} {
        return $branch
    }
    set name [$driver_inst getName]
    set saved [expr {[eco_skew_arrival $name/Y] - [eco_skew_arrival $name/A]}]
    set end [$block findInst [dict get $branch end]]
    lassign [$end getLocation] end_x end_y
    lassign [$head getLocation] head_x head_y
    lassign [[$parent_driver getInst] getLocation] new_x new_y
    set dbu [$block getDbUnitsPerMicron]
    set longer [expr {(abs($new_x - $end_x) + abs($new_y - $end_y) - abs($head_x - $end_x) - abs($head_y - $end_y)) / double($dbu)}]
    set predicted [expr {$difference - $saved + 0.20 * $longer}]
    puts [format "eco: %s up from %s to %s saves %.1f ps over %.0f um more wire, difference %.1f ps predicted" \
        [dict get $branch head] [$source getName] [$parent getName] $saved $longer $predicted]
    if {abs($predicted) >= abs($difference)} {
        return $branch
    }
    $head setDoNotTouch 0
    [$head findITerm A] disconnect
    [$head findITerm A] connect $parent
    $head setLocation $new_x $new_y
    $head setDoNotTouch 1
    dict lappend branch nets [$source getName] [$parent getName]
    dict set branch predicted $predicted
    return $branch
}

# Returns the names of the nets whose wires no longer fit their pins
proc eco_skew_tune {{tolerance 10.0}} {
    set schedule [eco_skew_schedule]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set reference [eco_skew_reference $schedule]
    set cell_delays {}
    foreach cell [get_cells -quiet skew_sram_*_delay_*] {
        set name [get_full_name $cell]
        lappend cell_delays [expr {[eco_skew_arrival $name/Y] - [eco_skew_arrival $name/A]}]
    }
    set cell_delay [expr {[llength $cell_delays] ? [tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays] : 20.0}]
    puts [format "eco: clk_core reference %.1f ps, delay cell %.1f ps" $reference $cell_delay]
    set nets {}
    foreach branch [eco_skew_branches] {
        lassign [dict get $branch pin] macro pin
        if {$macro eq "" || "clk_core" ni [eco_skew_clocks $macro/$pin]} continue
        set planned [eco_skew_offset $schedule $macro]
        if {$planned eq ""} continue
        set realized [expr {[eco_skew_arrival $macro/$pin] - $reference}]
        set difference [expr {$realized - $planned}]
        set change 0
        if {abs($difference) > $tolerance} {
            set change [expr {-round($difference / $cell_delay)}]
            if {$change < -[llength [dict get $branch delays]]} {
                set change [expr {-[llength [dict get $branch delays]]}]
            }
        }
        for {set step 0} {$step < $change} {incr step} {
            set branch [eco_skew_add_delay $branch]
        }
        for {set step 0} {$step > $change} {incr step -1} {
            set branch [eco_skew_remove_delay $branch]
        }
        if {$difference > $tolerance && ![llength [dict get $branch delays]] && $change == 0} {
            set branch [eco_skew_move_up $branch $difference]
            if {[dict exists $branch predicted] && [dict get $branch predicted] < -$tolerance} {
                set extra [expr {round(-[dict get $branch predicted] / $cell_delay)}]
                for {set step 0} {$step < $extra} {incr step} {
                    set branch [eco_skew_add_delay $branch]
                }
                set change $extra
            }
        }
        if {[dict exists $branch nets]} {
            lappend nets {*}[dict get $branch nets]
        }
        puts [format "eco: %s/%s offset %.1f ps against %d ps, %+d delay cells, now %d" \
            $macro $pin $realized $planned $change [llength [dict get $branch delays]]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return [lsort -unique $nets]
}

# Branch tuning by flavor, which keeps every wire
# The delay cells, the head and the end buffer share their footprint and pins
# across the kit's flavors, so a branch can be made earlier or later with
# replace_cell and no new wire. Run 09's fifo_hi read branch measured +20.2 ps
# against a tolerance of 20 with the router's wires, where global routing had
# estimated +6.0. A branch further than the tolerance from its target swaps
# one cell at a time and is measured again: a late branch takes its delay
# cells to SLVT, then its head and end buffer where they are not SLVT yet; an
# early one takes its delay cells to RVT. Each swap is printed.
proc eco_skew_swap {name flavor} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current] || $current eq $flavor} {
        return 0
    }
    set to ${stem}$flavor
    set new [[ord::get_db] findMaster $to]
    if {$new eq "NULL" || [eco_lib_cell $to] eq ""} {
        return 0
    }
    if {[$new getWidth] != [[$inst getMaster] getWidth]} {
        return 0
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name [eco_lib_cell $to]
    $inst setDoNotTouch $keep
    return 1
}

proc eco_skew_flavor {{tolerance 10.0}} {
    set schedule [eco_skew_schedule]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set reference [eco_skew_reference $schedule]
    set swaps 0
    foreach branch [eco_skew_branches] {
        lassign [dict get $branch pin] macro pin
        if {$macro eq "" || "clk_core" ni [eco_skew_clocks $macro/$pin]} continue
        set planned [eco_skew_offset $schedule $macro]
        if {$planned eq ""} continue
        set before [expr {[eco_skew_arrival $macro/$pin] - $reference - $planned}]
        set difference $before
        if {$difference > $tolerance} {
            set candidates [concat [lmap cell [dict get $branch delays] {list $cell SL}] \
                                [list [list [dict get $branch head] SL] [list [dict get $branch end] SL]]]
        } elseif {$difference < -$tolerance} {
            set candidates [lmap cell [dict get $branch delays] {list $cell R}]
        } else {
            continue
        }
        foreach candidate $candidates {
            if {abs($difference) <= $tolerance} break
            lassign $candidate cell flavor
            set original [regsub {^.*_ASAP7_75t_} [[[[ord::get_db_block] findInst $cell] getMaster] getName] ""]
            if {![eco_skew_swap $cell $flavor]} continue
            incr swaps
            set after [expr {[eco_skew_arrival $macro/$pin] - $reference - $planned}]
            puts [format "eco: %s/%s %s to %s, %+.1f ps to %+.1f ps against plan" $macro $pin $cell $flavor $difference $after]
            # A swap that overshoots the target by more than it gained is taken back
            if {abs($after) > abs($difference)} {
                eco_skew_swap $cell $original
                puts [format "eco: %s back, %+.1f ps against plan" $cell $difference]
                break
            }
            set difference $after
        }
        if {$difference > $tolerance} {
            set difference [eco_skew_trunk $schedule $branch $difference $tolerance]
        }
        puts [format "eco: %s/%s %+.1f ps against plan before the flavor tuning, %+.1f ps after" $macro $pin $before $difference]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "eco: $swaps flavor swaps on the SRAM clock branches"
}

# Group of a flop or macro in the schedule, or nothing
proc eco_skew_group {schedule name} {
    foreach entry $schedule {
        foreach pattern [split [lindex $entry 1] ,] {
            if {[string match $pattern $name]} {
                return [lindex $entry 0]
            }
        }
    }
    return ""
}

# Everything that a swap above a branch moves: the reference, the skew among
# the unscheduled clk_core flops, each scheduled flop group's offset against
# its plan and each clk_core SRAM branch's
proc eco_skew_state {schedule} {
    set arrivals {}
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set pin [$inst getName]/CLK
        if {"clk_core" ni [eco_skew_clocks $pin]} continue
        set group [eco_skew_group $schedule [$inst getName]]
        if {$group eq ""} {
            lappend arrivals [eco_skew_arrival $pin]
        } else {
            dict lappend groups $group [eco_skew_arrival $pin]
        }
    }
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set sorted [lsort -real $arrivals]
    set state [dict create reference $reference skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    dict for {group values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set plan [lindex [lsearch -inline -index 0 $schedule $group] 2]
        dict set state group $group [expr {$mean - $reference - $plan}]
    }
    foreach branch [eco_skew_branches] {
        lassign [dict get $branch pin] macro pin
        if {$macro eq "" || "clk_core" ni [eco_skew_clocks $macro/$pin]} continue
        set plan [eco_skew_offset $schedule $macro]
        if {$plan eq ""} continue
        dict set state group $macro/$pin [expr {[eco_skew_arrival $macro/$pin] - $reference - $plan}]
    }
    return $state
}

# A branch still late once its own cells are SLVT can gain only above its
# head. The tree builder balances each clock gate's subtree with delay
# buffers ahead of the gate, in LVT. In run 10 the crypto gate had two of
# them (46 ps at SS), and the key window's branch, which leaves that gate's
# output, was 27.8 ps late at global route with nothing left to swap. Each
# buffer on the way up from the head's source goes to SLVT, one at a time,
# and stays only if the branch comes nearer its target while every other
# group and SRAM branch keeps within the clock check's 20 ps (or gets no
# worse), the unscheduled flops' skew stays within 75 ps of the 80 ps
# allowed (or gets no worse), and the worst hold slack, with the scan ports
# free, stays above 10 ps (or gets no worse). The whole subtree moves with
# the buffer, so its flops launch earlier into their neighbours.
proc eco_skew_hold {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    return $slack
}

proc eco_skew_trunk {schedule branch difference tolerance} {
    lassign [dict get $branch pin] macro pin
    set block [ord::get_db_block]
    set net [[[$block findInst [dict get $branch head]] findITerm A] getNet]
    set candidates {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![string match *_SL $master]} {
            lappend candidates [$inst getName]
        }
        set input ""
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || ![regexp {^(BUF|ICG)} $master]} break
        set net [$input getNet]
    }
    set before [eco_skew_state $schedule]
    set hold [eco_skew_hold]
    foreach cell $candidates {
        if {$difference <= $tolerance} break
        set original [regsub {^.*_ASAP7_75t_} [[[$block findInst $cell] getMaster] getName] ""]
        if {![eco_skew_swap $cell SL]} continue
        set after [eco_skew_state $schedule]
        set moved [dict get $after group $macro/$pin]
        set worst ""
        dict for {group offset} [dict get $after group] {
            if {$group eq "$macro/$pin"} continue
            set old [dict get $before group $group]
            if {abs($offset) > 20.0 && abs($offset) > abs($old)} {
                set worst [format "%s %+.1f ps" $group $offset]
            }
        }
        set skew [dict get $after skew]
        if {$skew > 75.0 && $skew > [dict get $before skew]} {
            set worst [format "skew %.1f ps" $skew]
        }
        set hold_after [eco_skew_hold]
        if {$hold_after < 10.0 && $hold_after < $hold} {
            set worst [format "hold %+.1f ps" $hold_after]
        }
        puts [format "eco: %s/%s %s to SL above the branch, %+.1f ps to %+.1f ps against plan, skew %.1f ps, hold %+.1f ps" \
            $macro $pin $cell $difference $moved $skew $hold_after]
        if {abs($moved) >= abs($difference) || $worst ne ""} {
            eco_skew_swap $cell $original
            puts "eco: $cell back ([expr {$worst eq {} ? {no gain} : $worst}])"
            continue
        }
        set difference $moved
        set before $after
        set hold $hold_after
    }
    return $difference
}
