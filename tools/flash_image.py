#!/usr/bin/env python3
"""Lays out the factory flash image: golden and update bitstreams and the boot record."""
import argparse
import json
import struct
import sys
from pathlib import Path

FLASH_BYTES = 0x1000000
SECTOR = 0x10000
PAGE = 256
ERASED = 0xFF

GOLDEN_BASE = 0x000000
UPDATE_BASE = 0x400000
RECORD_BASE = 0x800000
IMAGE_REGION = 0x400000

RECORD_MAGIC = 0x424F4F54
FLAGS_VERIFIED = 0xFFFFFFFE
SLOTS = 240

# ecp5 bitstreams carry this sync word after their comment header
PREAMBLE = b"\xff\xff\xbd\xb3"


class LayoutError(Exception):
    pass


def boot_record(version, length):
    record = struct.pack("<IIII", RECORD_MAGIC, FLAGS_VERIFIED, version, length)
    record += bytes([ERASED]) * SLOTS
    assert len(record) == PAGE
    return record


def check_bitstream(name, data):
    if not data:
        raise LayoutError(f"{name}: empty bitstream")
    if PREAMBLE not in data[:4096]:
        raise LayoutError(f"{name}: no ECP5 preamble in the first 4 KiB")


def place(regions, flash_bytes=FLASH_BYTES):
    """regions: (name, base, limit, data). Returns the padded image."""
    image = bytearray([ERASED]) * flash_bytes
    spans = []
    for name, base, limit, data in regions:
        if base % SECTOR or limit % SECTOR:
            raise LayoutError(f"{name}: region 0x{base:06X} to 0x{base + limit:06X} is not sector aligned")
        if base + limit > flash_bytes:
            raise LayoutError(f"{name}: region ends at 0x{base + limit:06X}, past the 0x{flash_bytes:06X}-byte part")
        if len(data) > limit:
            raise LayoutError(f"{name}: {len(data)} bytes do not fit its {limit}-byte region")
        for other, other_base, other_limit in spans:
            if base < other_base + other_limit and other_base < base + limit:
                raise LayoutError(f"{name} overlaps {other}")
        spans.append((name, base, limit))
        image[base:base + len(data)] = data
    return bytes(image)


def netlist_parameters(path):
    modules = json.loads(path.read_text()).get("modules", {})
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise LayoutError(f"{path}: expected one top module, found {len(top)}")
    values = top[0].get("parameter_default_values", {})
    try:
        return int(values["GOLDEN"], 2), int(values["RELEASE"], 2)
    except (KeyError, ValueError):
        raise LayoutError(f"{path}: top module has no binary GOLDEN and RELEASE parameters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", type=Path, required=True)
    parser.add_argument("--update", type=Path, required=True)
    parser.add_argument("--golden-netlist", type=Path, required=True)
    parser.add_argument("--update-netlist", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        golden_flag, _ = netlist_parameters(args.golden_netlist)
        update_flag, release = netlist_parameters(args.update_netlist)
        if golden_flag != 1 or update_flag != 0:
            raise LayoutError(f"GOLDEN is {golden_flag} in the golden netlist and {update_flag} in the update")

        golden = args.golden.read_bytes()
        update = args.update.read_bytes()
        check_bitstream(args.golden, golden)
        check_bitstream(args.update, update)

        version = update_flag << 31 | release
        record = boot_record(version, len(update))
        image = place([
            ("golden", GOLDEN_BASE, IMAGE_REGION, golden),
            ("update", UPDATE_BASE, IMAGE_REGION, update),
            ("boot record", RECORD_BASE, SECTOR, record),
        ])
    except (LayoutError, OSError) as error:
        sys.exit(f"FAIL: {error}")

    args.output.write_bytes(image)
    print(f"golden      0x{GOLDEN_BASE:06X}  {len(golden):9,d} bytes")
    print(f"update      0x{UPDATE_BASE:06X}  {len(update):9,d} bytes")
    print(f"boot record 0x{RECORD_BASE:06X}  version 0x{version:08X}, length {len(update):,d}, 240 free slots")
    print(f"{args.output}: {len(image):,d} bytes")


if __name__ == "__main__":
    main()
