Lassen-PSR interface
====================

Lassen-PSR takes the UADP frames that the TSN switch forwards on a 64-bit AXI4-Stream port,
authenticates and decrypts them with AES-GCM, rejects replays, and writes the DataSetMessage
contents into a double-buffered process image. The CPU reads the image and the tables over
AHB-Lite and receives commit, timeout and error events on a 32-bit valid/ready port. This
page gives everything that is seen at the ports and in the registers. Internal structure is in
the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1000 MHz
   * - ``clk_sw``
     - in
     - 1
     -
     - switch clock, 312.5 MHz, asynchronous to the others
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``rst_core_n``, ``rst_sw_n``, ``hresetn``
     - in
     - 1
     - async
     - active-low resets of the three domains (see Resets)
   * - ``tick_1us``
     - in
     - 1
     - async
     - one rising edge per microsecond; high and low for at least 3 ns each
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_sw``
     - frame bytes, byte *k* of a beat in bits [8k+7:8k]
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk_sw``
     - byte enables; every beat but the last has all ones, the last has ones from bit 0 up
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk_sw``
     - AXI4-Stream handshake and frame end
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_sw``
     - on the last beat: the switch found the frame bad; ignored on other beats
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_sw``
     - low while the FIFO is full or either FIFO side is in reset
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 1
     - ``hclk``
     - AHB-Lite slave controls
   * - ``ahb_haddr``, ``ahb_hwdata``
     - in
     - 16, 64
     - ``hclk``
     - address in the 64 KB window, write data
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 64, 1, 1
     - ``hclk``
     - read data, ready, error response
   * - ``evt_data``, ``evt_valid``
     - out
     - 32, 1
     - ``clk_core``
     - event word and valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk_core``
     - the CPU's event sink is ready
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root; 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable; 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - eight scan chains

Frames
------

Each frame arrives as one AXI4-Stream packet, from the destination MAC address to the last
payload byte, with the FCS removed. Integers in UADP are little-endian. EtherType and TPID are
in network byte order (0xB6 and 0x81 first). The receiver accepts
the following layout and drops every other frame with an error event. Field names follow the
UADP mapping of OPC UA Part 14 (PubSub), section 7.2.4.

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - accepted values
   * - destination and source MAC address
     - 12
     - any
   * - 802.1Q tag (optional)
     - 4
     - TPID 0x8100, any TCI
   * - EtherType
     - 2
     - 0xB62C
   * - UADPVersion/Flags
     - 1
     - version 1 in bits 3:0; PublisherId, GroupHeader, PayloadHeader and ExtendedFlags1
       enabled (bits 4 to 7 all set)
   * - ExtendedFlags1
     - 1
     - PublisherId type 0 to 3 in bits 2:0 (Byte, UInt16, UInt32, UInt64); bit 3
       DataSetClassId; bit 4 Security set; bit 5 Timestamp; bit 6 PicoSeconds; bit 7
       ExtendedFlags2
   * - ExtendedFlags2 (if enabled)
     - 1
     - chunk (bit 0) and PromotedFields (bit 1) clear, NetworkMessage type 0 (bits 4:2)
   * - PublisherId
     - 1, 2, 4, 8
     - any
   * - DataSetClassId (if enabled)
     - 16
     - any, skipped
   * - GroupFlags
     - 1
     - WriterGroupId enabled (bit 0); GroupVersion (bit 1), NetworkMessageNumber (bit 2) and
       SequenceNumber (bit 3) optional
   * - WriterGroupId, then the enabled GroupVersion (4), NetworkMessageNumber (2),
       SequenceNumber (2)
     - 2 to 10
     - any; only WriterGroupId is used
   * - Count
     - 1
     - 1 to 16
   * - DataSetWriterIds
     - 2 each
     - any
   * - Timestamp (if enabled), PicoSeconds (if enabled)
     - 8, 2
     - any, skipped
   * - SecurityFlags
     - 1
     - NetworkMessage signed (bit 0) set; encrypted (bit 1) either; SecurityFooter (bit 2)
       clear; bit 3 ignored
   * - SecurityTokenId
     - 4
     - a token of the key window
   * - NonceLength
     - 1
     - 8
   * - MessageNonce
     - 8
     - bytes 4 to 7 are the nonce sequence number (UInt32)
   * - Sizes (only if Count > 1)
     - 2 each
     - size of each DataSetMessage in bytes
   * - DataSetMessages
     - Count
     - see below
   * - Signature
     - 16
     - the GCM tag
   * - padding
     - 0 or more
     - only in a frame of exactly 60 bytes, or of exactly 64 bytes with an 802.1Q tag

Bits that the table does not name are ignored.

The security header must end within the first 248 bytes of the frame. A frame whose security
header ends later, or which ends before its security header does, is dropped with error
HEADER_LIMIT, so that a long or forged header can never hold the FIFO full. A frame shorter
than 60 bytes that ends inside its security header is HEADER_LIMIT, not LENGTH.

Everything from UADPVersion/Flags up to the last MessageNonce byte is the additional
authenticated data (AAD). In an encrypted message the payload (Sizes and DataSetMessages) is
the ciphertext; in a message that is only signed, the payload is plaintext and is authenticated
together with the header, as one AAD string, with an empty ciphertext. The GCM IV is the
4-byte key nonce of the key in use followed by the 8-byte MessageNonce, so J0 is the IV
followed by 0x00000001 (NIST SP 800-38D, section 7.1).

DataSetMessages
~~~~~~~~~~~~~~~

Each DataSetMessage starts with its header:

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - accepted values
   * - DataSetFlags1
     - 1
     - bit 0 valid; bits 2:1 field encoding (any); bit 3 sequence number present (must be set);
       bit 4 Status; bit 5 ConfigurationVersionMajor; bit 6 ConfigurationVersionMinor; bit 7
       DataSetFlags2
   * - DataSetFlags2 (if enabled)
     - 1
     - message type in bits 3:0: 0 key frame, 3 keep-alive; bit 4 Timestamp; bit 5 PicoSeconds
   * - DataSetMessageSequenceNumber
     - 2
     - any
   * - Timestamp, PicoSeconds, Status, ConfigurationVersionMajor, ConfigurationVersionMinor (each
       if enabled)
     - 8, 2, 2, 4, 4
     - any, skipped

Without DataSetFlags2 the message is a key frame. Every byte after the header is the body.
For a key frame the body (FieldCount included, where the encoding has one) must be exactly the
reader's ``data_bytes`` long; it is written into the image. A keep-alive has no body. Delta
frames and events are not accepted (error UNSUPPORTED): publishers to this receiver send key
frames only. A DataSetMessage whose valid bit is clear is skipped without any effect.

The size of each DataSetMessage comes from Sizes when Count > 1. With a single DataSetMessage
there is no size field, so its size is its header size plus, for a key frame, the reader's
``data_bytes``. The Signature follows the last DataSetMessage directly and must end exactly at
the frame's end, except in two frames that may carry Ethernet padding after it. These are a
frame of exactly 60 bytes and a frame of exactly 64 bytes with an 802.1Q tag, since a switch
that inserts the tag into a padded 60-byte frame keeps the padding. For example, a keep-alive
with a Byte PublisherId ends its Signature at byte 57 and is padded to 60 bytes. Once tagged,
it arrives as 64 bytes with the same 3 bytes of padding. An untagged 64-byte frame carries no
padding. A frame that breaks this rule, or is shorter than 60 bytes, is error LENGTH.

Reader match
~~~~~~~~~~~~

Each DataSetWriterId of the payload header, with the PublisherId (type and value) and the
WriterGroupId, is looked up in the two-way hash table. A hit on an entry whose reader is
enabled gives the reader. A DataSetMessage without a reader is skipped and counted; a frame in
which no DataSetMessage has a reader is dropped with error NO_READER. The key is taken from the
security group of the first DataSetMessage that has a reader, with the message's
SecurityTokenId. A DataSetMessage whose reader belongs to another security group is not
accepted (error GROUP).

Acceptance and commit
~~~~~~~~~~~~~~~~~~~~~

A DataSetMessage is accepted when the message's tag passes both comparisons and, for its
reader:

- the writer state is not valid yet (valid = 0 accepts any sequence number, nonce sequence and
  key generation), or all of the following hold;
- its sequence number is newer than the last accepted one: (seq - last) mod 65536 lies in
  1 to 32767;
- its nonce sequence is newer under the key generation: a key generation (SecurityTokenId bits
  3:0) newer than the stored one, (gen - stored) mod 16 in 1 to 7, restarts the nonce sequence
  and is accepted; an older one, (gen - stored) mod 16 in 8 to 15, is error NONCE_REPLAY; an
  equal one needs a nonce sequence greater than the stored one;
- the reader requires no encryption or the message is encrypted (else error SECURITY_MODE);
- no commit of this reader is waiting on the read hold (else error HOLD_DROP, for key frames
  and keep-alives alike; the writer state is left unchanged).

An accepted key frame's body lands in the reader's inactive copy while the message is being
decrypted, and in the cycle after the tag compare the copy bit of every reader with an accepted
key frame in the message flips, together, and its committed bit is set. An accepted keep-alive
updates the writer state and the timeout only; it flips nothing and raises no event. A message
whose tag fails changes no writer state and flips nothing, whatever it wrote to inactive copies,
and raises one TAG error. Messages are committed in arrival order.

The commit is bounded. With ``GHASH_DIGIT_BITS`` = 32 and without contention, the copy bits of a
message flip within 14 ``clk_core`` cycles after the tag's last byte leaves the FIFO. That byte
leaves the FIFO when the parser reads the FIFO word that holds it in the pass that authenticates
the message (a message streamed again reads it again). The 14 cycles are counted from the clock
edge of that read to the edge at which the copy bits change, so a word read at edge *t* has its
message's copy bits changed at edge *t* + 14 at the latest. Without contention means that no AHB
transfer is in progress and no earlier frame is still in the FIFO or in the pipeline. The flip
of a held reader waits for the release (see Read hold) and is not bound.

Throughput
----------

The receiver takes at least 5 Gb/s of subscribed traffic, back to back, in any accepted frame
layout, with either GHASH digit width (32 or 64 bits). ``make throughput-layouts`` streams each of
59 accepted layouts (one to sixteen DataSetMessages, key frames and keep-alives, AES-128, AES-256
and signed only, 802.1Q tags, every optional header field, padded 60- and 64-byte frames whose
DataSetMessage is not the usual one, and DataSetMessages without a reader) back to back on the
RTL at both widths, and fails on any layout under 5 Gb/s. On the RTL of release 1.5 every layout
passes at both widths: the slowest is 5.17 Gb/s (eight keep-alives, 115 bytes) and the smallest
AES-256 frame takes 5.71 Gb/s. ``s_axis_tready`` holds the switch back only while a frame waits
for the one before it.

A frame of 60 bytes, or of 64 bytes with an 802.1Q tag, may end in padding, so its payload
length is known only from the decrypted DataSetMessage header. The receiver first streams the
usual layout (a key frame with a 3-byte header, or a keep-alive where that cannot fit). When the
frame's end or the content says otherwise, the message is streamed again with that length (a
padded frame at most twice), and only the last pass is authenticated. Each further pass keeps the
key and the masks, and starts again at the first counter block, which is kept or computed again.
The padded layouts of ``make throughput-layouts``, streamed again by their content, keep 5 Gb/s;
the rate of a frame streamed again by its end, which happens only when the switch leaves idle
cycles inside the frame, is not measured. The switch may leave any number of idle cycles between
the beats of a frame.

Process image
-------------

The image holds two copies of 512 words of 8 bytes. Reader *r* owns the words from
``offset`` to ``offset + ceil(data_bytes / 8) - 1`` (modulo 512) of each copy. Body byte *j*
lands in word ``offset + j / 8``, bits [8(j mod 8)+7 : 8(j mod 8)]; the unused bytes of the last
word are written as zero. The reader's copy bit names the copy that holds its last committed key
frame; the other copy is inactive. The committed bit is 0 after a core reset until the reader's
first commit, and the reader's region holds no valid data while it is 0.

Read hold
~~~~~~~~~

A region is read consistently as follows: write HOLD with valid = 1 and the reader, read the
reader's copy bit, read the region from that copy, and write HOLD with valid = 0. While a reader
is held its copy bit does not flip. A commit of the held reader waits, and happens in the cycle
after the hold is released (cleared, or moved to another reader); its commit event is raised
then. While such a commit waits, a further DataSetMessage for that reader is dropped before it
writes the image (error HOLD_DROP). The HOLD write completes on the bus only after the hold is
in force, so the copy bit read after it is stable.

A reset between two of these transfers clears HOLD, the copy bits or both, so software reads
the committed bit with the copy bit and skips a region whose committed bit is 0, and reads HOLD
back before it releases it; if HOLD no longer names the reader, the region read may mix two
messages and is read again. An AHB reset that clears HOLD releases the held reader as a write
of valid = 0 does, and a waiting commit then happens. A core reset discards a waiting commit;
its writer state is kept, so the message is rejected if it comes again, and the reader stays
uncommitted until its next key frame.

Events
------

``evt_data`` carries one event while ``evt_valid`` is 1; it is taken in a cycle in which
``evt_ready`` is also 1. ``evt_valid`` does not fall and ``evt_data`` does not change before
the event is taken.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 31:28
     - bits 27:24
     - bit 8
     - bits 7:0
   * - commit
     - 1
     - 0
     - 0
     - reader
   * - timeout
     - 2
     - 0
     - 0
     - reader
   * - error
     - 3
     - error code
     - 1 if a reader is named
     - reader, or 0

All other bits are zero. Commits and timeouts are kept as one pending bit per reader each: a
commit sets the reader's commit bit, a timeout its timeout bit, and sending the event clears it.
Several commits of one reader before its event is taken give one event: taking the event
clears the bit even if a commit set it again while the event was presented. A commit event
does not carry the copy bit, since it could be stale by the time the event is taken; software
reads it from COPY under the read hold. At most 16 errors wait at a time, the one presented on
``evt_data`` included. An error raised while 16 wait is lost and counted, whatever commits and
timeouts are pending. The order in which pending events are sent is free, but no event is lost
except by error-queue overflow, and none is sent twice.

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - name
     - cause
     - reader named
   * - 1
     - FORMAT
     - a header field outside the accepted values
     - no
   * - 2
     - HEADER_LIMIT
     - security header not ended within 248 bytes, or the frame ended before it
     - no
   * - 3
     - NO_READER
     - no DataSetWriterId of the frame has a reader
     - no
   * - 4
     - NO_KEY
     - the SecurityTokenId is not in the group's key window
     - yes (the reader that selected the group)
   * - 5
     - TAG
     - the tag failed either comparison
     - yes (as for NO_KEY)
   * - 6
     - LENGTH
     - the payload and the frame length disagree
     - no
   * - 7
     - BAD_FRAME
     - ``s_axis_tuser`` on the last beat, a FIFO parity error, or a frame cut by a reset
     - no
   * - 8
     - TOO_MANY
     - Count above 16
     - no
   * - 9
     - SEQ_REPLAY
     - DataSetMessage sequence number not newer
     - yes
   * - 10
     - NONCE_REPLAY
     - nonce sequence or key generation not newer
     - yes
   * - 11
     - GROUP
     - the reader's security group is not the group of the key in use
     - yes
   * - 12
     - HOLD_DROP
     - a commit of the reader is waiting on the read hold
     - yes
   * - 13
     - UNSUPPORTED
     - delta frame, event, other message type, or no sequence number
     - yes
   * - 14
     - DSM_LENGTH
     - a key frame body differs from the reader's ``data_bytes``, a keep-alive has a body, or a
       DataSetMessage is shorter than its header
     - yes
   * - 15
     - SECURITY_MODE
     - the reader requires encryption and the message is only signed
     - yes

Codes 1 to 8 drop the whole frame and are raised when found. Codes 9 to 15 concern one
DataSetMessage; they are raised only after the tag has passed, since until then the content
is not authenticated, and the other DataSetMessages of the frame are still committed.

Error mask
~~~~~~~~~~

EVENT_MASK at 0x2060 has bit *k* for error code *k* (1 to 15), from release 1.2 on.
An error whose bit is set is counted in COUNTk as before, but it takes no place in the error
queue, is never sent, and is not counted in COUNT19. The reset value 0 sends every error, as
release 1.1 does. Release 1.1 has no mask, and 0x2060 is unmapped there.

The mask is applied when an error is raised. An error that already waits in the queue or on
``evt_data`` when its code becomes masked is still sent, and after a write that clears a bit,
only errors raised after that write are sent. An error raised in the same cycle as the write
that changes its bit follows either the old or the new value, and which one is free. Up to two
errors can be raised in one cycle (one that drops a frame and one of a single
DataSetMessage), and each is masked by its own code. When one of the two is masked, the other
takes the first free place in the queue. For example, with 15 errors waiting and NO_READER
masked, a NO_READER and a SEQ_REPLAY raised together leave the SEQ_REPLAY in the sixteenth
place, and nothing is lost. Commit and timeout events are never masked.

Timeouts
--------

Every ``sweep_ticks`` rising edges of ``tick_1us`` the sweep visits all 256 writer states once.
It decrements every nonzero timeout count, and a count that reaches 0 sets the reader's timeout
bit. Accepting a DataSetMessage reloads the count from the reader's ``timeout`` field, so a
reader times out after between ``timeout - 1`` and ``timeout`` sweep periods without an
accepted message. A ``timeout`` of 0 disables it, and ``sweep_ticks`` of 0 stops the sweep.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr`` in a 64 KB window and has no wait-free path: every transfer
takes the request to ``clk_core`` and back, with ``ahb_hreadyout`` low meanwhile. A read of any
size returns the whole 64-bit word at ``haddr & ~7``. Writes must be 64 bits wide
(``hsize`` = 3); a narrower write, a write to a read-only address, and any access to an unmapped
address get the two-cycle ERROR response and change nothing. Write-only addresses read as zero.
Bits outside the fields of a register or table entry ("others: zero") are written as zero by
software. HOLD, CTRL, SWEEP_TICKS and HASH_SEED read them as zero, readable table entries read
back what was written, and the hardware ignores them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
     - after a write cut off by ``hresetn``
   * - 0x0000 to 0x0FFF
     - IMAGE0
     - R
     - copy 0, word *w* at 0x0000 + 8w
     - no change
   * - 0x1000 to 0x1FFF
     - IMAGE1
     - R
     - copy 1, word *w* at 0x1000 + 8w
     - no change
   * - 0x2000 to 0x2018
     - COPY0 to COPY3
     - R
     - copy bit of reader *r* in word r / 64, bit r mod 64
     - no change
   * - 0x2020 to 0x2038
     - COMMITTED0 to COMMITTED3
     - R
     - committed bit of reader *r*, same layout
     - no change
   * - 0x2040
     - HOLD
     - RW
     - bit 8 valid, bits 7:0 reader; reset 0
     - cleared, since the reset clears HOLD
   * - 0x2048
     - CTRL
     - RW
     - bit 0 ``rx_enable``: 0 discards every frame at the FIFO output without events; reset 0
     - old or new value
   * - 0x2050
     - SWEEP_TICKS
     - RW
     - bits 15:0 ``sweep_ticks``; reset 1000
     - old or new value
   * - 0x2058
     - HASH_SEED
     - RW
     - bits 15:0 seed of way 0, bits 31:16 seed of way 1; reset 0
     - old or new value
   * - 0x2060
     - EVENT_MASK
     - RW
     - bit *k* masks error code *k*, k = 1 to 15 (see Error mask), bits 0 and 63:16 read 0;
       reset 0, by the core reset only. From release 1.2 on
     - old or new value
   * - 0x2080 + 8k
     - COUNTk, k = 0 to 19
     - R
     - 32-bit counters in bits 31:0, wrapping, cleared by the core reset
     - no change
   * - 0x4000 to 0x4FFF
     - HASH0
     - RW
     - way 0, entry *e*: bits 63:0 at 0x4000 + 16e, bits 127:64 at 0x4008 + 16e
     - old or new entry, or staging register
   * - 0x5000 to 0x5FFF
     - HASH1
     - RW
     - way 1, same layout
     - old or new entry, or staging register
   * - 0x6000 to 0x67FF
     - READER_CFG
     - RW
     - reader configuration of reader *r* at 0x6000 + 8r
     - old or new value
   * - 0x6800 to 0x6FFF
     - WRITER_STATE
     - RW
     - writer state of reader *r* at 0x6800 + 8r
     - old or new value
   * - 0x8000 to 0x87FF
     - KEY_WINDOW
     - W
     - entry *e*, bits 64p+63:64p at 0x8000 + 32e + 8p, p = 0 to 3
     - old or new entry, or staging register

Wide entries are written through a staging register. A write to HASH0 or HASH1 bits 63:0 is held
in the staging register; the write of bits 127:64 writes the whole entry. A write to parts 0, 1
and 2 of a KEY_WINDOW entry is held; the write of part 3 writes the whole entry. The staging
register is shared, so software writes the parts of one entry in order before the next entry.
Table writes take effect between two lookups. Each lookup sees the entry before or after the
write, so two lookups in one frame may see different versions.

A write is cut off by ``hresetn`` when the reset is asserted after the write's address phase
and before its response completes. The core half may already have performed it, so the last
column gives what such a write leaves behind. "Old or new" means that the register or entry
holds either the value before the write or the written value, and which one is free. A write of
a low hash half or of key parts 0 to 2 may or may not reach the staging register. Software that
resets the bus in the middle of a write therefore writes the register again.

.. list-table:: Counters
   :header-rows: 1

   * - k
     - counts
   * - 0
     - frames taken from the FIFO, each counted when its first word is read, discarded ones
       included; frames lost in the FIFO at a reset are not counted
   * - 1 to 15
     - errors of code k, including those lost from a full queue and those that EVENT_MASK masks
   * - 16
     - messages whose tag passed
   * - 17
     - DataSetMessages accepted
   * - 18
     - DataSetMessages without a reader, counted at the lookup, whatever becomes of the frame
   * - 19
     - error events lost to a full queue. A masked error is never counted here

Table formats
~~~~~~~~~~~~~

.. list-table:: Hash entry (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 2:1
     - PublisherId type (0 Byte, 1 UInt16, 2 UInt32, 3 UInt64)
   * - 10:3
     - reader
   * - 31:16
     - DataSetWriterId
   * - 47:32
     - WriterGroupId
   * - 111:48
     - PublisherId, zero-extended
   * - others
     - zero

.. list-table:: Reader configuration (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - ``offset``, first word of the region in each copy
   * - 21:9
     - ``data_bytes``, key frame body length, 1 to 4096
   * - 25:22
     - ``group``, security group
   * - 26
     - ``encrypt_required``
   * - 27
     - ``enable``
   * - 38:28
     - ``timeout``, in sweep periods
   * - others
     - zero

.. list-table:: Writer state (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - last DataSetMessage sequence number
   * - 47:16
     - last nonce sequence number
   * - 51:48
     - key generation (SecurityTokenId bits 3:0)
   * - 62:52
     - timeout count
   * - 63
     - valid

Software writes a writer state as zero before it enables the reader. After power-up software
writes all 256 writer states as zero before the sweep's first pass, SWEEP_TICKS ticks after
the core reset. The hardware sets valid
with the first accepted DataSetMessage, which also arms the timeout; a reader that has accepted
nothing since its state was zeroed does not time out. Because a zeroed state accepts any
message, the first message after it may be a replay of any message whose key is still in the
key window. A host write of WRITER_STATE is performed in the first cycle that leaves the SRAM
free, so it can be overwritten by the write-back of a message that was compared before it:
software writes a writer state only while the reader is disabled and no frame for it is in
flight.

The writer-state SRAM is given, in order of priority, to a compare read, the oldest write-back,
the host and the sweep. A compare sees the newest accepted state of its reader, whether from
the current message, from an earlier message whose write-back is still queued, or from the
SRAM. A failed tag or an aborted frame drops only that frame's queued compares. Any write to
the entry being swept drops the sweep's write of that entry, and no timeout is raised for it in
that pass; a sweep pass starts only after the previous one has ended.

The key window holds four entries per security group *g*: 4g is the past key, 4g + 1 the
current and 4g + 2 the future key, each in bits 255:0 for AES-256 or 127:0 for AES-128, with the
first key byte in bits 7:0. Entry 4g + 3 describes the three slots:

.. list-table:: Group entry (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:0, 63:32, 95:64
     - SecurityTokenId of slots 0, 1, 2
   * - 127:96, 159:128, 191:160
     - key nonce of slots 0, 1, 2, first IV byte in the lowest bits
   * - 194:192
     - slot valid bits
   * - 197:195
     - slot key size, 1 for a 256-bit key
   * - others
     - zero

A message uses the valid slot whose SecurityTokenId equals its own (slot 0 first if several do).
Token IDs of a group are expected to advance by one at each key change, so that the key
generation of four bits orders them; a writer that was silent through eight or more key
changes is seen as replaying until software rewrites its state, which its timeout event prompts.

Hash functions
~~~~~~~~~~~~~~

A key is split into seven 16-bit words: k0 = DataSetWriterId, k1 = WriterGroupId, k2 to k5 =
PublisherId bits 15:0, 31:16, 47:32, 63:48 (zero-extended), k6 = PublisherId type. Way *w*
with seed *s* (its half of HASH_SEED) uses the slot

    h_w = bits 15:8 of ( XOR over i of ( ((k_i XOR s) * M_w,i) mod 65536 ) )

with the odd constants M_0 = (0x9E37, 0x7F4B, 0x6C8D, 0x5A0F, 0x4B31, 0x3C6F, 0x2D95) and
M_1 = (0x8F1B, 0xA3C5, 0xB5E7, 0xC729, 0xD84D, 0xE96B, 0xFA8F). Because the seed enters before
the multiplication, a new seed changes which keys collide, not only where they land. Software
that cannot place every reader with one seed tries another and reloads both ways. If both
ways hold the key, way 0 is used.

Resets
------

The three resets are asynchronous at the pins, synchronized inside, and act synchronously.
Each must be held low for at least 64 ns, which covers the synchronizers and the other domain's
handshakes (the plan derives it). They may be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - meanwhile
   * - ``rst_sw_n``
     - the AXI4-Stream side and, through a synchronizer, the FIFO read side; a frame being read
       is dropped (BAD_FRAME) and the frames in the FIFO are lost. If the switch goes on sending
       a frame after the reset, its tail arrives as a frame of its own and is dropped with one
       error event
     - ``s_axis_tready`` low
   * - ``rst_core_n``
     - all ``clk_core`` logic (copy, committed, pending and hold bits, counters, registers),
       the FIFO write side, and the core half of the AHB handshake, which keeps its
       acknowledge in step with the request so that no transfer completes on a stale one.
       SRAM contents are kept
     - ``s_axis_tready`` low, AHB transfers get ERROR, ``evt_valid`` low
   * - ``hresetn``
     - the AHB slave, both halves of the AHB handshake, and the HOLD register. CTRL,
       SWEEP_TICKS, HASH_SEED and EVENT_MASK are kept
     - a transfer is held for at most four ``hclk`` cycles with ``ahb_hreadyout`` low and then
       completes OKAY without effect, unless the reset ends meanwhile, when it may be performed

After each reset ends, the first transfer on the reset port (an AXI4-Stream beat or an AHB
transfer in the first cycle) is accepted normally.
