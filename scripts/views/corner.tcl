# Parasitics of the routed block at one corner (openroad -exit scripts/views/corner.tcl)

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_RC_RULES VIEWS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views parasitics: $name is not given"
        exit 1
    }
}
read_db $::env(VIEWS_ODB)

# Extraction
# The flow's final stage sets the M8 and M9 resistance before it extracts,
# so the same script runs here. The kit has one set of RC rules, so the SS
# and FF files come out alike.
source flow/layer_rc.tcl
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
puts "parasitics at $::env(VIEWS_CORNER): $::env(VIEWS_SPEF)"
exit 0
