# Slew and setup repair against extracted parasitics, sourced by flow/eco.tcl
#
# The resizer judges its own moves with estimated wires. On run 07's routed
# database the placement estimate showed 1 slew miss and -7.7 ps of setup
# where the router's wires gave 41 and -51.9 ps, so repair_design and
# repair_timing stopped early. These procedures change cells with
# replace_cell only, which keeps the extracted parasitics of every net, and
# judge each change with them.

# Library cell of a master name, or "" where no corner has one
proc eco_lib_cell {master_name} {
    if {![dict exists $::eco_lib_cells $master_name]} {
        dict set ::eco_lib_cells $master_name [lindex [get_lib_cells -quiet */$master_name] 0]
    }
    return [dict get $::eco_lib_cells $master_name]
}
set eco_lib_cells [dict create]

# Text of a report command
proc eco_capture {args} {
    sta::redirect_string_begin
    catch {uplevel 1 $args} message
    set text [sta::redirect_string_end]
    return "$text\n$message"
}

# A cell that carries a clock keeps its size and flavor: the tree's delays
# realize the skew schedule.
proc eco_clocked {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$net getSigType] eq "CLOCK" || [llength [get_property [sta::find_pin [$iterm getName]] clocks]]} {
            return 1
        }
    }
    return 0
}

# The same cell in SLVT, where it has the same size
proc eco_faster_flavor {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        return ""
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL" || [eco_lib_cell ${stem}SL] eq ""} {
        return ""
    }
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
        return ""
    }
    return ${stem}SL
}

# The next stronger drive of the same cell and flavor. The x1p and xp sizes
# are left out, as in the flow's don't-use list.
proc eco_stronger {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base size suffix flavor]} {
        return ""
    }
    set best ""
    set best_size 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_${flavor}\$" $other -> other_size]} continue
            if {$other_size <= $size || $other_size >= $best_size || [eco_lib_cell $other] eq ""} continue
            set best $other
            set best_size $other_size
        }
    }
    return $best
}

# Pins over their slew limit, from the report of every corner
proc eco_slew_pins {} {
    set pins {}
    foreach line [split [eco_capture report_check_types -max_slew -violators] "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

# Driver instance of the net on a pin, or "" for a port
proc eco_driver {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Loads of a net split into groups of at most 32 by position, each behind
# a buffer of its own at the group's centre. Used where the strongest
# driver still leaves the far pins over the limit.
set eco_split_count 0
proc eco_split_loads {inst} {
    set driven ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driven [$iterm getNet]
        }
    }
    if {$driven eq ""} {
        return 0
    }
    set loads {}
    foreach iterm [$driven getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list [$iterm getName] $x $y]
        }
    }
    set groups [expr {([llength $loads] + 31) / 32}]
    if {$groups < 2} {
        return 0
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set loads [lsort -integer -index 1 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lappend pins [sta::find_pin [lindex $load 0]]
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {double($sum_x) / [llength $group] / $dbu}]
        set y [expr {double($sum_y) / [llength $group] / $dbu}]
        set name eco_split_[incr ::eco_split_count]
        insert_buffer -buffer_cell [eco_lib_cell BUFx12f_ASAP7_75t_L] -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
    }
    puts "eco: [$driven getName] split into $groups groups of its [llength $loads] loads"
    return 1
}

# Each round gives the driver of every net with a pin over the limit its
# next stronger size, or its SLVT flavor when no stronger size is left, and
# splits the loads of a net whose strongest driver is not enough. After
# routing (allow_resize 0) only the flavor changes.
proc eco_slew_repair {allow_resize {rounds 8}} {
    set changed [dict create]
    set split [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [eco_slew_pins]
        if {![llength $pins]} break
        set drivers [dict create]
        foreach name $pins {
            set inst [eco_driver $name]
            if {$inst eq ""} {
                puts "eco: slew at $name, which no cell drives"
                continue
            }
            dict set drivers [$inst getName] $inst
        }
        set count 0
        dict for {inst_name inst} $drivers {
            if {[$inst isDoNotTouch]} {
                puts "eco: slew behind $inst_name, which is kept"
                continue
            }
            set to [expr {$allow_resize ? [eco_stronger $inst] : ""}]
            if {$to eq ""} {
                set to [eco_faster_flavor $inst]
            }
            if {$to eq ""} {
                if {$allow_resize && ![dict exists $split $inst_name] && [eco_split_loads $inst]} {
                    dict set split $inst_name 1
                    incr count
                } else {
                    puts "eco: no stronger cell for $inst_name ([[$inst getMaster] getName])"
                }
                continue
            }
            if {![dict exists $changed $inst_name]} {
                dict set changed $inst_name [[$inst getMaster] getName]
            }
            replace_cell [$inst getName] [eco_lib_cell $to]
            incr count
        }
        puts "eco: slew round $round, [llength $pins] pins over the limit, $count drivers changed"
        if {!$count} break
    }
    puts "eco: [llength [eco_slew_pins]] pins over the slew limit after the slew repair"
    return $changed
}

# Setup by flavor: each round takes the worst path to every endpoint under
# the margin and gives its slowest non-SLVT stages their SLVT flavor. The
# flavors share footprints and pin shapes, so the wires stay as they are.
# The repair times the functional mode only. With scan_en free, a scan path
# from a clk_sw flop into a clk_core flop falls under the crossing's maximum
# delay (-450 ps on run 08 at global route), which the functional mode never
# times and the shift mode times against the scan clock.
proc eco_path_stages {endpoint} {
    set stages {}
    set report [eco_capture report_checks -path_delay max -to $endpoint -format full -digits 3]
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/[^/\s]+\s+\((\S+)\)} $line -> delay inst cell]} {
            lappend stages [list $delay $inst]
        }
    }
    return $stages
}

proc eco_setup_repair {margin {per_path 3} {rounds 12}} {
    set changed [dict create]
    set limit [sta::time_ui_sta $margin]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
            lappend endpoints [$path_end pin]
        }
        if {![llength $endpoints]} break
        set picks [dict create]
        foreach endpoint $endpoints {
            set taken 0
            foreach stage [lsort -real -decreasing -index 0 [eco_path_stages $endpoint]] {
                if {$taken >= $per_path} break
                set inst [[ord::get_db_block] findInst [lindex $stage 1]]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [eco_clocked $inst]} continue
                set to [eco_faster_flavor $inst]
                if {$to eq ""} continue
                dict set picks [$inst getName] [list $inst $to]
                incr taken
            }
        }
        if {![dict size $picks]} break
        dict for {name pick} $picks {
            lassign $pick inst to
            if {![dict exists $changed $name]} {
                dict set changed $name [[$inst getMaster] getName]
            }
            replace_cell [$inst getName] [eco_lib_cell $to]
        }
        puts [format "eco: setup round %d, %d endpoints under %.1f ps, %d cells to SLVT, worst setup slack %.1f ps" \
            $round [llength $endpoints] $margin [dict size $picks] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $changed
}
