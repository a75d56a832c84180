# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![ECO pass](runs/08-eco-pass.png)

**Status: not signed off.** The newest full run (runs/08-eco-pass) took the RTL of commit
5df69c7 to a GDS with `make FLOW_BUILD=build/run08 flow-final` in a clean checkout that followed
main while the run went on (its record names each stage's commit), with the ECO stage in the
chain, and ran the whole sign-off and the project's own checks on it. Sign-off ended in
`SIGNOFF FAIL` with 24 checks passed. `crossings`, `slack` and `electrical` failed only on the
pending rows that this run cleared, which are removed, and `clocks` on two clock pins at TT.
Setup and hold in both modes, slew, the scan chains' crossings, LVS and DRC pass. What is open
stands in `signoff/pending`:

* clock slew at TT: `scan_lockup_2/CLK` at 64.0 ps against 60 ps (2 of 10,912 clock pins; SS
  and FF pass). The latch sits 49 um from its `clk_sw` leaf buffer, and placing it beside its
  launching flop before the tree is the fix for the next placement;
* the skew schedule's `fifo_hi` group, 37.8 ps late against a 20 ps tolerance. Tuning the
  branch against the extracted wires needs new wires, and the ECO's detailed route of a few
  changed nets routed the whole block again, so that mode (`ECO_REROUTE=1`) is off.

The ECO (`flow/eco.tcl`, plan section "Repair after routing") repairs slew and setup by flavor
against the extracted wires and then recovers threshold voltage, with no wire changed. On run
08 it met setup on the six failing functional endpoints with 18 cells moved to SLVT (+9.7 ps),
cleared 20 slew misses and the 11 that the recovery made, and took leakage at SS from 1.160 to
0.777 mW, which brought idle power to 13.4% of full load.

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. Four changes have gone in since, each with
its reason in the design review (L1, L3, V1, V2). One case still fails and is kept out of the
regular runs (`make bench-misses`: V1 with a 256-bit key).

## Targets

Figures at SS unless stated, from run 08 (RTL of commit 5df69c7, flow of the commits named in
its record, ECO and sign-off with commit 1c3e864) where no other run is named. Clock and idle
power figures come from the project's checks on the flow's extracted parasitics, timing and
power from sign-off's.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +9.75 ps at SS in func (`u_crypto.u_aes.result[52]`) | runs/08-eco-pass |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | runs/08-eco-pass |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench` |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench` |
| smallest AES-256 frame | at least 5 Gb/s | 5.27 Gb/s | bench `workload`, sign-off `bench` |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles from `tlast` at the ports in the bench runs; the stalled frame of V1 meets 14, and with a 256-bit key it takes 22 (`make bench-misses`) | bench `workload`, `v1_commit_bound` |
| size | about 50,000 cells (estimate) | 86,220 after synthesis (sign-off's count), 100,000 allowed by the locked limit; 93,280 logic cells in the final database | runs/08-eco-pass |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 228.97 x 164.63 um, 37,695 um2 | runs/08-eco-pass, sign-off `goals` |
| SLVT share | at most 28% of cells | 6.2% | runs/08-eco-pass, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +12.2 ps at FF | runs/08-eco-pass |
| core skew, insertion | 80 ps, 350 ps | 54.5 ps and up to 319.4 ps at SS; up to 218.1 ps at FF | runs/08-eco-pass, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | 13 of 14 groups within 20 ps at SS; `fifo_hi` +37.8 ps | runs/08-eco-pass, `check-clocks` |
| clock slew | sign-off's limits | passes at SS and FF; 2 pins over 60 ps at TT (`scan_lockup_2/CLK`, 64.0 ps) | runs/08-eco-pass, sign-off `clocks` |
| hold buffers | under 10% of cell area | 9,154 cells, 5.44% | runs/08-eco-pass, `check-hold-buffers` |
| idle power | at most 15% of full load | 13.4% at SS (3.057 mW against 22.779 mW) | runs/08-eco-pass, `check-idle-power` |
| static IR drop | 3% per rail | 2.36% on VSS (16.5 mV) and 2.31% on VDD (16.1 mV), worst at `fifo_lo`, on the workload's 81.8 mW at TT, fed over the M9 pins | runs/08-eco-pass, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | runs/08-eco-pass, sign-off `drc`, `lvs` |
| scan | eight chains, every flop | eight chains, three lockup latches, flush passes (1,363 and 1,364 flops a chain) | runs/08-eco-pass, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes (Icarus) | `make x-check` |
| testbench coverage | 90% of lines and branches | 97.2% of lines, 96.5% of branches | sign-off `coverage`, runs/08-eco-pass |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, runs/08-eco-pass |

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
| `make bench-misses` | the bench case of the open finding (V1 with a 256-bit key), which fails until the RTL is fixed |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/lassen_psr/` |
| `make ci-place` | the full flow through placement and every CI check on its placed database (CI itself stops after global placement, `scripts/ci.mk`) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own target checks |
| `make flow-eco` | the timing ECO on the routed database (`5_4_eco.odb`), which the final stage starts from: slew and setup by flavor against the extracted wires, then threshold-voltage recovery; `ECO_REROUTE=1` adds changes that need new wires, which this OpenROAD's detailed router handles only by routing the whole block again |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power, scan flush |
| `make views` | the hand-off views (GDS, database, abstract LEF, Liberty at SS and FF, netlists, SPEF, SDC, skew schedule) into `build/views`, each read back |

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
