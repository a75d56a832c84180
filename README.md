# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![Run 12, the layout of release 1.1](runs/12-slew-margin.png)

**Release 1.1: signed off.** Release 1.1 of lassen_psr is commit 1f6d532 (tag `release-1.1`).
Its RTL (commit 027c97e) fixes finding V1 of the design review: the commit bound now holds with
256-bit keys and for frames at line rate into an idle block. Its database is that of run 12
(runs/12-slew-margin), built with the flow of commit fbdae0c, which moves the balancing delay in
front of a clock gate below it when an SRAM branch leaving that gate is still late (design
review M10) and repairs slew with a 15% margin at the end of global routing (design review
M11). `make FLOW_BUILD=build/run12 NUM_CORES=12 signoff` ended in
`SIGNOFF PASS lassen_psr: 28 passed`, and every project check passed on the final database
(`make check-targets` with sign-off's parasitics). The release run of the sign-off
(`signoff run signoff/lassen_psr.toml --release -D flow=build/run12`) on commit 1f6d532 ended
in `SIGNOFF PASS lassen_psr: 29 passed`. Run 12 took run 11's databases up to the clock tree,
whose inputs are unchanged, and built global route, detailed route, the ECO, the GDS and the
sign-off in its own folder. Run 13 (runs/13-clean-rebuild) built the same RTL and flow again
with `make FLOW_BUILD=build/run13 NUM_CORES=12 signoff` in a clean checkout with an empty build
folder. Every database it wrote is run 12's byte for byte (the GDS differs only in its time
stamps), its sign-off ended in `SIGNOFF PASS lassen_psr: 28 passed` with run 12's figures, and
every project check passed on it. `signoff/pending` is empty. Still open: the ECO's mode with new wires (`ECO_REROUTE=1`) is off. In run 08 this
OpenROAD's detailed router routed the whole block again when given a few changed nets, and in a
probe on run 12's database it stopped on a pin without an access point (`DRT-1231`),
after which the ECO strips every wire (design review M5).

Release 1.0 (commit 4d3b588, tag `release-1.0`) is run 09's database (runs/09-make-signoff),
from the RTL of commit 5df69c7, whose commit bound failed with 256-bit keys.

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. The changes since, each with its reason in
the design review, are L1, L3, V1 and V2 (commit 1b5fd59), and V1 with 256-bit keys and at line
rate (commits a429fce and 027c97e). No bench case is left failing.

## Targets

Figures at SS unless stated, from run 12 (RTL of commit 027c97e; flow, ECO and sign-off of
commit fbdae0c) where no other run is named. Timing, power and IR come from sign-off, clock,
SLVT, hold-cell and idle-power figures from the project's checks on sign-off's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +10.6 ps at SS in func (`u_parser.u_control.state[1]` to `u_parser.u_frame_aligner.win_data[45]`) | runs/12-slew-margin |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | runs/12-slew-margin |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench`, run 12 |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench`, run 12 |
| smallest AES-256 frame | at least 5 Gb/s | 5.22 Gb/s | bench `workload`, sign-off `bench`, run 12 |
| image commit | 14 cycles after the tag leaves the FIFO | met by every frame of every bench run, timed by the assertion in `message_control` from the last read of the tag's last word, with 128- and 256-bit keys (`v1_commit_bound`, `v1_commit_bound_256`, `v1_line_rate`); 13 cycles from `tlast` at the ports in `workload` | `make bench` on commit 027c97e |
| size | about 50,000 cells (estimate) | 86,292 after synthesis (sign-off's count), 100,000 allowed by the locked limit; 93,350 standard cells in the final netlist | runs/12-slew-margin |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 229.24 x 164.82 um, 37,782 um2 | runs/12-slew-margin, sign-off `goals` |
| SLVT share | at most 28% of cells | 5.0% | runs/12-slew-margin, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +7.6 ps at FF (shift) | runs/12-slew-margin |
| core skew, insertion | 80 ps, 350 ps | 59.5 ps and 322.6 ps at SS; 47.7 ps and 212.3 ps at FF | runs/12-slew-margin, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | all 14 groups within 20 ps at SS, the widest `hash_way0` at -14.0 ps (`key_window` -7.4 ps) | runs/12-slew-margin, `check-clocks` |
| clock slew | sign-off's limits | passes at SS, TT and FF; worst 42.4 ps at TT against 60 | runs/12-slew-margin, sign-off `clocks` |
| hold buffers | under 10% of cell area | 9,154 cells, 5.42% | runs/12-slew-margin, `check-hold-buffers` |
| idle power | at most 15% of full load | 12.9% at SS (2.929 mW against 22.707 mW) | runs/12-slew-margin, `check-idle-power` |
| static IR drop | 3% per rail | 2.35% on VSS (16.5 mV, worst at `fifo_lo`) and 2.30% on VDD (16.1 mV, worst at `fifo_hi`), on the workload's 81.8 mW at TT, fed over the M9 pins | runs/12-slew-margin, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | runs/12-slew-margin, sign-off `drc`, `lvs` |
| scan | eight chains, every flop | eight chains of 1,363 and 1,364 flops (10,909 flops), three lockup latches beside their launching flops; flush passes | runs/12-slew-margin, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes (Icarus) | `make x-check` in run 13's checkout (commit eb21ea5, RTL of 027c97e) |
| testbench coverage | 90% of lines and branches | 97.5% of lines, 96.6% of branches | sign-off `coverage`, run 12 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, run 12 |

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
| `make flow-eco` | the timing ECO on the routed database (`5_4_eco.odb`), which the final stage starts from: slew and setup by flavor against the extracted wires, the SRAM clock branches by flavor (and the balancing buffers above the clock gate of a branch still late), then threshold-voltage recovery; `ECO_REROUTE=1` adds changes that need new wires, which this OpenROAD's detailed router handles only by routing the whole block again |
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
clean clone of release 1.0's commit, with 4 flow threads and 3 for the sign-off on a machine that
ran another sign-off beside it, `.ci/run` passed all 10 steps in 27 min 42 s, of which the
flow through placement took 24 min 19 s. On a clean clone of commit f891c8c (run 10's RTL and
flow), the same way on an otherwise idle machine, it passed all 10 steps in 29 min 29 s (the flow
through placement 25 min 45 s). On a clean clone of commit 20c5348 (release 1.1's RTL and flow),
with 2 flow threads and 2 for the sign-off beside a detailed route on 12 threads, it passed all
10 steps in 31 min 49 s (the flow through placement 25 min 50 s).
Only `SIGNOFF PASS` from `signoff run signoff/lassen_psr.toml` signs the design off.
