# Placement gate on CHECK_ODB: constraints of one mode, or macros and supplies (CHECK_MODE func, shift or layout)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {$::env(CHECK_MODE) in {func shift}} {
    # Names that match nothing
    # OpenSTA only warns about them, so the warnings are captured while the
    # mode's constraints are read.
    set sdc constraints/$::env(CHECK_MODE).sdc
    sta::redirect_string_begin
    read_sdc $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[string match {*WARNING STA-*not found*} $line]} {
            fail "$sdc: $line"
        }
    }

    # Clock gates held open
    # OpenSTA stops the clock at a clock gate whose test enable is held at 1,
    # although the gate is then open, and sign-off times those registers. The
    # check holds such a test enable at 0 instead, so that the clock reaches them.
    foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
        set test_enable [get_pins [get_full_name $gate]/SE]
        if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
            set_case_analysis 0 $test_enable
        }
    }

    # Unconstrained endpoints
    # OpenSTA lists an endpoint reached only through a maximum delay (the
    # asynchronous inputs) as unconstrained, so each one listed is looked up
    # again for a constrained path.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_ports -quiet $name]
        }
        if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint]] == 0} {
            fail "$sdc: unconstrained endpoint $name"
        }
    }

    # Unclocked registers, clocks on one register, loops, generated clocks
    sta::redirect_string_begin
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        fail "$sdc: check_setup reports the lines above"
    }
}

if {$::env(CHECK_MODE) eq "layout"} {
    # Macros
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            fail "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "[$inst getName] is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "[$first getName] overlaps [$second getName]"
            }
        }
    }
    puts "macros: [llength $macros] checked"
    if {[llength $macros] == 0} {
        fail "no macros in the design"
    }

    # Placement legality
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # Supplies
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected} {
        fail "$unconnected supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "$net grid: $message"
        }
    }
}

if {$failures} {
    puts "check_place $::env(CHECK_MODE): $failures failed"
    exit 1
}
puts "check_place $::env(CHECK_MODE): passed"
