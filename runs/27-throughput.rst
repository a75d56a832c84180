The whole flow with the throughput mends: sign-off fails on slew and on a register's name
=========================================================================================

Run 27 built the RTL of commit e17726e (every accepted layout at 5 Gb/s or more: crypto keeps
the key, H, masks and first counter block over a length retry, computes the first counter block
ahead of the masks, and the payload parser skips DataSetMessages without a reader by their
Sizes entry), with ``make FLOW_BUILD=build/run27 NUM_CORES=12 SIGNOFF_CORES=12 flow-signoff``:
synthesis to GDS and the whole sign-off. The flow scripts, constraints and settings are release
1.3's. Sign-off ended in ``SIGNOFF FAIL`` on two checks, ``electrical`` and ``crossings``, so
this database is not released; run 28 is the flow again from the global route with both causes
mended.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - synthesis
     - 6 min 16 s, 86,343 cells
   * - floorplan and global placement
     - about 9 min
   * - clock tree and repair
     - 13 min 17 s
   * - global route and repair
     - 10 min 56 s, no overflow (M2 42.5% used), 92,808 cells placed
   * - detailed route
     - 43 min 50 s, 33.0 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 10 min

The flow ran from 06:20 to 07:55 and the sign-off to 08:15. The ECO stage's own worst figure,
-429.0 ps at ``u_crypto.counter_q[8]/SI``, is the scan path under a crossing's maximum delay that
only the flow's constraints time (the plan's ECO section says why); its hold was +11.3 ps.

Sign-off
--------

::

    FAIL  crossings    5 of 6 items passed, 120 s
            fail synchroniser/u_hostif.u_ahb_slave.req_toggle: u_ingress.u_write.write_pointer[5]: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    FAIL  electrical   7 of 13 items passed, 237 s
            fail slew/func/SS: 36 pins over; worst _097805_/A 0.338 ns (at most 0.32), _097810_/A 0.338 ns (at most 0.32)
            fail slew/func/TT: 41 pins over; worst _097805_/A 0.3404 ns (at most 0.32), _097810_/A 0.3403 ns (at most 0.32)
            fail slew/func/FF: 66 pins over; worst _097805_/A 0.3598 ns (at most 0.32), _097810_/A 0.3598 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  rtl          7 of 7 items passed, 1200 s
    SIGNOFF FAIL lassen_psr (not signed off): 26 passed; failed: crossings, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode's slew items fail alike. Every other check passed: ``gatesim`` ran all twelve runs
with their chained cases, ``v7_layouts`` among them, on the synthesized and the final netlist;
``equiv`` proved every register; ``rtl`` proved 10,878 of 11,020 registers and left 142 GHASH
accumulator bits to its 64 random runs of 20,000 cycles (no difference).

**crossings.** The FIFO's write pointer and its Gray code share their top bit, and synthesis
keeps one register for both. Up to run 26 it was named ``write_pointer[5]``, which the
configuration listed; in run 27 it is ``write_gray[5]``, so that name matched nothing. The
configuration now names the write side by the prefix ``u_ingress.u_write.write_*``; with it,
``signoff run --only crossings`` passes on both run 26's and run 27's databases.

**electrical.** The pins over the limit are loads of two buffer nets from the placement's
repair, ``net9150`` (91 loads behind ``place9159``, a BUFx10) and ``net12559`` (104 loads behind
``place12568``, a BUFx10). Their drivers are already the strongest cell in SLVT, and the ECO,
which changes flavors only, could do no more (65 pins over before the ECO, 36 after). The
slew at ``place9159/Y`` is 85 ps: the rest is the wire. The slew repair after the global route
has a margin under Liberty's 320 ps, set at 15% from run 11's misses; the same nets measured
with the global route's parasitics (``runs/27-grt-probe.tcl`` on ``5_1_grt.odb``) and with the
sign-off's extraction (``runs/27-slew-probe.tcl`` on ``6_final.odb`` with its SPEF), both at SS:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - global route
     - extracted
     - more
   * - net9150
     - 91
     - 258.9 ps
     - 338.0 ps
     - 31%
   * - net12559
     - 104
     - 251.1 ps
     - 322.0 ps
     - 28%
   * - net12763
     - 58
     - 230.0 ps
     - 317.5 ps
     - 38%
   * - net9705
     - 52
     - 243.4 ps
     - 300.6 ps
     - 24%
   * - net11933
     - 75
     - 241.8 ps
     - 299.7 ps
     - 24%
   * - net11028
     - 73
     - 243.4 ps
     - 299.1 ps
     - 23%
   * - net9472
     - 37
     - 229.8 ps
     - 275.9 ps
     - 20%

The extracted figures are after the threshold-voltage recovery, which left some of these
drivers in a slower flavor (``net12763``'s), so part of the rise is the driver. The slew probe
named 23 nets over 250 ps in the extraction; the three worst are these placement buffers with 58
to 104 loads, and gates with 14 to 27 loads reach 287 to 304 ps. It left out 854 pins over 200
ps whose names it could not look up (ports and register pins with escaped names), so the list is
not complete. With a margin of 15% (272 ps) the repair saw none of the table's nets. The
global-route stage's margin is now 30% (224 ps), which takes in every net of the table; run 28
runs the flow again from that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - setup, SS func
     - +9.3 ps
     - +10.3 ps
   * - hold, FF
     - +11.2 ps
     - +12.1 ps (shift)
   * - clock slew
     - 39.7 ps
     - 28.0 ps
   * - power (workload, TT)
     - 81.55 mW
     - 84.05 mW
   * - IR drop
     - 2.36%
     - 2.35%
   * - cells placed
     - 93,256
     - 92,808
   * - die
     - 37,697 um2
     - 37,742 um2
   * - coverage, lines and branches
     - 97.59%, 96.76%
     - 97.60%, 96.73%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20

Not run
-------

The project's checks after the sign-off (``check-targets``, idle power, ``equiv-cones``) did not
run, since ``make`` stopped at the failed sign-off; run 28 runs them. No views or picture were
made of this database.
