The event mask ECO, routed clean
================================

Run 15 is the ECO of change 1 (``eco/event_mask.tcl``) on release 1.1's final database, run with
``make eco-flow ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``
at commit c85cc23, then ``make eco-signoff`` with the same start and ``SIGNOFF_CORES=12``. It is
the first ECO database that routed without violations and that sign-off could read. Sign-off
failed on three checks, and run 16 follows from what they showed.

.. image:: 15-event-mask-eco-detail.png
   :width: 480

The picture shows the changed part of the die (x 112 to 184 um, y 52 to 129 um), with the new
cells in red. The row of wide cells across the top is the 15 mask flops, 33 um above their
clock leaf, whose release 1.1 sinks sit around (143, 73) um. ``15-event-mask-eco.png`` shows the
whole die.

The ECO
-------

The splice and placement took 5 minutes and made the same cells as run 14 (170 cells, 281 fill
cells give way, 3 hold buffers, 44 release 1.1 cells to SLVT). Both scan-enable nets that
stopped run 14's router on ``DRT-1231`` were stripped before the route, and the router did not
stop::

    eco: net12995 at u_crypto.text_length_q\[0\]$*/SE is stripped up front
    eco: net13042 at u_seqcheck.u_sweep_timer.tick_count_q\[15\]$*/SE is stripped up front
    eco: 245 nets to route
    [INFO DRT-0199]   Number of violations = 1888.
    [INFO DRT-0199]   Number of violations = 403.
    [INFO DRT-0199]   Number of violations = 330.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:23:56, elapsed time = 00:43:42, memory = 32194.53 (MB), peak = 35562.69 (MB)
    eco: routed after 1 attempts, 245 nets routed again

The step that strips the nets named in leftover violations had nothing to do. Run 14's second
attempt had stalled at 348 violations after a first attempt that stopped in its third pass. We
do not know why the single attempt here converged, and the step stays in the script. The
whole ECO, final stage and GDS took 65 minutes.

Sign-off
--------

``SIGNOFF FAIL lassen_psr_eco1 (not signed off): 26 passed; failed: equiv, slack, clocks``.
Frozen passed with every kept item, and the goals passed::

    PASS  frozen       6 of 6 items passed, 496 s
            note: clock_tree: frozen.except allows 15 changes
    PASS  goals        8 of 8 items passed, 0 s

with ``cells_added`` 173, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 44 and
``nets_rerouted`` 513 (sign-off counts a net whose wires the router moved as well, so the
figure is twice the script's 245). DRC, LVS, routing, IR, power, gatesim, rtl, bench, coverage
and mutants passed. The three failures::

    FAIL  slack        35 of 36 items passed, 364 s
            fail setup/func/SS: -0.009605 ns (at least 0), u_hostif.u_host_regs.op_addr_q[5]$_DFFE_PP_/QN to u_hostif.u_host_regs.resp_rdata[8]$_SDFFE_PP0P_/D; 1 of 22939 endpoints miss, by 0.009605 ns in all
    FAIL  clocks       14 of 16 items passed, 843 s
            fail slew/func/TT: 85.721 ps (at most 60), u_hostif.u_host_regs.event_mask[13]$_SDFFE_PN0P_/CLK; 15 of 10927 pins over
    ERROR equiv        5 of 6 items passed, 1716 s
            error registers: 25 of 10927 registers' next states are undecided: u_crypto.u_ghash.ghash_acc_q[110], u_crypto.u_ghash.ghash_acc_q[111], ... and 20 more

Causes
------

**Setup.** The same path in release 1.1's sign-off had +44.9 ps. The ECO's path is 54.1 ps
longer, stage by stage (sign-off's parasitics, SS):

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1
     - run 15
   * - ``op_addr_q[5]`` QN (one more load, the mask decode)
     - 139.8 ps, 14.2 fF
     - 149.5 ps, 16.0 fF
   * - last gate of the read mux (``_146215_``) into the read-back OR, 8 um away
     - 41.3 ps, 0.57 fF
     - 49.2 ps, 3.03 fF
   * - read-back OR (``eco1_resp_rdata_next_8``, OR2x2 SLVT)
     - none
     - 31.2 ps
   * - slack
     - +44.9 ps
     - -9.6 ps

The script's placement estimate had given this endpoint +23.3 ps. Its setup repair was meant to
bring every new endpoint to 25 ps, but it passed the margin to ``find_timing_paths -slack_max``
converted to seconds, which that command takes in the library's unit (ps), so the margin was
0 ps. A probe on the placed database found 0 paths under a margin of 100 ps that way, and 60
with the margin in ps.

**Clock slew.** The 15 mask flops were placed at the mean of the cells on their nets, which
pulled them towards the write-data flops 70 um above the host registers and spread them along
a few rows from x = 124 to 185 um. Their clock leaf's buffer is at (143.0, 73.4) um, so their
clock wires ran up to 75 um, and only these 15 pins exceeded 60 ps at TT. The release 1.1
sinks of the same leaf stayed within the limit.

**Equivalence.** The 25 undecided registers are bits of the GHASH accumulator, logic that the
change does not touch. The ECO keeps release 1.1's gates for it, while the patched RTL's flat
synthesis maps the same RTL into a different XOR network (85,206 cells against 86,292). Sign-off's
proof ran to its conflict limits on those cones and reported them undecided, not different. The
``rtl`` check on the same netlist passed against the patched RTL, with 142 of 34,229 compare
points resting on its random runs.

Fixes for run 16
----------------

Commit cc30007 passes the setup margin in ps and raises it to 50 ps, which covers the 33 ps that
the estimate was optimistic at ``resp_rdata[8]`` (11 ps at the queue's ``entry_q``). The mask
flops now aim at the mean of their leaf's 19 release 1.1 sinks and search 12 rows each way, and
each read-back OR aims at its ``resp_rdata`` flop. A swap to SLVT is taken back where it leaves
a path through the cell under the hold margin and worse than before. Stopped after placement,
the script then put the flops within 10.1 um (Manhattan) of the leaf's buffer and moved 209 release 1.1 cells
to SLVT, and the placement estimate gave every new endpoint at least 57 ps. The equivalence
check's undecided points are not changed by any of this. They are listed as an open item
against the sign-off command (see the README).

Not run on run 15: the project's checks (``make eco-signoff`` stops at sign-off's failure), the
release run of the sign-off and the views.
