# Worst slew at each load of a net over 200 ps, with its fanout and driver, on a
# database with its extracted SPEF (PROBE_SPEF) or placement estimates (empty),
# run through the flow's "run" target; see runs/27-throughput.rst
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PROBE_SPEF) ne ""} { read_spef $::env(PROBE_SPEF) } else { estimate_parasitics -placement }
set_propagated_clock [all_clocks]
set_max_transition 0.200 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set worst [dict create]
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [lindex $line 0]; set slew [lindex $line 2]
  if {[catch {set net [get_full_name [get_nets -of_objects [get_pins $pin]]]}]} { puts "SKIP $line"; continue }
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} { dict set worst $net $slew }
}
set block [ord::get_db_block]
foreach net [dict keys $worst] {
  set n [$block findNet $net]
  set drv ""
  foreach t [$n getITerms] { if {[$t isOutputSignal]} { set drv "[[$t getInst] getName] [[[$t getInst] getMaster] getName]" } }
  puts "PROBE $net fanout [expr [llength [$n getITerms]]-1] worst [dict get $worst $net] driver $drv"
}
