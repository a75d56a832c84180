The slew margin at global route
===============================

Run 12 built the RTL of commit 027c97e with the flow of commit fbdae0c, whose one change is a
slew repair with a margin at the end of global routing, for design review M11: run 11's routed
wires left 48 pins over the 320 ps slew limit, and sign-off failed ``electrical``. Run 11's
results up to the clock tree were copied into ``build/run12`` with their stamps, because the
inputs of those stages are unchanged, and ``make FLOW_BUILD=build/run12 NUM_CORES=12 signoff``
then ran global route, detailed route, the ECO, the final stage, the GDS and the whole
sign-off. It ended in ``SIGNOFF PASS`` and every project check passed, so run 12 closes the
sign-off misses of the first routed pass.

.. image:: 12-slew-margin.png
   :width: 480

What changed against run 11
---------------------------

* ``flow/grt_slew.tcl``, sourced at the end of the global-route stage (``POST_GLOBAL_ROUTE_TCL``),
  repairs slew against a limit 15% below Liberty's with global-route parasitics, legalizes,
  repairs setup and hold with the stage's margins and writes the route guides again.
* Global route has a stamp of its own (``grt.sum``, from ``flow/grt_slew.tcl``,
  ``flow/supplies.tcl`` and ``flow/config.mk`` up to the final report's settings), and the tree
  stage's stamp reads ``flow/config.mk`` only up to the routing settings.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock tree
     - run 11's databases (``4_cts.odb`` from run 11's tree stage)
   * - global route and repair
     - 33 min 39 s; no overflow (M2 42.1%, M3 33.8%, M4 24.9%), 754,655 um, as in run 11. The
       stage's own repair added 204 hold buffers, and its setup repair again stopped at
       -614.9 ps on ``u_seqcheck.u_commit_queue.entry_state_q[155]/SI``, the scan path that the
       functional mode never times. The slew hook found 12 nets over the reduced limit and
       buffered them with 20 buffers (5 min 14 s), then added 3 hold buffers
   * - detailed route
     - 0 violations after 7 iterations (32,030 after the first pass, then 4,059, 2,789, 99, 4,
       4, 0), 1 h 40 min on 12 threads, 33.3 GB at its peak
   * - ECO
     - 11 min. Slew: no pin over the limit before any repair (52 in run 11); setup: 5 cells to
       SLVT (14 endpoints under 0 ps before, worst 17.4 ps after); branch flavors: 3 delay cells
       to SLVT (``image2``, ``fifo_lo``, ``writer_state``); threshold-voltage recovery swapped
       11,689 cells and took standard-cell leakage at SS from 1.114 to 0.712 mW; no pin over the
       slew limit after it (48 left in run 11)
   * - final and GDS
     - the final report (7 min), the SPEF and the GDS

The ECO's slew check reads the extracted wires of the routed database, so it is the first
place where the margin shows::

    eco: 0 pins over the slew limit after the slew repair
    eco: setup round 1, 14 endpoints under 0.0 ps, 5 cells to SLVT, worst setup slack 17.4 ps

Sign-off of the final database
------------------------------

::

    PASS  electrical   13 of 13 items passed, 429 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  clocks       16 of 16 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  routing      5 of 5 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  rtl          7 of 7 items passed, 2028 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +10.6 ps at SS in ``func`` (``u_parser.u_control.state[1]`` to
``u_parser.u_frame_aligner.win_data[45]``), and hold +7.6 ps at FF in ``shift``
(``scan_in[4]`` to ``u_ingress.u_read.buffer[2][19]``). IR drop is 2.35% on VSS (16.5 mV) and
2.30% on VDD (16.1 mV), the worst clock slew 42.4 ps at TT, power 81.83 mW at TT on the workload, the die 37,782 um2, with 86,292
cells after synthesis and 596,144 um of signal wire. The mutants check caught 27 of 30 mutants and
16 of 20 in control, the same draw and counts as run 11. Seven of them were reported by the
``reset_sw`` bench running into its time limit, where run 11 reported the ``reset_core`` bench
failing on them first. ``runs/signoff.csv`` holds this
sign-off's figures (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - pins over the slew limit at SS (sign-off)
     - 48 (worst 357.0 ps)
     - 0
   * - sign-off ``electrical``
     - 7 of 13
     - 13 of 13
   * - worst setup slack at SS
     - +10.3 ps
     - +10.6 ps
   * - worst hold slack at FF
     - +7.4 ps
     - +7.6 ps
   * - ``key_window`` against plan at SS
     - -7.5 ps
     - -7.4 ps
   * - hold cells
     - 9,151 (5.42%)
     - 9,154 (5.42%)
   * - standard-cell area
     - 12,306 um2
     - 12,311 um2
   * - power at TT
     - 81.82 mW
     - 81.83 mW
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The project's own checks
------------------------

``make signoff`` ran ``check-targets`` after the passing sign-off. It was also started by hand
beside the sign-off, once sign-off's parasitics were written, and both runs gave the same
figures: SLVT share 5.0% of cells, hold cells 5.42% of standard-cell area (9,154 cells,
667.4 um2), ``clk_core`` insertion 322.6 ps at SS and 212.3 ps at FF with 59.5 and 47.7 ps of
skew among the unscheduled flops, ``clk_sw`` 115.7 ps at SS, all 14 scheduled groups within
14.0 ps of plan at SS (``key_window`` -7.4 ps, the widest ``hash_way0`` at -14.0 ps), idle
power 12.9% of full load (2.929 against 22.707 mW at SS), and the scan flush of all eight
chains (1,363 and 1,364 flops, 200 or 201 bits compared on each, none wrong). Both ended in
``check-targets: all passed``.

``make views`` on the final database wrote every hand-off view and read each one back::

    views: every view written to /var/cache/lassen_psr/build/run12/views and read back

Release 1.1
-----------

Release 1.1 is commit 1f6d532 (tag ``release-1.1``), which records this run. The sign-off's
release run, ``signoff run signoff/lassen_psr.toml --release -D flow=build/run12 -j 10``, ran
on that commit against this run's database, beside run 13's clock tree and global route. Run
13's detailed route was held while the release run finished, for four minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lassen_psr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What stays open or unchecked
----------------------------

* Synthesis, floorplan, placement and the clock tree were not run in this run's folder but
  taken from run 11. Run 13 ("The clean rebuild of release 1.1") built the same RTL and flow
  from a clean checkout with an empty build folder and wrote the same databases as this run,
  byte for byte, with the same sign-off figures.
* The ECO mode with new wires (``ECO_REROUTE=1``) stays off (design review M5).
