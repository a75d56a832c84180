Lassen-PSR plan
===============

Lassen-PSR is the UADP subscriber receiver of the TSN edge controller. It takes the frames that
the switch forwards, checks and decrypts them with AES-GCM, rejects replays, and lands each
DataSetMessage in a double-buffered process image that the CPU reads over AHB-Lite. It is one
flat block in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 11 SRAMs. What the ports and registers
show is specified in the interface document; this page is the implementation plan: units,
memories, clocks, resets, the skew schedule, scan, power and the floorplan, with the budgets
that size them.

Data flow
---------

Data flows from west to east. A frame enters the two-clock FIFO on ``clk_sw``. The parser reads
its header once with a look-ahead pointer, looks up every DataSetWriterId in the hash table,
and asks crypto for the key of the first matched reader's group. It then rewinds to the frame
start and streams the frame a second time: the header into GHASH as AAD, the payload through
the AES counter-mode engine, the decrypted DataSetMessage headers back into the parser, which
sends one sequence compare per DataSetMessage to seqcheck and writes accepted key-frame bodies
into the inactive image copies, and finally the tag. When the tag passes, seqcheck flips the copy
bits of every accepted reader in one cycle and writes the new writer states back.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ingress``
     - ``clk_sw``, ``clk_core``
     - AXI4-Stream slave, two-clock FIFO with committed and look-ahead read pointers
   * - ``parser``
     - ``clk_core`` (gated)
     - byte aligner, header and DataSetMessage parsing, message control, frame-level errors
   * - ``match``
     - ``clk_core`` (gated with the parser)
     - two-way hash lookup and reader configuration
   * - ``crypto``
     - ``clk_core`` (gated)
     - key window, AES engine, GHASH, the two tag comparators
   * - ``seqcheck``
     - ``clk_core`` (gated with the image), sweep timer ungated
     - writer-state compare and update, commit queue, timeout sweep
   * - ``image``
     - ``clk_core`` (gated with seqcheck)
     - image writes, copy and committed bits, read hold
   * - ``events``
     - ``clk_core`` (gated)
     - pending bits, error queue, counters, event port
   * - ``hostif``
     - ``hclk``, ``clk_core``
     - AHB-Lite slave, toggle handshake, registers, table access

The tag check follows the recomputation scheme of P. Maistri, P. Vanhauwaert and R. Leveugle,
"A Novel Double-Data-Rate AES Architecture Resistant against Fault Injection" (sections
"Concurrent Error Detection Schemes", temporal redundancy, and "Operation modes", the Double
mode): the same
engine computes the tag mask E(K, J0) twice, in two separate passes into two registers, and two
comparators of different form, ``(S xor EJ0a) == T`` and ``(S xor T) == EJ0b``, must both pass.
A transient fault in either pass or either comparator then rejects the message instead of
accepting a forged one. As its section "Vulnerabilities" notes, the scheme does not cover the
control logic or a fault repeated identically in both passes.

Messages pass through crypto one at a time and in arrival order. The payload of a message starts
only after the previous message's result, so a reader's copy bit never flips while one of its
bodies is being written, and writer-state compares see every earlier commit.

Unit interfaces
~~~~~~~~~~~~~~~

The units meet on valid/ready streams and one-cycle pulses, all on ``clk_core`` or its gated
branches. The main ones are listed below; the port lists in the RTL are the reference.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - ingress
     - parser
     - ``rd_valid``, ``rd_data``, ``rd_keep``, ``rd_last``, ``rd_user``, ``rd_perr``;
       ``rd_take``, ``rd_rewind``, ``rd_release``
     - FIFO word at the look-ahead pointer; consume, rewind to the committed pointer, free up
       to the look-ahead pointer
   * - parser
     - match
     - ``lk_*`` request, ``res_*`` result
     - lookup of (PublisherId type and value, WriterGroupId, DataSetWriterId); reader and its
       configuration word
   * - parser
     - crypto
     - ``msg_*``, ``aad_*``, ``pay_*``, ``tag_*``; ``key_*``, ``plain_*``, ``result_*``
     - key request, AAD and payload beats of 8 bytes, the tag; key hit, plaintext beats, pass
   * - parser
     - seqcheck
     - ``cmp_*``
     - one compare per DataSetMessage with a reader; ``cmp_accept`` tells the parser whether
       to write the body
   * - crypto
     - seqcheck
     - ``result_valid``, ``result_pass``
     - the tag result, which commits or drops the queued compares
   * - parser
     - image
     - ``wr_*``
     - body word for a reader's inactive copy
   * - seqcheck
     - image
     - ``commit_valid``, ``commit_readers``
     - the readers to flip, one cycle after the tag result
   * - parser, seqcheck
     - events
     - ``perr_*``, ``serr_*``
     - frame-level and DataSetMessage errors
   * - image, seqcheck
     - events
     - ``commit_set``, ``timeout_*``
     - pending commit and timeout bits
   * - hostif
     - each table's unit
     - ``<table>_host_*``
     - one table access, performed in the first cycle that the pipeline leaves the SRAM free

Memories
--------

Every SRAM sits behind a wrapper (``sram_256x64``, ``sram_256x128``, ``sram_64x256``,
``regfile_32x46``) with read data in the cycle after the access. The behavioral models of the
macros are testbench files, because the kit ships a model that ORs writes for ``fakeram``, one
with the wrong ports for ``fakeregfile_32x46`` and an empty stub for ``fakeram7_64x256``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - unit
     - word
   * - ``fifo_lo``, ``fifo_hi``
     - ``fakeregfile_32x46``
     - ingress
     - one FIFO word of 92 bits: 64 data, 8 keep, last, user, 8 even byte parity, 10 zero;
       bits 45:0 in ``fifo_lo``
   * - ``hash_way0``, ``hash_way1``
     - ``fakeram_256x128``
     - match
     - hash entry
   * - ``reader_cfg``
     - ``fakeram_256x64``
     - match
     - reader configuration
   * - ``key_window``
     - ``fakeram7_64x256``
     - crypto
     - key or group entry
   * - ``writer_state``
     - ``fakeram_256x64``
     - seqcheck
     - writer state
   * - ``image0`` to ``image3``
     - ``fakeram_256x64``
     - image
     - copy 0 in ``image0`` (words 0 to 255) and ``image1``, copy 1 in ``image2`` and ``image3``

The entry formats are those of the interface document. The SRAM Liberty is typical only
(218 ps access, 50 ps setup and hold), so timing adds 10% to it and every SRAM-related figure
here is an estimate.

Budgets
-------

Loops at SS
~~~~~~~~~~~

Three loops must close in one 1,000 ps cycle: the AES round with its key step, the GHASH digit
step, and the writer-state compare and update with forwarding. The clock budget is 1,000 ps
less 30 ps of setup uncertainty and about 25 ps of flop setup, and the 5% derate takes another
45 ps of the logic, which leaves about 900 ps of register-to-register logic and wire. The
AES round (S-box, ShiftRows, MixColumns, AddRoundKey, with the key step in parallel) is the
deepest of the three.

The SRAM paths are the reason for the skew schedule. A read takes 218 ps plus 10% (240 ps)
after the SRAM clock, and the address and write data must arrive 55 ps before it. A path from an
SRAM through a compare into a loop register that sits beside the SRAM therefore has about
1,000 - 30 - 240 - 25 = 705 ps at zero skew. Clocking the key window, writer-state and image
SRAMs 60 to 100 ps early gives those read paths the time back, at the cost of the paths that
write into them, which are short by construction (registers drive the SRAM inputs).

Commit bound
~~~~~~~~~~~~

The copy bits flip within 14 core cycles after the tag's last byte leaves the FIFO, at
``GHASH_DIGIT_BITS`` = 32 and without AHB contention, for any number of DataSetMessages up to
16. The last ciphertext block and the length block take 2 x 128 / 32 = 8 cycles in GHASH, the
two tag compares 2, and the flip 1, which is 11 cycles and leaves 3 of margin. The sequence
compares were made while the headers were decrypted, and the word that holds the tag's last byte
stays in the FIFO until both E(K, J0) values are in, so nothing else waits for the tag. So does a
frame's last word, whose length and flags are read from the head of the FIFO.

Throughput
~~~~~~~~~~

AES takes one round per cycle: 11 cycles a block with 128-bit keys and 15 with 256-bit keys,
so the engine decrypts 16 bytes in 11 ns (11.6 Gb/s) or 15 ns (8.5 Gb/s). GHASH at 32 bits a
cycle takes 4 cycles a block and stays ahead of AES anywhere in the accepted range of 16 to 64
bits. Each message also costs three AES blocks (H and E(K, J0) twice) and a key lookup. The
smallest secured AES-256 frame of 60 bytes, at the 5 Gb/s of subscribed traffic, leaves 96 ns
for all of it: 3 x 15 + 15 = 60 cycles in the engine, and the rest for the header pass, the
lookups and the commit. The testbench measures the three figures (cycles per block with 128-
and 256-bit keys from the difference of two message lengths, and the smallest-frame rate).

The engine computes H, then the first counter block, then the two E(K, J0), then the further
counter blocks. The first payload block is so decrypted while the masks are computed, and its
DataSetMessage header gives the payload length early; the later blocks come when they would
with the masks first, since the engine is busy throughout. A 60-byte frame (64 with an 802.1Q
tag) may end in padding, so its payload length is planned as the usual layout (a key frame with
a 3-byte header, or a keep-alive) and checked by the decrypted header. When the header says
otherwise, the frame is read again from the FIFO and crypto hashes it again from the AAD (a
rehash) with the same key, H and masks. So does a single DataSetMessage planned while its frame
still arrives, when the frame's end breaks the plan; a padded frame may then be read once more by
its content. Each pass starts again at the first counter block: crypto keeps it, also when it
is delivered in the rehash's cycle, or computes it again when a later block has replaced it (a
rekey), and an AES block stopped before its final round reloads the cipher key. A padded payload
uses that block alone, so its rehash lies inside the time the masks take. A DataSetMessage
without a reader is skipped by its Sizes entry without reading its header, in one cycle when
empty. ``make throughput-layouts`` streams 59 accepted layouts back to back on the RTL at both
digit widths and fails on any under 5 Gb/s; on the RTL of release 1.5 the slowest is 5.17 Gb/s
and the smallest AES-256 frame 5.71 Gb/s.

GHASH digit width
~~~~~~~~~~~~~~~~~

``GHASH_DIGIT_BITS`` sets the width of the GF(2^128) digit multiplier, the main size lever. It
is planned at 32 and may be set from 16 to 64 after the first synthesis, to come nearest the
planned size. The whole design was synthesized at each setting with the flow's own synthesis
(slow corner, speed script):

.. list-table::
   :header-rows: 1

   * - ``GHASH_DIGIT_BITS``
     - cells
     - area with macros
     - commit bound
   * - 16
     - 80,937
     - 18,708 um2
     - broken: the last two GHASH blocks take 16 cycles
   * - 32
     - 85,597
     - 19,184 um2
     - 11 of 14 cycles
   * - 64
     - 94,325
     - 20,344 um2
     - 7 of 14 cycles

Every setting is well above the estimate of about 50,000 cells; the crypto unit alone is about
30,000 at 32 bits, 8,000 of them in the 20 table S-boxes that the AES round needs to close in
one cycle. The setting nearest the estimate, 16, breaks the commit bound, so the digit width
stays at 32. The counts at 16 and 64 come from the RTL of commit bf9bf13 and the one at 32 from
that of df95bc3, which differ only in the event unit.

Outline
~~~~~~~

The core is a 1.4:1 rectangle at 54% starting utilization. With 8,783 um2 of macros and the
standard-cell area of the first synthesis, the core area is (cells + macros) / 0.54. The plan's
first estimate of about 6,000 um2 of cells gives 196 by 140 um; the run records give the figure
from each synthesis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``clk_core``
     - 1.000 ns
     - 30 ps
     - 8 ps
     - SoC PLL
   * - ``clk_sw``
     - 3.200 ns
     - 100 ps
     - 8 ps
     - switch core, asynchronous
   * - ``hclk``
     - 2.000 ns
     - 60 ps
     - 8 ps
     - fabric, asynchronous
   * - ``scan_clk``
     - 10.000 ns
     - 100 ps
     - 8 ps
     - tester, shift mode only

Each of ``clk_core``, ``clk_sw`` and ``hclk`` passes one clock mux at its root, which selects
``scan_clk`` when ``test_mode`` is 1. In the ``func`` mode ``test_mode`` and ``scan_en`` are 0;
in the ``shift`` mode both are 1 and every flop is clocked by ``scan_clk``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO write and read pointers
     - Gray code, two-flop synchronizers
   * - FIFO words
     - written into the regfile on ``clk_sw``, read on ``clk_core`` only behind the synchronized
       write pointer
   * - AHB request and response
     - toggle handshake with two-flop synchronizers; address, data and response words held
       stable while the toggle crosses
   * - ``tick_1us``
     - two-flop synchronizer and a rising-edge detector on ``clk_core``
   * - resets
     - each raw reset through two flops into every domain it clears

Every crossing is bounded in the constraints by a maximum delay that ignores clock latency, with
the hold check removed, so that a Gray pointer's bits arrive within one destination cycle of
each other.

Resets
~~~~~~

The reset pins are asynchronous and each is synchronized into every domain it clears:
``rst_core_n`` into ``clk_core`` and ``clk_sw`` (FIFO write side);
``rst_sw_n`` into ``clk_sw`` and ``clk_core`` (FIFO read side); ``hresetn`` into ``hclk`` and
``clk_core`` (the core half of the handshake and HOLD). The logic uses the synchronized level as
a synchronous reset. Both FIFO sides are reset together because the two pointers must restart
together. The AHB handshake is kept consistent differently: ``hresetn`` clears both halves, but
``rst_core_n`` is not synchronized into ``hclk``, because that would answer ERROR to a transfer
in the first ``hclk`` cycles after the pin rises. Instead the core half, while in reset, answers
every request at once with ERROR and keeps its acknowledge toggle equal to the request toggle,
so the ``hclk`` half never completes a transfer on a stale acknowledge and nothing is
repeated.

The minimum length of each reset is 64 ns. The slowest clock it must clear is ``clk_sw``
(3.2 ns): one cycle to capture the asynchronous edge, two for the synchronizer, one for the
root clock gate to open (every gate enable includes its domain's reset, because a synchronous
reset needs clock edges), and one edge with the reset applied, which is five cycles or 16 ns.
The FIFO and handshake resets in the other domains need the same count of their own, shorter
cycles. The 64 ns figure gives four times that margin and is what the testbench applies.

Clock gating and the tree
-------------------------

The idle-power target (standard-cell power with no traffic and AHB polling at most 15% of full
load) needs clock gates near the root. One integrated clock gate for each of parser and match,
crypto, seqcheck and image, and events sits at the centre of its registers and drives its own
subtree, so that the long wire from the north edge to the middle of the die is driven once, by
the root mux's tree. The tree builder moves the root mux and the gates further towards their
loads. The root muxes and gates and the tree's upper buffers are SLVT cells, because every flop
sees their delay, while the leaf buffers, which are most of the tree's leakage, stay LVT. The ingress read side, the hostif core half and the sweep timer stay ungated. A gate is
enabled while its units report work in progress, while a request arrives at them, during their
reset, and in scan shift (``scan_en`` on the test enable).

Unscheduled flops see at most 350 ps of insertion delay and 80 ps of skew. The scheduled groups
are the SRAM clock pins, one group per memory, and the three loop register groups. The first
schedule puts the key window, writer-state and image SRAMs 60 to 100 ps early and the loop
groups at 0. It is set from placed timing, stays within plus or minus 120 ps, and is realized
within 20 ps of plan at SS.

The tree builder never sees the SRAM clock pins. Once the flops' tree is built, each pin gets a
branch of its own: an SLVT BUFx12f beside the driver of a net in the pin's own gated tree, the
wire to the macro, and a second one beside the pin, which alone drives the pin's 25 fF. The
branch leaves the latest net from which it can still arrive in time, so an SRAM planned 80 ps
early leaves at the output of its clock gate, four or five buffer levels above the flops, and
delay cells (BUFx4f) in front of the first buffer make up any time left over. The first source
is chosen by an estimate of the branch's delay, 25 ps and 0.6 ps a micron of Manhattan length,
fitted to run 08's branches with global-route parasitics. The tree script then tunes each
branch against its measured arrival until it is within 6 ps of target, first with placement
parasitics and then again on a global route of the whole block, because the placement estimate
gives every clock wire the resistance of M5 while the router spreads clock nets over M4 to M7.
A branch whose arrival without delay cells is late moves one net up its own path towards the
root of its tree, and otherwise its delay cells are set. Since each step up is earlier, the
tuning ends within the tree's depth. An earlier version let a late branch jump to any net of
the tree by the estimate, which with 0.2 ps a micron left run 08's ``fifo_hi`` read clock, at
the core's left edge, on a net of the tree's right half 37.8 ps late, while the tree's upper
net measured 4 ps from its target. A branch cannot be faster than its two
buffers and its wire, so an SRAM far from its clock gate cannot be made as early as one beside
it. The loop groups are planned at 0 and need nothing beyond the tree.

A branch at the top of its path, the output of its clock gate, can still be late, because the
tree builder balances each gated tree as one sink of the tree above it and puts the delay that
brings the gate's flops level with the rest in front of the gate. In run 10 the key window's
branch left the crypto gate's output 27.4 ps late at global route, behind two BUFx12f
balancing buffers. Such a branch therefore moves that delay below the gate
(``skew_lift_gate`` in ``flow/skew.tcl``): the chain of single-sink buffers in front of the
gate's clock input is taken out of the gate's input, placed at the gate and put between the gate's
output and everything it drove but the SRAM branches. The gate's flops see the same buffers
and keep their arrival, the branch gains the chain's delay and its delay cells are set again,
and the gate's enable check loses the chain's delay from its setup slack. On run 10's tree
with placement parasitics the move took the branch 30.0 ps earlier, made the 2330 crypto
clock pins 3.8 ps later on average and the enable check 32.1 ps tighter; in run 10's
sign-off views that check had 65.0 ps of setup slack at SS. In run 11 the script moved the two
buffers in its first placement round, the key window's clock came out 7.5 ps early against
plan at SS with sign-off's parasitics (24.7 ps late in run 10), and the enable check kept
43.6 ps of setup slack at SS.

The schedule is kept in ``flow/skew_schedule.txt``, which the tree script applies and the clock
check measures against. The placed timing of the trial run set the first schedule: no SRAM read
path was short of time (285 ps of slack or more), while SRAM inputs missed hold by up to 13 ps,
so the key window, writer-state and image SRAMs were planned 80 ps early and everything else at
0. The sign-off timing of run 05 then moved the hash ways and the reader configuration to 40 ps
early. The SRAM inputs need 50 ps of hold at every corner, and at FF the worst hold slack into
these three was 16.9 to 31.7 ps. The hash ways, whose clocks were 25 ps late, were under the
flow's 20 ps repair margin. At SS their inputs had at least 290.9 ps of setup slack, and no
endpoint whose worst path starts at one of them had less than 531 ps. At 40 ps early their
inputs keep more than 250 ps of setup, and their hold gains 40 ps at SS and less at FF. The
schedule as now planned:

.. list-table::
   :header-rows: 1

   * - group
     - plan (ps)
     - reason
   * - ``key_window``, ``writer_state``, ``image0`` to ``image3``
     - -80
     - read paths after a 240 ps access, inputs written from registers
   * - ``hash_way0``, ``hash_way1``
     - -40
     - input hold (16.9 ps at FF in run 05), paid from 290.9 ps of input setup slack
   * - ``reader_cfg``
     - -40
     - input hold (31.7 ps at FF in run 05), paid from 326.5 ps of input setup slack
   * - ``fifo_lo``, ``fifo_hi``
     - 0
     - no read path short of time in the trial run
   * - ``aes_loop``, ``ghash_loop``, ``writer_loop``
     - 0
     - each loop starts and ends in its own group

The realized offsets below are those of run 31 ("The flow again from the global route, with the
fanout split"), from its final database with the flow's extracted parasitics and against
``flow/skew_schedule.txt``. ``make views`` writes this table (``scripts/views/skew_table.tcl``,
from the clock check at SS and FF) into ``build/views/skew_schedule.rst``, and it is copied
here. Offsets are in ps against the mean arrival at the unscheduled ``clk_core`` flops, and only
SS is held to the plan.

.. list-table::
   :header-rows: 1

   * - group
     - plan (ps)
     - SS (ps)
     - FF (ps)
     - SS against plan (ps)
   * - ``key_window``
     - -80
     - -74.7
     - -44.1
     - +5.3
   * - ``writer_state``
     - -80
     - -73.3
     - -45.7
     - +6.7
   * - ``image0``
     - -80
     - -77.3
     - -49.1
     - +2.7
   * - ``image1``
     - -80
     - -84.7
     - -55.9
     - -4.7
   * - ``image2``
     - -80
     - -71.5
     - -49.1
     - +8.5
   * - ``image3``
     - -80
     - -84.8
     - -56.1
     - -4.8
   * - ``hash_way0``
     - -40
     - -28.2
     - -14.4
     - +11.8
   * - ``hash_way1``
     - -40
     - -33.0
     - -18.4
     - +7.0
   * - ``reader_cfg``
     - -40
     - -36.5
     - -23.3
     - +3.5
   * - ``fifo_lo``
     - 0
     - -7.3
     - -8.3
     - -7.3
   * - ``fifo_hi``
     - 0
     - -8.9
     - -7.2
     - -8.9
   * - ``aes_loop``
     - 0
     - +4.1
     - +5.3
     - +4.1
   * - ``ghash_loop``
     - 0
     - -1.7
     - +0.3
     - -1.7
   * - ``writer_loop``
     - 0
     - -2.8
     - -2.9
     - -2.8

In run 31 every one of the 14 groups is within the 20 ps tolerance at SS, the largest of them
``hash_way0`` at +11.8 ps. The ECO stage swapped the delay cells of four SRAM branches to another
flavor to bring them nearer the plan (``fifo_hi`` from -20.3 to -8.9 ps and ``hash_way0`` from
+16.0 to +11.8 ps by the stage's own measure). The flops outside the schedule see this insertion
delay and skew in the same run, within the 350 ps for every clock and the 80 ps of skew for
``clk_core``:

.. list-table::
   :header-rows: 1

   * - clock
     - unscheduled flops
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 10182
     - 261.2 to 333.3
     - 72.1
     - 163.8 to 224.5
     - 60.7
   * - ``clk_sw``
     - 29
     - 114.9 to 116.4
     - 1.5
     - 70.3 to 71.8
     - 1.5
   * - ``hclk``
     - 155
     - 166.5 to 178.8
     - 12.3
     - 105.8 to 114.7
     - 8.9

This design has one level, so its sign-off timing is flat timing of the whole block.

Scan
----

Every flop is a scan flop, in eight chains of about equal length stitched by location after
placement. A chain stays within one clock tree; where it must pass to another it goes through a
lockup latch. The trees follow each other in the order ``hclk``, ``clk_core``, ``clk_sw``, so
that each change of tree joins two clocks that already have a functional crossing with its
maximum delay. ``hclk`` and ``clk_sw`` share no crossing, and in run 05, whose chains went from
``hclk`` straight into ``clk_sw``, the scan path through ``scan_lockup_0`` was timed as a
synchronous path in the functional mode and missed setup by 125 ps. Inside the ``clk_core``
tree a chain visits the scheduled groups from the latest clock to the earliest, so that the
offsets do not eat shift hold, and no chain ends on a
synchronizer's first stage, nor passes from one into a lockup latch, whose input is a data input
in every mode. A lockup latch is clocked from its launching flop's tree, and the stitch places
it on that flop, but global placement then pulls it towards the other tree's flop that it
feeds: run 08 left ``scan_lockup_2`` 49 um from its ``clk_sw`` leaf buffer, with 64 ps of clock
slew at TT. Before detailed placement each latch therefore goes back beside its launching flop
(``flow/lockup_place.tcl``), so that the tree builder clusters it with that flop, and the long
wire is the latch's output, a data net. The scan ports stand in the RTL with ``scan_out`` tied
low until the chains are inserted.

The flow repairs against the functional constraints with ``scan_en`` and ``test_mode`` left
free and ``scan_clk`` timed beside the functional clocks (``constraints/flow.sdc``). Each scan
flop's Q-to-SI path gets hold repair, and so do the paths between trees that only the shift mode
times: in shift every flop runs on ``scan_clk`` through its own tree, so the crossings' first
stages and the output ports see the trees' insertion difference (run 05, repaired against the
functional clocks only, missed shift hold by up to 193 ps). ``scan_en`` gets a buffer tree. Its
own paths have no setup check there, because it is a static test control that both sign-off modes
hold by case analysis. After the tree, ``flow/test_nets.tcl`` buffers both test inputs by hand,
because repair leaves a net with kept loads alone and the tree builder moves the root muxes up to
200 um apart. ``scan_clk`` drives a buffer at the centre of the muxes, in their SLVT flavor, and
one beside each mux. ``test_mode`` gets an input buffer at its pin, the same two levels, and a
select inverter beside each mux.

Power and layers
----------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps and M8 and M9 straps,
with the block's supply pins along its M9 straps. Each SRAM is joined to M5 over its M4 pins by
a macro grid. Static IR drop is held to 3% per rail, counting 3 mW for each 256x64 SRAM, 5 mW
for each 256x128 and the 64x256, and 1.5 mW for each two-clock macro on top of the
standard-cell power of the workload.

The M5, M6 and M8 straps share a pitch of 5.4 um, and the M8 pairs lie half a pitch away from the
M6 pairs. M8 is fed from M5 by via stacks at their crossings, so M7 holds only the stacks'
landings, each 32 nm wide and 288 nm tall. The grid of run 05 put M8 on top of M6 and joined the
two along their whole length, and the M7 shape of that via, as wide as the core, gave the 54
markers of the deck's 640 nm limit on horizontal M7 width. pdngen builds no stack from M5 to M8
where an M6 strap lies in between, which is why the two layers are offset.

Idle power
~~~~~~~~~~

The specification allows the standard cells at most 15% of their full-load power while no
subscribed traffic arrives and the CPU polls over AHB. The project's check of it
(``check-idle-power``, run by ``make check-targets``) measures both at SS on the final netlist
and database with the flow's extracted parasitics and gate-level activity from the testbench.
The idle window runs from the first ``tick_1us`` of the ``idle`` case, which reads five
registers about once a microsecond, to its next frame (20 us). It holds 100 AHB transfers and
no stream beat. The full-load window is the first 20 us of the ``workload`` case with its frames
paced to 5 Gb/s, the most subscribed traffic that the block gets, and with the same five
registers read once a microsecond. Each frame then starts no earlier than its predecessor's
start plus that frame's own length at 5 Gb/s. The window holds 1,547 stream beats of 12,376
bytes (4.95 Gb/s), in frames of 120 and 248 bytes with 128-bit keys that all commit, and 103 AHB
transfers. The check prints both loads. It fails when the full-load window is more than 2% from
5 Gb/s or polls at less than 90% of the idle window's rate, and when the idle window carries a
stream beat or no AHB transfer. Macro power is left out of both.

On run 31's final database, with the flow's extracted parasitics, the check measures 2.938 mW
idle against 14.006 mW at full load, which is 21.0% and over the limit; leakage is 1.11 mW of
the idle figure by the check's own report (0.30 mW in flops, 0.66 mW in logic, 0.15 mW in the
clock tree), with 5.2% of the cells in SLVT. On run 28's database the check measured 3.045 mW
against 13.996 mW (21.8%), and on run 26's 2.949 mW against 13.489 mW (21.9%). A breakdown of run 26's idle window by cell class and clock tree
part, made for this analysis and not part of the check, gives the rest of this paragraph; it
was not made again on run 28 or run 31. Leakage is 1.06 mW of the idle power, 0.42 mW of it in the 3,931 SLVT logic cells and 0.30 mW in the 10,926 flops,
all LVT. The clock of hostif's 418 ungated core-side registers draws 0.86 mW with their share
of the ``clk_core`` trunk, that of the ingress read side's 251 registers 0.47 mW, the trunk's
dummy loads 0.14 mW, and ``hclk`` with hostif's bus-side registers 0.20 mW. Frames with 256-bit
keys cost more per byte, so the full-load window with 128-bit keys only is the stricter one. On
run 26's database after clock tree synthesis, with wires estimated from placement, a trial
outside the check with a paced window of 37 us whose bytes are half in 256-bit frames draws 15.302 mW against the check
window's 14.063 mW.

The figures of run 05 below, and of the trial on its database, take as full load the first
20 us of the ``workload`` case without pacing or polling (8.5 Gb/s). Run 05 drew 3.50 mW idle
against 23.18 mW at full load, which is 15.1%. Almost half of the idle figure is leakage. At SS
and 100 C a ``BUFx2`` leaks 6.4 times as much in SLVT as in LVT, and 46 times as much as in RVT,
so the 10,628 SLVT cells (11.5% of the cells) leak two thirds of it. Leakage of run 05 in the
idle window, in uW with the cell count in parentheses:

.. list-table::
   :header-rows: 1

   * - cells
     - SLVT
     - LVT
     - RVT
     - total
   * - logic
     - 1,034.1 (10,038)
     - 25.4 (1,492)
     - 95.4 (49,817)
     - 1,154.9
   * - buffers and inverters
     - 7.7 (169)
     - 86.2 (4,378)
     - 3.7 (5,247)
     - 97.6
   * - hold buffers
     -
     -
     - 18.0 (9,069)
     - 18.0
   * - flops
     -
     - 299.5 (10,922)
     -
     - 299.5
   * - clock tree (buffers, root muxes, clock gates)
     - 82.6 (420)
     - 55.1 (806)
     - 0.3 (122)
     - 138.0
   * - latches and ties
     - 0.2 (1)
     - 0.0 (117)
     -
     - 0.2
   * - total
     - 1,124.6
     - 466.2
     - 117.5
     - 1,708.2

The rest is the clock of whatever never stops. The four root gates stayed closed through the
window, so their branches and the 10,027 flops behind them drew 0.3 uW, and the polling itself
switched 7 uW of logic. The ungated parts of the trees and the clock pins of the ungated
registers drew the remainder (run 05, idle window, uW):

.. list-table::
   :header-rows: 1

   * - tree
     - part
     - cells
     - power
   * - ``clk_core``
     - root mux
     - 1
     - 5.5
   * -
     - trunk buffers
     - 103
     - 751.4
   * -
     - buffers at the FIFO read clock pins
     - 2
     - 21.8
   * -
     - root clock gates
     - 4
     - 5.7
   * -
     - gated branches
     - 1,183
     - 0.0
   * -
     - clock pins of ungated registers (hostif 389, ingress 263, sweep 49, synchronizers 9)
     - 710
     - 735.5
   * - ``clk_sw``
     - root mux, trunk and the FIFO write clock buffers
     - 11
     - 26.3
   * -
     - clock pins of registers
     - 29
     - 9.3
   * - ``hclk``
     - root muxes and trunk
     - 44
     - 149.5
   * -
     - clock pins of registers
     - 158
     - 81.5
   * -
     - data switching of all logic and buffers
     -
     - 7.0

Shared out over the clock pins that each tree buffer drives, AHB polling costs about 0.98 mW,
almost all of it the clock of hostif's 544 ungated registers and of the ``hclk`` tree. The
ingress read side and the FIFO clocks take about 0.56 mW, the sweep timer with its period
register about 0.09 mW, and the trunk's share to the root gates about 0.06 mW.

The largest single part is the leakage of SLVT logic, and most of those cells sit on paths with
slack to spare in the routed database. The ECO stage therefore runs
``flow/vt_recovery.tcl`` on the routed database with both corners, the flow's constraints and
the extracted parasitics loaded. It moves every data cell one flavor slower (SLVT to LVT, LVT
to RVT) while the worst path through the cell keeps 10 ps of setup slack, in rounds until no
cell qualifies, and puts back the swaps near any endpoint that falls under that margin or misses
hold where it did not, or by more. Clock tree cells, root muxes, clock gates, flops and latches
keep their flavor, because the tree realizes the skew schedule and a flop's clock pin load
depends on its flavor. The kit's three flavors differ only in their implant layers, so no cell
moves and no wire changes. Each swap is listed in ``vt_recovery.rpt`` among the stage's reports.

A trial on a copy of run 05's final database gave the figures below. Its idle and full-load
power come from the check's power script (``scripts/idle_power.tcl``) on the trial database
with run 05's extracted parasitics and run 05's gate-level activity, since the swaps change no
net and no logic function. Timing is from the flow's present constraints, which time
``scan_clk`` beside the functional clocks, with the same parasitics, so the figures for all path
groups differ from those in run 05's own record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - trial on run 05's database
   * - cells swapped
     -
     - 10,060 (5,081 SLVT to RVT, 973 SLVT to LVT, 4,006 LVT to RVT)
   * - SLVT cells
     - 10,628 (11.5%)
     - 4,574 (4.9%)
   * - standard-cell leakage, idle window
     - 1.708 mW
     - 1.093 mW
   * - idle power
     - 3.502 mW
     - 2.886 mW
   * - full-load power
     - 23.176 mW
     - 22.344 mW
   * - idle against full load
     - 15.1%
     - 12.9%
   * - setup WNS at SS, ``clk_core``
     - -11.5 ps
     - -11.5 ps
   * - setup WNS at SS, all groups
     - -491.5 ps (a scan path under a crossing's maximum delay)
     - -491.5 ps
   * - setup TNS at SS, all groups
     - -667.7 ps
     - -667.7 ps
   * - hold misses at SS, worst
     - 148, -192.5 ps
     - 109, -192.5 ps
   * - hold misses at FF, worst
     - 153, -133.9 ps
     - 152, -133.9 ps

In the trial, leakage fell to 1.09 mW, and the clock of the ungated parts (1.79 mW, unchanged)
became the largest part, with hostif's core-side registers as the largest share of it. Gating
those registers needs an RTL change after the freeze. The flops, all LVT, leak 0.30 mW and
would come next, once the clock checks have run on a database with RVT flops. The trial
database went through none of the routing, DRC or sign-off checks, and the ECO stage has not
yet run the script on a flow database.

Repair after routing
--------------------

Timing repair up to global routing works with estimated wires, and the router's wires are
longer and slower. On run 07 the estimate from placement showed one pin over the 320 ps slew
limit and a worst setup slack of -7.7 ps, while the extracted wires (the flow's and sign-off's
extraction agree) gave 41 pins and -51.9 ps. The resizer also estimates the wires of every net
that it changes, so its repair_timing judged its own moves too kindly: on run 07 it reported
+0.03 ps after 13 resizes while nothing had been checked against real wires.

The global-route stage therefore ends with one more slew repair, against a limit 15% below
Liberty's, followed by setup and hold repair with the stage's margins and new route guides
(``flow/grt_slew.tcl``). Run 11's routed wires left 48 pins over the limit, the loads of three
nets with SLVT drivers beside the key window that measured 283.4 to 312.7 ps with global-route
parasitics and up to 357.0 ps extracted, 14.2% more; no flavor swap could repair them. On run
11's tree the margin buffered 12 nets with 20 buffers and needed 3 more hold buffers, and
after the detailed route of run 12 the ECO's check with the extracted wires found no pin over
the limit. Sign-off's ``electrical`` check passed on run 12's final database at SS, TT and FF.

The ECO stage (``flow/eco.tcl``) starts from the routed database with its wires
extracted, and repairs slew and setup by procedures of its own (``flow/eco_sizing.tcl``) that
only swap cells with ``replace_cell``, which keeps every net's extracted parasitics. By default
it changes flavors only, because the kit's three flavors share footprints and pin shapes and
no wire has to move:

* the driver of each net with a pin over the slew limit gets its SLVT flavor;
* each ``clk_core`` SRAM branch more than 10 ps from its target swaps its delay cells, then its
  head and end buffers, one at a time and measured again (``flow/eco_skew.tcl``). A branch
  still late after that swaps the LVT buffers on its way up to the root, which the tree
  builder puts ahead of a clock gate to balance its subtree, so the whole subtree moves with
  it. Such a swap stays only while every other group and branch keeps within 20 ps of plan
  (or gets no worse), the skew among the unscheduled flops within 75 ps and the worst hold
  slack above 10 ps;
* the worst path to each functional endpoint under the margin gives its three slowest stages
  the SLVT flavor, in rounds, leaving clock tree cells alone. ``scan_en`` and ``test_mode``
  are held at 0 for this, because with them free the flow's constraints also time scan paths
  from ``clk_sw`` flops into ``clk_core`` flops under the crossing's maximum delay, which the
  functional mode never times and the shift mode times against ``scan_clk``.

The threshold-voltage recovery described under idle power follows, and since it judges setup
slack only, the slew repair runs once more after it. The extraction runs in a child session on
the database file (``flow/eco_extract.tcl``): OpenRCX reorders the wires of the database that it
extracts, and a database written after an extraction in memory lost the router's patches.

With ``ECO_REROUTE=1`` the stage also makes changes that need new wires before any of that: it
sets the delay cells of every ``clk_core`` SRAM branch again as ``check-clocks`` measures them
(``flow/eco_skew.tcl``), moving a late branch's head up one level of the tree, gives the
drivers of slew misses their next stronger size, splits the loads of a net whose strongest
driver is not enough into groups of at most 32 behind a ``BUFx12f`` each, and runs the
resizer's ``repair_design`` and hold repair. The nets on new, moved and resized cells lose
their wires and are routed again. On this OpenROAD the detailed router then routed every net of
the block again on top of the old wires (run 08: 2.7 million violations at 80% of its first
pass, 38 GB), so the mode is off until it has a whole detailed route's time and memory.

In trials on run 07's routed database with sign-off's parasitics, the repairs with new wires
allowed took the slew misses from 41 to 0 (four or five drivers resized, and in one trial a
129-load net split five ways), setup from -51.9 ps to between +0.3 and +11.1 ps with 19 to 29
cells moved to SLVT, and the FIFO read clocks from -31.5 and -20.0 ps to +4.9 and -2.3 ps
against plan, with hold unchanged at +14.1 ps. None of those trials was routed. Run 08's record
gives the figures of the flavor-only stage in the flow.

Floorplan
---------

Every macro has its pins on M4 along one short side, the west side in R0 and the east side in
MY, and M4 runs east to west, so a pin edge can only face east or west. Macros sit flush with a
core edge with a clear channel in front of the pin edge and the logic that uses them beside it.
The positions are fractions of the core computed by the floorplan script from the synthesized
area; the first arrangement is:

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - logic at the pin edge
   * - ``hash_way0``
     - west edge, bottom
     - MY
     - hash compare, in a channel of about 23 um
   * - ``hash_way1``
     - across that channel
     - R0
     - hash compare
   * - ``fifo_lo``, ``fifo_hi``
     - west edge, stacked above ``hash_way0``
     - MY
     - AXI4-Stream slave, FIFO pointers, aligner; the AXI4-Stream pins on the west edge above
       the FIFO
   * - ``reader_cfg``
     - north edge, west part
     - MY
     - parser and match control
   * - ``key_window``
     - north edge, middle
     - MY
     - key register, then the AES round and GHASH to the east and south-east
   * - ``writer_state``
     - north edge, east of the crypto logic
     - R0
     - seqcheck
   * - ``image0`` to ``image3``
     - south edge, a row with 8 um channels
     - R0
     - image writer above them, then hostif and events at the east edge

Clock pins enter in the middle of the north edge, AHB-Lite and the event port on the east
edge, and the scan pins other than ``scan_clk`` on the south edge.

Continuous integration
----------------------

``make test`` runs the functional sign-off beside the flow, and the flow decides the total. The
flow stops after global placement in ``build/ci`` (``scripts/ci.mk``), where the cells are
legalized for the checks but not resized, and its six checks then run side by side. Up to global
placement it builds the same databases as ``make flow-place``. The flow has 8 threads
(``NUM_CORES``) and the sign-off every core but two (``SIGNOFF_CORES``).

Timed step by step with 2 threads on a loaded machine, the flow's branch fell from 53 to 32
minutes (run 06, commit 4b97eb6), which with run 05's stage times on 8 threads makes about 23
minutes. That is over the 20 minutes that CI aims at, because synthesis (10 minutes on one core)
and the global placer (5.5 minutes) are almost all of it. Placing without the timing-driven mode
would bring CI to about 18 minutes, but CI would then judge another netlist than the full
flow's. Reusing the synthesized netlist of an earlier run with the same RTL, tools and settings
would save about 10 minutes, and needs a cache on the CI machine outside the checkout.

.. list-table::
   :header-rows: 1

   * - clean clone of
     - threads (flow, sign-off)
     - machine
     - ``.ci/run``
     - flow through placement
   * - 4d3b588 (release 1.0)
     - 4, 3
     - another sign-off beside it
     - 10 steps passed, 27 min 42 s
     - 24 min 19 s
   * - f891c8c (run 10)
     - 4, 3
     - otherwise idle
     - 10 steps passed, 29 min 29 s
     - 25 min 45 s
   * - 20c5348 (release 1.1)
     - 2, 2
     - beside a detailed route on 12 threads
     - 10 steps passed, 31 min 49 s
     - 25 min 50 s
   * - c181d4c (with change 1's patched copy)
     - 2, 2 (1 for the ECO configuration)
     - beside a detailed route on 10 threads
     - 12 steps passed, about 33 min
     - 26 min 39 s
   * - 3689aa9 (the RTL of release 1.3)
     - 3, 3
     - beside a detailed route on 12 threads
     - 10 steps passed, 19 min 22 s
     - 16 min 13 s
   * - e17726e (the RTL of release 1.4, with the layout throughput check and its fault run)
     - 3, 3
     - beside a placement and detailed route on 12 threads
     - 12 steps passed, 18 min 43 s (the two throughput steps 72 s)
     - 14 min 20 s
   * - 13f2ef5 (the RTL of release 1.4, with the global-route slew margin and the crossing list)
     - 3, 3
     - beside a detailed route on 12 threads
     - 12 steps passed, 19 min 51 s (the two throughput steps 64 s)
     - 16 min 59 s
   * - 24914eb (the RTL of release 1.5, with the clock-sink step of the tree stage)
     - 3, 3
     - beside a clock tree, global route and detailed route on 12 threads
     - 12 steps passed, 18 min 10 s (the two throughput steps 63 s)
     - 13 min 58 s
   * - 1f414c4 (release 1.5's flow and documents, before its run record)
     - 3, 3
     - beside the release run of sign-off on 8 threads
     - 12 steps passed, 19 min 59 s (the two throughput steps 71 s)
     - 15 min 10 s

Error event mask
----------------

EVENT_MASK is part of the RTL from release 1.3 on, and the whole flow builds it like every other
register. Releases 1.2 and 1.2.1 added it to release 1.1's routed database as a functional ECO,
with the RTL and test changes as patches applied to a copy of the sources. Those scripts and
patches stay in ``eco/`` (with their sign-off configuration, ``eco/lassen_psr_eco1.toml``), but
no make rule or CI step reads them any more. They run at commit fa6cbc8, and runs/14 to runs/25
record what they did.

The mask sits on the error valids just ahead of the error queue, whose endpoints had the least
setup slack of release 1.1 (+10.6 ps at ``entry_q[96]``, design review E5). Each error's valid is
masked by its own code, so a masked error reaches neither the queue nor its lost count, while
the counters and the events clock gate see the valid as it was.

Equivalence stand-in
--------------------

Sign-off's equivalence check can leave registers undecided at its conflict limit, which no
setting raises. It did so on 23 to 25 bits of the GHASH accumulator on the ECO databases of
releases 1.2 and 1.2.1, whose next states are wide XOR networks built differently by the two
syntheses. Such an item is listed against the command in ``signoff/pending``, with the register
that it leaves undecided named in the reason, and our own proof stands in (``make
equiv-cones``, part of ``make signoff``). It reads sign-off's list of points that are not
proved and fails on any line that is not an undecided bit of that register, and on a list that
names none. It then cuts both netlists at their registers with ``scan_en`` held at 0, and writes
each listed register's next state as a polynomial over GF(2) of the cut points, which is unique,
so two equal polynomials are a proof. It proves nothing about the registers that sign-off
itself proved, or about a register outside the list. Its fault cases must fail: the final
netlist with the D nets of two listed registers swapped, a list with a register that sign-off
found different, and a list with no undecided register. The proof assumes matching start states
and registers matched by name, as sign-off's own check does. Without a pending row for equiv the
target does nothing, since sign-off's own verdict then stands alone.
