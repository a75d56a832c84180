# Threshold-voltage recovery on the routed database, sourced with both corners, the flow's constraints and parasitics loaded

# Setup slack kept on the worst path through every swapped cell (ps)
set vt_setup_margin 10.0
# A cell is tried only with this much more slack than the margin, because
# every cell swapped on one path adds its own delay to that path (ps)
set vt_setup_guard 40.0
# Corner whose leakage is reported
set vt_leakage_corner slow
set vt_report [expr {[info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/vt_recovery.rpt" : "vt_recovery.rpt"}]

set vt_block [ord::get_db_block]
set vt_db [ord::get_db]

# Flavors from the fastest to the slowest. The three share every footprint
# and pin shape and differ only in their implant layers, so a swap needs no
# placement or routing change.
set vt_flavors {SL L R}
set vt_flavor_names {SL SLVT L LVT R RVT}

proc vt_flavor {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavor]} {
        return [list $stem $flavor]
    }
    return {}
}

proc vt_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_leakage {} {
    set power [sta::design_power [sta::find_scene $::vt_leakage_corner]]
    # total less macros and pads, leakage column
    return [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e3}]
}

# Library cell of a master name, or "" where no corner has one
proc vt_lib_cell {master_name} {
    if {![dict exists $::vt_lib_cells $master_name]} {
        dict set ::vt_lib_cells $master_name [lindex [get_lib_cells -quiet */$master_name] 0]
    }
    return [dict get $::vt_lib_cells $master_name]
}
set vt_lib_cells [dict create]

proc vt_swap {inst master_name} {
    replace_cell [$inst getName] [vt_lib_cell $master_name]
}

# Endpoints under a slack limit (ps), each with its slack
proc vt_endpoints {delay limit} {
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [$path_end pin]] [$path_end slack]
    }
    return $endpoints
}

# Before
set leakage_before [vt_leakage]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set endpoints_before [dict create max [vt_endpoints max $vt_setup_margin] min [vt_endpoints min 0]]
puts [format "vt: before, standard-cell leakage %.3f mW at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $leakage_before $vt_leakage_corner $setup_before $hold_before]
puts [format "vt: %d setup endpoints under %.1f ps, %d hold misses" \
    [dict size [dict get $endpoints_before max]] $vt_setup_margin [dict size [dict get $endpoints_before min]]]

# Candidates
# Clock tree cells, flops and latches keep their flavor: the tree's delays
# realize the skew schedule, and a flop's clock pin load differs by flavor.
# Cells that the flow keeps (root muxes, clock gates) stay too. A clock pin
# in the cell's LEF marks flops, latches and clock gates.
set candidates {}
foreach inst [$vt_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {![llength [vt_flavor [$master getName]]] || [vt_lib_cell [$master getName]] eq ""} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            set clocked 1
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [get_property [sta::find_pin [$iterm getName]] clocks]]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        lappend candidates $inst
    }
}
puts "vt: [llength $candidates] candidate cells"

# Swap rounds
# Each round moves every candidate with enough slack one flavor slower, then
# puts back the swapped cells whose worst path fell under the margin, until
# none has. A cell put back is not tried again.
set swapped [dict create]
set original [dict create]
set frozen [dict create]
set round 0
while {1} {
    incr round
    set picks {}
    foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $frozen $name]} continue
        lassign [vt_flavor [[$inst getMaster] getName]] stem flavor
        set index [lsearch $vt_flavors $flavor]
        if {$index == [llength $vt_flavors] - 1} continue
        set slower $stem[lindex $vt_flavors [expr {$index + 1}]]
        set master [$vt_db findMaster $slower]
        if {$master eq "NULL" || [vt_lib_cell $slower] eq ""} continue
        if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} continue
        if {[vt_slack $inst] < $vt_setup_margin + $vt_setup_guard} continue
        lappend picks [list $inst [[$inst getMaster] getName] $slower]
    }
    if {![llength $picks]} break
    foreach pick $picks {
        lassign $pick inst from to
        set name [$inst getName]
        if {![dict exists $original $name]} {
            dict set original $name $from
        }
        vt_swap $inst $to
        dict set swapped $name [list $inst $from]
    }

    set put_back 0
    while {1} {
        set late {}
        dict for {name entry} $swapped {
            lassign $entry inst from
            if {[vt_slack $inst] < $vt_setup_margin} {
                lappend late $name
            }
        }
        if {![llength $late]} break
        foreach name $late {
            lassign [dict get $swapped $name] inst from
            vt_swap $inst $from
            dict set frozen $name 1
            incr put_back
            if {$from eq [dict get $original $name]} {
                dict unset swapped $name
            } else {
                dict set swapped $name [list $inst [dict get $original $name]]
            }
        }
    }
    puts [format "vt: round %d swapped %d cells one flavor slower and put %d back, worst setup slack %.1f ps" \
        $round [llength $picks] $put_back [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Endpoints
# A slower data cell only delays its own paths, but its input load changes
# the delay and slew of the net that it hangs on, and so of paths that do
# not pass through it. Any endpoint that falls under the setup margin or
# misses hold where it did not, or by more than before, gets back the
# swapped cells on its worst path (clock paths included) and those loading
# the path's nets, and if that is not enough, those in its fan-in cone.

# Names of the given instances and of every cell on their output nets
proc vt_load_cells {insts} {
    set names {}
    foreach inst $insts {
        lappend names [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                lappend names [[$load getInst] getName]
            }
        }
    }
    return [lsort -unique $names]
}

proc vt_path_cells {pin delay} {
    set insts {}
    foreach path_end [find_timing_paths -path_delay $delay -to [sta::find_pin $pin] -group_path_count 1] {
        set points [[$path_end path] pins]
        set capture [$path_end target_clk_path]
        if {$capture ne "NULL" && $capture ne ""} {
            lappend points {*}[$capture pins]
        }
        foreach point $points {
            if {![$point is_top_level_port]} {
                lappend insts [sta::sta_to_db_inst [$point instance]]
            }
        }
    }
    return [vt_load_cells $insts]
}

proc vt_cone_cells {pin delay} {
    set insts {}
    foreach cell [get_fanin -to [sta::find_pin $pin] -flat -only_cells] {
        lappend insts [sta::sta_to_db_inst $cell]
    }
    return [vt_load_cells $insts]
}

# Slack changes under 0.01 ps are rounding.
set noise [sta::time_ui_sta 0.01]
set reach [dict create max path min path]
set settled 0
while {!$settled} {
    set settled 1
    foreach {delay limit check} [list max $vt_setup_margin setup min 0 hold] {
        set worse {}
        dict for {pin slack} [vt_endpoints $delay $limit] {
            set before [dict get $endpoints_before $delay]
            if {[dict exists $before $pin] && $slack >= [dict get $before $pin] - $noise} continue
            lappend worse $pin
            set was [expr {[dict exists $before $pin] ? [format "%.2f ps" [sta::time_sta_ui [dict get $before $pin]]] : "clear"}]
            puts [format "vt: %s at %s %.2f ps, before %s" $check $pin [sta::time_sta_ui $slack] $was]
        }
        if {![llength $worse]} continue
        set settled 0
        set restored 0
        foreach pin $worse {
            foreach name [vt_[dict get $reach $delay]_cells $pin $delay] {
                if {![dict exists $swapped $name]} continue
                lassign [dict get $swapped $name] inst
                vt_swap $inst [dict get $original $name]
                dict unset swapped $name
                dict set frozen $name 1
                incr restored
            }
        }
        puts "vt: [llength $worse] $check endpoints worse, $restored swapped cells on their [dict get $reach $delay]s put back"
        if {!$restored} {
            if {[dict get $reach $delay] eq "cone"} {
                error "vt: $check endpoints worse that no swapped cell explains: [lrange $worse 0 9]"
            }
            dict set reach $delay cone
        }
    }
}

# Report
set report [open $vt_report w]
set changes [dict create]
set short {}
dict for {name entry} $swapped {
    lassign $entry inst
    set from [dict get $original $name]
    set to [[$inst getMaster] getName]
    set slack [vt_slack $inst]
    if {$slack < $vt_setup_margin} {
        lappend short $name
    }
    puts $report [format "%-60s %-26s %-26s %8.1f" $name $from $to $slack]
    set from_flavor [dict get $vt_flavor_names [lindex [vt_flavor $from] 1]]
    set to_flavor [dict get $vt_flavor_names [lindex [vt_flavor $to] 1]]
    dict incr changes "$from_flavor to $to_flavor"
}
close $report
if {[llength $short]} {
    error "vt: [llength $short] swapped cells under the setup margin after the hold step, such as [lindex $short 0]"
}

set leakage_after [vt_leakage]
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "vt: [dict size $swapped] cells swapped, each listed in $vt_report with its slack after"
dict for {change count} $changes {
    puts [format "vt:   %-14s %6d" $change $count]
}
puts [format "vt: standard-cell leakage at %s %.3f mW before, %.3f mW after" $vt_leakage_corner $leakage_before $leakage_after]
puts [format "vt: worst setup slack %.1f ps before, %.1f ps after; worst hold slack %.1f ps before, %.1f ps after" \
    $setup_before $setup_after $hold_before $hold_after]
