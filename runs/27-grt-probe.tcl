# Worst load slew of named nets with the global route's parasitics, on the
# global-route stage's database (routed again here, as the database holds no
# routes), run through the flow's "run" target; see runs/27-throughput.rst
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach net {net9150 net12559 net12763 net9705 net11933 net11028 net9472 _056469_} {
  set worst 0; set wp ""
  foreach p [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
    set s [get_property $p slew_max]
    if {$s > $worst} { set worst $s; set wp [get_full_name $p] }
  }
  puts "GRPROBE $net worst $worst at $wp"
}
