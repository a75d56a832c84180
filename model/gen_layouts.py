#!/usr/bin/env python3
"""Writes one testbench case per frame layout of a layout list: a back-to-back stream of that layout."""

import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.bench import HEADER_LINE, Case, GeneratorError
from model.gen_cases import Driver, RawMessage, tagged
from model.uadp import KEEP_ALIVE

FRAMES = 72
SETS = 4
VLAN_CONTROL = 0x2005
UNMATCHED_WRITER = 0x8000

PUBLISHER_TYPES = {"byte": (0, 0x07), "uint16": (1, 0x0107), "uint32": (2, 0x0A000107),
                   "uint64": (3, 0x1122334455660107)}

HEADER_FIELDS = {
    "flags2": ("extended_flags2", 0),
    "class_id": ("class_id", bytes(range(16))),
    "group_version": ("group_version", 1),
    "message_number": ("network_message_number", 1),
    "group_sequence": ("group_sequence", 1),
    "timestamp": ("timestamp", 0x01DA000000000000),
    "picoseconds": ("picoseconds", 0),
}

MESSAGE_FIELDS = {
    "flags2": ("message_type", 0),
    "status": ("status", 0),
    "major": ("major_version", 1),
    "minor": ("minor_version", 1),
    "timestamp": ("timestamp", 0x01DA000000000000),
    "picoseconds": ("picoseconds", 0),
}

# an unsubscribed keep-alive, or its first bytes
UNMATCHED_MESSAGE = bytes([0x89, KEEP_ALIVE, 0x01, 0x00])

# Fields of a layout line. A frame is encrypted under AES-256, untagged, with a Byte PublisherId, no
# optional field and key frames of a 1-byte body, unless its fields say otherwise:
#   key=128|256
#   count=N                 DataSetMessages with a reader, 1 to 16
#   message=key_frame|keep_alive
#   body=N                  the readers' data_bytes, which matter to keep-alives too
#   publisher=byte|uint16|uint32|uint64
#   tag=inserted|native     an 802.1Q tag inserted by the switch, which keeps a padded frame's
#                           padding, or one sent by the publisher
#   signed                  signed only
#   header=A,B              NetworkMessage fields of HEADER_FIELDS
#   fields=A,B              DataSetMessage fields of MESSAGE_FIELDS
#   unmatched=N             DataSetMessages of writers without a reader, after the others
#   unmatched_bytes=N       their size, 0 to 4
#   fault=payload           the first payload byte inverted on the wire, while the model sees the
#                           frame as built, so the block drops every frame that the model accepts
KNOWN = {"key", "count", "message", "body", "publisher", "tag", "signed", "header", "fields", "unmatched",
         "unmatched_bytes", "fault"}


class PayloadFaultCase(Case):
    """Sends each frame with its first payload byte inverted, while the model sees the frame as built."""

    def __init__(self, name):
        super().__init__(name)
        self.fault_offset = None

    def _beats(self, frame, bad, gaps=None):
        damaged = bytearray(frame)
        damaged[self.fault_offset] ^= 0xFF
        super()._beats(bytes(damaged), bad, gaps)


def parse_list(path):
    """Layouts of a list file: a name and its fields on each line, # to the end of a line ignored."""
    layouts = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        fields = {}
        for word in words[1:]:
            key, _, value = word.partition("=")
            if key not in KNOWN:
                raise GeneratorError(f"{path} line {number}: unknown field {key}")
            fields[key] = value
        if any(name == words[0] for name, _ in layouts):
            raise GeneratorError(f"{path} line {number}: layout {words[0]} is listed twice")
        layouts.append((words[0], fields))
    if not layouts:
        raise GeneratorError(f"{path} lists no layout")
    return layouts


def chosen_fields(value, table, what):
    chosen = [item for item in value.split(",") if item]
    for item in chosen:
        if item not in table:
            raise GeneratorError(f"unknown {what} field {item}")
    return dict(table[item] for item in chosen)


def layout_case(name, fields, frames=FRAMES):
    bits = int(fields.get("key", "256"))
    count = int(fields.get("count", "1"))
    message = fields.get("message", "key_frame")
    body = int(fields.get("body", "1"))
    publisher_name = fields.get("publisher", "byte")
    tag = fields.get("tag")
    unmatched = int(fields.get("unmatched", "0"))
    unmatched_bytes = int(fields.get("unmatched_bytes", "4"))
    fault = fields.get("fault")
    if bits not in (128, 256) or message not in ("key_frame", "keep_alive") or tag not in (None, "inserted", "native") \
            or publisher_name not in PUBLISHER_TYPES:
        raise GeneratorError(f"{name}: key, message, tag or publisher out of range")
    if not 1 <= count <= 16 or not 0 <= unmatched <= 16 - count or not 0 <= unmatched_bytes <= len(UNMATCHED_MESSAGE):
        raise GeneratorError(f"{name}: count, unmatched or unmatched_bytes out of range")
    if fault not in (None, "payload"):
        raise GeneratorError(f"{name}: unknown fault {fault}")
    frame_options = chosen_fields(fields.get("header", ""), HEADER_FIELDS, "header")
    message_fields = chosen_fields(fields.get("fields", ""), MESSAGE_FIELDS, "DataSetMessage")
    if "signed" in fields:
        frame_options["encrypted"] = False
    if tag == "native":
        frame_options["vlan"] = VLAN_CONTROL

    case = PayloadFaultCase(name) if fault else Case(name)
    driver = Driver(case, 1)
    driver.start()
    driver.load_group(0, (0x0300, 0x0301, 0x0302), bits=bits)
    publisher = driver.publisher(*PUBLISHER_TYPES[publisher_name], 30, group=0)
    sets = []
    offset = 0
    for index in range(SETS):
        writers = []
        for position in range(count):
            reader = index * count + position
            writers.append(driver.add_reader(reader, publisher, 1 + reader, body, offset))
            offset += (body + 7) // 8
        sets.append(writers)
    case.settle()

    length = None
    for index in range(frames):
        writers = sets[index % SETS]
        if message == "key_frame":
            items = [driver.key_frame(w, **message_fields) for w in writers]
        else:
            items = [driver.key_frame(w, body=b"", **{**message_fields, "message_type": KEEP_ALIVE})
                     for w in writers]
        items += [(UNMATCHED_WRITER + k, RawMessage(UNMATCHED_MESSAGE[:unmatched_bytes])) for k in range(unmatched)]
        frame = driver.frame(publisher, items, **frame_options)
        if tag == "inserted":
            frame = tagged(frame, VLAN_CONTROL)
        if length is None:
            length = len(frame)
        elif len(frame) != length:
            raise GeneratorError(f"{name}: frame {index} is {len(frame)} bytes, the first was {length}")
        if fault:
            case.fault_offset = driver.layout["security_end"] + (4 if tag == "inserted" else 0)
        if message == "key_frame":
            driver.commit(frame, [w.reader for w in writers])
        else:
            driver.quiet(frame)
    case.check_counts()
    case.finish()
    return case, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", type=Path, help="layout list")
    parser.add_argument("out", type=Path, help="folder for the cases and their manifest")
    parser.add_argument("--frames", type=int, default=FRAMES, help="frames of each layout")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    for name, fields in parse_list(args.layouts):
        case, length = layout_case(name, fields, args.frames)
        text = case.text().replace(HEADER_LINE, "// generated by model/gen_layouts.py; do not edit", 1)
        (args.out / f"{name}.hex").write_text(text)
        lines.append(f"{name} {length} {args.frames}")
    (args.out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} layouts, {args.frames} frames each, in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GeneratorError, ValueError) as error:
        print(f"FAIL gen_layouts: {error}")
        sys.exit(1)
