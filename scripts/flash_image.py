#!/usr/bin/env python3
"""Assembles the flash file: field image at the boot address, fallback at the golden address, jump at the end."""
import argparse
import os
import subprocess
import sys
import tempfile

SYNC = bytes.fromhex("bdb3")
PAD = 256


def image_at(data, address, name):
    window = data[address:address + PAD + 1024]
    if len(window) < PAD + 16 or window[:PAD] != b"\xff" * PAD or SYNC not in window[PAD:]:
        sys.exit(f"flash_image: no {name} image at {address:#x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--field", required=True)
    parser.add_argument("--fallback", required=True)
    parser.add_argument("--flash-mbit", type=int, default=128)
    parser.add_argument("--golden", type=lambda text: int(text, 0), default=0x400000)
    parser.add_argument("--spare", type=lambda text: int(text, 0), default=0x800000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flash_bytes = args.flash_mbit * 1024 * 1024 // 8
    if not 0 < args.golden < args.spare < flash_bytes - PAD:
        sys.exit("flash_image: the golden and spare addresses must be ordered inside the flash")

    # ecpmulti writes the jump to the golden image only when it has a third
    # image to chain, so the field image goes in again at the spare address
    # and that slot is erased afterwards.
    with tempfile.TemporaryDirectory() as work:
        joined = os.path.join(work, "joined.bin")
        command = ["ecpmulti", "--flashsize", str(args.flash_mbit),
                   "--input", args.field, "--input", args.field, "--address", hex(args.spare),
                   "--golden", args.fallback, "--goldenaddr", hex(args.golden), "--output", joined]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"flash_image: ecpmulti failed\n{result.stdout}{result.stderr}")
        with open(joined, "rb") as handle:
            data = handle.read()

    jump_address = flash_bytes - PAD
    if not jump_address < len(data) <= flash_bytes:
        sys.exit(f"flash_image: ecpmulti wrote {len(data)} bytes, no jump command at {jump_address:#x}")
    image_at(data, 0, "field")
    image_at(data, args.golden, "fallback")
    image_at(data, args.spare, "spare")
    jump = data[jump_address:]
    if jump.strip(b"\xff") == b"":
        sys.exit("flash_image: the jump command at the end of the flash is empty")
    field_end = len(data[:args.golden].rstrip(b"\xff"))
    fallback_end = args.golden + len(data[args.golden:args.spare].rstrip(b"\xff"))

    flash = data[:args.spare] + b"\xff" * (jump_address - args.spare) + jump
    with open(args.out, "wb") as handle:
        handle.write(flash)
    print(f"field image    0x000000 to {field_end - 1:#08x}")
    print(f"fallback image {args.golden:#08x} to {fallback_end - 1:#08x}")
    print(f"jump           {jump_address:#08x}, to {args.golden:#08x}")


if __name__ == "__main__":
    main()
