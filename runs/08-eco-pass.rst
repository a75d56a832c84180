ECO pass on run 07's misses
===========================

The whole flow from synthesis to GDS in ``build/run08`` with ``make FLOW_BUILD=build/run08
NUM_CORES=11 flow-final`` from a clean checkout, followed by the sign-off and the project's own
checks side by side (the two commands that ``make signoff`` runs one after the other). The RTL is
that of commit 5df69c7, as in run 07. Synthesis, floorplan and placement ran with the flow of
commit b0c31b7, the tree, global and detailed routing with 44c1a50 (the same inputs for those
stages), and the ECO, final stage, sign-off and checks with 1c3e864.

.. image:: 08-eco-pass.png
   :width: 480

What changed against run 07
---------------------------

* The chains end on a ``clk_core`` flop: the 29 ``clk_sw`` flops go in ahead of the last 64
  ``clk_core`` flops of chain 7 (commit 8c3ecd3).
* The SRAM clock branches are tuned against a global route of the clock nets (commit d20b182).
* The ECO is in the chain to the GDS, and its repairs are judged with the extracted wires
  (``flow/eco_sizing.tcl``, plan section "Repair after routing"). The resizer had reported
  setup met on run 07's database because it estimates the wires of every net that it touches,
  and found 4 slew misses where the extracted wires have 41. The flow's extraction gives
  exactly sign-off's figures on run 07 (41 pins, -51.94 ps, TNS -300.8 ps).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 11 min 36 s
   * - placement
     - global placement 7 min 8 s; eight chains, three lockup latches, every chain ending on a
       ``clk_core`` flop
   * - clock tree and repair
     - 22 min; 13 SRAM branches with 4 delay cells; 1,210 hold buffers
   * - global route and repair
     - 18 min; no overflow (M2 41.7%, M3 34.1%, M4 25.5%), 751,046 um of wire; 350 more hold
       buffers. Setup repair stopped at -449.6 ps on ``u_crypto.u_aes.result[23]/SI``, a scan
       path from a ``clk_sw`` flop under the crossing's maximum delay, which the flow's
       constraints time with ``scan_en`` free and the functional mode never times.
   * - detailed route
     - 0 violations after 8 iterations (20,652 after the first pass, then 3,404, 2,399, 67, 10,
       9, 9, 0), 1 h 31 min on 11 threads, 32.7 GB at its peak
   * - ECO
     - slew and setup by flavor, threshold-voltage recovery, no wire changed (below)
   * - final and GDS
     - from the ECO's database through ``do-6_report`` and ``do-gds``

The ECO
-------

Four attempts were made; the first three taught the stage's present form.

1. With new wires allowed, the stage set the SRAM branches again, repaired slew by stronger
   drivers and setup by flavor, and stripped 20 nets for the router. It was stopped in pin
   access to add the move of a late branch's head (the ``fifo_hi`` read clock was 37.8 ps
   late from ``clknet_1_1_0_core_clk_regs`` with no delay cell to remove).
2. The same with the move (predicted +8.7 ps for ``fifo_hi``) and 29 nets stripped. The
   detailed router routed every net of the block again on top of the old wires::

       Completing 80% with 2680397 violations.
       elapsed time = 00:16:54, memory = 38056.34 (MB).

   It was stopped. Changes that need new wires now run only with ``ECO_REROUTE=1``.
3. Flavor changes only. Sign-off then found 13 M2 shapes of the database missing from the GDS
   (``lvs`` and ``drc``, ``gds/wires``), 11 pins over the slew limit (worst 340 ps) and setup,
   crossings and the rest clean. The final DEF had 238,384 route segments against 1.94 million
   in run 07: OpenRCX reorders the wires of the database that it extracts, and the ECO had
   written its database after extracting it in memory, which dropped the router's patches at
   13 flops. The slew misses came from the threshold-voltage recovery, which slows drivers and
   judges setup only.
4. Extraction in a child session on the database file (``flow/eco_extract.tcl``), and the slew
   and setup repairs once more after the recovery. This is the database below. Its log::

       eco: slew round 1, 20 pins over the limit, 5 drivers changed
       eco: setup round 1, 6 endpoints under 0.0 ps, 15 cells to SLVT, worst setup slack -1.2 ps
       eco: setup round 2, 1 endpoints under 0.0 ps, 3 cells to SLVT, worst setup slack 9.7 ps
       vt: 11207 cells swapped, each listed in .../vt_recovery.rpt with its slack after
       vt: standard-cell leakage at slow 1.160 mW before, 0.777 mW after
       eco: slew round 1, 11 pins over the limit, 6 drivers changed
       eco: 0 pins over the slew limit after the slew repair

   The recovery moved 4,455 cells from LVT to RVT, 5,818 from SLVT to RVT and 934 from SLVT to
   LVT. Hold stayed at +11.7 ps with the flow's constraints.

Sign-off
--------

``signoff run signoff/lassen_psr.toml -D flow=build/run08 -j 9 --out build/run08/signoff
--record`` on the final database ended::

    SIGNOFF FAIL lassen_psr (not signed off): 24 passed; failed: crossings, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that failed on run 07 now pass except for their pending rows, which had nothing left
to cover and are removed: ``slack`` (setup in func at SS), ``electrical`` (slew) and
``crossings`` (the chain that ended on a ``clk_sw`` flop)::

    FAIL  slack        36 of 37 items passed, 466 s
            fail pending/setup/func/*: nothing fails under the pending row lassen_psr:slack:setup/func/*: remove the row

``lvs`` and ``drc`` pass, with the GDS holding every wire of the database. ``clocks`` fails at
TT only::

    FAIL  clocks       14 of 16 items passed, 1160 s
            fail slew/func/TT: 63.955 ps (at most 60), scan_lockup_2/CLK; 2 of 10912 pins over

``scan_lockup_2`` is the lockup latch that chain 7 gained with the new order. It was placed at
(80.5, 140.7) um, 49 um from its ``clk_sw`` leaf buffer at (31.5, 122.9) um, which is already
``BUFx12f`` in SLVT, so no flavor change reaches it. Placing the latch beside its launching flop
before the tree is the fix for the next placement; the item is pending.

With the pending list updated, ``signoff run signoff/lassen_psr.toml -D flow=build/run08 --only
crossings,slack,electrical,clocks --out build/run08/signoff_pending -j 8`` on the same database
gave::

    PASS  crossings    6 of 6 items passed, 86 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  slack        36 of 36 items passed, 261 s
    OPEN  clocks       14 of 16 items passed, 720 s

Own checks
----------

``make -f scripts/checks.mk check-targets`` on the final database and the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - run 07
     - run 08
   * - SLVT share of cells
     - 13.4%
     - 6.2%
   * - hold cells, share of cell area
     - 5.57%
     - 5.44% (9,154 cells, 667.4 um2)
   * - ``clk_core`` insertion and skew at SS
     - 343.9 ps, 76.1 ps
     - 319.4 ps, 54.5 ps
   * - scheduled groups within 20 ps at SS
     - 13 of 14 (``fifo_hi`` -31.5 ps)
     - 13 of 14 (``fifo_hi`` +37.8 ps)
   * - idle power against full load at SS
     - 15.7% (3.728 against 23.796 mW)
     - 13.4% (3.057 against 22.779 mW)
   * - scan flush of eight chains
     - passes
     - passes (1,363 and 1,364 flops a chain, 0 wrong bits)

The ``fifo_hi`` read clock swung from 31.5 ps early in run 07 to 37.8 ps late: its branch left
a deeper tap after the tuning against global-route parasitics, and the extracted wires put it
later still. The ECO's branch tuning with new wires is the fix, and it waits for a detailed
route that does not reroute the whole block.

Figures
-------

Setup is met in both modes at every corner, worst +9.75 ps at SS in func
(``u_crypto.u_aes.result[76]`` to ``result[52]``), and hold at every corner, worst +12.2 ps at
FF. The workload draws 81.8 mW at TT (the SRAMs' share from their typical-only views), and the
static drop is 2.36% on VSS (16.5 mV) and 2.31% on VDD (16.1 mV), worst at ``fifo_lo``. The
die is 37,695 um2 for the goal of 38,000, with 12,275 um2 of cells and 594,793 um of wire.
Coverage is 97.2% of lines and 96.5% of branches, and the mutant scores are 27 of 30 and 16 of
20 in control. The figures are in ``runs/signoff.csv``, which ``--record`` rewrote. The views
(``make views`` on this run's final database) were written and read back without a failure.

Not checked
-----------

* The ECO's mode with new wires (``ECO_REROUTE=1``) has no routed result, and the branch move
  that it would make for ``fifo_hi`` was only predicted (+8.7 ps).
* ``make signoff`` as one command: the sign-off and the own checks ran side by side by hand
  with the same commands, and the own checks used the flow's SPEF instead of sign-off's
  parasitics (the two extractions agreed on run 07).
