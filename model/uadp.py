"""UADP frame builder and the table formats of the Lassen-PSR interface."""

from dataclasses import dataclass, field

from model.gcm import Gcm

ETHERTYPE_UADP = 0xB62C
ETHERTYPE_VLAN = 0x8100
VERSION_FLAGS = 0xF1
PUBLISHER_ID_BYTES = (1, 2, 4, 8)

KEY_FRAME = 0
KEEP_ALIVE = 3

HASH_MULTIPLIERS = (
    (0x9E37, 0x7F4B, 0x6C8D, 0x5A0F, 0x4B31, 0x3C6F, 0x2D95),
    (0x8F1B, 0xA3C5, 0xB5E7, 0xC729, 0xD84D, 0xE96B, 0xFA8F),
)


def u8(value):
    return bytes([value & 0xFF])


def u16(value):
    return (value & 0xFFFF).to_bytes(2, "little")


def u32(value):
    return (value & 0xFFFFFFFF).to_bytes(4, "little")


def u64(value):
    return (value & (2 ** 64 - 1)).to_bytes(8, "little")


# Table entries

def hash_slot(way, seed, publisher_type, publisher_id, writer_group_id, writer_id):
    words = (writer_id, writer_group_id,
             publisher_id & 0xFFFF, (publisher_id >> 16) & 0xFFFF,
             (publisher_id >> 32) & 0xFFFF, (publisher_id >> 48) & 0xFFFF,
             publisher_type)
    mixed = 0
    for word, multiplier in zip(words, HASH_MULTIPLIERS[way]):
        mixed ^= ((word ^ seed) * multiplier) & 0xFFFF
    return mixed >> 8


def hash_entry(reader, publisher_type, publisher_id, writer_group_id, writer_id, valid=True):
    return (int(valid) | publisher_type << 1 | reader << 3 | writer_id << 16
            | writer_group_id << 32 | publisher_id << 48)


def reader_config(offset, data_bytes, group, timeout=0, encrypt_required=False, enable=True):
    return (offset | data_bytes << 9 | group << 22 | int(encrypt_required) << 26
            | int(enable) << 27 | timeout << 28)


def writer_state(sequence=0, nonce_sequence=0, generation=0, count=0, valid=False):
    return (sequence | nonce_sequence << 16 | generation << 48 | count << 52 | int(valid) << 63)


def group_entry(slots):
    """slots: three (token, key_nonce, is_256) tuples or None."""
    value = 0
    for index, slot in enumerate(slots):
        if slot is None:
            continue
        token, key_nonce, is_256 = slot
        value |= token << (32 * index)
        value |= int.from_bytes(key_nonce, "little") << (96 + 32 * index)
        value |= 1 << (192 + index)
        value |= int(is_256) << (195 + index)
    return value


def key_entry(key):
    return int.from_bytes(key, "little")


# Frames

@dataclass
class DataSetMessage:
    sequence: int
    body: bytes = b""
    message_type: int | None = None
    valid: bool = True
    field_encoding: int = 0
    sequence_present: bool = True
    timestamp: int | None = None
    picoseconds: int | None = None
    status: int | None = None
    major_version: int | None = None
    minor_version: int | None = None

    def encode(self):
        with_flags2 = (self.message_type is not None or self.timestamp is not None
                       or self.picoseconds is not None)
        flags1 = (int(self.valid) | self.field_encoding << 1 | int(self.sequence_present) << 3
                  | int(self.status is not None) << 4 | int(self.major_version is not None) << 5
                  | int(self.minor_version is not None) << 6 | int(with_flags2) << 7)
        data = u8(flags1)
        if with_flags2:
            flags2 = ((self.message_type or 0) | int(self.timestamp is not None) << 4
                      | int(self.picoseconds is not None) << 5)
            data += u8(flags2)
        if self.sequence_present:
            data += u16(self.sequence)
        if self.timestamp is not None:
            data += u64(self.timestamp)
        if self.picoseconds is not None:
            data += u16(self.picoseconds)
        if self.status is not None:
            data += u16(self.status)
        if self.major_version is not None:
            data += u32(self.major_version)
        if self.minor_version is not None:
            data += u32(self.minor_version)
        return data + self.body


@dataclass
class SecurityKey:
    token: int
    key: bytes
    key_nonce: bytes


@dataclass
class NetworkMessage:
    publisher_type: int
    publisher_id: int
    writer_group_id: int
    writer_ids: list
    messages: list
    key: SecurityKey
    nonce_sequence: int
    nonce_prefix: bytes = b"\x00\x00\x00\x00"
    encrypted: bool = True
    destination: bytes = bytes.fromhex("01005e7f0001")
    source: bytes = bytes.fromhex("020000000001")
    vlan: int | None = None
    class_id: bytes | None = None
    timestamp: int | None = None
    picoseconds: int | None = None
    extended_flags2: int | None = None
    group_version: int | None = None
    network_message_number: int | None = None
    group_sequence: int | None = None
    # raw field values for malformed frames
    ethertype: int = ETHERTYPE_UADP
    version_flags: int = VERSION_FLAGS
    security_enabled: bool = True
    group_flags: int | None = None
    count: int | None = None
    security_flags: int | None = None
    token: int | None = None
    nonce_length: int = 8
    sizes: list | None = None
    corrupt_tag: bool = False
    corrupt_payload: int | None = None
    trailer: bytes = b""
    pad: bool = True
    truncate: int | None = None
    layout: dict = field(default_factory=dict)

    def _header(self):
        data = self.destination + self.source
        if self.vlan is not None:
            data += ETHERTYPE_VLAN.to_bytes(2, "big") + (self.vlan & 0xFFFF).to_bytes(2, "big")
        data += self.ethertype.to_bytes(2, "big")
        self.layout["aad_start"] = len(data)
        flags1 = (self.publisher_type | int(self.class_id is not None) << 3 | int(self.security_enabled) << 4
                  | int(self.timestamp is not None) << 5 | int(self.picoseconds is not None) << 6
                  | int(self.extended_flags2 is not None) << 7)
        data += u8(self.version_flags) + u8(flags1)
        if self.extended_flags2 is not None:
            data += u8(self.extended_flags2)
        width = PUBLISHER_ID_BYTES[self.publisher_type] if self.publisher_type < 4 else 8
        data += self.publisher_id.to_bytes(width, "little")
        self.layout["class_id"] = len(data)
        if self.class_id is not None:
            data += self.class_id
        group_flags = self.group_flags
        if group_flags is None:
            group_flags = (1 | int(self.group_version is not None) << 1
                           | int(self.network_message_number is not None) << 2
                           | int(self.group_sequence is not None) << 3)
        data += u8(group_flags) + u16(self.writer_group_id)
        if self.group_version is not None:
            data += u32(self.group_version)
        if self.network_message_number is not None:
            data += u16(self.network_message_number)
        if self.group_sequence is not None:
            data += u16(self.group_sequence)
        data += u8(len(self.writer_ids) if self.count is None else self.count)
        for writer_id in self.writer_ids:
            data += u16(writer_id)
        self.layout["timestamp"] = len(data)
        if self.timestamp is not None:
            data += u64(self.timestamp)
        if self.picoseconds is not None:
            data += u16(self.picoseconds)
        security_flags = self.security_flags
        if security_flags is None:
            security_flags = 1 | int(self.encrypted) << 1
        token = self.key.token if self.token is None else self.token
        data += u8(security_flags) + u32(token) + u8(self.nonce_length)
        data += self.message_nonce()
        self.layout["security_end"] = len(data)
        return data

    def message_nonce(self):
        nonce = self.nonce_prefix + u32(self.nonce_sequence)
        if self.nonce_length > 8:
            nonce += bytes(self.nonce_length - 8)
        return nonce[:self.nonce_length]

    def payload(self):
        encoded = [message.encode() for message in self.messages]
        data = b""
        if len(encoded) > 1:
            sizes = self.sizes if self.sizes is not None else [len(item) for item in encoded]
            data += b"".join(u16(size) for size in sizes)
        return data + b"".join(encoded)

    def build(self):
        header = self._header()
        aad = header[self.layout["aad_start"]:]
        plaintext = self.payload()
        gcm = Gcm(self.key.key)
        iv = self.key.key_nonce + self.message_nonce()[:8]
        if self.encrypted:
            body, tag = gcm.encrypt(iv, plaintext, aad)
        else:
            body = plaintext
            tag = gcm.tag(iv, aad + plaintext, b"")
        if self.corrupt_payload is not None:
            body = bytearray(body)
            body[self.corrupt_payload] ^= 0x01
            body = bytes(body)
        if self.corrupt_tag:
            tag = bytes([tag[0] ^ 0x80]) + tag[1:]
        frame = header + body + tag + self.trailer
        self.layout["signature_end"] = len(header) + len(body) + len(tag)
        if self.pad and len(frame) < 60:
            frame += bytes(60 - len(frame))
        if self.truncate is not None:
            frame = frame[:self.truncate]
        return frame


def beats(frame):
    """Splits a frame into (tdata, tkeep, tlast) beats of eight bytes."""
    result = []
    for start in range(0, len(frame), 8):
        chunk = frame[start:start + 8]
        result.append((int.from_bytes(chunk + bytes(8 - len(chunk)), "little"),
                       (1 << len(chunk)) - 1, start + 8 >= len(frame)))
    return result
