# Failing case of scripts/check_vt.tcl: every LVT and RVT logic cell takes its SLVT twin.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && $master ne ""} {
        $inst swapMaster $master
    }
}
