The flow again from the clock tree, with the clock-sink step
============================================================

Run 30 is run 29 again from the clock tree, on the same RTL (commit bb32c1d), with the step of
commit 24914eb that moves flops far from their leaf buffer (``flow/clock_sinks.tcl``). The folder
was a copy of run 29's up to the placement, so ``make FLOW_BUILD=build/run30 NUM_CORES=12
SIGNOFF_CORES=12 flow-signoff`` found the clock-tree stage's inputs changed and ran from there:
clock tree to GDS from 08:38 to 09:50, then the whole sign-off to 10:17. The sign-off ended in
``SIGNOFF FAIL`` on signal slew, so the run is not released and the project's checks after the
sign-off did not run. Its layout is not drawn: run 31 replaces it from the global route.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - clock tree and repair
     - 12 min 0 s; the clock-sink step moved the four flops that it moved on run 29's tree
       (``read_gen_q[0]`` to a leaf 21.0 um away, two ``hash_seed`` registers 3.8 and 4.2 um,
       ``tick_count_q[15]`` 5.9 um)
   * - global route and repair
     - 10 min 14 s, no overflow (M2 41.97% used); the slew repair found 57 violations and
       inserted 84 buffers in 53 nets, 93,374 cells placed
   * - detailed route
     - 46 min 25 s, 32.9 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 10 min

With the router's wires the ECO found 54 pins over the slew limit, all loads of ``net9314``,
and it changed one driver: ``place9323``, a ``BUFx10`` that drives 90 loads within 25 by 6 um,
went to SLVT and had no stronger size left. 47 pins stayed over.

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed, 278 s
            fail slew/func/SS: 47 pins over; worst _096204_/B 0.3527 ns (at most 0.32), _096205_/A2 0.3526 ns (at most 0.32)
            fail slew/func/TT: 49 pins over; worst _096204_/B 0.358 ns (at most 0.32), _096205_/A2 0.3579 ns (at most 0.32)
            fail slew/func/FF: 54 pins over; worst _096204_/B 0.3774 ns (at most 0.32), _096205_/A2 0.3773 ns (at most 0.32)
            (and the same three in shift)
    PASS  clocks       16 of 16 items passed, 745 s
    SIGNOFF FAIL lassen_psr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` passes: the worst clock pin is 33.7 ps at TT (``u_bus_rst_bus.sync_meta_q/CLK``),
against 76.9 ps in run 29, so the clock-sink step does what it was made for. Every other check
passed, with setup +8.0 ps and hold +14.2 ps, ``gatesim`` on both netlists, coverage 97.78% of
lines and 96.98% of branches, and mutants 27 of 30 and 16 of 20.

Cause
-----

``net9314`` is one of the placement's buffer nets: ``_095550_`` (an ``OR3x1``) drives four
placement buffers, and ``place9323`` takes 90 of the loads, NAND and OA211 pairs packed close
together. Its worst load had 315 ps in run 29's sign-off and 363 ps with run 30's router wires
before the ECO. The global-route stage repairs every net that its estimate puts over 224 ps
(30% under Liberty's limit), so the estimate kept this net under 224 ps, and the routed wire
made it at least 62% slower. Run 27 failed in the same way at +28 to +38% on nets of 58 to 104
loads (``flow/grt_slew.tcl`` gives them). The global route sees little of the wire that joins
many loads inside its cells, so a wider margin would only move the limit.

The mend, in the global-route stage (``flow/grt_slew.tcl``): before the slew repair, every
signal net of more than 64 loads not on a port is split, its loads sorted by x into groups of at
most 32, each behind a ``BUFx12f`` at the group's centre, and the slew, setup and hold repairs
then take the new nets in. On run 30's tree it splits 107 nets with 327 buffers. Run 31 takes
the flow again from the global route with it.

Not run
-------

``make check-targets``, the release run, the views and a picture: the sign-off failed first.
