# Timing ECO on the routed database against extracted parasitics
# Reads 5_route.odb and writes 5_4_eco.odb (make flow-eco).

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database's constraints already hold the port budgets against
# the built tree. Reading the flow constraints again on top of them aborted
# OpenSTA in run 07 (ORD-2018 on a stale reference pin while seeding
# arrivals), so they stay as written.
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

# Extraction runs in a child session on a database file (flow/eco_extract.tcl)
set eco_dir [file dirname [info script]]
proc eco_extract {odb} {
    set spef [file join $::env(RESULTS_DIR) [file rootname [file tail $odb]].spef]
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set ::env(ECO_EXTRACT_ODB) $odb
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec $openroad -no_splash -exit -threads $::env(NUM_CORES) [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
    read_spef $spef
}

# Worst setup and hold of each clock, so that a repair of one mode's paths
# shows whether it moved the other's
proc eco_report {label} {
    puts "eco: timing $label the repair, extracted parasitics, both corners"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
}

# Timing with the router's wires
eco_extract [file join $::env(RESULTS_DIR) 5_route.odb]
eco_report before

source [file join [file dirname [info script]] eco_sizing.tcl]

# Changes that need new wires: the SRAM clock branches, stronger drivers,
# split loads and the resizer's buffers. In run 08 the detailed router,
# given the routed block with 29 nets stripped, routed every net again on
# top of the old wires (2.7 million violations and 38 GB in its first pass),
# so this part runs only with ECO_REROUTE=1, on a machine free for a whole
# detailed route.
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {$eco_reroute} {
    # A cell's footprint: its master without the threshold-voltage flavor,
    # since the kit's flavors share their layout and pins
    proc eco_footprint {inst} {
        return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
    }

    # Cells and their places before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [eco_footprint $inst]]
    }

    remove_fillers
    global_route -start_incremental

    # SRAM clock branches against the extracted wires (flow/eco_skew.tcl)
    source [file join [file dirname [info script]] eco_skew.tcl]
    set skew_nets [eco_skew_tune]

    # Slew and setup against the extracted wires (flow/eco_sizing.tcl).
    # The resizer estimates the wires of every net that it touches, and on run
    # 07 its repair_design buffered the four worst slew nets by an estimate
    # that hid them from the repair that followed.
    eco_slew_repair 1
    eco_setup_repair 5
    repair_design
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose

    # Every net that touches a new, moved or resized cell loses its wires, so
    # that the router makes them again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [eco_footprint $inst]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $skew_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    foreach {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"

    # The incremental router sees only the changed nets, and the detailed router
    # settles any overflow that it leaves among them.
    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

    # The router takes about 20 minutes on this block however small the change,
    # so it runs only when there is something to route.
    if {[dict size $touched]} {
        set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
        if {[env_var_exists_and_non_empty dbProcessNode]} {
            lappend route_args -db_process_node $::env(dbProcessNode)
        }
        # The router can stop on a pin without an access point (DRT-1231) on
        # nets that were not touched. The wires of every signal net then go, the
        # global route's guides stay, and the router runs once more.
        if {[catch {detailed_route {*}$route_args} message]} {
            puts "eco: detailed route stopped ($message), routing every signal net again"
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
            detailed_route {*}$route_args
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
    eco_extract [file join $::env(RESULTS_DIR) 5_4_eco_routed.odb]
}

# Slew and setup by flavor only, which needs no new wires
eco_slew_repair 0
eco_setup_repair 0

# SRAM clock branches by flavor, which needs no new wires either
# (flow/eco_skew.tcl); the repairs after the recovery judge its effect on
# the SRAMs' paths.
source [file join [file dirname [info script]] eco_skew.tcl]
eco_skew_flavor

# Threshold-voltage recovery against the router's parasitics, for idle power.
# The flavors share footprints, so no wire changes.
source [file join [file dirname [info script]] vt_recovery.tcl]

# The recovery judges setup only, and its slower drivers left 11 pins over
# the slew limit in run 08 (worst 340 ps at SS in sign-off), so their
# drivers go back to a faster flavor.
eco_slew_repair 0
eco_setup_repair 0
eco_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
