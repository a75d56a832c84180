SRAM clock pins behind their own buffers
========================================

Run 03 showed the SRAM clock pins hung on root nets and far taps, which slowed the whole
``clk_core`` tree (683 ps of slew at the root mux) and left the image SRAMs 23 to 81 ps late
where the plan has them 80 ps early. ``flow/skew.tcl`` now gives each SRAM clock pin a
BUFx12f of its own beside the macro, hangs that buffer's input on a tap, and never uses a root
net that has buffers below it. We built the tree again on run 03's placement (2 threads) and
judged the result before timing repair, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - group
     - plan (ps)
     - run 03, SS (ps)
     - this run, SS (ps)
     - this run, FF (ps)
   * - ``key_window``
     - -80
     - -107
     - -78
     - -38
   * - ``writer_state``
     - -80
     - -76
     - -79
     - -40
   * - ``image0`` to ``image3``
     - -80
     - +23 to +81
     - -58 to -67
     - -23 to -30
   * - ``hash_way0``, ``hash_way1``
     - 0
     - -5 to +12
     - +20 to +22
     - +9 to +10
   * - ``reader_cfg``
     - 0
     - +16
     - -10
     - -4
   * - ``fifo_lo``, ``fifo_hi``
     - 0
     - -96 to -109 (read clock)
     - +10 to +11 (both clocks)
     - +16 to +17
   * - ``aes_loop``, ``ghash_loop``
     - 0
     - -26, -30
     - -16, -18
     - -9, -9
   * - ``writer_loop``
     - 0
     - +48
     - +13
     - +5

The script's own lines::

    skew: 13 SRAM clock pins hung on the tree with 3 delay cells

Every group is now on the planned side, and the key window, writer state, reader
configuration, FIFOs and the three loop groups are within 20 ps of plan at SS. ``image0`` and
``image1`` stay 20 to 22 ps short of their early offset and the hash ways 20 to 22 ps late, so
those four just miss the 20 ps tolerance.

An early sign-off of run 03's global-route database with the scan ports' functional budget in
the configuration passed every check it runs (``SIGNOFF PARTIAL``, ``sdc`` 23 of 23).

What went unchecked: the run was stopped before timing repair, so insertion delay, skew among
the unscheduled flops, slack and hold buffers were not measured with this tree, and nothing was
routed. The SRAM figures rest on typical-only views and are estimates.
