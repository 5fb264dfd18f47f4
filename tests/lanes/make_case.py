#!/usr/bin/env python3
"""Descriptors, memory image and expected lines for the lane-count bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import biskra_model as model  # noqa: E402

BASE = 0x12_3400_0000
DESC_WORDS = 11

# width, rows, payload columns, hash, radix_lo, radix_bits
SHAPES = [
    (32, 2500, 1, True, 0, 5),
    (13, 777, 3, False, 3, 5),
    (7, 4100, 2, True, 0, 5),
    (1, 300, 1, False, 0, 1),
    (20, 1000, 1, False, 10, 4),
    (9, 0, 2, True, 0, 5),
    (17, 65, 3, True, 0, 5),
    (24, 2048, 0, False, 19, 5),
    (3, 2051, 1, True, 0, 5),
    (31, 13, 2, False, 27, 5),
    (12, 2056, 3, False, 0, 3),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the three hex files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    image = {}
    address = BASE
    descs = []
    for index, (width, rows, payloads, hashed, radix_lo, radix_bits) in enumerate(SHAPES):
        beats = (rows * width + 255) // 256
        bases = []
        for column in range(payloads + 1):
            # every third column starts two beats before a 4 KB page ends
            if (index + column) % 3 == 0:
                address = (address // 4096 + 1) * 4096 - 64
            bases.append(address)
            codes = [rng.getrandbits(width) for _ in range(rows)]
            for offset, byte in enumerate(model.pack_codes(codes, width)):
                image[address + offset] = byte
            address += 32 * (beats + rng.randrange(3))
        descs.append(model.Descriptor(bases[0], rows, width, tuple(bases[1:]), hashed,
                                      radix_lo, radix_bits, tag=0x31 + index))

    total_beats = (address - BASE) // 32 + 1
    lines = []
    for desc in descs:
        result = model.partition(desc, image)
        for core in range(model.CORES):
            for line in result.lines[core]:
                lines.append((core, line))

    with open(os.path.join(args.out, "desc.hex"), "w") as out:
        out.write(f"{len(descs):08x}\n{len(lines):08x}\n{total_beats:08x}\n")
        out.write(f"{BASE & 0xFFFFFFFF:08x}\n{BASE >> 32:08x}\n")
        for desc in descs:
            addresses = [desc.key_addr] + list(desc.payload_addrs)
            addresses += [0] * (4 - len(addresses))
            for addr in addresses:
                out.write(f"{addr & 0xFFFFFFFF:08x}\n{addr >> 32:08x}\n")
            fmt = (desc.width | desc.payloads << 8 | int(desc.hash) << 12
                   | desc.radix_lo << 16 | desc.radix_bits << 24)
            out.write(f"{desc.rows:08x}\n{fmt:08x}\n{desc.tag:08x}\n")

    with open(os.path.join(args.out, "lines.hex"), "w") as out:
        for core, line in lines:
            out.write(f"{core:02x}{line.column:02x}{line.words:02x}{line.tag:02x}"
                      f"{model.line_bits(line):064x}\n")

    with open(os.path.join(args.out, "memory.hex"), "w") as out:
        for beat in range(total_beats):
            data = model.read_bytes(image, BASE + 32 * beat, 32)
            out.write(f"{int.from_bytes(data, 'little'):064x}\n")

    print(f"{len(descs)} descriptors, {len(lines)} lines, {total_beats} beats")


if __name__ == "__main__":
    main()
