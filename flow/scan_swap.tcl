# Swap every flop for its scan twin (ASAP7 DFFHQNx* to SDFHx*)

# The twin keeps the flop's name, drive and threshold voltage. Its QN is the
# inverse of D while scan_en is low, as before, and SI stays open until the
# chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach flop $flops {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        error "scan_swap: [$flop getName] is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no master SDFHx${drive}_ASAP7_75t_$vt"
    }

    set name [$flop getName]
    set keep [$flop isDoNotTouch]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    $flop setDoNotTouch 0
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$keep} {
        $scan_flop setDoNotTouch 1
    }
    incr swapped
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}
puts "scan_swap: $swapped flops swapped for SDFH"
