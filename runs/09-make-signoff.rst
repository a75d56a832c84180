make signoff from a clean checkout
==================================

Run 09 built the block with ``make FLOW_BUILD=build/run09 NUM_CORES=12 signoff`` in a clean
checkout with an empty build folder: synthesis to GDS, the whole sign-off and the project's own
checks, one after the other. The checkout followed main between stages, and each make reran only
the stages whose inputs' content had changed. The RTL is that of commit 5df69c7, as in runs 07
and 08, and synthesis gave the same netlist as run 08 (same checksum of ``1_2_yosys.v``).
Synthesis and floorplan ran first as ``make ... flow-floorplan`` at commit 5b9c6fb while the
placement fix was written, and ``make ... signoff`` at commit 44fda66 then ran placement to the
first sign-off; neither commit changed the inputs of synthesis or the floorplan.

The first sign-off ended in ``SIGNOFF FAIL`` with 27 checks passed and ``clocks`` failing only on
its pending row, which nothing failed under any more, and the project's clock check found the
``fifo_hi`` read clock 0.2 ps over its tolerance. The ECO then gained a flavor-only tuning of the
SRAM branches (commit 392a30c) and the stale clock-slew row was removed (commit d14c0a3). The
same command at d14c0a3 reran the ECO, the final stage, the sign-off and the own checks from the
routed database, since only the ECO's inputs had changed.

.. image:: 09-make-signoff.png
   :width: 480

What changed against run 08
---------------------------

* Each lockup latch goes back beside its launching flop before detailed placement
  (``flow/lockup_place.tcl``). Global placement had pulled ``scan_lockup_2`` 84.5 um away, next
  to the ``clk_core`` flop that it feeds, 49 um from its ``clk_sw`` leaf buffer in run 08::

      lockup_place: scan_lockup_0 beside u_hostif.u_ahb_slave.req_wdata\[30\]$_DFFE_PP_, moved 89.2 um
      lockup_place: scan_lockup_1 beside u_hostif.u_host_regs.staging_q\[175\]$_DFFE_PP_, moved 117.8 um
      lockup_place: scan_lockup_2 beside u_ingress.u_write.write_gray\[2\]$_SDFF_PN0_, moved 84.5 um

  After the tree the three latches sit 10.6, 5.3 and 2.5 um from their leaf buffers.
* A late SRAM branch moves only up its own path to the root of its tree, and the first source
  is chosen with 0.6 ps a micron instead of 0.2 (``flow/skew.tcl``). A probe on run 08's tree
  with global-route parasitics measured the ``fifo_hi`` read clock at 417.6 ps from
  ``clknet_1_1_0_core_clk_regs`` (the tree's right half, 150 um of branch), 368.7 ps from
  ``clknet_0_core_clk_regs`` and 330.2 ps from ``core_clk_regs``, against a target of about
  365 ps.
* The ECO tunes the SRAM branches by flavor against the extracted wires (``eco_skew_flavor``).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 12 min 27 s; 86,220 cells, the same netlist as run 08
   * - placement
     - global placement 9 min 9 s; eight chains of 1,363 and 1,364 flops, three lockup latches
       moved beside their launching flops
   * - clock tree and repair
     - 21 min 20 s; 13 SRAM branches with 10 delay cells; 1,270 hold buffers. With global-route
       parasitics the tree script had every group within 18 ps, ``fifo_hi`` at +6.0 ps
   * - global route and repair
     - 17 min 46 s; no overflow (M2 41.7%, M3 33.9%, M4 25.2%), 749,412 um; 469 more hold
       buffers. Setup repair again stopped at -439.6 ps on ``u_crypto.u_aes.result[23]/SI``, the
       scan path under the crossing's maximum delay that the functional mode never times
   * - detailed route
     - 0 violations after 7 iterations (31,260 after the first pass, then 3,993, 2,836, 64, 4, 4,
       0), 1 h 28 min on 12 threads, 32.7 GB at its peak
   * - ECO
     - 17 slew pins and 3 setup endpoints repaired by flavor, 6 branch cells to SLVT, 11,874
       cells one flavor slower (standard-cell leakage at SS 1.160 to 0.755 mW), then 25 slew pins
       repaired again
   * - final and GDS
     - 7 min 27 s for the final report, then the GDS

The first sign-off and the branch tuning by flavor
--------------------------------------------------

The first pass's sign-off passed every check but ``clocks``, which failed only because its
pending row at TT had nothing left to cover::

    FAIL  clocks       16 of 17 items passed, 1126 s
            fail pending/slew/*/TT: nothing fails under the pending row lassen_psr:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL lassen_psr (not signed off): 27 passed; failed: clocks; ...

Its worst setup slack was +8.3 ps at SS (func) and its worst hold slack +12.5 ps at FF (shift).
The project's clock check, on sign-off's parasitics, passed everything but one group::

    FAIL SS group fifo_hi  1 pins, planned 0.0 ps, realized 20.2 ps (range +-120 ps), difference 20.2 ps (tolerance 20 ps)
    PASS SS group key_window  1 pins, planned -80.0 ps, realized -60.2 ps (range +-120 ps), difference 19.8 ps (tolerance 20 ps)

Global routing's estimate had put the ``fifo_hi`` branch at +6.0 ps, so the router's wires made
this 150 um branch 14 ps slower than the estimate. Moving its head or dropping a delay cell needs
new wires, which the ECO's detailed route cannot make without routing the block again (design
review M5). The kit's flavors share their footprints, so the ECO now swaps the branch's delay
cells to SLVT one at a time and measures again, against the same reference as the clock check::

    eco: u_ingress.fifo_hi.u_macro/rclk skew_sram_6_delay_0 to SL, +20.2 ps to +16.5 ps against plan
    eco: u_ingress.fifo_hi.u_macro/rclk skew_sram_6_delay_1 to SL, +16.5 ps to +13.5 ps against plan
    eco: u_ingress.fifo_hi.u_macro/rclk skew_sram_6_delay_2 to SL, +13.5 ps to +10.7 ps against plan
    eco: u_ingress.fifo_hi.u_macro/rclk skew_sram_6_delay_3 to SL, +10.7 ps to +7.4 ps against plan
    eco: u_image.image2.u_macro/clk skew_sram_3_delay_0 to SL, +14.4 ps to +10.2 ps against plan
    eco: u_image.image3.u_macro/clk skew_sram_4_delay_0 to SL, +14.4 ps to +10.2 ps against plan

The ``key_window`` branch has no delay cell, and its head and end buffers are SLVT already, so
it stays 19.8 ps late, 0.2 ps inside the tolerance. Its branch leaves the crypto clock gate's
output, the earliest net of its tree, and a faster branch would need a new wire.

Sign-off of the final database
------------------------------

::

    PASS  clocks       16 of 16 items passed, 1012 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  rtl          7 of 7 items passed, 1928 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: First and final sign-off of run 09 (sign-off's figures unless a check is named)
   :header-rows: 1

   * - figure
     - first pass
     - final
   * - verdict
     - FAIL (``clocks``, on its stale pending row)
     - PASS, 28 checks
   * - worst setup, SS func
     - +8.3 ps
     - +8.3 ps (``op_addr_q[10]`` to ``staging_q[125]``)
   * - worst hold, FF
     - +12.5 ps (shift)
     - +12.3 ps (shift)
   * - worst clock slew at TT
     - 54.4 ps, 0 of 10,912 pins over 60
     - 54.4 ps, 0 of 10,912 pins over 60
   * - ``fifo_hi`` offset at SS (``check-clocks``)
     - +20.2 ps, fails
     - +7.3 ps
   * - ``image2``, ``image3`` offsets at SS
     - +14.4 ps, +14.3 ps
     - +10.2 ps, +10.2 ps
   * - ``key_window`` offset at SS
     - +19.8 ps
     - +19.8 ps
   * - static IR drop
     - 2.36% (16.5 mV)
     - 2.36% (16.5 mV)
   * - power at TT (workload)
     - 81.83 mW
     - 81.83 mW
   * - idle power at SS (``check-idle-power``)
     - 13.3% (3.030 against 22.731 mW)
     - 13.3% (3.033 against 22.735 mW)

The project's own checks on the final database, with sign-off's parasitics: SLVT share 5.7% of
93,472 cells, hold cells 5.53% of standard-cell area (9,323 cells, 679.7 um2), ``clk_core``
insertion 327.9 ps at SS and 229.3 ps at FF with 63.0 and 62.5 ps of skew among the unscheduled
flops, ``clk_sw`` 114.3 ps and ``hclk`` 192.5 ps at SS, all 14 scheduled groups within 20 ps at
SS, and idle power 13.3%. Die 228.97 x 164.63 um (37,695 um2), cell area 12,293 um2, 592,932 um
of signal wire, 0 DRC and router violations, coverage 97.2% of lines and 96.5% of branches,
mutants 27 of 30 and 16 of 20 in control.

``make views`` on the final database (``VIEWS_RESULTS`` naming run 09's results) wrote every
hand-off view and read each one back::

    views: every view written to build/run09/views and read back

Release 1.0
-----------

Release 1.0 is commit 4d3b588 (tag ``release-1.0``), whose README says so with this run's
figures. The sign-off's release run, ``signoff run signoff/lassen_psr.toml --release -D
flow=build/run09 -j 10``, ran on that commit against this run's database::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lassen_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run beside a CI run of the same commit was stopped by the kernel's
out-of-memory killer before its verdict (the sign-off's process held 11 GB); the run above ran
alone.

What stays open or unchecked
----------------------------

* ``key_window`` is 0.2 ps inside its tolerance with no tuning left that keeps the wires.
* The ECO mode with new wires (``ECO_REROUTE=1``) stays off (design review M5).
* V1 with a 256-bit key still fails its commit bound (22 cycles against 14, ``make
  bench-misses``).
* The stage reports' own metrics are off in the flow, so the flow's slack figures come from the
  ECO's report and sign-off only.
