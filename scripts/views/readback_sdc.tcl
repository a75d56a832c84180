# Reads one mode's SDC back into OpenSTA on the netlist (sta -exit scripts/views/readback_sdc.tcl)

proc fail {message} {
    puts "FAIL views readback: $message"
    exit 1
}

foreach name {VIEWS_MODE VIEWS_LIBS VIEWS_NETLIST VIEWS_SDC VIEWS_SDC_REFERENCE VIEWS_SDC_DUMP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
set mode $::env(VIEWS_MODE)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design lassen_psr

sta::redirect_string_begin
set status [catch {read_sdc $::env(VIEWS_SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
    fail "the $mode SDC stops: $error"
}
if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
    fail "the $mode SDC does not fit the netlist: $line"
}
write_sdc -no_timestamp $::env(VIEWS_SDC_DUMP)

# Dumps without comments and blank lines
# OpenSTA's dump of the SDC must equal its dump of the source constraints,
# which write_sdc.tcl took on the database. write_sdc dumps the final state, one line a constraint, but its order of
# library cells follows the order the libraries were read in, and the source
# dump, taken with both corners loaded, names each macro library twice. So
# the lines are compared as sets.
proc dump_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [regexp {^\s*#} $line]} continue
        lappend lines $line
    }
    close $file
    return [lsort -unique $lines]
}
set reference [dump_lines $::env(VIEWS_SDC_REFERENCE)]
set dump [dump_lines $::env(VIEWS_SDC_DUMP)]
if {$reference ne $dump} {
    set extra {}
    foreach line $dump {
        if {$line ni $reference} {
            lappend extra $line
        }
    }
    set lost {}
    foreach line $reference {
        if {$line ni $dump} {
            lappend lost $line
        }
    }
    fail "the $mode SDC differs from its sources: [llength $lost] constraints lost, such as '[lindex $lost 0]', and [llength $extra] added, such as '[lindex $extra 0]'"
}
puts "PASS sdc $mode: every object matched, [llength $dump] constraints as in the sources"
exit 0
