The event mask ECO, other wires held during the route
=====================================================

Run 18 is the ECO of change 1 at commit 85384c5 on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``), the second
attempt at ``nets_rerouted`` after run 16. Run 17 had shown that the router moves the wires of
untouched nets wherever it repairs around the new ones. So this ECO holds the other wires: for
the route, every routed net that the ECO does not route becomes a special net, its wires are
copied as special (fixed) shapes and its own wire object is set aside; after the route the
copies go and the wire is put back as it was.

How the method was found
------------------------

Probes on run 16's placed database (``6_eco_placed.odb``, 242 nets stripped, 8 threads) showed
three things before the run:

* With the guides that release 1.1's route left on the held nets, the router stopped at once
  (``DRT-0218``, guide not connected to the design): the held nets' guides are dropped.
* With every other net held, the route worked, 1.79 million shapes held in 20 to 30 s, but
  the router's write-back crashed in ``dbITerm::setAccessPoint``. Clearing the access points
  that release 1.1's route stored in the database avoided the crash.
* With everything held, the violations fell from 1,209 to 92 after five passes and then
  stayed: 67 shorts on M2 and 25 end-of-line and spacing errors, all where held wires cross
  the new cells' pins, which no pass can move.

Two first starts of the script let the 53 held nets named in the violations after five passes
go and routed again: the first (not committed) put back release 1.1's guides on them, the
second (commit 816e085) gave them guides from a new global route. The router stopped with
``DRT-0218`` both times, in the second on 35 of those nets, at pins that their guides missed. Run 18 therefore left free, from the
start, the 592 nets with a wire or via on M1 or M2 within 0.1 um of a new cell, held the other
92,878, and routed once to the end.

The route
---------

::

    eco: 242 nets to route
    eco: 92878 nets held, 1720855 shapes; 592 nets near new cells left free
    [INFO DRT-0199]   Number of violations = 1730.
    [INFO DRT-0199]   Number of violations = 492.
    [INFO DRT-0199]   Number of violations = 447.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 92878 held nets have their wires back
    eco: routed after 1 attempts, 242 nets routed again

Sign-off, ``frozen`` and ``goals`` only (``--only frozen,goals``)::

    PASS  frozen       6 of 6 items passed, 220 s
            fail nets_rerouted: 741 (at most 600)

A comparison of sign-off's start and final DEF, each net's segments sorted, gives the same 741
nets: the 241 routed nets whose wires changed (one of the 242 came back as it was) and 500
others, all of them among the 592 left free. No held net changed. So holding works, but the
router rips up and moves nearly every free net in the part of the die where it works, and the
free set has to be as small as the conflicts at the new pins. The run was not signed off
further; its placement is run 16's, so run 16's pictures show it.

Next: hold every net again, let go after the first round only the held nets named in the
violations left, and clear the access points once more before their global route, since the
router's write-back after a route with special nets is the likely source of the pins that
their guides missed (commit 2e6c5dc, run 19).

Later finding (run 21)
----------------------

Of the 500 nets counted above as moved among the free ones, 296 were nets whose wires the
global route's incremental end had destroyed before the route; the script neither held them
nor counted them as free, and the router routed them anew. See runs/21-event-mask-eco.
