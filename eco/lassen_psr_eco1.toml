include = "signoff/lassen_psr.limits.toml"
design = "$src/design.json"

# Each of the flow's tools runs several times as long as on a small block.
patience = 4

# The patched sources, the ECO's synthesis and its database, and release 1.1's
# final database as the start. A trial run points any of them elsewhere with
# -D, for example -D start=build/run12/results/asap7/lassen_psr/base/6_final.odb.
[vars]
src = "build/eco1/src"
synth = "build/eco1/synth"
flow = "build/eco1/flow"
start = "build/lassen_psr/results/asap7/lassen_psr/base/6_final.odb"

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

# The patched RTL's synthesis, and the ECO's database
[files]
synth = "$synth/results/asap7/lassen_psr/base/1_2_yosys.v"
odb = "$flow/results/asap7/lassen_psr/base/6_final.odb"
gds = "$flow/results/asap7/lassen_psr/base/6_final.gds"

# What the ECO keeps of release 1.1
# Fill, tap and decap cells are not in the netlist that placement compares,
# so the fill that the ECO takes out around its new cells needs no entry.
[frozen]
start = "$start"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_hostif.u_host_regs.event_mask*"]
reason = "the 15 EVENT_MASK flops are new sinks on the existing leaf net of CTRL's rx_enable flop, which clocks the host registers' own control flops; the tree's cells stay as they are"

# Bounds of the splice
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after the first global placement, and the ECO stitches its new flops into a chain"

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

# Clock-domain crossings, as in release 1.1: EVENT_MASK is written and read on clk_core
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
from = ["u_hostif.u_ahb_slave.req_toggle", "u_hostif.u_host_regs.ack_toggle", "u_ingress.u_write.write_gray", "u_ingress.u_write.write_pointer[5]", "u_ingress.u_read.read_gray"]
gated_by = ["u_sw_rst_sw.sync_q", "u_sw_rst_core.sync_q", "u_core_rst_core.sync_q", "u_core_rst_sw.sync_q"]
reason = "AHB request and acknowledge toggles and the FIFO's Gray pointers into two-flop synchronizers, cleared by the combined FIFO resets"

[[crossing]]
scheme = "qualified"
from = ["u_hostif.u_ahb_slave.req_wide", "u_hostif.u_ahb_slave.req_addr", "u_hostif.u_ahb_slave.req_write", "u_hostif.u_ahb_slave.req_wdata", "u_hostif.u_host_regs.resp_error", "u_hostif.u_host_regs.resp_rdata"]
reason = "request and response words held stable while their toggle crosses, and sampled only after the synchronized toggle changes"
