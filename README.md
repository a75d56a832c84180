# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![first routed pass](runs/05-full-pass.png)

**Status: not signed off.** The flow runs from RTL to a routed database with no routing
violations and a GDS (runs/05-full-pass), and the whole sign-off has run on it. Its misses,
and those of the project's own checks, stand in `signoff/pending`. The main ones are a scan
lockup path and seven GHASH endpoints in functional setup, hold of functional paths and output
ports in shift mode, the slew of the unbuffered `test_mode` and `scan_clk` nets, one DRC rule
on M7, the comparison with the RTL from random states (synthesis recodes the AHB slave's state
machine), seven SRAM groups off the skew schedule and idle power at 15.1%. The timing ECO
stage (`flow/eco.tcl`, `make flow-eco`) is written but has not run yet, so it stays outside the
chain to the GDS.

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. Two open findings have failing bench cases
of their own (`make bench-misses`, listed in the design review as V1 and V2).

## Targets

Figures at SS unless stated, from run 05 (RTL of commit d216790, flow of commit dc3b6a6) where no
other run is named. Clock figures come from the flow's extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | clk_core -11.5 ps on seven GHASH accumulator endpoints (sign-off, func, SS) | runs/05-full-pass |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met, apart from the scan lockup path from the hclk tree into the clk_sw tree (-125 ps in func) | runs/05-full-pass |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench` |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench` |
| smallest AES-256 frame | at least 5 Gb/s | 5.27 Gb/s | bench `workload`, sign-off `bench` |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles from `tlast` at the ports in the bench runs (bound with the crossing: 24); a stalled frame exceeds the RTL's own bound by one cycle (V1) | bench `workload`, `make bench-misses` |
| size | about 50,000 cells (estimate) | 85,576 after synthesis (sign-off's count), 100,000 allowed by the locked limit | runs/05-full-pass |
| SLVT share | at most 28% of cells | 11.5% | runs/05-full-pass, `check-vt` |
| outline | 1.4:1 at 54% starting utilization | 1.402:1, 59% after global route | runs/01-trial-placement, runs/05-full-pass |
| hold | closed at SS and FF | func: met; shift: 86 functional D endpoints (worst -193 ps) and output ports miss | runs/05-full-pass |
| core skew, insertion | 80 ps, 350 ps | 78.6 ps and 263 to 342 ps at SS; 53.9 ps and 167 to 221 ps at FF | runs/05-full-pass, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | 7 of 14 groups outside 20 ps at SS (key window, four image SRAMs, two hash ways; worst 33.8 ps) | runs/05-full-pass, `check-clocks` |
| hold buffers | under 10% of cell area | 9,069 cells, 5.41% | runs/05-full-pass, `check-hold-buffers` |
| idle power | at most 15% of full load | 15.1% at SS (3.50 mW against 23.18 mW), missed | runs/05-full-pass, `check-idle-power` |
| static IR drop | 3% per rail | 1.59% (11.1 mV) on the workload's 81.7 mW, fed over the M9 pins | runs/05-full-pass, sign-off `ir` |
| scan | eight chains, every flop | eight chains of 1,365 and 1,366 flops, two lockup latches | runs/05-full-pass, `check-scan-flush` |
| testbench coverage | 90% of lines and branches | passes | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 17 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, commit 7fb1076 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the interface specification, the plan, the design review, the protocol models' findings |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, macro models, the four-state check, unit testbenches |
| `model/` | the Python reference model with its own AES-GCM, the case generator, the Murphi models |
| `tests/` | the model's tests; `tests/cases/` holds the generated testbench cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's floorplan, power grid, placement and check hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` installs the Debian package `rumur` for the Murphi models.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, the cases' regeneration check, the functional sign-off (bench, coverage, mutants) and, beside it, the flow through global placement in `build/ci` with its gate, floorplan check and early sign-off |
| `make bench` | all testbench runs in Verilator |
| `make bench-misses` | the bench cases of the open findings V1 and V2, which fail until the RTL is fixed |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/lassen_psr/` |
| `make ci-place` | the full flow through placement and every CI check on its placed database (CI itself stops after global placement, `scripts/ci.mk`) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own target checks |
| `make flow-eco` | the timing ECO on the routed database (`5_4_eco.odb`), not yet run on this block and outside the chain to the GDS |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power, scan flush |

`make test` runs the functional sign-off beside the flow, which decides the total. The flow
stops after global placement in `build/ci` (`scripts/ci.mk`), where the cells are legalized
for the checks but not resized, and its six checks then run side by side. Up to global
placement it builds the same databases as `make flow-place`. The flow has 8 threads
(`NUM_CORES`) and the sign-off every core but two (`SIGNOFF_CORES`). Timed step by step with 2
threads on a loaded machine, the flow's branch fell from 53 to 32 minutes (runs/06-ci-time,
commit 4b97eb6), which with run 05's stage times on 8 threads makes about 23 minutes in CI.
That is still over the 20 minutes that CI aims at, because synthesis (10 minutes on one core)
and the global placer (5.5 minutes) are almost all of it. Placing without the timing-driven
mode would bring CI to about 18 minutes, but CI would then judge another netlist than the full
flow's. Reusing the synthesized netlist of an earlier run with the same RTL, tools and settings
would save about 10 minutes, and needs a cache on the CI machine outside the checkout.
Only `SIGNOFF PASS` from `signoff run signoff/lassen_psr.toml` signs the design off.
