include = "signoff/lassen_psr.limits.toml"
design = "design.json"

# Each of the flow's tools runs several times as long as on a small block.
patience = 4

# Flow build folder; a trial run in another folder sets it with -D flow=...
[vars]
flow = "build/lassen_psr"

# Macros: the kit's views, with models of our own for simulation
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Flow results
[files]
synth = "$flow/results/asap7/lassen_psr/base/1_2_yosys.v"
odb = "$flow/results/asap7/lassen_psr/base/6_final.odb"
gds = "$flow/results/asap7/lassen_psr/base/6_final.gds"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock tree to the next"

# Port budgets in shift mode, where the tester drives and strobes every port against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in the functional mode, where the tester holds them and only the
# chains' first and last stages see them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Unused address and transfer-type bits of the AHB-Lite slave
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[2]"]
reason = "a read returns the whole 64-bit word at haddr & ~7 and writes must be 64 bits wide, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave handles every transfer alike, so SEQ and NONSEQ need not be told apart; htrans[1] marks a transfer"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sw_n", "hresetn"]
reason = "each reset pin goes through a two-flop synchronizer into every domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["tick_1us"]
reason = "outside pin into a two-flop synchronizer and an edge detector on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_hostif.u_ahb_slave.req_toggle", "u_hostif.u_host_regs.ack_toggle", "u_ingress.u_write.write_*", "u_ingress.u_read.read_gray"]
gated_by = ["u_sw_rst_sw.sync_q", "u_sw_rst_core.sync_q", "u_core_rst_core.sync_q", "u_core_rst_sw.sync_q"]
# The write pointer's top bit equals its Gray code's top bit, and synthesis
# keeps one register of the two under either name (write_pointer[5] up to run
# 26, write_gray[5] in run 27), so the write side is named by its prefix.
reason = "AHB request and acknowledge toggles and the FIFO's Gray pointers (the write pointer's top bit, which equals its Gray bit, under either register name) into two-flop synchronizers, cleared by the combined FIFO resets"

[[crossing]]
scheme = "qualified"
from = ["u_hostif.u_ahb_slave.req_wide", "u_hostif.u_ahb_slave.req_addr", "u_hostif.u_ahb_slave.req_write", "u_hostif.u_ahb_slave.req_wdata", "u_hostif.u_host_regs.resp_error", "u_hostif.u_host_regs.resp_rdata"]
reason = "request and response words held stable while their toggle crosses, and sampled only after the synchronized toggle changes"
