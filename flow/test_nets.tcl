# Buffers for the test inputs, sourced after the clock tree

# test_mode and scan_clk reach only the root clock muxes and their select
# inverters. Repair leaves both alone: the muxes are dont_touch, and in the
# functional mode both nets are dead under case analysis. Run 05 had no
# input buffer on scan_clk and a 845 ps slew on test_mode at SS.
set block [ord::get_db_block]
set db [ord::get_db]

proc test_connect {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
}

proc test_buffer {block master name x y input output} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "test_nets: cannot create $name ($master)"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc test_port_loads {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "test_nets: $port drives nothing"
    }
    return [list $net $loads]
}

proc test_pin_location {block port} {
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    return [list $x $y]
}

# Centre of a list of pins' instances
proc test_centre {block iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A buffer at the centre of the loads, and one beside each load
# The loads lie up to 200 um apart once the tree builder has moved the muxes,
# so one driver cannot meet the slew limit on its own, and a kept load (a
# mux) stops repair from buffering its net.
proc test_fanout {block name net root_master leaf_master} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set trunk [odb::dbNet_create $block ${name}_trunk]
    test_buffer $block $root_master ${name}_root_buf {*}[test_centre $block $loads] $net $trunk
    set count 0
    foreach iterm $loads {
        set local [odb::dbNet_create $block ${name}_leaf_$count]
        test_connect $iterm $local
        test_buffer $block $leaf_master ${name}_leaf_buf_$count {*}[[$iterm getInst] getLocation] $trunk $local
        incr count
    }
    puts "test_nets: $name reaches $count loads through ${name}_root_buf"
    return $trunk
}

# scan_clk: the port drives the root buffer, in the flavor of the root muxes
# The tree builder may have given scan_clk a buffer already, which goes.
set port_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
                test_connect $load $port_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
set trunk [test_fanout $block scan_clk $port_net BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL]
$trunk setSigType CLOCK
foreach iterm [$trunk getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}

# test_mode: the buffers that placement and flow/scan_stitch.tcl put on it
# go, so that its loads hang on the port again
proc test_unbuffer {block net} {
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    test_connect $load $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set again 1
            break
        }
    }
}
test_unbuffer $block [[$block findBTerm test_mode] getNet]

# test_mode: select inverters beside their muxes
# The tree builder moves each root mux to the centre of its loads and may
# clone it, and the select inverters stay at the north edge. Each mux gets an
# inverter of its own beside it, so select_n is a short net.
set inverters {}
foreach iterm [lindex [test_port_loads $block test_mode] 1] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        lappend inverters $inst
    }
}
set clones 0
foreach inverter $inverters {
    set output [[$inverter findITerm Y] getNet]
    set muxes {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend muxes $iterm
        }
    }
    foreach iterm [lrange $muxes 1 end] {
        set mux [$iterm getInst]
        set name [$inverter getName]_clone_$clones
        set net [odb::dbNet_create $block ${name}_y]
        test_connect $iterm $net
        test_buffer $block [[$inverter getMaster] getName] $name {*}[$mux getLocation] [[$inverter findITerm A] getNet] $net
        incr clones
    }
    if {[llength $muxes]} {
        $inverter setLocation {*}[[[lindex $muxes 0] getInst] getLocation]
    }
}
puts "test_nets: [llength $inverters] select inverters beside their muxes, $clones added for cloned muxes"

# test_mode: an input buffer at the pin, which is far from the muxes
set port_net [[$block findBTerm test_mode] getNet]
set buffered [odb::dbNet_create $block test_mode_buffered]
foreach iterm [lindex [test_port_loads $block test_mode] 1] {
    test_connect $iterm $buffered
}
test_buffer $block BUFx4f_ASAP7_75t_L test_mode_port_buf {*}[test_pin_location $block test_mode] $port_net $buffered
test_fanout $block test_mode $buffered BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
