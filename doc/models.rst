Protocol models
===============

Two small Murphi models check the rules that decide which message owns a
reader's image region: the replay checks, the double-buffer commit and the read
hold at the level of whole messages, and the seqcheck writer-state pipeline
cycle by cycle. They run with ``make model`` (Rumur, the Debian package
``rumur``, its C compiled with ``-O2 -mcx16`` on two threads) and leave their
verifiers and logs in ``build/murphi/``. They are not part of CI.

Each model has a few rule options. With all of them true, the model follows
the rules that this page proposes and must find no error. An option set to
false gives the rule as the Lassen-PSR interface or the unit interfaces word it
now, and must end with the counterexample listed under Findings. ``make model``
also runs a few deliberate faults, which shows each check of both models
failing once.

Message model
-------------

``model/murphi/messages.m`` has two readers, each with a region of two words,
and one message in flight at a time, as in the parser. A publisher script of
five NetworkMessages sends reader 0 a DataSetMessage in each, with gaps in its
sequence numbers, and reader 1 a DataSetMessage in three of them. Message 3
carries a keep-alive for reader 0. The key generation runs 14, 15, 0 with the
nonce sequence restarting at each change, and sequence numbers are taken
modulo 8. Both the generation and the sequence of reader 0 therefore wrap. The
channel can deliver any script message at any time and any number of times,
which covers loss, reordering and replay. It can also deliver a forged frame
that addresses both readers, whose compare outcome is free and whose tag fails.

The state is the writer state of each reader (valid, sequence, nonce sequence,
generation) in the SRAM and waiting for write-back, the copy, committed and
pending-flip bits, the HOLD register, and the two copies of each region holding
message numbers. The CPU follows the read-hold protocol of the Lassen-PSR
interface (section Read hold) on either reader and may move the hold from
one reader to the other. A core reset can strike between any two steps. It
clears the copy, committed, pending and hold bits and the message in flight and
keeps the SRAMs. An AHB reset clears HOLD.

The model checks four properties:

- Ownership. A read under hold returns neither two messages nor a forged one.
- Data. A committed region, and a region whose flip waits, holds the latest
  accepted key frame of its reader.
- Order. No DataSetMessage older than or equal to the last accepted one is
  accepted. One that follows the last accepted one within the sequence window,
  in the same or a newer key generation, is accepted unless the flip of its
  reader waits on the hold.
- Deadlock. No flip waits on a reader that is not held. A waiting flip thus
  completes in the cycle after the release, and the checker finds no stuck
  state.

Left out: the events and counters, per-DataSetMessage errors other than
HOLD_DROP (they act like a rejected compare), the key window (all generations
of the script have their keys, which is the worst case for replay), more than one
DataSetMessage of one reader in a message (the pipeline model covers it), and
cycle timing. The body is written in one step. The CPU reads the region word by
word and still sees a write that lands between its two reads. Image contents
that no check can read (an idle inactive copy, or any copy while the committed
bit is 0) are undefined to let such states merge.

Pipeline model
--------------

``model/murphi/pipeline.m`` has two writer-state entries, a commit queue of
three entries and messages of up to three DataSetMessages, and takes one rule
per core cycle. The writer_state SRAM has one port, one access per cycle and a
read latency of one cycle. Each cycle the parser may raise a compare (held
until ``cmp_ready``), send the tag result after the last ``cmp_done``, or abort
at any time after the first compare. The host port may ask for a read or a
write, and the sweep may start a pass when the previous one has ended. The
compare outcome (reject, accept, accept with a reader timeout of 0) is free.

The port is given, in this order, to a compare read, the oldest write-back of
a message whose tag passed, the host, and the sweep. The compare forwards the
newest accepted queue entry of its reader over the SRAM data. The sweep reads
an entry with a nonzero count, writes it back decremented in a later cycle,
and drops that write if the entry was written in between. The writer state is
abstracted to a version number, which each accepted compare and each host
write advances, and a timeout count from 0 to 2. Versions are stored relative
to the reference state to keep the state count small.

A reference state is updated at the points where each update takes effect: a
message at its tag, a host write and a sweep write at their SRAM write. The
model checks the following:

- A compare sees the reference state updated by the earlier accepted entries
  of the same message, and its decision still holds at the tag.
- The SRAM and the queue always agree with the reference (no lost update), and
  a host read returns the reference.
- No sweep write carries a stale count or makes a zero count nonzero.
- ``commit_readers`` names the accepted entries and no others.
- The queue does not overflow, and the pipeline can always drain (a liveness
  property).

Left out: the read hold and the ``flip_pending`` input (the message model
covers them), the error events, the tick counter (a pass start stands for the
end of a sweep period), and core reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages, proposed rules
     - 701,383
     - 3,644,608
     - 7 s
     - no error
   * - pipeline, proposed rules
     - 155,285
     - 1,532,288
     - 23 s
     - no error

Times are for the verifier alone on two threads. Each variant and fault ends
within a few seconds, except the starved host, which needs the full liveness
proof (50 s). ``make model`` takes about three minutes in all, compilation
included.

Findings
--------

Six rules as now worded fail. Each is given with its shortest counterexample
and the bench test that should reproduce it.

First message of a new reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A writer state written as zero has key generation 0. A publisher whose
SecurityTokenId has bits 3:0 from 8 to 15 then looks older. Its first message
gets NONCE_REPLAY, and all later ones do too. The sequence check already skips
a state with valid = 0, and the nonce and generation checks must skip it as
well.

::

    1  frame 1 (generation 14, nonce 1) reaches reader 0, whose state is zero
    2  (14 - 0) mod 16 = 14 counts as older and the frame gets NONCE_REPLAY

The bench test enables a reader with a zero writer state and sends a key frame
with SecurityTokenId 14, which must commit.

Core reset between flip and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy bits flip in the cycle after the tag, and the writer states are
written back later. A core reset in between clears the queue. The writer state
keeps its older value, and a message older than the one just committed is then
accepted.

::

    1  frame 2 is accepted for reader 0 and its copy bit flips
    2  core reset while the write-back is still queued
    3  frame 1, sent earlier and never delivered, arrives and is accepted

We propose that the write-backs of a message whose tag passed complete during
a core reset. There are at most 16, well inside the 64 ns minimum reset, and
the write-back logic of the commit queue can be held out of reset until the
queue has no passed entry. The bench test asserts ``rst_core_n`` within 16
cycles after a tag passes, then delivers an older captured frame of the same
writer. The frame must be rejected, and WRITER_STATE must hold the newer
message.

Read hold across a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears HOLD and the copy bits. The copy that the CPU is reading
becomes the inactive copy, and the next message writes into it. A reset that
falls between two AHB transfers gives no ERROR response, and the CPU cannot
see it.

::

    1  frame 2 is committed in copy 1 of reader 0
    2  the CPU holds reader 0, reads copy bit 1 and word 0
    3  core reset (copy bit 0, HOLD cleared)
    4  a frame writes copy 1 of reader 0
    5  the CPU reads word 1, which belongs to the other frame

We propose that the protocol reads HOLD back after the last word and before
the release. If HOLD no longer shows the held reader, a reset intervened and
the region is read again. An AHB reset alone is caught the same way. The bench
test reads HOLD after each reset alone and expects 0.

Host write against a message in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan (section Unit interfaces) performs a host table access in the first
cycle that the pipeline leaves the SRAM free. A host write of a writer state can
then land between the compare of a message and its write-back, and the
write-back overwrites the host value with a state that was decided on the old
one.

::

    1  compare read of entry 0
    2  the compare accepts, and a host write of entry 0 is requested
    3  the host write lands, then the tag passes on a decision from the old state

We propose that a host write of WRITER_STATE takes effect between messages. It
waits until the current message has ended and its write-backs are done, and
``cmp_ready`` stays low for the first compare of the next message until the
write is done. Host reads need no such rule, because write-backs go first. The
bench test writes WRITER_STATE of a reader while a message for that reader is
being decrypted, and reads it back after the commit. It must hold the written
value.

Host write against the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit interfaces drop the sweep's write only for a commit write-back.

::

    1  a message commits entry 0 with a count of 2
    2  the sweep reads entry 0 (count 2)
    3  the host writes entry 0 as zero
    4  the sweep writes a count of 1, and the reader can time out again

We propose that any write to the entry being swept, a write-back or a host
write, drops the sweep's write of that entry. The bench test sets SWEEP_TICKS
to 1 and writes a writer state as zero, repeated at each cycle offset from the
sweep's visit of that entry. The state must read back as zero and raise no
timeout.

Queue dropped on a failed tag or an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit interfaces drop the queue on a failed tag or ``msg_abort``. Compares
of the next message can arrive before the write-backs of the last one, because
a compare read goes ahead of a write-back.

::

    1  a message with two DataSetMessages of entry 0 passes
    2  the next message compares once, which delays the write-backs
    3  the next message aborts, and the second write-back is dropped with it

We propose that a failed tag or ``msg_abort`` drops only the entries of its
message. The bench test sends a message with two DataSetMessages of one
reader, followed at once by a frame that is aborted with a LENGTH error.
WRITER_STATE must hold the second DataSetMessage, and a replay of the first
must be rejected.

Decisions
---------

These rules were fixed to build the models. Each must be stated in the
interface specification or the plan.

#. A writer state with valid = 0 accepts any sequence number, nonce sequence
   and key generation. The first message after software zeroes a state can
   therefore be a replay of any message whose key is still in the key window.
#. Write-backs of a message whose tag passed complete through a core reset.
#. The read-hold protocol reads the committed bit with the copy bit, skips the
   region while it is 0, and reads HOLD back before the release.
#. An AHB reset that clears HOLD releases the held reader like a write of
   valid = 0, and a waiting flip happens in the next cycle.
#. A core reset discards a waiting flip. The writer state of that message is
   kept, which rejects the message if it comes again, and the reader stays
   uncommitted until its next key frame.
#. HOLD_DROP applies to keep-alives as well as key frames, and a dropped
   DataSetMessage leaves the writer state unchanged.
#. The writer_state port is given to a compare read, then the oldest
   write-back, then the host, then the sweep.
#. A queue entry stays in the queue, and is forwarded, until the end of the
   cycle in which it is written to the SRAM. Forwarding takes the newest
   accepted entry of the reader, of the current message or an earlier one.
   No other bypass is needed.
#. ``cmp_ready`` is low while the queued entries and the compare in flight fill
   the queue, and while a host write waits at a message boundary.
#. The tag result of a message comes at least one cycle after its last
   ``cmp_done``. Compares of the next message may start in the next cycle.
#. A failed tag or ``msg_abort`` drops only the entries of its message. A
   compare in flight when ``msg_abort`` arrives is dropped with them.
#. A host write of WRITER_STATE takes effect between messages.
#. Any write to the entry being swept drops the sweep's write of that entry,
   and then no timeout is raised for it in that pass. The sweep writes only
   entries whose count it decrements.
#. A sweep pass starts only after the previous one has ended. If a period ends
   during a pass, the next pass starts when it ends.
#. The timeout count is armed by the first accepted DataSetMessage. A reader
   that has accepted nothing since its state was zeroed does not time out.
