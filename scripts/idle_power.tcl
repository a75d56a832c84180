# Standard-cell power of the idle and workload windows, and their ratio (openroad -exit scripts/idle_power.tcl)

set ratio_limit_pct 15.0
set annotated_min_pct 95.0

proc stop {message} {
    puts "FAIL check_idle_power: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_LIBS CHECK_SDC IDLE_SAIF IDLE_WINDOW WORKLOAD_SAIF WORKLOAD_WINDOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(IDLE_SAIF) $::env(WORKLOAD_SAIF)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

# Design
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    set ::clock_tree_built 1
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# Parasitics
if {$spef ne ""} {
    if {![file exists $spef]} {
        stop "no parasitics $spef"
    }
    read_spef $spef
    puts "parasitics: $spef"
} elseif {$placed} {
    source $::env(CHECK_RC_SCRIPT)
    estimate_parasitics -placement
    puts "note: no SPEF given, so the wires are estimated from placement"
} else {
    puts "note: the database is not placed, so wires count only their pins"
}

# Activity windows
# Verilator's SAIF counts toggles and high time from $dumpvars on, but credits
# the time before it to T0 and to DURATION. Both are cut back to the window.
proc window_saif {input output start end} {
    set in [open $input]
    set out [open $output w]
    set duration 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
            if {$duration != $end} {
                stop "$input lasts $duration ps, not to the window's end at $end ps"
            }
            set line "(DURATION [expr {$end - $start}])"
        } elseif {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head time tail]} {
            set line "$head[expr {$time - $start}]$tail"
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$duration} {
        stop "$input has no DURATION"
    }
}

proc standard_cell_power {name} {
    set saif $::env([string toupper $name]_SAIF)
    lassign $::env([string toupper $name]_WINDOW) start end
    if {![string is wideinteger -strict $start] || ![string is wideinteger -strict $end] || $end <= $start} {
        stop "the $name window '$::env([string toupper $name]_WINDOW)' is not two times in ps"
    }
    set windowed [file rootname $saif].[pid].saif
    window_saif $saif $windowed $start $end
    sta::redirect_string_begin
    read_saif -scope power_trace/bench/dut $windowed
    report_activity_annotation
    set report [sta::redirect_string_end]
    file delete $windowed
    puts -nonewline $report
    set annotated 0
    set total 0
    foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $report] {
        incr total $count
        if {$source eq "saif"} {
            set annotated $count
        }
    }
    if {!$total} {
        stop "the activity annotation report of $name was not understood"
    }
    set share [expr {100.0 * $annotated / $total}]
    if {$share < $::annotated_min_pct} {
        stop [format "the %s SAIF annotates %.1f%% of the pins, under %.0f%%" $name $share $::annotated_min_pct]
    }

    # Groups total, sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total power in W
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        stop "the power of $name was not understood: $groups"
    }
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    if {![string is double -strict $total] || ![string is double -strict $macro] || ![string is double -strict $pad]} {
        stop "the power of $name was not understood: $groups"
    }
    set cells [expr {($total - $macro - $pad) * 1e3}]
    puts [format "%s: %.3f mW of standard cells (%.3f mW in all, %.3f mW in macros) over %.1f us, %.1f%% of pins annotated" \
        $name $cells [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {($end - $start) / 1e6}] $share]
    return $cells
}

set idle [standard_cell_power idle]
set workload [standard_cell_power workload]
if {$workload <= 0} {
    stop "the workload draws no power"
}
set ratio [expr {100.0 * $idle / $workload}]
puts [format "idle power %.3f mW, full load %.3f mW at %s, ratio %.1f%%, limit %.0f%%" \
    $idle $workload $::env(CHECK_CORNER) $ratio $ratio_limit_pct]
if {$ratio <= $ratio_limit_pct} {
    puts "PASS check_idle_power"
    exit 0
}
puts [format "FAIL check_idle_power: idle power is %.1f%% of full load, over %.0f%%" $ratio $ratio_limit_pct]
exit 1
