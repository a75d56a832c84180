# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs.

![trial placement](runs/01-trial-placement.png)

**Status: not signed off.** The RTL, testbench, reference model, protocol models, constraints and
the flow through placement are in place, and placed timing at SS meets all three clocks. The
first pass with scan chains and the clock tree reached global routing without overflow
(runs/03-first-route); detailed routing, the GDS and the full sign-off have not run yet, and the
clock tree misses its insertion and skew targets. Misses found by sign-off stand in
`signoff/pending`; the rest are listed in the table below and in the run records. RTL freeze has
not been declared.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | clk_core +63 ps after placement (ideal clocks), +11.6 ps after the tree (placement parasitics) | runs/01-trial-placement, runs/03-first-route |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | +886 ps, +737 ps after placement | runs/01-trial-placement |
| AES-128 rate | at most 11 core cycles per block | 11.00 | bench `workload`, commit bf9bf13 |
| AES-256 rate | at most 15 core cycles per block | 15.00 | bench `workload`, commit bf9bf13 |
| smallest AES-256 frame | at least 5 Gb/s | 5.27 Gb/s | bench `workload`, commit bf9bf13 |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles from `tlast` at the ports (bound with the crossing: 24) | bench `workload`, commit bf9bf13 |
| size | about 50,000 cells (estimate) | 85,597 after synthesis | runs/01-trial-placement |
| SLVT share | at most 28% of cells | 12.8% after placement | runs/01-trial-placement |
| outline | 1.4:1 at 54% starting utilization | 1.402:1, 54.1% | runs/01-trial-placement |
| hold | closed at SS and FF | -3.0 ps at SS and FF after the tree and repair (placement parasitics) | runs/03-first-route |
| core skew, insertion | 80 ps, 350 ps | 114 ps and 584 to 698 ps at SS after the first tree (placement parasitics), missed | runs/03-first-route |
| scheduled offsets | within 120 ps, realized within 20 ps | first tree: image SRAMs 23 to 81 ps late against 80 ps early; rebuilt tree before repair: most groups within 20 ps, four miss by up to 2 ps | runs/03-first-route, runs/04-sram-taps |
| hold buffers | under 10% of cell area | 10,568 hold buffers, 6.2% of cell area by `make check-targets`, before routing | runs/03-first-route |
| idle power | at most 15% of full load | 15.4% at SS (8.8% at TT) on the clock-tree database, missed at SS | `make check-targets` on runs/03-first-route |
| static IR drop | 3% per rail | not measured yet | |
| scan | eight chains, every flop | eight chains of 1,364 and 1,365 flops, flushed in simulation | runs/03-first-route, `check-scan-flush` |
| testbench coverage | 90% of lines and branches | passes | sign-off `coverage`, commit bf9bf13 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20 | sign-off `mutants`, commit a463868 |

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
| `make test` | what CI runs: the model's tests, the cases' regeneration check, the functional sign-off (bench, coverage, mutants) and the flow through placement with its gate, floorplan check and early sign-off |
| `make bench` | all testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis, floorplan and placement into `build/lassen_psr/` |
| `make ci-place` | the flow through placement and every check on it |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own target checks |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power, scan flush |

`make test` took 39 minutes on a clean checkout with 8 threads (commit 22154c8), most of it
synthesis and placement, with the mutants beside them. Only `SIGNOFF PASS` from
`signoff run signoff/lassen_psr.toml` signs the design off.
