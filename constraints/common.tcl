# Port environment, derates and asynchronous inputs of lassen_psr, sourced by each mode

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs get 10% instead of 5%.
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Propagated clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Asynchronous inputs
# The resets and tick_1us are asynchronous at the pin and go only to two-flop
# synchronizers, in every domain that they reach. One clk_core cycle, the
# shortest period, bounds the wire to each first stage.
set async_inputs [get_ports {rst_core_n rst_sw_n hresetn tick_1us}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# These inputs have no clock, so there is no hold relation to check.
set_false_path -hold -from $async_inputs
