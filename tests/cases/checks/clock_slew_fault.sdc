# Failing case of scripts/check_clocks.tcl: a clock-path slew limit that no tree meets (ps)
set_max_transition -clock_path 20 [get_clocks clk_core]
