# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs. Release 1.2 is to add the error event mask (EVENT_MASK), made as an
ECO on release 1.1's routed database.

<img src="runs/12-slew-margin.png" width="360" alt="Run 12, the layout of release 1.1">

## Releases

| release | commit | tag | database | status |
|---|---|---|---|---|
| 1.0 | 4d3b588 | `release-1.0` | run 09 (runs/09-make-signoff) | signed off; its commit bound fails with 256-bit keys |
| 1.1 | 1f6d532 | `release-1.1` | run 12 (runs/12-slew-margin), rebuilt byte for byte as run 13 | signed off |
| 1.2 | not tagged | | run 14 (runs/14-event-mask-eco), the ECO on run 12's database | not signed off: 348 routing violations left |

Release 1.1 is signed off: `make FLOW_BUILD=build/run12 NUM_CORES=12 signoff` ended in
`SIGNOFF PASS lassen_psr: 28 passed` with every project check passing, and the release run of
the sign-off on commit 1f6d532 in `SIGNOFF PASS lassen_psr: 29 passed`. Run 13 rebuilt it from a
clean checkout, byte for byte, and the same configuration on run 12's database still ended in
`SIGNOFF PASS lassen_psr: 29 passed` at commit e814e98, after the interface document gained
EVENT_MASK. Release 1.2's function passes its tests on RTL: the patched
copy passes all 18 bench cases, the unit tests and the four-state check, and its sign-off of
lock, design, bench, coverage and mutants passes with 97.58% of lines, 96.75% of branches and
27 of 30 mutants (16 of 20 in control). Its database is not: run 14 spliced the change into
run 12's database as planned, but the detailed router left 348 violations where the new wires
meet old ones, and sign-off's Yosys could not read run 14's netlist (a new cell and its net
shared a name). Both are fixed in the script since, and a trial routed the violations away, but
the ECO has not run again. Release 1.2 is not tagged.

## Targets

The newest signed-off release is 1.1, so the figures are those of run 12 (RTL of commit 027c97e;
flow, ECO and sign-off of commit fbdae0c), except where a row names run 14 or the patched copy
of release 1.2. Timing, power and IR come from sign-off, clock, SLVT, hold-cell and
idle-power figures from the project's checks on sign-off's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +10.6 ps at SS in func (`u_events.skid_data_q[31]` to `u_events.u_error_queue.entry_q[96]`) | run 12 |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | run 12 |
| AES rate | at most 11 (128-bit) and 15 (256-bit) core cycles per block | 11.00 and 15.00 | bench `workload`, sign-off `bench` on the patched copy |
| smallest AES-256 frame | at least 5 Gb/s | 5.22 Gb/s | sign-off `bench` on the patched copy |
| image commit | 14 cycles after the tag leaves the FIFO | met by every frame of every bench run; 13 cycles from `tlast` in `workload` | `make bench` on commit 027c97e, `make eco-bench` |
| error mask | EVENT_MASK as specified in the interface document | all 18 bench cases, the hostif and events unit testbenches and 28 model tests pass; planted faults in the mask each fail a case | `make eco-bench`, `make eco-unit` |
| size | about 50,000 cells (estimate) | 85,206 after synthesis of the patched RTL (86,292 in release 1.1), 100,000 allowed; 93,350 standard cells in run 12's final netlist, 173 added by run 14 | sign-off `size` on run 14, run 12 |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 229.24 x 164.82 um, 37,782 um2, unchanged by the ECO | run 12 |
| SLVT share | at most 28% of cells | 5.0% | run 12, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +7.6 ps at FF (shift) | run 12 |
| core skew, insertion | 80 ps, 350 ps | 59.5 ps and 322.6 ps at SS; 47.7 ps and 212.3 ps at FF | run 12, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | all 14 groups within 20 ps at SS, the widest `hash_way0` at -14.0 ps | run 12, `check-clocks` |
| clock slew | sign-off's limits | worst 42.4 ps at TT against 60 | run 12, sign-off `clocks` |
| hold buffers | under 10% of cell area | 9,154 cells, 5.42% | run 12, `check-hold-buffers` |
| idle power | at most 15% of full load | 12.9% at SS (2.929 mW against 22.707 mW) | run 12, `check-idle-power` |
| static IR drop | 3% per rail | 2.35% on VSS and 2.30% on VDD, on the workload's 81.8 mW at TT | run 12, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass in release 1.1; run 14 has 348 routing violations | run 12, run 14 |
| scan | eight chains, every flop | eight chains of 1,363 and 1,364 flops; flush passes | run 12, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes on release 1.1's and on the patched RTL | `make x-check`, `make eco-x-check` |
| testbench coverage | 90% of lines and branches | 97.58% of lines, 96.75% of branches | sign-off `coverage` on the patched copy |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants` on the patched copy |

Release 1.1's record gave its worst setup path as the parser's `state[1]` to `win_data[45]`.
That path has +11.0 ps. Sign-off's worst endpoint is the error queue's `entry_q[96]` at
+10.6 ps, which the ECO's plan reads (design review E5).

## Open

- Release 1.2's database. Run 14 (commit a3604db) spliced the change into run 12's database:
  173 cells added, 44 of release 1.1's cells moved to SLVT in place, 245 nets routed again and
  every other wire kept. The detailed router ended with 348 violations (shorts and spacing on M2
  and M3 where new wires meet old ones) that 60 further passes did not reduce. A trial on run
  14's database that stripped the 239 signal nets named in them routed to 0 violations, and the
  script does the same from commit d914e98 (design review M5 and E2). The ECO has to run again.
- The router stops on pins without an access point (`DRT-1231`) on nets that the change does not
  touch, twice in run 14 (`u_crypto.text_length_q[0]/SE`, `u_seqcheck.u_sweep_timer.tick_count_q[15]/SE`).
  Stripping the named net gets past each, at about half an hour a time, and the script now
  strips both up front.
- Run 14's netlist could not be read by sign-off's Yosys, because each new cell shared its name
  with its output net. Commit c181d4c renames the nets; the ECO must run again.
- `signoff/pending` is empty, and no check of the command is in doubt.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` installs the Debian package `rumur` for the Murphi models.
Only `SIGNOFF PASS` from `signoff run` on a configuration in `signoff/` signs a database off:
`signoff/lassen_psr.toml` for release 1.1's database and `signoff/lassen_psr_eco1.toml` for the
ECO's.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's tests, the cases' regeneration check, the functional sign-off of both configurations (release 1.1's with coverage and mutants, the ECO's lock, design and bench on the patched copy) and the flow through global placement in `build/ci` with its checks |
| `make` or `make signoff` | release 1.1's flow to GDS, its sign-off and the project's checks, then the ECO on that database, its sign-off and the project's checks on it (hours; run without `-j`) |
| `make bench`, `make eco-bench` | every testbench run under Verilator, on release 1.1's sources and on the patched copy |
| `make eco-src`, `make eco-unit`, `make eco-x-check` | the patched copy of the sources in `build/eco1/src`, its unit tests and its four-state check |
| `make eco-flow` | the ECO (`eco/event_mask.tcl`) on release 1.1's final database, then the final stage and GDS in `build/eco1/flow` (`ECO_START=...` names a finished database) |
| `make eco-signoff` | the ECO configuration's sign-off and the project's checks on the ECO database |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power, scan flush |
| `make views`, `make eco-views` | the hand-off views of either database, each read back |
| `make model`, `make vectors` | the Murphi models (outside CI) and the regeneration of `tests/cases/` |

The repository holds `doc/` (the interface specification, the plan, the design review, the
integration notes), `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`, `eco/` (the
change of release 1.2), `scripts/`, `signoff/` and `runs/` (the run table and a record of each
run that decided something). CI timing is in the plan's section "Continuous integration".
