The flow again from the global route, with the fanout split
===========================================================

Run 31 is run 30 again from the global route, on the same RTL (commit bb32c1d, with the
re-stream mends of commit d7c6806) and the same databases up to the clock tree, with the split
of commit 865a8e1: before its slew repair the global-route stage splits every signal net of more
than 64 loads into groups of at most 32 behind a ``BUFx12f`` each (``flow/grt_slew.tcl``). The
folder was a copy of run 30's, so ``make FLOW_BUILD=build/run31 NUM_CORES=12 SIGNOFF_CORES=12
flow-signoff`` found the global-route stage's inputs changed and ran from there: global route
to GDS from 09:51 to 11:03, the whole sign-off to 11:28, then the project's checks. Sign-off
ended in ``SIGNOFF PASS``, and its database is release 1.5.

.. image:: 31-fanout-split.png
   :width: 480

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - synthesis to placement
     - run 29's (86,135 cells after synthesis)
   * - clock tree
     - run 30's, with the clock-sink step
   * - global route and repair
     - 19 min 3 s, no overflow (M2 41.97% used before the repairs); the split took 107 nets
       with 327 buffers, and the slew repair after it found 5 violations (6 buffers)
   * - detailed route
     - 45 min 12 s, 33.0 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 8 min

The ECO stage found no pin over the slew limit with the router's wires, before and after its
threshold-voltage recovery (run 30: 54 before, 47 after). Its own timing gave ``clk_core``
+8.7 ps at ``u_crypto.u_aes.result[101]/D`` and hold +12.6 ps; its worst figure, -446.7 ps at
``u_crypto.u_aes.result[7]/SI``, is the scan path under a crossing's maximum delay that neither
sign-off mode times (the plan's ECO section says why).

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 747 s
    PASS  drc          3 of 3 items passed, 844 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  rtl          7 of 7 items passed, 1171 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical``'s worst slew is 298.3 ps at ``_107352_/A2`` at SS against 320 ps, 21.7 ps to
spare. ``clocks``' worst clock pin is 32.5 ps at TT (``u_bus_rst_bus.sync_meta_q/CLK``).
``equiv`` proved every register against the synthesis; ``rtl`` rests 142 of 34,268 compare
points, GHASH accumulator bits, on 20,000 random cycles (its note). ``gatesim`` ran the twelve
runs with their chained cases, ``switch_pauses`` after ``timeout`` and ``v7_layouts`` after
``idle`` among them, on the synthesized and the final netlist. ``mutants`` scored 27 of 30 and
16 of 20 in control, with the survivors of run 28 (design review V3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (release 1.4)
     - run 31
   * - setup, SS func
     - +10.2 ps
     - +8.7 ps
   * - hold, FF
     - +11.2 ps
     - +14.3 ps
   * - worst signal slew, SS
     - 316.2 ps
     - 298.3 ps
   * - clock slew, TT
     - 27.9 ps
     - 32.5 ps
   * - ``clk_core`` skew and insertion, SS
     - 55.9 ps, 318.1 ps
     - 72.1 ps, 333.3 ps
   * - power (workload, TT)
     - 84.06 mW
     - 84.25 mW
   * - IR drop
     - 2.35%
     - 2.36%
   * - cells placed
     - 92,868
     - 93,697
   * - die
     - 37,742 um2
     - 37,784 um2
   * - wire
     - 595,540 um
     - 599,148 um
   * - coverage, lines and branches
     - 97.60%, 96.73%
     - 97.78%, 96.98%
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - smallest AES-256 frame (bench)
     - 5.71 Gb/s
     - 5.71 Gb/s

The project's checks
--------------------

``make signoff`` ran ``check-targets`` after the sign-off. SLVT share 5.2% of cells, hold cells
5.42% of standard-cell area, ``clk_core`` insertion 333.3 ps at SS with 72.1 ps of skew among
the unscheduled flops (224.5 ps and 60.7 ps at FF), every scheduled group within 11.8 ps of
plan at SS (``hash_way0``). The clock check also prints, without judging it, 165.2 ps of slew
at SS at the input of the leaf buffer ``clkbuf_leaf_32_core_clk_regs``. A probe outside the
check (OpenSTA on the final database with the flow's parasitics) puts the latest ``clk_core``
flops on that leaf and on ``clknet_leaf_31_core_clk_regs``, the leaf from which the clock-sink
step took ``tick_count_q[15]``: host registers (``resp_rdata``). The skew's rise from run 28's
55.9 ps was not traced further.

Idle power failed as on run 28::

    load: idle window 100 AHB transfers (5.00 a microsecond), 0 stream beats over 20.0 us
    load: full-load window 103 AHB transfers (5.15 a microsecond), 1547 stream beats, 12376 bytes, 4.950 Gb/s over 20.0 us
    idle: 2.938 mW of standard cells (11.417 mW in all, 8.479 mW in macros) over 20.0 us, 100.0% of pins annotated
    workload: 14.006 mW of standard cells (33.330 mW in all, 19.324 mW in macros) over 20.0 us, 100.0% of pins annotated
    idle power 2.938 mW, full load 14.006 mW at SS, ratio 21.0%, limit 15%
    FAIL check_idle_power: idle power is 21.0% of full load, over 15%

The miss stands in ``signoff/pending``. The scan flush of all eight chains (1,367 and 1,368
flops, 10,937 in all, 0 wrong bits) passed. ``make`` stopped at the idle-power miss, so ``make
equiv-cones FLOW_BUILD=build/run31`` ran on its own afterwards and printed ``equiv-cones: N/A,
signoff/pending has no row lassen_psr:equiv:registers``.

On the RTL of this run ``make bench`` passes all 23 cases (commit bound 11 cycles at worst),
``make x-check`` passes, and ``make throughput-layouts`` passes all 59 layouts at both GHASH
digit widths, the slowest ``keep_alives_8`` at 5.17 Gb/s (run 29's record).

Release run and views
---------------------

The release run of the same configuration on the same database (``signoff run
signoff/lassen_psr.toml -D flow=build/run31 --release -j 8 --out build/run31/signoff_release``)
ended in ``SIGNOFF PASS lassen_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, with ``record`` passing on the 19 figures that the first run wrote to
``runs/signoff.csv``.

``make views`` on this database (3 threads) wrote every view and read each back: the abstract at
229.241 by 164.822 um with 290 signal pins, both timing models with 168 inputs and 108 outputs
timed, both SDC files, both SPEF files with 578 drivers without a load, and the power-aware
netlist with 93,708 instances on both supplies. Its skew table is in the plan.

Not run
-------

No rebuild of this run from a clean checkout was made: the stages up to placement are run 29's
(an empty folder, the same inputs) and the clock tree is run 30's, copied. That a clean ``make``
repeats the databases byte for byte is not shown. The idle-power breakdown of the plan was made
on run 26's database and not again here.
