Lassen-PSR integration notes
============================

Lassen-PSR is handed to the SoC as one hard block, ``lassen_psr``, in ASAP7. It sits between
the TSN switch (AXI4-Stream on ``clk_sw``) and the CPU fabric (AHB-Lite on ``hclk``, events on
``clk_core``), and it needs one supply pair, three functional clocks, three resets, a
microsecond tick and the test controls. What it does at its ports is specified in the interface
document, and the plan explains how it is built. These notes give what the SoC team needs to
place, connect, clock, power and test it.

The figures below come from run 31, release 1.5, whose record is "The flow again from the global
route, with the fanout split". It built the RTL of commit bb32c1d from the global route to GDS
(the stages up to placement are those of run 29 and the clock tree that of run 30, on the same
RTL), and ``make signoff`` ran the sign-off on it. The sign-off passes, with 28 checks passed and
six that had nothing to judge. The project's own checks pass on the final
database with sign-off's parasitics, except idle power (see Open items). Every figure here can
be refreshed from ``make views`` and the record of a later run.

Views
-----

``make views`` writes the views into ``build/views`` from the final database and reads each one
back with the tool that uses it. ``VIEWS_RESULTS`` names the flow results to take, so a finished
run can be used as it stands, and ``VIEWS_SKEW_SCHEDULE`` the skew schedule that it was built
with, and ``VIEWS_DIR`` the folder to write. Run 31 was built with the schedule in
``flow/skew_schedule.txt``, so its views were made with::

    make views VIEWS_RESULTS=$(pwd)/build/run31/results/asap7/lassen_psr/base VIEWS_DIR=build/run31/views NUM_CORES=3

Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``lassen_psr.gds``, ``lassen_psr.odb``
     - layout and routed database, copies of the flow's final stage
     - KLayout (top cell, outline against the abstract), and OpenROAD in every step of the
       target
   * - ``lassen_psr.lef``
     - abstract: size, signal pins on their edges, supply pins on M9, M1 to M8 obstructed
     - OpenROAD (pin edges and layers, obstructions) under a wrapper netlist
   * - ``lassen_psr_ss.lib``, ``lassen_psr_ff.lib``
     - timing models of the functional mode at SS and FF
     - OpenROAD and OpenSTA: every timed port has an arc on its clock at both corners, and FF
       is faster than SS
   * - ``lassen_psr.v``, ``lassen_psr_pg.v``
     - final netlist, and the same with ``VDD`` and ``VSS`` connected for power-aware simulation
     - OpenSTA (both link, and every instance of the second is on both supplies)
   * - ``lassen_psr_ss.spef``, ``lassen_psr_ff.spef``
     - parasitics extracted with the flow's RC rules, one session a corner
     - OpenSTA on the netlist: every driver with a load is annotated (in run 31, 578 drivers
       have no load)
   * - ``lassen_psr_func.sdc``, ``lassen_psr_shift.sdc``
     - constraints of both modes as plain SDC, each exception with its reason above it
     - OpenSTA on the netlist: every object matched, and the constraints equal those of the
       project's own SDC
   * - ``skew_schedule.rst``
     - planned and realized clock offsets, insertion delay and skew at SS and FF
     - (a table for the plan)

The kit has one set of extraction rules, so the SS and FF parasitics are alike, and the corners
differ only in their cell libraries. The timing models leave out the port drive of the block's
own constraints, so that the SoC's real drivers take its place. The shift mode has no model:
it is timed flat with ``lassen_psr_shift.sdc``. The SRAMs' Liberty has no supply pins, so
OpenSTA links the macros' 22 supply connections in the power-aware netlist without checking
them. Power-aware simulation itself has not been run, because no simulator for it is installed
here. ``make views-faults`` runs each read-back on a damaged copy of its view and passes only
when every one of them fails.

Pins
----

The block is 229.241 um wide and 164.822 um high. Signal pins are on M4 on the east and west
edges and on M5 on the north and south edges, in the order that the pin placer chose. The
abstract has every coordinate. The ranges below are the pin centres of run 31, and they move
whenever the placement changes.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - position in run 31
   * - north
     - ``clk_core``, ``clk_sw``, ``hclk``, ``scan_clk``
     - (clocks)
     - x from 109.6 to 109.9 um, within 5 um of the middle
   * - north
     - ``rst_core_n``, ``rst_sw_n``, ``hresetn``, ``tick_1us``
     - asynchronous
     - x from 25.5 to 141.3 um
   * - west
     - ``s_axis_*`` (AXI4-Stream from the switch)
     - ``clk_sw``
     - y from 93.0 to 116.7 um, level with the ingress FIFO and just above it
   * - east
     - ``ahb_*`` (AHB-Lite slave)
     - ``hclk``
     - y from 0.8 to 156.5 um
   * - east
     - ``evt_*`` (event port)
     - ``clk_core``
     - y from 68.0 to 77.9 um
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - static, ``scan_clk``
     - x from 20.0 to 222.2 um

The AHB-Lite slave takes no ``hburst``, ``hprot`` or ``hmastlock``. It does not decode
``ahb_haddr[2:0]`` or ``ahb_htrans[0]``, which have no timing arc in the models.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own registers, so the SoC
sees the block as if its registers were clocked at that mean. The SDC writes this as
``-reference_pin`` on one register near the mean, and a comment above the budgets gives the mean
at SS and FF. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to
drive 10 fF. A longer wire or a weaker driver on the SoC side comes out of the SoC's share of the
cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - AXI4-Stream, ``s_axis_*``
     - ``clk_sw``, 3.2 ns
     - 1.4 ns, 0
     - 1.6 ns, 0 (``s_axis_tready``)
   * - AHB-Lite, ``ahb_*``
     - ``hclk``, 2.0 ns
     - 0.9 ns, 0
     - 1.1 ns, 0
   * - event port, ``evt_*``
     - ``clk_core``, 1.0 ns
     - 0.45 ns, 0 (``evt_ready``)
     - 0.4 ns, 0
   * - scan ports in the functional mode
     - ``clk_core``
     - 0.5 ns, 0
     - 0.5 ns, 0
   * - every port but the clocks, resets, ``tick_1us`` and the test controls, in shift
     - ``scan_clk``, 10 ns
     - 3.0 ns, 0
     - 3.0 ns, 0

For example, the switch must present ``s_axis_tdata`` at the block's pins no later than 1.4 ns
after the ``clk_sw`` edge reaches the block's registers, and it gets ``s_axis_tready`` 1.6 ns
before the next edge. The minimum delays of 0 mean that the block holds its own hold checks with
no help from the SoC's wires.

The resets and ``tick_1us`` are asynchronous. Each goes only to two-flop synchronizers, and the
wire from the pin to every first stage is held to 1 ns. ``tick_1us`` must be high and low for at
least 3 ns each.

Clocks
------

The three functional clocks are asynchronous to one another. Each enters a static clock mux at
its tree root, which selects ``scan_clk`` when ``test_mode`` is 1. The insertion delay inside
the block is given below for the registers outside the skew schedule (the scheduled SRAM and
loop groups are in the plan). The specification holds it to 350 ps so that it matches the
insertion of the switch and the fabric, and the SoC tree should reach the block's clock pins
that much earlier than the switch's and the fabric's registers. The port budgets count from the
mean register arrival in the last column, which is what the SDC's reference registers stand
for.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - unscheduled flops
     - insertion at SS
     - insertion at FF
     - skew at SS, FF
     - mean for the budgets at SS, FF
   * - ``clk_core``
     - 1.0 ns
     - 10,182
     - 261.2 to 333.3 ps
     - 163.8 to 224.5 ps
     - 72.1 ps, 60.7 ps
     - 259.0 ps, 166.2 ps
   * - ``clk_sw``
     - 3.2 ns
     - 29
     - 114.9 to 116.4 ps
     - 70.3 to 71.8 ps
     - 1.5 ps, 1.5 ps
     - 106.6 ps, 66.1 ps
   * - ``hclk``
     - 2.0 ns
     - 155
     - 166.5 to 178.8 ps
     - 105.8 to 114.7 ps
     - 12.3 ps, 8.9 ps
     - 158.4 ps, 101.3 ps

The insertion and skew columns are late arrivals with the 5% derate, a ``BUFx4_ASAP7_75t_R``
at the clock pin and the flow's extracted parasitics, from run 31 (``make views``, which runs
the same clock check as ``make check-targets``). The last column is the mean of early and late
arrivals over all registers of the clock, as the port budgets use it. In run 31 the registers
nearest those means are ``u_crypto.keystream_q[85]`` for ``clk_core``,
``u_ingress.u_write.write_gray[2]`` for ``clk_sw`` and ``u_hostif.u_ahb_slave.req_wdata[24]``
for ``hclk``. ``scan_clk`` enters through its own input buffer (``scan_clk_root_buf``, a
``BUFx12f``) and reaches every register through the three muxes in the shift mode, at a mean
of 304.5 ps at SS and 195.6 ps at FF by the shift SDC's reference.

Every scheduled group is realized within 11.8 ps of its plan at SS in run 31, against the
20 ps tolerance, and ``skew_schedule.rst`` gives each offset at SS and FF. The furthest from
plan is ``hash_way0``, 11.8 ps late (-28.2 ps against a plan of -40 ps), and ``fifo_hi`` is
8.9 ps early.

The Liberty models carry the insertion as clock tree path arcs. They are measured from an ideal
edge at the pin, with no driver, to every register and SRAM clock pin under the early and late
derates, so their range is wider than the table's and sits lower. For a rising edge:

.. list-table::
   :header-rows: 1

   * - clock
     - SS model, min to max
     - FF model, min to max
   * - ``clk_core``
     - 152.9 to 293.5 ps
     - 103.5 to 205.4 ps
   * - ``clk_sw``
     - 80.6 to 89.4 ps
     - 55.4 to 60.6 ps
   * - ``hclk``
     - 130.7 to 149.8 ps
     - 89.2 to 101.9 ps

Resets
------

``rst_core_n``, ``rst_sw_n`` and ``hresetn`` are active low and asynchronous at the pins. Each
is synchronized into every domain that it clears and then acts as a synchronous reset, so the
clocks must run while a reset is low. ``clk_sw`` and ``hclk`` may stop while their port is
idle and no reset is low. Each must be held low for at least 64 ns, which covers
the slowest clock it clears (five ``clk_sw`` cycles: the capture, two synchronizer stages, the
root clock gate and one edge in reset, 16 ns) four times over. They may be asserted alone or
together, in any order. SRAM contents survive every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - while it is low
   * - ``rst_sw_n``
     - the AXI4-Stream side in ``clk_sw`` and the FIFO read side in ``clk_core``. A frame
       being read is dropped, and frames in the FIFO are lost
     - ``s_axis_tready`` low
   * - ``rst_core_n``
     - all ``clk_core`` state, the FIFO write side in ``clk_sw``, and the core half of the AHB
       handshake
     - ``s_axis_tready`` low, ``evt_valid`` low, every AHB transfer answered with ERROR
   * - ``hresetn``
     - the AHB slave in ``hclk``, the core half of the AHB handshake and the read hold
     - a transfer is held for at most four ``hclk`` cycles with ``ahb_hreadyout`` low and then
       completes OKAY without effect, unless the reset ends meanwhile, when it may be performed

A reset of one domain alone leaves the other domains running. Only the FIFO, whose two
pointers must restart together, and the AHB handshake follow a reset into another domain. For
example, ``rst_sw_n`` alone drops the frame in flight and empties the FIFO, while the CPU keeps
reading the image over AHB-Lite and the event port keeps working.

The interface document (section Resets) is the reference for what each reset clears, and its
Read hold section says how software recovers from a reset between two transfers. A port's
output follows its reset only once the reset has passed the synchronizer and the root clock
gate, within five cycles of that domain's clock after the pin falls. Before the first reset
after power-up the outputs are not defined. A transfer in the first cycle after a reset ends
is accepted normally.

Test mode
---------

``test_mode`` selects ``scan_clk`` at all three clock roots. It is a static control: the muxes
are plain AND-OR cells, so it may change only while the clocks are stopped. ``scan_en`` selects
the scan inputs of every flop and opens every clock gate. Both are 0 in normal operation, and
both are held by case analysis in the constraints. ``test_mode`` enters through one buffer
(``test_mode_port_buf``), so the SoC's driver sees a single input load. Every flop is a scan
flop, and ``scan_clk`` shifts them at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in``, ``scan_out`` bit
     - flops in run 31
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - the chain number
     - 1,367 each
     - inverted
   * - 7
     - the chain number
     - 1,368
     - not inverted

The 10,937 flops shift in 1,368 ``scan_clk`` cycles, 13.7 us a load at 100 MHz. A chain that
passes from one clock tree to the next goes through a negative-level lockup latch, clocked by
the tree it leaves. In run 31 the chains visit the ``hclk``, ``clk_core`` and ``clk_sw`` trees
and end on a ``clk_core`` flop, with three lockup latches:

.. list-table::
   :header-rows: 1

   * - latch
     - from
     - into
   * - ``scan_lockup_0``
     - ``hclk``
     - ``clk_core``
   * - ``scan_lockup_1``
     - ``clk_core``
     - ``clk_sw``
   * - ``scan_lockup_2``
     - ``clk_sw``
     - ``clk_core``

Each latch is placed beside the flop that launches into it before the clock tree is built, so
the tree builder clusters it with that flop. In run 31 ``scan_lockup_2`` sits 3.6 um east and
0.5 um north of its ``clk_sw`` leaf buffer (``clkbuf_2_3__f_sw_clk``), where run 08 had left it
49 um away with 64 ps of clock slew at TT. In run 31's sign-off no clock pin is over 60 ps at
TT, and the worst is 32.5 ps at a reset synchronizer (``u_bus_rst_bus.sync_meta_q``).

The scan flush of run 31 (``make check-targets``) shifted a pattern through all eight chains of
the final netlist with no wrong bit, in a simulation without delays, and found the chain lengths
and polarities above. The lockup latches and their clocks are those of the final netlist.
Shift-mode timing is met in the sign-off of run 31, with a worst hold slack of +40.2 ps at SS
and +14.3 ps at FF and a worst setup slack of +872.4 ps at SS.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS (0.7 V at TT). Both are
pins on M9 over the whole height of the core, and the SoC grid must land its M9 straps on them.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width and length
     - x of the left edges
   * - ``VDD``
     - M9
     - 11
     - 1.6 um by 160.4 um (y from 2.151 to 162.549 um)
     - 7.152 um, then every 21.6 um
   * - ``VSS``
     - M9
     - 11
     - 1.6 um by 160.4 um
     - 3.952 um, then every 21.6 um

Inside, M1 and M2 rails follow the cell rows, M5 and M6 straps run on a 5.4 um pitch, and each
SRAM's M4 supply pins join the M5 straps. The M8 straps lie half a pitch away from the M6
straps and are fed from M5 through via stacks, and M8 joins M9. Vias from M6 straight up to M8
would draw M7 shapes that break rule M7.W.2, which is why M8 is offset. Sign-off's ``drc``
passes on run 31 (3 of 3 items). Signals use
M1 to M7 only, and the abstract obstructs M1 to M8, so the SoC routes no signal over the block
and keeps its own M8 off it.

Static IR drop in run 31 is 2.31% on ``VDD`` (16.1 mV at 0.7 V, worst at the ``fifo_lo``
macro) and 2.36% on ``VSS`` (16.5 mV, worst at ``fifo_lo``), against the
specification's 3% per rail, with the supplies fed over the M9 pins. This is an estimate. It
rests on the workload's 84.2 mW at TT, of which 61.2 mW are in the SRAMs and come from their
typical views and the specification's macro power (3 mW for each 256x64, 5 mW for each 256x128
and the 64x256, 1.5 mW for each two-clock macro). The SoC's own drop up to the M9 pins adds to
it, so the 3% has to be shared between the levels.

SRAM views
----------

The kit's SRAM Liberty is typical only (218 ps access, 50 ps setup and hold), and the same
view serves the SS and FF corners. The constraints derate its arcs by 10% instead of 5%. Every
figure that depends on an SRAM is therefore an estimate: the SRAM paths' slack, the realized
offsets of the SRAM clock groups, the power and the IR drop.

Open items
----------

The sign-off of run 31 passes with nothing open in it. ``signoff/pending`` lists one target
that the project checks itself and that release 1.5 misses:

.. list-table::
   :header-rows: 1

   * - item
     - state
     - effect on integration
   * - idle power (``targets:idle_power``)
     - 21.0% of the full load at 5 Gb/s with AHB polling (2.938 mW against 14.006 mW at SS),
       over the 15% limit
     - the standby budget must allow about 2.9 mW of standard-cell power at SS with no traffic

Every accepted frame layout of ``make throughput-layouts`` (59 of them, the interface
document, Throughput) streams at 5 Gb/s or more on release 1.5's RTL at both GHASH digit widths,
the slowest at 5.17 Gb/s, so on those layouts ``s_axis_tready`` does not hold the switch back at
the rated load. This is measured on the RTL, not on the final netlist.

The commit bound holds for every message of the twelve bench runs of run 31's sign-off, the
cases of design review V1, V4 to V7 among them, and ``gatesim`` plays the same runs on the
final netlist.

Also not run for these notes: a second extraction corner (the kit has one set of rules),
power-aware simulation, and any timing with SRAM views other than typical.

Refreshing these notes
----------------------

After a later full run, the figures come from these places:

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - pin positions, supply straps, block size
     - ``build/views/lassen_psr.lef``
   * - port budgets and the mean arrivals they count from
     - ``build/views/lassen_psr_func.sdc`` and ``lassen_psr_shift.sdc``, comments above the
       budgets
   * - insertion delay and skew, realized offsets
     - ``build/views/skew_schedule.rst`` (also the plan's skew table)
   * - the models' clock tree path arcs
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pins in
       ``build/views/lassen_psr_ss.lib`` and ``lassen_psr_ff.lib``
   * - chain lengths and polarity
     - the scan flush of ``make check-targets``
   * - lockup latches and the trees they join
     - the ``scan_lockup_*`` instances of ``build/views/lassen_psr.v``
   * - IR drop, power, open items
     - the sign-off report of the run, ``signoff/pending`` and the design review
