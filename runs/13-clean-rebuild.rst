The clean rebuild of release 1.1
================================

Run 13 built main at commit eb21ea5, whose RTL (commit 027c97e) and flow (commit fbdae0c) are
those of release 1.1, with ``make FLOW_BUILD=build/run13 NUM_CORES=12 signoff`` in a clean clone
with an empty build folder: synthesis to GDS, the whole sign-off and the project's own checks.
Run 12, release 1.1's database, had taken run 11's databases up to the clock tree, so this run
shows that ``make`` rebuilds the released layout from committed files alone. It ended in
``SIGNOFF PASS`` with every own check passing, and every database it wrote is run 12's.

.. image:: 13-clean-rebuild.png
   :width: 480

Databases against run 12
------------------------

Each stage's database has the same MD5 sum as run 12's (run 11's up to the clock tree):
``1_2_yosys.v``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``5_route.odb``, ``5_4_eco.odb``, ``6_final.odb`` and ``6_final.v``. The
GDS differs from run 12's in 1,446 bytes, all of them in the time stamps of its library and
structure records, and has the same size. The layout picture is the same file as run 12's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 29 min 10 s (11 min 18 s in run 11), beside run 12's sign-off on 12 threads
   * - global placement
     - 7 min 52 s
   * - clock tree and repair
     - 21 min 39 s
   * - global route and repair
     - 33 min 40 s
   * - detailed route
     - 1 h 36 min on 12 threads, 33.7 GB at its peak, 0 violations after the same 7 iterations
       as run 12 (32,030 after the first). It was held for 4 minutes at its start while
       release 1.1's sign-off ran, and shared the machine with a CI run for 30 minutes
   * - ECO, final and GDS
     - the same log lines as run 12, for example
       ``eco: setup round 1, 14 endpoints under 0.0 ps, 5 cells to SLVT, worst setup slack 17.4 ps``

The whole run took 4 h (14:01 to 18:01 for the flow and the sign-off).

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 369 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  rtl          7 of 7 items passed, 1656 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures that ``--record`` wrote are run 12's, digit for digit (setup +10.6 ps at SS,
hold +7.6 ps at FF, 81.83 mW, 37,782 um2), so ``runs/signoff.csv`` is unchanged.

The project's own checks
------------------------

``make -f scripts/checks.mk check-targets`` with sign-off's parasitics, started beside the
sign-off once they were written, gave run 12's figures and ended in ``check-targets: all
passed``: SLVT share 5.0% of cells, hold cells 5.42% of standard-cell area, ``clk_core``
insertion 322.6 ps at SS and 212.3 ps at FF with 59.5 and 47.7 ps of skew among the unscheduled
flops, every scheduled group within 14.0 ps of plan at SS, idle power 12.9% of full load
(2.929 against 22.707 mW at SS), and the scan flush of all eight chains. ``make signoff``
ran ``check-targets`` again after the passing sign-off, with the same result.

In the same checkout, ``make x-check`` ended in ``X_CHECK PASS`` (no control output unknown
after reset, and the copy with ``evt_valid`` undriven failed as it must), and ``make bench``
passed all 16 bench cases, the four that only it runs (``v1_commit_bound``,
``v1_commit_bound_256``, ``v1_line_rate``, ``v2_error_queue``) among them.

What stays open or unchecked
----------------------------

* The ECO mode with new wires (``ECO_REROUTE=1``) stays off (design review M5).
* ``make views`` was not run on this database, since it is run 12's, whose views were written
  and read back.
