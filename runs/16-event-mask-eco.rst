The event mask ECO, timing met
==============================

Run 16 is the ECO of change 1 with the fixes that run 15's sign-off asked for, run at commit
cc30007 with ``make eco-flow ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb
NUM_CORES=12`` and then ``make eco-signoff`` with the same start and ``SIGNOFF_CORES=12``. Its
timing, clocks, frozen layout and every physical check pass. Sign-off still ends in
``SIGNOFF FAIL``, on the ``nets_rerouted`` goal alone, with ``equiv`` open on its listed item.

.. image:: 16-event-mask-eco-detail.png
   :width: 480

The same part of the die as run 15's picture (x 112 to 184 um, y 52 to 129 um), with the new
cells in red. The mask flops now sit around their clock leaf, with the host registers, in the
lower middle. ``16-event-mask-eco.png`` shows the whole die.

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
    eco: 242 nets to route
    [INFO DRT-0199]   Number of violations = 2224.
    [INFO DRT-0199]   Number of violations = 419.
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:18:30, elapsed time = 00:36:00, memory = 32402.63 (MB), peak = 35798.26 (MB)
    eco: routed after 1 attempts, 242 nets routed again

With the flops next to the host registers, the paths into their D pins are longer and no hold
buffer was needed. The ECO, final stage and GDS took 56 minutes.

Sign-off
--------

``SIGNOFF FAIL lassen_psr_eco1 (not signed off): 27 passed; failed: goals; open: equiv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup, func SS (worst endpoint)
     - -9.6 ps (``resp_rdata[8]``)
     - +10.8 ps (``u_parser.u_frame_aligner.win_data[45]``, untouched, +11.0 ps in release 1.1)
   * - hold, worst (shift FF)
     - +7.4 ps
     - +7.1 ps
   * - clock slew, worst (TT)
     - 85.7 ps at the mask flops (limit 60)
     - 44.9 ps
   * - cells added, removed, moved
     - 173, 0, 0
     - 170, 0, 0
   * - cells resized (to SLVT)
     - 44
     - 209
   * - nets rerouted (goal at most 600)
     - 513
     - 717
   * - equiv, registers undecided
     - 25
     - 23
   * - power on the workload, TT
     - 81.87 mW
     - 81.86 mW

``frozen`` (6 of 6), ``slack`` (36 of 36), ``clocks`` (16 of 16), ``drc``, ``lvs``, ``routing``,
``ir``, ``power``, ``gatesim``, ``rtl``, ``bench``, ``coverage`` (97.58% of lines, 96.75% of
branches) and ``mutants`` passed. The failures::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 717 (at most 600)
    OPEN  equiv        5 of 6 items passed, 1963 s
            error registers: 23 of 10927 registers' next states are undecided: u_crypto.u_ghash.ghash_acc_q[110], ...

Rerouted nets
-------------

The script routed 242 nets. A comparison of the nets' wires in sign-off's start and final DEF
(``build/eco1/signoff/frozen``) found 503 more nets whose wires differ although the script did not
strip them, and 298 of them touch one of the release 1.1 cells that the ECO turned to SLVT
before routing. Of the 392 unstripped nets at those cells, 298 moved. So the detailed router
reroutes at a cell whose master changed, although the flavors share their layout, and the 209
swaps of run 16 (44 in run 15) account for most of the rise from 513 to 717.

The script now keeps the swaps out of the route: it decides them at placement as before, puts
the old flavor back before routing and sets SLVT again once the wires are in. That change is
committed after run 16 and has not run. Whether the router's moves come from the detailed router
itself or from the global router's incremental update, which also sees the swaps, is not known.

Equivalence
-----------

Sign-off's ``equiv`` left 23 GHASH accumulator bits undecided (25 in run 15, not the same set),
which ``signoff/pending`` lists against the command. Our own proof, ``make eco-equiv-cones``,
took exactly those 23 registers from sign-off's points and proved them on this database, then
failed as it must on the copy with two D nets swapped::

    PASS equiv-cones: 23 of 23 registers proved
    FAIL equiv-cones u_crypto.u_ghash.ghash_acc_q[110]: differs when u_crypto.u_ghash.ghash_acc_q[112] = 1 and every other free input is 0
    FAIL equiv-cones u_crypto.u_ghash.ghash_acc_q[112]: differs when u_crypto.u_ghash.ghash_acc_q[112] = 1 and every other free input is 0
    PASS equiv_cones_fault: the bad netlist failed on u_crypto.u_ghash.ghash_acc_q[110]

Project checks and views
------------------------

``make eco-signoff`` stops at sign-off's failure, so its later steps ran by hand with the same
commands (``make -f scripts/checks.mk check-targets`` with the ECO's results, sign-off's
parasitics and the patched design description, then ``make eco-x-check`` and
``make eco-equiv-cones``). Every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - run 16
   * - SLVT share
     - 5.3% of cells (limit 28%)
   * - hold cells
     - 5.41% of standard-cell area (limit under 10%)
   * - clocks, SS
     - clk_core insertion 323.8 ps (limit 350), skew 59.5 ps (limit 80), every scheduled group
       within 20 ps (widest ``hash_way0`` at -14.9 ps)
   * - idle power, SS
     - 2.976 mW against 22.757 mW, 13.1% (limit 15%)
   * - scan flush
     - eight chains, chain 3 with the mask flops at 1,379 flops, every flop on a chain, 0 wrong
   * - four-state check (patched RTL)
     - pass

The views were written by ``make views`` on run 16's results into ``build/eco1/views`` and each
was read back (``eco-views`` itself would have run the ECO again, since the script changed after
run 16). The release run of the sign-off was not run, since it fails while any item is open.

Later finding (run 21)
----------------------

The global router's incremental update is the cause: ``global_route -end_incremental``
destroyed the wires of the 392 nets at the swapped cells, and the detailed router routed them
anew. See runs/21-event-mask-eco.
