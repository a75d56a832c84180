# Skew schedule on the built tree, then timing repair (flow/post_cts.tcl)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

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

# Taps below a net: every clock buffer output under it
proc skew_taps {net} {
    set taps {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend taps $output
                lappend todo $output
            }
        }
    }
    # The root net itself only serves a gate that drives no buffer, because
    # its driver (a root mux or clock gate) is too weak for an SRAM's wire.
    if {![llength $taps]} {
        set taps [list $net]
    }
    return $taps
}

proc skew_driver_pin {net} {
    set driver [$net getFirstOutput]
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# SRAM clock pins on the latest tap that still reaches them in time
# Each SRAM clock pin gets a buffer of its own beside it, so that a tap drives
# only that buffer's input over the wire. The wire still makes the pin later
# than the tap's driver, so each round measures that lateness and picks an
# earlier tap by as much, and delay cells close the rest.
proc skew_hang {block entry target margin} {
    lassign $entry name pin net_name buffer
    set net [$block findNet $net_name]
    set best ""
    set best_score ""
    set earliest ""
    set earliest_arrival ""
    foreach tap [skew_taps $net] {
        set arrival [skew_arrival [skew_driver_pin $tap] slow]
        if {$earliest eq "" || $arrival < $earliest_arrival} {
            set earliest $tap
            set earliest_arrival $arrival
        }
        if {$arrival > $target - $margin} continue
        set score [expr {$target - $margin - $arrival}]
        if {$best eq "" || $score < $best_score} {
            set best $tap
            set best_score $score
        }
    }
    if {$best eq ""} {
        set best $earliest
    }
    set iterm [[$block findInst $buffer] findITerm A]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $best
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pins {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set buffer_name "skew_sram_[llength $pins]"
    set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${buffer_name}_clk"]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend pins [list $name $pin $net_name $buffer_name]
}
set ::sram_clock_pins $pins

set hung {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin net_name
    set offset [skew_offset $schedule $name]
    if {$offset eq ""} {
        set offset 0
    }
    set root [skew_root [$block findNet $net_name]]
    set target [expr {[dict get $means $root,slow] + $offset}]
    lappend hung [list $name $pin $root $target]
    dict set margins $name/$pin -5
    skew_hang $block $entry $target -5
}
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach entry $::sram_clock_pins target_entry $hung {
        lassign $target_entry name pin root target
        set late [expr {[skew_arrival $name/$pin slow] - $target}]
        if {$late <= 10} continue
        dict set margins $name/$pin [expr {[dict get $margins $name/$pin] + $late}]
        skew_hang $block $entry $target [dict get $margins $name/$pin]
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# Delay cells make up what the tap leaves early, one a round on each pin
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    foreach entry $hung {
        lassign $entry name pin root target
        if {$target - [skew_arrival $name/$pin slow] < 10} continue
        set iterm [[$block findInst $name] findITerm $pin]
        set buffer [odb::dbInst_create $block $delay_master "skew_delay_$delays"]
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "skew_delay_${delays}_clk"]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr delays
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
puts "skew: [llength $hung] SRAM clock pins hung on the tree with $delays delay cells"

# Realized offsets against plan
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
