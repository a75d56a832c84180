# Supply pins of every instance onto VDD and VSS, by the rules that pdn.tcl
# stored in the database. Buffers added by repair are not connected otherwise.

# global_connect skips do-not-touch instances (ODB-0383), so the flag is
# lifted while the supplies are connected.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
