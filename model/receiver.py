"""Reference model of Lassen-PSR at its ports and registers."""

import copy
from dataclasses import dataclass

from model.gcm import Gcm
from model.uadp import ETHERTYPE_UADP, ETHERTYPE_VLAN, PUBLISHER_ID_BYTES, VERSION_FLAGS, hash_slot

FORMAT = 1
HEADER_LIMIT = 2
NO_READER = 3
NO_KEY = 4
TAG = 5
LENGTH = 6
BAD_FRAME = 7
TOO_MANY = 8
SEQ_REPLAY = 9
NONCE_REPLAY = 10
GROUP = 11
HOLD_DROP = 12
UNSUPPORTED = 13
DSM_LENGTH = 14
SECURITY_MODE = 15

ERROR_NAMES = {
    FORMAT: "FORMAT", HEADER_LIMIT: "HEADER_LIMIT", NO_READER: "NO_READER", NO_KEY: "NO_KEY",
    TAG: "TAG", LENGTH: "LENGTH", BAD_FRAME: "BAD_FRAME", TOO_MANY: "TOO_MANY",
    SEQ_REPLAY: "SEQ_REPLAY", NONCE_REPLAY: "NONCE_REPLAY", GROUP: "GROUP", HOLD_DROP: "HOLD_DROP",
    UNSUPPORTED: "UNSUPPORTED", DSM_LENGTH: "DSM_LENGTH", SECURITY_MODE: "SECURITY_MODE",
}

HEADER_LIMIT_BYTES = 248
MINIMUM_FRAME = 60
MINIMUM_TAGGED_FRAME = 64
MAX_MESSAGES = 16
ERROR_QUEUE_DEPTH = 16  # errors waiting, the one presented on the event port included
READERS = 256
IMAGE_WORDS = 512
MASK64 = 2 ** 64 - 1

COUNT_FRAMES = 0
COUNT_TAG_PASSED = 16
COUNT_ACCEPTED = 17
COUNT_NO_READER = 18
COUNT_LOST = 19

ADDRESS_COPY = 0x2000
ADDRESS_COMMITTED = 0x2020
ADDRESS_HOLD = 0x2040
ADDRESS_CTRL = 0x2048
ADDRESS_SWEEP_TICKS = 0x2050
ADDRESS_HASH_SEED = 0x2058
ADDRESS_EVENT_MASK = 0x2060
ADDRESS_COUNT = 0x2080
ADDRESS_HASH = (0x4000, 0x5000)
ADDRESS_READER_CFG = 0x6000
ADDRESS_WRITER_STATE = 0x6800
ADDRESS_KEY_WINDOW = 0x8000


def commit_event(reader):
    return 1 << 28 | reader


def timeout_event(reader):
    return 2 << 28 | reader


def error_event(code, reader=None):
    if reader is None:
        return 3 << 28 | code << 24
    return 3 << 28 | code << 24 | 1 << 8 | reader


class ModelError(Exception):
    """The outcome depends on a value that the model does not know."""


class FrameDrop(Exception):
    def __init__(self, code, reader=None):
        super().__init__(ERROR_NAMES[code])
        self.code = code
        self.reader = reader


@dataclass
class ReaderConfig:
    offset: int
    data_bytes: int
    group: int
    encrypt_required: bool
    enable: bool
    timeout: int

    @classmethod
    def decode(cls, word):
        return cls(offset=word & 0x1FF, data_bytes=(word >> 9) & 0x1FFF, group=(word >> 22) & 0xF,
                   encrypt_required=bool(word >> 26 & 1), enable=bool(word >> 27 & 1),
                   timeout=(word >> 28) & 0x7FF)

    def words(self):
        count = (self.data_bytes + 7) // 8
        return [(self.offset + k) % IMAGE_WORDS for k in range(count)]


@dataclass
class WriterState:
    sequence: int
    nonce_sequence: int
    generation: int
    count: int
    valid: bool

    @classmethod
    def decode(cls, word):
        return cls(sequence=word & 0xFFFF, nonce_sequence=(word >> 16) & 0xFFFFFFFF,
                   generation=(word >> 48) & 0xF, count=(word >> 52) & 0x7FF, valid=bool(word >> 63))

    def encode(self):
        return (self.sequence | self.nonce_sequence << 16 | self.generation << 48 | self.count << 52
                | int(self.valid) << 63)


@dataclass
class MessageHeader:
    valid: bool
    message_type: int
    sequence_present: bool
    sequence: int
    length: int

    @property
    def key_frame(self):
        return self.message_type == 0


class ShortData(Exception):
    pass


def parse_message_header(data, start, end):
    position = start

    def take(size):
        nonlocal position
        if position + size > end:
            raise ShortData()
        value = int.from_bytes(data[position:position + size], "little")
        position += size
        return value

    flags1 = take(1)
    flags2 = take(1) if flags1 & 0x80 else 0
    sequence_present = bool(flags1 & 0x08)
    sequence = take(2) if sequence_present else 0
    skipped = 0
    if flags2 & 0x10:
        skipped += 8
    if flags2 & 0x20:
        skipped += 2
    if flags1 & 0x10:
        skipped += 2
    if flags1 & 0x20:
        skipped += 4
    if flags1 & 0x40:
        skipped += 4
    if position + skipped > end:
        raise ShortData()
    position += skipped
    return MessageHeader(valid=bool(flags1 & 1), message_type=flags2 & 0x0F,
                         sequence_present=sequence_present, sequence=sequence, length=position - start)


@dataclass
class FrameResult:
    error: int | None = None
    error_reader: int | None = None
    readers: tuple = ()
    accepted: tuple = ()
    committed: tuple = ()
    message_errors: tuple = ()
    discarded: bool = False


class Receiver:
    """Frames, AHB transfers, ticks and resets go in the order in which the block takes them.

    SRAM contents are None until written, which stands for whatever the macro powered up with,
    and every reset keeps them."""

    def __init__(self):
        self.hash_ways = [[None] * 256, [None] * 256]
        self.reader_cfg = [None] * READERS
        self.writer_state = [None] * READERS
        self.key_window = [None] * 64
        self.image = [[None] * IMAGE_WORDS, [None] * IMAGE_WORDS]
        self.hold = None
        self.waiting = None
        self.staging = [0, 0, 0]
        self.reset(core=True, switch=True, bus=True)

    # Resets

    def reset(self, core=False, switch=False, bus=False):
        if core:
            self.copy = [0] * READERS
            self.committed = [0] * READERS
            self.commit_pending = [False] * READERS
            self.timeout_pending = [False] * READERS
            self.error_queue = []
            self.counters = [0] * 20
            self.rx_enable = 0
            self.sweep_ticks = 1000
            self.hash_seed = 0
            self.event_mask = 0
            self.event_mask_other = None
            self.tick_count = 0
            self.hold = None
            self.waiting = None
            self.staging = [0, 0, 0]
        if bus:
            # clearing HOLD releases a waiting commit, as a write of HOLD would
            self.staging = [0, 0, 0]
            self._set_hold(None)

    # Events

    def pending_events(self):
        events = list(self.error_queue)
        events += [commit_event(r) for r in range(READERS) if self.commit_pending[r]]
        events += [timeout_event(r) for r in range(READERS) if self.timeout_pending[r]]
        return events

    def take_events(self):
        events = self.pending_events()
        self.error_queue = []
        self.commit_pending = [False] * READERS
        self.timeout_pending = [False] * READERS
        return events

    def _count(self, index, amount=1):
        if self.counters[index] is not None:
            self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def _raise_error(self, code, reader=None):
        self._count(code)
        if self.event_mask_other is not None and (self.event_mask ^ self.event_mask_other) >> code & 1:
            raise ModelError(f"error {ERROR_NAMES[code]} meets an EVENT_MASK that a cut write left unknown")
        if self.event_mask >> code & 1:
            return
        if len(self.error_queue) >= ERROR_QUEUE_DEPTH:
            self._count(COUNT_LOST)
        else:
            self.error_queue.append(error_event(code, reader))

    # Commit and hold

    def _flip(self, reader):
        self.copy[reader] ^= 1
        self.committed[reader] = 1
        self.commit_pending[reader] = True

    def _set_hold(self, reader):
        self.hold = reader
        if self.waiting is not None and self.waiting != reader:
            waiting = self.waiting
            self.waiting = None
            self._flip(waiting)

    # Tables

    def config(self, reader):
        word = self.reader_cfg[reader]
        if word is None:
            raise ModelError(f"configuration of reader {reader} is unknown")
        return ReaderConfig.decode(word)

    def lookup(self, publisher_type, publisher_id, writer_group_id, writer_id):
        """Reader of a key, or None. Way 0 is used when both ways hold the key."""
        for way in (0, 1):
            seed = (self.hash_seed >> (16 * way)) & 0xFFFF
            slot = hash_slot(way, seed, publisher_type, publisher_id, writer_group_id, writer_id)
            entry = self.hash_ways[way][slot]
            # an unwritten entry holds whatever the SRAM powered up with, which matches no key
            if entry is None or not entry & 1:
                continue
            if ((entry >> 1) & 3) != publisher_type or ((entry >> 16) & 0xFFFF) != writer_id:
                continue
            if ((entry >> 32) & 0xFFFF) != writer_group_id or ((entry >> 48) & MASK64) != publisher_id:
                continue
            reader = (entry >> 3) & 0xFF
            return reader if self.config(reader).enable else None
        return None

    def key_slot(self, group, token):
        entry = self.key_window[4 * group + 3]
        if entry is None:
            raise ModelError(f"key window of group {group} is unknown")
        for slot in range(3):
            if entry >> (192 + slot) & 1 and (entry >> (32 * slot)) & 0xFFFFFFFF == token:
                key_word = self.key_window[4 * group + slot]
                if key_word is None:
                    raise ModelError(f"key {4 * group + slot} is unknown")
                size = 32 if entry >> (195 + slot) & 1 else 16
                key = key_word.to_bytes(32, "little")[:size]
                key_nonce = ((entry >> (96 + 32 * slot)) & 0xFFFFFFFF).to_bytes(4, "little")
                return key, key_nonce
        return None

    # Frames

    def receive(self, frame, bad=False):
        """Handles one frame; bad is tuser on its last beat."""
        # a frame is counted when the core side starts on it, also while rx_enable is 0
        self._count(COUNT_FRAMES)
        if not self.rx_enable:
            return FrameResult(discarded=True)
        result = FrameResult()
        try:
            self._frame(bytes(frame), bad, result)
        except FrameDrop as drop:
            result.error = drop.code
            result.error_reader = drop.reader
            self._raise_error(drop.code, drop.reader)
        return result

    def _frame(self, frame, bad, result):
        length = len(frame)
        position = 0

        def take(size):
            nonlocal position
            end = position + size
            if end > min(length, HEADER_LIMIT_BYTES):
                # the limit is found at byte 248 while the frame goes on, else at the frame's end
                if length <= HEADER_LIMIT_BYTES and bad:
                    raise FrameDrop(BAD_FRAME)
                raise FrameDrop(HEADER_LIMIT)
            value = frame[position:end]
            position = end
            return value

        def number(size):
            return int.from_bytes(take(size), "little")

        ethertype = int.from_bytes(take(14)[12:14], "big")
        tagged = ethertype == ETHERTYPE_VLAN
        if tagged:
            take(2)
            ethertype = int.from_bytes(take(2), "big")
        if ethertype != ETHERTYPE_UADP:
            raise FrameDrop(FORMAT)
        aad_start = position

        if number(1) != VERSION_FLAGS:
            raise FrameDrop(FORMAT)
        flags1 = number(1)
        publisher_type = flags1 & 7
        if publisher_type > 3 or not flags1 & 0x10:
            raise FrameDrop(FORMAT)
        if flags1 & 0x80:
            flags2 = number(1)
            if flags2 & 0x1F:
                raise FrameDrop(FORMAT)
        publisher_id = number(PUBLISHER_ID_BYTES[publisher_type])
        if flags1 & 0x08:
            take(16)

        group_flags = number(1)
        if not group_flags & 1:
            raise FrameDrop(FORMAT)
        writer_group_id = number(2)
        if group_flags & 0x02:
            take(4)
        if group_flags & 0x04:
            take(2)
        if group_flags & 0x08:
            take(2)

        # Count is checked as soon as it is read, before the 248-byte limit can be reached
        count = number(1)
        if count == 0:
            raise FrameDrop(FORMAT)
        if count > MAX_MESSAGES:
            raise FrameDrop(TOO_MANY)
        writer_ids = [number(2) for _ in range(count)]
        if flags1 & 0x20:
            take(8)
        if flags1 & 0x40:
            take(2)

        security_flags = number(1)
        if not security_flags & 1 or security_flags & 4:
            raise FrameDrop(FORMAT)
        encrypted = bool(security_flags & 2)
        token = number(4)
        if number(1) != 8:
            raise FrameDrop(FORMAT)
        message_nonce = take(8)
        nonce_sequence = int.from_bytes(message_nonce[4:8], "little")
        security_end = position

        # match and key, found at the end of the security header
        readers = [self.lookup(publisher_type, publisher_id, writer_group_id, w) for w in writer_ids]
        result.readers = tuple(readers)
        matched = [r for r in readers if r is not None]
        self._count(COUNT_NO_READER, len(readers) - len(matched))
        if not matched:
            raise FrameDrop(NO_READER)
        first = matched[0]
        group = self.config(first).group
        key = self.key_slot(group, token)
        if key is None:
            raise FrameDrop(NO_KEY, first)
        key_bytes, key_nonce = key
        gcm = Gcm(key_bytes)
        iv = key_nonce + message_nonce

        # payload structure, from the decrypted bytes
        rest = frame[security_end:]
        plain = gcm.crypt(iv, rest) if encrypted else rest
        messages = []
        complete = True
        try:
            if count == 1:
                header = parse_message_header(plain, 0, len(plain))
                size = header.length
                if header.key_frame:
                    size += self.config(readers[0]).data_bytes
                messages.append((0, size))
                payload_length = size
            else:
                if len(plain) < 2 * count:
                    raise ShortData()
                sizes = [int.from_bytes(plain[2 * i:2 * i + 2], "little") for i in range(count)]
                start = 2 * count
                for size in sizes:
                    messages.append((start, size))
                    start += size
                payload_length = start
        except ShortData:
            complete = False
            payload_length = len(plain)

        context = {"group": group, "encrypted": encrypted, "generation": token & 0xF,
                   "nonce_sequence": nonce_sequence}
        outcomes = self._evaluate(readers, messages, plain, context)

        # checks at the last beat: BAD_FRAME first, then LENGTH, then TAG
        signature_end = security_end + payload_length + 16
        # a switch that tags a padded minimum frame keeps its padding
        if length == MINIMUM_FRAME or (tagged and length == MINIMUM_TAGGED_FRAME):
            length_ok = signature_end <= length
        else:
            # a frame under 60 bytes is a runt and fails too
            length_ok = length > MINIMUM_FRAME and signature_end == length
        failure = None
        if bad:
            failure = FrameDrop(BAD_FRAME)
        elif not complete or not length_ok:
            failure = FrameDrop(LENGTH)
        else:
            ciphertext = rest[:payload_length] if encrypted else b""
            aad = frame[aad_start:security_end] if encrypted else frame[aad_start:security_end + payload_length]
            tag = rest[payload_length:payload_length + 16]
            if gcm.tag(iv, aad, ciphertext) != tag:
                failure = FrameDrop(TAG, first)
        if failure is not None:
            self._spoil(readers, outcomes)
            raise failure

        self._commit(readers, outcomes, context, result)

    def _evaluate(self, readers, messages, plain, context):
        """Checks every DataSetMessage as the block does while decrypting, before the tag.

        The first failing check in this order gives the error code: valid bit, GROUP,
        UNSUPPORTED, DSM_LENGTH, SECURITY_MODE, NONCE_REPLAY, SEQ_REPLAY, HOLD_DROP. A later
        message of the same reader is compared with the state that an earlier one left."""
        states = {}
        outcomes = []
        for index, reader in enumerate(readers):
            if reader is None:
                outcomes.append(("no_reader",))
                continue
            if index >= len(messages):
                outcomes.append(("unknown",))
                continue
            start, size = messages[index]
            end = start + size
            if end > len(plain):
                outcomes.append(("unknown",))
                continue
            config = self.config(reader)
            try:
                header = parse_message_header(plain, start, end)
            except ShortData:
                if size >= 1 and not plain[start] & 1:
                    outcomes.append(("invalid",))
                else:
                    outcomes.append(("error", DSM_LENGTH))
                continue
            if not header.valid:
                outcomes.append(("invalid",))
                continue
            if config.group != context["group"]:
                outcomes.append(("error", GROUP))
                continue
            if not header.sequence_present or header.message_type not in (0, 3):
                outcomes.append(("error", UNSUPPORTED))
                continue
            body = plain[start + header.length:end]
            expected = config.data_bytes if header.key_frame else 0
            if len(body) != expected:
                outcomes.append(("error", DSM_LENGTH))
                continue
            if config.encrypt_required and not context["encrypted"]:
                outcomes.append(("error", SECURITY_MODE))
                continue
            if reader in states:
                state = states[reader]
            elif self.writer_state[reader] is None:
                outcomes.append(("unknown",))
                continue
            else:
                state = WriterState.decode(self.writer_state[reader])
            code = self._replay(state, header.sequence, context)
            if code is None and self.waiting == reader:
                code = HOLD_DROP
            if code is not None:
                outcomes.append(("error", code))
                continue
            states[reader] = WriterState(sequence=header.sequence, nonce_sequence=context["nonce_sequence"],
                                         generation=context["generation"], count=config.timeout, valid=True)
            outcomes.append(("accept", header, body, states[reader]))
        return outcomes

    @staticmethod
    def _replay(state, sequence, context):
        # the nonce rule goes first, so a message replayed whole reports NONCE_REPLAY
        if not state.valid:
            return None
        step = (context["generation"] - state.generation) % 16
        if step >= 8 or (step == 0 and context["nonce_sequence"] <= state.nonce_sequence):
            return NONCE_REPLAY
        if not 1 <= (sequence - state.sequence) % 65536 <= 32767:
            return SEQ_REPLAY
        return None

    def _spoil(self, readers, outcomes):
        # a dropped message may have written any body that passed its checks
        for reader, outcome in zip(readers, outcomes):
            if reader is None or reader == self.waiting:
                continue
            if outcome[0] != "unknown" and not (outcome[0] == "accept" and outcome[1].key_frame):
                continue
            inactive = 1 - self.copy[reader]
            for word in self.config(reader).words():
                self.image[inactive][word] = None

    def _commit(self, readers, outcomes, context, result):
        self._count(COUNT_TAG_PASSED)
        accepted = []
        flips = []
        errors = []
        for reader, outcome in zip(readers, outcomes):
            kind = outcome[0]
            if kind == "no_reader":
                pass
            elif kind == "unknown":
                raise ModelError(f"outcome for reader {reader} depends on unknown state")
            elif kind == "error":
                errors.append((outcome[1], reader))
            elif kind == "accept":
                header, body, state = outcome[1:]
                self.writer_state[reader] = state.encode()
                self._count(COUNT_ACCEPTED)
                accepted.append(reader)
                if header.key_frame:
                    self._write_body(reader, body)
                    if reader not in flips:
                        flips.append(reader)
        for reader in flips:
            if reader == self.hold:
                self.waiting = reader
            else:
                self._flip(reader)
        for code, reader in errors:
            self._raise_error(code, reader)
        result.accepted = tuple(accepted)
        result.committed = tuple(flips)
        result.message_errors = tuple(errors)

    def _write_body(self, reader, body):
        inactive = 1 - self.copy[reader]
        words = self.config(reader).words()
        padded = body + bytes(8 * len(words) - len(body))
        for k, word in enumerate(words):
            self.image[inactive][word] = int.from_bytes(padded[8 * k:8 * k + 8], "little")

    def cut_frame(self, readers=(), started=True):
        """A frame cut by rst_sw_n while it was being read: BAD_FRAME, nothing committed."""
        if started and self.rx_enable:
            self._count(COUNT_FRAMES)
            self._raise_error(BAD_FRAME)
        for reader in readers:
            if reader is not None and reader != self.waiting:
                for word in self.config(reader).words():
                    self.image[1 - self.copy[reader]][word] = None

    # Timeout sweep

    def tick(self, count=1):
        """Rising edges of tick_1us; returns, for each sweep they start, the readers timed out."""
        sweeps = []
        for _ in range(count):
            if self.sweep_ticks == 0:
                continue
            self.tick_count += 1
            if self.tick_count >= self.sweep_ticks:
                self.tick_count = 0
                sweeps.append(self._sweep())
        return sweeps

    def _sweep(self):
        timed_out = []
        for reader in range(READERS):
            if self.writer_state[reader] is None:
                raise ModelError(f"sweep reaches the unknown writer state of reader {reader}")
            state = WriterState.decode(self.writer_state[reader])
            if state.count:
                state.count -= 1
                self.writer_state[reader] = state.encode()
                if state.count == 0:
                    self.timeout_pending[reader] = True
                    timed_out.append(reader)
        return timed_out

    # AHB-Lite

    def ahb_read(self, address):
        """Returns (okay, data); data is None where the model does not know it."""
        a = address & 0xFFF8
        if a < 0x2000:
            return True, self.image[a >> 12][(a & 0xFFF) >> 3]
        if ADDRESS_COPY <= a < ADDRESS_COPY + 32:
            return True, self._bits(self.copy, (a - ADDRESS_COPY) >> 3)
        if ADDRESS_COMMITTED <= a < ADDRESS_COMMITTED + 32:
            return True, self._bits(self.committed, (a - ADDRESS_COMMITTED) >> 3)
        if a == ADDRESS_HOLD:
            return True, 0 if self.hold is None else 0x100 | self.hold
        if a == ADDRESS_CTRL:
            return True, self.rx_enable
        if a == ADDRESS_SWEEP_TICKS:
            return True, self.sweep_ticks
        if a == ADDRESS_HASH_SEED:
            return True, self.hash_seed
        if a == ADDRESS_EVENT_MASK:
            return True, self.event_mask
        if ADDRESS_COUNT <= a < ADDRESS_COUNT + 8 * 20:
            return True, self.counters[(a - ADDRESS_COUNT) >> 3]
        for way, base in enumerate(ADDRESS_HASH):
            if base <= a < base + 0x1000:
                entry = self.hash_ways[way][(a - base) >> 4]
                if entry is None:
                    return True, None
                return True, (entry >> (64 * ((a >> 3) & 1))) & MASK64
        if ADDRESS_READER_CFG <= a < ADDRESS_READER_CFG + 0x800:
            return True, self.reader_cfg[(a - ADDRESS_READER_CFG) >> 3]
        if ADDRESS_WRITER_STATE <= a < ADDRESS_WRITER_STATE + 0x800:
            return True, self.writer_state[(a - ADDRESS_WRITER_STATE) >> 3]
        if ADDRESS_KEY_WINDOW <= a < ADDRESS_KEY_WINDOW + 0x800:
            return True, 0
        return False, 0

    @staticmethod
    def _bits(bits, word):
        return sum(bits[64 * word + i] << i for i in range(64))

    def ahb_write(self, address, data, size=3):
        """Returns True for an OKAY response, False for ERROR."""
        if size != 3 or address & 7:
            return False
        a = address
        data &= MASK64
        if a == ADDRESS_HOLD:
            self._set_hold(data & 0xFF if data & 0x100 else None)
        elif a == ADDRESS_CTRL:
            self.rx_enable = data & 1
        elif a == ADDRESS_SWEEP_TICKS:
            self.sweep_ticks = data & 0xFFFF
            self.tick_count = 0
        elif a == ADDRESS_HASH_SEED:
            self.hash_seed = data & 0xFFFFFFFF
        elif a == ADDRESS_EVENT_MASK:
            self.event_mask = data & 0xFFFE
            self.event_mask_other = None
        elif ADDRESS_HASH[0] <= a < ADDRESS_HASH[1] + 0x1000:
            way = (a - ADDRESS_HASH[0]) >> 12
            entry = (a & 0xFFF) >> 4
            if a & 8:
                self.hash_ways[way][entry] = self.staging[0] | data << 64
            else:
                self.staging[0] = data
        elif ADDRESS_READER_CFG <= a < ADDRESS_READER_CFG + 0x800:
            self.reader_cfg[(a - ADDRESS_READER_CFG) >> 3] = data
        elif ADDRESS_WRITER_STATE <= a < ADDRESS_WRITER_STATE + 0x800:
            self.writer_state[(a - ADDRESS_WRITER_STATE) >> 3] = data
        elif ADDRESS_KEY_WINDOW <= a < ADDRESS_KEY_WINDOW + 0x800:
            entry = (a - ADDRESS_KEY_WINDOW) >> 5
            part = (a >> 3) & 3
            if part < 3:
                self.staging[part] = data
            else:
                self.key_window[entry] = (self.staging[0] | self.staging[1] << 64 | self.staging[2] << 128
                                          | data << 192)
        else:
            return False
        return True

    def ahb_write_cut(self, address, data):
        """A write that an AHB reset cuts off. It may or may not take effect, so EVENT_MASK keeps
        both values until the next write; any other register must be left as it is."""
        if address == ADDRESS_EVENT_MASK:
            value = data & 0xFFFE
            if value != self.event_mask:
                self.event_mask_other = value
            return
        before = copy.deepcopy(self.__dict__)
        self.ahb_write(address, data)
        if self.__dict__ != before:
            raise ModelError(f"a cut write of 0x{address:04x} would leave that register unknown")
