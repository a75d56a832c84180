# Abstract LEF and power-aware netlist of the routed block (openroad -exit scripts/views/layout.tcl)

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_PG_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views layout: $name is not given"
        exit 1
    }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Abstract
# The signal layers M1 to M7 and M8 are obstructed over the whole block. M8
# holds only the block's grid straps, but an SoC strap across them would
# short them. M9 shows just the supply pins, which the SoC grid meets on M9.
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
set bloated $::env(VIEWS_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

set input [open $bloated]
set output [open $::env(VIEWS_LEF) w]
set in_obs 0
set keep 1
set kept {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obs 1
        puts $output $line
        continue
    }
    if {$in_obs && [regexp {^\s+END\s*$} $line]} {
        set in_obs 0
        puts $output $line
        continue
    }
    if {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $obstructed}]
        if {$keep} {
            lappend kept $layer
        }
    }
    if {!$in_obs || $keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $bloated
foreach layer $obstructed {
    if {$layer ni $kept} {
        puts "FAIL views layout: the abstract has no obstruction on $layer"
        exit 1
    }
}
puts "abstract: $::env(VIEWS_LEF), obstructions on [join $kept {, }]"

# Power-aware netlist
# Cells without a signal pin (fill, decap, taps) are left out, as in the
# flow's own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)
puts "power-aware netlist: $::env(VIEWS_PG_NETLIST), [llength $physical] physical masters left out"
exit 0
