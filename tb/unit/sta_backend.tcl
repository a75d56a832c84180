# Unit timing at the SS corner on an ideal 1 GHz clock, run as: sta sta_backend.tcl
# Environment: UNIT, LIB_DIR, OUT_DIR
set unit $::env(UNIT)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach lib [glob $lib_dir/*_RVT_SS.lib] {
    read_liberty $lib
}
read_liberty $macro_dir/fakeram_256x64.lib
read_liberty $macro_dir/fakeram_256x128.lib
read_verilog $out_dir/$unit.v
link_design $unit

# Clock, in the library's time unit (ps)
set clock_ports [get_ports -quiet {clk clk_free}]
create_clock -name clk_core -period 1000 $clock_ports

# The SRAM views are typical only, so their arcs get 10% (218 ps access becomes 240 ps).
set_timing_derate -late 1.05
foreach macro {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Ports between units: neighbours drive from a flop and a few gates, and take the signal into a few
# gates of their own. The event port has the block-level budgets.
set data_inputs [all_inputs -no_clocks]
set_input_delay 150 -clock clk_core $data_inputs
set_output_delay 150 -clock clk_core [all_outputs]
set_input_delay 450 -clock clk_core [get_ports -quiet evt_ready]
set_output_delay 400 -clock clk_core [get_ports -quiet {evt_valid evt_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Worst path overall, then register to register, then the ten worst endpoints
report_checks -path_delay max -digits 1 > $out_dir/$unit.timing.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 >> $out_dir/$unit.timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $out_dir/$unit.timing.txt

# The worst path is the period less the worst slack (setup included).
set worst_ps [expr {1000.0 - [sta::worst_slack_cmd max] * 1e12}]
puts [format "WORST_PATH %.1f" $worst_ps]

# SRAM paths on their own: into the macro's data and control pins (the clock pin is left out), and
# from its read data into registers
set macro_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macro_cells] > 0} {
    set macro_inputs {}
    foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend macro_inputs $pin
        }
    }
    set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
    report_checks -path_delay max -to $macro_inputs -digits 1 >> $out_dir/$unit.timing.txt
    report_checks -path_delay max -through $macro_outputs -digits 1 >> $out_dir/$unit.timing.txt
    # A path found here is freed by the next search, so its slack is read at once.
    set into [lindex [sta::find_timing_paths -path_delay max -to $macro_inputs] 0]
    puts [format "SRAM_IN_PATH %.1f" [expr {1000.0 - [$into slack] * 1e12}]]
    set from [lindex [sta::find_timing_paths -path_delay max -through $macro_outputs] 0]
    puts [format "SRAM_OUT_PATH %.1f" [expr {1000.0 - [$from slack] * 1e12}]]
}
