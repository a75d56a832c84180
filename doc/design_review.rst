Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. A second reading of the plan against the
requirements added cases C1 to C6. Each row gives the failing case, its severity, the fix now in
the plan or the interface document, and the testbench run (``+test=NAME``) or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two or more DataSetMessages, one read and one write per reader on the single-port
       writer-state SRAM after the tag put the last flip at 11 + 2k cycles, past the 14-cycle
       commit bound; a sweep every microsecond also took half of that port.
     - serious
     - Writer states are compared as each header is decrypted; results wait in a 16-entry
       commit queue; all copy bits flip in the cycle after the tag compare; write-backs go
       ahead of the sweep, which runs every ``sweep_ticks`` ticks. At most 16 DataSetMessages.
     - ``multi`` and ``workload`` (1, 2 and 16 DataSetMessages, bound asserted); pipeline
       model
   * - R2
     - The CPU reads a region while two messages of the same writer commit, and gets words from
       two messages under the same copy bit.
     - serious
     - Read hold register: a held reader's flip waits for release, and a further message for
       it is dropped while the flip waits.
     - ``hold``; message model
   * - R3
     - 24 commits while ``evt_ready`` is low, or 64 timeouts in one sweep, overflow a 16-entry
       event queue, and the CPU cannot tell which readers committed.
     - serious
     - One pending bit per reader for commit and for timeout, fed by priority encoders; only
       errors use the counted queue.
     - ``multi``
   * - R4
     - A legal header with a large Count puts the security header past the 256-byte FIFO; the
       FIFO stays full and the block hangs.
     - serious
     - The security header must end within 248 bytes, else the frame is dropped to its last
       beat with HEADER_LIMIT.
     - ``errors`` (one word over the limit, and a truncated frame, each followed by a good
       frame)
   * - R5
     - After scan shift or from a random start, a root clock gate's enable resets to 0 under a
       synchronous reset, so its subtree never sees the reset.
     - serious
     - Every gate enable includes its domain's reset; the reset length counts the gate's
       latency.
     - ``reset_all`` from a random start; gate-level simulation from random and all-ones starts
   * - R6
     - ``hresetn`` alone resets one half of the AHB toggle handshake, so the next transfer
       completes on a stale acknowledge; ``rst_core_n`` alone repeats the last transfer.
     - serious
     - ``hresetn`` clears both halves; while the core half is in reset it answers every
       transfer with ERROR and keeps its acknowledge equal to the request, so nothing stale
       or repeated completes.
     - ``reset_ahb``, ``reset_core``, ``reset_all``
   * - R7
     - ``hash_way0``, the FIFO pair and ``reader_cfg`` did not fit on the west edge together.
     - serious
     - FIFO pair above ``hash_way0``, ``reader_cfg`` on the north edge, AXI4-Stream pins above
       the FIFO.
     - first floorplan run; floorplan check in CI
   * - R8
     - A north-edge macro cannot face logic below it, since every pin is on one short side.
     - minor
     - An orientation per macro in the floorplan, with the logic beside each pin edge.
     - first placement and its SRAM path timing
   * - R9
     - Three extra AES blocks per message hide the 11-cycle rate in any per-message average.
     - minor
     - Cycles per block come from the difference of two message lengths; a third figure holds
       the smallest AES-256 frame to 5 Gb/s.
     - ``workload`` figures
   * - R10
     - A 15-bit count of microseconds cannot express common receive timeouts.
     - minor
     - The timeout counts sweep periods of ``sweep_ticks`` microseconds.
     - ``timeout`` (more than 32,768 ticks at a shortened tick)
   * - C1
     - After a key change the nonce sequence restarts at 1, and a writer state without a key
       field rejects a million valid messages as replays; accepting any restart would let an
       old-key message be replayed.
     - serious
     - The writer state keeps a 4-bit key generation (SecurityTokenId bits 3:0, taken from the
       timeout count's width): newer restarts the nonce sequence, older is rejected, equal is
       compared as before.
     - ``replay`` (key change, then a replay of the older token)
   * - C2
     - A keep-alive flips the copy bit and shows the previous message as new; a delta frame
       mixes fields of two messages.
     - serious
     - A keep-alive updates the writer state and timeout only. Delta frames and events are
       rejected (UNSUPPORTED), and a key frame body must be exactly the reader's length.
     - ``replay`` (keep-alive), ``errors`` (delta frame)
   * - C3
     - A minimum frame carries Ethernet padding, so the last 16 bytes are not the tag, and
       UADP has no total length.
     - serious
     - With one DataSetMessage its size is its header plus the reader's ``data_bytes``; with
       several, Sizes give it. Only a minimum frame (60 bytes, or 64 with an 802.1Q tag that a
       switch inserted) may carry bytes after the tag.
     - ``errors`` (padded 60-byte and tagged 64-byte frames commit)
   * - C4
     - A message authenticated with one group's key commits to a reader of another group.
     - serious
     - Each DataSetMessage's reader must belong to the group of the key in use, else GROUP.
     - ``errors``
   * - C5
     - A core reset clears the copy bits but not the SRAMs, so unauthenticated data in copy 0
       appears committed.
     - serious
     - A committed bit per reader, cleared by the core reset and set by its first flip; the
       region is invalid while it is 0.
     - ``reset_core``; message model
   * - C6
     - Some sets of 256 keys cannot be placed in two ways of 256 under fixed hash functions.
     - serious
     - Seeded hash functions in which the seed enters before a multiplication, so a new seed
       changes which keys collide; software retries with another seed. A set that fails under
       every seed tried stays possible, and software must report it.
     - ``hash``
   * - M1
     - The message model found that a zeroed writer state has key generation 0, so a publisher
       whose token bits 3:0 are 8 to 15 is rejected for ever.
     - serious
     - A writer state with valid = 0 skips the sequence, nonce and generation checks.
     - ``replay``; message model
   * - M2
     - The message model found that a core reset after the flip and before the write-back
       leaves the old writer state, so that message can be accepted once more after the reset.
     - minor
     - Open: the write-backs do not complete through a core reset. The exposure is one replay
       of a message that was accepted within 16 cycles before a core reset.
     - message model (counterexample kept as a failing run of ``make model``)
   * - M3
     - The message model found that a reset between the CPU's transfers clears HOLD, so a read
       under the hold can mix two messages without an error.
     - minor
     - The read protocol reads the committed bit with the copy bit and reads HOLD back before
       releasing it, and reads the region again if HOLD changed.
     - message model
   * - M4
     - The pipeline model found that a host write of a writer state can be overwritten by the
       write-back of a message compared before it.
     - minor
     - Software writes a writer state only while its reader is disabled and has no frame in
       flight.
     - pipeline model
   * - M5
     - The pipeline model found that a host write between the sweep's read and write is undone
       and the timeout count comes back.
     - serious
     - Any write to the entry being swept drops the sweep's write.
     - pipeline model
   * - M6
     - The pipeline model found that dropping the whole commit queue on a failed tag also drops
       the previous message's write-backs.
     - serious
     - A failed tag or an aborted frame drops only its own entries.
     - pipeline model; ``errors``

Open findings from verification
-------------------------------

Work on the surviving mutants turned up two differences between the RTL and the interface
document, and later probes from the ports found three faults that stopped or misled the
receiver and a throughput shortfall. Each fault was fixed with its failing bench case as the
reason. Every case runs in one of the twelve runs that sign-off executes, chained behind
another case where needed.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - id
     - case
     - status
   * - V1
     - The commit-bound assertion in ``message_control`` fired at 14 cycles against 13 on a legal
       sign-only key frame (UInt16 PublisherId, 3-byte body, Status and
       ConfigurationVersionMajor, 66 bytes) that stalls 45 ``clk_sw`` cycles before beat 5. The
       stall makes the parser guess a 3-byte DataSetMessage header, the content gives 9 bytes,
       and the message restarts with the whole frame in the FIFO. Its tag was then read before
       the restart had computed the second E(K, J0), and the copy bit flipped 15 cycles after
       that read, one over the interface's 14. The assertion already matched the interface: it
       counts from the read of the word that holds the tag's last byte to the tag result (13),
       and seqcheck flips the copy bits in the cycle after.
     - Fixed in commit 1b5fd59: the tag compare may start in the cycle in which the second
       E(K, J0) arrives, since only its second stage reads that value. The frame flips at 14, and
       every commit that waits for the masks gains a cycle. Covered by ``v1_commit_bound``.
       With a 256-bit key the same frame still flipped at 22 (``v1_commit_bound_256``), because
       three AES-256 blocks take 45 cycles after the restart and a sign-only payload is not
       paced by the keystream. The assertion then timed only frames whose tag word waited at
       the hold word, and trial runs of single-DataSetMessage frames of 66 or 79 bytes at line
       rate into an idle block, whose tag word was read before their length was known, flipped
       18 to 26 cycles after that read.
       Fixed in commits a429fce and 027c97e: the word that holds the tag's last byte stays in
       the FIFO until crypto has both E(K, J0), and a frame's last word, whose length and tuser
       and parity flags are now taken from the head of the FIFO, stays there until the tag may
       go. The flags came with 027c97e, after the parser unit testbench found a bad frame
       compared in seqcheck before its drop on a429fce. The assertion times every frame from
       the last read of the word that holds the tag's last byte. Covered by
       ``v1_commit_bound_256`` and ``v1_line_rate`` (132 frames of 60 to 91 bytes, signed and
       encrypted, with and without a VLAN tag, 128- and 256-bit keys, into an idle block and
       back to back), both in sign-off's runs. Each half of the fix, taken out alone, makes the
       assertion fire. The smallest AES-256 frame's rate fell from 5.27 to 5.22 Gb/s.
   * - V2
     - With ``evt_ready`` low and only errors waiting, the RTL kept 18 errors where the interface
       and the reference model keep 16: two sat in the event port's port and skid registers in
       front of the 16-entry error queue. The requirements give no depth. The plan gives a
       16-entry queue, and its fix for R3 counts the events kept, so 16 is the depth seen at the
       port. A depth that does not depend on which events fill the two registers can also be
       checked from the ports.
     - Fixed in commit 1b5fd59: errors in the two registers count against the queue's 16, and
       the interface now counts the presented error among the 16. The reference model already
       did. Covered by ``v2_error_queue`` (18 FORMAT errors, two lost and counted in COUNT19),
       in sign-off's runs, by ``multi`` (17 errors behind pending timeouts, one lost) and by
       the events unit testbench (20 errors alone, four lost).
   * - V3
     - Six mutants survive every bench run. Five are equivalent in legal use: ``bytes_present``
       in the header parser (keep is contiguous from bit 0), ``guess_broken`` (a length guess
       cannot meet a short stream), the key store's and crypto's ``busy`` (they only change the
       crypto clock gate's opening where nothing in crypto changes), and ``align_feed`` (the
       aligner is flushed before every use). The sweep timer's ``sweep_ticks != 0`` differs only
       for a tick in the cycle after SWEEP_TICKS becomes 0, where the interface allows either
       outcome.
     - listed; the mutant scores were 27 of 30 and 17 of 20 in control on run 05, and 16 of 20
       in control on run 07 (RTL of commit 5df69c7). The new survivor, mutant 98
       (``evt_data_q[7:0] == timeout_candidate_reader`` stuck at 1 in ``timeout_blocked`` of
       the event unit), holds every timeout back while any timeout is presented. It changes the
       order and spacing of events at the port (with ``evt_ready`` low, T5 then T21 then C3
       becomes T5, C3, T21), but it never loses, repeats or alters an event, and the error
       queue's depth does not depend on which events fill the port registers. The interface
       leaves the order of pending events and the event rate free, so no test written from it
       can tell the two apart. A scratch testbench (not kept in the repository) ran the real and
       the mutated event unit side by side for three seeds of 200,000 cycles: their ports
       differed in 34,000 to 38,000 cycles and neither broke a rule of the interface, while the
       same checker failed the comparison stuck at 0 and the old V2 fault. It stays a listed
       survivor that only an ordering or rate rule in the interface would make killable.
       On commit 027c97e (CI's functional sign-off) the scores are 27 of 30 and 16 of 20 in
       control. One survivor is new: mutant 13 (``!rd_rewind`` stuck at 1 in
       ``frame_end_seen``) is equivalent, because ``rd_rewind`` is high only in the cycle after
       the state has moved to KEY, where ``frame_end_seen`` is low anyway, and a run of the same
       check on commit a429fce proved it so. Mutant 100 (``rule_broken`` stuck at 0 in
       ``stream_error``), which survived on a429fce, is killed by the errors case's
       two-DataSetMessage frames with a trailer since commit d6ae318.
       On run 26's RTL (sign-off's ``mutants``) the scores are 28 of 30 and 16 of 20 in
       control, with mutant 13 set aside by sign-off's own rule. The survivors are mutants 3,
       21, 91, 96, 98 and 102, all of them listed above. Mutant 96 (``state == HEADER`` stuck
       at 1 in ``align_feed``) also feeds the aligner while the words behind an early tag word
       are read past it, which appends words behind the tag that nothing reads before the next
       flush.
       On run 27's RTL (commit e17726e, sign-off's ``mutants``) the scores are 27 of 30 and 16
       of 20 in control, and the survivors are mutants 3, 14, 21, 92, 97, 99 and 103: the same
       places as run 26's under new numbers, with the ``!rd_rewind`` mutant (now 14) no longer
       set aside by sign-off's rule, which proved no mutant equivalent on this RTL. It is still
       equivalent by the RTL: ``rd_rewind`` is set only together with ``state <= KEY`` (after
       the reader lookup and in RETRY, the length retry that now rehashes) and cleared in the
       next cycle, so it is high only in a cycle whose state is KEY. There ``take_allowed`` is 0,
       so ``rd_take`` is 0 and the state is neither HEADER nor STREAM, and ``frame_end_seen`` is
       0 with or without the term.
       On run 31's RTL (commit bb32c1d) the scores are again 27 of 30 and 16 of 20, with the
       same seven survivors.
   * - V4
     - A frame that ends inside a header field that the parser skips (DataSetClassId, Timestamp,
       PicoSeconds) stopped the receiver for good, for example a 20-byte frame cut in its
       DataSetClassId. The header parser's advance carries the skipped field, and the aligner
       waited for a word past the frame's last one, so the short-frame test never saw a window.
       ``s_axis_tready`` stayed low once the FIFO was full, and only a reset recovered.
     - Fixed in commit f84b51d: a skip that reaches past the frame's last word ends there, with
       an empty window and the final flag set, in both aligners. Covered by
       ``cut_skipped_field`` (235 cut frames, every PublisherId size, tagged and untagged, each
       followed by a good frame: one HEADER_LIMIT each), which stops the receiver on the RTL
       before the fix.
   * - V5
     - A LENGTH frame with a short payload and 31 or more bytes after its Signature stopped the
       receiver for good. The parser reads words ahead while the payload length is unknown, and
       the hold on the tag word came into force three cycles after the length, when that word
       had already been read. The test for bytes after the tag word never ran, and with the
       aligner full the frame's end never reached the head of the FIFO.
     - Fixed in commit f84b51d: once the hold shows that the tag word was already read, the
       words behind it are read past the aligner until the frame's end is at the head of the
       FIFO, and the length rule then decides. Covered by ``length_after_signature`` (signed
       only and encrypted, AES-128 and AES-256: LENGTH, the next frame committed), which stops
       the receiver on the RTL before the fix.
   * - V6
     - ``rst_sw_n`` just after a message had been read whole dropped it without an event, or
       counted it in COUNT16 without committing it. The abort at the reset tested the tag flag
       of the frame being read, which the next frame's launch had cleared, so it reached a
       message whose tag had already gone to crypto.
     - Fixed in commit f84b51d: the abort tests a flag of the message in crypto, set when its
       tag goes. Covered by ``reset_sw_after_tag`` (resets 12.5 to 19 ns after the last beat at
       each of the five ``clk_sw`` phases: the message commits, BAD_FRAME for the second frame
       only), which fails on the RTL before the fix. The case's delays follow the RTL's present
       timing from the last beat to the tag's read.
   * - V7
     - The plan works the rate of 5 Gb/s only for the smallest AES-256 frame. Streaming every
       accepted layout back to back (``make throughput-layouts``) finds 21 of 59 layouts under
       it: a padded 60-byte frame whose single DataSetMessage is not the guessed layout is
       decrypted twice (2.82 Gb/s at worst), DataSetMessages without a reader and of size 0
       cost about 8 cycles for 4 bytes (4.47 Gb/s), and ExtendedFlags2 costs cycles without
       adding bytes to a 60-byte frame (4.95 Gb/s).
     - Fixed in commit 9321775. Crypto computes the first counter block ahead of the two
       E(K, J0), so the content gives the length while the masks are computed, and a length
       that the content or the frame end contradicts is streamed again through a rehash, which
       keeps the key, H and the masks and starts again at the first counter block, kept or
       computed again (commit d7c6806). The payload parser skips a
       DataSetMessage without a reader by its Sizes entry, in one cycle when empty. Covered by
       ``make throughput-layouts``, a CI step, at both GHASH digit widths: every one of the 59
       layouts at 5 Gb/s or more, the slowest at 5.17 Gb/s, the smallest AES-256 frame at
       5.71 Gb/s (5.22 before); the same check fails on 21 layouts of the RTL before the fix.
       The rehash is covered by the crypto unit cases, among them a tag of the first pass that
       must be rejected and a sweep that rehashes, or ends the first pass, at every cycle of the
       AES jobs (it fails on the RTL before commit d7c6806). The bench case ``v7_layouts``,
       chained after ``idle`` in sign-off's runs, streams the rehashed layouts and the messages
       without a reader, with a wrong Signature or body byte too. The bench case
       ``switch_pauses``, chained after ``timeout``, sends single-message frames with the switch
       pausing inside them (1,305 frames) and fails on 40 of them on the RTL before commit
       d7c6806. Both pass on the RTL and in run 31's ``gatesim`` on the synthesized and
       final netlists.

Closure findings from the first routed pass
-------------------------------------------

Run 05 took the frozen RTL to a GDS and ran the whole sign-off on it. Each miss it left is a row
here, with its cause, the fix in the next run, and the run or check that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - finding
     - fix
     - covered by
   * - L1
     - The comparison with the RTL failed on the AHB slave's outputs and 166 registers: Yosys's
       fsm pass recoded the 3-bit state enum into six flops, which disagree with the RTL from
       encodings that reset never reaches. ``u_parser.aad_start[1]`` had no partner because it
       always takes a constant 1 and has no reset, so synthesis folds it away.
     - Synthesis keeps every state encoding as written (``-nofsm``). The header parser stores the
       tag's presence and derives the AAD start from it (commit 92b24bb, same function).
     - sign-off ``rtl`` on run 07's synthesized netlist (7 of 7 items) and on its final netlist
   * - L2
     - The scan path from the ``hclk`` tree's lockup latch into the first ``clk_sw`` flop of a
       chain missed functional setup by 125 ps, because no functional path joins ``hclk`` and
       ``clk_sw`` and the constraints relate them as synchronous clocks.
     - The chains visit the trees in the order ``hclk``, ``clk_core``, ``clk_sw``, so each
       change of tree joins two clocks that have a crossing with its maximum delay. No new
       exception was needed.
     - sign-off ``slack`` on run 07
   * - L3
     - Seven GHASH accumulator endpoints missed setup by up to 11.5 ps from ``active_q``. The
       multiplier's operand select was ``first``, an AND of ``active_q``, ``key_valid_q`` and
       ``block_valid`` that fanned out to 235 loads ahead of the XOR tree.
     - The operands select on ``active_q`` alone (commit 5df69c7). When neither ``first`` nor
       ``active_q`` is set the product is not stored, so every register keeps its value.
     - bench (14 runs), crypto unit testbench, sign-off ``slack`` on run 07
   * - L4
     - In shift mode 86 crossing first stages and up to 66 output ports missed hold against
       ``scan_clk`` (worst -193 ps). The flow repaired only against the functional clocks.
     - The flow constraints time ``scan_clk`` beside the functional clocks through the root
       muxes, with ``test_mode`` and ``scan_en`` free, so every repair step and the ECO see the
       shift paths.
     - sign-off ``slack`` in ``shift`` on run 07
   * - L5
     - ``test_mode`` reached the root muxes and their select inverters unbuffered (845 ps slew),
       and ``scan_clk`` had no input buffer.
     - ``flow/test_nets.tcl`` gives both nets an input buffer, a buffer at the centre of their
       loads and one beside each load, and moves each select inverter beside its mux.
     - sign-off ``electrical`` on run 07
   * - L6
     - 54 M7.W.2 markers: M8 straps lay over the M6 straps and were joined to them along their
       whole length, so the via stacks left M7 shapes as long as the core is wide.
     - M8 lies half a pitch away from M6 and is fed from M5 through via stacks at their
       crossings, so M7 keeps only small landings (commit d2bd13d).
     - sign-off ``drc`` and ``ir`` on run 07
   * - L7
     - Seven of fourteen scheduled groups were more than 20 ps off plan at SS: the SRAM clock
       pins hung on taps of a tree built for the flops.
     - Each SRAM clock pin gets a branch of its own from a chosen source in its gated tree,
       with buffers and delay cells tuned against the measured arrival (commit b335fb9).
     - ``check-clocks`` on run 07
   * - L8
     - Idle power was 15.1% of full load. Half of it was leakage, and SLVT logic cells alone
       leaked 1.03 mW of it at 100 C.
     - The ECO moves data cells to a slower flavor wherever their paths keep 10 ps of setup
       slack (``flow/vt_recovery.tcl``).
     - ``check-idle-power`` on run 07

Closure findings from run 07
----------------------------

Run 07 took the fixes for the rows above to a GDS and ran the whole sign-off on it. What it and
the later runs left open is listed here in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - finding
     - fix
     - covered by
   * - M1
     - 14 AES round-loop endpoints missed setup by up to 51.9 ps and 41 data pins were over the
       320 ps slew limit with the router's wires, where global routing's estimate had both met.
       The ECO's resizer found only 4 slew misses and reported setup met after 13 resizes,
       because it estimates the wires of every net that it changes and of every net in its
       slew check. The flow's own extraction gives exactly sign-off's figures.
     - The ECO repairs slew and setup by cell swaps that keep the extracted parasitics
       (``flow/eco_sizing.tcl``): stronger drivers, split loads where the strongest driver is
       not enough, and the SLVT flavor on the slowest stages of failing paths. After its
       detailed route the same repairs run again by flavor only.
     - sign-off ``slack`` and ``electrical`` on run 08
   * - M2
     - Chain 7 ended on a ``clk_sw`` flop that drives ``scan_out[7]``, which is timed against
       ``clk_core``, and sign-off's ``crossings`` check failed on it.
     - The ``clk_sw`` flops go in ahead of the last 64 ``clk_core`` flops of the last chain
       (commit 8c3ecd3), so every chain ends on a ``clk_core`` flop.
     - sign-off ``crossings`` on run 08, ``check-scan-flush``
   * - M3
     - The ``fifo_hi`` read clock was 31.5 ps early against a 20 ps tolerance. The branch was
       tuned with global-route parasitics, which had it 25.7 ps late.
     - The ECO measures every ``clk_core`` SRAM branch with the extracted wires as
       ``check-clocks`` does and adds or removes delay cells in front of its head
       (``flow/eco_skew.tcl``).
     - ``check-clocks`` on run 08: still open, ``fifo_hi`` +37.8 ps late with no delay cell
       left. The tuning needs new wires, which the ECO makes only with ``ECO_REROUTE=1`` (M5).
       See M9 for the fix.
   * - M4
     - Idle power was 15.7% of full load, because run 07's final stage came from the routed
       database without the ECO's threshold-voltage recovery.
     - The ECO is in the chain to the GDS, and the final stage starts from its database.
     - ``check-idle-power`` on run 08
   * - M5
     - Given the routed block with 29 changed nets stripped of their wires, the ECO's detailed
       route routed every net again on top of the old wires (2.7 million violations and 38 GB
       at 80% of its first pass in run 08).
     - Changes that need new wires run only with ``ECO_REROUTE=1``. By default the ECO changes
       flavors only, which keeps every wire.
     - run 08's ECO log; open for the mode with new wires. A probe with ``ECO_REROUTE=1`` on
       run 12's routed database (commit 4ba76dd, 8 threads) stripped 11 nets, and the router
       kept the other wires (149 violations at 70% of its first pass, against 12,199 in run
       12's full route) but still worked through the whole block (32 GB). It then stopped on
       ``DRT-1231``, no access point for ``u_crypto.text_length_q[0]/SE``, and the script's
       fallback stripped every signal net, so the probe was stopped. Stripping only the nets
       that the error names and routing again is the next attempt. Run 14, the ECO of change
       1, did that: two untouched nets named by ``DRT-1231`` were stripped, the router kept
       every other wire and routed 245 nets, but left 348 violations where new wires cross old
       ones, which 60 more passes did not reduce. A trial that stripped the 239 signal nets
       named in those violations routed to 0 violations in six passes, and the ECO script does
       the same from commit d914e98. Runs 15 and 16 routed only the changed nets (245 and 242)
       to 0 violations in one attempt, with DRC and LVS passing in sign-off. The bound:
       sign-off counted 717 nets rerouted in runs 16 and 17 against the ECO's goal of 600:
       274 were nets whose wires the global route's incremental end had destroyed at the
       cells swapped to SLVT and back (found in run 21), 202 neighbours that the router moved.
       Holding the untouched wires as fixed shapes kept them (runs 18 to 23, 294 in run 22),
       but the router then broke spacing rules against the held wires (run 22's sign-off:
       routing 146, DRC 42, LVS 12 shorts), and freeing the nets named, session by session,
       had not ended after four (run 23). Run 24 keeps the wires through the global route's
       end and routes with no net held: 242 nets routed to 0 violations, sign-off counts 400
       rerouted (159 of them untouched nets that the router moved) and its routing, DRC and
       LVS pass. Closed by run 24 (runs/24-event-mask-eco).
   * - M6
     - Run 08's first flavor-only ECO database lost the router's patches: OpenRCX reorders the
       wires of the database that it extracts, and the database was written after an
       extraction in memory. Sign-off's ``gds/wires`` found 13 M2 shapes missing at flops.
     - The ECO extracts in a child session on the database file (``flow/eco_extract.tcl``).
     - sign-off ``lvs`` and ``drc`` on run 08
   * - M7
     - The threshold-voltage recovery judges setup only, and its slower drivers left 11 pins
       over the slew limit (340 ps).
     - The slew and setup repairs by flavor run again after the recovery.
     - sign-off ``electrical`` on run 08
   * - M8
     - ``scan_lockup_2``, the latch that chain 7 gained with the new order, was placed 49 um
       from its ``clk_sw`` leaf buffer, and its clock pin's slew is 64.0 ps at TT against 60.
     - Each lockup latch goes back beside its launching flop before detailed placement
       (``flow/lockup_place.tcl``). In run 09 the three latches sit 2.5 to 10.6 um from their
       leaf buffers after the tree.
     - sign-off ``clocks`` on run 09 (every clock pin within 60 ps at TT)
   * - M9
     - The SRAM branch tuning let a late branch jump to any net of its tree by an estimate of
       0.2 ps a micron, which left run 08's ``fifo_hi`` read clock, at the core's left edge, on
       a net of the tree's right half, 37.8 ps late. With the branches moving only up their own
       path and a model of 0.6 ps a micron, run 09's global route put it at +6.0 ps, but the
       router's wires made it +20.2 ps against the 20 ps tolerance.
     - Branches move only up their own path to the root (``flow/skew.tcl``), and the ECO tunes
       the branches again by flavor against the extracted wires (``eco_skew_flavor`` in
       ``flow/eco_skew.tcl``): delay cells go to SLVT when late and to RVT when early, which
       keeps every wire. On run 09's routed database it took ``fifo_hi`` from +20.2 to +7.4 ps
       and ``image2`` and ``image3`` from +14.4 to +10.2 ps.
     - ``check-clocks`` on run 09
   * - M10
     - The key window's clock branch leaves the crypto clock gate's output with SLVT head and end
       buffers and no delay cell, so nothing on the branch can make it earlier. In run 10 the
       tree builder had put the gate behind two LVT buffers that balance its subtree (46 ps at
       SS), and the branch measured +30.3 ps against plan with the router's wires.
     - The ECO swaps the LVT buffers above such a branch's gate to SLVT, guarded by every other
       group, the flop skew and hold (``eco_skew_trunk``, commit 0c120ff). In run 10 it gained
       5.5 ps, which left ``key_window`` at +24.7 ps against 20. The tree script now moves the
       chain of single-sink buffers in front of the gate below it, on the flops' side, when a
       branch is still late at the gate's output (``skew_lift_gate`` in ``flow/skew.tcl``,
       commit 64f5541). In run 11 it moved the two buffers, and ``key_window`` measured -7.5 ps
       against plan at SS; the gate's enable check kept 43.6 ps of setup slack at SS.
     - ``check-clocks`` on run 11 (all 14 groups within 14.3 ps at SS) and on run 12 (within
       14.0 ps, ``key_window`` at -7.4 ps); OpenSTA on run 11's views for the enable check
   * - M11
     - Run 11's detailed routes left 48 pins over the 320 ps slew limit at SS, the loads of
       three nets beside the key window whose SLVT drivers the ECO could not make faster. With
       global-route parasitics the same pins were 283.4 to 312.7 ps; the routed wires made them
       up to 14.2% worse, and the slew at FF equals that at SS, so the wires' resistance sets
       it. Sign-off failed ``electrical`` on run 11.
     - The global-route stage repairs slew once more against a limit 15% below Liberty's, then
       setup and hold, and writes the route guides again (``flow/grt_slew.tcl``, commit
       fbdae0c). On run 11's tree it buffered 12 nets with 20 buffers.
     - the ECO's slew check on run 12's routed database with extracted parasitics (0 pins over
       the limit before any repair, 48 in run 11); sign-off ``electrical`` on run 12's final
       database (13 of 13 items passed, in the whole sign-off that ended in SIGNOFF PASS)
   * - M12
     - The tree builder's sink clustering left two flops of run 29 on leaf buffers far from
       them: ``u_seqcheck.u_sweep_timer.tick_count_q[15]`` 91 um from its leaf among host
       registers, and ``u_seqcheck.read_gen_q[0]`` 50 um. Their clock pins had 76.9 and
       65.3 ps of slew at TT against 60, and sign-off failed ``clocks``.
     - The tree stage moves each flop more than 40 um from its leaf buffer to the nearest leaf
       buffer of the same tree that is at most half as far (``flow/clock_sinks.tcl``, sourced
       by ``flow/skew.tcl``, commit 24914eb). On run 29's tree it moves four flops to leaves
       3.8 to 21.0 um away.
     - sign-off ``clocks`` on run 30 (16 of 16 items passed, the worst clock pin 33.7 ps at TT)
   * - M13
     - Run 30's routed wires took the loads of ``net9314``, 90 loads close together behind a
       ``BUFx10`` placement buffer, to 363 ps at SS, where the global route's estimate had kept
       it under the stage's 224 ps. The driver was SLVT already and had no stronger size, so
       47 pins stayed over 320 ps and sign-off failed ``electrical``. Run 27 had failed in the
       same way on nets of 58 to 104 loads.
     - Before its slew repair the global-route stage splits every signal net of more than 64
       loads that is not on a port: the loads, sorted by x, go in groups of at most 32, each
       behind a ``BUFx12f`` at the group's centre (``flow/grt_slew.tcl``). On run 30's tree
       it splits 107 nets with 327 buffers.
     - sign-off ``electrical`` on run 31 (13 of 13 items passed, the worst load 298.3 ps at SS,
       in the whole sign-off that ended in SIGNOFF PASS)

Change 1 review: error event mask
---------------------------------

The error event mask (EVENT_MASK, release 1.2) is the first change after release 1.1 and is made
as an ECO on release 1.1's routed database. Its change plan was reviewed in the same way as the
plan, against the requirements and the released interface and plan, for faults in operation, at
limits and resets, against the budgets and in the ECO's method. Each finding was checked against
release 1.1's RTL and run records before the change plan was fixed. Rows that a physical run
covers name the sign-off items of the ECO's own configuration. Their figures come with the ECO
run, see runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 15 new flops were to take the nearest leaf net. Next to the host registers lie leaves
       of the events unit, behind a clock gate that is closed while the block is idle, and
       ``hclk`` leaves. With the block idle, a write of 0x8 to EVENT_MASK reaches no flop, the
       transfer completes OKAY and a read returns 0. On an ``hclk`` leaf the one-cycle write
       pulse is missed in about half of the phases, through a crossing that no constraint lists,
       and an ungated leaf chosen by distance can still miss hold at FF.
     - serious
     - The new flops take the clock net of the host registers' control flops, found by query
       from the ``rx_enable`` flop of CTRL. Every new endpoint gets hold repair in func and in
       shift.
     - ``event_mask`` (the mask written and read back with the block idle) on RTL, and in
       sign-off ``gatesim`` on the ECO netlist; sign-off ``equiv`` and ``crossings`` on the
       ECO database. Run 14 put the flops on ``clknet_leaf_40_core_clk_regs``, read from
       ``rx_enable``'s flop, and gave three of them hold buffers. Run 16 placed them beside
       that leaf's other sinks (run 15's 33 um away broke the clock slew limit), and sign-off
       ``gatesim``, ``crossings``, ``clocks`` and ``slack`` in both modes pass on it. ``equiv``
       is open on GHASH bits that the change does not touch (see ``signoff/pending``)
   * - E2
     - About 100 nets change: the 15 D and Q nets, 16 chain nets, clock and ``scan_en``
       leaves, the reset, ``op_wdata_q[15:1]``, both error valids and codes, the read-back and
       the decode. Run 08 rerouted the whole block for 29 stripped nets, and the probe on run
       12 stopped on ``DRT-1231`` at a net that was not touched, after which the ECO strips
       every signal net. Either the reroute bound fails, or every wire is new and release 1.1's
       timing no longer describes the layout.
     - serious
     - Only the changed nets are stripped. On ``DRT-1231`` the nets that the error names are
       stripped too and routing runs again. No step strips every wire, and the ECO fails when
       more nets are rerouted than its bound allows.
     - sign-off ``frozen`` and ``slack`` on the ECO database, with ``nets_rerouted`` against
       its goal. Run 14 (runs/14-event-mask-eco) stripped 244 nets, stripped one more on
       ``DRT-1231`` and routed 245, with every other wire kept, but ended with 348 violations.
       A trial that stripped the 239 nets named in them routed to 0 violations; the script
       does so from commit d914e98, with the bound at 600. Run 16 routed 242 nets to 0
       violations, frozen and slack pass, but sign-off counts 717 rerouted nets against the goal
       of 600. Three attempts missed it: the SLVT swaps after routing (run 17, 717), the
       untouched wires held with the nets near the new cells free (run 18, 741), and every
       wire held with the nets in the conflicts let go after a first round (runs 19 and 20,
       the router stopped on ``DRT-0218``). Run 21 found the cause of most of the 717: the
       global route's incremental end destroyed the wires of 392 nets at the cells swapped to
       SLVT and back (274 of the 717). With those wires kept, a held route counted 294 (run
       22) but broke spacing rules against held wires in sign-off's routing, DRC and LVS
       checks, and freeing the held nets named in new sessions had not converged after four
       (run 23). Run 24 keeps the wires and routes with no net held: sign-off counts 400
       against the goal of 600, with frozen, slack, routing, DRC and LVS passing. Closed by
       run 24 (runs/24-event-mask-eco).
   * - E3
     - Taking the changed logic from a flat resynthesis deletes release 1.1's cells that
       compute ``mapped``, ``op_error``, the read-back of ``resp_rdata[15:1]`` and the error
       queue's ``arriving``, ``stored`` and ``store_a``. Sign-off's ``frozen`` check reports
       every removed cell, and only the new flops were to be excepted. Matching by name finds
       only registers, so every combinational cell looks new.
     - serious
     - The change is spliced into the database. New gates go on existing nets and only their
       loads move, so no release 1.1 cell is removed. A cell that must go is excepted with its
       reason, and ``cells_removed`` is bounded.
     - sign-off ``frozen`` (placement and clock tree), with ``cells_added`` and
       ``cells_removed`` against their goals. Run 14 added 173 cells and removed none of
       release 1.1's (281 fill cells gave way). In runs 15 and 16 sign-off ``frozen`` passed
       with 173 and 170 cells added and none removed or moved
   * - E4
     - The change plan said that an AHB reset leaves EVENT_MASK unchanged. A write captured on
       ``clk_core`` before the synchronized ``hresetn`` falls is still performed while its
       answer is dropped, so after the reset the register can hold a value whose write never
       completed on the bus.
     - minor
     - A write cut off by an AHB reset may or may not take effect, as for every register. The
       interface gives the outcome for each address, and the reference model accepts both
       values of EVENT_MASK until it is written again.
     - ``reset_mask`` (``hresetn`` at 24 points across an EVENT_MASK write, each read back as
       either value, and both values are seen); hostif unit testbench
   * - E5
     - The timing budget counted one gate level against release 1.1's worst setup slack of
       +10.6 ps. That slack was put down to a parser path, one level takes about 20 ps at SS, and the
       mask is a decode of a 4-bit code against 15 bits and an AND, three or four levels ahead
       of the error queue's count.
     - minor
     - Release 1.1's slack at the queue's endpoints (``count_q``, ``tail_q``, ``entry_q``) is
       read from its sign-off before the mask's place is chosen. The ECO's own setup repair
       covers the new paths.
     - Read from release 1.1's sign-off (plan, section "Change 1: error event mask"): the
       queue's ``entry_q[96]`` is the design's worst endpoint at +10.6 ps, from the held count
       in the skid register, and the parser path has +11.0 ps; ``perr_valid`` to ``entry_q``
       has +172.8 ps. Sign-off ``slack`` on run 16 passes at every corner in both modes: the
       queue's worst endpoint has +66.1 ps (``entry_q[19]``), the read-back's +14.8 ps
       (``resp_rdata[48]``, not a mask bit), and the design's worst is the untouched parser
       path at +10.8 ps. Run 15 missed by 9.6 ps at ``resp_rdata[8]``, because the script's
       margin reached the timer as 0 ps

The review also checked and found sound: 0x2060 decodes clear of every other register, COUNTk
still counts a masked error because it counts at the source, COUNT19 counts only unmasked errors
that find the queue full, with one of two errors masked the other takes the first free place,
errors already queued or presented are untouched, and the core reset clears the mask with CTRL.
It estimated that idle power rises by about 15 uW (about 13.0% of full load against the 15%
limit) and that the longest scan chain grows to about 1,379 flops.

Sign-off's bench takes twelve runs, which release 1.1 already uses, so the two new cases run
behind two of them in the same simulation: ``event_mask`` after ``errors`` and ``reset_mask``
after ``reset_ahb``. Each also runs alone in ``make eco-bench``.
