The key window's branch ahead of the balancing delay
====================================================

Run 11 built the RTL of commit 027c97e (unchanged since run 10) with the flow of commit 64f5541,
by ``make FLOW_BUILD=build/run11 NUM_CORES=12 signoff`` in a clean checkout with an empty build
folder: synthesis to GDS, the whole sign-off and the project's own checks. Its one change is in
the clock tree's skew script, for design review M10: run 10 left ``key_window``'s clock 24.7 ps
late against a tolerance of 20 ps. Synthesis and placement gave the same databases as run 10's,
byte for byte (``3_3_place_gp.odb`` and ``3_place.odb`` have the same MD5 sums).

.. image:: 11-gate-delay.png
   :width: 480

What changed against run 10
---------------------------

* A branch that is still late at the top of its path, the output of its clock gate, moves the
  chain of single-sink buffers in front of the gate's clock input below the gate, at the gate's
  location, in front of everything the gate drove but the SRAM branches (``skew_lift_gate`` in
  ``flow/skew.tcl``, commit 64f5541). The tree builder balances each gated tree as one sink of
  the tree above it, so its balancing delay sat in front of the crypto gate, where the key
  window's branch saw it too.

On run 10's tree database with placement parasitics (``4_cts.odb``, before the commit) the move
took the branch 30.0 ps earlier, made the 2330 crypto clock pins 3.8 ps later on average, and
took 32.1 ps from the gate's enable check (30.4 to -1.7 ps by that estimate).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 11 min 18 s; 86,292 cells (sign-off's count), as in run 10
   * - placement
     - global placement 7 min 12 s; the same database as run 10's
   * - clock tree and repair
     - 23 min 10 s. In the first placement round the key window's branch was 38.7 ps late at
       the crypto gate's output, and the script moved ``delaybuf_3_clk_core`` and
       ``delaybuf_2_clk_core`` below the gate. With global-route parasitics the branch measured
       280.3 ps against a target of 288.3 ps with no delay cell; 13 SRAM branches with 9 delay
       cells. The tree script's table at global route: every group within 11.0 ps of plan at SS
       (``key_window`` -88.0 ps against -80)
   * - global route and repair
     - 15 min 37 s; no overflow (M2 42.1%, M3 33.8%, M4 24.9%), 754,655 um; 204 more hold
       buffers. Setup repair stopped at -614.9 ps on
       ``u_seqcheck.u_commit_queue.entry_state_q[155]/SI``, the scan path under the crossing's
       maximum delay that the functional mode never times, as in run 10
   * - detailed route
     - 0 violations after 8 iterations (32,272 after the first pass, then 4,131, 3,027, 83, 9, 7,
       7, 0), 1 h 35 min on 12 threads, 33.3 GB at its peak
   * - ECO
     - 8 min 18 s. Slew: 52 pins over the limit before the repair, 2 drivers to a faster flavor,
       49 left; setup: 3 cells to SLVT (worst 15.2 ps after); branch flavors: 3 delay cells to
       SLVT (``image2``, ``fifo_lo``, ``writer_state``); threshold-voltage recovery took
       standard-cell leakage at SS from 1.113 to 0.700 mW; after it 69 pins over the slew
       limit, 5 drivers changed, 48 left
   * - final and GDS
     - the final report, the SPEF and the GDS

The key window's clock
----------------------

The project's clock check on the final database, with sign-off's parasitics, puts every group
within 14.3 ps of plan at SS::

    PASS SS group key_window       1 pins, planned  -80.0 ps, realized  -87.5 ps (range +-120 ps), difference   -7.5 ps (tolerance 20 ps)
    PASS SS group hash_way0        1 pins, planned  -40.0 ps, realized  -54.3 ps (range +-120 ps), difference  -14.3 ps (tolerance 20 ps)
    PASS check_clocks SS

``key_window`` moved from +24.7 ps (run 10) to -7.5 ps. The crypto gate's enable check, the
slack that the move spends, has 43.6 ps of setup slack at SS (OpenSTA on run 11's views with
the SS SPEF and the ``func`` SDC; 65.0 ps in run 10, where the two buffers were in front of the
gate and in SLVT).

Sign-off of the final database
------------------------------

::

    FAIL  electrical   7 of 13 items passed, 493 s
            fail slew/func/SS: 48 pins over; worst _117259_/C 0.357 ns (at most 0.32), _117005_/A 0.3569 ns (at most 0.32)
            fail slew/func/TT: 21 pins over; worst _117259_/C 0.3506 ns (at most 0.32), _117005_/A 0.3504 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst _117259_/C 0.3573 ns (at most 0.32), _117005_/A 0.3571 ns (at most 0.32)
            (and the same three in shift)
    PASS  slack        36 of 36 items passed, 513 s
    PASS  drc          3 of 3 items passed, 2147 s
    PASS  rtl          7 of 7 items passed, 2580 s
    SIGNOFF FAIL lassen_psr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +10.3 ps at SS (``u_parser.u_control.state[1]`` to
``u_parser.u_payload.u_aligner.win_data[58]``), hold +7.4 ps at FF in shift (``scan_in[4]`` to
``u_ingress.u_read.buffer[2][19]``), clock slew 41.1 ps, IR drop 2.35% (16.5 mV), power
81.82 mW at TT on the workload, die 37,782 um2, 86,292 cells after synthesis and 93,327
placed, 596,329 um of signal wire.

The slew misses
---------------

The 48 pins are the loads of three nets beside the key window, each driven by an SLVT cell:
``net12148`` (``place12157``, BUFx5, 25 loads), ``_033430_`` (``_099751_``, INVx3, 41 loads)
and ``_033440_`` (``_099763_``, INVx2, 36 loads). The same cells drive the same nets in run 10,
where no pin was over the limit after the ECO. The slew at FF is as large as at SS (357.3
against 357.0 ps), so the wires' resistance sets it, not the drivers. On run 11's global-route
database with global-route parasitics the same pins measured 283.4 to 312.7 ps: the detailed
routes made them up to 14.2% worse than the estimate. The ECO changes flavors only (design
review M5), and these drivers were SLVT already, so it could not repair them.

The fix is in the global-route stage (commit fbdae0c): ``flow/grt_slew.tcl`` repairs slew once
more against a limit 15% below Liberty's, then setup and hold with the stage's margins, and
writes the route guides again; global route gets a stamp of its own. Run 12 runs it from run
11's tree database (``make FLOW_BUILD=build/run12 NUM_CORES=12 signoff`` at commit fbdae0c, with
run 11's results up to the tree stage copied in, whose inputs are unchanged): the hook found 12
nets over the reduced limit and buffered them with 20 buffers, the detailed route ended with 0
violations, and the ECO's slew check with the extracted wires found no pin over the limit
before any repair. Its sign-off passed the 15 checks that had reported, ``electrical`` (13 of
13 items), ``slack`` (36 of 36) and ``lvs`` among them, and was stopped unfinished at the
session's end; ``check-clocks`` on it put ``key_window`` at -7.4 ps and every group within
14.0 ps at SS. Run 12's record follows a whole sign-off.

The project's own checks
------------------------

``make -f scripts/checks.mk check-targets`` with ``SIGNOFF_PARASITICS``, run beside the
sign-off (``make signoff`` runs them only after a passing sign-off, so it did not run them
here): SLVT share 4.9% of cells, hold cells 5.42% of standard-cell area (9,151 cells,
667.2 um2), ``clk_core`` insertion 323.1 ps at SS and 212.8 ps at FF with 60.8 and 48.1 ps of
skew among the unscheduled flops, ``clk_sw`` 115.9 ps and ``hclk`` 172.2 ps at SS, all 14
scheduled groups within 20 ps at SS, idle power 12.8% (2.904 against 22.684 mW), and the scan
flush of all eight chains (1,363 and 1,364 flops, 200 or 201 bits compared on each, none wrong).
``check-targets`` ended in ``check-targets: all passed``.

``make views`` on the final database wrote every hand-off view and read each one back::

    views: every view written to build/run11/views and read back

What stays open or unchecked
----------------------------

* Sign-off fails ``electrical`` on the 48 slew pins above; run 12 carries the fix.
* The ECO mode with new wires (``ECO_REROUTE=1``) stays off (design review M5).
* Hold at FF in shift is +7.4 ps, 1.1 ps below run 10's; the moved buffers are in the crypto
  tree and that endpoint is not.
