kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_sw"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_core_cycles_per_block"
max = 11.0

[[goal]]
figure = "bench_core_cycles_per_block_256"
max = 15.0

[[goal]]
figure = "bench_min_frame_gbps"
min = 5.0

# Outline at RTL freeze: a 1.4:1 core at 54% starting utilization of the
# frozen RTL's synthesized cells and 8,783 um2 of SRAMs, with its 2 um margin
# (37,620 um2), and about 1% for the last fixes from reports.
[[goal]]
figure = "die_area_um2"
max = 38000
