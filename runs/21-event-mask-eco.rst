The event mask ECO, routed in sessions of its own
=================================================

Run 21 is the ECO of change 1 at commit 420c537 on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``), the fourth
attempt at ``nets_rerouted``. The ECO is now two scripts: ``eco/event_mask.tcl`` makes the edits
and the global route and writes ``6_eco_routable.odb``; ``eco/route.tcl`` routes in a session
of its own. That session holds every routed net that the ECO does not strip (as runs 18 to 20:
wires copied as fixed special shapes, the wire object set aside and put back after the route)
except the nets listed in ``eco/free_nets.txt``. A route that ends with violations against held
wires writes the held nets named in them, added to the list, and make runs the route again in a
new session with that list, so that no net is ever routed after being special in the same
session, which stopped runs 19 and 20 on ``DRT-0218``. The list started from the 56 nets named
in run 20's first-round violations.

The route
---------

The edits and the global route took 6 minutes; each route session about 23 minutes at 12
threads, with a peak near 20 GB.

::

    eco: 242 nets to route
    6_1_route_1:
    eco: 242 nets to route, 53 listed nets free (3 listed nets are routed or special anyway)
    eco: 93417 nets held, 1759332 shapes
    violations after each pass: 1351 392 321 36 11 7 7 2 2 2 2 2 2
    eco: 2 held nets named in the violations; 55 nets free next time
    6_1_route_2:
    eco: 242 nets to route, 55 listed nets free (0 listed nets are routed or special anyway)
    eco: 93415 nets held, 1758807 shapes
    violations after each pass: 1425 376 309 14 5 5 0
    eco: routed after 1 attempts, 242 nets routed, 55 free
    eco: 209 release 1.1 cells to SLVT after routing

The two violations left by the first session were shorts on M2 between new nets and the held
nets ``net11689`` and ``net9966``.

Sign-off, ``frozen`` and ``goals`` only (``--only frozen,goals``)::

    PASS  frozen       6 of 6 items passed, 197 s
    cells_added 170, cells_removed 0, cells_moved 0, cells_resized 209, nets_rerouted 597

``nets_rerouted`` came out at 597, under the goal of 600 by three. (``goals`` itself reports
errors in such a partial run, for the bench and area figures that it did not measure.)

Why 597 and not about 300
-------------------------

A comparison of sign-off's start and final DEF, each net's segments sorted, gives the same 597
nets: 241 of the 242 stripped, 52 of the 55 free, and 304 nets that no step of the ECO meant to
route. Those 304 had no wire in ``6_eco_routable.odb``: 392 nets that the ECO does not strip
had lost their wires before the route, and the detailed router routed them anew, unasked, 304
of them differently. A probe on ``6_eco_placed.odb`` found the step: with the global router in
its incremental mode, one ``swapMaster`` of the swapped cell ``_146204_`` back to its release
1.1 flavor left its three nets' wires in place, and ``global_route -end_incremental`` then
destroyed all three. The ECO swaps 209 release 1.1 cells to SLVT for the setup of the new
paths and, since run 17, swaps them back before the route (and to SLVT again after it), all
inside the global router's incremental window; the nets at those cells are the 392.

The same comparison on the DEFs of the earlier runs gives:

.. list-table::
   :header-rows: 1

   * - run
     - nets_rerouted
     - stripped
     - wires lost at the global route's end
     - other nets moved by the router
   * - 17 (run 16's DEF)
     - 717
     - 241
     - 274
     - 202
   * - 18
     - 741
     - 241
     - 296
     - 204
   * - 21
     - 597
     - 241
     - 304
     - 52 (of the 55 free)

So runs 16 and 17 did not move 475 untouched nets only by repairing around new wires, as their
records read: 274 of them had lost their wires at the global route's end. Run 18's record reads
that its 500 others were all among the 592 nets left free; 296 of them were in fact nets
without wires, which its script neither held nor counted as free.

Next
----

Run 22 sets every wire that the ECO does not strip aside for the global route's end and puts it
back after it, and fails if a net that the ECO does not route is left without a wire. The free
list goes on from this run's 55, with the three nets of run 20's list that had no wire here
kept on it, since held they may cross the new pins.

Run 21's database was rebuilt over by run 22 (same folder); its placement is run 16's, so run
16's pictures show it.
