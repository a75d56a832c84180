The whole flow with EVENT_MASK and the receiver mends
=====================================================

Run 26 built the RTL of commit f84b51d, which holds the error event mask (until then an ECO on
release 1.1's database) and the mends of three receiver faults (design review V4 to V6), with
``make FLOW_BUILD=build/run26 NUM_CORES=12 SIGNOFF_CORES=12 flow-signoff``: synthesis to GDS,
the whole sign-off and the project's checks. The flow scripts, constraints and settings are
release 1.1's. Sign-off ended in ``SIGNOFF PASS``, and its database is release 1.3.

.. image:: 26-receiver-mends.png
   :width: 480

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - synthesis
     - 7 min 39 s, 86,019 cells
   * - floorplan and global placement
     - about 9 min
   * - clock tree and repair
     - 11 min 48 s
   * - global route and repair
     - 9 min 27 s, no overflow (M2 41.9% used)
   * - detailed route
     - 44 min 32 s, 32.6 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 11 min

The ECO stage's own timing with extracted parasitics gave ``clk_core`` +9.3 ps at
``resp_rdata[27]`` and hold +10.2 ps. Its worst figure over all groups, -493.9 ps at
``u_crypto.u_aes.result[86]/SI``, is a scan path from a ``clk_sw`` flop under a crossing's
maximum delay, which the flow's constraints time with ``scan_en`` free and neither sign-off mode
times (the plan's ECO section says why). The whole run took about 2 h (01:28 to 03:22 for the
flow and the sign-off).

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 554 s
    PASS  gatesim      24 of 24 items passed, 717 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  rtl          7 of 7 items passed, 1086 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv`` proved every register, the GHASH accumulator included, so no tool row is needed and
``make equiv-cones`` does nothing. ``gatesim`` ran the twelve runs with every chained case,
the three new ones among them, on the synthesized and the final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (ECO on run 12)
     - run 26
   * - setup, SS func
     - +10.75 ps
     - +9.3 ps
   * - hold, FF
     - +7.1 ps (shift)
     - +11.2 ps
   * - clock slew
     - 42.7 ps
     - 39.7 ps
   * - power (workload, TT)
     - 81.86 mW
     - 81.55 mW
   * - IR drop
     - 2.35%
     - 2.36%
   * - cells placed
     - 93,520
     - 93,256
   * - die
     - 37,782 um2
     - 37,697 um2
   * - coverage, lines and branches
     - 97.58%, 96.75%
     - 97.59%, 96.76%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20

The project's checks
--------------------

``make signoff`` ran ``check-targets`` after the sign-off. SLVT share 4.8% of cells, hold cells
5.58% of standard-cell area, ``clk_core`` insertion 317.0 ps at SS and 218.0 ps at FF with 54.2
and 53.4 ps of skew among the unscheduled flops, every scheduled group within 11.4 ps of plan at
SS, and the scan flush of all eight chains (1,365 and 1,366 flops, 0 wrong bits) passed.

The idle-power check of that run still had the old full-load window and was stopped. The
check with the full load at 5 Gb/s and the idle window's AHB polling then ran on its own and
failed::

    load: idle window 100 AHB transfers (5.00 a microsecond), 0 stream beats over 20.0 us
    load: full-load window 103 AHB transfers (5.15 a microsecond), 1547 stream beats, 12376 bytes, 4.950 Gb/s over 20.0 us
    idle: 2.949 mW of standard cells (11.428 mW in all, 8.479 mW in macros) over 20.0 us, 100.0% of pins annotated
    workload: 13.489 mW of standard cells (31.764 mW in all, 18.276 mW in macros) over 20.0 us, 100.0% of pins annotated
    idle power 2.949 mW, full load 13.489 mW at SS, ratio 21.9%, limit 15%
    FAIL check_idle_power: idle power is 21.9% of full load, over 15%

The breakdown of the idle figure (leakage 1.06 mW, the ``clk_core`` trunk 0.87 mW, clock pins of
the ungated hostif and ingress read-side registers 0.69 mW) is in the plan's section Idle power.
The miss stands in ``signoff/pending``.

``make x-check`` passed on this RTL, and ``make bench`` passed all 21 runs with the commit bound
at 11 cycles at worst. ``make throughput-layouts`` fails on this RTL with 21 of 59 layouts under
5 Gb/s (design review V7).

The equivalence stand-in has nothing to stand in for here. To see it work and fail, it ran on
run 26's netlists with a points list of two accumulator bits: both were proved, and its three
fault cases failed as they must (the netlist with two D nets swapped, a list with a ``differs``
line, a list with no undecided register).

Release run and views
---------------------

The release run of the same configuration on the same database (``signoff run
signoff/lassen_psr.toml -D flow=build/run26 --release``) ended in ``SIGNOFF PASS lassen_psr: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` passing on the
figures that the first run wrote to ``runs/signoff.csv``. The two project rows of
``signoff/pending`` have keys of the project's own, so sign-off does not judge them.

``make views`` on this database wrote every view and read each back (the abstract at 228.977 by
164.634 um with 290 signal pins, both timing models, both SDC files, both SPEF files with 581
drivers without a load, the power-aware netlist), and its skew table is in the plan.

Not run
-------

No rebuild of this run from a clean checkout was made, so the databases are not shown to repeat
byte for byte. The breakdown of idle power in the plan comes from an analysis outside the check.
