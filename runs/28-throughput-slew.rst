The whole flow with the throughput mends and the wider slew margin
==================================================================

Run 28 is run 27 again from the global route, on the same RTL (commit e17726e) and the same
databases up to the clock tree, with the two mends of commit 2cecd1c: the global-route stage
repairs slew 30% under Liberty's 320 ps (was 15%), and sign-off's crossing list names the FIFO's
write side by prefix. The folder was a copy of run 27's, so ``make FLOW_BUILD=build/run28
NUM_CORES=12 SIGNOFF_CORES=12 flow-signoff`` found the global-route stage's inputs changed and
ran from there: global route to GDS, the whole sign-off and the project's checks. Sign-off ended
in ``SIGNOFF PASS``, and its database is release 1.4.

.. image:: 28-throughput.png
   :width: 480

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - synthesis to clock tree
     - run 27's (86,343 cells after synthesis)
   * - global route and repair
     - 9 min 44 s, no overflow (M2 42.5% used); the slew repair found 50 nets over 224 ps and
       inserted 68 buffers in 48 of them, 92,868 cells placed
   * - detailed route
     - 42 min 44 s, 32.9 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 9 min

The flow ran from 15:59 to 17:01 and the sign-off to 17:21. The ECO stage found no pin over the
slew limit with the router's wires, before and after its threshold-voltage recovery (run 27: 65
before, 36 after). Its own timing gave ``clk_core`` +10.2 ps at ``u_events_gate.u_icg/ENA`` and
hold +6.1 ps at a scan input (``u_match.key3_q[44]/SE``, with ``scan_en`` free, which only the
flow's constraints time); its worst figure, -430.3 ps at ``u_crypto.counter_q[8]/SI``, is the
scan path under a crossing's maximum delay that neither sign-off mode times (the plan's ECO
section says why).

Sign-off
--------

::

    PASS  crossings    6 of 6 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 598 s
    PASS  gatesim      24 of 24 items passed, 688 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  rtl          7 of 7 items passed, 1165 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical``'s worst slew is 316.2 ps at ``place12008/A`` at SS against 320 ps, 3.8 ps to
spare. ``equiv`` proved every register against the synthesis; ``rtl`` proved 10,878 of 11,020
registers and rests the other 142, GHASH accumulator bits, on 64 random runs of 20,000 cycles
with no difference (its note). ``gatesim`` ran the twelve runs with their chained cases,
``v7_layouts`` among them, on the synthesized and the final netlist. ``mutants`` scored 27 of 30
and 16 of 20 in control, with the survivors of run 27 (design review V3).

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.3)
     - run 28
   * - setup, SS func
     - +9.3 ps
     - +10.2 ps
   * - hold, FF
     - +11.2 ps
     - +11.2 ps
   * - worst signal slew, SS
     - 314.2 ps
     - 316.2 ps
   * - clock slew, TT
     - 39.7 ps
     - 27.9 ps
   * - power (workload, TT)
     - 81.55 mW
     - 84.06 mW
   * - IR drop
     - 2.36%
     - 2.35%
   * - cells placed
     - 93,256
     - 92,868
   * - die
     - 37,697 um2
     - 37,742 um2
   * - wire
     - 587,779 um
     - 595,540 um
   * - coverage, lines and branches
     - 97.59%, 96.76%
     - 97.60%, 96.73%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - smallest AES-256 frame (bench)
     - 5.22 Gb/s
     - 5.71 Gb/s

The project's checks
--------------------

``make signoff`` ran ``check-targets`` after the sign-off. SLVT share 6.3% of cells, hold cells
5.14% of standard-cell area, ``clk_core`` insertion 318.1 ps at SS with 55.9 ps of skew among
the unscheduled flops (210.9 ps and 47.5 ps at FF), every scheduled group within 12.9 ps of plan
at SS, and the scan flush of all eight chains (1,366 and 1,367 flops, 0 wrong bits) passed.
Idle power failed as on run 26::

    load: idle window 100 AHB transfers (5.00 a microsecond), 0 stream beats over 20.0 us
    load: full-load window 103 AHB transfers (5.15 a microsecond), 1547 stream beats, 12376 bytes, 4.950 Gb/s over 20.0 us
    idle: 3.045 mW of standard cells (11.524 mW in all, 8.479 mW in macros) over 20.0 us, 100.0% of pins annotated
    workload: 13.996 mW of standard cells (33.320 mW in all, 19.324 mW in macros) over 20.0 us, 100.0% of pins annotated
    idle power 3.045 mW, full load 13.996 mW at SS, ratio 21.8%, limit 15%
    FAIL check_idle_power: idle power is 21.8% of full load, over 15%

The miss stands in ``signoff/pending``. ``make`` stopped there, so ``make equiv-cones`` ran on
its own afterwards and printed ``equiv-cones: N/A, signoff/pending has no row
lassen_psr:equiv:registers``: with ``equiv`` proving every register there is nothing for it to
stand in for.

On this RTL ``make throughput-layouts`` passes all 59 layouts at both GHASH digit widths (the
slowest, ``keep_alives_8``, at 5.17 Gb/s), ``make bench`` passes all 22 runs with the commit
bound at 11 cycles at worst, and ``make x-check`` passes.

Release run and views
---------------------

The release run of the same configuration on the same database (``signoff run
signoff/lassen_psr.toml -D flow=build/run28 --release -j 8``) ended in ``SIGNOFF PASS lassen_psr:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record`` passing on
the 19 figures that the first run wrote to ``runs/signoff.csv``.

``make views`` on this database (3 threads) wrote every view and read each back: the abstract at
229.113 by 164.731 um with 290 signal pins, both timing models with 168 inputs and 108 outputs
timed, both SDC files, both SPEF files with 586 drivers without a load, and the power-aware
netlist. Its skew table is in the plan.

Not run
-------

No rebuild of this run from a clean checkout was made, and the stages up to the clock tree are
run 27's, copied; the databases are not shown to repeat byte for byte. The idle-power breakdown
of the plan was made on run 26's database and not again here.
