First skew schedule from placed timing
======================================

Before the clock tree was built we read the SRAM paths of the trial placement (run 01, ideal
clocks, placement parasitics, SS for setup and FF for hold) to set the first skew schedule. The
worst path through each SRAM, with the SRAM views' 10% derate:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read path slack (SS)
     - write path slack (SS)
     - hold at its inputs (FF)
   * - ``key_window``
     - +681 ps
     - +325 ps
     - -13.3 ps
   * - ``writer_state``
     - +413 ps
     - +384 ps
     - -10.5 ps
   * - ``image0``
     - +287 ps
     - +404 ps
     - -13.0 ps
   * - ``image3``
     - +285 ps
     - +401 ps
     - +17.9 ps
   * - ``hash_way0``
     - +136 ps
     - +380 ps
     - +10.1 ps
   * - ``reader_cfg``
     - +276 ps
     - +375 ps
     - +32.5 ps
   * - ``fifo_lo``
     - +354 ps
     - +488 ps
     - -38.4 ps (write side, ``clk_sw``)

The report lines, for example::

    u_crypto.u_key_store.key_window.u_macro/addr_in[0] (fakeram7_64x256)  920.00  595.44  324.56 (MET)
    u_crypto.u_key_store.key_window.u_macro/wd_in[19] (fakeram7_64x256)   58.00   44.66  -13.34 (VIOLATED)
    u_hostif.u_host_regs.resp_rdata[14]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)  952.99  666.14  286.85 (MET)

No SRAM read path is short of time at this placement, so an early SRAM clock buys no setup
that we need. It does buy hold at the SRAM inputs, which miss by up to 13 ps with ideal clocks
and need about 50 ps at every corner, and it costs only write-path setup, where every SRAM has
more than 320 ps. We therefore set the key window, writer-state and image SRAMs 80 ps early (the
middle of the plan's 60 to 100 ps) and kept the other SRAMs and the three loop groups at 0. The
schedule is ``flow/skew_schedule.txt``.

What was not checked: the loop paths were not reported in this run (the query on the loop
groups failed on a property name), and the figures rest on the typical-only SRAM views, so they
are estimates.
