# Change 1, second part: the route of the nets that eco/event_mask.tcl stripped, in a session of
# its own on the database that it wrote (6_eco_routable.odb).
#
# The detailed router rips up and moves the wires of nets that it was not asked to route
# wherever it repairs around new ones: 717 nets differed in runs 16 and 17, of 242 routed. So
# every other routed net is held here: for the route it becomes a special net whose wires are
# copied as fixed shapes, and its own wire object is set aside untouched and put back after the
# route. Only the nets listed in ECO_FREE_NETS stay free: held nets whose wires cross the new
# cells' pins, which no pass of the router can move.
#
# A route that ends with violations against held wires writes the held nets named in them,
# added to the list, as eco_free_nets.next and stops without a database; make runs this script
# again, in a new session, with that list. A net that was special during one detailed route
# could not be routed by a second one in the same session (runs 19 and 20, DRT-0218), so no net
# is let go inside a session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routable.odb 6_eco_routable.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set reroute_bound $::env(ECO_REROUTE_BOUND)

proc read_names {path} {
    set names {}
    set file [open $path r]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $file
    return $names
}

# A name as the router's report writes it (without escapes) or as the database holds it
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

set rerouted [dict create]
foreach name [read_names $::env(RESULTS_DIR)/eco_stripped.txt] {
    if {[find_net $name] eq "NULL"} { error "eco: no stripped net $name" }
    dict set rerouted $name 1
}

# The free list: a listed net that the ECO strips, or that has no wire, is routed in any case.
set free [dict create]
set listed_routed 0
foreach name [read_names $::env(ECO_FREE_NETS)] {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco: no net $name, listed in $::env(ECO_FREE_NETS)" }
    if {[dict exists $rerouted [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
        incr listed_routed
        continue
    }
    dict set free [$net getName] $net
}
puts "eco: [dict size $rerouted] nets to route, [dict size $free] listed nets free\
      ($listed_routed listed nets are routed or special anyway)"

# The free nets may all move: they count against the bound with the routed ones.
proc check_bound {} {
    set count [expr {[dict size $::rerouted] + [dict size $::free]}]
    if {$count > $::reroute_bound} {
        error "eco: $count nets routed or free, over the bound of $::reroute_bound"
    }
}
check_bound

proc strip {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set ::rerouted [$net getName] 1
}

set held [dict create]
set path_itr [odb::new_dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Holds one net; returns the number of shapes copied.
proc hold {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    $::path_itr begin $wire
    while {[$::path_itr getNextPath $::wire_path]} {
        while {[$::path_itr getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    # with guides, a special net stops the router (DRT-0218); release 1.1's guides are not kept
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set ::held [$net getName] [list $net $wire $swire]
    return $count
}

proc restore {item} {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}

set held_shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $rerouted $name] || [dict exists $free $name]} continue
    if {[$net getWire] eq "NULL"} continue
    incr held_shapes [hold $net]
}
puts "eco: [dict size $held] nets held, $held_shapes shapes"

# With the access points that release 1.1's route stored, the router's write-back crashed in
# dbITerm::setAccessPoint once nets were special; it computes them again from none.
set masters [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            set count [llength [$mpin getPinAccess]]
            for {set i 0} {$i < $count} {incr i} { $mpin clearPinAccess $i }
        }
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_PASSES)]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}

# A pin without an access point (DRT-1231) stops the router before it routes; the net at it is
# stripped and the route starts again. Such a net was never special, so this stays within the
# rule above.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 4} { error "eco: detailed route stopped: $message" }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
        set net [$iterm getNet]
        if {[dict exists $held [$net getName]]} { error "eco: held net [$net getName] at $pin has no access point" }
        puts "eco: route attempt $attempt stopped at $pin, its net [$net getName] is stripped too"
        dict unset free [$net getName]
        strip $net
    }
    check_bound
}

# What is left: the held nets named in the violations go onto the list for the next session.
set left [drt::detailed_route_num_drvs]
puts "eco: $left routing violations left after $::env(ECO_ROUTE_PASSES) passes at most"
if {$left} {
    set named [dict create]
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
    foreach line [split [read $report] \n] {
        if {![regexp {srcs: (.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS}} continue
            set net [find_net $name]
            if {$net eq "NULL"} { error "eco: no net $name in the violations" }
            if {[dict exists $held [$net getName]]} { dict set named [$net getName] 1 }
        }
    }
    close $report
    if {![dict size $named]} { error "eco: $left routing violations left, none against a held net" }
    set next [lsort [concat [dict keys $free] [dict keys $named]]]
    set file [open $::env(RESULTS_DIR)/eco_free_nets.next w]
    puts $file [join $next \n]
    close $file
    puts "eco: [dict size $named] held nets named in the violations; [llength $next] nets free next time"
    exit 1
}

# The held nets get their own wires back, as they were.
dict for {name item} $held { restore $item }
puts "eco: [dict size $held] held nets have their wires back"
puts "eco: routed after $attempt attempts, [dict size $rerouted] nets routed, [dict size $free] free"

# The release 1.1 cells that the ECO made faster routed with their old flavor, so that the router
# kept their pins' wires (run 17); they take SLVT now.
set swaps 0
foreach line [split [string trim [read [set file [open $::env(RESULTS_DIR)/eco_swaps.txt r]]]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name to swap" }
    $inst swapMaster [$db findMaster $master]
    incr swaps
}
close $file
puts "eco: $swaps release 1.1 cells to SLVT after routing"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set report [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $report [join [lsort [concat [dict keys $rerouted] [dict keys $free]]] \n]
close $report
set report [open $::env(RESULTS_DIR)/eco_free_nets.used w]
puts $report [join [lsort [dict keys $free]] \n]
close $report
