The event mask ECO, each route checked with every wire back
===========================================================

Run 23 is the ECO of change 1 at commit 5041f12 on run 12's database (``make eco-flow
ECO_START=build/run12/results/asap7/lassen_psr/base/6_final.odb NUM_CORES=12``). After each
held route session, ``eco/check_route.tcl`` checks the routed database in a session of its own
with every wire back as a normal wire (``drt::check_drc`` with the guides removed, as sign-off's
routing check runs it), over the box of the cells on the ECO's nets and its new cells, 5 um
wider (here 15.4 to 229.2 um by 9.0 to 164.8 um, since the scan enable and reset nets reach
across the die). The held nets named in a violation with one of the ECO's nets or cells go
onto the free list, and make routes again in a new session, at most four. The free list
started from the 147 nets of ``eco/free_nets.txt`` (run 21's 58 and the 89 that the check
found on run 22's database).

The sessions
------------

The edits and the global route took 6 minutes; each route session 20 to 25 minutes at 12
threads (peak near 21 GB) and each check about 5 minutes.

.. list-table::
   :header-rows: 1

   * - session
     - free nets
     - router's violations after each pass
     - check: markers in the box, with the ECO's nets or cells, held nets named
   * - 1
     - 147
     - 666 271 245 20 2 2 0
     - 1,122, 115, 52
   * - 2
     - 199
     - 729 342 323 30 0
     - 1,067, 66, 19
   * - 3
     - 218
     - 761 316 336 20 3 3 0
     - 1,059, 58, 9
   * - 4
     - 227
     - 747 338 340 43 2 0
     - 1,069, 68, 12

The violations that name a held net are mostly corner-to-corner spacing on M3 and M2 between
a new or free wire and a held one, a rule that the router did not apply against the held
shapes. The sessions named 89 held nets on run 22's database, then 52, 19, 9 and 12. The
markers left that name only the ECO's own objects (46 to 49) are end-of-line, spacing and
corner markers of a single net, of the kind that the box holds about 1,000 of on untouched
nets and that sign-off's routing list does not hold.

Result
------

After the fourth session the check still named 12 held nets, so make stopped (``eco: no
routed database after 4 route sessions``) and the run has no database and no sign-off. The
free list had reached 239 nets (481 routed or free, under the bound of 600). Each freed net is
routed again and may end up next to another held wire, so the list shrank only slowly, and
each session costs about half an hour. The held method is left here (its last state is commit
5041f12, with ``eco/route.tcl``, ``eco/check_route.tcl`` and ``eco/free_nets.txt``).

Next
----

Run 24 goes back to run 17's route, in the ECO's own session with no net held, so that the
router judges every rule against every wire, and keeps run 22's fix: the wires that the ECO
does not strip are set aside for the global route's incremental end. Runs 16 and 17 counted
241 stripped nets, 274 nets whose wires that step destroyed and 202 neighbours that the router
moved, so about 440 are to be expected, under the goal of 600.
