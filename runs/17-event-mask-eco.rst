The event mask ECO, SLVT swaps after routing
============================================

Run 17 is the ECO of change 1 at commit faca27e, run with ``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``. It tested the
cause that run 16's record gave for ``nets_rerouted``: that the detailed router moves the wires at
release 1.1 cells whose master the ECO had turned to SLVT before routing. Run 17 routes those
cells with their old flavor and swaps them after routing.

The answer is no. The router's passes are the same as run 16's, and the final DEF is byte for
byte run 16's::

    eco: 170 cells added
    eco: 209 release 1.1 cells to SLVT in place
    eco: 242 nets to route
    [INFO DRT-0199]   Number of violations = 2224.
    [INFO DRT-0199]   Number of violations = 419.
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed after 1 attempts, 242 nets routed again
    eco: 209 release 1.1 cells to SLVT after routing

    $ cmp build/eco1/flow/results/asap7/lassen_psr/base/6_final.def <run 16's 6_final.def>
    (no difference)

Only sign-off's ``frozen`` and ``goals`` ran on it (``signoff run signoff/lassen_psr_eco1.toml
-D start=... --only frozen,goals``)::

    PASS  frozen       6 of 6 items passed, 238 s
            fail nets_rerouted: 717 (at most 600)

(The other goals report no figure in a run of only these two checks.) So the swapped cells do
not move the router; the 298 moved nets at them in run 16 were there because those cells lie on
the timing paths to the new logic, in the same part of the die where the router repairs its new
wires. The router's own search and repair moves neighbouring wires wherever a new wire is
put in, whatever their cells' flavor.

This was the first of the attempts at ``nets_rerouted`` after run 16. The next holds every wire
that the ECO does not route as a fixed shape during the route (run 18).

Later finding (run 21)
----------------------

The reading above is wrong. The swap back to the old flavor before routing also happens inside
the global router's incremental window, and ``global_route -end_incremental`` destroyed the
wires of the 392 nets at the swapped cells whatever flavor they routed with; 274 of run 17's
717 were such nets. See runs/21-event-mask-eco.
