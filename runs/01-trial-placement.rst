Trial placement at 1 GHz
========================

The first run of the whole RTL through synthesis, floorplan, power grid and placement
(``make ci-place``, 4 threads, RTL of commit df95bc3, ``GHASH_DIGIT_BITS`` = 32). Timing is with
ideal clocks and placement parasitics; hold is before the clock tree and hold repair.

.. image:: 01-trial-placement.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells after synthesis (ORFS, slow corner, speed script)
     - 85,597 (19,184 um2 with macros)
   * - placed cells, cell area, macros
     - 81,636; 10,466 um2; 8,783 um2
   * - core, utilization
     - 224.9 x 160.4 um (1.40:1), 53.4% before taps
   * - threshold voltages
     - LVT 19.8%, RVT 67.5%, SLVT 12.8%
   * - setup at SS (WNS / TNS)
     - clk_core +63.0 / 0 ps, clk_sw +886.0 / 0 ps, hclk +736.6 / 0 ps
   * - hold at FF (WNS / TNS)
     - clk_core -39.8 / -5,002 ps, clk_sw +14.8 ps, hclk +7.9 ps
   * - trial global route
     - no overflow; M2 38%, M3 30%, M4 17% used
   * - checks
     - placement gate in both modes, floorplan check (64 passed), its fault case fails as it
       must, early sign-off PARTIAL with every check run passing

The flow report's lines::

    cells 81636, cell area 10466 um2, macro area 8783 um2, core 36062 um2, utilization 53.4%
    threshold voltage shares of the cells: LVT 19.8%, RVT 67.5%, SLVT 12.8% (at most 28%)
    clk_core  setup slow worst slack     63.0 ps, total negative slack        0.0 ps
    clk_core  hold  fast worst slack    -39.8 ps, total negative slack    -5001.9 ps

The worst clk_core path runs from the host interface's operation address register through
the register read multiplexer into ``resp_rdata`` (890 ps of 953 ps); its fanout is buffered
by placement (a BUFx24 on ``op_addr_q``). No loop or SRAM path is the worst one with ideal
clocks. The hold misses are at the SRAM inputs, which is expected before the tree (the macros
need about 50 ps of hold at every corner) and is left to hold repair after the tree, with room
kept by soft blockages in front of every pin edge.

Earlier runs on an RTL snapshot of about 19:30 gave +0.5 ps at SS with routability-driven
placement; turning it off saved 3 minutes of global placement with no overflow at global
route either way, and the worst path moved with the RTL changes of the parser.

The synthesized netlist keeps both tag paths apart: it holds 128 flops each of
``u_crypto.u_tag_compare.ej0_a_q`` and ``ej0_b_q`` (the two E(K, J0) passes) and of
``check_a_q`` and ``check_b_q`` (the first XOR of each comparator form), counted by name in
``1_2_yosys.v``.

The early sign-off also passes every check that it runs on the synthesized netlist alone
(``signoff run --early`` on ``1_2_yosys.v``, RTL and constraints of commit 22154c8:
lock, constrained, exceptions and sdc pass, placement is not applicable).

What was not run: the clock tree, scan insertion, routing, and every sign-off check beyond the
early one. The placement is the trial netlist of the plan, so the SRAM-related timing rests on
the typical-only SRAM views and is an estimate.
