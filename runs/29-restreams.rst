The whole flow on the RTL with the re-stream mends
==================================================

Run 29 is the whole flow from synthesis on the RTL of commit bb32c1d, which holds the re-stream
mends of commit d7c6806 (``rtl/crypto.sv``, ``rtl/aes_engine.sv``, ``rtl/message_control.sv``),
with the flow and constraints of release 1.4. ``make FLOW_BUILD=build/run29 NUM_CORES=12
SIGNOFF_CORES=12 flow-signoff`` ran into an empty folder, from 06:36 to 08:11 for the flow and
to 08:28 for the sign-off. The sign-off ended in ``SIGNOFF FAIL``, on the clock slew of two flop
clock pins, so the run is not released and the project's checks after the sign-off did not run.

.. image:: 29-restreams.png
   :width: 480

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
   * - synthesis
     - 7 min 41 s, 86,135 cells
   * - floorplan and global placement
     - about 9 min
   * - clock tree and repair
     - 13 min 44 s
   * - global route and repair
     - 12 min 44 s, no overflow (M2 42.03% used); the slew repair found 61 violations and
       inserted 95 buffers in 59 nets, 93,434 cells placed
   * - detailed route
     - 42 min 38 s, 33.0 GB at its peak, 0 violations
   * - ECO, final and GDS
     - about 8 min

The ECO stage found no pin over the slew limit with the router's wires. Its own timing gave
``clk_core`` +11.4 ps at ``u_hostif.u_host_regs.resp_rdata[35]`` and hold +12.9 ps; its worst
figure, -443.6 ps at ``u_crypto.u_aes.result[7]/SI``, is the scan path under a crossing's
maximum delay that neither sign-off mode times (the plan's ECO section says why).

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        36 of 36 items passed, 175 s
    FAIL  clocks       14 of 16 items passed, 497 s
            fail slew/func/TT: 76.856 ps (at most 60), u_seqcheck.u_sweep_timer.tick_count_q[15]$_SDFFE_PP0P_/CLK; 2 of 10940 pins over
            fail slew/shift/TT: 76.856 ps (at most 60), u_seqcheck.u_sweep_timer.tick_count_q[15]$_SDFFE_PP0P_/CLK; 2 of 10940 pins over
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 1028 s
    SIGNOFF FAIL lassen_psr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +11.4 ps at SS in func, hold +13.9 ps (FF, shift), worst signal
slew 315.1 ps at ``_096204_/B`` at FF against 320 ps, IR drop 2.36%, 0 DRC violations, LVS.
``gatesim`` ran the twelve runs with their chained cases, ``switch_pauses`` after ``timeout``
among them, on the synthesized and the final netlist. ``coverage`` measured 97.78% of lines and
96.98% of branches; ``mutants`` scored 27 of 30 and 16 of 20 in control, with the survivors of
run 28.

Cause
-----

The second pin over is ``u_seqcheck.read_gen_q[0]/CLK`` (65.3 ps at TT). The tree builder's sink
clustering left both flops on leaf buffers far from them: ``tick_count_q[15]`` at (158.4,
79.4) um hangs on ``clkbuf_leaf_31_core_clk_regs`` at (215.6, 45.4) um, 91 um away among eight
host registers, and ``read_gen_q[0]`` on ``clkbuf_leaf_5_commit_clk``, 50 um away. The
assignment is already in the clock-tree database (``4_cts.odb``) and nothing later moved either
flop. Over all leaf nets, the flops farther than 40 um from their leaf buffer are these two and
two ``hash_seed`` host registers (71 and 46 um, under 60 ps); the next is 37 um.

The mend, in the clock-tree stage (``flow/clock_sinks.tcl``, sourced by ``flow/skew.tcl`` before
the skew schedule is built): a flop more than 40 um from its leaf buffer moves to the nearest
leaf buffer of the same tree (below the same clock gate or root mux) that is at most half as
far. Tried on run 29's ``4_cts.odb`` it moves the four flops, to leaves 21.0, 3.8, 4.2 and
5.9 um away. Run 30 takes the flow again from the clock tree with it.

Project checks on the RTL
-------------------------

On the RTL of this run ``make bench`` passes all 23 cases (commit bound 11 cycles
at worst, ``core_cycles_per_block`` 11.00 and 15.00, ``min_frame_gbps`` 5.71), ``make x-check``
passes, and ``make throughput-layouts`` passes all 59 layouts at GHASH_DIGIT_BITS 32 and 64,
the slowest ``keep_alives_8`` at 5.17 Gb/s.

Not run
-------

``make check-targets``, the release run and the views: the sign-off failed first.
