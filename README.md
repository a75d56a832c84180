# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![Run 09, the released layout](runs/09-make-signoff.png)

**Release 1.0: signed off.** Release 1.0 of lassen_psr is commit 4d3b588 (tag `release-1.0`),
and the commits after it add only its records. Its database is that of
run 09 (runs/09-make-signoff): `make FLOW_BUILD=build/run09 NUM_CORES=12 signoff` in a clean
checkout with an empty build folder, following main between stages, took the RTL of commit
5df69c7 to a GDS, ran the whole sign-off and the project's own checks, and ended in
`SIGNOFF PASS lassen_psr: 28 passed` with every own check passing. `signoff/pending` is empty.
The release run of the sign-off (`signoff run signoff/lassen_psr.toml --release`) on that
commit ended in `SIGNOFF PASS lassen_psr: 29 passed` (runs/09-make-signoff).

What is still open does not stop the sign-off, and is listed here and in the design review:

* the commit bound with a 256-bit key: the stalled frame of finding V1 commits 22 cycles after
  its tag against 14 (`make bench-misses`, outside the regular runs);
* `key_window`'s clock offset is 19.8 ps from plan against a tolerance of 20, with no tuning
  left that keeps the router's wires;
* the ECO's mode with new wires (`ECO_REROUTE=1`) is off, because this OpenROAD's detailed router
  routed the whole block again when given a few changed nets (design review M5).

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. Four changes have gone in since, each with
its reason in the design review (L1, L3, V1, V2). One case still fails and is kept out of the
regular runs (`make bench-misses`: V1 with a 256-bit key).

## Targets

Figures at SS unless stated, from run 09 (RTL of commit 5df69c7; flow, ECO and sign-off of the
commits named in its record, the last being d14c0a3) where no other run is named. Timing, power
and IR come from sign-off, clock, SLVT, hold-cell and idle-power figures from the project's
checks on sign-off's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +8.3 ps at SS in func (`op_addr_q[10]` to `staging_q[125]`) | runs/09-make-signoff |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | runs/09-make-signoff |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench`, run 09 |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench`, run 09 |
| smallest AES-256 frame | at least 5 Gb/s | 5.27 Gb/s | bench `workload`, sign-off `bench`, run 09 |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles from `tlast` at the ports in the bench runs; the stalled frame of V1 meets 14, and with a 256-bit key it takes 22 (`make bench-misses`) | bench `workload`, `v1_commit_bound` |
| size | about 50,000 cells (estimate) | 86,220 after synthesis (sign-off's count), 100,000 allowed by the locked limit; 93,472 placed cells in the final database | runs/09-make-signoff |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 228.97 x 164.63 um, 37,695 um2 | runs/09-make-signoff, sign-off `goals` |
| SLVT share | at most 28% of cells | 5.7% | runs/09-make-signoff, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +12.3 ps at FF (shift) | runs/09-make-signoff |
| core skew, insertion | 80 ps, 350 ps | 63.0 ps and 327.9 ps at SS; 62.5 ps and 229.3 ps at FF | runs/09-make-signoff, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | all 14 groups within 20 ps at SS; the widest is `key_window` at 19.8 ps | runs/09-make-signoff, `check-clocks` |
| clock slew | sign-off's limits | passes at SS, TT and FF; worst 54.4 ps at TT against 60 | runs/09-make-signoff, sign-off `clocks` |
| hold buffers | under 10% of cell area | 9,323 cells, 5.53% | runs/09-make-signoff, `check-hold-buffers` |
| idle power | at most 15% of full load | 13.3% at SS (3.033 mW against 22.735 mW) | runs/09-make-signoff, `check-idle-power` |
| static IR drop | 3% per rail | 2.36% on VSS (16.5 mV) and 2.31% on VDD (16.1 mV), worst at `fifo_lo`, on the workload's 81.8 mW at TT, fed over the M9 pins | runs/09-make-signoff, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | runs/09-make-signoff, sign-off `drc`, `lvs` |
| scan | eight chains, every flop | eight chains of 1,363 and 1,364 flops, three lockup latches beside their launching flops; flush passes | runs/09-make-signoff, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes (Icarus) | `make x-check` on the release commit |
| testbench coverage | 90% of lines and branches | 97.2% of lines, 96.5% of branches | sign-off `coverage`, run 09 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, run 09 |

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
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/lassen_psr/` |
| `make ci-place` | the full flow through placement and every CI check on its placed database (CI itself stops after global placement, `scripts/ci.mk`) |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own target checks |
| `make flow-eco` | the timing ECO on the routed database (`5_4_eco.odb`), which the final stage starts from: slew and setup by flavor against the extracted wires, the SRAM clock branches by flavor, then threshold-voltage recovery; `ECO_REROUTE=1` adds changes that need new wires, which this OpenROAD's detailed router handles only by routing the whole block again |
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
would save about 10 minutes, and needs a cache on the CI machine outside the checkout. On a
clean clone of the release commit, with 4 flow threads and 3 for the sign-off on a machine that
ran another sign-off beside it, `.ci/run` passed all 10 steps in 27 min 42 s, of which the
flow through placement took 24 min 19 s.
Only `SIGNOFF PASS` from `signoff run signoff/lassen_psr.toml` signs the design off.
