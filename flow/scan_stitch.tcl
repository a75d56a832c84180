# Stitch the scan flops into eight chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]

# Scheduled offsets, latest first inside a chain
set offsets {}
set schedule [open [file join [file dirname [info script]] skew_schedule.txt]]
foreach line [split [read $schedule] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    lassign $line name patterns offset
    foreach pattern [split $patterns ,] {
        lappend offsets $pattern $offset
    }
}
close $schedule

# Tree roots
set roots {u_bus_clock_mux.u_mux hclk u_sw_clock_mux.u_mux clk_sw u_core_clock_mux.u_mux clk_core}

# Walk from a clock pin back through gates and buffers to a root mux
proc scan_clock_root {iterm roots} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $roots [$inst getName]]} {
            return [dict get $roots [$inst getName]]
        }
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set next $input
                if {[[$input getMTerm] getName] in {CLK A}} break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Scan flops by tree and offset
set buckets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tree [scan_clock_root [$inst findITerm CLK] $roots]
    if {$tree eq ""} {
        error "scan_stitch: no root clock mux drives [$inst getName]"
    }
    set offset 0
    foreach {pattern value} $offsets {
        if {[string match $pattern [$inst getName]]} {
            set offset $value
            break
        }
    }
    lassign [$inst getLocation] x y
    dict lappend buckets [list $tree $offset] [list $inst $x $y]
}

# Snake through each bucket in bands, so that neighbours in a chain are close
# The trees follow each other as hclk, clk_core, clk_sw, so that each change
# of tree along a chain joins two clocks that have a functional crossing and
# its maximum delay. hclk and clk_sw share none, and a scan path between them
# would be timed as synchronous in the functional mode.
set order {}
foreach tree {hclk clk_core clk_sw} {
    set keys {}
    dict for {key members} $buckets {
        if {[lindex $key 0] eq $tree} {
            lappend keys $key
        }
    }
    foreach key [lsort -integer -decreasing -index 1 $keys] {
        set bands {}
        foreach member [dict get $buckets $key] {
            dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
        }
        set row 0
        foreach band [lsort -integer [dict keys $bands]] {
            set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
            foreach member [lsort -integer $direction -index 1 [dict get $bands $band]] {
                lappend order [list [lindex $member 0] $tree]
            }
            incr row
        }
    }
}

# Every chain ends on a clk_core flop, because scan_out is timed against
# clk_core in the functional mode. The clk_sw flops (a few dozen) therefore
# go in ahead of the last clk_core flops, and both of their changes of tree
# sit under crossing constraints.
set tail_length 64
set first_sw [lsearch -index 1 $order clk_sw]
if {$first_sw >= 0} {
    set switch_part [lrange $order $first_sw end]
    set core_part [lrange $order 0 [expr {$first_sw - 1}]]
    set split [expr {[llength $core_part] - $tail_length}]
    set order [concat [lrange $core_part 0 [expr {$split - 1}]] $switch_part [lrange $core_part $split end]]
}

# A synchronizer's first stage must feed only its second stage in use. Where
# the order changes tree, a lockup latch follows the last flop of the first
# tree, and a latch's D input is a data input in every mode, so such a flop
# trades places with the nearest flop of its tree that is no first stage.
for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set tree [lindex $order $index 1]
    if {$tree eq [lindex $order [expr {$index + 1}] 1]} continue
    if {![string match *sync_meta_q* [[lindex $order $index 0] getName]]} continue
    set other [expr {$index - 1}]
    while {$other >= 0 && [lindex $order $other 1] eq $tree
           && [string match *sync_meta_q* [[lindex $order $other 0] getName]]} {
        incr other -1
    }
    if {$other < 0 || [lindex $order $other 1] ne $tree} {
        error "scan_stitch: no flop on the tree of [[lindex $order $index 0] getName] can take its place ahead of the tree change"
    }
    set first [lindex $order $other]
    lset order $other [lindex $order $index]
    lset order $index $first
}

# Eight chains of nearly equal length
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    # A chain must not end on a synchronizer's first stage, so such a flop
    # trades places with its predecessor.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *sync_meta_q* [[lindex $members $end 0] getName]]} {
        set tail [lindex $members $end]
        lset members $end [lindex $members [expr {$end - 1}]]
        lset members [expr {$end - 1}] $tail
        incr end -1
    }
    lappend chains $members
}

# Synchronizer stages are kept from repair, so they are released for the edit
proc scan_connect {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $keep
}

proc scan_output_net {block inst} {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        scan_connect $output $net
    }
    return $net
}

# Connect each chain from scan_in to scan_out
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set chain 0
foreach members $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set previous ""
    foreach member $members {
        lassign $member inst tree
        if {$previous ne "" && [lindex $previous 1] ne $tree} {
            # A negative-level latch on the launching tree holds the bit for
            # half a cycle, so the other tree's skew cannot cost shift hold.
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        scan_connect [$inst findITerm SI] $net
        set net [scan_output_net $block $inst]
        set previous $member
    }

    # The RTL ties scan_out low until the chains exist
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $net
    puts "scan_stitch: chain $chain has [llength $members] flops, [[lindex $members end 0] getName] drives scan_out\[$chain\]"
    incr chain
}

# Synchronizer flops leave dont_touch here. As scan twins they cannot be
# resized anyway (SDF* is dont_use), and a dont_touch load stops placement's
# repair from buffering a reset input (RSZ-3006 on hresetn).
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}

# Loads of the test controls that are kept from repair (the root clock
# gates' test enables, the root muxes' selects) go behind a buffer of their
# own. Placement buffers both nets, which stops at a dont_touch load
# (RSZ-3006 on u_crypto_gate.u_icg/SE and on u_bus_clock_mux.u_mux/B2).
foreach control {scan_en test_mode} {
    set control_net [$block findNet $control]
    set kept {}
    foreach iterm [$control_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
            lappend kept $iterm
        }
    }
    if {![llength $kept]} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] ${control}_kept_buf]
    $buffer setLocation {*}[[[lindex $kept 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${control}_kept]
    [$buffer findITerm A] connect $control_net
    [$buffer findITerm Y] connect $net
    foreach iterm $kept {
        scan_connect $iterm $net
    }
    puts "scan_stitch: [llength $kept] kept loads of $control behind ${control}_kept_buf"
}

# Every scan flop must have its scan input
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] has no scan input"
    }
}
puts "scan_stitch: $total flops in $chain_count chains with $lockups lockup latches"
