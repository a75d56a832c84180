# Deliberately broken floorplan, for the failing case of scripts/check_floorplan.tcl.
# hash_way1 is mirrored so that its pin edge turns away from the hash channel,
# key_window leaves the north edge by 3 um, one stream pin moves to the south edge,
# and chain 3 loses its first stage.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *hash_way1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
    if {[string match *key_window* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getOrigin] x y
        $inst setOrigin $x [expr {$y - 3 * [$block getDbUnitsPerMicron]}]
    }
}
place_pin -pin_name {s_axis_tdata[0]} -layer M5 -location {60 0} -pin_size {0.05 0.05}

# Chain 3 is cut at its input port, whatever the port drives first (an input buffer or SI).
set chain_net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
