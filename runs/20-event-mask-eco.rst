The event mask ECO, held nets guided with every wire back
=========================================================

Run 20 is the ECO of change 1 at commit 5a0dabf on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``), the last of
the held-wire attempts. As run 19, it holds every routed net that the ECO does not route and
lets go, after five passes, the held nets named in the violations left. For their global route
it now puts every held net back (wires restored, no net special), and holds them again after.

::

    eco: 242 nets to route
    [INFO GRT-0014] Routed nets: 238
    eco: 93470 nets held, 1766582 shapes
    eco: route round 1, 123 violations left
    eco: 53 held nets named in the violations are let go and routed
    [INFO GRT-0014] Routed nets: 53
    eco: 93417 nets held again
    [ERROR DRT-0218] Guide is not connected to design for net _074082_
    Error: event_mask.tcl, 872 eco: detailed route stopped: DRT-0218

The same 35 nets stopped the router as in run 19. So the global route is not the cause: a net
that was special during one detailed route cannot be routed by the next one in the same
session, with release 1.1's guides, with guides from a global route with the other nets held
(runs 19 and the start at 816e085), or with none held (run 20), and with the access points
cleared or not. What the router keeps of such a net between its runs is not known.

The run stopped in the ECO script, so it has no database and no sign-off.

Where this leaves ``nets_rerouted``
-----------------------------------

Three different attempts after run 16 have missed the goal of 600:

.. list-table::
   :header-rows: 1

   * - attempt
     - runs
     - result
   * - SLVT swaps after routing
     - 17
     - 717, the final DEF byte for byte run 16's
   * - untouched wires held as fixed shapes, nets near the new cells free
     - 18
     - 741: no held net moved, but the router moved 500 of the 592 free nets
   * - every untouched wire held, the nets in the conflicts let go after a first round
     - 19, 20 (and the start at 816e085)
     - the router stops on ``DRT-0218`` at 35 of the 53 nets let go

The best figure stays 717 (runs 16 and 17). The ECO script is back at run 17's method (commit
faca27e's ``eco/event_mask.tcl``), which routes to 0 violations, so that ``make`` builds that
database; the held-wire method's last state is commit 5a0dabf. What is left to try: find the
nets in conflict in a separate session (a held route of five passes), and in the ECO's own
session leave exactly those free from the start, so that no net is routed after being special.
