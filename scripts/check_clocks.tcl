# Clock insertion, skew, scheduled offsets and clock slew of CHECK_ODB at one corner, mode func

set insertion_limit 350.0
set skew_limit 80.0
set offset_range 120.0
set offset_tolerance 20.0

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "(no corner)"}]
set failures 0

proc stop {message} {
    puts "FAIL check_clocks $::corner: $message"
    exit 1
}

proc result {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

foreach name {CHECK_CORNER CHECK_CORNER_ROLE CHECK_ODB CHECK_LIBS CHECK_SDC SKEW_SCHEDULE CHECK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(SKEW_SCHEDULE)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

# Design
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    puts "Applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

# Constraints, with the clock-path slew limits noted as they are set
# OpenSTA has no query for a clock's slew limit, so the SDC's calls are
# watched. A limit on a clock without -data_path also binds its clock paths.
rename set_max_transition sdc_set_max_transition
set clock_slew_limits [dict create]
proc set_max_transition {args} {
    sdc_set_max_transition {*}$args
    set words {}
    foreach word $args {
        if {$word ni {-clock_path -data_path -rise -fall}} {
            lappend words $word
        }
    }
    if {"-data_path" in $args && "-clock_path" ni $args} return
    lassign $words value objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
            dict set ::clock_slew_limits $name $value
        }
    }
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# Parasitics
# Without a SPEF (a placed database) the wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        stop "no parasitics $::env(CHECK_SPEF)"
    }
    sta::redirect_string_begin
    read_spef $::env(CHECK_SPEF)
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages line]} {
        stop "the SPEF does not fit the database: $line"
    }
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    source $::env(CHECK_RC_SCRIPT)
    estimate_parasitics -placement
    puts "note: no SPEF given, so the wires are estimated from placement"
}

# Skew schedule
# One group a line: name, instance patterns joined by commas, planned offset in ps.
set groups {}
set line_number 0
set file [open $::env(SKEW_SCHEDULE)]
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
        stop "$::env(SKEW_SCHEDULE) line $line_number is not 'name patterns offset_ps': $line"
    }
    lassign $line name patterns planned
    if {[dict exists $groups $name]} {
        stop "$::env(SKEW_SCHEDULE) line $line_number names $name a second time"
    }
    dict set groups $name [dict create patterns [split $patterns ,] planned $planned pins {} matched {}]
}
close $file
if {![dict size $groups]} {
    stop "$::env(SKEW_SCHEDULE) lists no group"
}

# Clock network
# The walk starts at the clock's port and passes through every cell whose
# output still carries the clock (muxes, gates, buffers, inverters). Register
# clock pins and macro inputs end it.
proc walk_clock {clock} {
    set tree {}
    set sinks {}
    set visited [dict create]
    set port [lindex [get_property $clock sources] 0]
    set bterm [$::block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "clock [get_name $clock] has no net at its port"
    }
    set nets [list [get_nets [[$bterm getNet] getName]]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $::macro_masters || [get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next in {"" NULL} || ![llength [get_property $output clocks]]} continue
                lappend tree $pin $output
                lappend nets $next
            }
        }
    }
    return [list $tree $sinks]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        stop "no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion and skew at unscheduled flops, slew on the tree
# Arrivals are the late rising-edge arrivals at the clock pins, with the SDC's
# derates. Skew is the spread of those arrivals.
set core_unscheduled {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [walk_clock [get_clocks $clock]] tree sinks
    set flops {}
    foreach pin $sinks {
        set instance [get_full_name [get_cells -of_objects $pin]]
        set group ""
        if {$clock eq "clk_core"} {
            dict for {name fields} $groups {
                foreach pattern [dict get $fields patterns] {
                    if {[string match $pattern $instance]} {
                        if {$group ne "" && $group ne $name} {
                            stop "$instance is in groups $group and $name"
                        }
                        set group $name
                        dict set groups $name matched $pattern 1
                    }
                }
            }
        }
        if {$group ne ""} {
            dict with groups $group {
                lappend pins $pin
            }
        } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            if {$clock eq "clk_core"} {
                result 0 "$corner macro clock pin [get_full_name $pin] is in no scheduled group"
            }
        } else {
            lappend flops $pin
        }
    }
    if {![llength $flops]} {
        stop "$clock reaches no unscheduled flop"
    }

    set arrivals [lmap pin $flops {arrival $pin}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "%s %s: %d unscheduled flops, arrival %.1f to %.1f ps, mean %.1f ps" \
        $corner $clock [llength $flops] $earliest $latest [mean $arrivals]]
    result [expr {$latest <= $insertion_limit}] \
        [format "%s %s insertion delay %.1f ps, limit %.0f ps" $corner $clock $latest $insertion_limit]
    if {$clock eq "clk_core"} {
        set core_unscheduled $arrivals
        result [expr {$latest - $earliest <= $skew_limit}] \
            [format "%s clk_core skew among unscheduled flops %.1f ps, limit %.0f ps" $corner [expr {$latest - $earliest}] $skew_limit]
    }

    set worst 0.0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : ""}]
    foreach pin [concat $tree $sinks] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
        }
    }
    set count [llength [lsort -unique [concat $tree $sinks]]]
    if {$limit eq ""} {
        puts [format "%s %s clock slew worst %.1f ps at %s over %d pins, not judged: the SDC sets no clock-path limit" \
            $corner $clock $worst $worst_pin $count]
    } else {
        result [expr {![llength $over]}] [format "%s %s clock slew worst %.1f ps at %s over %d pins, limit %.1f ps%s" \
            $corner $clock $worst $worst_pin $count $limit [expr {[llength $over] ? ", over at [llength $over]: [lrange $over 0 4]" : ""}]]
    }
}
if {![llength $core_unscheduled]} {
    stop "the mode has no clock clk_core"
}

# Scheduled offsets
set reference [mean $core_unscheduled]
set table [open $::env(CHECK_TABLE) w]
puts $table "group,pins,planned_ps,realized_ps,difference_ps"
dict for {name fields} $groups {
    dict with fields {}
    foreach pattern $patterns {
        if {![dict exists $matched $pattern]} {
            result 0 "$corner group $name: pattern $pattern matches no clk_core sink"
        }
    }
    if {![llength $pins]} {
        puts $table "$name,0,$planned,,"
        continue
    }
    set realized [expr {[mean [lmap pin $pins {arrival $pin}]] - $reference}]
    set difference [expr {$realized - $planned}]
    puts $table [format "%s,%d,%.0f,%.1f,%.1f" $name [llength $pins] $planned $realized $difference]
    # The schedule is set and realized at the slow corner. At the fast one the
    # same cells give smaller offsets, so only the range binds there.
    set in_range [expr {abs($realized) <= $offset_range && abs($planned) <= $offset_range}]
    set on_plan [expr {$::env(CHECK_CORNER_ROLE) ne "slow" || abs($difference) <= $offset_tolerance}]
    result [expr {$in_range && $on_plan}] [format \
        "%s group %-13s %4d pins, planned %6.1f ps, realized %6.1f ps (range +-%.0f ps), difference %6.1f ps (%s)" \
        $corner $name [llength $pins] $planned $realized $offset_range $difference \
        [expr {$::env(CHECK_CORNER_ROLE) eq "slow" ? "tolerance [format %.0f $offset_tolerance] ps" : "not judged at this corner"}]]
}
close $table
puts "offsets at $corner written to $::env(CHECK_TABLE)"

if {$failures} {
    puts "FAIL check_clocks $corner: $failures items over their limits"
    exit 1
}
puts "PASS check_clocks $corner"
exit 0
