# Loop timing of the synthesized crypto netlist at SS, ideal clock and no wires, run by crypto.mk
set out $::env(OUT_DIR)

foreach lib [concat $::env(CELL_LIBS) $::env(SEQ_LIB) $::env(SRAM_LIB)] {
    read_liberty $lib
}
read_verilog $out/crypto.v
link_design crypto

create_clock -name clk -period 1000 [get_ports clk]

# Neighbouring units drive from a flop and a few gates, and the SRAM view is typical only
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 150 -clock clk $data_inputs
set_output_delay 150 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Registers found by the nets on their outputs, since synthesis renames the cells
proc registers {pattern} {
    set cells {}
    foreach net [get_nets $pattern] {
        foreach pin [get_pins -of_objects $net -filter "direction == output"] {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    if {[llength $cells] == 0} {
        puts "no registers drive $pattern"
        exit 1
    }
    return $cells
}

set state [registers {u_aes.aes_state_q[*]}]
set key [registers {u_aes.aes_key_q[*]}]
set acc [registers {u_ghash.ghash_acc_q[*]}]
set limit_ps 850.0
set failed 0
close [open $out/timing.txt w]

proc note {text} {
    set handle [open $::env(OUT_DIR)/timing.txt a]
    puts $handle $text
    close $handle
}

# Worst path into the loop registers, against the 850 ps that leaves room for wires and skew
proc loop {name from to} {
    global limit_ps failed
    set selection [list -to $to]
    if {$from != {}} {
        set selection [list -from $from -to $to]
    }
    set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    if {$arrival > $limit_ps} {
        set failed 1
    }
    puts [format "%-30s %6.1f ps  %s" $name $arrival [expr {$arrival <= $limit_ps ? "meets" : "MISSES"}]]
    note "== $name"
    report_checks -path_delay max {*}$selection -digits 1 -fields {fanout} >> $::env(OUT_DIR)/timing.txt
}

loop "AES round loop" $state $state
loop "AES key step loop" $key $key
loop "GHASH digit loop" $acc $acc
loop "GHASH digit step, any start" {} $acc

# Key window paths, reported for the skew schedule
set macro [get_cells -hierarchical *key_window*u_macro]
note "== key window read"
report_checks -path_delay max -from $macro -digits 1 -fields {fanout} >> $out/timing.txt
note "== into the key window"
report_checks -path_delay max -to $macro -digits 1 -fields {fanout} >> $out/timing.txt
foreach {name selection} [list "key window read" [list -from $macro] "into the key window" [list -to $macro]] {
    set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
    puts [format "%-30s %6.1f ps  slack %6.1f ps" $name [expr {[$path data_arrival_time] * 1e12}] [expr {[$path slack] * 1e12}]]
}

note "== worst path of the unit, ports at 150 ps"
report_checks -path_delay max -digits 1 -fields {fanout} >> $out/timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $out/timing.txt
puts [format "%-30s %6.1f ps" "worst slack of the unit" [expr {[sta::worst_slack_cmd max] * 1e12}]]

if {$failed} {
    puts "a loop misses $limit_ps ps"
    exit 1
}
exit 0
