#!/usr/bin/env python3
"""Tests of the Lassen-PSR reference model; runs under pytest or as a plain script."""

import copy
import json
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import bench, gen_cases  # noqa: E402
from model.bench import (  # noqa: E402
    OP_AHB_READ, OP_AHB_READ_EITHER, OP_BEAT, OP_EXPECT_EVENT, OP_MARK_WAIT, OP_RESET, OP_TEST_MODE, Case,
    GeneratorError)
from model.aes import Aes  # noqa: E402
from model.gcm import Gcm  # noqa: E402
from model.receiver import (  # noqa: E402
    ADDRESS_COPY, ADDRESS_CTRL, ADDRESS_EVENT_MASK, ADDRESS_HASH, ADDRESS_HOLD, ADDRESS_KEY_WINDOW, ADDRESS_READER_CFG,
    ADDRESS_WRITER_STATE, COUNT_LOST, ERROR_QUEUE_DEPTH, FORMAT, HEADER_LIMIT, HOLD_DROP, LENGTH, NONCE_REPLAY,
    SEQ_REPLAY, TAG, ModelError, Receiver, WriterState, commit_event, error_event, timeout_event)
from model.uadp import (  # noqa: E402
    DataSetMessage, NetworkMessage, SecurityKey, group_entry, hash_entry, hash_slot, key_entry, reader_config)

# FIPS-197, Appendix C: example vectors

PLAIN = bytes.fromhex("00112233445566778899aabbccddeeff")


def test_aes128_fips197():
    assert Aes(bytes(range(16))).encrypt_block(PLAIN).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"


def test_aes192_fips197():
    assert Aes(bytes(range(24))).encrypt_block(PLAIN).hex() == "dda97ca4864cdfe06eaf70a0ec0d7191"


def test_aes256_fips197():
    assert Aes(bytes(range(32))).encrypt_block(PLAIN).hex() == "8ea2b7ca516745bfeafc49904b496089"


# McGrew and Viega, "The Galois/Counter Mode of Operation", Appendix B

K3 = "feffe9928665731c6d6a8f9467308308"
P3 = ("d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
      "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
IV3 = "cafebabefacedbaddecaf888"
A4 = "feedfacedeadbeeffeedfacedeadbeefabaddad2"
C3 = ("42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
      "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985")
C15 = ("522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
       "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")

GCM_CASES = [
    (1, "00" * 16, "", "", "00" * 12, "", "58e2fccefa7e3061367f1d57a4e7455a"),
    (2, "00" * 16, "00" * 16, "", "00" * 12, "0388dace60b6a392f328c2b971b2fe78",
     "ab6e47d42cec13bdf53a67b21257bddf"),
    (3, K3, P3, "", IV3, C3, "4d5c2af327cd64a62cf35abd2ba6fab4"),
    (4, K3, P3[:120], A4, IV3, C3[:120], "5bc94fbc3221a5db94fae95ae7121a47"),
    (13, "00" * 32, "", "", "00" * 12, "", "530f8afbc74536b9a963b4f1c4cb738b"),
    (14, "00" * 32, "00" * 16, "", "00" * 12, "cea7403d4d606b6e074ec5d3baf39d18",
     "d0d1c8a799996bf0265b98b5d48ab919"),
    (15, K3 * 2, P3, "", IV3, C15, "b094dac5d93471bdec1a502270e3cc6c"),
    (16, K3 * 2, P3[:120], A4, IV3, C15[:120], "76fc6ece0f4e1768cddf8853bb2d551b"),
]


def test_gcm_mcgrew_viega():
    for number, key, plain, aad, iv, cipher, tag in GCM_CASES:
        gcm = Gcm(bytes.fromhex(key))
        result, result_tag = gcm.encrypt(bytes.fromhex(iv), bytes.fromhex(plain), bytes.fromhex(aad))
        assert result.hex() == cipher, f"test case {number}: ciphertext"
        assert result_tag.hex() == tag, f"test case {number}: tag"
        opened = gcm.decrypt(bytes.fromhex(iv), result, bytes.fromhex(aad), result_tag)
        assert opened == bytes.fromhex(plain), f"test case {number}: decryption"


def test_gcm_rejects_a_changed_tag():
    number, key, plain, aad, iv, cipher, tag = GCM_CASES[3]
    gcm = Gcm(bytes.fromhex(key))
    bad = bytes.fromhex(tag)[:15] + bytes([bytes.fromhex(tag)[15] ^ 1])
    assert gcm.decrypt(bytes.fromhex(iv), bytes.fromhex(cipher), bytes.fromhex(aad), bad) is None


# Hash functions of the interface specification, worked by hand

def test_hash_slots():
    assert hash_slot(0, 0, 0, 0, 0, 1) == 0x9E
    assert hash_slot(1, 0, 0, 0, 0, 1) == 0x8F
    assert hash_slot(0, 1, 0, 0, 0, 0) == 0x8D
    assert hash_slot(1, 1, 0, 0, 0, 0) == 0x95
    assert hash_slot(0, 0, 3, 0x0123456789ABCDEF, 0x1234, 0x5678) == 0xA2


# Model behaviour

KEY = SecurityKey(token=0x21, key=bytes(range(16)), key_nonce=bytes.fromhex("a1a2a3a4"))
NEXT_KEY = SecurityKey(token=0x22, key=bytes(range(100, 116)), key_nonce=bytes.fromhex("b1b2b3b4"))
PUBLISHER = dict(publisher_type=1, publisher_id=0x4711, writer_group_id=3)


def write_wide(receiver, address, value, parts):
    for part in range(parts):
        assert receiver.ahb_write(address + 8 * part, (value >> (64 * part)) & (2 ** 64 - 1))


def configured(readers=((0, 1, 16, 0),)):
    """A receiver with group 0 keyed by KEY (current) and NEXT_KEY (future); readers are
    (reader, DataSetWriterId, data_bytes, timeout)."""
    receiver = Receiver()
    write_wide(receiver, ADDRESS_KEY_WINDOW + 32 * 1, key_entry(KEY.key), 4)
    write_wide(receiver, ADDRESS_KEY_WINDOW + 32 * 2, key_entry(NEXT_KEY.key), 4)
    entry = group_entry([None, (KEY.token, KEY.key_nonce, False), (NEXT_KEY.token, NEXT_KEY.key_nonce, False)])
    write_wide(receiver, ADDRESS_KEY_WINDOW + 32 * 3, entry, 4)
    for reader in range(256):
        assert receiver.ahb_write(ADDRESS_WRITER_STATE + 8 * reader, 0)
    for reader, writer_id, data_bytes, timeout in readers:
        assert receiver.ahb_write(ADDRESS_READER_CFG + 8 * reader,
                                  reader_config(8 * reader, data_bytes, 0, timeout=timeout))
        key = (PUBLISHER["publisher_type"], PUBLISHER["publisher_id"], PUBLISHER["writer_group_id"], writer_id)
        slot = hash_slot(0, 0, *key)
        write_wide(receiver, ADDRESS_HASH[0] + 16 * slot, hash_entry(reader, *key), 2)
    assert receiver.ahb_write(ADDRESS_CTRL, 1)
    return receiver


def message(sequence, nonce, body=bytes(16), writer_id=1, key=KEY, **options):
    return NetworkMessage(writer_ids=[writer_id], messages=[DataSetMessage(sequence=sequence, body=body)],
                          key=key, nonce_sequence=nonce, **PUBLISHER, **options).build()


def test_commit_lands_the_body():
    receiver = configured()
    body = bytes(range(1, 17))
    receiver.receive(message(1, 1, body))
    assert receiver.take_events() == [commit_event(0)]
    assert receiver.ahb_read(0x1000) == (True, int.from_bytes(body[:8], "little"))
    assert receiver.ahb_read(0x1008) == (True, int.from_bytes(body[8:], "little"))
    assert receiver.ahb_read(ADDRESS_COPY) == (True, 1)


def test_sequence_replay_and_rollover():
    receiver = configured()
    for nonce, sequence in enumerate((65534, 65535, 0), start=1):
        assert receiver.receive(message(sequence, nonce)).committed == (0,)
    assert receiver.receive(message(65535, 4)).message_errors == ((SEQ_REPLAY, 0),)
    assert receiver.receive(message(0, 5)).message_errors == ((SEQ_REPLAY, 0),)
    assert receiver.receive(message(32767, 6)).committed == (0,)
    state = WriterState.decode(receiver.writer_state[0])
    assert (state.sequence, state.nonce_sequence, state.valid) == (32767, 6, True)


def test_nonce_replay():
    receiver = configured()
    frame = message(1, 7)
    receiver.receive(frame)
    assert receiver.receive(message(2, 7)).message_errors == ((NONCE_REPLAY, 0),)
    assert receiver.receive(message(3, 6)).message_errors == ((NONCE_REPLAY, 0),)
    assert receiver.receive(frame).message_errors == ((NONCE_REPLAY, 0),)
    receiver.take_events()
    assert receiver.receive(message(4, 8)).committed == (0,)
    assert receiver.counters[NONCE_REPLAY] == 3


def test_key_change_restarts_the_nonce_sequence():
    receiver = configured()
    old = message(1, 500)
    assert receiver.receive(old).committed == (0,)
    assert receiver.receive(message(2, 1, key=NEXT_KEY)).committed == (0,)
    assert receiver.receive(old).message_errors == ((NONCE_REPLAY, 0),)
    assert receiver.receive(message(3, 501)).message_errors == ((NONCE_REPLAY, 0),)
    assert receiver.receive(message(4, 2, key=NEXT_KEY)).committed == (0,)


def test_hold_delays_the_flip_and_drops_the_next_message():
    receiver = configured()
    receiver.receive(message(1, 1))
    receiver.take_events()
    assert receiver.ahb_write(ADDRESS_HOLD, 0x100)
    assert receiver.receive(message(2, 2)).committed == (0,)
    assert receiver.ahb_read(ADDRESS_COPY) == (True, 1)
    assert receiver.take_events() == []
    assert receiver.receive(message(3, 3)).message_errors == ((HOLD_DROP, 0),)
    assert receiver.take_events() == [error_event(HOLD_DROP, 0)]
    assert receiver.ahb_write(ADDRESS_HOLD, 0)
    assert receiver.take_events() == [commit_event(0)]
    assert WriterState.decode(receiver.writer_state[0]).sequence == 2


def test_keep_alive_updates_state_only():
    receiver = configured([(0, 1, 16, 4)])
    receiver.receive(message(1, 1))
    receiver.take_events()
    receiver.tick(3000)
    assert WriterState.decode(receiver.writer_state[0]).count == 1
    keep_alive = NetworkMessage(writer_ids=[1], messages=[DataSetMessage(sequence=2, message_type=3)], key=KEY,
                                nonce_sequence=2, **PUBLISHER).build()
    result = receiver.receive(keep_alive)
    assert result.accepted == (0,) and result.committed == ()
    assert receiver.take_events() == []
    assert WriterState.decode(receiver.writer_state[0]).count == 4
    assert receiver.copy[0] == 1


def test_timeout_after_its_sweeps():
    receiver = configured([(0, 1, 16, 2)])
    assert receiver.ahb_write(0x2050, 10)
    receiver.receive(message(1, 1))
    receiver.take_events()
    receiver.tick(10)
    assert receiver.take_events() == []
    receiver.tick(10)
    assert receiver.take_events() == [timeout_event(0)]
    receiver.tick(100)
    assert receiver.take_events() == []


def test_padding_in_60_byte_frames():
    receiver = configured([(0, 1, 1, 0)])
    frame = message(1, 1, body=b"\x5a")
    assert len(frame) == 60
    assert receiver.receive(frame).committed == (0,)
    runt = NetworkMessage(writer_ids=[1], messages=[DataSetMessage(sequence=2, body=b"\x5a")], key=KEY,
                          nonce_sequence=2, pad=False, **PUBLISHER).build()
    assert len(runt) < 60
    assert receiver.receive(runt).error == LENGTH


def test_padding_in_tagged_64_byte_frames():
    receiver = configured([(0, 1, 1, 0)])
    frame = message(1, 1, body=b"\x5a")
    tagged = frame[:12] + bytes.fromhex("81002005") + frame[12:]
    assert len(tagged) == 64
    assert receiver.receive(tagged).committed == (0,)
    untagged = message(2, 2, body=b"\x5a", trailer=bytes(6))
    assert len(untagged) == 64
    assert receiver.receive(untagged).error == LENGTH
    longer = message(3, 3, body=b"\x5a", vlan=0x2005, trailer=bytes(6))
    assert len(longer) == 68
    assert receiver.receive(longer).error == LENGTH
    assert receiver.receive(tagged[:63]).error == LENGTH


def test_failed_tag_changes_no_state():
    receiver = configured()
    receiver.receive(message(1, 1))
    receiver.take_events()
    before = receiver.writer_state[0]
    result = receiver.receive(message(2, 2, corrupt_tag=True))
    assert result.error == TAG
    assert receiver.take_events() == [error_event(TAG, 0)]
    assert receiver.writer_state[0] == before and receiver.copy[0] == 1
    assert receiver.ahb_read(0x0000) == (True, None)


def test_signed_only_message_authenticates_the_payload():
    receiver = configured()
    frame = message(1, 1, encrypted=False)
    assert receiver.receive(frame).committed == (0,)
    changed = bytearray(frame)
    changed[50] ^= 1
    assert receiver.receive(bytes(changed)).error == TAG


def test_cut_before_a_field_is_header_limit():
    receiver = configured()
    frame = message(1, 1, group_version=0x01020304)
    count_at = 14 + 2 + 2 + 3 + 4
    assert frame[count_at] == 1
    assert receiver.receive(frame[:count_at]).error == HEADER_LIMIT
    assert receiver.receive(message(2, 2, extended_flags2=0)[:16]).error == HEADER_LIMIT
    assert receiver.counters[HEADER_LIMIT] == 2


def test_cut_inside_a_skipped_field_is_header_limit():
    receiver = configured()
    frame = message(1, 1, class_id=bytes(16), timestamp=5, picoseconds=6)
    class_id = 14 + 2 + 2
    timestamp = class_id + 16 + 1 + 2 + 1 + 2
    for length in (class_id, class_id + 3, class_id + 15, timestamp, timestamp + 7, timestamp + 9):
        assert receiver.receive(frame[:length]).error == HEADER_LIMIT
    assert receiver.receive(message(2, 2)).committed == (0,)
    assert receiver.counters[HEADER_LIMIT] == 6


def test_bytes_after_the_signature_are_length():
    receiver = configured()
    for trailer in (1, 31, 40):
        result = receiver.receive(message(1, trailer, trailer=bytes(trailer)))
        assert result.error == LENGTH and result.committed == ()
    assert receiver.take_events() == [error_event(LENGTH)] * 3
    assert receiver.receive(message(1, 50)).committed == (0,)


def test_reset_behind_a_finished_frame_expects_its_commit_after_the_reset():
    case = Case("behind")
    case.reset(core=True, switch=True, bus=True)
    for address, value in ((ADDRESS_CTRL, 1), (ADDRESS_READER_CFG, reader_config(0, 16, 0))):
        case.write(address, value)
    write_wide(case.model, ADDRESS_KEY_WINDOW + 32, key_entry(KEY.key), 4)
    write_wide(case.model, ADDRESS_KEY_WINDOW + 96, group_entry([None, (KEY.token, KEY.key_nonce, False), None]), 4)
    key = (PUBLISHER["publisher_type"], PUBLISHER["publisher_id"], PUBLISHER["writer_group_id"], 1)
    write_wide(case.model, ADDRESS_HASH[0] + 16 * hash_slot(0, 0, *key), hash_entry(0, *key), 2)
    case.model.writer_state[0] = 0
    case.settle()
    result = case.send_then_reset(message(1, 1), message(2, 2), 12000)
    assert result.committed == (0,)
    ops = [record[0] for record in case.records]
    marked = [record for record in case.records if record[0] == OP_BEAT and record[2] & 4]
    assert len(marked) == 1 and marked[0][2] & 1
    wait = ops.index(OP_MARK_WAIT)
    assert ops[wait + 1] == OP_RESET and case.records[wait + 1][1] == 2
    assert case.records[wait + 2] == (OP_EXPECT_EVENT, 0, 0, 0, commit_event(0))
    assert case.model.counters[0] == 2 and case.model.counters[7] == 1
    try:
        case.send_then_reset(message(3, 3), message(4, 4), 12000)
    except GeneratorError:
        return
    raise AssertionError("a frame ahead of a reset was accepted with another frame in flight")


def test_full_error_queue_loses_and_counts():
    receiver = configured()
    for nonce in range(1, ERROR_QUEUE_DEPTH + 2):
        assert receiver.receive(message(nonce, nonce, ethertype=0x0800)).error == FORMAT
    assert receiver.take_events() == [error_event(FORMAT)] * ERROR_QUEUE_DEPTH
    assert receiver.counters[FORMAT] == ERROR_QUEUE_DEPTH + 1
    assert receiver.counters[COUNT_LOST] == 1


def test_masked_error_is_counted_and_never_sent():
    receiver = configured()
    assert receiver.ahb_write(ADDRESS_EVENT_MASK, 1 << FORMAT | 1)
    assert receiver.ahb_read(ADDRESS_EVENT_MASK) == (True, 1 << FORMAT)
    for nonce in range(1, ERROR_QUEUE_DEPTH + 4):
        assert receiver.receive(message(nonce, nonce, ethertype=0x0800)).error == FORMAT
    receiver.receive(message(1, 1, corrupt_tag=True))
    assert receiver.take_events() == [error_event(TAG, 0)]
    assert receiver.counters[FORMAT] == ERROR_QUEUE_DEPTH + 3
    assert receiver.counters[COUNT_LOST] == 0


def test_queued_error_is_sent_after_its_code_is_masked():
    receiver = configured()
    receiver.receive(message(1, 1, ethertype=0x0800))
    receiver.ahb_write(ADDRESS_EVENT_MASK, 1 << FORMAT)
    receiver.receive(message(2, 2, ethertype=0x0800))
    assert receiver.take_events() == [error_event(FORMAT)]


def test_core_reset_clears_the_mask_and_bus_reset_keeps_it():
    receiver = configured()
    receiver.ahb_write(ADDRESS_EVENT_MASK, 0xFFFE)
    receiver.reset(bus=True)
    assert receiver.ahb_read(ADDRESS_EVENT_MASK) == (True, 0xFFFE)
    receiver.reset(switch=True)
    assert receiver.ahb_read(ADDRESS_EVENT_MASK) == (True, 0xFFFE)
    receiver.reset(core=True)
    assert receiver.ahb_read(ADDRESS_EVENT_MASK) == (True, 0)


def test_cut_mask_write_reads_back_either_value():
    case = Case("cut")
    case.reset(core=True, switch=True, bus=True)
    case.write(ADDRESS_EVENT_MASK, 1 << TAG)
    case.sync()
    case.write_cut(ADDRESS_EVENT_MASK, 1 << FORMAT)
    try:
        case.read(ADDRESS_EVENT_MASK)
    except GeneratorError:
        pass
    else:
        raise AssertionError("a cut write was accepted without the reset behind it")
    case.reset(bus=True, delay_ps=500)
    case.read(ADDRESS_EVENT_MASK)
    assert case.records[-2][0] == OP_RESET
    assert case.records[-1][0] == OP_AHB_READ_EITHER
    assert case.records[-1][3:] == (1 << TAG, 1 << FORMAT)
    case.model.ahb_write(ADDRESS_CTRL, 1)
    try:
        case.model.receive(message(1, 1, ethertype=0x0800))
    except ModelError:
        pass
    else:
        raise AssertionError("an error met a mask bit that the model does not know")
    case.write(ADDRESS_EVENT_MASK, 0)
    case.read(ADDRESS_EVENT_MASK)
    assert case.records[-1][0] != OP_AHB_READ_EITHER


def test_cut_write_behind_queued_transfers_is_refused():
    case = Case("cut")
    case.reset(core=True, switch=True, bus=True)
    case.write(ADDRESS_EVENT_MASK, 1 << TAG)
    try:
        case.write_cut(ADDRESS_EVENT_MASK, 0)
    except GeneratorError:
        return
    raise AssertionError("the reset would have cut the earlier write instead")


# Generated cases

def test_cases_regenerate_unchanged():
    cases = gen_cases.generate()
    different = gen_cases.compare(ROOT / "tests" / "cases", cases)
    assert different == [], f"regenerated cases differ: {different}"


def test_case_files_follow_the_command_format():
    known = {0x00, 0x01, 0x02, 0x03, 0x04, 0x10, 0x11, 0x20, 0x21, 0x30, 0x31, 0x32, 0x33, 0x34, 0x40, 0x41, 0x50, 0x51,
             0x52, 0x60, 0x70, 0x80}
    names = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("*.hex"))
    assert names == sorted(gen_cases.CASES)
    for name in names:
        lines = (ROOT / "tests" / "cases" / f"{name}.hex").read_text().splitlines()
        assert lines[0] == "// generated by model/gen_cases.py; do not edit"
        records = lines[1:]
        assert 0 < len(records) <= 65536
        for line in records:
            assert len(line) == 40 and int(line, 16) >= 0, f"{name}: {line}"
            assert int(line[:2], 16) in known, f"{name}: {line}"
        assert records[-1][:2] == "00" and all(line[:2] != "00" for line in records[:-1])


def chains():
    """The cases of each sign-off run that plays more than one, from design.json."""
    runs = []
    for plusargs in json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]:
        names = []
        for argument in plusargs.split():
            if argument.startswith("+test="):
                names.insert(0, argument[len("+test="):])
            elif argument.startswith("+then="):
                names.append(argument[len("+then="):])
        if len(names) > 1:
            runs.append(names)
    return runs


def outcome(case):
    """A case's records with reads cut down to their address, since a chained case may know
    more of the SRAM contents than it checks."""
    return [record[:3] if record[0] in (OP_AHB_READ, OP_AHB_READ_EITHER) else record for record in case.records]


def test_chained_cases_keep_their_outcomes():
    # A chained case starts with the SRAM contents that the cases before it left, so it is
    # written again on a model that starts from them, and must check the same events and counts.
    plain_receiver = bench.Receiver
    assert chains(), "no sign-off run chains a case"
    try:
        for names in chains():
            tables = None
            for name in names:
                if tables is not None:
                    def seeded(tables=tables):
                        receiver = plain_receiver()
                        for table, value in tables.items():
                            setattr(receiver, table, copy.deepcopy(value))
                        return receiver
                    bench.Receiver = seeded
                case = gen_cases.CASES[name]()
                bench.Receiver = plain_receiver
                if tables is not None:
                    assert outcome(case) == outcome(gen_cases.CASES[name]()), f"{name} after {names[0]}"
                tables = {table: getattr(case.model, table)
                          for table in ("hash_ways", "reader_cfg", "writer_state", "key_window", "image")}
    finally:
        bench.Receiver = plain_receiver


def test_test_mode_allows_bus_transfers_only():
    case = Case("test_mode")
    case.reset(core=True, switch=True, bus=True)
    case.test_mode(True)
    case.write(ADDRESS_HOLD, 0x100)
    for step in (lambda: case.wait(10), lambda: case.ticks(1, 100), lambda: case.reset(core=True), case.finish):
        try:
            step()
        except GeneratorError:
            continue
        raise AssertionError("a step that needs the functional clocks was accepted in test mode")
    case.test_mode(False)
    case.finish()
    assert [record[0] for record in case.records].count(OP_TEST_MODE) == 2


def test_compare_finds_a_changed_case():
    cases = gen_cases.generate(["reset_ahb"])
    with tempfile.TemporaryDirectory() as folder:
        text = cases["reset_ahb"].text()
        (Path(folder) / "reset_ahb.hex").write_text(text.replace("\n31", "\n30", 1))
        assert gen_cases.compare(Path(folder), cases) == ["reset_ahb"]


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
