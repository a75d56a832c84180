# Liberty model of the routed block at one corner, functional mode (openroad -exit scripts/views/timing_model.tcl)

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views liberty: $name is not given"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)

# One corner a session: with several corners loaded, write_timing_model gives
# the fast view the slow delays.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Constraints without the port drive
# write_timing_model adds the driving cell of the clock ports to every arc, so
# the integration SDC is read without its set_driving_cell lines. The SoC's own
# drivers take their place.
set model_sdc [file rootname $::env(VIEWS_LIBERTY)].sdc
set input [open $::env(VIEWS_SDC)]
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
read_sdc $model_sdc
file delete $model_sdc
puts "constraints: $::env(VIEWS_SDC) without its $dropped set_driving_cell lines"

# The model would otherwise count source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lassen_psr_$corner -cell_name lassen_psr $::env(VIEWS_LIBERTY)
puts "liberty at $corner: $::env(VIEWS_LIBERTY)"
exit 0
