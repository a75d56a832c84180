# Failing case of scripts/check_hold_buffers.tcl: hold buffers (hold<N>) worth 12% of the
# standard-cell area are added, half of them buffers and half delay cells under other names.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr total [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set added 0
set index 900000
while {$added < 0.12 * $total} {
    set master [expr {$index % 2 ? $buffer : $delay}]
    set name [expr {$index % 2 ? "hold$index" : "delay_fix_$index"}]
    odb::dbInst_create $block $master $name
    incr added [expr {[$master getWidth] * [$master getHeight]}]
    incr index
}
