CI time of the test command
===========================

CI aims at 20 minutes, and ``make test`` took 39 to 45 minutes on a clean checkout (the last
landing's run took 2675 s). We timed every step of it on commit 4b97eb6 (the RTL of run 05) in
a fresh clone, then changed the test command and timed the new path on the same commit. Both
measurements used 2 threads (``NUM_CORES=2``, ``signoff -j 2``) and ran one step at a time on
the shared machine, whose load average stood between 11 and 14 from other jobs throughout. The
times below are therefore longer than CI's, and the same step varied by up to 17% between the
two measurements (the global placer took 525 s in the first and 449 s in the second).

Where the time went
-------------------

The functional sign-off and the flow ran side by side, so the flow decided the total. It ran
synthesis, floorplan and all five placement steps, and then its six checks one after the other.
Three things stood out in the flow's own logs:

* Synthesis is one Yosys process on one core, most of it in ABC and in ``opt_expr``::

      Time spent: 38% 1x abc (318 sec), 26% 90x opt_expr (216 sec), ...

* Every stage ends with the flow's metrics report (worst paths and slack, and in some stages
  slew, capacitance and fanout). It took about 75 s of the floorplan's 125 s, about 170 s of
  global placement's 744 s, and most of resizing (312 s, of which ``repair_design`` took 51 s)
  and of detailed placement (324 s).
* Resizing and detailed placement with its improvement passes serve the clock tree and the
  later stages. The checks that CI runs on the placed design need legal cells and the supplies
  of the placer's buffers connected, and nothing more. On the global placement database itself
  the layout gate fails, and the floorplan check finds cells in the halos of all 11 macros::

      FAIL: check_placement: DPL-0033
      FAIL: 8664 supply pins are not on a supply net
      FAIL halo u_match.hash_way1.u_macro: 0 rows and 132 cells within 1.0 um

The checks on the placed design took 10 minutes in series. The longest are the early sign-off
(344 s with 2 threads: six timing runs of about 40 s and two constraint audits of 95 to 115 s)
and the layout gate (144 s, most of it in ``check_placement`` and ``check_power_grid``).

Changes
-------

* CI builds its own database in ``build/ci`` (``scripts/ci.mk``). It runs synthesis, the
  floorplan and the three global placement steps as the full flow does, then only legalizes the
  cells with the flow's detailed placement step (``ENABLE_DPO=0``), which also runs the supply
  hook. Resizing and placement improvement are left out. Nothing of it reaches
  ``build/lassen_psr``, so the full flow builds the same databases as before.
* CI sets ``SKIP_REPORT_METRICS=1``, which turns off the reports and nothing else. Every stage
  database up to global placement has the same checksum as in the full flow::

      3_3_place_gp                     744           1553 e9291a0e7b28912a3ee1   (full flow)
      3_3_place_gp                     494           1553 e9291a0e7b28912a3ee1   (CI)

* The six checks on the placed design run side by side once placement is done, the gate's three
  modes as steps of their own.
* The cores are split explicitly. The flow keeps 8 threads and the functional sign-off gets all
  cores but two. Before, ``.ci/run`` set no ``NUM_CORES``, so the flow used the test script's
  default of 8 and the sign-off its own default of every core. The split changes little,
  because the mutants' parallel part runs while the flow is in synthesis on one core, and the
  functional sign-off should end before global placement starts (below).

Results
-------

.. list-table:: Flow branch, 2 threads, one step at a time
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - synthesis (Yosys)
     - 793
     - 707
   * - netlist into the database
     - 32
     - 29
   * - floorplan (four steps)
     - 217
     - 136
   * - first global placement, scan stitch, pins
     - 128
     - 128
   * - global placement
     - 744
     - 494
   * - resizing
     - 312
     - not run
   * - detailed placement
     - 324
     - 45 (legalization only)
   * - flow through placement, total
     - 2565
     - 1552
   * - gate: func, shift, layout
     - 39, 59, 144
     - 46, 59, 154
   * - floorplan check, damaged floorplan
     - 17, 16
     - 26, 27
   * - early sign-off
     - 344
     - 354
   * - checks
     - 619 (in series)
     - 354 (side by side)
   * - flow branch
     - 3184 (53 min)
     - 1906 (32 min)

Both databases pass every check with the same results: the gates pass in both modes and on
layout (11 macros, no placement violation, every shape of VDD and VSS connected), the floorplan
check passes 67 of 67 items, the damaged floorplan fails on 11, and the early sign-off passes
with the same figures (46,084 timed endpoints, 14 exceptions, 350 excepted endpoints). The CI
database has 82,180 placed cells against 82,186, the difference being the six buffers that
resizing adds.

The functional sign-off, which is unchanged apart from its cores, took 1374 s with 2 cores:
design 26 s, bench and coverage 581 s (sharing the cores with the mutants), mutants 1371 s. Most
of the mutants' time is one Yosys run that prepares the proofs, 452 s on one core, and the
mutants' simulations and proofs took another 764 s on the 2 cores. With 13 cores those should
take about 2 minutes, so the branch ends after about 10 minutes, around the time the flow's
synthesis ends.

Run 05 ran its stages with 8 threads. Its logs give 576 s for synthesis, 333 s for the global
placer and 86 s for the first floorplan step. Taking those, and the savings measured here, the
new flow branch comes to about 20 minutes through placement and 23 with its checks. Synthesis
(10 minutes on one core) and the global placer (5.5 minutes) are almost all of it.

Left out
--------

Global placement without its timing-driven mode (``GPL_TIMING_DRIVEN=0``) took 78 s in the
placer instead of 449 s, on the same floorplan and with the same 2 threads. The gates, the
floorplan check and the early sign-off passed on it with the same results and figures as above
(67 of 67 floorplan items, 56.9% utilization after placement against 56.3%). The damaged
floorplan was not tried on it. It would bring CI to about 18 minutes by run 05's stage times.
We did not take it, because CI would then judge a netlist that keeps synthesis's buffers and
misses the placer's repair, where it now judges the database that the full flow builds. The
other way to 20 minutes is to reuse the synthesized netlist of an earlier run with the same RTL,
tools and synthesis settings, which the flow's synthesis stamp already names. That needs a cache
on the CI machine outside the checkout, and was not tried.

What was not run
----------------

The new ``make test`` was not run end to end with CI's cores, since this measurement was held
to 2 threads, and its total above is the sum of the steps that run in series. It did run end to
end at commit 31d1e82, whose RTL and synthesis settings have changed since 4b97eb6, pinned to
two cores for both branches (``taskset``). All 10 steps passed in 3275 s: the flow through
placement took 2085 s and its checks 543 s side by side, and the functional sign-off, sharing
the two cores with the flow, ended last. The test script's handling of a failed step, of a step
that leaves no exit status and of a failed flow (whose checks then count as failed without
running) was tried on stand-in commands only.
