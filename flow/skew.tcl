# Skew schedule on the built tree, then timing repair (flow/post_cts.tcl)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::skew_dbu $dbu
set_propagated_clock [all_clocks]

# Flops that the tree builder hung far from their leaf buffer (flow/clock_sinks.tcl)
source [file join [file dirname [info script]] clock_sinks.tcl]

# The tree's upper levels in the fastest flavor
# Every flop sees each level above its leaf buffer, so the tree builder's
# trunk buffers (129 of 733 clock buffers in run 05's trial tree) go to SLVT;
# the leaf buffers, which are most of the tree's leakage, stay LVT.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_[0-9]+_} [$inst getName]] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
        $inst swapMaster $trunk_master
        incr trunk_count
    }
}
puts "skew: $trunk_count trunk buffers of the clock tree in SLVT"
estimate_parasitics -placement

# Schedule
set schedule {}
set file [open [file join [file dirname [info script]] skew_schedule.txt]]
foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
        lappend schedule $line
    }
}
close $file

proc skew_offset {schedule name} {
    foreach entry $schedule {
        foreach pattern [split [lindex $entry 1] ,] {
            if {[string match $pattern $name]} {
                return [lindex $entry 2]
            }
        }
    }
    return ""
}

# Root mux of a clock net, through buffers and clock gates
set ::skew_roots {u_core_clock_mux.u_mux clk_core u_sw_clock_mux.u_mux clk_sw u_bus_clock_mux.u_mux hclk}
proc skew_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::skew_roots [$inst getName]]} {
            return [dict get $::skew_roots [$inst getName]]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc skew_arrival {pin corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    return [get_property [get_pins $pin] $property]
}

# Mean arrival at the unscheduled flops of each clock
proc skew_means {block schedule} {
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        if {[skew_offset $schedule [$inst getName]] ne ""} continue
        set root [skew_root [[$inst findITerm CLK] getNet]]
        foreach corner {slow fast} {
            dict lappend sums $root,$corner [skew_arrival [$inst getName]/CLK $corner]
        }
    }
    set means {}
    dict for {key values} $sums {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}
set means [skew_means $block $schedule]

# Nets a branch can leave: the root net of the pin's clock and every clock
# buffer output below it, up to the next clock gate
proc skew_sources {net} {
    set sources [list $net]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match skew_* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sources $output
                lappend todo $output
            }
        }
    }
    return $sources
}

proc skew_driver_pin {net} {
    set driver [$net getFirstOutput]
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc skew_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Branch arrival before delay cells, from the source driver's arrival and the
# Manhattan length to the end buffer. On run 08's tree with global-route
# parasitics, the fifo_hi read branch took 115.5 ps from the head's input to
# the pin over 152 um and 94.6 ps over 117 um: 25 ps and 0.6 ps a micron.
# The earlier 0.2 ps a micron made long branches look 50 ps early.
set ::skew_branch_fixed 25.0
set ::skew_branch_per_um 0.60
proc skew_estimate {net x y correction} {
    lassign [skew_centre [[$net getFirstOutput] getInst]] source_x source_y
    set length [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($::skew_dbu)}]
    return [expr {[skew_arrival [skew_driver_pin $net] slow] + $::skew_branch_fixed + $::skew_branch_per_um * $length + $correction}]
}

# Latest source whose branch still arrives by the target, or the earliest one.
# A source the branch has already left from counts with its measured arrival,
# so a branch never returns to a source that proved too late.
proc skew_source {sources x y target correction measured} {
    set best ""
    set earliest ""
    foreach net $sources {
        if {[dict exists $measured [$net getName]]} {
            set estimate [dict get $measured [$net getName]]
        } else {
            set estimate [skew_estimate $net $x $y $correction]
        }
        if {$estimate <= $target + 5 && ($best eq "" || $estimate > $best_estimate)} {
            set best $net
            set best_estimate $estimate
        }
        if {$earliest eq "" || $estimate < $earliest_estimate} {
            set earliest $net
            set earliest_estimate $estimate
        }
    }
    return [expr {$best ne "" ? $best : $earliest}]
}

# Delay cells sit beside the head, in front of it, each driving only the next.
proc skew_add_delay {block branch} {
    set head [$block findInst [dict get $branch head]]
    set input [$head findITerm A]
    set net [$input getNet]
    set name "[dict get $branch head]_delay_[llength [dict get $branch delays]]"
    set location [$head getLocation]
    set cell [skew_cell $block $::skew_delay_master $name {*}$location]
    [$cell findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_clk"]
    $input disconnect
    $input connect $output
    [$cell findITerm Y] connect $output
    dict lappend branch delays $name
    return $branch
}

proc skew_remove_delay {block branch} {
    set name [lindex [dict get $branch delays] end]
    set cell [$block findInst $name]
    set net [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set input [[$block findInst [dict get $branch head]] findITerm A]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input connect $net
    dict set branch delays [lrange [dict get $branch delays] 0 end-1]
    return $branch
}

# The nets above a source on its way to the root of the pin's tree, the
# source first. A branch only ever moves up this path: each step up is
# earlier, so the tuning cannot wander between the tree's halves (run 08 left
# the fifo_hi read clock, at the core's left edge, on a net of the right half,
# 37.8 ps late, when the tree's own upper net was 4 ps from its target).
proc skew_path {net sources} {
    set path {}
    set names [lmap source $sources {$source getName}]
    while {$net ne "NULL" && [lsearch -exact $names [$net getName]] >= 0} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [$input getNet]
    }
    return $path
}

proc skew_connect_head {block branch net} {
    set head [$block findInst [dict get $branch head]]
    set input [$head findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [skew_centre [[$net getFirstOutput] getInst]] x y
    $head setLocation $x $y
    dict set branch source [$net getName]
    return $branch
}

# SRAM clock branches
# Each SRAM clock pin gets a branch of its own: a BUFx12f beside the driver of
# a net in the pin's own gated tree, the wire to the macro, and a second one
# beside the pin that alone carries the pin's 25 fF. Without that end buffer
# the 25 fF sits behind the whole wire's resistance, which made the key window
# 8 ps later in a trial on run 05's placement, and repeaters 70 um apart made
# the longer branches 3 to 10 ps later still. The branch leaves the latest net
# from which it still arrives by the target, so an early SRAM leaves at its
# clock gate and a late one further down, and delay cells in front of the
# head make up the rest.
set ::skew_buffer_master BUFx12f_ASAP7_75t_SL
set ::skew_delay_master BUFx4f_ASAP7_75t_L
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set end_width [[[ord::get_db] findMaster $::skew_buffer_master] getWidth]
set branches {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin net_name
    set index [llength $branches]
    set macro [$block findInst $name]
    set iterm [$macro findITerm $pin]
    set net [$block findNet $net_name]
    set offset [skew_offset $schedule $name]
    if {$offset eq ""} {
        set offset 0
    }

    # End buffer just outside the macro's halo, on the pin's side
    set box [$macro getBBox]
    lassign [skew_centre $macro] macro_x
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] > $macro_x} {
        set x [expr {[$box xMax] + 3 * $dbu}]
    } else {
        set x [expr {[$box xMin] - 3 * $dbu - $end_width}]
    }
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $row_height)}]
    set end [skew_cell $block $::skew_buffer_master "skew_sram_${index}_end" $x $y]
    set end_net [odb::dbNet_create $block "skew_sram_${index}_clk"]
    [$end findITerm Y] connect $end_net
    $iterm connect $end_net

    set head [skew_cell $block $::skew_buffer_master "skew_sram_${index}" $x $y]
    set branch_net [odb::dbNet_create $block "skew_sram_${index}_branch"]
    [$head findITerm Y] connect $branch_net
    [$end findITerm A] connect $branch_net

    set branch [dict create name $name pin $pin root [skew_root $net] offset $offset \
                    head [$head getName] end [$end getName] delays {} measured {} sources [skew_sources $net] x $x y $y]
    set target [expr {[dict get $means [dict get $branch root],slow] + $offset}]
    set source [skew_source [dict get $branch sources] $x $y $target 0.0 {}]
    dict set branch path [skew_path $source [dict get $branch sources]]
    lappend branches [skew_connect_head $block $branch $source]
}

# Balancing delay above a clock gate, moved below it
# The tree builder balances a gated tree as one sink of the tree above it,
# so the delay that brings the gate's flops level with the rest sits in
# front of the gate's clock input. A branch that leaves the gate's output
# sees that delay too, and cannot get earlier by moving up: in run 10 the key
# window's branch left the crypto gate's output 27.4 ps late with the router's
# wires, behind two BUFx12f balancing buffers (42 ps at SS). The chain of
# single-sink buffers in front of the gate's clock input therefore moves
# below the gate, in front of everything on the gate's output but the SRAM
# branches: the gate's flops keep their arrival, the branch gains the chain's
# delay, and the gate's enable loses it from its setup slack (65.0 ps at SS
# in run 10's sign-off views, with the chain in SLVT at 32.7 ps).
proc skew_lift_gate {block net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return {}
    }
    set clock [$gate findITerm CLK]
    set above [$clock getNet]
    set chain {}
    while {$above ne "NULL"} {
        set sinks 0
        foreach iterm [$above getITerms] {
            incr sinks [$iterm isInputSignal]
        }
        set source [$above getFirstOutput]
        if {$sinks != 1 || $source eq "NULL"} break
        set inst [$source getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match skew_* [$inst getName]]} break
        lappend chain $inst
        set above [[$inst findITerm A] getNet]
    }
    if {![llength $chain] || $above eq "NULL"} {
        return {}
    }
    set below [[[lindex $chain 0] findITerm Y] getNet]
    set top [lindex $chain end]
    $clock disconnect
    $clock connect $above
    set input [$top findITerm A]
    $input disconnect
    $input connect $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $top || [string match skew_sram_* [$inst getName]]} continue
        $iterm disconnect
        $iterm connect $below
    }
    set names [lmap inst $chain {$inst getName}]
    set location [$gate getLocation]
    foreach inst $chain {
        $inst setLocation {*}$location
        $inst setDoNotTouch 1
    }
    puts "skew: [llength $chain] buffers ([join $names {, }]) moved from above [$gate getName] to below it, on [$below getName]"
    return $names
}

# Tuning against measured arrival
# One round measures every branch with the parasitics in place. A branch
# whose arrival without delay cells is more than 6 ps late moves its head one
# net up its path to the root; otherwise its delay cells are set to close the
# gap. Moves only go up, so the tuning ends within the tree's depth.
proc skew_tune {block schedule branches} {
    set means [skew_means $block $schedule]
    set cell_delays {}
    foreach cell [get_cells -quiet skew_sram_*_delay_*] {
        set name [get_full_name $cell]
        lappend cell_delays [expr {[skew_arrival $name/Y slow] - [skew_arrival $name/A slow]}]
    }
    if {[llength $cell_delays]} {
        set ::skew_cell_delay [expr {[tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}]
    }
    set changed 0
    set tuned {}
    foreach branch $branches {
        set target [expr {[dict get $means [dict get $branch root],slow] + [dict get $branch offset]}]
        set arrival [skew_arrival [dict get $branch name]/[dict get $branch pin] slow]
        set count [llength [dict get $branch delays]]
        set base [expr {$arrival - $count * $::skew_cell_delay}]
        set path [dict get $branch path]
        set level [lsearch -exact $path [dict get $branch source]]
        if {$base - $target > 6 && $level + 1 == [llength $path] && ![dict exists $branch lifted]} {
            puts [format "skew: %s/%s %.1f ps late from %s, the top of its path, without delay cells" [dict get $branch name] \
                      [dict get $branch pin] [expr {$base - $target}] [dict get $branch source]]
            dict set branch lifted [skew_lift_gate $block [$block findNet [lindex $path end]]]
            if {[llength [dict get $branch lifted]]} {
                while {[llength [dict get $branch delays]]} {
                    set branch [skew_remove_delay $block $branch]
                }
                lappend tuned $branch
                incr changed
                continue
            }
        }
        if {$base - $target > 6 && $level + 1 < [llength $path]} {
            set next [lindex $path [expr {$level + 1}]]
            puts [format "skew: %s/%s %.1f ps late from %s without delay cells, up to %s" [dict get $branch name] \
                      [dict get $branch pin] [expr {$base - $target}] [dict get $branch source] $next]
            while {[llength [dict get $branch delays]]} {
                set branch [skew_remove_delay $block $branch]
            }
            lappend tuned [skew_connect_head $block $branch [$block findNet $next]]
            incr changed
            continue
        }
        set wanted [expr {max(0, round(($target - $base) / $::skew_cell_delay))}]
        while {[llength [dict get $branch delays]] < $wanted} {
            set branch [skew_add_delay $block $branch]
        }
        while {[llength [dict get $branch delays]] > $wanted} {
            set branch [skew_remove_delay $block $branch]
        }
        if {$wanted != $count} {
            incr changed
        }
        lappend tuned $branch
    }
    return [list $tuned $changed]
}

set ::skew_cell_delay 15.0
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    lassign [skew_tune $block $schedule $branches] branches changed
    puts [format "skew: placement round %d, %d branches changed, delay cell %.1f ps" $round $changed $::skew_cell_delay]
    if {!$changed} break
}
detailed_placement

# The same against the router's wires
# The placement estimate gives every clock wire the resistance of M5, while
# the router spreads clock nets over M4 to M7. On run 05's placement the two
# estimates of the same branches differed by up to 33 ps, so the branches are
# measured again on a global route of the whole block. A new global route
# after timing repair still moved one branch by 13 ps.
global_route -allow_congestion
estimate_parasitics -global_routing
for {set round 0} {$round < 8} {incr round} {
    global_route -start_incremental
    lassign [skew_tune $block $schedule $branches] branches changed
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "skew: global route round %d, %d branches changed, delay cell %.1f ps" $round $changed $::skew_cell_delay]
    if {!$changed} break
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set means [skew_means $block $schedule]
set delays 0
foreach branch $branches {
    set target [expr {[dict get $means [dict get $branch root],slow] + [dict get $branch offset]}]
    set arrival [skew_arrival [dict get $branch name]/[dict get $branch pin] slow]
    incr delays [llength [dict get $branch delays]]
    puts [format "skew: %s/%s from %s with %d delay cells, %.1f ps against %.1f ps" [dict get $branch name] \
        [dict get $branch pin] [dict get $branch source] [llength [dict get $branch delays]] $arrival $target]
    foreach name [concat [dict get $branch head] [dict get $branch end] [dict get $branch delays]] {
        [$block findInst $name] setDoNotTouch 1
    }
}
puts "skew: [llength $branches] SRAM clock branches with $delays delay cells"

# Realized offsets against plan, with global-route parasitics
set means [skew_means $block $schedule]
set report [open $::env(REPORTS_DIR)/4_skew_schedule.rpt w]
puts $report [format "%-14s %8s %8s %8s" group plan_ps ss_ps ff_ps]
foreach entry $schedule {
    lassign $entry group patterns offset
    set realized {slow {} fast {}}
    foreach inst [$block getInsts] {
        if {[skew_offset [list $entry] [$inst getName]] eq ""} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK clk rclk wclk}} continue
            if {[$iterm getNet] eq "NULL"} continue
            set root [skew_root [$iterm getNet]]
            foreach corner {slow fast} {
                set arrival [skew_arrival [$inst getName]/[$mterm getName] $corner]
                dict lappend realized $corner [expr {$arrival - [dict get $means $root,$corner]}]
            }
        }
    }
    set figures {}
    foreach corner {slow fast} {
        set values [dict get $realized $corner]
        lappend figures [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "nan"}]
    }
    puts $report [format "%-14s %8d %8.1f %8.1f" $group $offset {*}$figures]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_skew_schedule.rpt]

# Root gates and muxes are kept from repair again
foreach name $::cts_released {
    [$block findInst $name] setDoNotTouch 1
}

source [file join [file dirname [info script]] post_cts.tcl]
