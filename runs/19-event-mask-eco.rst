The event mask ECO, held nets let go after a first round
========================================================

Run 19 is the ECO of change 1 at commit 2e6c5dc on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``). After run 18
it holds every routed net that the ECO does not route (93,470 nets, 1,766,582 shapes), routes
for five passes, lets go the held nets named in the violations left, clears the stored access
points again, gives those nets guides by a global route and routes again.

The first round was the same as in the earlier start at commit 816e085::

    eco: 242 nets to route
    eco: 93470 nets held, 1766582 shapes
    [INFO DRT-0199]   Number of violations = 1297.
    [INFO DRT-0199]   Number of violations = 369.
    [INFO DRT-0199]   Number of violations = 340.
    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 123.
    eco: route round 1, 123 violations left
    eco: 53 held nets named in the violations are let go and routed
    [INFO GRT-0014] Routed nets: 53
    Error: event_mask.tcl, 859 eco: detailed route stopped: DRT-0218

The router again stopped with ``DRT-0218`` (guide not connected to the design) on 35 of the
53 nets, after warnings that their pins were not covered by their guides. Clearing the access
points did not change that. The guides that worked, those of the first round, came from the
global router's incremental update begun before any net was held; the failing ones came from a
global route with 93,417 nets held as special shapes, which hide the pins around the new cells
from the global router. So the next run puts every held net back for the global route of the
nets let go and holds them again after it (run 20).

The run stopped in the ECO script, so it has no database and no sign-off. Its log was
overwritten by run 20's; the lines above were read from it before that.
