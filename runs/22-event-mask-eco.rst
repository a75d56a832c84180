The event mask ECO, wires kept through the global route
=======================================================

Run 22 is the ECO of change 1 at commit 107854a on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``, then ``make
eco-signoff`` with the same start and ``SIGNOFF_CORES=12``). It is run 21's method with the
cause that run 21 found removed: every wire that the ECO does not strip is set aside for the
global route's incremental end and put back after it, and the ECO fails if a net that it does
not route is left without a wire. The free list was run 21's 55 nets and the three of run 20's
list that had no wire in run 21 (58).

.. image:: 22-event-mask-eco-nets.png
   :width: 480

The same part of the die as runs 15 and 16's pictures (x 112 to 184 um, y 52 to 129 um): the
new cells in red and, in blue, the wires of the 294 nets that differ from release 1.1's. The
placement is run 16's (its pictures are byte for byte the same as this run's placement
pictures). ``flow/picture.py`` draws a list of nets' wires from this run on
(``PICTURE_NETS``).

The route
---------

::

    eco: 242 nets to route
    eco: 93862 wires kept through the global route
    eco: 242 nets to route, 58 listed nets free (0 listed nets are routed or special anyway)
    eco: 93804 nets held, 1777945 shapes
    violations after each pass: 556 231 230 29 13 8 8 0
    [INFO DRT-0267] cpu time = 01:49:24, elapsed time = 00:12:21, memory = 12957.86 (MB), peak = 15328.34 (MB)
    eco: routed after 1 attempts, 242 nets routed, 58 free
    eco: 209 release 1.1 cells to SLVT after routing

One route session; the ECO, final stage and GDS took 31 minutes.

Sign-off
--------

``SIGNOFF FAIL lassen_psr_eco1 (not signed off): 24 passed; failed: routing, drc, lvs, goals;
open: equiv``.

* ``goals``: ``nets_rerouted`` 294 (241 stripped and 53 of the 58 free; no held net changed),
  under the goal of 600. The item fails only because the pending row for it is now unused
  ("nothing fails under the pending row ...: remove the row").
* ``frozen`` passes; ``slack`` passes with +10.9 ps setup at SS and +7.4 ps hold at FF (shift);
  clocks, power, IR, gate-level simulation, bench, coverage and mutants pass.
* ``routing``: 146 violations, ``drc``: 42 (corner-to-corner spacing on M2 and M3, M4
  spacing), ``lvs``: 12 shorts, among them held nets' wires through the new mask flops (for
  example ``_003127_`` to the inside of ``event_mask[9]``). Each of the 146 routing violations
  names a net that the ECO routed or left free, or a new cell, and 107 held nets in all.
* ``equiv``: 23 GHASH accumulator bits undecided again, the tool row (``make eco-equiv-cones``
  stands in; it did not run after this sign-off: ``make eco-signoff`` stops when the sign-off
  fails, before the project's checks and ``make eco-equiv-cones``).

So the router's own count, 0, was not a check: it does not judge every rule between its new
wires and the held wires, which it takes for fixed special shapes, and it does not report a
held wire over a new cell's inside. The held method needs a design rule check with every wire
back as a normal wire.

Next
----

``eco/check_route.tcl`` runs sign-off's kind of check (``drt::check_drc`` with the guides
removed) on the routed database, in a session of its own, over the box of the cells on the
ECO's nets and its new cells, 5 um wider. The held nets named in a violation with one of the
ECO's nets or cells go onto the free list, and make routes again in a new session. On run 22's
database it found 994 markers in the box, 144 of them with the ECO's nets, naming 89 held nets
(``eco/free_nets.txt`` now holds them), and 27 single-net markers on the ECO's nets (end-of-line
and spacing markers that name one net only, of the kind that the box holds 850 more of on
untouched nets and that sign-off's routing list does not hold). That check ran without the new cells' list, which run 23's
ECO writes; run 23 uses it.
