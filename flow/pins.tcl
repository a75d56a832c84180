# Pin sides by port name; the stream pins start level with the FIFO macros

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fifo_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
        if {$fifo_bottom eq "" || $y < $fifo_bottom} { set fifo_bottom $y }
    }
}
if {$fifo_bottom eq ""} {
    error "pins: no fakeregfile_32x46 placed, so the AXI4-Stream pins have no anchor"
}

# The clock pins sit in the middle of the north edge, so that the wire from
# each pin to its root mux, which the tree builder moves to the centre of its
# loads, is as short as the edge allows (in the trial tree of run 05, pins
# 90 um west of the middle cost about 100 ps of insertion before the mux).
set clock_ports [port_names {clk_core clk_sw hclk scan_clk}]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_span [format %.3f-%.3f [expr {$die_middle - 5.0}] [expr {$die_middle + 5.0}]]

set sides [dict create \
    top [port_names {rst_core_n rst_sw_n hresetn tick_1us}] \
    left [port_names {s_axis_*}] \
    right [port_names {ahb_* evt_*}] \
    bottom [port_names {test_mode scan_en scan_in* scan_out*}]]

# Every port on exactly one side
set placed [concat $clock_ports {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no side"
    }
}

set_io_pin_constraint -pin_names $clock_ports -region top:$clock_span
set_io_pin_constraint -pin_names [dict get $sides top] -region top:*
set_io_pin_constraint -pin_names [dict get $sides left] -region left:[format %.3f $fifo_bottom]-*
set_io_pin_constraint -pin_names [dict get $sides right] -region right:*
set_io_pin_constraint -pin_names [dict get $sides bottom] -region bottom:*
