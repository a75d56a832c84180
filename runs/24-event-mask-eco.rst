The event mask ECO, wires kept through the global route
=======================================================

Run 24 is the ECO of change 1 at commit 3b98681 on run 12's database: ``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``, then ``make
eco-signoff`` with the same start and ``SIGNOFF_CORES=12``. It is run 17's route, in the ECO's
own session with no net held, with run 22's fix: every routed net that the ECO does not strip
has its wire set aside before ``global_route -end_incremental`` and put back after it, so that
the global route's end no longer destroys the wires of the nets at the cells swapped to SLVT
and back. (The first start of this script, in the previous session, was ended by the session's
stop during its detailed route.)

Sign-off ends in ``SIGNOFF OPEN lassen_psr_eco1 (not signed off): 28 passed; open: equiv``: every
check passes except ``equiv``, whose one open item is the listed tool row. ``nets_rerouted`` is
400 against the goal of 600, so its pending row is removed.

.. image:: 24-event-mask-eco-nets.png
   :width: 480

The same part of the die as runs 15, 16 and 22's pictures (x 112 to 184 um, y 52 to 129 um):
the new cells in red and, in blue, the wires of the 400 nets that differ from release 1.1's
(``flow/picture.py`` with ``PICTURE_NETS``, drawn from this run's final database). The
placement is the same as run 16's.

The ECO
-------

::

    eco: 170 cells added
    eco: mask flops aimed at (143.713, 73.532) um, the mean of 19 sinks of clknet_leaf_40_core_clk_regs
    eco: 287 fill cells give way
    eco: 0 hold buffers
    eco: setup round 1, 58 endpoints under 50.0 ps, 209 cells to SLVT
    eco: 0 swaps taken back for hold
    eco: 209 release 1.1 cells to SLVT in place
    eco: net12995 at u_crypto.text_length_q\[0\]$*/SE is stripped up front
    eco: net13042 at u_seqcheck.u_sweep_timer.tick_count_q\[15\]$*/SE is stripped up front
    eco: 242 nets to route
    eco: 93862 wires kept through the global route
    [INFO DRT-0199]   Number of violations = 1188.
    [INFO DRT-0199]   Number of violations = 308.
    [INFO DRT-0199]   Number of violations = 286.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:06:41, elapsed time = 00:35:11, memory = 33007.71 (MB), peak = 36104.25 (MB)
    eco: routed after 1 attempts, 242 nets routed again
    eco: 209 release 1.1 cells to SLVT after routing

The edits and the global route took about 6 minutes, the detailed route 35 minutes on 12
threads, and the final stage and GDS about 13 minutes. The router's first pass had 1,188
violations, against 2,224 in run 16, since it no longer had the 392 unwired nets to route.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.2's database)
     - run 24
   * - setup, func SS (worst endpoint)
     - +10.8 ps
     - +10.75 ps (``u_parser.u_frame_aligner.win_data[45]``, untouched)
   * - hold, worst (shift FF)
     - +7.1 ps
     - +7.1 ps (``u_ingress.u_read.buffer[2][19]`` SI)
   * - clock slew, worst (TT)
     - 44.9 ps
     - 42.7 ps (limit 60)
   * - cells added, removed, moved
     - 170, 0, 0
     - 170, 0, 0
   * - cells resized (to SLVT)
     - 209
     - 209
   * - nets rerouted (goal at most 600)
     - 717
     - 400
   * - equiv, registers undecided
     - 23
     - 23
   * - power on the workload, TT
     - 81.86 mW
     - 81.86 mW
   * - IR drop
     - 2.35%
     - 2.35% (16.5 mV)
   * - wire length
     - 600,390 um
     - 600,425 um

``lock``, ``placement``, ``size``, ``grid``, ``structure``, ``bench`` (18 of 18), ``design``,
``coverage`` (97.58% of lines, 96.75% of branches), ``parasitics``, ``electrical``, ``slack``
(36 of 36), ``corners``, ``crossings``, ``frozen`` (6 of 6), ``macros``, ``constrained``,
``exceptions``, ``clocks`` (16 of 16), ``sdc``, ``lvs``, ``power``, ``gatesim`` (24 of 24),
``ir``, ``routing`` (5 of 5, 0 router violations), ``drc`` (0 violations), ``mutants`` (27 of 30,
16 of 20 in control), ``rtl`` and ``goals`` (8 of 8) passed. ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` do not apply. The one open item::

    OPEN  equiv        5 of 6 items passed, 1703 s
            error registers: 23 of 10927 registers' next states are undecided: u_crypto.u_ghash.ghash_acc_q[110], u_crypto.u_ghash.ghash_acc_q[112], ... and 18 more [open: tool: ...]

Rerouted nets
-------------

A comparison of the nets' wires in sign-off's start and final DEF
(``build/eco1/signoff/frozen``, each net's segments sorted) finds 400 nets whose geometry
differs: 241 of the 242 that the script stripped (the other was routed again on its old path)
and 159 untouched nets whose wires the detailed router changed (202 in runs 16 and 17). The
script kept the wires of the 93,862 untouched routed nets through the global route's end (it
fails if one is left without a wire). Only 3 of the 159 connect to a cell whose master differs
between the two DEFs, where 274 of runs 16 and 17's nets were at the cells swapped to SLVT and
back. Where the 159 lie relative to the new wires was not measured; the picture shows most of
the changed wires around the new cells.

Equivalence
-----------

Sign-off's ``equiv`` left the same 23 GHASH accumulator bits undecided as in runs 16 and 22,
which ``signoff/pending`` lists against the command. ``make eco-equiv-cones``, part of ``make
eco-signoff``, took exactly those 23 registers from sign-off's points and proved them on this
database, then failed as it must on the copy with two D nets swapped::

    PASS equiv-cones: 23 of 23 registers proved
    FAIL equiv-cones u_crypto.u_ghash.ghash_acc_q[110]: differs when u_crypto.u_ghash.ghash_acc_q[110] = 1 and every other free input is 0
    FAIL equiv-cones u_crypto.u_ghash.ghash_acc_q[112]: differs when u_crypto.u_ghash.ghash_acc_q[110] = 1 and every other free input is 0
    FAIL equiv-cones: 21 of 23 registers proved
    PASS equiv_cones_fault: the bad netlist failed on u_crypto.u_ghash.ghash_acc_q[110]

Project checks
--------------

``make eco-signoff`` ran the project's checks on the ECO's results with sign-off's parasitics and
the patched design description, then ``make eco-x-check`` and ``make eco-equiv-cones``. Every one
passed:

.. list-table::
   :header-rows: 1

   * - check
     - run 24
   * - SLVT share
     - 5.3% of cells (limit 28%)
   * - hold cells
     - 9,154 cells, 667.4 um2, 5.41% of standard-cell area (limit under 10%)
   * - clocks, SS
     - clk_core insertion 323.5 ps (limit 350), skew among unscheduled flops 59.3 ps (limit 80),
       every scheduled group within 20 ps of its plan (widest ``hash_way0`` at -14.9 ps)
   * - clocks, FF
     - clk_core insertion 213.0 ps, skew 47.5 ps
   * - idle power, SS
     - 2.976 mW against 22.758 mW, 13.1% (limit 15%)
   * - scan flush
     - eight chains of 1,363 to 1,379 flops (chain 3 with the 15 mask flops), 0 wrong bits
   * - four-state check (patched RTL)
     - 0 unknown control outputs, 0 hung transfers

``make eco-views`` wrote the hand-off views from this database into ``build/eco1/views`` and read
each back. The release run of the sign-off was not run: it admits no open item, and ``equiv``
stays open on its tool row.

Rebuild
-------

The same command, run again at commit 1694ab4 with the same start and 12 threads into an empty
``build/eco1/flow`` (run 25), gave the same router lines and a final database, DEF, netlist and
list of routed nets byte for byte equal to run 24's. The SPEF differs only in its ``*DATE`` line.
The GDS has the same size with 1,482 bytes different; those bytes were not read further, so the
GDS is not shown to be equal. Sign-off was not run again on run 25's database.
