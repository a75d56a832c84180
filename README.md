# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs. Release 1.5 is a new run of the flow (run 31) on the RTL of
commit bb32c1d, which receives the frames that the switch sends with idle cycles between their
beats (design review V7), with two flow mends: the clock-tree stage moves flops that the tree
builder hung far from their leaf buffer, and the global-route stage splits nets of more than 64
loads before its slew repair.

<img src="runs/31-fanout-split.png" width="360" alt="Release 1.5's placement (run 31), SRAMs in blue">

## Releases

| release | commit | tag | database | status |
|---|---|---|---|---|
| 1.0 | 4d3b588 | `release-1.0` | run 09 (runs/09-make-signoff) | signed off; its commit bound fails with 256-bit keys |
| 1.1 | 1f6d532 | `release-1.1` | run 12 (runs/12-slew-margin), rebuilt byte for byte as run 13 | signed off |
| 1.2 | the tag | `release-1.2` | run 16, EVENT_MASK as an ECO on run 12's database | not signed off (`nets_rerouted` 717 against 600, `equiv` open on a tool row); replaced |
| 1.2.1 | fa6cbc8 | `release-1.2.1` | run 24, the same ECO with the wires kept through the global route | `SIGNOFF OPEN` on `equiv`'s tool row; replaced |
| 1.3 | 01f309e | `release-1.3` | run 26 (runs/26-receiver-mends), the whole flow on the RTL with EVENT_MASK and the three receiver mends | `SIGNOFF PASS`; two targets that sign-off does not measure are missed (idle power, throughput of some frame layouts); replaced |
| 1.4 | the tag | `release-1.4` | run 28 (runs/28-throughput-slew), the flow on the RTL with the throughput mends, from the global route with a 30% slew margin | `SIGNOFF PASS`; idle power, which sign-off does not measure, is missed; drops legal frames with idle cycles inside them (design review V7); replaced |
| 1.5 | the tag | `release-1.5` | run 31 (runs/31-fanout-split), the flow on the RTL with the re-stream mends, the clock-sink step and the fanout split | `SIGNOFF PASS`; idle power, which sign-off does not measure, is missed |

Release 1.5's sign-off ends in `SIGNOFF PASS lassen_psr: 28 passed` (run 31, `make signoff`),
with `equiv` proving every register of the final netlist against the synthesis, and its release
run (`--release`) in `SIGNOFF PASS lassen_psr: 29 passed`. The project's own checks pass except
idle power, which is listed in `signoff/pending` under a key of the project's own, so it does
not enter sign-off's verdict. Run 29, the whole flow on the same RTL with release 1.4's flow,
failed sign-off on the clock slew of two flops that the tree builder hung far from their leaf
buffer (runs/29-restreams); run 30, its flow again from the clock tree with them moved, failed
on the signal slew of one placement buffer net of 90 loads (runs/30-clock-sinks); run 31 is
run 30's flow again from the global route with such nets split.

The ECO of releases 1.2 and 1.2.1 is no longer built. Its scripts, patches and sign-off
configuration stay in `eco/` and run at commit fa6cbc8, and runs/14 to runs/25 record them.

## Targets

The figures are those of run 31 with sign-off's parasitics, except where a row names the RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +8.7 ps at SS in func (`u_crypto.u_aes.result[99]` to `result[101]`) | run 31 |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | run 31 |
| AES rate | at most 11 (128-bit) and 15 (256-bit) core cycles per block | 11.00 and 15.00 | sign-off `bench`, run 31 |
| throughput | at least 5 Gb/s of subscribed traffic in any accepted frame layout | met on every one of the 59 layouts of `make throughput-layouts` at GHASH_DIGIT_BITS 32 and 64, the slowest 5.17 Gb/s (`keep_alives_8`); 5.71 Gb/s for the smallest AES-256 frame | `make throughput-layouts` on the RTL of bb32c1d (a CI step); sign-off `bench`, run 31 |
| image commit | 14 cycles after the tag leaves the FIFO | 11 cycles at worst over every message of sign-off's twelve runs; the assertion in `message_control` checks every message | `make bench` on the RTL of bb32c1d (FIGURE `commit_flip_cycles`) |
| error mask | EVENT_MASK as specified in the interface document | bench cases on RTL and sign-off `gatesim` on run 31's netlist pass | run 31 |
| receiver faults | no frame stops the receiver; rst_sw_n drops only the frame being read; frames with idle cycles between their beats are received | `cut_skipped_field`, `length_after_signature`, `reset_sw_after_tag`, `v7_layouts` and `switch_pauses` pass on RTL and in `gatesim` | run 31 |
| size | about 50,000 cells (estimate) | 86,124 after synthesis by sign-off's count, 100,000 allowed; 93,697 cells placed | run 31 |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 229.24 x 164.82 um, 37,784 um2 | run 31 |
| SLVT share | at most 28% of cells | 5.2% | run 31, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +14.3 ps at FF | run 31 |
| core skew, insertion | 80 ps, 350 ps | 72.1 ps and 333.3 ps at SS; 60.7 ps and 224.5 ps at FF | run 31, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | all 14 groups within 20 ps at SS, the widest `hash_way0` at +11.8 ps | run 31, `check-clocks` |
| clock slew | sign-off's limits | worst 32.5 ps against 60 | run 31, sign-off `clocks` |
| signal slew | Liberty's 320 ps | worst 298.3 ps at SS | run 31, sign-off `electrical` |
| hold buffers | under 10% of cell area | 5.42% | run 31, `check-hold-buffers` |
| idle power | at most 15% of full load (5 Gb/s with the same AHB polling) | **missed**: 21.0% at SS (2.938 mW against 14.006 mW) | run 31, `check-idle-power` |
| static IR drop | 3% per rail | 2.36%, on the workload's 84.2 mW at TT | run 31, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | run 31 |
| scan | eight chains, every flop | eight chains of 1,367 and 1,368 flops; flush passes | run 31, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes | `make x-check` on the RTL of bb32c1d |
| testbench coverage | 90% of lines and branches | 97.78% of lines, 96.98% of branches | sign-off `coverage`, run 31 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, run 31 |

## Open

- Idle power is 21.0% of the full load at 5 Gb/s, over the 15% limit (run 31). Leakage (1.11
  mW) and the clock of the ungated hostif and ingress read-side registers with their share of the
  `clk_core` trunk (about 1.3 mW on run 26's breakdown) make most of the idle figure. Clock
  gates for those registers would meet it by estimate, and need an RTL and clock-tree change and
  a new layout (`signoff/pending`, `targets:idle_power`).
- The `clk_core` skew among the unscheduled flops is 72.1 ps at SS against 80 ps (run 31; 55.9
  ps in run 28), with 333.3 ps of insertion against 350 ps. A probe with the flow's parasitics
  finds the latest flops to be host registers (`resp_rdata`) on the leaves
  `clknet_leaf_31_core_clk_regs`, from which the clock-sink step took `tick_count_q[15]`, and
  `clknet_leaf_32_core_clk_regs`, whose buffer input the clock check prints with 165.2 ps of
  slew at SS. The cause of the rise is not traced.
- The clock-sink step (`flow/clock_sinks.tcl`) moves a flop by distance alone; the arrival at
  its new leaf is judged only by the later stages' timing and by sign-off's `clocks`. The
  fanout split (`flow/grt_slew.tcl`) rests on runs 27 and 30, where nets of 58 to 104 loads
  routed 28 to 62% slower than the global route's estimate; nets of 64 loads or fewer keep only
  the 30% margin, and the slew of run 31 has 21.7 ps to spare (298.3 ps at `_107352_/A2`).
- Run 31 was not rebuilt from a clean checkout: its stages up to placement are run 29's (run
  from an empty folder) and its clock tree is run 30's, each copied into its folder with the
  same inputs. A clean `make` runs them again, and that their databases repeat byte for byte is
  not shown.
- The re-stream branch of crypto that computes the first counter block again (`rekey`,
  `rtl/crypto.sv` line 228) is reached only by the crypto unit testbench's restream sweep; the
  bench's runs do not reach it, and sign-off's `coverage` lists the line as uncovered. The rate
  of a frame streamed again by its end, which needs idle cycles inside the frame, is not
  measured.
- `switch_pauses` does not pin the phase between `clk_sw` and `clk_core`: on the RTL before
  commit d7c6806 which of its frames fail depends on that phase (40 of 1,305 at the bench's
  phase), and on the mended RTL it passes at the phase that it runs.
- The bench's own `commit_latency_cycles` (13) is measured at the ports on six paced frames, from
  the last beat to the commit event. The commit bound itself is read from `message_control`'s
  registers, so only RTL builds report it (`make bench`); sign-off's runs check it by the
  assertion.
- `reset_sw_after_tag` places its resets by the RTL's present timing from a frame's last beat to
  the read of its tag word, at the five `clk_sw` phases that it names; a change of that timing
  needs the case's delays checked again.
- Mutant 14 of sign-off's `mutants` (`!rd_rewind` stuck at 1) survives and is equivalent by the
  RTL (design review V3); sign-off no longer sets it aside. A mutant that keeps the GHASH packer's
  contents over a length retry is killed only by the crypto unit testbench, not by a bench run.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` installs the Debian package `rumur` for the Murphi models.
Only `SIGNOFF PASS` from `signoff run signoff/lassen_psr.toml` signs a database off.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, the cases' regeneration check, the layout throughput check at both GHASH digit widths with its fault case, the functional sign-off (lock, design, bench, coverage, mutants) and the flow through global placement in `build/ci` with its checks |
| `make` or `make signoff` | the flow to GDS, its sign-off, the project's checks and the equivalence stand-in (hours; run without `-j`) |
| `make bench` | every testbench run under Verilator on the RTL, with the commit bound of every message |
| `make x-check` | the four-state check |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power against 5 Gb/s with AHB polling, scan flush (`make -f scripts/checks.mk check-faults` runs their fault cases) |
| `make throughput-layouts` | every frame layout of `tests/cases/throughput_layouts.txt` streamed back to back on the RTL with GHASH_DIGIT_BITS 32 and 64, each judged against 5 Gb/s (`make throughput-layouts-fault` shows it failing on damaged frames, on a limit above the measured rate and on a binary of the other digit width) |
| `make equiv-cones` | while `signoff/pending` holds a tool row for `equiv`, our own proof of the registers that sign-off leaves undecided: every line of sign-off's list must be an undecided bit of the register that the row names, and each such bit's next state is proved equal in both netlists as a polynomial over GF(2) of the register outputs and inputs. It proves nothing about other registers. Without such a row it does nothing, since sign-off's verdict stands alone |
| `make views` | the hand-off views, each read back |
| `make model`, `make vectors` | the Murphi models (outside CI) and the regeneration of `tests/cases/` |

The repository holds `doc/` (the interface specification, the plan, the design review, the
integration notes), `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`, `eco/` (the
ECO of releases 1.2 and 1.2.1, not built), `scripts/`, `signoff/` and `runs/` (the run table
and a record of each run that decided something). CI timing is in the plan's section
"Continuous integration".
