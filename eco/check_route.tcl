# Change 1, third part: the design rule check of the routed ECO (6_1_fill.odb) with every wire
# back as a normal wire, in a session of its own, as sign-off's routing check runs it.
#
# The detailed router reported 0 violations in run 22, but it does not judge every rule between
# its new wires and the held ones, which it sees as fixed special shapes: sign-off then found 146
# violations in its routing check (corner spacing and end-of-line rules on M2 to M5), 42 in its
# DRC deck and 12 shorts in LVS, each between a new or free net, or a new cell, and a held
# net. So the area of the ECO's nets is checked here. The held nets named in a violation with
# one of the ECO's nets or cells go onto the free list (eco_free_nets.next), and make routes
# again in a new session; the database is then not kept.

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    set file [open $path r]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend names $line }
    }
    close $file
    return $names
}

proc plain {name} { string map {\\ {}} $name }

# The ECO's own objects: the nets that it routed or left free, and its new cells
set ours [dict create]
set box {}
foreach name [read_names $::env(RESULTS_DIR)/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco check: no net $name" }
    dict set ours "net:[plain $name]" 1
    foreach iterm [$net getITerms] { lappend box [[$iterm getInst] getBBox] }
}
foreach name [read_names $::env(RESULTS_DIR)/eco_new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco check: no cell $name" }
    dict set ours "inst:[plain $name]" 1
    lappend box [$inst getBBox]
}
set free [read_names $::env(RESULTS_DIR)/eco_free_nets.used]

# The box of every cell on those nets, 5 um wider on each side, within the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
foreach rect $box {
    set x0 [expr {min($x0, [$rect xMin])}]
    set y0 [expr {min($y0, [$rect yMin])}]
    set x1 [expr {max($x1, [$rect xMax])}]
    set y1 [expr {max($y1, [$rect yMax])}]
}
set margin [expr {5 * $dbu}]
set area [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
puts "eco check: [dict size $ours] nets and cells of the ECO, checked in [lmap v $area { expr {$v / double($dbu)} }] um"

# As sign-off: guides go, every net is a plain routed one
foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set report_file $::env(REPORTS_DIR)/eco_check_drc.rpt
file delete $report_file
drt::check_drc -box $area -output_file $report_file -marker_name eco
set markers [[$block findMarkerCategory eco] getMarkerCount]
if {![file exists $report_file]} { error "eco check: check_drc wrote no report" }

set named [dict create]
set ours_only 0
set counted 0
set file [open $report_file r]
foreach line [split [read $file] \n] {
    if {![regexp {srcs: (.*)$} $line -> sources]} continue
    set sources [lsearch -all -inline -not -regexp $sources {^net:(VDD|VSS)$}]
    set mine [lmap source $sources { expr {[dict exists $ours $source] ? $source : [continue]} }]
    if {![llength $mine]} continue
    incr counted
    set others [lmap source $sources { expr {[dict exists $ours $source] ? [continue] : $source} }]
    set held [lsearch -all -inline -glob $others net:*]
    if {![llength $held]} { incr ours_only; continue }
    foreach source $held { dict set named [string range $source 4 end] 1 }
}
close $file
puts "eco check: $markers markers in the area, $counted with the ECO's nets or cells,\
      [dict size $named] held nets named in them, $ours_only among the ECO's own objects"
# Violations without a held net (a new wire alone, or against a supply or a release 1.1 cell)
# cannot be mended by freeing a net; they are left to sign-off's checks, which judge them.
if {$ours_only} { puts "eco check: WARNING $ours_only violations without a held net are left, see $report_file" }
if {[dict size $named]} {
    set next {}
    foreach name [dict keys $named] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "eco check: no net $name in the violations" }
        lappend next [$net getName]
    }
    set file [open $::env(RESULTS_DIR)/eco_free_nets.next w]
    puts $file [join [lsort -unique [concat $free $next]] \n]
    close $file
    puts "eco check: [llength $next] held nets go onto the free list"
    exit 1
}
puts "eco check: no held net in a violation with the ECO's nets or cells"
set file [open $::env(RESULTS_DIR)/eco_check.ok w]
puts $file "$markers markers in the area, $ours_only with the ECO's nets or cells and no held net"
close $file
