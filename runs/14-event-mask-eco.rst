The error event mask as an ECO
==============================

Run 14 is change 1, the error event mask (EVENT_MASK) of release 1.2, made by
``eco/event_mask.tcl`` on release 1.1's final database (run 12's ``6_final.odb``) with
``make eco-flow ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``
at commit a3604db. The patched RTL (``eco/rtl.patch``) was synthesized by ``make eco-synth``
for sign-off's equivalence check; the database itself takes no gate from that netlist. The
plan's section "Change 1: error event mask" explains the splice.

.. image:: 14-event-mask-eco.png
   :width: 480

The picture is the whole routed block. The new cells sit among release 1.1's between the host
registers and the event unit, too few to show at this scale.

Trials that decided the script
------------------------------

Four trials in a scratch folder, each stopped after placement unless said otherwise, fixed the
structure before the run:

.. list-table::
   :header-rows: 1

   * - trial
     - finding
     - change
   * - fill by distance
     - 804 fill cells removed nearest first left scattered gaps, and two mask flops found no
       place (``DPL-0036``)
     - each new cell takes the nearest run of touching fill cells that is wide enough
   * - mux-tree decode
     - the mask went through four AO22 levels by the code, and ``entry_q[96]`` missed by
       68.7 ps by the placement estimate (21.8 ps before the change), from ``event_mask[10]``
       whose QN drove long wires in 143 ps
     - decode of the code first (OR4), the mask joined by OA22, then AND4 and NAND3
   * - early decode
     - -54.3 ps, now from ``serr_code[2]``, whose QN took 165 ps with the decoders' loads on
       it; then -25.3 ps with a buffer and an inverter on each code bit, from
       ``event_mask[12]`` (QN 161 ps)
     - x2 mask flops, each with a buffer beside it for the long wires; release 1.1 cells on
       the worst paths to SLVT in place
   * - SLVT in place
     - queue endpoints at +47.2 ps, but ``resp_rdata[7]`` at -32.5 ps: the read-back's OR sits
       behind the local read data, which had +23.1 ps in release 1.1's sign-off
     - the read-back endpoints join the SLVT repair, the read-back OR is SLVT

A trial that went on to route (the mux-tree version) showed the router's behaviour on this
database. Its first route stopped at 70% of the first pass on ``DRT-1231``::

    [ERROR DRT-1231] Pin u_crypto.text_length_q\[0\]$_SDFFE_PP0P_/SE does not have access point
    eco: route attempt 1 stopped at u_crypto.text_length_q\[0\]$_SDFFE_PP0P_/SE, its net net12995 is stripped too

This is the pin on which the timing ECO's probe of run 12 had stopped, on a net that neither
change touched. With ``net12995`` stripped, the second attempt passed that point and ended its
first pass with 1,779 violations. The kernel then killed the trial for memory (33 GB, beside
run 14's start and a CI dry run), and the script strips that net before its first route.

The run
-------

The splice and placement took 12 minutes; the script's log::

    eco: new flops on clknet_leaf_40_core_clk_regs, from u_hostif.u_host_regs.rx_enable$_SDFFE_PN0P_
    eco: scan enable taken from net279 (6 pins)
    eco: core reset from net12961
    eco: before, CTRL's clock arrives at 407.4 ps
    eco: cloned place11361 for the queue's share of its loads
    eco: u_parser.u_control.perr_valid$_SDFF_PN0_ masked, 3 loads moved
    eco: cloned _156913_ for the queue's share of its loads
    eco: u_seqcheck.serr_valid$_SDFF_PN0_ masked, 5 loads moved
    eco: chain u_hostif.u_host_regs.rx_enable$_SDFFE_PN0P_ -> 15 mask flops -> u_events.counter_q\[625\]$_SDFF_PN0_
    eco: 170 cells added
    eco: 281 fill cells give way
    eco: 3 hold buffers
    eco: setup round 1, 9 endpoints under 25.0 ps, 44 cells to SLVT
    eco: 44 release 1.1 cells to SLVT in place
    eco: after, CTRL's clock arrives at 413.1 ps
    eco: net12995 at u_crypto.text_length_q\[0\]$*/SE is stripped up front
    eco: 244 nets to route

By the placement estimate, the error queue's worst endpoint went from +21.8 ps before the change
to +47.2 ps after it, and the read-back endpoints had at least +61.6 ps. The three hold buffers
went on mask D pins that had 11.5 to 17.5 ps. The 15 new sinks made CTRL's clock arrive 5.7 ps
later.

.. list-table:: Detailed route, 12 threads
   :header-rows: 1

   * - attempt
     - pin access
     - violations after each pass
     - end
   * - 1
     - 8 min 4 s
     - 1,872 (16 min 47 s), 390 (16 min 24 s)
     - ``DRT-1231`` in the third pass, at ``u_seqcheck.u_sweep_timer.tick_count_q[15]/SE``
       (``net13042``, not touched by the change), which the script then stripped
   * - 2
     - 8 min 40 s
     - 2,236 (17 min 29 s), 742 (16 min 49 s), 687, 368, 348, then 348 for 60 passes of under a
       second each
     - the router's 64 passes, 1 h 17 min after the route began

The script then wrote the database, 245 nets routed again out of a bound of 300 (72 of them
release 1.1 nets, the rest new), and the final stage and GDS ran. The 348 violations left
are 152 shorts, 100 end-of-line keep-outs, 64 metal spacings, 23 end-of-line spacings, 8 cut
spacings and one cut short, nearly all on M2 and M3. They pair new nets (the code decode's
buffers and inverters, the mask scan-enable buffer, the mask nets) with 184 release 1.1 nets
and, 45 times, with the supply rails. The router kept every untouched wire, as design review
M5 asked, but did not move the old nets that the new wires cross, and the later passes had
nothing left that they would change.

Sign-off of run 14
------------------

``signoff run signoff/lassen_psr_eco1.toml -D start=build/run12/results/asap7/lassen_psr/base/6_final.odb --only frozen,equiv,size,structure``::

    ERROR structure    0 of 1 items passed, 28 s
            error run: yosys exited with 1: .../layout/final.v:339890: ERROR: Cannot add cell `\eco1_clone_156913' because a signal with the same name was already created at .../layout/final.v:93899.7-93899.24!
    ERROR equiv        0 of 1 items passed, 70 s
    PASS  size         2 of 2 items passed, 70 s
    ERROR frozen       0 of 1 items passed, 203 s
    figures: synth_cells=85206

Every new gate had been given the name of its output net, which Verilog does not allow, so no
check that reads the netlist could run. Commit c181d4c gives the nets a suffix. The script of
commit d914e98, stopped after placement on release 1.1's database (``ECO_STOP=place``), made the
same 173 cells and 243 changed nets, and Yosys read the Verilog written from its database
(``read_verilog``, exit 0); the same file with one net given its cell's name again failed as
sign-off did. The whole
sign-off was not run on run 14, since its routing fails.

What is open
------------

* The ECO runs again with the renamed nets and the violation step below, which is in the
  script from commit d914e98 on.
* Two pins without an access point have stopped the router so far, each on a scan-enable pin of
  an SDFHx1 far from any change, each costing half an hour. The script strips the first up
  front; the second is found again by the loop.
* Not run on run 14: the whole sign-off, the project's checks, the views.

Routing the violations' nets again
-----------------------------------

A trial in a scratch folder loaded run 14's filled database, stripped every signal net named in
the 348 remaining violations (239 found; three names written without the database's escapes
were missed) and ran the detailed router on 10 threads, with the same stop-and-strip loop for
``DRT-1231``. It did not stop, and the violations fell to zero::

    repair: 239 nets stripped
    [INFO DRT-0199]   Number of violations = 1732.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:06:40, elapsed time = 00:44:11, memory = 29704.06 (MB), peak = 33137.01 (MB)
    repair: violations 0

With the 245 nets of the run, that is about 484 nets routed again, over the bound of 300 that run
14 had. The script now strips the nets named in the violations that the router leaves and routes
once more (at most twice), with the bound and the ``nets_rerouted`` goal at 600; the plan gives
the reason. The trial's database is not a result: it carries run 14's netlist names, and it was
made outside make.


