# Reads the abstract and the Liberty models back under a wrapper netlist (openroad or sta -exit scripts/views/readback_model.tcl)

proc fail {message} {
    puts "FAIL views readback: $message"
    exit 1
}

foreach name {VIEWS_NETLIST VIEWS_WRAPPER VIEWS_LIBERTY_SS VIEWS_LIBERTY_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set tool [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}]
if {$tool eq "openroad"} {
    foreach name {VIEWS_TECH_LEF VIEWS_LEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not given"
        }
    }
}

# Expected pin edges and clocks
proc edge_of {port} {
    switch -glob -- $port {
        clk_* - hclk - scan_clk - rst_* - hresetn - tick_1us { return north }
        s_axis_* { return west }
        ahb_* - evt_* { return east }
        test_mode - scan_* { return south }
    }
    return ""
}

# Ports that the functional model must not time: the clocks, the asynchronous
# inputs, the test controls held by case analysis, and the AHB bits that the
# slave does not decode.
set untimed {clk_core clk_sw hclk scan_clk rst_core_n rst_sw_n hresetn tick_1us test_mode scan_en
    {ahb_haddr[0]} {ahb_haddr[1]} {ahb_haddr[2]} {ahb_htrans[0]}}

# The scan ports are budgeted against clk_core, but a chain's first and last
# flops may sit on any tree, so their arcs may be on any functional clock.
proc clock_of {port} {
    switch -glob -- $port {
        s_axis_* { return clk_sw }
        ahb_* { return hclk }
        evt_* { return clk_core }
        scan_in* - scan_out* { return {clk_core clk_sw hclk} }
    }
    return ""
}

# Wrapper netlist
# The block's ports come from its netlist's header.
set file [open $::env(VIEWS_NETLIST)]
set declarations {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+\\?[A-Za-z_])} $line] && [llength $declarations]} {
        break
    }
}
close $file
if {![llength $declarations]} {
    fail "no port declarations in $::env(VIEWS_NETLIST)"
}
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module lassen_psr_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $wrapper "  lassen_psr block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "wrapper: $::env(VIEWS_WRAPPER), [llength $declarations] port declarations"

# Abstract
if {$tool eq "openroad"} {
    read_lef $::env(VIEWS_TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster lassen_psr]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        fail "$::env(VIEWS_LEF) has no macro lassen_psr"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            fail "pin $name has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
            lappend supplies "$name [llength $boxes]"
            continue
        }
        incr signals
        set expected [edge_of [regsub {\[\d+\]$} $name {}]]
        set edges {}
        foreach box $boxes {
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $width} { lappend edges east }
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box yMax] == $height} { lappend edges north }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                fail "pin $name is on $layer, outside the signal layers"
            }
        }
        if {$expected eq "" || $expected ni $edges} {
            fail "pin $name is on the [expr {[llength $edges] ? [join [lsort -unique $edges] { and }] : {no}}] edge, not $expected"
        }
    }
    if {[lsort [lmap supply $supplies {lindex $supply 0}]] ne {VDD VSS}} {
        fail "the supply pins are [expr {[llength $supplies] ? [join $supplies {, }] : {missing}}], not VDD and VSS"
    }
    set covered {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
            fail "M9 is obstructed, which hides the supply pins"
        }
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
            lappend covered $layer
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer ni $covered} {
            fail "$layer is not obstructed over the whole block"
        }
    }
    puts [format "PASS abstract: %.3f by %.3f um, %d signal pins on their edges, supplies on M9 (%s straps), M1 to M8 obstructed" \
        [expr {$width / 1000.0}] [expr {$height / 1000.0}] $signals [join $supplies {, }]]
}

# Liberty at both corners
define_corners ss ff
read_liberty -corner ss $::env(VIEWS_LIBERTY_SS)
read_liberty -corner ff $::env(VIEWS_LIBERTY_FF)
read_verilog $::env(VIEWS_WRAPPER)
link_design lassen_psr_wrapper

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sw -period 3200 [get_ports clk_sw]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

set timed_inputs {}
set timed_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $untimed} continue
    set clock [lindex [clock_of $name] 0]
    if {$clock eq ""} {
        fail "port $name has no clock to time it against"
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay -clock $clock 0 $port
        lappend timed_inputs $port
    } else {
        set_output_delay -clock $clock 0 $port
        lappend timed_outputs $port
    }
}

# Every timed port needs a path at each corner, clocked as planned.
set worst [dict create]
foreach corner {ss ff} {
    foreach port [concat $timed_inputs $timed_outputs] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max -scenes $corner]
        } else {
            set ends [find_timing_paths -to $port -path_delay max -scenes $corner]
        }
        if {![llength $ends]} {
            fail "port $name has no timing arc in the [string toupper $corner] model"
        }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end endpoint_clock]]
        if {$clock ni [clock_of $name]} {
            fail "port $name is timed against $clock in the [string toupper $corner] model, not [join [clock_of $name] { or }]"
        }
        # Scan ports cross from clk_core into other trees, so only the
        # interface ports show the corner's speed.
        if {[llength [clock_of $name]] > 1} continue
        set slack [get_property $end slack]
        if {![dict exists $worst $corner $clock] || $slack < [dict get $worst $corner $clock]} {
            dict set worst $corner $clock $slack
        }
    }
}
foreach clock {clk_core clk_sw hclk} {
    set slow [dict get $worst ss $clock]
    set fast [dict get $worst ff $clock]
    if {$fast <= $slow} {
        fail [format "%s: the FF model is not faster than the SS model (worst port slack %.1f ps against %.1f ps)" $clock $fast $slow]
    }
    puts [format "%s: worst interface port slack %.1f ps at SS, %.1f ps at FF with zero outside delays" $clock $slow $fast]
}
report_checks -path_delay max -scenes ss -group_path_count 1
puts "PASS liberty ($tool): [llength $timed_inputs] inputs and [llength $timed_outputs] outputs timed against clk_core, clk_sw and hclk at SS and FF"
exit 0
