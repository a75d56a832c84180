# Lassen-PSR

Lassen-PSR is the OPC UA PubSub (UADP) subscriber receiver of a TSN edge-controller SoC. It takes
the frames that the switch forwards on a 64-bit AXI4-Stream port, authenticates and decrypts them
with AES-GCM (128- and 256-bit keys), rejects replayed DataSetMessages, and writes their contents
into a double-buffered 4 KB process image that the CPU reads over AHB-Lite, with commit, timeout
and error events on a 32-bit valid/ready port. It is one flat block in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with 11 SRAMs. Release 1.2 adds the error event mask (EVENT_MASK), made as an
ECO on release 1.1's routed database.

<img src="runs/16-event-mask-eco.png" width="360" alt="The ECO of release 1.2 on release 1.1's layout (run 16; run 24 has the same placement), new cells in red">

## Releases

| release | commit | tag | database | status |
|---|---|---|---|---|
| 1.0 | 4d3b588 | `release-1.0` | run 09 (runs/09-make-signoff) | signed off; its commit bound fails with 256-bit keys |
| 1.1 | 1f6d532 | `release-1.1` | run 12 (runs/12-slew-margin), rebuilt byte for byte as run 13 | signed off |
| 1.2 | the tag | `release-1.2` | run 16 (runs/16-event-mask-eco), the ECO on run 12's database; rebuilt with the same DEF as run 17 by the script of commit faca27e | not signed off: `nets_rerouted` 717 against its goal of 600, and `equiv` open on a tool row; replaced by 1.2.1 |
| 1.2.1 | the tag | `release-1.2.1` | run 24 (runs/24-event-mask-eco), the same change as an ECO on run 12's database, with the wires kept through the global route | `SIGNOFF OPEN`: every check passes but `equiv`, open on its tool row, where `make eco-equiv-cones` stands in; not `SIGNOFF PASS` |

Release 1.1 is signed off: its configuration on run 12's database ends in
`SIGNOFF PASS lassen_psr: 29 passed` (last run at commit e814e98), and every project check passes.

Release 1.2.1 carries the change of release 1.2 (EVENT_MASK) on a new ECO database, run 24. Its
sign-off ends in `SIGNOFF OPEN lassen_psr_eco1 (not signed off): 28 passed; open: equiv`.
Timing, clocks, the frozen layout and the ECO's goals (170 cells added, 0 removed, 0 moved, 400
nets rerouted against 600), DRC, LVS, IR, power, gate-level simulation, the RTL comparison, the
bench, coverage and mutants pass, and so does every project check. One item stands in
`signoff/pending`:

- `equiv:registers`, a fault of the command: sign-off's equivalence check leaves 23 bits of the
  GHASH accumulator undecided at its fixed proof limit, in logic that the change does not touch.
  Our own proof (`make eco-equiv-cones`) stands in and proves all 23. Only `SIGNOFF PASS` signs
  a database off, so release 1.2.1 is not signed off while this row stands.

Release 1.2 (run 16) counted 717 rerouted nets against the goal of 600: the global route's
incremental end had destroyed the wires of the nets at the cells that the ECO swaps to SLVT and
back (run 21), and the ECO script now keeps those wires through that step (runs/21 to runs/24).

## Targets

The figures are those of release 1.2.1's database, run 24 (sign-off and the project's checks on
sign-off's parasitics), except where a row names the patched copy of the RTL or release 1.1's
run 12.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS | met in func and shift at SS, TT and FF; worst +10.75 ps at SS in func (`u_parser.u_control.state[1]` to `u_parser.u_frame_aligner.win_data[45]`, a path the ECO does not touch) | run 24 |
| other clocks | clk_sw 3.2 ns, hclk 2.0 ns | met | run 24 |
| AES rate | at most 11 (128-bit) and 15 (256-bit) core cycles per block | 11.00 and 15.00 | sign-off `bench`, run 24 |
| smallest AES-256 frame | at least 5 Gb/s | 5.22 Gb/s | sign-off `bench`, run 24 |
| image commit | 14 cycles after the tag leaves the FIFO | 13 cycles | sign-off `bench`, run 24 |
| error mask | EVENT_MASK as specified in the interface document | all 18 bench cases pass on RTL, sign-off `gatesim` passes on the ECO's netlist (24 of 24 items), and the hostif and events unit testbenches and 28 model tests pass | run 24, `make eco-bench`, `make eco-unit` |
| size | about 50,000 cells (estimate) | 85,206 after synthesis of the patched RTL, 100,000 allowed; 93,520 standard cells placed, 170 of them added by the ECO | run 24 |
| outline | 1.4:1 at 54% starting utilization, die at most 38,000 um2 | 229.24 x 164.82 um, 37,782 um2, unchanged by the ECO | run 24 |
| SLVT share | at most 28% of cells | 5.3% | run 24, `check-vt` |
| hold | closed at SS and FF | met in both modes at every corner, worst +7.1 ps at FF (shift) | run 24 |
| core skew, insertion | 80 ps, 350 ps | 59.3 ps and 323.5 ps at SS; 47.5 ps and 213.0 ps at FF | run 24, `check-clocks` |
| scheduled offsets | within 120 ps, realized within 20 ps | all 14 groups within 20 ps at SS, the widest `hash_way0` at -14.9 ps | run 24, `check-clocks` |
| clock slew | sign-off's limits | worst 42.7 ps against 60 | run 24, sign-off `clocks` |
| hold buffers | under 10% of cell area | 5.41% | run 24, `check-hold-buffers` |
| idle power | at most 15% of full load | 13.1% at SS (2.976 mW against 22.758 mW) | run 24, `check-idle-power` |
| static IR drop | 3% per rail | 2.35%, on the workload's 81.9 mW at TT | run 24, sign-off `ir` |
| DRC, LVS | no class of error beyond a stock block's | pass | run 24 |
| scan | eight chains, every flop | eight chains of 1,363 to 1,379 flops (the mask flops on chain 3); flush passes | run 24, `check-scan-flush` |
| four-state check | no control output unknown after reset | passes on the patched RTL | `make eco-x-check` |
| testbench coverage | 90% of lines and branches | 97.58% of lines, 96.75% of branches | sign-off `coverage`, run 24 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 16 of 20; the survivors are explained in the design review (V3) | sign-off `mutants`, run 24 |
| ECO bounds | the ECO's own goals | 170 cells added, 0 removed, 0 moved; 400 nets rerouted against 600 | run 24, sign-off `frozen`, `goals` |

## Open

- Sign-off's `equiv` on the ECO cannot decide 23 of the GHASH accumulator's bits against the
  patched RTL's new synthesis (runs 15, 16, 22 and 24, the last two with sign-off 1.6d, the
  version on this machine); our own proof stands in (`signoff/pending`, row with `tool:`). While
  it stands, the ECO's sign-off ends in `SIGNOFF OPEN`, not `SIGNOFF PASS`.
- The release run of the sign-off (`--release`) has not been run on the ECO: it admits no open
  item.
- The `nets_rerouted` goal is met with 400 of 600 (run 24, rebuilt with the same database and
  DEF as run 25); 159 of them are untouched nets whose wires the detailed router changed
  (runs/24). Holding untouched wires made the router break spacing rules against them (runs 22
  and 23), so they are left free.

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
| `make eco-flow` | the ECO (`eco/event_mask.tcl`) on release 1.1's final database, then the final stage and GDS in `build/eco1/flow` (`ECO_START=...` names a finished database; release 1.2.1's database is run 24 of this script) |
| `make eco-signoff` | the ECO configuration's sign-off and the project's checks on the ECO database |
| `make eco-equiv-cones` | our own proof of the registers that sign-off's `equiv` leaves undecided on the ECO, and its fault case (part of `make eco-signoff`) |
| `make check-targets` | the project's own checks: SLVT share, hold-buffer area, clocks and offsets, idle power, scan flush |
| `make views`, `make eco-views` | the hand-off views of either database, each read back |
| `make model`, `make vectors` | the Murphi models (outside CI) and the regeneration of `tests/cases/` |

The repository holds `doc/` (the interface specification, the plan, the design review, the
integration notes), `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`, `eco/` (the
change of release 1.2), `scripts/`, `signoff/` and `runs/` (the run table and a record of each
run that decided something). CI timing is in the plan's section "Continuous integration".
