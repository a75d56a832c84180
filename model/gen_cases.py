#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/<test>.hex from the reference model."""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.bench import (FIGURE_CYCLES_PER_BLOCK, FIGURE_CYCLES_PER_BLOCK_256, FIGURE_MIN_FRAME_GBPS,
                         OP_EXPECT_EVENT, READY_HIGH, READY_LOW, READY_RANDOM, STREAM_PHASES, Case, GeneratorError)
from model.receiver import (ADDRESS_COMMITTED, ADDRESS_COPY, ADDRESS_COUNT, ADDRESS_CTRL, ADDRESS_EVENT_MASK,
                            ADDRESS_HASH, ADDRESS_HASH_SEED, ADDRESS_HOLD, ADDRESS_KEY_WINDOW, ADDRESS_READER_CFG,
                            ADDRESS_SWEEP_TICKS, ADDRESS_WRITER_STATE, BAD_FRAME, COUNT_LOST, DSM_LENGTH,
                            ERROR_QUEUE_DEPTH, FORMAT, GROUP,
                            HEADER_LIMIT, HOLD_DROP, LENGTH, NO_KEY, NO_READER, NONCE_REPLAY, SECURITY_MODE,
                            SEQ_REPLAY, TAG, TOO_MANY, UNSUPPORTED, ERROR_NAMES, ReaderConfig, WriterState)
from model.uadp import (ETHERTYPE_VLAN, KEEP_ALIVE, DataSetMessage, NetworkMessage, SecurityKey, group_entry,
                        hash_entry, hash_slot, key_entry, reader_config)

ROOT = Path(__file__).resolve().parent.parent

# Bound for ASSERT_LATENCY: the 14 cycles of the plan after the tag leaves the FIFO, plus what the
# ports add: up to 4 core cycles for the clk_sw write of the last word, 3 for the Gray pointer's
# two-flop synchronizer and its phase, 1 for the FIFO read, and 2 from the flip to evt_valid.
COMMIT_LATENCY = 14 + 4 + 3 + 1 + 2

ALL_RESETS = dict(core=True, switch=True, bus=True)

# EVENT_MASK bits 15:1, one per error code
MASK_ALL = 0xFFFE


@dataclass
class Publisher:
    publisher_type: int
    publisher_id: int
    writer_group_id: int
    group: int
    nonce_prefix: bytes
    token: int
    nonce_sequence: int = 0


@dataclass
class Writer:
    reader: int
    publisher: Publisher
    writer_id: int
    data_bytes: int
    sequence: int = 0


class Driver:
    """The CPU software of a case: table loads, keys, and the traffic of its publishers."""

    def __init__(self, case, seed):
        self.case = case
        self.random = random.Random(seed)
        self.keys = {}
        self.current = {}
        self.placed = {}
        self.writers = {}
        self.seed = 0
        self.layout = {}

    # Configuration

    def start(self, seed=0, random_start=False):
        if random_start:
            self.case.random_start()
        self.case.reset(**ALL_RESETS)
        if seed:
            self.set_seed(seed)
        self.case.write(ADDRESS_CTRL, 1)

    def set_seed(self, seed):
        self.seed = seed
        self.case.write(ADDRESS_HASH_SEED, seed)

    def clear_states(self):
        for reader in range(256):
            self.case.write(ADDRESS_WRITER_STATE + 8 * reader, 0)

    def load_group(self, group, tokens, bits=128, current=1):
        """tokens: one SecurityTokenId per slot (past, current, future), None for an empty slot."""
        slots = []
        for slot, token in enumerate(tokens):
            if token is None:
                slots.append(None)
                continue
            key = self.random.randbytes(bits // 8)
            nonce = self.random.randbytes(4)
            self.keys[(group, token)] = SecurityKey(token, key, nonce)
            self.write_key(4 * group + slot, key)
            slots.append((token, nonce, bits == 256))
        self.write_wide(ADDRESS_KEY_WINDOW + 32 * (4 * group + 3), group_entry(slots), 4)
        self.current[group] = tokens[current]

    def rotate_group(self, group, tokens, bits=128):
        """Key change: slots move down by one and a new future key is loaded."""
        keys = [self.keys.get((group, token)) for token in tokens]
        slots = []
        for slot, (token, key) in enumerate(zip(tokens, keys)):
            if key is None:
                key = SecurityKey(token, self.random.randbytes(bits // 8), self.random.randbytes(4))
                self.keys[(group, token)] = key
            self.write_key(4 * group + slot, key.key)
            slots.append((token, key.key_nonce, len(key.key) == 32))
        self.write_wide(ADDRESS_KEY_WINDOW + 32 * (4 * group + 3), group_entry(slots), 4)
        self.current[group] = tokens[1]

    def write_key(self, entry, key):
        self.write_wide(ADDRESS_KEY_WINDOW + 32 * entry, key_entry(key), 4)

    def write_wide(self, address, value, parts):
        for part in range(parts):
            self.case.write(address + 8 * part, (value >> (64 * part)) & (2 ** 64 - 1))

    def publisher(self, publisher_type, publisher_id, writer_group_id, group):
        return Publisher(publisher_type, publisher_id, writer_group_id, group, self.random.randbytes(4),
                         self.current[group])

    def add_reader(self, reader, publisher, writer_id, data_bytes, offset, timeout=0, encrypt_required=False,
                   group=None, place=True):
        writer = Writer(reader, publisher, writer_id, data_bytes)
        self.writers[reader] = writer
        self.case.write(ADDRESS_WRITER_STATE + 8 * reader, 0)
        self.configure(writer, offset, timeout, encrypt_required, group)
        if place:
            self.place(writer)
        return writer

    def configure(self, writer, offset, timeout=0, encrypt_required=False, group=None, enable=True):
        group = writer.publisher.group if group is None else group
        word = reader_config(offset, writer.data_bytes, group, timeout, encrypt_required, enable)
        self.case.write(ADDRESS_READER_CFG + 8 * writer.reader, word)

    def key_of(self, writer):
        publisher = writer.publisher
        return (publisher.publisher_type, publisher.publisher_id, publisher.writer_group_id, writer.writer_id)

    def slots_of(self, key, seed=None):
        seed = self.seed if seed is None else seed
        return [hash_slot(way, (seed >> (16 * way)) & 0xFFFF, *key) for way in (0, 1)]

    def place(self, writer, way=None):
        key = self.key_of(writer)
        slots = self.slots_of(key)
        ways = [way] if way is not None else [0, 1]
        for w in ways:
            if (w, slots[w]) not in self.placed:
                self.write_entry(w, slots[w], writer.reader, key)
                return w
        raise GeneratorError(f"no free slot for reader {writer.reader}")

    def write_entry(self, way, slot, reader, key):
        self.placed[(way, slot)] = (reader, key)
        value = hash_entry(reader, *key)
        self.write_wide(ADDRESS_HASH[way] + 16 * slot, value, 2)

    def clear_entry(self, way, slot):
        self.placed.pop((way, slot), None)
        self.write_wide(ADDRESS_HASH[way] + 16 * slot, 0, 2)

    # Traffic

    def body(self, length):
        return self.random.randbytes(length)

    def key_frame(self, writer, sequence=None, body=None, **fields):
        if sequence is None:
            sequence = (writer.sequence + 1) & 0xFFFF
        writer.sequence = sequence
        if body is None:
            body = self.body(writer.data_bytes)
        return writer.writer_id, DataSetMessage(sequence=sequence, body=body, **fields)

    def keep_alive(self, writer, sequence=None):
        return self.key_frame(writer, sequence=sequence, body=b"", message_type=KEEP_ALIVE)

    def use_token(self, publisher, token):
        publisher.token = token
        publisher.nonce_sequence = 0

    def frame(self, publisher, items, token=None, nonce=None, writer_ids=None, **options):
        token = publisher.token if token is None else token
        key = self.keys.get((publisher.group, token))
        if key is None:
            key = self.keys[(publisher.group, self.current[publisher.group])]
            options["token"] = token
        if nonce is None:
            publisher.nonce_sequence += 1
            nonce = publisher.nonce_sequence
        fields = dict(
            publisher_type=publisher.publisher_type, publisher_id=publisher.publisher_id,
            writer_group_id=publisher.writer_group_id,
            writer_ids=[item[0] for item in items] if writer_ids is None else writer_ids,
            messages=[item[1] for item in items], key=key, nonce_sequence=nonce,
            nonce_prefix=publisher.nonce_prefix)
        fields.update(options)
        message = NetworkMessage(**fields)
        frame = message.build()
        self.layout = message.layout
        return frame

    # Checked sending

    def commit_all(self, publisher, writers, frame_options=None, **send):
        """One message with a key frame for each writer, all of which must commit."""
        frame = self.frame(publisher, [self.key_frame(w) for w in writers], **(frame_options or {}))
        return self.commit(frame, [w.reader for w in writers], **send)

    def commit(self, frame, readers, **send):
        result = self.case.send(frame, **send)
        if result.error is not None or sorted(result.committed) != sorted(readers) or result.message_errors:
            raise GeneratorError(f"{self.case.name}: expected commits {readers}, model gave {result}")
        return result

    def reject(self, frame, code, **send):
        result = self.case.send(frame, **send)
        if result.error != code:
            raise GeneratorError(f"{self.case.name}: expected {ERROR_NAMES[code]}, model gave {result}")
        return result

    def partly(self, frame, commits, errors, **send):
        """A message with per-message errors: commits and [(code, reader)]."""
        result = self.case.send(frame, **send)
        if result.error is not None or sorted(result.committed) != sorted(commits) or \
                sorted(result.message_errors) != sorted(errors):
            raise GeneratorError(f"{self.case.name}: expected {commits} and {errors}, model gave {result}")
        return result

    def quiet(self, frame, **send):
        """A message that the model accepts without a flip or an event (a keep-alive)."""
        result = self.case.send(frame, **send)
        if result.error is not None or result.committed or result.message_errors or not result.accepted:
            raise GeneratorError(f"{self.case.name}: expected a quiet acceptance, model gave {result}")
        return result

    # Reads

    def read_region(self, reader, copy=None):
        config = ReaderConfig.decode(self.case.model.reader_cfg[reader])
        copy = self.case.model.copy[reader] if copy is None else copy
        for word in config.words():
            self.case.read(0x1000 * copy + 8 * word)

    def held_read(self, reader):
        """The consistent read of a region: hold, copy bit, region, release."""
        self.case.write(ADDRESS_HOLD, 0x100 | reader)
        self.case.read(ADDRESS_COPY + 8 * (reader // 64))
        self.read_region(reader)
        self.case.write(ADDRESS_HOLD, 0)

    def read_bits(self):
        for word in range(4):
            self.case.read(ADDRESS_COPY + 8 * word)
            self.case.read(ADDRESS_COMMITTED + 8 * word)


class RawMessage:
    """A DataSetMessage of a writer that this receiver does not subscribe, whose bytes are never parsed."""

    def __init__(self, data):
        self.data = data

    def encode(self):
        return self.data


def tagged(frame, control=0x2005):
    """The frame as a switch forwards it after inserting an 802.1Q tag."""
    return frame[:12] + ETHERTYPE_VLAN.to_bytes(2, "big") + control.to_bytes(2, "big") + frame[12:]


def paced(driver, frame, first=100, each=8, last=40):
    """Gaps that keep the engine ahead of the stream, so the tag arrives at an idle engine."""
    beats_total = (len(frame) + 7) // 8
    header_beats = (driver.layout["security_end"] + 7) // 8
    gaps = {index: each for index in range(header_beats, beats_total)}
    gaps[header_beats] = first
    gaps[beats_total - 1] = last
    return gaps


# Cases

def case_workload():
    case = Case("workload")
    driver = Driver(case, 1)
    driver.start()
    driver.load_group(0, (0x0100, 0x0101, 0x0102), bits=128)
    driver.load_group(1, (0x0200, 0x0201, 0x0202), bits=256)

    # readers: AES-128 short and long, AES-256 short and long, smallest frame, and 16 for multi
    aes128_publisher = driver.publisher(2, 0x0A000001, 10, group=0)
    aes256_publisher = driver.publisher(2, 0x0A000002, 20, group=1)
    smallest_publisher = driver.publisher(0, 0x07, 30, group=1)
    multi_publisher = driver.publisher(3, 0x1122334455667788, 40, group=0)
    offset = 0
    streams = {}
    for name, publisher, first, data_bytes in (("short128", aes128_publisher, 0, 61),
                                               ("long128", aes128_publisher, 4, 189),
                                               ("short256", aes256_publisher, 8, 61),
                                               ("long256", aes256_publisher, 12, 189),
                                               ("minimum", smallest_publisher, 16, 1)):
        writers = []
        for reader in range(first, first + 4):
            writers.append(driver.add_reader(reader, publisher, 100 + reader, data_bytes, offset))
            offset += (data_bytes + 7) // 8
        streams[name] = writers
    multi = []
    for index in range(16):
        data_bytes = 8 + index
        multi.append(driver.add_reader(20 + index, multi_publisher, 1 + index, data_bytes, offset))
        offset += (data_bytes + 7) // 8

    # cycles per block at two lengths and each key size
    for identifier, name, blocks in ((1, "short128", 4), (2, "long128", 12), (3, "short256", 4),
                                     (4, "long256", 12)):
        writers = streams[name]
        publisher = writers[0].publisher
        frames = [driver.frame(publisher, [driver.key_frame(writers[i % 4])]) for i in range(32)]
        case.settle()
        case.measure(identifier, True, blocks, len(frames[0]))
        for index, frame in enumerate(frames):
            driver.commit(frame, [writers[index % 4].reader])
        case.settle()
        case.measure(identifier, False, blocks, len(frames[0]))
    case.figure_rule(FIGURE_CYCLES_PER_BLOCK, 1, 2)
    case.figure_rule(FIGURE_CYCLES_PER_BLOCK_256, 3, 4)

    # smallest secured AES-256 frame, back to back
    writers = streams["minimum"]
    frames = [driver.frame(smallest_publisher, [driver.key_frame(writers[i % 4])]) for i in range(48)]
    if any(len(frame) != 60 for frame in frames):
        raise GeneratorError("the smallest frame is not 60 bytes")
    case.measure(5, True, 1, 60)
    for index, frame in enumerate(frames):
        driver.commit(frame, [writers[index % 4].reader])
    case.settle()
    case.measure(5, False, 1, 60)
    case.figure_rule(FIGURE_MIN_FRAME_GBPS, 5)

    # commit latency with 1, 2 and 16 DataSetMessages, each into an empty FIFO
    short = streams["short128"]
    for items, readers in (([driver.key_frame(short[0])], [0]),
                           ([driver.key_frame(short[1]), driver.key_frame(short[2])], [1, 2]),
                           ([driver.key_frame(w) for w in multi], [w.reader for w in multi])):
        publisher = aes128_publisher if readers[0] < 20 else multi_publisher
        frame = driver.frame(publisher, items)
        case.settle()
        driver.commit(frame, readers, gaps=paced(driver, frame), latency=COMMIT_LATENCY)
    case.settle()

    # mixed traffic with AHB polling, for activity
    choices = [("short128", 1), ("long128", 1), ("short256", 1), ("long256", 1), ("minimum", 1), ("multi", 4)]
    pick = random.Random(11)
    static_reader = streams["long256"][3]
    for index in range(48):
        name, count = choices[pick.randrange(len(choices))]
        if name == "multi":
            start = pick.randrange(0, 13)
            writers = multi[start:start + count]
            publisher = multi_publisher
        else:
            writers = [streams[name][pick.randrange(4)]]
            if static_reader in writers:
                writers = [streams[name][0]]
            publisher = writers[0].publisher
        frame = driver.frame(publisher, [driver.key_frame(w) for w in writers])
        driver.commit(frame, [w.reader for w in writers])
        if index % 8 == 7:
            case.settle()
        if index % 4 == 1:
            case.read(ADDRESS_COPY)
            case.read(ADDRESS_COUNT + 8 * 17)
            case.read(ADDRESS_HOLD)
            driver.read_region(static_reader.reader)
    case.settle()

    for reader in (0, 13, 17, 27):
        driver.held_read(reader)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_idle():
    case = Case("idle")
    driver = Driver(case, 2)
    driver.start()
    driver.load_group(0, (0x30, 0x31, None), bits=128)
    publisher = driver.publisher(1, 0x5A5A, 3, group=0)
    writers = [driver.add_reader(r, publisher, 10 + r, 32, 4 * r) for r in range(4)]
    case.settle()

    # polling only, about 20 us, with the microsecond tick running
    case.ticks(20, 1000)
    for _ in range(20):
        case.read(ADDRESS_COPY)
        case.read(ADDRESS_COMMITTED)
        case.read(ADDRESS_COUNT + 8 * 16)
        case.read(ADDRESS_COUNT + 8 * 17)
        case.read(ADDRESS_HOLD)
        case.wait(800)
    case.tick_wait()

    driver.commit(driver.frame(publisher, [driver.key_frame(writers[0])]), [0])
    case.settle()
    driver.held_read(0)
    case.check_counts()
    case.finish()
    return case


def case_errors():
    case = Case("errors")
    driver = Driver(case, 3)
    driver.start()
    driver.load_group(0, (0x10, 0x11, 0x12), bits=128)
    driver.load_group(1, (0x20, 0x21, 0x22), bits=256)
    publisher = driver.publisher(2, 0xC0FFEE01, 100, group=0)
    small = driver.publisher(0, 0x42, 9, group=0)
    writer0 = driver.add_reader(0, publisher, 1, 20, 0)
    writer1 = driver.add_reader(1, publisher, 2, 12, 8)
    writer2 = driver.add_reader(2, publisher, 3, 16, 16, group=1)
    writer3 = driver.add_reader(3, publisher, 4, 8, 24, encrypt_required=True)
    writer4 = driver.add_reader(4, small, 5, 2, 32)

    def good():
        driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
        case.sync()

    good()

    # FORMAT, each field in turn
    for options in (dict(ethertype=0x0800), dict(version_flags=0xF2), dict(publisher_type=5),
                    dict(security_enabled=False), dict(extended_flags2=0x01), dict(extended_flags2=0x04),
                    dict(group_flags=0x00), dict(count=0), dict(security_flags=0x00),
                    dict(security_flags=0x07), dict(nonce_length=16)):
        frame = driver.frame(publisher, [driver.key_frame(writer0)], **options)
        driver.reject(frame, FORMAT)
        good()

    # HEADER_LIMIT: cut inside the MessageNonce, and cut inside the Ethernet header
    frame = driver.frame(publisher, [driver.key_frame(writer0)])
    driver.reject(frame[:driver.layout["security_end"] - 4], HEADER_LIMIT)
    good()
    driver.reject(frame[:10], HEADER_LIMIT)
    good()

    # Cut exactly where Count (after a GroupVersion) or ExtendedFlags2 starts, so that the header
    # parser meets an empty window at the frame's end. The zero bytes that fill the last beat behind
    # the Count cut would be a FORMAT Count if they were read as one.
    for options, field in ((dict(group_version=0x01020304), 2 + 4 + 3 + 4), (dict(extended_flags2=0x00), 2)):
        frame = driver.frame(publisher, [driver.key_frame(writer0)], **options)
        driver.reject(frame[:driver.layout["aad_start"] + field], HEADER_LIMIT)
        good()

    # a Count that would end the security header one word past 248 bytes; Count is checked first
    frame = driver.frame(publisher, [driver.key_frame(writer0)], writer_ids=[1] + [200 + i for i in range(108)])
    if driver.layout["security_end"] != 256:
        raise GeneratorError("the long header does not end at 256 bytes")
    driver.reject(frame, TOO_MANY)
    good()

    # match, key, tag, length, bad frame, count
    driver.reject(driver.frame(publisher, [(99, DataSetMessage(sequence=1, body=driver.body(20)))]), NO_READER)
    good()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)], token=0x999), NO_KEY)
    good()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)], corrupt_tag=True), TAG)
    good()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)], corrupt_payload=7), TAG)
    good()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)], trailer=b"\x00"), LENGTH)
    good()
    # two DataSetMessages, whose length comes from the sizes ahead of the frame's end
    for trailer in (bytes(1), bytes(9)):
        frame = driver.frame(publisher, [driver.key_frame(writer0), driver.key_frame(writer1)], trailer=trailer)
        driver.reject(frame, LENGTH)
        good()
    frame = driver.frame(publisher, [driver.key_frame(writer0)])
    driver.reject(frame[:-1], LENGTH)
    good()
    driver.reject(driver.frame(small, [driver.key_frame(writer4)], pad=False), LENGTH)
    good()
    frame = driver.frame(small, [driver.key_frame(writer4)], trailer=bytes(6))
    if len(frame) != 64:
        raise GeneratorError("the untagged frame with a trailer is not 64 bytes")
    driver.reject(frame, LENGTH)
    good()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)]), BAD_FRAME, bad=True)
    good()
    # a padded frame whose last beat, padding only, comes late with tuser set: its tag is complete
    # before that beat arrives, and the frame must still be dropped whole
    frame = driver.frame(small, [driver.key_frame(writer4, body=b"")])
    if len(frame) != 60 or driver.layout["signature_end"] > 56:
        raise GeneratorError("the padded frame does not end its tag ahead of its last word")
    driver.reject(frame, BAD_FRAME, bad=True, gaps={7: 200})
    good()
    frame = driver.frame(publisher, [driver.key_frame(writer0)], writer_ids=[1] + [300 + i for i in range(16)])
    driver.reject(frame, TOO_MANY)
    good()

    # errors of one DataSetMessage, while the other one commits
    for second, commits, code, reader in ((driver.key_frame(writer2), [0], GROUP, 2),
                                          (driver.key_frame(writer1, message_type=1), [0], UNSUPPORTED, 1),
                                          (driver.key_frame(writer1, message_type=2), [0], UNSUPPORTED, 1),
                                          (driver.key_frame(writer1, body=driver.body(11)), [0], DSM_LENGTH, 1)):
        driver.partly(driver.frame(publisher, [driver.key_frame(writer0), second]), commits, [(code, reader)])
        case.sync()
    frame = driver.frame(publisher, [driver.key_frame(writer1, sequence_present=False)])
    driver.partly(frame, [], [(UNSUPPORTED, 1)])
    case.sync()
    driver.partly(driver.frame(publisher, [driver.key_frame(writer3)], encrypted=False), [], [(SECURITY_MODE, 3)])
    case.sync()

    # accepted variants: signed only, padded 60-byte frame, the same and a keep-alive tagged
    # by a switch, a skipped and an unmatched message
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)], encrypted=False), [0])
    case.sync()
    frame = driver.frame(small, [driver.key_frame(writer4)])
    if len(frame) != 60 or driver.layout["signature_end"] >= 60:
        raise GeneratorError("the padded frame is not a padded 60-byte frame")
    driver.commit(frame, [4])
    case.sync()
    frame = tagged(driver.frame(small, [driver.key_frame(writer4)]))
    if len(frame) != 64 or driver.layout["signature_end"] + 4 >= 64:
        raise GeneratorError("the tagged frame is not a padded 64-byte frame")
    driver.commit(frame, [4])
    case.sync()
    frame = tagged(driver.frame(small, [driver.keep_alive(writer4)]))
    if len(frame) != 64 or driver.layout["signature_end"] + 4 >= 64:
        raise GeneratorError("the tagged keep-alive is not a padded 64-byte frame")
    driver.quiet(frame)
    case.sync()
    skipped = driver.key_frame(writer1, valid=False)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0), skipped]), [0])
    case.sync()
    unmatched = (99, DataSetMessage(sequence=5, body=driver.body(4)))
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0), unmatched]), [0])
    case.sync()
    driver.commit(driver.frame(publisher, [driver.key_frame(writer1), driver.key_frame(writer3)]), [1, 3])
    case.settle()

    # receive disabled: the frame is taken and dropped without an event
    case.write(ADDRESS_CTRL, 0)
    result = case.send(driver.frame(publisher, [driver.key_frame(writer0)]))
    if not result.discarded:
        raise GeneratorError("frame not discarded")
    case.settle()
    case.write(ADDRESS_CTRL, 1)
    good()
    case.settle()

    # AHB error responses
    case.write(ADDRESS_CTRL, 1, size=2)
    case.write(ADDRESS_CTRL, 1, size=0)
    case.write(0x0008, 1)
    case.write(0x1FF8, 1)
    case.write(ADDRESS_COPY, 1)
    case.write(ADDRESS_COMMITTED + 8, 1)
    case.write(ADDRESS_COUNT, 1)
    case.write(0x2060, 1)
    case.write(0x7000, 1)
    case.write(0xFFF8, 1)
    case.read(0x2060)
    case.read(0x3000)
    case.read(0x8800)
    case.read(ADDRESS_KEY_WINDOW + 8)
    case.read(ADDRESS_CTRL)

    for reader in (0, 1, 3, 4):
        driver.held_read(reader)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_replay():
    case = Case("replay")
    driver = Driver(case, 4)
    driver.start()
    driver.clear_states()
    case.write(ADDRESS_SWEEP_TICKS, 10)
    driver.load_group(0, (0x0A0E, 0x0A0F, 0x0A10), bits=128)
    driver.load_group(1, (0x20, 0x27, 0x28), bits=256, current=0)
    publisher = driver.publisher(1, 0x1234, 5, group=0)
    other = driver.publisher(2, 0x00ABCDEF, 6, group=1)
    writer0 = driver.add_reader(0, publisher, 1, 16, 0, timeout=5)
    writer1 = driver.add_reader(1, publisher, 2, 8, 2)
    writer2 = driver.add_reader(2, other, 1, 8, 3)

    def send(sequence, nonce=None, token=None, expect=None):
        frame = driver.frame(publisher, [driver.key_frame(writer0, sequence=sequence)], nonce=nonce, token=token)
        if expect is None:
            driver.commit(frame, [0])
        else:
            driver.partly(frame, [], [(expect, 0)])
        case.sync()
        return frame

    # sequence numbers across the rollover
    for sequence in (65533, 65534, 65535, 0):
        send(sequence)
    recorded = send(1)
    case.settle()
    driver.read_region(0)

    # sequence replays, and the edge of the window of 32767
    send(1, expect=SEQ_REPLAY)
    send(0, expect=SEQ_REPLAY)
    send(65535, expect=SEQ_REPLAY)
    send(1 + 32768, expect=SEQ_REPLAY)
    send(1 + 32767)
    send(32769)

    # nonce replays: an equal and a lower nonce with a new sequence number, and a whole replay
    send(32770, nonce=publisher.nonce_sequence, expect=NONCE_REPLAY)
    send(32771, nonce=3, expect=NONCE_REPLAY)
    driver.partly(recorded, [], [(NONCE_REPLAY, 0)])
    case.sync()
    before_change = send(32772)

    # key change from generation 15 to 0: the nonce sequence restarts at 1
    driver.use_token(publisher, 0x0A10)
    send(32773)
    send(32774, nonce=13, token=0x0A0F, expect=NONCE_REPLAY)
    driver.partly(before_change, [], [(NONCE_REPLAY, 0)])
    case.sync()
    send(32775)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer1)]), [1])
    case.settle()
    driver.rotate_group(0, (0x0A0F, 0x0A10, 0x0A11))
    driver.partly(before_change, [], [(NONCE_REPLAY, 0)])
    case.sync()
    driver.reject(driver.frame(publisher, [driver.key_frame(writer0)], token=0x0A0E, nonce=1), NO_KEY)
    case.sync()
    driver.use_token(publisher, 0x0A11)
    send(32776)

    # generation distance: 7 ahead is newer, 8 ahead is older
    for token, nonce, expect in ((0x20, 5, None), (0x28, 1, NONCE_REPLAY), (0x27, 1, None), (0x28, 1, None),
                                 (0x20, 100, NONCE_REPLAY)):
        frame = driver.frame(other, [driver.key_frame(writer2)], token=token, nonce=nonce)
        if expect is None:
            driver.commit(frame, [2])
        else:
            driver.partly(frame, [], [(expect, 2)])
        case.sync()

    # keep-alive: state and timeout count updated, no flip and no event
    case.settle()
    case.read(ADDRESS_WRITER_STATE)
    case.ticks(20, 100)
    case.tick_wait()
    case.read(ADDRESS_WRITER_STATE)
    case.read(ADDRESS_COPY)
    driver.quiet(driver.frame(publisher, [driver.keep_alive(writer0)]))
    case.settle()
    case.read(ADDRESS_WRITER_STATE)
    case.read(ADDRESS_COPY)
    frame = driver.frame(publisher, [driver.keep_alive(writer0, sequence=writer0.sequence)])
    driver.partly(frame, [], [(SEQ_REPLAY, 0)])
    case.sync()
    driver.commit(driver.frame(publisher, [driver.keep_alive(writer0), driver.key_frame(writer1)]), [1])
    case.settle()
    case.read(ADDRESS_WRITER_STATE)
    case.read(ADDRESS_COPY)

    # the reloaded count runs out after five sweeps, not four
    case.ticks(40, 100)
    case.tick_wait()
    case.sync()
    case.ticks(10, 100)
    case.tick_wait()
    case.sync()

    # Two key frames of one reader in a message: the second meets the state that the first left
    # in the commit queue, with the same nonce. A message of three compares follows each, so the
    # first entry lands in every one of the sixteen queue slots in turn.
    repeat = driver.add_reader(3, publisher, 4, 48, 8)
    for _ in range(16):
        items = [driver.key_frame(repeat), driver.key_frame(repeat)]
        driver.partly(driver.frame(publisher, items), [3], [(NONCE_REPLAY, 3)])
        driver.commit(driver.frame(publisher, [driver.key_frame(repeat)]), [3])
    case.settle()

    for reader in (0, 1, 2, 3):
        driver.held_read(reader)
        case.read(ADDRESS_WRITER_STATE + 8 * reader)
    case.check_counts()
    case.finish()
    return case


def case_timeout():
    case = Case("timeout")
    driver = Driver(case, 5)
    driver.start()
    driver.clear_states()
    case.write(ADDRESS_SWEEP_TICKS, 50)
    driver.load_group(0, (0x40, 0x41, None), bits=128)
    main_publisher = driver.publisher(2, 0x77, 1, group=0)
    early = driver.add_reader(0, main_publisher, 1, 8, 0, timeout=3)
    kept = driver.add_reader(1, main_publisher, 2, 8, 1, timeout=3)
    never = driver.add_reader(2, main_publisher, 3, 8, 2, timeout=0)
    slow = driver.add_reader(3, main_publisher, 4, 8, 3, timeout=257)
    mass_publishers = [driver.publisher(t, 0x10 + t, 50 + t, group=0) for t in range(4)]
    mass = []
    for p, publisher in enumerate(mass_publishers):
        for i in range(16):
            reader = 16 + 16 * p + i
            mass.append(driver.add_reader(reader, publisher, 1 + i, 8, reader, timeout=2))
    sweep = 50
    period = 20

    def sweeps(count, tick_period=period, ticks_per_sweep=None):
        case.ticks(count * (ticks_per_sweep or sweep), tick_period)
        case.tick_wait()
        case.sync()

    # three sweeps to the timeout, none after two
    driver.commit_all(main_publisher, [early, kept, never])
    case.settle()
    sweeps(2)
    sweeps(1)

    # keep-alives every two sweeps hold reader 1 for ten sweeps, then it times out after three
    for _ in range(5):
        driver.quiet(driver.frame(main_publisher, [driver.keep_alive(kept)]))
        case.settle()
        sweeps(2)
    sweeps(1)

    # mass timeout of 64 readers in one sweep
    for p, publisher in enumerate(mass_publishers):
        driver.commit(driver.frame(publisher, [driver.key_frame(w) for w in mass[16 * p:16 * p + 16]]),
                   [w.reader for w in mass[16 * p:16 * p + 16]])
    case.settle()
    sweeps(1)
    sweeps(1)

    # sweep_ticks of 0 stops the sweep
    driver.commit(driver.frame(main_publisher, [driver.key_frame(early)]), [0])
    case.settle()
    case.write(ADDRESS_SWEEP_TICKS, 0)
    case.ticks(200, period)
    case.tick_wait()
    case.sync()
    case.write(ADDRESS_SWEEP_TICKS, sweep)
    sweeps(2)
    sweeps(1)

    # a timeout of 257 sweeps of 128 ticks, more than 32,768 ticks, at a 10 ns tick
    case.write(ADDRESS_SWEEP_TICKS, 128)
    driver.commit(driver.frame(main_publisher, [driver.key_frame(slow)]), [3])
    case.settle()
    case.read(ADDRESS_WRITER_STATE + 8 * 3)
    sweeps(256, tick_period=10, ticks_per_sweep=128)
    case.read(ADDRESS_WRITER_STATE + 8 * 3)
    sweeps(1, tick_period=10, ticks_per_sweep=128)
    case.read(ADDRESS_WRITER_STATE + 8 * 3)

    # Timeouts in the upper groups of 16, one sweep each. The first sweep leaves the port's group
    # turn at group 15, so the lone timeout of group 8 that follows is found by wrapping around.
    # Readers 159 and 174 then time out alone, each in a sweep of its own, so the events gate
    # has nothing else to keep it open.
    case.write(ADDRESS_SWEEP_TICKS, sweep)
    upper_publisher = driver.publisher(0, 0x5C, 70, group=0)
    plan = ((1, (83, 101, 119, 201, 217, 235, 255)), (2, (131,)), (3, (159,)), (4, (174,)))
    upper = []
    for timeout, readers in plan:
        for reader in readers:
            upper.append(driver.add_reader(reader, upper_publisher, reader, 8, reader, timeout=timeout))
    driver.commit_all(upper_publisher, upper)
    case.settle()
    for _, readers in plan:
        before = len(case.records)
        sweeps(1)
        timed_out = sorted(record[4] & 0xFF for record in case.records[before:]
                           if record[0] == OP_EXPECT_EVENT and record[4] >> 28 == 2)
        if timed_out != list(readers):
            raise GeneratorError(f"timeout: sweep expected {readers}, model gave {timed_out}")

    for reader in (0, 1, 2, 3, 16, 79):
        case.read(ADDRESS_WRITER_STATE + 8 * reader)
    case.check_counts()
    case.finish()
    return case


def case_hold():
    case = Case("hold")
    driver = Driver(case, 6)
    driver.start()
    driver.load_group(0, (0x50, 0x51, 0x52), bits=128)
    driver.load_group(1, (0x60, 0x61, None), bits=256)
    publisher = driver.publisher(1, 0x0BAD, 2, group=0)
    traffic = driver.publisher(2, 0x00C0DE00, 3, group=0)
    late = driver.publisher(0, 0x99, 4, group=0)
    main = driver.add_reader(0, publisher, 1, 40, 0)
    spare = driver.add_reader(1, publisher, 2, 16, 5)
    others = [driver.add_reader(8 + i, traffic, 10 + i, 32, 16 + 4 * i) for i in range(8)]

    driver.commit(driver.frame(publisher, [driver.key_frame(main), driver.key_frame(spare)]), [0, 1])
    case.settle()

    # AHB reads and table writes while traffic flows
    late_writer = None
    for index in range(16):
        writer = others[index % 8]
        driver.commit(driver.frame(traffic, [driver.key_frame(writer)]), [writer.reader])
        if index % 2 == 1:
            driver.read_region(0)
            case.read(ADDRESS_COPY)
            case.read(ADDRESS_READER_CFG)
            case.read(ADDRESS_HASH[0] + 16 * driver.slots_of(driver.key_of(main))[0])
        if index == 5:
            late_writer = driver.add_reader(20, late, 7, 24, 64)
    case.settle()
    driver.commit(driver.frame(late, [driver.key_frame(late_writer)]), [20])
    case.settle()

    # hold: the flip waits, the next message is dropped, the copy bit stays put
    case.write(ADDRESS_HOLD, 0x100 | 0)
    case.read(ADDRESS_COPY)
    driver.read_region(0)
    driver.commit(driver.frame(publisher, [driver.key_frame(main)]), [0])
    driver.commit(driver.frame(traffic, [driver.key_frame(others[0])]), [8])
    driver.partly(driver.frame(publisher, [driver.key_frame(main)]), [], [(HOLD_DROP, 0)])
    driver.commit(driver.frame(traffic, [driver.key_frame(others[1])]), [9])
    for _ in range(3):
        case.read(ADDRESS_COPY)
        driver.read_region(0)
        case.read(ADDRESS_HOLD)
    case.settle()
    case.read(ADDRESS_COPY)
    driver.read_region(0, copy=0)
    driver.read_region(0, copy=1)
    case.write(ADDRESS_HOLD, 0)
    case.sync()
    case.read(ADDRESS_COPY)
    driver.read_region(0)

    # moving the hold to another reader releases the first
    case.write(ADDRESS_HOLD, 0x100 | 0)
    driver.commit(driver.frame(publisher, [driver.key_frame(main)]), [0])
    case.settle()
    case.write(ADDRESS_HOLD, 0x100 | 1)
    case.sync()
    driver.commit(driver.frame(publisher, [driver.key_frame(spare)]), [1])
    case.settle()
    driver.partly(driver.frame(publisher, [driver.keep_alive(spare)]), [], [(HOLD_DROP, 1)])
    case.settle()
    case.read(ADDRESS_HOLD)
    case.read(ADDRESS_COPY)
    case.write(ADDRESS_HOLD, 0)
    case.sync()

    # a keep-alive for a held reader with nothing waiting is accepted
    case.write(ADDRESS_HOLD, 0x100 | 0)
    driver.quiet(driver.frame(publisher, [driver.keep_alive(main)]))
    case.settle()
    case.read(ADDRESS_WRITER_STATE)
    case.write(ADDRESS_HOLD, 0)
    case.sync()

    # table writes during traffic: a new length for reader 1 and a key for group 1
    for index in range(8):
        writer = others[index]
        driver.commit(driver.frame(traffic, [driver.key_frame(writer)]), [writer.reader])
        if index == 2:
            spare.data_bytes = 24
            driver.configure(spare, 5)
            driver.load_group(1, (0x60, 0x61, 0x62), bits=256)
    case.settle()
    driver.commit(driver.frame(publisher, [driver.key_frame(spare)]), [1])
    case.settle()

    # a held reader in the third copy word: its flip waits while another reader of the message flips
    upper = driver.add_reader(144, traffic, 40, 16, 96)
    driver.commit(driver.frame(traffic, [driver.key_frame(upper)]), [144])
    case.settle()
    case.write(ADDRESS_HOLD, 0x100 | 144)
    case.read(ADDRESS_COPY + 16)
    driver.commit(driver.frame(traffic, [driver.key_frame(upper), driver.key_frame(others[2])]), [144, 10])
    case.settle()
    case.read(ADDRESS_COPY + 16)
    case.read(ADDRESS_COPY)
    driver.read_region(144)
    case.write(ADDRESS_HOLD, 0)
    case.sync()
    case.read(ADDRESS_COPY + 16)

    for reader in (0, 1, 8, 20, 144):
        driver.held_read(reader)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_multi():
    case = Case("multi")
    driver = Driver(case, 7)
    driver.start()
    driver.clear_states()
    case.write(ADDRESS_SWEEP_TICKS, 40)
    driver.load_group(0, (0x70, 0x71, 0x72), bits=128)
    driver.load_group(1, (0x80, 0x81, 0x82), bits=256)
    main_publisher = driver.publisher(3, 0x0102030405060708, 7, group=0)
    aes256_publisher = driver.publisher(1, 0x4242, 8, group=1)
    offset = 0
    writers = []
    for i, data_bytes in enumerate((1, 7, 8, 9, 15, 16, 17, 24, 31, 32, 33, 40, 2, 3, 64, 100)):
        writers.append(driver.add_reader(i, main_publisher, 1 + i, data_bytes, offset))
        offset += (data_bytes + 7) // 8
    writers256 = []
    for i in range(16):
        writers256.append(driver.add_reader(100 + i, aes256_publisher, 1 + i, 12, offset))
        offset += 2
    mass_publishers = [driver.publisher(t, 0x30 + t, 60 + t, group=0) for t in range(3)]
    mass = []
    for p, publisher in enumerate(mass_publishers):
        for i in range(16):
            mass.append(driver.add_reader(16 + 16 * p + i, publisher, 1 + i, 8, offset, timeout=2))
            offset += 1

    # 1, 2 and 16 DataSetMessages, each into an empty FIFO, with the commit bound
    for group in (writers[:1], writers[1:3], writers):
        frame = driver.frame(main_publisher, [driver.key_frame(w) for w in group])
        case.settle()
        driver.commit(frame, [w.reader for w in group], gaps=paced(driver, frame), latency=COMMIT_LATENCY)
    case.settle()
    driver.commit_all(aes256_publisher, writers256)
    case.settle()
    for reader in (0, 5, 15, 100, 115):
        driver.held_read(reader)

    # every optional header field, and the four PublisherId types
    items = [driver.key_frame(writers[3], timestamp=0x01D9000000000000, picoseconds=500, status=0x0100,
                              major_version=7, minor_version=9, field_encoding=1),
             driver.key_frame(writers[4], message_type=0, field_encoding=2)]
    frame = driver.frame(main_publisher, items, vlan=0x6005, class_id=bytes(range(16)),
                         timestamp=0x01D9000000000001, picoseconds=7, extended_flags2=0x00,
                         group_version=0x11223344, network_message_number=3, group_sequence=99,
                         security_flags=0x0B)
    driver.commit(frame, [3, 4])
    case.sync()
    for p, publisher in enumerate(mass_publishers):
        driver.commit_all(publisher, mass[16 * p:16 * p + 2], frame_options=dict(vlan=p))
    case.settle()
    for reader in (3, 4, 16):
        driver.held_read(reader)

    # ExtendedFlags2, and Count after a GroupVersion, each open a beat that arrives late, so the
    # header parser waits at an empty window for that one byte
    for publisher, writer, options, field in ((main_publisher, writers[5], dict(extended_flags2=0x00), 2),
                                             (mass_publishers[0], mass[2], dict(group_version=0x01020304), 10)):
        frame = driver.frame(publisher, [driver.key_frame(writer)], **options)
        beat = driver.layout["aad_start"] + field
        if beat % 8:
            raise GeneratorError("the late field does not start a beat")
        driver.commit(frame, [writer.reader], gaps={beat // 8: 40})
        case.sync()

    # Sizes with a skipped and an unmatched DataSetMessage in the middle
    items = [driver.key_frame(writers[6]), driver.key_frame(writers[7], valid=False),
             (0x7777, DataSetMessage(sequence=1, body=driver.body(30))), driver.key_frame(writers[8])]
    driver.commit(driver.frame(main_publisher, items), [6, 8])
    case.settle()

    # evt_ready low through a 16-reader commit and a mass timeout
    for p, publisher in enumerate(mass_publishers):
        driver.commit_all(publisher, mass[16 * p:16 * p + 16])
    case.settle()
    case.ticks(40, 25)
    case.tick_wait()
    case.sync()
    case.set_ready(READY_LOW)
    driver.commit_all(main_publisher, writers)
    driver.commit_all(main_publisher, writers[:1])
    case.settle()
    case.ticks(40, 25)
    case.tick_wait()
    case.set_ready(READY_HIGH)
    case.sync()

    # a random evt_ready
    case.set_ready(READY_RANDOM)
    for start in (0, 4, 8, 12):
        driver.commit_all(main_publisher, writers[start:start + 4])
        case.settle()
    driver.commit_all(aes256_publisher, writers256)
    case.settle()
    case.set_ready(READY_HIGH)

    # Error queue overflow while evt_ready is low. The mass readers time out first, so that only
    # timeouts wait ahead of the errors and every error has to wait in the queue. Of 17 FORMAT
    # errors the queue keeps 16, and the last one is lost and counted.
    for p, publisher in enumerate(mass_publishers):
        driver.commit_all(publisher, mass[16 * p:16 * p + 16])
    case.settle()
    case.sync()
    case.set_ready(READY_LOW)
    case.ticks(80, 25)
    case.tick_wait()
    for _ in range(ERROR_QUEUE_DEPTH + 1):
        driver.reject(driver.frame(main_publisher, [driver.key_frame(writers[0])], ethertype=0x0800), FORMAT)
    case.settle()
    case.set_ready(READY_HIGH)
    if case.model.counters[COUNT_LOST] != 1:
        raise GeneratorError("the error queue did not lose exactly one error")
    case.check_counts((FORMAT, COUNT_LOST))

    for reader in (0, 9, 14, 15, 107):
        driver.held_read(reader)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_reset_sw():
    case = Case("reset_sw")
    driver = Driver(case, 8)
    driver.start()
    driver.load_group(0, (0x90, 0x91, None), bits=128)
    publisher = driver.publisher(2, 0x51, 1, group=0)
    writer0 = driver.add_reader(0, publisher, 1, 16, 0)
    writer1 = driver.add_reader(1, publisher, 2, 100, 2)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
    case.settle()

    # rst_sw_n in mid-frame: eight beats are in, the rest is flushed
    case.send_cut(driver.frame(publisher, [driver.key_frame(writer1)]), sent_beats=8, readers=[1], started=True)
    case.wait(300)
    case.reset(switch=True, delay_ps=1234)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
    case.sync()
    driver.commit(driver.frame(publisher, [driver.key_frame(writer1)]), [1])
    case.settle()

    # rst_sw_n while idle, then a frame at once
    case.reset(switch=True)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0), driver.key_frame(writer1)]), [0, 1])
    case.settle()

    for reader in (0, 1):
        driver.held_read(reader)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_reset_core():
    case = Case("reset_core")
    driver = Driver(case, 9)
    driver.start(seed=0x5A3C1234)
    driver.load_group(0, (0xA0, 0xA1, None), bits=128)
    publisher = driver.publisher(1, 0x600D, 1, group=0)
    writers = [driver.add_reader(r, publisher, 1 + r, (16, 16, 64, 64)[r], 16 * r) for r in range(4)]
    driver.commit(driver.frame(publisher, [driver.key_frame(writers[0]), driver.key_frame(writers[1])]), [0, 1])
    case.settle()
    driver.read_bits()
    case.write(ADDRESS_HOLD, 0x100 | 1)

    # rst_core_n in mid-traffic and in mid-AHB: queued reads of tables that the reset keeps
    for index in range(6):
        case.send_uncertain(driver.frame(publisher, [driver.key_frame(writers[2 + index % 2])]))
    case.wait(200)
    for index in range(24):
        case.read(ADDRESS_READER_CFG + 8 * (index % 4))
    case.reset(core=True, delay_ps=500)

    # the first transfer after the reset is a read; everything in clk_core is back at reset
    case.read(ADDRESS_COMMITTED)
    case.read(ADDRESS_COPY)
    case.read(ADDRESS_HOLD)
    case.read(ADDRESS_CTRL)
    case.read(ADDRESS_HASH_SEED)
    case.read(ADDRESS_SWEEP_TICKS)
    case.read(ADDRESS_COUNT)
    case.read(ADDRESS_READER_CFG + 8)
    driver.read_region(0, copy=1)

    driver.set_seed(driver.seed)
    case.write(ADDRESS_CTRL, 1)
    for reader in (2, 3):
        case.write(ADDRESS_WRITER_STATE + 8 * reader, 0)
    driver.commit(driver.frame(publisher, [driver.key_frame(writers[0])]), [0])
    case.sync()
    driver.commit(driver.frame(publisher, [driver.key_frame(writers[2]), driver.key_frame(writers[3])]), [2, 3])
    case.settle()
    driver.read_bits()
    driver.held_read(0)

    # the first transfer after the reset is a write; the held read finishes before it
    case.wait(1)
    case.reset(core=True, delay_ps=250)
    case.write(ADDRESS_CTRL, 1)
    case.read(ADDRESS_CTRL)
    driver.set_seed(driver.seed)
    driver.commit(driver.frame(publisher, [driver.key_frame(writers[1])]), [1])
    case.settle()
    driver.read_bits()
    driver.held_read(1)
    case.check_counts()
    case.finish()
    return case


def case_reset_ahb():
    case = Case("reset_ahb")
    driver = Driver(case, 10)
    driver.start()
    driver.load_group(0, (0xB0, 0xB1, None), bits=128)
    publisher = driver.publisher(2, 0xAB, 1, group=0)
    writer0 = driver.add_reader(0, publisher, 1, 24, 0)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
    case.settle()

    # hresetn with transfers queued; only writes that change nothing go before it
    for delay in (0, 700, 1500, 3100, 4600):
        case.write(ADDRESS_HOLD, 0x100)
        for index in range(6):
            case.read(ADDRESS_READER_CFG)
            case.write(ADDRESS_CTRL, 1)
        case.reset(bus=True, delay_ps=delay)
        case.read(ADDRESS_HOLD)
        case.write(ADDRESS_HOLD, 0x100)
        case.read(ADDRESS_HOLD)
        case.read(ADDRESS_CTRL)
        case.write(ADDRESS_HOLD, 0)

    # write first after the reset
    case.reset(bus=True, delay_ps=900)
    case.write(ADDRESS_SWEEP_TICKS, 500)
    case.read(ADDRESS_SWEEP_TICKS)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
    case.settle()
    driver.held_read(0)

    # test mode with the functional clocks stopped: registers and tables still answer over the
    # bus, with scan_clk at every root
    case.test_mode(True)
    case.read(ADDRESS_HOLD)
    case.write(ADDRESS_SWEEP_TICKS, 0x1234)
    case.read(ADDRESS_SWEEP_TICKS)
    case.write(ADDRESS_HOLD, 0x100)
    case.read(ADDRESS_HOLD)
    case.read(ADDRESS_COMMITTED)
    case.read(ADDRESS_WRITER_STATE)
    case.read(ADDRESS_READER_CFG)
    driver.read_region(0, copy=0)
    case.read(ADDRESS_COUNT)
    case.test_mode(False)

    # back in normal operation, a frame commits at once
    case.write(ADDRESS_CTRL, 1)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
    case.settle()
    driver.held_read(0)
    case.check_counts()
    case.finish()
    return case


def case_reset_all():
    case = Case("reset_all")
    driver = Driver(case, 11)
    driver.start(random_start=True)
    driver.load_group(0, (0xC0, 0xC1, None), bits=128)
    publisher = driver.publisher(2, 0xC0C0, 1, group=0)
    writer0 = driver.add_reader(0, publisher, 1, 16, 0)
    victim = driver.add_reader(1, publisher, 2, 160, 2)
    driver.commit(driver.frame(publisher, [driver.key_frame(writer0), driver.key_frame(victim)]), [0, 1])
    case.settle()
    driver.held_read(0)

    # rst_core_n at every 250 ps across an AHB handshake and a FIFO pointer crossing
    for delay in range(0, 10000, 250):
        frame = driver.frame(publisher, [driver.key_frame(victim)])
        case.send_cut(frame, readers=[1], started=None, gap=False)
        case.read(ADDRESS_READER_CFG)
        case.reset(core=True, delay_ps=delay)
        case.read(ADDRESS_COMMITTED)
        case.write(ADDRESS_CTRL, 1)
        driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
        case.settle()
    driver.held_read(0)

    # rst_sw_n the same way across the FIFO crossing
    for delay in range(0, 10000, 250):
        frame = driver.frame(publisher, [driver.key_frame(victim)])
        case.send_cut(frame, readers=[1], started=None, gap=False)
        case.reset(switch=True, delay_ps=delay)
        driver.commit(driver.frame(publisher, [driver.key_frame(writer0)]), [0])
        case.settle()

    # hresetn across an AHB handshake
    for delay in range(0, 10000, 250):
        case.write(ADDRESS_CTRL, 1)
        case.reset(bus=True, delay_ps=delay)
        case.read(ADDRESS_HOLD)
        case.write(ADDRESS_HOLD, 0x100)
        case.write(ADDRESS_HOLD, 0)

    driver.commit(driver.frame(publisher, [driver.key_frame(writer0), driver.key_frame(victim)]), [0, 1])
    case.settle()
    driver.held_read(0)
    driver.held_read(1)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def find_colliding_keys(publisher_type, publisher_id, count=3):
    """(WriterGroupId, DataSetWriterId) pairs whose keys share both slots under seed 0."""
    seen = {}
    for group_id in range(1, 257):
        for writer_id in range(1, 257):
            key = (publisher_type, publisher_id, group_id, writer_id)
            slots = tuple(hash_slot(way, 0, *key) for way in (0, 1))
            seen.setdefault(slots, []).append((group_id, writer_id))
            if len(seen[slots]) == count:
                return seen[slots]
    raise GeneratorError("no colliding keys")


def cuckoo(keys, seed, limit=2000):
    """Places keys (index, key) in two ways of 256 under a seed, or returns None."""
    table = {}
    for index, key in keys:
        item = (index, key)
        way = 0
        for _ in range(limit):
            slot = hash_slot(way, (seed >> (16 * way)) & 0xFFFF, *item[1])
            if (way, slot) not in table:
                table[(way, slot)] = item
                break
            table[(way, slot)], item = item, table[(way, slot)]
            way ^= 1
        else:
            return None
    return table


def case_hash():
    case = Case("hash")
    driver = Driver(case, 12)
    driver.start()
    driver.load_group(0, (0xD0, 0xD1, None), bits=128)

    # readers 0 to 2: three keys of one publisher that collide in both ways under seed 0
    colliding = find_colliding_keys(2, 0x0BADCAFE)
    writers = []
    triple = []
    for reader, (group_id, writer_id) in enumerate(colliding):
        publisher = driver.publisher(2, 0x0BADCAFE, group_id, group=0)
        triple.append(publisher)
        writers.append(Writer(reader, publisher, writer_id, 8))

    # readers 3 to 255: sixteen publishers of every PublisherId type
    kinds = [(0, 0x5A), (1, 0xBEEF), (2, 0x600DF00D), (3, 0x0123456789ABCDEF)]
    publishers = []
    for p in range(16):
        publisher_type, base = kinds[p % 4]
        publisher_id = (base + p) & ((1 << (8 * (1, 2, 4, 8)[publisher_type])) - 1)
        publisher = driver.publisher(publisher_type, publisher_id, 1000 + p, group=0)
        publishers.append(publisher)
        for i in range(16 if p < 15 else 13):
            writers.append(Writer(len(writers), publisher, 17 + 0x100 * p + i, 8))
    keys = [(w.reader, driver.key_of(w)) for w in writers]

    # seed 0: two of the three fill both of their slots, the third has none
    slots = driver.slots_of(keys[0][1])
    if slots != driver.slots_of(keys[1][1]) or slots != driver.slots_of(keys[2][1]):
        raise GeneratorError("keys do not collide")
    if cuckoo(keys, 0) is not None:
        raise GeneratorError("the key set loads under seed 0")
    for writer in writers[:3]:
        driver.writers[writer.reader] = writer
        case.write(ADDRESS_WRITER_STATE + 8 * writer.reader, 0)
        driver.configure(writer, 2 * writer.reader)
    driver.place(writers[0], way=0)
    driver.place(writers[1], way=1)
    driver.commit(driver.frame(triple[0], [driver.key_frame(writers[0])]), [0])
    driver.commit(driver.frame(triple[1], [driver.key_frame(writers[1])]), [1])
    driver.reject(driver.frame(triple[2], [driver.key_frame(writers[2])]), NO_READER)
    case.settle()

    # software tries seeds until every key has a slot, then reloads both ways
    search = random.Random(6)
    while True:
        seed = search.getrandbits(32)
        table = cuckoo(keys, seed)
        if table is not None:
            break
    for way, slot in list(driver.placed):
        driver.clear_entry(way, slot)
    driver.set_seed(seed)
    for writer in writers:
        driver.writers[writer.reader] = writer
        if writer.reader >= 3:
            case.write(ADDRESS_WRITER_STATE + 8 * writer.reader, 0)
            driver.configure(writer, 2 * writer.reader)
    for (way, slot), (reader, key) in sorted(table.items()):
        driver.write_entry(way, slot, reader, key)

    # lookups of all 256
    for index, publisher in enumerate(triple):
        driver.commit(driver.frame(publisher, [driver.key_frame(writers[index])]), [index])
    case.settle()
    for publisher in publishers:
        group = [w for w in writers if w.publisher is publisher]
        driver.commit(driver.frame(publisher, [driver.key_frame(w) for w in group]), [w.reader for w in group])
        case.settle()
    for reader in (0, 2, 77, 255):
        driver.held_read(reader)

    # a key in both ways: way 0 wins
    for writer in writers:
        slot0, slot1 = driver.slots_of(driver.key_of(writer))
        if driver.placed.get((0, slot0), (None,))[0] == writer.reader and (1, slot1) not in driver.placed:
            break
    else:
        raise GeneratorError("no key with a free second slot")
    decoy = writers[(writers.index(writer) + 1) % 256]
    driver.write_entry(1, slot1, decoy.reader, driver.key_of(writer))
    driver.commit(driver.frame(writer.publisher, [driver.key_frame(writer)]), [writer.reader])
    case.settle()

    # a disabled reader is no reader
    disabled = writers[7]
    driver.configure(disabled, 2 * disabled.reader, enable=False)
    result = case.send(driver.frame(disabled.publisher, [driver.key_frame(disabled)]))
    if result.error != NO_READER:
        raise GeneratorError("disabled reader matched")
    case.settle()
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def stalled_sign_only(name, seed, bits):
    """A sign-only frame that stalls ahead of beat 5, so that its length guess fails and it restarts."""
    case = Case(name)
    driver = Driver(case, seed)
    driver.start()
    driver.load_group(0, (0xE0, 0xE1, None), bits=bits)
    publisher = driver.publisher(1, 0x1234, 100, group=0)
    writer = driver.add_reader(9, publisher, 10, 3, 0)
    case.settle()

    # The stall makes the parser guess a 3-byte DataSetMessage header. Status and
    # ConfigurationVersionMajor make it 9 bytes, so the message restarts once the content is seen and
    # the whole frame is already in the FIFO. Its tag then waits for the second E(K, J0), which the
    # restart has to compute again, and the commit-bound assertion in message_control times it.
    frame = driver.frame(publisher, [driver.key_frame(writer, status=1, major_version=2)], encrypted=False)
    if len(frame) != 66:
        raise GeneratorError("the stalled frame is not 66 bytes")
    driver.commit(frame, [9], gaps={5: 45})
    case.settle()

    driver.held_read(9)
    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_v1_commit_bound():
    return stalled_sign_only("v1_commit_bound", 13, 128)


def case_v1_line_rate():
    """Single-DataSetMessage frames at line rate into an idle block, whose tag word may reach the
    head of the FIFO before their payload length is known. The commit-bound assertion in
    message_control times each one."""
    case = Case("v1_line_rate")
    driver = Driver(case, 15)
    driver.start()
    driver.load_group(0, (0x90, 0x91, None), bits=128)
    driver.load_group(1, (0x92, 0x93, None), bits=256)
    reader = 0
    for group in (0, 1):
        publisher = driver.publisher(1, 0x4321 + group, 7, group=group)
        for data_bytes in (1, 3, 8, 12, 17, 24):
            writer = driver.add_reader(reader, publisher, 20 + reader, data_bytes, 2 * reader)
            reader += 1
            case.settle()
            for encrypted in (False, True):
                for fields in ({}, {"status": 1, "major_version": 2}):
                    for wrap in (bytes, tagged):
                        frame = driver.frame(publisher, [driver.key_frame(writer, **fields)], encrypted=encrypted)
                        driver.commit(wrap(frame), [writer.reader])
                        case.settle()

            # back to back
            for _ in range(3):
                driver.commit(driver.frame(publisher, [driver.key_frame(writer)], encrypted=False),
                              [writer.reader])
            case.settle()

    driver.read_bits()
    case.check_counts()
    case.finish()
    return case


def case_v2_error_queue():
    case = Case("v2_error_queue")
    driver = Driver(case, 14)
    driver.start()
    driver.load_group(0, (0xF0, 0xF1, None), bits=128)
    publisher = driver.publisher(2, 0x77, 1, group=0)
    writer = driver.add_reader(0, publisher, 1, 8, 0)
    driver.commit_all(publisher, [writer])
    case.settle()

    # With evt_ready low and no other event waiting, the first two of 18 FORMAT errors go into the
    # event port's registers. They still count against the 16, so two errors are lost and counted
    # in COUNT19.
    case.set_ready(READY_LOW)
    for _ in range(ERROR_QUEUE_DEPTH + 2):
        driver.reject(driver.frame(publisher, [driver.key_frame(writer)], ethertype=0x0800), FORMAT)
    case.settle()
    case.set_ready(READY_HIGH)
    case.settle()
    if case.model.counters[COUNT_LOST] != 2:
        raise GeneratorError("the error queue did not lose exactly two errors")

    driver.commit_all(publisher, [writer])
    case.settle()
    driver.held_read(0)
    case.check_counts()
    case.finish()
    return case


def case_v1_commit_bound_256():
    return stalled_sign_only("v1_commit_bound_256", 13, 256)


class ErrorSource:
    """Readers, keys and a frame for each error code, raised on demand."""

    def __init__(self, case, driver, publisher_id):
        self.case = case
        self.driver = driver
        driver.load_group(0, (0x14, 0x15, 0x16), bits=128)
        driver.load_group(1, (0x24, 0x25, None), bits=256)
        self.publisher = driver.publisher(2, publisher_id, 100, group=0)
        self.small = driver.publisher(0, publisher_id & 0xFF, 9, group=0)
        self.first = driver.add_reader(0, self.publisher, 1, 20, 0)
        self.second = driver.add_reader(1, self.publisher, 2, 12, 8)
        self.other_group = driver.add_reader(2, self.publisher, 3, 16, 16, group=1)
        self.encrypted = driver.add_reader(3, self.publisher, 4, 8, 24, encrypt_required=True)

    def state(self, writer):
        return WriterState.decode(self.case.model.writer_state[writer.reader])

    def good(self):
        driver = self.driver
        return driver.commit(driver.frame(self.publisher, [driver.key_frame(self.first)]), [0])

    def raise_error(self, code, **send):
        driver = self.driver
        publisher = self.publisher
        first = self.first
        second = self.second
        if code == FORMAT:
            driver.reject(driver.frame(publisher, [driver.key_frame(first)], ethertype=0x0800), FORMAT, **send)
        elif code == HEADER_LIMIT:
            frame = driver.frame(publisher, [driver.key_frame(first)])
            driver.reject(frame[:driver.layout["security_end"] - 4], HEADER_LIMIT, **send)
        elif code == NO_READER:
            frame = driver.frame(publisher, [(99, DataSetMessage(sequence=1, body=driver.body(20)))])
            driver.reject(frame, NO_READER, **send)
        elif code == NO_KEY:
            driver.reject(driver.frame(publisher, [driver.key_frame(first)], token=0x999), NO_KEY, **send)
        elif code == TAG:
            driver.reject(driver.frame(publisher, [driver.key_frame(first)], corrupt_tag=True), TAG, **send)
        elif code == LENGTH:
            driver.reject(driver.frame(publisher, [driver.key_frame(first)], trailer=b"\x00"), LENGTH, **send)
        elif code == BAD_FRAME:
            driver.reject(driver.frame(publisher, [driver.key_frame(first)]), BAD_FRAME, bad=True, **send)
        elif code == TOO_MANY:
            frame = driver.frame(publisher, [driver.key_frame(first)], writer_ids=[1] + [300 + i for i in range(16)])
            driver.reject(frame, TOO_MANY, **send)
        elif code == SEQ_REPLAY:
            frame = driver.frame(publisher, [driver.key_frame(first, sequence=self.state(first).sequence)])
            driver.partly(frame, [], [(SEQ_REPLAY, 0)], **send)
        elif code == NONCE_REPLAY:
            frame = driver.frame(publisher, [driver.key_frame(first)], nonce=self.state(first).nonce_sequence)
            driver.partly(frame, [], [(NONCE_REPLAY, 0)], **send)
        elif code == GROUP:
            frame = driver.frame(publisher, [driver.key_frame(first), driver.key_frame(self.other_group)])
            driver.partly(frame, [0], [(GROUP, 2)], **send)
        elif code == HOLD_DROP:
            # the held reader's flip waits, the next message for it is dropped, the release flips
            self.case.settle()
            self.case.write(ADDRESS_HOLD, 0x100 | 1)
            driver.commit(driver.frame(publisher, [driver.key_frame(second)]), [1])
            driver.partly(driver.frame(publisher, [driver.key_frame(second)]), [], [(HOLD_DROP, 1)], **send)
            self.case.settle()
            self.case.write(ADDRESS_HOLD, 0)
        elif code == UNSUPPORTED:
            frame = driver.frame(publisher, [driver.key_frame(first), driver.key_frame(second, message_type=1)])
            driver.partly(frame, [0], [(UNSUPPORTED, 1)], **send)
        elif code == DSM_LENGTH:
            frame = driver.frame(publisher, [driver.key_frame(first), driver.key_frame(second, body=driver.body(11))])
            driver.partly(frame, [0], [(DSM_LENGTH, 1)], **send)
        elif code == SECURITY_MODE:
            frame = driver.frame(publisher, [driver.key_frame(self.encrypted)], encrypted=False)
            driver.partly(frame, [], [(SECURITY_MODE, 3)], **send)
        else:
            raise GeneratorError(f"no frame raises error code {code}")


def case_event_mask():
    case = Case("event_mask")
    driver = Driver(case, 16)
    driver.start()
    driver.clear_states()
    source = ErrorSource(case, driver, 0x3E3E0001)
    source.good()
    case.settle()

    # written and read back with the block idle, its events clock gate closed
    case.read(ADDRESS_EVENT_MASK)
    case.wait(200)
    case.write(ADDRESS_EVENT_MASK, 1 << NO_READER)
    case.read(ADDRESS_EVENT_MASK)
    case.wait(200)
    case.write(ADDRESS_EVENT_MASK, MASK_ALL)
    case.read(ADDRESS_EVENT_MASK)
    case.write(ADDRESS_EVENT_MASK, 0x5555, size=2)
    case.write(ADDRESS_EVENT_MASK + 4, 0x5555, size=2)
    case.read(ADDRESS_EVENT_MASK + 4)
    case.write(ADDRESS_EVENT_MASK, 0xA5A5_0000_0000_AAAA)
    case.read(ADDRESS_EVENT_MASK)

    # Each code masked alone, then all but that code, with its neighbour raised beside it. A
    # masked code is raised twice, since the bench excuses one stray BAD_FRAME after a reset.
    codes = sorted(ERROR_NAMES)
    for index, code in enumerate(codes):
        neighbour = codes[(index + 1) % len(codes)]
        for mask in (1 << code, MASK_ALL & ~(1 << code)):
            case.write(ADDRESS_EVENT_MASK, mask)
            for raised in (code, code, neighbour):
                source.raise_error(raised)
            case.settle()
    case.write(ADDRESS_EVENT_MASK, 0)
    source.good()
    case.check_counts()

    # errors that wait in the queue when their code is masked are still sent
    case.set_ready(READY_LOW)
    for _ in range(2):
        source.raise_error(TAG)
    case.settle()
    case.write(ADDRESS_EVENT_MASK, 1 << TAG)
    source.raise_error(TAG)
    case.settle()
    case.set_ready(READY_HIGH)
    case.sync()
    case.write(ADDRESS_EVENT_MASK, 0)

    # With a full queue, 18 FORMAT errors leave two lost, and the masked NO_READER and SEQ_REPLAY
    # errors among them neither take a place nor count as lost. The last error, a TAG, is lost.
    before = case.model.counters[COUNT_LOST]
    case.write(ADDRESS_EVENT_MASK, 1 << NO_READER | 1 << SEQ_REPLAY)
    case.set_ready(READY_LOW)
    for code in [FORMAT] * 10 + [NO_READER] * 5 + [FORMAT] * 8 + [NO_READER] * 3 + [SEQ_REPLAY] * 2 + [TAG]:
        source.raise_error(code)
    case.settle()
    case.set_ready(READY_HIGH)
    case.settle()
    if case.model.counters[COUNT_LOST] - before != 3:
        raise GeneratorError("event_mask: the full queue did not lose exactly three errors")
    case.check_counts((FORMAT, NO_READER, TAG, SEQ_REPLAY, COUNT_LOST))

    # Two errors in one cycle. The SEQ_REPLAY errors of a 16-reader message leave seqcheck one a
    # cycle, and the drop error of the frame right behind it is raised while they drain (with
    # release 1.2's RTL, in the same cycle as the fifteenth). Either of the two codes is masked.
    burst_publisher = driver.publisher(1, 0x3E3E, 200, group=0)
    burst = [driver.add_reader(32 + index, burst_publisher, 1 + index, 8, 32 + index) for index in range(16)]
    driver.commit_all(burst_publisher, burst)
    case.settle()
    for second, mask in ((NO_READER, 1 << NO_READER), (NO_READER, 1 << SEQ_REPLAY), (FORMAT, 1 << FORMAT),
                         (FORMAT, 1 << SEQ_REPLAY), (HEADER_LIMIT, 0)):
        case.write(ADDRESS_EVENT_MASK, mask)
        items = [driver.key_frame(writer, sequence=writer.sequence) for writer in burst]
        frame = driver.frame(burst_publisher, items)
        driver.partly(frame, [], [(SEQ_REPLAY, writer.reader) for writer in burst])
        source.raise_error(second)
        case.settle()
    case.write(ADDRESS_EVENT_MASK, 0)

    # commit and timeout events are not masked
    case.write(ADDRESS_SWEEP_TICKS, 10)
    case.write(ADDRESS_EVENT_MASK, MASK_ALL)
    late = driver.add_reader(60, burst_publisher, 60, 8, 60, timeout=2)
    driver.commit_all(burst_publisher, [late])
    case.settle()
    case.ticks(20, 100)
    case.tick_wait()
    case.sync()
    source.raise_error(TAG)
    case.settle()
    case.read(ADDRESS_EVENT_MASK)

    for reader in (0, 1, 32):
        driver.held_read(reader)
    case.check_counts()
    case.finish()
    return case


def case_reset_mask():
    case = Case("reset_mask")
    driver = Driver(case, 17)
    driver.start()
    source = ErrorSource(case, driver, 0x3E3E0002)
    long_writer = driver.add_reader(4, source.publisher, 5, 100, 32)
    masked = 1 << NO_READER | 1 << BAD_FRAME | 1 << FORMAT

    def probe():
        for code in (NO_READER, FORMAT, TAG):
            source.raise_error(code)
        case.settle()

    source.good()
    case.settle()
    case.write(ADDRESS_EVENT_MASK, masked)
    probe()

    # rst_sw_n alone in mid-frame keeps the mask, and the cut frame's BAD_FRAME stays masked
    case.send_cut(driver.frame(source.publisher, [driver.key_frame(long_writer)]), sent_beats=8, readers=[4],
                  started=True)
    case.wait(300)
    case.reset(switch=True, delay_ps=1234)
    case.read(ADDRESS_EVENT_MASK)
    probe()

    # rst_sw_n during a mask write, which completes
    case.write(ADDRESS_EVENT_MASK, masked | 1 << TAG)
    case.reset(switch=True, delay_ps=300)
    case.read(ADDRESS_EVENT_MASK)
    probe()
    case.write(ADDRESS_EVENT_MASK, masked)

    # hresetn alone while a long frame is on the wire keeps the mask
    driver.commit(driver.frame(source.publisher, [driver.key_frame(long_writer)]), [4])
    case.wait(20)
    case.reset(bus=True, delay_ps=2500)
    case.read(ADDRESS_EVENT_MASK)
    case.settle()
    case.read(ADDRESS_COPY)
    probe()

    # the first access after hresetn alone is a write of the mask
    case.reset(bus=True, delay_ps=1700)
    case.write(ADDRESS_EVENT_MASK, masked | 1 << TAG)
    case.read(ADDRESS_EVENT_MASK)
    probe()

    # A mask write cut off by hresetn may or may not take effect. The delays and the waits ahead
    # of it put the reset before, during and after the write's crossing, at several
    # phases of hclk against clk_core.
    values = [masked, 1 << TAG, masked | 1 << NO_KEY, 0x8000, 1 << TAG | 1 << FORMAT]
    step = 0
    for cycles in (1, 2, 3):
        for delay in range(0, 10000, 1250):
            case.wait(cycles)
            case.write_cut(ADDRESS_EVENT_MASK, values[step % len(values)])
            case.reset(bus=True, delay_ps=delay)
            case.read(ADDRESS_EVENT_MASK)
            case.write(ADDRESS_EVENT_MASK, values[(step + 2) % len(values)])
            case.read(ADDRESS_EVENT_MASK)
            step += 1
    case.write(ADDRESS_EVENT_MASK, masked)
    probe()

    # rst_core_n alone in mid-traffic clears the mask, and the first access reads it
    for index in range(4):
        writer = (source.second, long_writer)[index % 2]
        case.send_uncertain(driver.frame(source.publisher, [driver.key_frame(writer)]))
    case.wait(150)
    case.reset(core=True, delay_ps=500)
    case.read(ADDRESS_EVENT_MASK)
    case.write(ADDRESS_CTRL, 1)
    for writer in (source.second, long_writer):
        case.write(ADDRESS_WRITER_STATE + 8 * writer.reader, 0)
    probe()

    # rst_core_n during a mask write clears it too, and the first access writes it again
    case.write(ADDRESS_EVENT_MASK, masked)
    case.reset(core=True, delay_ps=700)
    case.write(ADDRESS_EVENT_MASK, 1 << TAG)
    case.read(ADDRESS_EVENT_MASK)
    case.write(ADDRESS_CTRL, 1)
    probe()

    # a later core reset lands in the second of two queued mask writes
    case.write(ADDRESS_EVENT_MASK, masked)
    case.write(ADDRESS_EVENT_MASK, 1 << NO_KEY)
    case.reset(core=True, delay_ps=4100)
    case.read(ADDRESS_EVENT_MASK)
    case.write(ADDRESS_CTRL, 1)
    probe()

    source.good()
    driver.commit(driver.frame(source.publisher, [driver.key_frame(long_writer)]), [4])
    case.settle()
    for reader in (0, 4):
        driver.held_read(reader)
    case.check_counts()
    case.finish()
    return case


def case_cut_skipped_field():
    """Frames that end inside a field that the header parser skips (DataSetClassId, Timestamp,
    PicoSeconds), with each PublisherId size, tagged and untagged, each followed by a good frame."""
    case = Case("cut_skipped_field")
    driver = Driver(case, 16)
    driver.start()
    driver.load_group(0, (0x60, 0x61, None), bits=128)
    publisher = driver.publisher(0, 0x3C, 5, group=0)
    writer = driver.add_reader(0, publisher, 1, 8, 0)
    case.settle()

    def cut(frame, length):
        driver.reject(frame[:length], HEADER_LIMIT)
        driver.commit(driver.frame(publisher, [driver.key_frame(writer)]), [0])
        case.settle()

    # Byte PublisherId cut 3 bytes into DataSetClassId (20 bytes), then a tagged UInt64 one with
    # every group field and three DataSetWriterIds, cut at and inside its Timestamp
    items = [(7, DataSetMessage(sequence=1, body=bytes(8)))]
    sender = driver.publisher(0, 0x3D, 6, group=0)
    cut(driver.frame(sender, items, class_id=bytes(range(16))), 20)
    sender = driver.publisher(3, 0x0102030405060708, 6, group=0)
    frame = driver.frame(sender, [(7, items[0][1]), (8, items[0][1]), (9, items[0][1])], vlan=0x2005,
                         class_id=bytes(range(16)), group_version=1, network_message_number=2, group_sequence=3,
                         timestamp=0x01D9000000000000, picoseconds=9)
    if driver.layout["timestamp"] != 62:
        raise GeneratorError("the tagged UInt64 example does not reach its Timestamp at byte 62")
    for length in range(62, 72):
        cut(frame, length)

    # every cut inside each skipped field
    for publisher_type in range(4):
        sender = driver.publisher(publisher_type, 0x1122334455667788 >> (64 - 8 * (1 << publisher_type)), 6, group=0)
        for vlan in (None, 0x2005):
            frame = driver.frame(sender, items, vlan=vlan, class_id=bytes(range(16)))
            start = driver.layout["class_id"]
            for length in range(start, start + 16):
                cut(frame, length)
            frame = driver.frame(sender, items, vlan=vlan, timestamp=0x01D9000000000000, picoseconds=9)
            start = driver.layout["timestamp"]
            for length in range(start, start + 10):
                cut(frame, length)
            frame = driver.frame(sender, items, vlan=vlan, picoseconds=9)
            start = driver.layout["timestamp"]
            for length in range(start, start + 2):
                cut(frame, length)

    driver.held_read(0)
    case.check_counts()
    case.finish()
    return case


def case_length_after_signature():
    """LENGTH frames with a short payload and 31 or more bytes after the Signature, signed only
    and encrypted, with both key sizes, each followed by a good frame."""
    case = Case("length_after_signature")
    driver = Driver(case, 17)
    driver.start()
    driver.load_group(0, (0x64, 0x65, None), bits=128)
    driver.load_group(1, (0x66, 0x67, None), bits=256)
    writers = []
    for group in (0, 1):
        publisher = driver.publisher(0, 0x50 + group, 11, group=group)
        for data_bytes in (14, 17, 28):
            reader = len(writers)
            writers.append(driver.add_reader(reader, publisher, 1 + reader, data_bytes, 4 * reader))
    case.settle()

    # With a Byte PublisherId and DataSetClassId the security header ends at byte 53, so a
    # 17-byte body puts the Signature's end at byte 89. Bodies of 14 and 28 bytes give payloads
    # of 17 and 31 bytes.
    for writer in writers:
        publisher = writer.publisher
        options = dict(class_id=bytes(range(16)))
        for encrypted in (False, True):
            for trailer in ((31, 40) if writer.data_bytes == 17 else (31,)):
                frame = driver.frame(publisher, [driver.key_frame(writer)], encrypted=encrypted,
                                     trailer=driver.body(trailer), **options)
                if driver.layout["security_end"] != 53:
                    raise GeneratorError("the security header does not end at byte 53")
                driver.reject(frame, LENGTH)
                driver.commit(driver.frame(publisher, [driver.key_frame(writer)], encrypted=encrypted, **options),
                              [writer.reader])
                case.settle()

    for writer in writers:
        driver.held_read(writer.reader)
    case.check_counts()
    case.finish()
    return case


# Delays of rst_sw_n after the last beat of the 206-byte signed-only message is taken, in ps.
# At each of the five phases of clk_sw against clk_core the bench sees that message's tag leave
# the FIFO 13.6 to 14.4 ns after its last beat, and the tag result 7 cycles later. From 12.5 ns
# on, rst_sw_n acts after the tag has gone and the second frame has started, and from 17 to
# 19 ns it acts in the cycle before the tag result or in that cycle.
RESET_BEHIND_TAG_PS = tuple(range(12500, 19001, 500))


def case_reset_sw_after_tag():
    """rst_sw_n just after a signed-only message was read whole, with a second frame right behind
    it: the message commits and only the second frame is cut (BAD_FRAME)."""
    case = Case("reset_sw_after_tag")
    driver = Driver(case, 18)
    driver.start()
    driver.load_group(0, (0x68, 0x69, None), bits=128)
    publisher = driver.publisher(0, 0x5D, 13, group=0)
    writer = driver.add_reader(0, publisher, 1, 150, 0)
    other = driver.add_reader(1, publisher, 2, 16, 20)
    case.settle()

    for phase in range(STREAM_PHASES):
        for delay_ps in RESET_BEHIND_TAG_PS:
            frame = driver.frame(publisher, [driver.key_frame(writer)], encrypted=False)
            if len(frame) != 206:
                raise GeneratorError("the message is not 206 bytes")
            behind = driver.frame(publisher, [driver.key_frame(other)])
            result = case.send_then_reset(frame, behind, delay_ps, readers=[other.reader], phase=phase)
            if result.committed != (writer.reader,):
                raise GeneratorError(f"expected a commit of reader {writer.reader}, model gave {result}")
            case.settle()
            driver.commit(driver.frame(publisher, [driver.key_frame(other)]), [other.reader])
            case.settle()
            case.read(ADDRESS_COPY)
            case.check_counts()

    driver.held_read(0)
    driver.held_read(1)
    case.check_counts()
    case.finish()
    return case


def case_v7_layouts():
    """Layouts of design review V7, each checked by the model: padded 60- and 64-byte frames whose
    DataSetMessage is not the layout first planned, so that the message is streamed again with the
    length from its content (AES-256, AES-128, signed only, tagged, back to back), the same with a
    wrong Signature byte or payload byte (TAG), and frames with DataSetMessages without a reader,
    empty or not, before, between and after the ones with a reader."""
    case = Case("v7_layouts")
    driver = Driver(case, 19)
    driver.start()
    driver.load_group(0, (0x70, 0x71, None), bits=256)
    driver.load_group(1, (0x72, 0x73, None), bits=128)
    wide = driver.publisher(0, 0x21, 40, group=0)
    narrow = driver.publisher(0, 0x22, 41, group=1)
    one = driver.add_reader(0, wide, 1, 1, 0)
    two = driver.add_reader(1, wide, 2, 2, 1)
    short = driver.add_reader(2, narrow, 3, 1, 2)
    eight = driver.add_reader(3, wide, 4, 8, 3)
    three = driver.add_reader(4, wide, 5, 3, 4)
    case.settle()

    def padded(frame, length=60):
        if len(frame) != length or driver.layout["signature_end"] + length - 60 >= length:
            raise GeneratorError(f"the frame is not a padded {length}-byte frame")
        return frame

    def unmatched(index, size):
        return 0x8000 + index, RawMessage(bytes([0x89, KEEP_ALIVE, 0x01, 0x00])[:size])

    # padded frames, back to back, then one at a time
    for settle in (False, True):
        driver.commit(padded(driver.frame(wide, [driver.key_frame(one, status=0)])), [0])
        driver.commit(padded(driver.frame(wide, [driver.key_frame(one, message_type=0)])), [0])
        driver.quiet(padded(driver.frame(wide, [driver.keep_alive(two)])))
        driver.commit(padded(driver.frame(narrow, [driver.key_frame(short, status=0)])), [2])
        driver.commit(padded(driver.frame(wide, [driver.key_frame(one, status=0)], encrypted=False)), [0])
        driver.commit(padded(tagged(driver.frame(wide, [driver.key_frame(one, status=0)])), 64), [0])
        if settle:
            case.settle()
    case.settle()

    # the same with one bit wrong in the Signature or in the body's encrypted byte
    for flipped in ("signature", "body"):
        for publisher, writer in ((wide, one), (narrow, short)):
            frame = bytearray(padded(driver.frame(publisher, [driver.key_frame(writer, status=0)])))
            end = driver.layout["signature_end"]
            frame[end - 1 if flipped == "signature" else end - 17] ^= 0x10
            driver.reject(bytes(frame), TAG)
            case.settle()
            driver.commit(driver.frame(publisher, [driver.key_frame(writer, status=0)]), [writer.reader])
            case.settle()

    # DataSetMessages without a reader, empty or of 2 and 4 bytes, in every position
    driver.commit(driver.frame(wide, [driver.key_frame(one), unmatched(0, 0), driver.key_frame(two),
                                      unmatched(1, 4), unmatched(2, 0)]), [0, 1])
    driver.commit(driver.frame(wide, [driver.key_frame(one)] + [unmatched(k, 0) for k in range(15)]), [0])
    driver.commit(driver.frame(wide, [unmatched(k, 0) for k in range(15)] + [driver.key_frame(eight)]), [3])
    driver.commit(driver.frame(wide, [unmatched(0, 4), driver.key_frame(three), unmatched(1, 2),
                                      driver.key_frame(one)]), [4, 0])
    driver.quiet(driver.frame(wide, [driver.keep_alive(two), unmatched(0, 0), unmatched(1, 0)]))
    driver.commit(driver.frame(narrow, [driver.key_frame(short)] + [unmatched(k, 0) for k in range(3)]), [2])
    driver.commit(driver.frame(wide, [driver.key_frame(one), unmatched(0, 0)], encrypted=False), [0])
    case.settle()
    frame = bytearray(driver.frame(wide, [unmatched(0, 4), driver.key_frame(three), unmatched(1, 0),
                                          driver.key_frame(one)]))
    frame[driver.layout["signature_end"] - 1] ^= 0x01
    driver.reject(bytes(frame), TAG)
    case.settle()

    for writer in (one, two, short, eight, three):
        driver.held_read(writer.reader)
    case.check_counts()
    case.finish()
    return case


# Layouts of the switch_pauses case: group (0 AES-128, 1 AES-256), the reader's data_bytes, the
# DataSetMessage's fields, whether it is encrypted, and the frame's length
TIMESTAMP = 0x01D9000000000000
PAUSE_LAYOUTS = (
    # key frames longer than the guess
    (0, 8, dict(status=0), True, 66),
    (0, 8, dict(message_type=0), True, 65),
    (1, 8, dict(timestamp=TIMESTAMP), True, 73),
    # padded keep-alives
    (0, 40, dict(message_type=KEEP_ALIVE, status=0), True, 60),
    (1, 40, dict(message_type=KEEP_ALIVE, status=0), True, 60),
    (0, 40, dict(message_type=KEEP_ALIVE, status=0), False, 60),
    (0, 40, dict(message_type=KEEP_ALIVE, picoseconds=9), True, 60),
    (1, 40, dict(message_type=KEEP_ALIVE), True, 60),
    # over one counter block
    (0, 13, dict(status=0), True, 71),
    (1, 13, dict(status=0), True, 71),
    (0, 13, dict(timestamp=TIMESTAMP), True, 78),
    (1, 13, dict(timestamp=TIMESTAMP), True, 78),
    # padded key frame
    (1, 1, dict(status=0), True, 60),
)
PAUSE_CYCLES = range(1, 21)
SPREAD_CYCLES = range(1, 5)
DATASET_START = 37
# Every frame of the case leaves the receiver idle within 100 core cycles of its last beat, three
# passes with AES-256 included, so a keep-alive is given twice that instead of SETTLE_CYCLES.
PAUSE_SETTLE_CYCLES = 200


def case_switch_pauses():
    """Frames of one DataSetMessage whose beats the switch spreads out with idle clk_sw cycles,
    as AXI4-Stream allows, each sent alone into an idle receiver. The key frames carry Status,
    DataSetFlags2 or a Timestamp, so the key-frame guess, if made while they arrive, is wrong and
    they are streamed again, some over more than one counter block. The padded 60-byte keep-alives
    and key frame can be streamed three times, and each keep-alive's writer state is read back.
    Each layout goes once without pauses, once with a pause of 1 to 20 cycles before each beat
    from the one that holds the DataSetMessage's first byte to the last, and once with 1 to 4 idle
    cycles between all of its beats."""
    case = Case("switch_pauses")
    driver = Driver(case, 20)
    driver.start()
    driver.load_group(0, (0x78, 0x79, None), bits=128)
    driver.load_group(1, (0x7A, 0x7B, None), bits=256)
    publishers = [driver.publisher(0, 0x25 + group, 44 + group, group=group) for group in (0, 1)]
    writers = {}
    for group, publisher in enumerate(publishers):
        for data_bytes in (40, 8, 1, 13):
            reader = len(writers)
            writers[group, data_bytes] = driver.add_reader(reader, publisher, 1 + reader, data_bytes, 8 * reader)
    case.settle()

    def send(layout, gaps=None):
        group, data_bytes, fields, encrypted, length = layout
        writer = writers[group, data_bytes]
        keep_alive = fields.get("message_type") == KEEP_ALIVE
        item = driver.key_frame(writer, body=b"" if keep_alive else None, **fields)
        frame = driver.frame(writer.publisher, [item], encrypted=encrypted)
        if len(frame) != length or driver.layout["security_end"] != DATASET_START:
            raise GeneratorError(f"switch_pauses: a {len(frame)}-byte frame where {length} bytes were planned")
        if length == 60 and driver.layout["signature_end"] >= 60:
            raise GeneratorError("switch_pauses: the frame is not a padded 60-byte frame")
        if keep_alive:
            driver.quiet(frame, gaps=gaps)
            case.settle(PAUSE_SETTLE_CYCLES)
            case.read(ADDRESS_WRITER_STATE + 8 * writer.reader)
        else:
            driver.commit(frame, [writer.reader], gaps=gaps)
            case.settle()

    for layout in PAUSE_LAYOUTS:
        last_beat = (layout[4] + 7) // 8 - 1
        send(layout)
        for beat in range(DATASET_START // 8, last_beat + 1):
            for cycles in PAUSE_CYCLES:
                send(layout, {beat: cycles})
        for cycles in SPREAD_CYCLES:
            send(layout, {beat: cycles for beat in range(1, last_beat + 1)})

    for writer in writers.values():
        driver.held_read(writer.reader)
    case.check_counts()
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "errors": case_errors,
    "replay": case_replay,
    "timeout": case_timeout,
    "hold": case_hold,
    "multi": case_multi,
    "reset_sw": case_reset_sw,
    "reset_core": case_reset_core,
    "reset_ahb": case_reset_ahb,
    "reset_all": case_reset_all,
    "hash": case_hash,
    "v1_commit_bound": case_v1_commit_bound,
    "v1_commit_bound_256": case_v1_commit_bound_256,
    "v1_line_rate": case_v1_line_rate,
    "v2_error_queue": case_v2_error_queue,
    "event_mask": case_event_mask,
    "reset_mask": case_reset_mask,
    "cut_skipped_field": case_cut_skipped_field,
    "length_after_signature": case_length_after_signature,
    "reset_sw_after_tag": case_reset_sw_after_tag,
    "v7_layouts": case_v7_layouts,
    "switch_pauses": case_switch_pauses,
}


def generate(names=None):
    return {name: CASES[name]() for name in (names or CASES)}


def compare(folder, cases):
    """Names of the cases whose file in folder is missing or differs."""
    different = []
    for name, case in cases.items():
        path = Path(folder) / f"{name}.hex"
        if not path.exists() or path.read_text() != case.text():
            different.append(name)
    return different


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="folder for the .hex files")
    parser.add_argument("--check", type=Path, help="compare with the files in this folder instead of writing")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error("unknown case " + " ".join(unknown))

    cases = generate(args.cases)
    for name, case in cases.items():
        frames = sum(1 for record in case.records if record[0] == 0x10 and record[2] & 1)
        print(f"{name:11s} {len(case.records):6d} records {frames:5d} frames "
              f"about {case.cycles / 1000:7.1f} us")
    print(f"about {sum(c.cycles for c in cases.values()) / 1000:.1f} us of simulated time in all")

    if args.check:
        different = compare(args.check, cases)
        if different:
            print("regenerated cases differ from " + str(args.check) + ": " + " ".join(different))
            return 1
        print(f"{len(cases)} cases match {args.check}")
        return 0
    args.out.mkdir(parents=True, exist_ok=True)
    for name, case in cases.items():
        (args.out / f"{name}.hex").write_text(case.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
