# Plain SDC of one mode for integration (openroad -exit scripts/views/write_sdc.tcl)

namespace eval views {}

proc views::fail {message} {
    puts "FAIL views sdc: $message"
    exit 1
}

foreach name {VIEWS_ODB VIEWS_MODE VIEWS_MODE_SDC VIEWS_SDC VIEWS_SDC_REFERENCE
              VIEWS_LIBS_SS VIEWS_LIBS_FF VIEWS_SPEF_SS VIEWS_SPEF_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        views::fail "$name is not given"
    }
}

# Block at both corners
define_corners ss ff
foreach lib $::env(VIEWS_LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(VIEWS_LIBS_FF) {
    read_liberty -corner ff $lib
}
read_db $::env(VIEWS_ODB)
read_spef -corner ss $::env(VIEWS_SPEF_SS)
read_spef -corner ff $::env(VIEWS_SPEF_FF)

# Recording
# The mode's constraints run on the routed block, and each SDC command that
# they issue is written out with its arguments resolved, so that helper procs
# and Tcl variables disappear. Only calls made straight from the constraint
# files are recorded, not those inside the helper procs. The timer reads the
# calling command of each frame as a list to find the SDC line, so the
# wrappers call through a list held in a variable.
set views::commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis unset_case_analysis
    set_driving_cell set_drive set_load set_input_transition set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing set_sense set_clock_sense group_path
    set_data_check set_clock_gating_check set_ideal_network set_ideal_latency
    set_min_pulse_width set_units set_operating_conditions set_wire_load_model
}
set views::queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set views::query_text [dict create]
set views::emitted {}

namespace eval views::original {}
foreach command $views::commands {
    if {[info commands ::$command] eq ""} {
        views::fail "the timer has no command $command"
    }
    rename ::$command ::views::original::$command
    proc ::$command {args} [string map [list @ $command] {
        if {[info level] == 1} {
            lappend ::views::emitted [views::render @ $args]
        }
        set call [linsert $args 0 ::views::original::@]
        uplevel 1 $call
    }]
}
foreach query $views::queries {
    rename ::$query ::views::original::$query
    proc ::$query {args} [string map [list @ $query] {
        set call [linsert $args 0 ::views::original::@]
        set result [uplevel 1 $call]
        if {[info level] == 1 && $result ne ""} {
            dict set ::views::query_text $result "\[[views::quote @ $args]\]"
        }
        return $result
    }]
}

proc views::quote {command arguments} {
    return [join [concat $command [lmap word $arguments {list $word}]] " "]
}

# Names as the timer matches them: brackets that are part of a name are escaped.
proc views::escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc views::object_text {word} {
    set types {}
    foreach object $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            return ""
        }
        lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] != 1} {
        return ""
    }
    switch $types {
        Port { set query get_ports; set names [lmap object $word {get_full_name $object}] }
        Pin { set query get_pins; set names [lmap object $word {get_full_name $object}] }
        Instance { set query get_cells; set names [lmap object $word {get_full_name $object}] }
        Net { set query get_nets; set names [lmap object $word {get_full_name $object}] }
        Clock { set query get_clocks; set names [lmap object $word {get_name $object}] }
        LibertyCell {
            set query get_lib_cells
            set names [lmap object $word {string cat [get_name [$object liberty_library]] / [get_name $object]}]
        }
        default { views::fail "no way to write an object of type $types" }
    }
    return "\[$query [list [join [lmap name [lsort -unique $names] {views::escape $name}] { }]]\]"
}

proc views::render {command arguments} {
    set words [list $command]
    foreach word $arguments {
        if {[dict exists $::views::query_text $word]} {
            lappend words [dict get $::views::query_text $word]
        } elseif {[set text [views::object_text $word]] ne ""} {
            lappend words $text
        } else {
            lappend words [list $word]
        }
    }
    return [join $words " "]
}

# Reference registers of the port budgets
# The helper picks the register nearest the mean clock arrival at both
# corners. The SDC names that register's clock pin, and a comment gives the
# mean arrivals that it stands for. The helper exists only once the
# constraints have sourced it.
set views::notes {}
proc views::wrap_helper {} {
    if {[info commands ::at_mean_arrival] eq "" || [info commands ::views::original::at_mean_arrival] ne ""} {
        return
    }
    rename ::at_mean_arrival ::views::original::at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set call [list ::views::original::at_mean_arrival $clock]
        set words [uplevel 1 $call]
        if {[info level] == 1} {
            set index [lsearch -exact $words -reference_pin]
            if {$index < 0} {
                views::fail "$clock has no propagated arrival to take budgets from"
            }
            set pin [lindex $words [expr {$index + 1}]]
            set means [lmap corner {ss ff} {
                format "%.1f ps at %s" [mean_clock_arrival $clock $corner] [string toupper $corner]
            }]
            lappend ::views::notes "# Budgets on $clock count from [get_full_name $pin], the register nearest"
            lappend ::views::notes "# the mean $clock arrival ([join $means {, }])."
        }
        return $words
    }
}

# Constraint files
# A command's comments go out with the first command that issues SDC, so the
# reason for an exception stays right above it. Comments above a command that
# issues none, other than a variable, are dropped with it.
set views::output {}
set views::pending {}

proc views::put {line} {
    if {$line eq "" && ([llength $::views::output] == 0 || [lindex $::views::output end] eq "")} {
        return
    }
    lappend ::views::output $line
}

proc views::flush_comments {} {
    foreach line $::views::pending {
        views::put $line
    }
    set ::views::pending {}
}

proc views::run {command} {
    set ::views::emitted {}
    set ::views::notes {}
    if {[catch {uplevel #0 $command} message]} {
        puts $::errorInfo
        views::fail "[string trim $command] failed: $message"
    }
    views::wrap_helper
    lappend ::views::pending {*}$::views::notes
    if {[llength $::views::emitted]} {
        views::flush_comments
        foreach line $::views::emitted {
            views::put $line
        }
    } elseif {![regexp {^\s*set\s} $command]} {
        set ::views::pending {}
    }
}

# A sourced file's own title, its comments up to the first blank line, is left out.
proc views::include {path {sourced 0}} {
    if {![file exists $path]} {
        views::fail "no file $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    if {$sourced} {
        while {[llength $lines] && [regexp {^\s*#} [lindex $lines 0]]} {
            set lines [lrange $lines 1 end]
        }
    }
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            if {[string trim $line] eq ""} {
                views::flush_comments
                views::put ""
                continue
            }
            if {[regexp {^\s*#} $line]} {
                lappend ::views::pending [string trimright $line]
                continue
            }
        }
        append command $line "\n"
        if {![info complete $command] || [string index $line end] eq "\\"} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced] && [file pathtype $sourced] eq "relative"} {
            views::include $sourced 1
        } else {
            views::run $command
        }
        set command ""
    }
    if {$command ne ""} {
        views::fail "$path ends inside a command"
    }
}

set ::clock_tree_built 1
views::include $::env(VIEWS_MODE_SDC)
views::flush_comments

# Output
set file [open $::env(VIEWS_SDC) w]
puts $file "# Generated by scripts/views/write_sdc.tcl from $::env(VIEWS_MODE_SDC) and the files it sources,"
puts $file "# on the database [file normalize $::env(VIEWS_ODB)]."
puts $file "# Edit the sources, not this file."
foreach line $views::output {
    puts $file $line
}
close $file
write_sdc -no_timestamp $::env(VIEWS_SDC_REFERENCE)
puts "sdc of $::env(VIEWS_MODE): $::env(VIEWS_SDC), [llength [lsearch -all -regexp $views::output {^[a-z]}]] commands"
exit 0
