# Change 1: the error event mask (EVENT_MASK), spliced into release 1.1's routed database.
# The new logic goes onto existing nets and only the loads that must see it move, so that
# every release 1.1 cell stays where it is. See the plan, section "Change 1: error event mask".

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

# The global router follows every change from here, for the guides of the changed nets
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set reroute_bound $::env(ECO_REROUTE_BOUND)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Queries
proc one_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Every register input reached from a net through gates, as instance/pin
proc reach {net {depth 0}} {
    if {$depth > 16} { error "eco: cone of [$net getName] deeper than 16 gates" }
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend reached {*}[reach $out [expr {$depth + 1}]] }
    }
    foreach bterm [$net getBTerms] { lappend reached "port/[$bterm getName]" }
    return [lsort -unique $reached]
}

# The error queue and its lost count
proc queue_pin {name} {
    expr {[string match */D $name] &&
          ([string match u_events.u_error_queue.* $name] || [string match u_events.lost_q* $name])}
}

proc queue_ends {} {
    set ends {}
    foreach inst [$::block getInsts] {
        if {[queue_pin "[$inst getName]/D"] && [$inst findITerm D] ne "NULL"} {
            lappend ends [sta::find_pin "[$inst getName]/D"]
        }
    }
    return $ends
}

# New cells and nets, and every net whose pins change
set new_insts {}
set changed_nets [dict create]

proc touch {net} { dict set ::changed_nets [$net getName] $net }

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc add_cell {master name connections} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_insts $inst
    return $inst
}

# A gate and its output net. Verilog gives cells and nets one namespace, so the net takes a suffix.
proc gate {master name connections {output Y}} {
    set net [new_net ${name}_net]
    add_cell $master $name [concat $connections [list $output $net]]
    return $net
}

proc move_load {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Release 1.1 registers
# Synthesis merged op_write_q and op_wdata_q with the ports that they drive, so they go by
# the names cfg_host_write and cfg_host_wdata.
set regs u_hostif.u_host_regs
set ctrl [one_inst "$regs.rx_enable\$*"]
set clock_net [pin_net $ctrl CLK]
puts "eco: new flops on [$clock_net getName], from [$ctrl getName]"

# Scan enable from the first net up CTRL's scan-enable tree with at most eight pins, through a
# buffer of our own. Every pin of a net that loses its wires needs a new access, and a leaf of
# the tree holds dozens of flop SE pins between other wires.
set scan_enable_net [pin_net $ctrl SE]
while {[llength [$scan_enable_net getITerms]] > 8} {
    set driver NULL
    foreach iterm [$scan_enable_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: no small net up the scan-enable tree from [$scan_enable_net getName]"
    }
    set scan_enable_net [pin_net $driver A]
}
puts "eco: scan enable taken from [$scan_enable_net getName] ([llength [$scan_enable_net getITerms]] pins)"

set valid_n [output_net [one_inst "$regs.op_valid_q\$*"]]
set wait_n [output_net [one_inst "$regs.op_wait_q\$*"]]
set write_n [output_net [one_inst "$regs.cfg_host_write\$*"]]
set wide_n [output_net [one_inst "$regs.op_wide_q\$*"]]
for {set bit 3} {$bit <= 15} {incr bit} {
    set address_n($bit) [output_net [one_inst "$regs.op_addr_q\\\[$bit\\\]\$*"]]
}
set done_n {}
foreach pattern {u_match.hash_host_done$* u_match.cfg_host_done$* u_seqcheck.state_host_done$*
                 u_crypto.u_key_store.host_done$* u_image.img_host_done$*} {
    lappend done_n [output_net [one_inst $pattern]]
}
set error_flop [one_inst "$regs.resp_error\$*"]

# The core reset's synchronizer gives the reset high on QN. Its buffer tree keeps the polarity,
# and the new cells take the tree's net whose driver is nearest to CTRL.
set reset_root [output_net [one_inst "u_core_rst_core.rst_n\$*"]]
set ctrl_x [lindex [$ctrl getLocation] 0]
set ctrl_y [lindex [$ctrl getLocation] 1]
set reset [dict create net $reset_root distance 1e12]
set pending [list $reset_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [output_net $inst]
        lappend pending $out
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ctrl_x) + abs($y - $ctrl_y)}]
        if {$distance < [dict get $reset distance]} {
            set reset [dict create net $out distance $distance]
        }
    }
}
set reset_high [dict get $reset net]
puts "eco: core reset from [$reset_high getName]"

# Release 1.1's timing at the queue by the same placement estimate, to judge the change against
estimate_parasitics -placement
report_checks -path_delay max -to [queue_ends] -format end -group_path_count 5
puts "eco: before, CTRL's clock arrives at [format %.1f [get_property [sta::find_pin [$ctrl getName]/CLK] arrival_max_rise]] ps"

# Host registers
set R _ASAP7_75t_R
set L _ASAP7_75t_L
set SL _ASAP7_75t_SL

# EVENT_MASK decode, word 0x40C: address bits 5, 6 and 13 set
set high [gate NOR3x1$R eco1_mask_addr_high [list A $address_n(5) B $address_n(6) C $address_n(13)]]
set low_a [gate AND5x1$R eco1_mask_addr_low_a [list A $address_n(3) B $address_n(4) C $address_n(7) D $address_n(8) E $address_n(9)]]
set low_b [gate AND5x1$R eco1_mask_addr_low_b [list A $address_n(10) B $address_n(11) C $address_n(12) D $address_n(14) E $address_n(15)]]
set in_mask [gate AND3x1$R eco1_in_mask [list A $high B $low_a C $low_b]]

# Local access to the mask, with no unit request waiting
set valid [gate INVx1$R eco1_op_valid [list A $valid_n]]
set access [gate AND3x1$R eco1_mask_access [list A $in_mask B $valid C $wait_n]]
set reset_low [gate INVx1$R eco1_core_reset_n [list A $reset_high]]
set read_n [gate NAND2x1$R eco1_mask_read_n [list A $access B $reset_low]]
set write_wide [gate NOR2x1$R eco1_write_wide [list A $write_n B $wide_n]]
set load [gate AND2x2$R eco1_mask_load [list A $access B $write_wide]]
set load_n [gate NAND3x1$R eco1_mask_load_n [list A $access B $write_wide C $reset_low]]
set keep_n [gate OR2x2$R eco1_mask_keep_n [list A $load B $reset_high]]

# Mask flops, cleared by the core reset, loaded from op_wdata_q[15:1]. They are of the x2
# size, because each drives its own next state, the read-back and a long wire's buffer.
set mask_scan_enable [gate BUFx4_ASAP7_75t_R eco1_mask_scan_enable [list A $scan_enable_net]]
set mask_n(0) {}
for {set bit 1} {$bit <= 15} {incr bit} {
    set mask_n($bit) [new_net "eco1_event_mask_n_$bit"]
}
set scan_order {}
for {set bit 1} {$bit <= 15} {incr bit} {
    set data_n [output_net [one_inst "$regs.cfg_host_wdata\\\[$bit\\\]\$*"]]
    set next [gate OAI22x1$R "eco1_mask_next_$bit" [list A1 $load_n A2 $data_n B1 $keep_n B2 $mask_n($bit)]]
    set flop [add_cell SDFHx2$L "$regs.event_mask\\\[$bit\\\]\$_SDFFE_PN0P_" \
        [list CLK $clock_net D $next SE $mask_scan_enable QN $mask_n($bit)]]
    lappend scan_order $flop
}

# Read-back in bits 15:1
for {set bit 1} {$bit <= 15} {incr bit} {
    set flop [one_inst "$regs.resp_rdata\\\[$bit\\\]\$*"]
    set data [$flop findITerm D]
    set old [$data getNet]
    set term [gate NOR2x1$R "eco1_mask_read_$bit" [list A $read_n B $mask_n($bit)]]
    set merged [new_net "eco1_resp_rdata_next_${bit}_net"]
    add_cell OR2x2$SL "eco1_resp_rdata_next_$bit" [list A $old B $term Y $merged]
    move_load $data $merged
}

# Answer OKAY to a 64-bit write or any read of the mask, which release 1.1 answered with ERROR.
# The term covers every cycle in which the answer is taken, a unit's finish included.
set write [gate INVx1$R eco1_op_write [list A $write_n]]
set not_narrow [gate NAND2x1$R eco1_not_narrow [list A $write B $wide_n]]
set wait [gate INVx1$R eco1_op_wait [list A $wait_n]]
set none_done [gate AND5x1$R eco1_none_done [list A [lindex $done_n 0] B [lindex $done_n 1] C [lindex $done_n 2] D [lindex $done_n 3] E [lindex $done_n 4]]]
set unit_finish [gate NOR2x1$R eco1_unit_finish [list A $wait_n B $none_done]]
set local_finish [gate AND2x2$R eco1_local_finish [list A $valid B $wait_n]]
set finish [gate OR2x2$R eco1_finish [list A $local_finish B $unit_finish]]
set okay_case [gate AND3x1$R eco1_mask_okay_case [list A $reset_low B $in_mask C $not_narrow]]
set okay_n [gate NAND2x1$R eco1_mask_okay_n [list A $okay_case B $finish]]
set data [$error_flop findITerm D]
set old [$data getNet]
set merged [new_net eco1_resp_error_next_net]
add_cell AND2x2$SL eco1_resp_error_next [list A $old B $okay_n Y $merged]
move_load $data $merged

# Error queue inputs
# The valid of each source loses the errors whose code is masked. The code is decoded early,
# behind a buffer and an inverter that keep the code flops' own loads light, and
# the mask, whose flops sit with the host registers, joins three gate levels ahead of the
# queue: report = valid & AND over k of (code != k | ~mask[k]), with code 0 never masked.
# A load of the valid moves to the masked valid when everything that it reaches is the queue or
# its lost count, and a gate that reaches both is cloned.
for {set bit 1} {$bit <= 15} {incr bit} {
    set mask_far_n($bit) [gate BUFx4f$SL "eco1_event_mask_far_n_$bit" [list A $mask_n($bit)]]
}

proc split_loads {net masked} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            set reached [list "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[output_net $inst] eq "NULL"} {
            continue
        } else {
            set reached [reach [output_net $inst]]
        }
        set queue [llength [lmap pin $reached { if {[queue_pin $pin]} { set pin } else continue }]]
        if {$queue == 0} continue
        if {$queue == [llength $reached]} {
            move_load $iterm $masked
            continue
        }
        if {[is_register $inst]} { error "eco: [$inst getName] is both queue and not" }
        set connections {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend connections [[$pin getMTerm] getName] [expr {$pin eq $iterm ? $masked : [$pin getNet]}]
            }
        }
        set out [output_net $inst]
        set clone_net [new_net "eco1_clone_[string trim [$inst getName] _]_net"]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { lappend connections [[$pin getMTerm] getName] $clone_net }
        }
        add_cell [[$inst getMaster] getName] "eco1_clone_[string trim [$inst getName] _]" $connections
        puts "eco: cloned [$inst getName] for the queue's share of its loads"
        split_loads $out $clone_net
    }
}

proc mask_valid {source prefix} {
    set valid_flop [one_inst "$prefix.${source}_valid\$*"]
    set valid_n [output_net $valid_flop]
    for {set bit 0} {$bit < 4} {incr bit} {
        set flop_n [output_net [one_inst "$prefix.${source}_code\\\[$bit\\\]\$*"]]
        set code_n($bit) [gate BUFx2$::SL "eco1_${source}_code_n_$bit" [list A $flop_n]]
        set code($bit) [gate INVx2$::SL "eco1_${source}_code_$bit" [list A $flop_n]]
    }
    for {set value 1} {$value <= 15} {incr value} {
        set literals {}
        foreach bit {0 1 2 3} pin {A B C D} {
            lappend literals $pin [expr {($value >> $bit) & 1 ? $code_n($bit) : $code($bit)}]
        }
        set other($value) [gate OR4x1$::SL "eco1_${source}_code_not_$value" $literals]
    }
    set terms {}
    for {set value 1} {$value < 15} {incr value 2} {
        set next [expr {$value + 1}]
        lappend terms [gate OA22x2$::SL "eco1_${source}_unmasked_$value" \
            [list A1 $other($value) A2 $::mask_far_n($value) B1 $other($next) B2 $::mask_far_n($next)]]
    }
    lappend terms [gate OR2x2$::SL "eco1_${source}_unmasked_15" [list A $other(15) B $::mask_far_n(15)]]
    set low [gate AND4x1$::SL "eco1_${source}_unmasked_low" [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D [lindex $terms 3]]]
    set high [gate AND4x1$::SL "eco1_${source}_unmasked_high" [list A [lindex $terms 4] B [lindex $terms 5] C [lindex $terms 6] D [lindex $terms 7]]]
    set valid [gate INVx1$::SL "eco1_${source}_valid" [list A $valid_n]]
    set masked_n [gate NAND3x2$::SL "eco1_${source}_report_n" [list A $valid B $low C $high]]
    split_loads $valid_n $masked_n
    puts "eco: [$valid_flop getName] masked, [llength [lmap i [$masked_n getITerms] { if {[$i isInputSignal]} { set i } else continue }]] loads moved"
    return $masked_n
}

set perr_report_n [mask_valid perr u_parser.u_control]
set serr_report_n [mask_valid serr u_seqcheck]

# Scan: the mask flops follow CTRL in its chain, behind any hold buffers on its way
set successor {}
set pending [list [output_net $ctrl]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend successor $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [output_net $inst]
        }
    }
}
if {[llength $successor] != 1} { error "eco: [llength $successor] scan successors of [$ctrl getName]" }
set chain_net [$successor getNet]
foreach flop $scan_order {
    [$flop findITerm SI] connect $chain_net
    touch $chain_net
    set chain_net [output_net $flop]
}
puts "eco: chain [$ctrl getName] -> [llength $scan_order] mask flops -> [[$successor getInst] getName]"
move_load $successor $chain_net

puts "eco: [llength $new_insts] cells added"

# Placement
# Each new cell aims at the mean of the cells it connects to, over nets of a few pins, and fill
# near that point gives way. Release 1.1's cells are locked, so only new cells move.
set spread_nets [list [$clock_net getName] [$scan_enable_net getName] [$reset_high getName]]
set is_new [dict create]
foreach inst $new_insts { dict set is_new [$inst getName] 1 }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set anchors [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $spread_nets} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new [$peer getName]]} {
                dict lappend neighbours $name [$peer getName]
            } else {
                dict lappend anchors $name [center $peer]
            }
        }
    }
}

# Two kinds of cell have a fixed aim. The mask flops sit among the release 1.1 sinks of their
# clock leaf: drawn to the mean of their nets, they went 33 um up towards the write data and
# spread over 60 um, and their clock pins saw 86 ps of slew at TT against 60. Each read-back OR
# sits at its resp_rdata flop, since it ends a path that had 23 ps in release 1.1.
set pinned [dict create]
set sum_x 0
set sum_y 0
set sinks 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $is_new [[$iterm getInst] getName]]} continue
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
}
set clock_home [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
foreach flop $scan_order { dict set pinned [$flop getName] $clock_home }
for {set bit 1} {$bit <= 15} {incr bit} {
    dict set pinned "eco1_resp_rdata_next_$bit" [center [one_inst "$regs.resp_rdata\\\[$bit\\\]\$*"]]
}
puts "eco: mask flops aimed at ([expr {[lindex $clock_home 0] / 1000.0}], [expr {[lindex $clock_home 1] / 1000.0}]) um, the mean of $sinks sinks of [$clock_net getName]"

set target [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    dict set target $name [expr {[dict exists $pinned $name] ? [dict get $pinned $name] : [center $ctrl]}]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set name [$inst getName]
        if {[dict exists $pinned $name]} continue
        set points [dict get $anchors $name]
        foreach peer [dict get $neighbours $name] { lappend points [dict get $target $peer] }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set target $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Fill near each target gives way for about three times the cell's width, so that hold
# buffers fit in later.
set core [$block getCoreArea]
# Each mask bit's far buffer sits beside its flop, so that the buffer, not the flop, drives
# the long wires to the two decoders.
for {set bit 1} {$bit <= 15} {incr bit} {
    dict set target "eco1_event_mask_far_n_$bit" [dict get $target [[lindex $scan_order [expr {$bit - 1}]] getName]]
}

# Fill cells by row, in order. A new cell takes the nearest run of touching fill cells that is
# wide enough, within four rows of its target, so that the legalizer finds one gap for it.
set rows [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y row} $rows { dict set rows $y [lsort -integer -index 0 $row] }
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set removed_fill 0

# A mask flop searches 12 rows each way with rows counted at their height, so that the 15 flops
# gather round their clock leaf rather than along one row.
proc make_room {x y width {span 4} {row_weight 3}} {
    set best {}
    for {set step -$span} {$step <= $span} {incr step} {
        set row_y [expr {($y / $::row_height + $step) * $::row_height}]
        if {![dict exists $::rows $row_y]} continue
        set row [dict get $::rows $row_y]
        set start 0
        while {$start < [llength $row]} {
            set end $start
            while {$end + 1 < [llength $row] && [lindex $row [expr {$end + 1}] 0] == [lindex $row $end 1]} { incr end }
            set left [lindex $row $start 0]
            set right [lindex $row $end 1]
            if {$right - $left >= $width} {
                set gap_x [expr {max($left, min($x - $width / 2, $right - $width))}]
                set distance [expr {abs($gap_x + $width / 2 - $x) + $row_weight * abs($row_y - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $row_y $gap_x]
                }
            }
            set start [expr {$end + 1}]
        }
    }
    if {![llength $best]} { error "eco: no fill run of [expr {$width / 1000.0}] um near ($x, $y)" }
    lassign $best distance row_y gap_x
    set kept {}
    set freed {}
    foreach filler [dict get $::rows $row_y] {
        lassign $filler left right inst
        if {$right > $gap_x && $left < $gap_x + $width} {
            lappend freed $left
            odb::dbInst_destroy $inst
            incr ::removed_fill
        } else {
            lappend kept $filler
        }
    }
    dict set ::rows $row_y $kept
    return [list [tcl::mathfunc::min {*}$freed] $row_y]
}

# Cells with a fixed aim take their room first.
set placing $scan_order
foreach inst $new_insts {
    if {[dict exists $pinned [$inst getName]] && $inst ni $scan_order} { lappend placing $inst }
}
foreach inst $new_insts {
    if {![dict exists $pinned [$inst getName]]} { lappend placing $inst }
}
foreach inst $placing {
    lassign [dict get $target [$inst getName]] x y
    set width [expr {[[$inst getMaster] getWidth] + 2 * [[lindex [$block getRows] 0] getSpacing]}]
    if {$inst in $scan_order} {
        lassign [make_room $x $y $width 12 1] x y
    } else {
        lassign [make_room $x $y $width] x y
    }
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
puts "eco: $removed_fill fill cells give way"

proc legalize {} {
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::is_new [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
    }
    check_placement -verbose
}
legalize

# Hold on every new endpoint, in func and shift at the fast corner, by buffers ahead of the pin.
# A BUFx2 adds about 12 ps there, and each round estimates the wires again.
set endpoints {}
foreach flop $scan_order { lappend endpoints [$flop findITerm D] [$flop findITerm SI] }
lappend endpoints $successor [$error_flop findITerm D]
for {set bit 1} {$bit <= 15} {incr bit} {
    lappend endpoints [[one_inst "$regs.resp_rdata\\\[$bit\\\]\$*"] findITerm D]
}
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach iterm $endpoints {
        set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
        puts "eco: hold round $round [format %.1f $slack] ps at [$iterm getName]"
        if {$slack >= $hold_margin} continue
        lassign [center [$iterm getInst]] x y
        for {set count [expr {int(ceil(($hold_margin - $slack) / 12.0))}]} {$count > 0} {incr count -1} {
            set name eco1_hold_$hold_cells
            set net [$iterm getNet]
            set hold_net [new_net ${name}_net]
            set buffer [add_cell BUFx2_ASAP7_75t_R $name [list A $net Y $hold_net]]
            move_load $iterm $hold_net
            lassign [make_room $x $y [[$buffer getMaster] getWidth]] bx by
            $buffer setLocation $bx $by
            $buffer setOrient R0
            $buffer setPlacementStatus PLACED
            dict set is_new $name 1
            incr hold_cells
            incr inserted
        }
    }
    if {!$inserted} break
    legalize
}
puts "eco: $hold_cells hold buffers"

# Setup at the queue and the other new endpoints
# The mask adds gate levels ahead of the queue's arrival count, whose endpoints had the least
# slack of release 1.1, and the read-back adds one behind the local read data, which had 23 ps.
# The data cells of the worst paths there move to SLVT, which keeps their footprint and so
# their wires.
set setup_margin $::env(ECO_SETUP_MARGIN)
set swapped [dict create]
set hold_before [dict create]

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [sta::find_pin [$iterm getName]] }
    }
    error "eco: [$inst getName] has no output"
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK" || [llength [get_property [sta::find_pin [$iterm getName]] clocks]]} {
            return 1
        }
    }
    return 0
}

for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set setup_ends [concat [queue_ends] [lmap iterm $endpoints { sta::find_pin [$iterm getName] }]]
    set path_ends [find_timing_paths -path_delay max -to $setup_ends -slack_max $setup_margin \
        -group_path_count 200 -endpoint_path_count 1]
    if {![llength $path_ends]} break
    # the path objects go stale with any further timing query, so their cells are read first
    set on_paths [dict create]
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} { dict set on_paths [sta::sta_to_db_inst [$pin instance]] 1 }
        }
    }
    set picks [dict create]
    foreach inst [dict keys $on_paths] {
        set master [$inst getMaster]
        if {[is_register $inst] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
        set faster [$db findMaster ${stem}SL]
        if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [drives_clock $inst]} continue
        dict set picks [$inst getName] [list $inst ${stem}SL]
    }
    dict for {name pick} $picks {
        lassign $pick inst faster
        if {![dict exists $swapped $name]} {
            dict set swapped $name [[$inst getMaster] getName]
            dict set hold_before $name [get_property [output_pin $inst] slack_min]
        }
    }
    dict for {name pick} $picks {
        lassign $pick inst faster
        replace_cell $name [lindex [get_lib_cells */$faster] 0]
    }
    set picks [dict size $picks]
    puts [format "eco: setup round %d, %d endpoints under %.1f ps, %d cells to SLVT" \
        $round [llength $path_ends] $setup_margin $picks]
    if {!$picks} break
}
# A faster cell also shortens the hold paths through it. A swap goes back where it leaves a path
# through the cell under the hold margin and worse than before.
estimate_parasitics -placement
set reverted 0
dict for {name original} $swapped {
    set inst [$block findInst $name]
    set after [get_property [output_pin $inst] slack_min]
    if {$after < $hold_margin && $after < [dict get $hold_before $name]} {
        replace_cell $name [lindex [get_lib_cells */$original] 0]
        dict unset swapped $name
        incr reverted
    }
}
puts "eco: $reverted swaps taken back for hold"
puts "eco: [dict size $swapped] release 1.1 cells to SLVT in place"

# Timing of the new paths after placement
estimate_parasitics -placement
set queue_ends [queue_ends]
report_checks -path_delay max -to $queue_ends -format full_clock_expanded
report_checks -path_delay max -to $queue_ends -format end -group_path_count 10
foreach iterm $endpoints {
    puts "eco: [$iterm getName] setup [format %.1f [get_property [sta::find_pin [$iterm getName]] slack_max]] hold [format %.1f [get_property [sta::find_pin [$iterm getName]] slack_min]]"
}
puts "eco: after, CTRL's clock arrives at [format %.1f [get_property [sta::find_pin [$ctrl getName]/CLK] arrival_max_rise]] ps"
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
    puts "eco: [llength $new_insts] cells added, [dict size $changed_nets] nets changed"
    exit
}

# The router takes a cell whose master changed as a new one and moves the wires at its pins: in
# run 16, 298 of the 503 untouched nets whose wires moved touched a swapped cell. The release 1.1
# cells therefore route with their old flavor and take SLVT after routing, which keeps every wire.
set faster_masters [dict create]
dict for {name original} $swapped {
    set inst [$block findInst $name]
    dict set faster_masters $name [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $original]
}

# Fill the gaps that the new cells left
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Routing
# Only the changed nets lose their wires. A pin without an access point (DRT-1231) takes its
# net's wires as well, and the router runs again. Nothing strips every wire: the ECO fails
# instead once more nets would be routed again than the bound allows.
proc strip {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set ::rerouted [$net getName] 1
}
set rerouted [dict create]
dict for {name net} $changed_nets {
    if {![$net isSpecial]} { strip $net }
}
# The router stopped on these pins in run 14's routes on release 1.1's database (the first also
# in the earlier probe of the timing ECO), with none of their nets touched. Their nets go up
# front, since a detailed route takes half an hour to reach them.
foreach {pattern pin} [list "u_crypto.text_length_q\\\[0\\\]\$*" SE "u_seqcheck.u_sweep_timer.tick_count_q\\\[15\\\]\$*" SE] {
    set net [pin_net [one_inst $pattern] $pin]
    puts "eco: [$net getName] at $pattern/$pin is stripped up front"
    strip $net
}
puts "eco: [dict size $rerouted] nets to route"
if {[dict size $rerouted] > $reroute_bound} {
    error "eco: [dict size $rerouted] nets to route, over the bound of $reroute_bound"
}

# The global router, which has followed every change since the start, gives the guides of the
# stripped nets with the whole design's wires counted. Its incremental end also destroys the
# wires of every net that it finds changed: in run 21 the 392 nets at the cells swapped to SLVT
# and back lost theirs and the detailed router routed them anew, unasked (and so in runs 16 to
# 20). Every other routed net's wire is therefore set aside for it and put back after it, and the
# ECO fails if one is lost all the same.
set kept [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    dict set kept [$net getName] [list $net $wire]
}
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set lost 0
dict for {name item} $kept {
    lassign $item net wire
    if {[$net getWire] ne "NULL"} {
        puts "eco: $name has a new wire from the global route"
        incr lost
        continue
    }
    $wire attach $net
}
if {$lost} { error "eco: $lost nets not stripped have wires from the global route" }
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: [$net getName] has no wire and is not stripped"
        incr lost
    }
}
if {$lost} { error "eco: $lost nets that the ECO does not route have no wire" }
puts "eco: [dict size $kept] wires kept through the global route"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}

proc check_bound {} {
    if {[dict size $::rerouted] > $::reroute_bound} {
        error "eco: [dict size $::rerouted] nets to route, over the bound of $::reroute_bound"
    }
}

proc route {} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$::route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} { return $attempt }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt == 4} { error "eco: detailed route stopped: $message" }
        foreach {line pin} $pins {
            set iterm [$::block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
            puts "eco: route attempt $attempt stopped at $pin, its net [[$iterm getNet] getName] is stripped too"
            strip [$iterm getNet]
        }
        check_bound
    }
}

set attempt [route]

# In run 14 the router kept every wire that it was not asked to route, and left 348 violations
# where new wires crossed them. The signal nets named in what is left lose their wires as well,
# and the router runs once more.
for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
    set named {}
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
    foreach line [split [read $report] \n] {
        if {![regexp {srcs: (.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS}} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
            if {$net eq "NULL"} { error "eco: no net $name in the violations" }
            dict set named [$net getName] $net
        }
    }
    close $report
    puts "eco: [drt::detailed_route_num_drvs] violations left, [dict size $named] nets named in them are stripped"
    dict for {name net} $named { strip $net }
    check_bound
    incr attempt [route]
}
puts "eco: routed after $attempt attempts, [dict size $rerouted] nets routed again"
dict for {name master} $faster_masters {
    [$block findInst $name] swapMaster [$db findMaster $master]
}
puts "eco: [dict size $faster_masters] release 1.1 cells to SLVT after routing"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set report [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $report [join [lsort [dict keys $rerouted]] \n]
close $report
