Closure pass on the misses of run 05
====================================

The whole flow from synthesis to GDS in ``build/run07``, with every fix for run 05's sign-off
misses that could be justified from its reports (design review, rows L1 to L8). The RTL is
that of commit 5df69c7, which differs from the freeze (d216790) by four changes, each with a
failing test or a report as its reason: the header parser's VLAN flag (L1), the tag compare's
start and the error queue's count of held errors (V1, V2) and the GHASH operand select (L3).
Synthesis, floorplan and placement ran with the flow of commit 35fd355, the tree with b335fb9,
global and detailed routing with b0094f6, and the ECO, final stage and GDS with 9bc5f17, all on
11 or 12 threads.

.. image:: 07-closure-pass.png
   :width: 480

Changes against run 05
----------------------

* Synthesis keeps the RTL's state encodings (``-nofsm``). Run 07's synthesized netlist passed
  sign-off's ``rtl`` comparison before placement (7 of 7 items, 1134 s), against 166 registers
  and two outputs that differed in run 05.
* The flow constraints time ``scan_clk`` beside the functional clocks through the root muxes,
  with ``test_mode`` and ``scan_en`` free, so repair after the tree also fixed shift hold. A
  trial on run 05's tree showed the crossing first stages at -239 ps and the output ports at
  -146 ps against ``scan_clk`` before any repair.
* ``flow/test_nets.tcl`` buffers ``scan_clk`` and ``test_mode`` after the tree, and moves each
  select inverter beside its mux. On run 05's tree the trial left no slew or capacitance
  violator.
* The chains visit the trees as ``hclk``, ``clk_core``, ``clk_sw``.
* The upper power grid feeds M8 from M5 through via stacks, half a pitch away from M6.
* Each SRAM clock pin gets a branch of its own from its gated tree.
* The ECO stage is in the chain to the GDS and ends with the threshold-voltage recovery.

Two attempts failed on the way and were restarted:

* Global placement stopped on ``test_mode`` once it was free in the constraints, because the
  root muxes' selects are kept from repair::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_bus_clock_mux.u_mux/B2' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode

  The kept loads now hang on a buffer of their own after the first global placement, as
  ``scan_en``'s already did (commit 35fd355).
* Global routing's metrics report stood 22 minutes in ``report_checks`` without an end, which
  the tool does where an input (here ``test_mode``) selects a clock ahead of a port's reference
  pin. The flow's metrics reports are now off (commit b0094f6); timing is read from the ECO's
  report and from sign-off.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - three state flops for the AHB slave where run 05 had six; 19,298 um2 of cells in
       Yosys's count against 19,253; die 228.97 x 164.63 um (37,695 um2)
   * - placement
     - setup WNS +76 ps at SS with ideal clocks; eight chains of 1,363 and 1,364 flops
   * - clock tree and repair
     - 13 SRAM branches (3 delay cells); 9,191 hold buffers (+3.3% area), the shift paths'
       first stages and ports included, hold at the +20 ps margin everywhere
   * - global route and repair
     - no overflow (M2 41.8%, M3 34.2%, M4 25.4%), 754,255 um of wire; 204 more hold buffers;
       setup met (+0.2 ps after three buffers)
   * - detailed route
     - 0 violations after 8 iterations (30,766 after the first pass, then 4,177, 2,792, 74, 4,
       3, 3, 0), 1 h 35 min on 11 threads, 33 GB at its peak
   * - final and GDS
     - from the routed database with the flow's ``do-finish`` and ``do-gds``, as in run 05;
       21,247 um2 with macros, 59% of the core

Clock tree and skew schedule
----------------------------

``make check-targets`` on this run's final database and SPEF::

    PASS SS clk_core insertion delay 343.9 ps, limit 350 ps
    PASS SS clk_core skew among unscheduled flops 76.1 ps, limit 80 ps
    PASS SS group key_window       1 pins, planned  -80.0 ps, realized  -61.3 ps (range +-120 ps), difference   18.7 ps (tolerance 20 ps)
    PASS SS group image0           1 pins, planned  -80.0 ps, realized  -80.2 ps (range +-120 ps), difference   -0.2 ps (tolerance 20 ps)
    PASS SS group fifo_lo          1 pins, planned    0.0 ps, realized  -20.0 ps (range +-120 ps), difference  -20.0 ps (tolerance 20 ps)
    FAIL SS group fifo_hi          1 pins, planned    0.0 ps, realized  -31.5 ps (range +-120 ps), difference  -31.5 ps (tolerance 20 ps)

Thirteen of fourteen groups are within 20 ps of plan at SS, against seven in run 05. The tree
of this run was tuned against placement arrival only (commit b335fb9). The FIFO read clocks
ended 20 and 31.5 ps early with the router's wires, where the placement estimate had them 4.6
ps and 25.7 ps late, so the estimate was 25 to 57 ps off on those two branches. The tuning
against a global route of the clock nets (commit d20b182), built after this run's tree, is the
next step for them.

Sign-off
--------

``signoff run signoff/lassen_psr.toml -D flow=build/run07 -j 9 --record`` on this run's GDS,
database and netlists took 34 minutes (the comparison with the RTL, 2,044 s, was the longest)
and ended::

    SIGNOFF FAIL lassen_psr (not signed off): 23 passed; failed: rtl, crossings, drc, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``drc`` failed only because their pending rows had nothing left to cover::

    FAIL  rtl          7 of 9 items passed, 2044 s
            fail pending/outputs: nothing fails under the pending row lassen_psr:rtl:outputs: remove the row
    FAIL  drc          3 of 4 items passed, 1672 s
            fail pending/rule/M7.W.2: nothing fails under the pending row lassen_psr:drc:rule/M7.W.2: remove the row

and so did the shift-mode hold rows and the ``scan_clk`` port buffer row. Those rows are gone.
The figures went to ``runs/signoff.csv``, which ``--record`` rewrites: 86,220 cells after
synthesis, a die of 37,695 um2 (the outline goal allows 38,000), 12,303 um2 of cells, 596,946
um of wire, 82.2 mW on the workload (59.5 mW of it in the SRAMs, from their typical-only
views, so an estimate) and 2.36% of static drop (16.5 mV) with the new upper grid, against
1.59% in run 05 with M8 joined to M6 along its length. Hold is met in both modes at every
corner (worst +14.1 ps at FF). The misses:

* ``slack``, setup in func at SS: 14 endpoints of the AES round loop, worst -51.9 ps
  (``u_crypto.u_aes.result[33]`` to ``result[35]``), -300.8 ps in all. Global routing's
  estimate had setup met after three buffers, so the router's wires cost about 50 ps here.
  TT and FF have +198 and +281 ps.
* ``electrical``: 41 data pins over the 320 ps slew limit at SS, worst 384 ps at
  ``place11161/A`` behind ``u_parser.u_header.token[2]``, and a net of ``_1466xx_`` gates at
  321 to 331 ps. ``test_mode`` and ``scan_clk`` no longer appear.
* ``crossings``::

      fail synchroniser/u_hostif.u_ahb_slave.req_toggle: u_ingress.u_write.write_gray[2] reaches scan_out[7], which is no flip-flop

  With the trees in the order ``hclk``, ``clk_core``, ``clk_sw``, the last chain ends on a
  ``clk_sw`` flop, and ``scan_out`` is timed against ``clk_core`` in the functional mode. The
  stitching now puts the 29 ``clk_sw`` flops ahead of the last 64 ``clk_core`` flops (commit
  8c3ecd3; three lockup latches). On this run's floorplan it gives eight chains that all end on
  ``clk_core`` flops; it takes effect from the next placement.

The project's own checks on this database (``make check-targets``): SLVT 13.4%, hold cells
5.57% of cell area, ``clk_core`` insertion up to 343.9 ps and skew 76.1 ps at SS, scan flush of
all eight chains passes, 13 of 14 scheduled groups within tolerance (``fifo_hi`` fails), and
idle power 15.7% of full load (3.728 mW against 23.796 mW), which fails. The four-state check
(``make x-check``) passes on the RTL.

The ECO on this database
------------------------

Run beside the sign-off in ``build/run07eco`` on 4 threads, the ECO read the routed database,
extracted it, and measured the same setup figures as sign-off::

    eco: timing before the repair, extracted parasitics, both corners
    worst slack max -51.94
    tns max -300.80

``repair_design`` found 4 slew violations (inserting 5 buffers), fewer than sign-off's 41,
and ``repair_timing`` met setup in 13 resizes (11 of them to a faster flavor)::

    final |       0 |      13 |        0 |      0 |     1 |    +0.0% |    0.032 | ...

Its detailed route of the 51 nets that changed had just begun its first pass (pin access and
track assignment done) when it was stopped, to leave the machine to a CI check before the end
of the session. So the threshold-voltage recovery, the final stage and the sign-off of an ECO
database have not run.
Two earlier attempts failed on the way and were fixed: reading the flow constraints again over
the routed database's own aborted OpenSTA::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

and on run 05's database the incremental global route stopped on one overflow on M2
(GRT-0116), which ``-allow_congestion`` now leaves to the detailed router. On run 05's database
the detailed route of 915 changed nets worked through the whole block in its first pass (20%
after 16 minutes on 3 threads, at 30 GB) before it was stopped, so the ECO needs the machine to
itself, as detailed routing does.

Not checked
-----------

* The ECO's detailed route, its threshold-voltage recovery on a flow database, and a sign-off
  of its result.
* The slew gap between ``repair_design`` (4 violations) and sign-off (41) on the same
  parasitics; sign-off's derates on slew are the likely cause and have not been confirmed.
* The new chain order was stitched on the floorplan database only, not placed or routed.
* Control mutant 98 survives again (design review, V3).
