First run with scan and the clock tree, to global route
=======================================================

The first run past placement: every flop swapped for its scan twin and stitched into eight
chains, the clock tree with the root gates at the north edge and the SRAM clock pins hung on
taps of the built tree, timing repair at SS and FF, and global routing. Detailed routing was
started but did not finish in the session, so there is no routed database, GDS or SPEF from
this run. It was run in its own build folder on 8 threads. The netlist is the synthesis of 21:03, which is
the RTL of commit bf9bf13 with a change of the parser's message control that was not yet
committed. The flow is that of commit 0696789, with ``SKIP_REPORT_METRICS=1`` and
``SKIP_INCREMENTAL_REPAIR=1`` given on the command line to reach detailed routing in time.

.. image:: 03-first-route.png
   :width: 480

The picture is the globally routed placement. The root muxes could not sit under the clock pins
at x = 108 um, because ``key_window`` fills the north edge there, so they and the four root
gates are just west of it, while the image SRAMs are on the south edge.

Scan
----

``flow/scan_swap.tcl`` swapped 10,913 flops for SDFH twins after the floorplan, and
``flow/scan_stitch.tcl`` cut them into eight chains of 1,364 and 1,365 flops after the first
global placement. The chains run through the ``hclk`` flops first, then ``clk_sw``, then
``clk_core``, so two lockup latches are enough (``scan_lockup_0`` on ``hclk``,
``scan_lockup_1`` on ``clk_sw``).

The first placement stopped in timing-driven global placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_bus_rst_bus.sync_meta_q$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net hresetn

The synchronizer flops are kept from repair, so their reset input could not be buffered. As
scan twins they cannot be resized anyway (``SDF*`` is dont_use), so the stitch now releases
them, and placement went through.

Scan added 12% of standard-cell area at placement (11,706 um2 against 10,466 um2 in run 01).
``scan_en`` was not buffered: the functional constraints hold it at 0, so repair leaves the net
alone, and global routing reported it::

    [WARNING GRT-0281] Net scan_en has a large fanout of 10918 terminals.

Clock tree
----------

The tree builder stopped at once on the kept clock gates::

    [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_parse_gate.u_icg

``flow/cts.tcl`` now releases the kept gates and muxes for the tree builder, and
``flow/skew.tcl`` keeps them again before repair.

The next try hung each SRAM clock pin on the latest tap whose driver arrived no later than the
plan. The pins came out 21 to 183 ps later than planned, because the wire from a tap to the SRAM
and the SRAM's 25 fF pin were not counted. Hold repair then found 7,648 endpoints and stood at
-244 ps at ``u_ingress.fifo_lo.u_macro/ren_in`` after 3,387 buffers, and we stopped it. The
script now measures the lateness at the pin and moves to an earlier tap by as much, for up to
three rounds. This run used that version.

Realized offsets at SS against the mean arrival of the unscheduled ``clk_core`` flops
(placement parasitics, after repair):

.. list-table::
   :header-rows: 1

   * - group
     - plan (ps)
     - SS (ps)
     - FF (ps)
   * - ``key_window``
     - -80
     - -107
     - -28
   * - ``writer_state``
     - -80
     - -76
     - -20
   * - ``image0`` to ``image3``
     - -80
     - +23 to +81
     - +60 to +108
   * - ``hash_way0``, ``hash_way1``, ``reader_cfg``
     - 0
     - -5 to +16
     - +60 to +78
   * - ``fifo_lo``, ``fifo_hi`` (read clock)
     - 0
     - -96 to -109
     - +40 to +51
   * - ``aes_loop``
     - 0
     - -26
     - -12
   * - ``ghash_loop``
     - 0
     - -30
     - -14
   * - ``writer_loop``
     - 0
     - +48
     - +15

Only the key window, the writer state and the loop groups are within 20 ps of plan, and the
AES and GHASH groups only just. The image SRAMs sit on the south edge, 150 um from the gate
at the north edge that clocks them, so no tap of that subtree reaches them early.

The insertion delay is the larger miss. At SS the unscheduled ``clk_core`` flops see 584 to
698 ps (mean 638 ps, skew 114 ps), against 350 ps and 80 ps; ``clk_sw`` sees 332 ps and
``hclk`` 290 ps. The clock path of one flop shows where it goes::

     4   82.32  682.93  209.20  288.78 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
     2    9.32   36.69   72.51  361.29 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     4  108.21  210.45   47.48  439.57 ^ u_parse_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
    19   13.75   21.03   32.94  623.36 ^ clkbuf_leaf_161_parse_clk/Y (BUFx12f_ASAP7_75t_L)

The rounds moved both FIFO read clocks up to the root net itself, so the AO22x2 of the root
mux drives two 25 fF SRAM pins at the west edge besides the tree and switches with a slew of
683 ps. The same happened to ``parse_clk``, whose gate drives the two hash ways and the
reader configuration directly. The fix is to keep SRAM pins off the root nets and to give each
hung SRAM pin a buffer of its own beside it, driven from the chosen tap, so that a tap never
sees an SRAM pin or its wire. That is the next run.

Timing after the tree
---------------------

Repair at both corners with a 20 ps hold margin, placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup at SS, worst per clock
     - ``clk_core`` +11.6 ps (``u_parse_gate.u_icg/ENA``), ``clk_sw`` +13.2 ps, ``hclk`` +593 ps
   * - setup at SS, total negative
     - 0
   * - hold at FF, worst per clock
     - ``clk_core`` -3.0 ps (``u_image.image0.u_macro/addr_in[0]``), ``clk_sw`` +20.4 ps,
       ``hclk`` +19.5 ps
   * - hold at SS, worst
     - -3.0 ps (``u_seqcheck.read_seq_q[14]`` SI)
   * - cells, cell area
     - 93,919; 12,336 um2
   * - hold buffers
     - 10,568, against 7,648 hold endpoints, most of them scan inputs

The scan inputs are timed in the functional mode as well, since the SDFH Liberty has no
condition on its SI arcs, so hold repair fixed the chains at both corners.

Routing
-------

Global routing had no overflow (M2 42.5%, M3 34.2%, M4 25.0%, M6 18.9% used, 757 mm of wire)
and took 7 minutes. The antenna repair after it then ran for over 12 minutes in one thread of
the antenna checker (``ant::AntennaChecker::Impl::buildLayerMaps``), most likely on the
10,918-pin ``scan_en`` net, and we stopped it. ASAP7's technology LEF has no antenna rules, so
the stage was run again with ``SKIP_ANTENNA_REPAIR=1`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``,
which the flow settings now carry.
To finish in the session, detailed routing was limited to its first iteration
(``DETAILED_ROUTE_END_ITERATION=1``). Its pin access took 10 minutes again, as in global
routing, and the first iteration had reached 10% (no violations so far) after 3 minutes, so we
stopped it 25 minutes before the end of the session, which it could not have reached.

An early sign-off of the tree's database (ideal clocks, no parasitics) failed only ``sdc``::

    fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.5] ns as written at SS)

The scan ports are now read and driven, so the configuration gives them their functional-mode
budget of 0.5 ns. ``constrained`` and ``exceptions`` passed.

Sign-off on the logic
---------------------

With no final database, ``structure`` and ``crossings`` were run on the globally routed
database, whose netlist routing will not change::

    FAIL  structure    6 of 7 items passed, 47 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_haddr[2], ahb_htrans[0]
    FAIL  crossings    1 of 2 items passed, 88 s
            fail unlisted/func: 166 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_bus_rst_bus.sync_meta_q (hclk), ...

``placement``, ``macros``, ``grid`` and ``size`` passed on the same database (4 of 4, 19 of
19, 7 of 7 and 2 of 2 items). The lockup latches pass as listed, and no chain ends on a
synchronizer's first stage. The
configuration lists no crossing yet, and the four address and transfer bits are unread in the
RTL. Both stand in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 01 (placement, no scan)
     - this run
   * - cell area
     - 10,466 um2
     - 12,336 um2 after the tree
   * - ``clk_core`` setup WNS at SS
     - +63.0 ps (ideal clocks)
     - +11.6 ps after the tree
   * - hold WNS at FF
     - -39.8 ps (before the tree)
     - -3.0 ps after repair
   * - global-route overflow
     - 0
     - 0
   * - DRC
     - not run
     - not reached

What failed or went unchecked
-----------------------------

Insertion delay, core skew and the image SRAM offsets miss their targets as shown above, and
the hold buffers (10,568, mostly on scan inputs) are likely over the 10% area share. ``scan_en``
is an unbuffered net of 10,918 pins, which shift-mode slew and the antenna checker both suffer
from: it needs a buffer tree of its own, built with the functional case analysis lifted, before
the tree is built. The project's clock check (``scripts/check_clocks.tcl``) stopped with
STA-2204 on this database, so the figures above come from a session of our own. Detailed routing, fill, GDS,
SPEF and the whole sign-off were not reached, so setup and hold with extracted parasitics, DRC,
LVS, power and IR drop are unchecked. The scan shift simulation was not run. The SRAM figures rest on typical-only views and are estimates.
