# Clock gates, root clock muxes and synchronizer first stages keep their cells

# Repair must not resize or remove them, because the clock tree is built
# around the gates and muxes and a first stage's cell sets its settling time.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master] || [string match -nocase *sync*meta* $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}

# Root clock muxes: the cells that both scan_clk and a functional clock reach
set scan_loads {}
foreach iterm [[$block findNet scan_clk] getITerms] {
    lappend scan_loads [[$iterm getInst] getName]
}
foreach clock {clk_core clk_sw hclk} {
    foreach iterm [[$block findNet $clock] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $scan_loads} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "Kept $kept clock gate, clock mux and synchronizer instances unchanged."
