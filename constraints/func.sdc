# lassen_psr functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sw -period 3200 [get_ports clk_sw]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_sw]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sw hclk}]

# Test controls
# test_mode is low in use, so the root clock muxes pass clk_core, clk_sw and hclk.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in use, so scan flops capture D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl

# AXI4-Stream slave (clk_sw)
set switch_clock [at_mean_arrival clk_sw]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$switch_clock -max 1400 $stream_inputs
set_input_delay {*}$switch_clock -min 0 $stream_inputs
set_output_delay {*}$switch_clock -max 1600 [get_ports s_axis_tready]
set_output_delay {*}$switch_clock -min 0 [get_ports s_axis_tready]

# AHB-Lite slave (hclk)
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 900 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Event port (clk_core)
set core_clock [at_mean_arrival clk_core]
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$core_clock -max 450 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]
set_output_delay {*}$core_clock -max 400 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs

# Scan ports (clk_core)
# In use scan_en is low, so scan_in reaches only the SI pins of the chains' first
# stages and scan_out shows each chain's last stage. The tester holds them, and
# they get a half-cycle budget against clk_core so that both paths stay timed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 500 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 500 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Crossings between clk_sw and clk_core
# The ingress write pointer crosses in Gray code to a two-flop synchronizer.
# One clk_core cycle, the shorter period, keeps the skew between its bits
# under one destination cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sw] -to [get_clocks clk_core]
# Synchronizer first stages sample asynchronously, so there is no hold check.
set_false_path -hold -from [get_clocks clk_sw] -to [get_clocks clk_core]
# The read pointer and the core side's reset state cross back the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sw]
# Synchronizer first stages sample asynchronously, so there is no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sw]

# Crossings between hclk and clk_core
# The AHB request toggle crosses to a synchronizer, and the address and write
# data that it holds are stable for the two synchronizer cycles before
# clk_core samples them. One clk_core cycle bounds their skew to the toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Synchronizer first stages and held words sample asynchronously, so there is no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# The acknowledge toggle and the held response word cross back the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Synchronizer first stages and held words sample asynchronously, so there is no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
