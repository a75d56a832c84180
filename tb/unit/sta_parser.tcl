# Parser timing at the SS corner on an ideal 1 GHz clock
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)

foreach lib [glob $lib_dir/*_RVT_SS.lib] {
    read_liberty $lib
}
read_verilog $out_dir/parser.v
link_design parser

create_clock -name clk_core -period 1000 [get_ports clk]

# Neighbour units drive from a flop and a few gates and take our outputs into a few gates.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 150 -clock clk_core $data_inputs
set_output_delay 150 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

report_checks -path_delay max -digits 1 > $out_dir/parser.timing.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -digits 1 >> $out_dir/parser.timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $out_dir/parser.timing.txt

# Register-to-register arrival plus setup, in ps
set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max] 0]
set slack [get_property $path slack]
puts [format "REG_TO_REG %.1f" [expr {1000.0 - $slack}]]
set slack_all [sta::worst_slack_cmd max]
puts [format "WORST_PATH %.1f" [expr {1000.0 - $slack_all * 1e12}]]
