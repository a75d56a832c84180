The commit bound with 256-bit keys
==================================

Run 10 built the RTL of commit 027c97e with ``make FLOW_BUILD=build/run10 NUM_CORES=12 signoff``
in a clean checkout with an empty build folder: synthesis to GDS, the whole sign-off and the
project's own checks. The RTL changed for finding V1 of the design review. With a 256-bit key,
a stalled sign-only frame that restarts had its tag read 22 cycles before its copy bit flipped,
against the interface's 14 (bench case ``v1_commit_bound_256``). The checkout was moved from
027c97e to commit 0c120ff during detailed routing, which changed only the ECO's inputs among the
flow's, so the ECO, the final stage and the sign-off ran at 0c120ff.

A first start at commit a429fce was stopped in global routing after the parser unit testbench
failed on that RTL (below), and its folder was emptied before the run above.

.. image:: 10-commit-bound.png
   :width: 480

What changed against run 09
---------------------------

* The word that holds the tag's last byte stays in the FIFO until crypto has both E(K, J0)
  (``masks_ready``, commit a429fce). A sign-only payload is not paced by the keystream, so
  after the restart its tag was read while three AES-256 blocks (45 cycles) were still to come.
* A frame's length and its last word's tuser and parity flags are taken as soon as that word is
  at the head of the FIFO, and the word stays there until the tag may go (a429fce, 027c97e).
  Single-DataSetMessage frames at line rate into an idle block no longer have their tag word
  read before their payload length is known.
* The commit-bound assertion in ``message_control`` times every frame from the last read of the
  word that holds the tag's last byte. The new bench case ``v1_line_rate`` sends 132 frames of
  60 to 91 bytes, signed and encrypted, with and without a VLAN tag, with 128- and 256-bit keys,
  into an idle block and back to back. With either half of the fix taken out, the assertion
  fires. ``make bench`` passes 16 of 16, and the smallest AES-256 frame's rate is 5.22 Gb/s
  (5.27 before).
* The ECO swaps the LVT buffers above a late SRAM branch's clock gate to SLVT when the branch
  has nothing left of its own, guarded by the other groups, the flop skew and hold
  (``eco_skew_trunk``, commit 0c120ff).

On a429fce the parser unit testbench (``tb/unit/run_parser.sh``) failed on its bad frame (tuser
on the last beat of a padded frame): the frame was compared in seqcheck and its body written
before the drop, because its last word now waited in the FIFO and its flags were read only
when it was taken. The events at the ports were unchanged, and the bad frame's tag was kept
from crypto only because its tag word is taken ahead of the last word. Commit 027c97e reads
the flags from the head of the FIFO, and the unit testbench passes its 13 steps again.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 11 min 37 s; 86,292 cells (sign-off's count)
   * - placement
     - global placement 8 min 29 s
   * - clock tree and repair
     - 22 min 38 s; 13 SRAM branches with 9 delay cells. With global-route parasitics the tree
       script put ``key_window`` at 314.9 ps against a target of 287.5 ps, from the crypto
       clock gate's output with no delay cell
   * - global route and repair
     - 15 min 58 s; no overflow (M2 42.0%, M3 33.8%, M4 25.1%), 752,393 um; 223 more hold
       buffers. Setup repair stopped at -624.6 ps on
       ``u_seqcheck.u_commit_queue.entry_state_q[155]/SI``, a scan path under the crossing's
       maximum delay that the functional mode never times
   * - detailed route
     - 0 violations after 8 iterations (32,603 after the first pass, then 4,075, 3,050, 144, 9,
       3, 3, 0), 1 h 38 min on 12 threads, 33.4 GB at its peak
   * - ECO
     - 4 and then 8 slew drivers and 7 setup cells to SLVT, 2 balancing buffers and 3 branch
       delay cells to SLVT, 12,127 cells one flavor slower (standard-cell leakage at SS 1.114 to
       0.688 mW)
   * - final and GDS
     - 6 min 19 s for the final report, then the GDS

The key window's clock
----------------------

The key window's branch leaves the output of the crypto clock gate, which the tree builder had
put behind two LVT buffers to balance the gate's subtree against the others
(``delaybuf_2_clk_core`` and ``delaybuf_3_clk_core``, 46 ps at SS with placement parasitics).
The branch's own head and end buffers are SLVT and it has no delay cell. Against the extracted
wires the ECO measured it 30.3 ps late and swapped both balancing buffers, which moves the whole
crypto subtree::

    eco: u_crypto.u_key_store.key_window.u_macro/clk delaybuf_3_clk_core to SL above the branch, +30.3 ps to +27.7 ps against plan, skew 59.2 ps, hold +2.5 ps
    eco: u_crypto.u_key_store.key_window.u_macro/clk delaybuf_2_clk_core to SL above the branch, +27.7 ps to +24.8 ps against plan, skew 59.2 ps, hold +2.6 ps

On the global-route database the same swaps had gained 9 ps. The project's clock check, on
sign-off's parasitics, fails this one group and passes the other 13::

    FAIL SS group key_window       1 pins, planned  -80.0 ps, realized  -55.3 ps (range +-120 ps), difference   24.7 ps (tolerance 20 ps)

A branch cannot be earlier than the gate's output, so the fix is in the tree: the branch should
leave the gate ahead of the balancing delay, or the delay should sit below the gate on the
flops' side only. Either needs a new tree, that is, a new run from the clock-tree stage. The
planned offset of -80 ps has the read paths as its reason (a 240 ps access). OpenSTA on run
10's views (``lassen_psr.v`` with the SS and FF SPEF and the ``func`` SDC, one corner a session)
gives the key window at its realized offset this much slack::

    read paths, setup at SS      u_crypto.u_key_store.key[226]/D          +708.3 ps
    inputs, setup at SS          key_window.u_macro/addr_in[5]            +112.4 ps
    inputs, hold at SS           key_window.u_macro/wd_in[36]             +86.2 ps
    inputs, hold at FF           key_window.u_macro/wd_in[36]             +23.5 ps

So the read paths do not need -80 ps here, and the inputs' hold at FF is what an earlier clock
protects. A plan moved to the realized offset would rest on these slacks, but the schedule is
an input of the tree, so it too needs a new run from the clock-tree stage.

Sign-off of the final database
------------------------------

::

    PASS  slack        36 of 36 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1921 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lassen_psr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 10 against run 09 (sign-off's figures unless a check is named)
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks
   * - worst setup, SS func
     - +8.3 ps
     - +10.7 ps (``key_256`` to ``aes_key_q[112]``)
   * - worst hold, FF
     - +12.3 ps (shift)
     - +8.5 ps (shift, ``scan_in[4]`` to ``u_ingress.u_read.buffer[2][19]``)
   * - worst clock slew at TT
     - 54.4 ps
     - 42.8 ps
   * - ``key_window`` offset at SS (``check-clocks``)
     - +19.8 ps
     - +24.7 ps, fails
   * - other 13 groups at SS (``check-clocks``)
     - within 10.2 ps
     - within 9.5 ps
   * - ``clk_core`` insertion and skew at SS (``check-clocks``)
     - 327.9 ps, 63.0 ps
     - 326.3 ps, 59.2 ps
   * - static IR drop
     - 2.36% (16.5 mV)
     - 2.35% (16.5 mV)
   * - power at TT (workload)
     - 81.83 mW
     - 81.80 mW
   * - idle power at SS (``check-idle-power``)
     - 13.3%
     - 12.8% (2.896 against 22.646 mW)
   * - die
     - 37,695 um2
     - 37,782 um2 (229.24 x 164.82 um)
   * - cells after synthesis, placed cells
     - 86,220, 93,472
     - 86,292, 93,364
   * - SLVT share, hold cells (``check-vt``, ``check-hold-buffers``)
     - 5.7%, 5.53%
     - 4.6%, 5.45% (9,194 cells)
   * - coverage, mutants
     - 97.2% and 96.5%; 27 of 30 and 16 of 20
     - 97.5% and 96.6%; 27 of 30 and 16 of 20

The project's own checks on the final database, with sign-off's parasitics
(``make -f scripts/checks.mk check-targets`` with ``SIGNOFF_PARASITICS``, run beside the
sign-off; ``make signoff`` runs the same checks again after the sign-off, and its SLVT, hold-cell
and clock checks gave the same figures): SLVT share 4.6% of 93,364
cells, hold cells 5.45% of standard-cell area (9,194 cells, 670.3 um2), ``clk_core`` insertion
326.3 ps at SS and 215.0 ps at FF with 59.2 and 46.3 ps of skew among the unscheduled flops,
``clk_sw`` 115.5 ps and ``hclk`` 170.9 ps at SS, 13 of 14 scheduled groups within 20 ps at SS,
idle power 12.8%, and the scan flush of all eight chains (1,363 and 1,364 flops, 200 bits
compared on each, none wrong). ``check-targets`` ends in ``check-targets: failed:
check-clocks``, on ``key_window`` alone. Die 229.24 x 164.82 um (37,782 um2), cell area
12,308 um2, 594,819 um of signal wire, 0 DRC and router violations.

``make views`` on the final database (``VIEWS_RESULTS`` naming run 10's results) wrote every
hand-off view and read each one back::

    views: every view written to build/run10/views and read back

What stays open or unchecked
----------------------------

* ``key_window``'s clock offset is 24.7 ps from plan against a tolerance of 20, so
  ``check-targets`` fails on that group. Its fix needs a new tree (above).
* The ECO mode with new wires (``ECO_REROUTE=1``) stays off (design review M5).
* The balancing buffers' swap moved the whole crypto subtree earlier. Sign-off's hold is met
  everywhere; its worst, +8.5 ps at FF in shift (``scan_in[4]`` into the FIFO's read buffer,
  outside that subtree), is 3.8 ps below run 09's.
* The stage reports' own metrics are off in the flow, so the flow's slack figures come from the
  ECO's report and sign-off only.
