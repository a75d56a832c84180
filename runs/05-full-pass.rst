First routed pass with GDS and the whole sign-off
=================================================

The whole flow from synthesis to GDS on the RTL of commit 7fb1076 (the RTL is unchanged since
d216790), in ``build/lassen_psr`` with 8 threads up to global routing and 10 for detailed
routing. The flow scripts are those of commit dc3b6a6 up to the tree and global routing. The
run started from synthesis because the RTL had changed since run 03.

.. image:: 05-full-pass.png
   :width: 480

Changes against run 03
----------------------

Four changes went in before this run, each from a report of run 03 or of a trial tree built on
run 03's placement (placement parasitics, platform clock wire RC):

* The flow repairs against ``constraints/flow.sdc``, the functional constraints with
  ``scan_en`` free. Run 03 left the Q-to-SI paths without hold repair and ``scan_en`` as one
  unbuffered net of 10,918 pins. With a 500 ps budget on ``scan_en`` the repair after the tree
  found 8,802 SE pins failing, none of which sign-off times, so ``scan_en`` now has a false
  path for setup in the flow only.
* No scan chain passes from a synchronizer's first stage into a lockup latch (the crossings
  miss of run 03), and the root clock gates' test enables hang on a buffer of their own,
  because placement stopped on them when buffering ``scan_en``::

      [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

* The clock pins sit in the middle of the north edge. In the trial tree they were 90 um west of
  the middle, and the wire to the mux, which the tree builder moves to the centre of its loads,
  cost about 100 ps before the mux.
* The root gates start at the centre of their registers, and the root muxes, the gates and the
  tree's 125 trunk buffers are SLVT, while the 600 or so leaf buffers stay LVT. The trial tree's
  ``clk_core`` insertion went from 435-560 ps to 354-454 ps at SS with these changes.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 85,587 cells
   * - placement
     - 20,244 um2 with macros, 56% of the core; setup WNS -9.4 ps at SS (ideal clocks);
       10,922 scan flops in eight chains of 1,365 and 1,366, two lockup latches
   * - clock tree and repair
     - 8,795 hold buffers (+3.1% area), hold at +20 ps margin everywhere; one setup endpoint
       left (below); 20,508 um2
   * - global route and repair
     - no overflow (M2 41.7%, M3 33.6%, M4 24.6%), 741,516 um of wire; 274 more hold
       buffers; 21,174 um2, 59% of the core
   * - detailed route
     - 0 violations after 5 iterations (30,474 after the first pass, then 4,011, 2,999, 108
       and 1), 1 h 43 min on 10 threads, 34 GB at its peak
   * - final
     - 219,376 instances with fill and taps; the flow's own extracted timing has clk_core at
       -11.5 ps (GHASH accumulator) and the scan lockup path at -125 ps

The timing ECO stage (``flow/eco.tcl``) was not run on this database for want of time. The
final stage and the GDS were made from the routed database with ``do-5_route do-finish
do-gds`` of the flow on 14 threads, which is the path that ``make signoff`` now takes; the ECO
is a target of its own (``make flow-eco``) until it has run on this block.

Clock tree
----------

With the router's wires the tree meets both of its own limits at SS, which the placement
estimates (the platform's clock wire RC) had put at 309 to 444 ps and 136 ps of skew
(``make check-targets``, 6_final.spef)::

    SS clk_core: 10163 unscheduled flops, arrival 263.3 to 341.9 ps, mean 293.8 ps
    PASS SS clk_core insertion delay 341.9 ps, limit 350 ps
    PASS SS clk_core skew among unscheduled flops 78.6 ps, limit 80 ps
    FF clk_core: 10163 unscheduled flops, arrival 166.9 to 220.8 ps, mean 186.8 ps

``clk_sw`` sees 111 to 112 ps and ``hclk`` 182 to 210 ps at SS. The skew schedule is still off
in seven groups (ps against the mean ``clk_core`` arrival):

.. list-table::
   :header-rows: 1

   * - group
     - plan
     - SS
   * - ``key_window``
     - -80
     - -56.9
   * - ``writer_state``
     - -80
     - -65.7
   * - ``image0`` to ``image3``
     - -80
     - -46.2, -48.4, -53.0, -58.9
   * - ``hash_way0``, ``hash_way1``
     - 0
     - +26.5, +25.4
   * - ``reader_cfg``, ``fifo_lo``, ``fifo_hi``
     - 0
     - +2.9, -16.9, -16.1
   * - AES, GHASH and writer-state loops
     - 0
     - -5.4, -8.6, +3.1

The taps that the script can reach are not early enough for the image SRAMs and the key
window, because the tree builder moved the gates towards the centre of their registers, and the
hash ways end up late behind their own buffers.

Sign-off
--------

``signoff run signoff/lassen_psr.toml -j 10 --record`` on this run's GDS, database and netlists
took 38 minutes and ended::

    SIGNOFF FAIL lassen_psr (not signed off): 24 passed; failed: rtl, drc, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv``, which ``--record`` writes (run 07's sign-off has since rewritten it): 85,576 cells after
synthesis, 12,230 um2 of cells in a 35,967 um2 core, 585,376 um of wire, 81.7 mW on the
workload (59.5 mW of it in the SRAMs, whose power is the locked estimate) and 1.59% of static
drop (11.1 mV) with the supplies fed over the M9 pins. LVS traced every pin and port to its net
(the kit has no LVS deck), routing found no open or short, and gatesim, equiv, crossings and the
functional checks passed. The misses, each in ``signoff/pending``:

* ``slack`` setup in func: the scan path from ``scan_lockup_0`` (a latch on the ``hclk`` tree)
  into the first ``clk_sw`` flop of chain 0 misses by 125 ps at SS. Sign-off times the SI
  input in func mode too, and nothing in the constraints relates ``hclk`` and ``clk_sw``, so
  the half cycle from an ``hclk`` fall to the next ``clk_sw`` rise binds. Seven GHASH
  accumulator endpoints miss by 5 to 11.5 ps from ``u_crypto.u_ghash.active_q``.
* ``slack`` hold in shift: 86 endpoints, worst -193 ps from ``write_gray[3]`` into the
  write-pointer synchronizer, and output hold at 61 to 66 of 108 ports. In shift mode every flop
  is on ``scan_clk``, so the crossings' functional D paths become same-clock hold checks that
  the flow, which repairs the functional constraints, never saw.
* ``electrical``: 42 pins over the 320 ps slew limit at SS, all on the ``test_mode`` net to the
  root muxes and their select inverters (worst 845 ps), which the flow leaves alone because the
  constraints hold it by case analysis; and ``scan_clk`` reaches the mux inputs with no buffer.

* ``rtl``: from random states, ``ahb_hreadyout``, ``ahb_hresp`` and 166 registers fed by the AHB
  slave's state differ from the RTL, and ``u_parser.aad_start[1]`` has no partner. Synthesis
  recoded the slave's 3-bit state enum into six flops (``state_q[3]`` to ``state_q[5]`` have no
  partner), so encodings that reset never reaches behave differently. The bench passes on both
  netlists (gatesim), and equiv proves the final netlist equal to the synthesized one, but the
  synthesis must keep the encoding for this check to close.
* ``drc``: 54 markers of M7.W.2 ("Max. horizontal width of M7 : 640nm") in the 79 of 391
  windows that the deck ran on, each a pair of M7 shapes across the whole core width at one
  height. Where the flow draws them is not yet found. 172,749 markers in 18 rules that stock
  blocks break too are not judged.

A second run of the four failing checks with these rows in place (``--only
slack,electrical,drc,rtl``) showed each of them open and nothing else failing.

What went unchecked or was not run: the ECO stage; a second extraction corner (one set of RC
rules serves both); the SRAM timing rests on typical-only views.

The project's own checks (``make check-targets`` on this run's final database and SPEF):
SLVT share 11.5% (28% allowed), hold cells 9,069 taking 5.41% of the standard-cell area
(under 10%), the clock figures above, and idle power 15.1% of full load at SS (3.502 mW against
23.176 mW of standard-cell power, 15% allowed), which stays a miss. The scan flush shifted a
pattern through each of the eight chains of the final netlist with no wrong bit.
