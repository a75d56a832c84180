# Joins the per-corner offset tables of check_clocks.tcl into one CSV (tclsh scripts/clock_offsets.tcl OUT CORNER=CSV ...)

lassign $argv output
set corners {}
set rows [dict create]
foreach argument [lrange $argv 1 end] {
    if {![regexp {^([^=]+)=(.+)$} $argument -> corner path] || ![file exists $path]} {
        puts "FAIL clock_offsets: no table for $argument"
        exit 1
    }
    lappend corners $corner
    set file [open $path]
    gets $file header
    while {[gets $file line] >= 0} {
        lassign [split $line ,] group pins planned realized
        dict set rows $group planned $planned
        dict set rows $group $corner $realized
    }
    close $file
}
if {![dict size $rows]} {
    puts "FAIL clock_offsets: the tables hold no group"
    exit 1
}

set file [open $output w]
puts $file [join [concat group planned_ps [lmap corner $corners {string cat $corner _ps}]] ,]
dict for {group fields} $rows {
    set line [list $group [dict get $fields planned]]
    foreach corner $corners {
        lappend line [expr {[dict exists $fields $corner] ? [dict get $fields $corner] : ""}]
    }
    puts $file [join $line ,]
}
close $file
puts "offsets at [join $corners {, }] written to $output"
