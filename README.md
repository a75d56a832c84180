# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![Run 10, the layout of the present RTL](runs/10-commit-bound.png)

**Release 1.0: signed off.** Release 1.0 of lassen_psr is commit 4d3b588 (tag `release-1.0`).
Its database is that of run 09 (runs/09-make-signoff), built from the RTL of commit 5df69c7 with
`make FLOW_BUILD=build/run09 NUM_CORES=12 signoff` in a clean checkout, which ended in
`SIGNOFF PASS lassen_psr: 28 passed` with every own check passing. The release run of the
sign-off (`signoff run signoff/lassen_psr.toml --release`) on that commit ended in
`SIGNOFF PASS lassen_psr: 29 passed`.

**Main since the release: not signed off yet.** The RTL of main (commit 027c97e) fixes finding
V1 of the design review: the commit bound now holds with 256-bit keys and for frames at line
rate into an idle block. Run 10 (runs/10-commit-bound) built it with the flow of commit 0c120ff
and ended in `SIGNOFF PASS lassen_psr: 28 passed`, but missed one own check: `key_window`'s
clock was 24.7 ps from its plan against a tolerance of 20 (design review M10). Run 11
(runs/11-gate-delay) built the same RTL with the tree script of commit 64f5541, which moves the
balancing delay in front of a clock gate below it when an SRAM branch leaving that gate is still
late, in a clean checkout with an empty build folder: `key_window` came out 7.5 ps early and
every own check passed, but sign-off failed `electrical` on 48 pins over the 320 ps slew limit
whose routed wires were up to 14.2% slower than the global route's estimate (design review M11).
The flow of commit fbdae0c repairs slew with a 15% margin at the end of global routing. Run 12
takes run 11's tree database through that global route and a new detailed route; the ECO's
check with the extracted wires found no pin over the slew limit, against 48 in run 11. Run 12's
sign-off passed the 15 checks that had reported, `electrical` (13 of 13 items), `slack` (36 of
36) and `lvs` among them, and was then stopped unfinished at the session's end, before
`macros`, `gatesim`, `exceptions`, `clocks`, `constrained`, `sdc`, `power`, `ir`, `routing`,
`drc`, `mutants`, `rtl` and `goals` had reported. Of the project's own checks on run 12,
`check-vt` (5.0%), `check-hold-buffers` (5.42%) and `check-clocks` (every group within 14.0 ps
at SS, `key_window` at -7.4 ps) passed; `check-idle-power` and `check-scan-flush` were stopped
with it. So main is not signed off. `signoff/pending` is empty. Also open: the ECO's mode with new wires
(`ECO_REROUTE=1`) is off, because this OpenROAD's detailed router routed the whole block again
when given a few changed nets (design review M5).

**RTL freeze:** declared at commit d216790, the RTL of run 05. From here on an RTL change needs
a reason from a report, a review or a failing test. The changes since, each with its reason in
the design review, are L1, L3, V1 and V2 (commit 1b5fd59), and V1 with 256-bit keys and at line
rate (commits a429fce and 027c97e). No bench case is left failing.

## Targets

Figures at SS unless stated, from run 10 (RTL of commit 027c97e; flow, ECO and sign-off of
commit 0c120ff) where no other run is named. Timing, power and IR come from sign-off, clock,
SLVT, hold-cell and idle-power figures from the project's checks on sign-off's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +10.7 ps at SS in func (`key_256` to `aes_key_q[112]`) | runs/10-commit-bound |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | runs/10-commit-bound |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, sign-off `bench`, run 10 |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, sign-off `bench`, run 10 |
| smallest AES-256 frame | at least 5 Gb/s | 5.22 Gb/s | bench `workload`, sign-off `bench`, run 10 |
| image commit | 14 cycles after the tag leaves the FIFO | met by every frame of every bench run, timed by the assertion in `message_control` from the last read of the tag's last word, with 128- and 256-bit keys (`v1_commit_bound`, `v1_commit_bound_256`, `v1_line_rate`); 13 cycles from `tlast` at the ports in `workload` | `make bench` on commit 027c97e |
| size | about 50,000 cells (estimate) | 86,292 after synthesis (sign-off's count), 100,000 allowed by the locked limit; 93,364 placed cells in the final database | runs/10-commit-bound |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 229.24 x 164.82 um, 37,782 um2 | runs/10-commit-bound, sign-off `goals` |
| SLVT share | at most 28% of cells | 4.6% | runs/10-commit-bound, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +8.5 ps at FF (shift) | runs/10-commit-bound |
| core skew, insertion | 80 ps, 350 ps | 59.2 ps and 326.3 ps at SS; 46.3 ps and 215.0 ps at FF | runs/10-commit-bound, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | 13 of 14 groups within 20 ps at SS (the widest `fifo_lo` at 9.5 ps); missed: `key_window` at 24.7 ps | runs/10-commit-bound, `check-clocks` |
| clock slew | sign-off's limits | passes at SS, TT and FF; worst 42.8 ps at TT against 60 | runs/10-commit-bound, sign-off `clocks` |
| hold buffers | under 10% of cell area | 9,194 cells, 5.45% | runs/10-commit-bound, `check-hold-buffers` |
| idle power | at most 15% of full load | 12.8% at SS (2.896 mW against 22.646 mW) | runs/10-commit-bound, `check-idle-power` |
| static IR drop | 3% per rail | 2.35% on VSS (16.5 mV, worst at `fifo_lo`) and 2.30% on VDD (16.1 mV, worst at `fifo_hi`), on the workload's 81.8 mW at TT, fed over the M9 pins | runs/10-commit-bound, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | runs/10-commit-bound, sign-off `drc`, `lvs` |
| scan | eight chains, every flop | eight chains of 1,363 and 1,364 flops (10,909 flops), three lockup latches beside their launching flops; flush passes | runs/10-commit-bound, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes (Icarus) | `make x-check` on commit 027c97e |
| testbench coverage | 90% of lines and branches | 97.5% of lines, 96.6% of branches | sign-off `coverage`, run 10 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, run 10 |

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
clean clone of the release commit, with 4 flow threads and 3 for the sign-off on a machine that
ran another sign-off beside it, `.ci/run` passed all 10 steps in 27 min 42 s, of which the
flow through placement took 24 min 19 s. On a clean clone of commit f891c8c (run 10's RTL and
flow), the same way on an otherwise idle machine, it passed all 10 steps in 29 min 29 s (the flow
through placement 25 min 45 s).
Only `SIGNOFF PASS` from `signoff run signoff/lassen_psr.toml` signs the design off.
