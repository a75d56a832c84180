# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![closure pass](runs/07-closure-pass.png)

**Status: not signed off.** The newest full run (runs/07-closure-pass) took the RTL of commit
5df69c7 to a routed database with no routing violations and a GDS, and the whole sign-off ran
on it: `SIGNOFF FAIL` with 23 checks passed and crossings, slack and electrical failing (rtl and
drc failed only on pending rows that this run cleared). Against run 05 it closed the comparison
with the RTL, the scan lockup path, the GHASH endpoints, shift-mode hold, the `test_mode` and
`scan_clk` buffering, the M7.W.2 markers and six of the seven skew-schedule misses. What is open
stands in `signoff/pending`:

* setup at SS: 14 AES round-loop endpoints miss by up to 51.9 ps with the router's wires;
* slew: 41 data pins over 320 ps at SS (worst 384 ps);
* crossings: chain 7 ended on a `clk_sw` flop that drives `scan_out[7]`, which is timed
  against `clk_core`; the stitching now ends every chain on a `clk_core` flop, from the next
  placement on;
* the skew schedule's `fifo_hi` group, 31.5 ps early against a 20 ps tolerance;
* idle power at 15.7% of full load.

The first two and the last belong to the ECO stage (`flow/eco.tcl`, repair against extracted
parasitics, then threshold-voltage recovery), which is in the chain to the GDS but has not
completed on this block: on run 07's routed database its repair met setup (+0.03 ps in 13
resizes) and fixed the slew it saw, and its detailed route of the 51 changed nets was stopped
at the start of its first pass for want of time. Run 07's final stage therefore came straight from the routed
database, as run 05's did.

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. Four changes have gone in since, each with
its reason in the design review (L1, L3, V1, V2). One case still fails and is kept out of the
regular runs (`make bench-misses`: V1 with a 256-bit key).

## Targets

Figures at SS unless stated, from run 07 (RTL of commit 5df69c7, flows of the commits named in
its record) where no other run is named. Clock figures come from the flow's extracted
parasitics, timing and power from sign-off's.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | clk_core -51.9 ps on 14 AES round-loop endpoints (sign-off, func, SS); +198 ps at TT, +281 ps at FF | runs/07-closure-pass |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | runs/07-closure-pass |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench` |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench` |
| smallest AES-256 frame | at least 5 Gb/s | 5.27 Gb/s | bench `workload`, sign-off `bench` |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles from `tlast` at the ports in the bench runs; the stalled frame of V1 now meets 14, and with a 256-bit key it takes 22 (`make bench-misses`) | bench `workload`, `v1_commit_bound` |
| size | about 50,000 cells (estimate) | 86,220 after synthesis (sign-off's count), 100,000 allowed by the locked limit | runs/07-closure-pass |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 228.97 x 164.63 um, 37,695 um2; 58.9% after routing | runs/07-closure-pass, sign-off `goals` |
| SLVT share | at most 28% of cells | 13.4% | runs/07-closure-pass, `check-vt` |
| hold | closed at SS and FF | met in both modes (func +14 ps, shift +14 ps at FF) | runs/07-closure-pass |
| core skew, insertion | 80 ps, 350 ps | 76.1 ps and up to 343.9 ps at SS; 61.4 ps and up to 228.3 ps at FF | runs/07-closure-pass, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | 13 of 14 groups within 20 ps at SS; `fifo_hi` -31.5 ps | runs/07-closure-pass, `check-clocks` |
| hold buffers | under 10% of cell area | 9,395 cells, 5.57% | runs/07-closure-pass, `check-hold-buffers` |
| idle power | at most 15% of full load | 15.7% at SS (3.73 mW against 23.80 mW), missed; the ECO's threshold-voltage recovery took run 05's database from 15.1% to 12.9% in a trial | runs/07-closure-pass, `check-idle-power` |
| static IR drop | 3% per rail | 2.36% (16.5 mV) on the workload's 82.2 mW, fed over the M9 pins | runs/07-closure-pass, sign-off `ir` |
| DRC | no class of error beyond a stock block's | passes | runs/07-closure-pass, sign-off `drc` |
| scan | eight chains, every flop | eight chains of 1,363 and 1,364 flops, two lockup latches | runs/07-closure-pass, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes (Icarus) | `make x-check` |
| testbench coverage | 90% of lines and branches | 97.2% of lines, 96.5% of branches | sign-off `coverage`, runs/07-closure-pass |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, runs/07-closure-pass |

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
| `make flow-eco` | the timing ECO on the routed database (`5_4_eco.odb`), which the final stage starts from; it has not completed on this block yet |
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
