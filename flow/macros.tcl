# SRAM placement, found by master and instance name, placed from the core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lower-left corner onto the core's site and row grid. Rounding up keeps
# channels and stacks at least as wide as asked, but never past the north or
# east edge. place_macro then moves the macro by a fraction of a row, so that
# its pins lie on the routing tracks.
proc place_on_grid {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set last_column [expr {int(floor(([$core xMax] / double($dbu) - [macro_width $inst] - $left) / $site_width + 1e-6))}]
    set last_row [expr {int(floor(([$core yMax] / double($dbu) - [macro_height $inst] - $bottom) / $row_height + 1e-6))}]
    set column [expr {min(int(ceil(($x - $left) / $site_width - 1e-6)), $last_column)}]
    set row [expr {min(int(ceil(($y - $bottom) / $row_height - 1e-6)), $last_row)}]
    if {$column < 0 || $row < 0} {
        error "macros: [$inst getName] does not fit in the core"
    }
    set x [expr {$left + $column * $site_width}]
    set y [expr {$bottom + $row * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    puts [format "macros: %-32s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Macros
set hash_way0 [find_macro fakeram_256x128 *hash_way0*]
set hash_way1 [find_macro fakeram_256x128 *hash_way1*]
set fifo_lo [find_macro fakeregfile_32x46 *fifo_lo*]
set fifo_hi [find_macro fakeregfile_32x46 *fifo_hi*]
set reader_cfg [find_macro fakeram_256x64 *reader_cfg*]
set key_window [find_macro fakeram7_64x256 *key_window*]
set writer_state [find_macro fakeram_256x64 *writer_state*]
set images {}
foreach index {0 1 2 3} {
    lappend images [find_macro fakeram_256x64 *image$index*]
}

# West edge
# The hash ways face each other across the hash compare channel. The FIFO
# pair sits above hash_way0, two microns up so that no row is left between.
set hash_channel 23.0
set stack_gap 2.0
place_on_grid $hash_way0 $core_left $core_bottom MY
place_on_grid $hash_way1 [expr {$core_left + [macro_width $hash_way0] + $hash_channel}] $core_bottom R0
set fifo_bottom [expr {$core_bottom + [macro_height $hash_way0] + $stack_gap}]
place_on_grid $fifo_lo $core_left $fifo_bottom MY
place_on_grid $fifo_hi $core_left [expr {[[$fifo_lo getBBox] yMax] / double($dbu)}] MY

# North edge
# reader_cfg above the match logic, key_window in the middle with the AES
# round and GHASH to its east, writer_state east of the crypto logic.
place_on_grid $reader_cfg [expr {$core_left + 0.23 * $core_width}] [expr {$core_top - [macro_height $reader_cfg]}] MY
place_on_grid $key_window [expr {$core_left + 0.41 * $core_width}] [expr {$core_top - [macro_height $key_window]}] MY
place_on_grid $writer_state [expr {$core_left + 0.76 * $core_width}] [expr {$core_top - [macro_height $writer_state]}] R0

# South edge
# The image row faces west, with an 8 um channel in front of each pin edge.
set image_channel 8.0
set image_x [expr {$core_left + 0.495 * $core_width}]
foreach image $images {
    place_on_grid $image $image_x $core_bottom R0
    set image_x [expr {[[$image getBBox] xMax] / double($dbu) + $image_channel}]
}

# Room for hold buffers at the pin edges
# fakeram inputs need about 50 ps of hold at every corner, which takes up to
# five buffers an input. A soft blockage in front of each pin edge keeps the
# global placer out, so that the buffers can later be legalized there at no
# more than half the strip's area.
set buffer_area [expr {[[[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]] getWidth] * $row_height / $dbu}]
foreach inst [list $hash_way0 $hash_way1 $fifo_lo $fifo_hi $reader_cfg $key_window $writer_state {*}$images] {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    set box [$inst getBBox]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set strip [expr {ceil(5 * $inputs * $buffer_area / (0.5 * $height) / $site_width) * $site_width}]
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set strip_dbu [expr {round($strip * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {$x1 + $strip_dbu}]
    } else {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {$x2 - $strip_dbu}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
    puts [format "macros: %-40s %d inputs, %.2f um hold buffer strip" [$inst getName] $inputs $strip]
}
