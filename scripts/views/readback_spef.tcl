# Reads the netlist and one corner's SPEF back into OpenSTA (sta -exit scripts/views/readback_spef.tcl)

proc fail {message} {
    puts "FAIL views readback: $message"
    exit 1
}

foreach name {VIEWS_CORNER VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design lassen_psr
puts "netlist: $::env(VIEWS_NETLIST), [llength [get_cells *]] instances, [llength [get_nets *]] nets"

sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    fail "the $corner SPEF does not fit the netlist: $line"
}

# A driver without a load has no wire to annotate: the tree's dummy loads,
# unused macro outputs and tie cells, and inputs that the block never reads.
# Every other driver must be annotated.
proc find_driver {name} {
    foreach candidate [list $name [regsub -all {(\[|\])} [file dirname $name] {\\\1}]/[file tail $name]] {
        set found [get_pins -quiet $candidate]
        if {![llength $found]} {
            set found [get_ports -quiet $candidate]
        }
        if {[llength $found] == 1} {
            return $found
        }
    }
    fail "the annotation report names $name, which is not in the netlist"
}

proc load_count {driver} {
    set count 0
    if {[regexp {_p_Port$} $driver]} {
        set nets [get_nets -quiet [get_full_name $driver]]
    } else {
        set nets [get_nets -quiet -of_objects $driver]
    }
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr count
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr count
            }
        }
    }
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts -nonewline $report
    fail "no annotation summary in the report of the $corner SPEF"
}
set dangling 0
set missing {}
foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[load_count [find_driver $name]]} {
        lappend missing $name
    } else {
        incr dangling
    }
}
if {$dangling + [llength $missing] != $unannotated + $partial} {
    puts -nonewline $report
    fail "the annotation report lists [expr {$dangling + [llength $missing]}] drivers, not $unannotated + $partial"
}
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads are not fully annotated by the $corner SPEF, such as [lrange $missing 0 4]"
}
puts "PASS spef $corner: every driver with a load annotated ($dangling drivers have none)"
exit 0
