# Reads the power-aware netlist back into OpenSTA (sta -exit scripts/views/readback_netlist.tcl)

proc fail {message} {
    puts "FAIL views readback: $message"
    exit 1
}

foreach name {VIEWS_LIBS VIEWS_PG_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_32x46}

# The standard cells' Liberty has VDD and VSS as pg_pins and the macros'
# typical views have none, so the macros' supply connections are the only ones
# that OpenSTA may report as unknown.
sta::redirect_string_begin
read_verilog $::env(VIEWS_PG_NETLIST)
set status [catch {link_design lassen_psr} error]
set messages [sta::redirect_string_end]
if {$status} {
    fail "the power-aware netlist does not link: $error"
}
set macro_supplies 0
foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {instance \\?(\S+)\s+port (VDD|VSS) not found} $line -> instance]
        && [get_property [get_cells $instance] ref_name] in $macros} {
        incr macro_supplies
        continue
    }
    fail "the power-aware netlist: $line"
}
set instances [llength [get_cells *]]

# Supply connections, counted in the text
set file [open $::env(VIEWS_PG_NETLIST)]
set text [read $file]
close $file
set vdd [regexp -all {\.VDD\(VDD\)} $text]
set vss [regexp -all {\.VSS\(VSS\)} $text]
if {$vdd != $instances || $vss != $instances} {
    fail "$instances instances, but $vdd connections to VDD and $vss to VSS"
}
if {![regexp {\minout VDD;} $text] || ![regexp {\minout VSS;} $text]} {
    fail "the block has no VDD and VSS ports"
}
puts "PASS netlist_pg: $instances instances linked, each on VDD and VSS; the $macro_supplies supply pins of the macros are not in their Liberty"
exit 0
