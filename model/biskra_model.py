#!/usr/bin/env python3
"""Functional reference of the Biskra-CPE column partitioning engine."""

import argparse
import random
from collections import namedtuple
from dataclasses import dataclass, field

CORES = 32
CHUNK_ROWS = 2048
ROWS_PER_LINE = 8
BEAT_BYTES = 32
MAX_BURST_BEATS = 16
PAGE_BYTES = 4096

Line = namedtuple("Line", "column words data tag")
Burst = namedtuple("Burst", "addr beats")
ColumnChunk = namedtuple("ColumnChunk", "chunk column addr rows beats")


@dataclass
class Descriptor:
    key_addr: int
    rows: int
    width: int
    payload_addrs: tuple = ()
    hash: bool = True
    radix_lo: int = 0
    radix_bits: int = 5
    tag: int = 0

    @property
    def payloads(self):
        return len(self.payload_addrs)

    def check(self):
        if not 1 <= self.width <= 32:
            raise ValueError(f"width {self.width} outside 1 to 32")
        if self.payloads > 3:
            raise ValueError("at most three payload columns")
        if not self.hash:
            if not 1 <= self.radix_bits <= 5:
                raise ValueError(f"radix_bits {self.radix_bits} outside 1 to 5")
            if self.radix_lo + self.radix_bits > 32:
                raise ValueError("radix field above bit 31")
        for addr in (self.key_addr,) + tuple(self.payload_addrs):
            if addr % BEAT_BYTES:
                raise ValueError(f"column address {addr:#x} not 32-byte aligned")
        if not 0 <= self.rows < 1 << 24:
            raise ValueError("row count outside 24 bits")
        if not 0 <= self.tag < 256:
            raise ValueError("tag outside 8 bits")

    @classmethod
    def from_registers(cls, key_addr, payload_addrs, rows, format_word, tag):
        """Build a descriptor from the window registers (FORMAT as one word)."""
        payloads = (format_word >> 8) & 3
        return cls(
            key_addr=key_addr,
            rows=rows & 0xFFFFFF,
            width=format_word & 0x3F,
            payload_addrs=tuple(payload_addrs[:payloads]),
            hash=bool((format_word >> 12) & 1),
            radix_lo=(format_word >> 16) & 0x1F,
            radix_bits=(format_word >> 24) & 7,
            tag=tag & 0xFF,
        )


@dataclass
class Result:
    lines: dict
    completion: tuple
    reads: list = field(default_factory=list)


# CRC-32C, reflected

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def hash_id(key):
    return crc32c(key.to_bytes(4, "little")) & 0x1F


def radix_id(key, radix_lo, radix_bits):
    return (key >> radix_lo) & ((1 << radix_bits) - 1)


def core_id(desc, key):
    if desc.hash:
        return hash_id(key)
    return radix_id(key, desc.radix_lo, desc.radix_bits)


# Reads

def split_bursts(addr, beats):
    """INCR bursts of up to 16 beats that never cross a 4 KB page, in address order."""
    bursts = []
    while beats > 0:
        to_page_end = (PAGE_BYTES - addr % PAGE_BYTES) // BEAT_BYTES
        length = min(MAX_BURST_BEATS, beats, to_page_end)
        bursts.append(Burst(addr, length))
        addr += length * BEAT_BYTES
        beats -= length
    return bursts


def column_chunks(desc):
    """Column chunks in processing order: key, payload 1 to 3, then the next chunk."""
    bases = (desc.key_addr,) + tuple(desc.payload_addrs)
    chunks = []
    for chunk in range((desc.rows + CHUNK_ROWS - 1) // CHUNK_ROWS):
        rows = min(CHUNK_ROWS, desc.rows - chunk * CHUNK_ROWS)
        beats = (rows * desc.width + 255) // 256
        for column, base in enumerate(bases):
            addr = base + 256 * desc.width * chunk
            chunks.append(ColumnChunk(chunk, column, addr, rows, beats))
    return chunks


def read_bursts(desc):
    return [burst for cc in column_chunks(desc) for burst in split_bursts(cc.addr, cc.beats)]


# Memory and bit packing

def read_bytes(memory, addr, length):
    if isinstance(memory, (bytes, bytearray, memoryview)):
        data = bytes(memory[addr:addr + length])
        return data + bytes(length - len(data))
    return bytes(memory.get(addr + offset, 0) for offset in range(length))


def unpack_codes(data, width, count):
    value = int.from_bytes(data, "little")
    mask = (1 << width) - 1
    return [(value >> (index * width)) & mask for index in range(count)]


def pack_codes(codes, width):
    """Pack codes into a column image, padded to whole beats."""
    mask = (1 << width) - 1
    value = 0
    for index, code in enumerate(codes):
        value |= (code & mask) << (index * width)
    beats = (len(codes) * width + 255) // 256
    return value.to_bytes(beats * BEAT_BYTES, "little")


def image_from_columns(columns):
    """Byte dict from {base address: column bytes}."""
    image = {}
    for base, data in columns.items():
        for offset, byte in enumerate(data):
            image[base + offset] = byte
    return image


def line_bits(line):
    """256-bit line_data value, words at line_words and above zero."""
    value = 0
    for word, row in enumerate(line.data):
        value |= row << (32 * word)
    return value


# Partitioning

def partition(desc, memory, error_beats=()):
    """Lines per core in emission order, the completion and the bursts read.

    error_beats holds beat addresses whose read response is not OKAY. Those
    beats are still partitioned and only set the completion's error flag.
    """
    desc.check()
    lines = {core: [] for core in range(CORES)}
    reads = []
    error = False
    error_beats = set(error_beats)
    ids = []

    for cc in column_chunks(desc):
        bursts = split_bursts(cc.addr, cc.beats)
        reads.extend(bursts)
        for burst in bursts:
            for beat in range(burst.beats):
                if burst.addr + beat * BEAT_BYTES in error_beats:
                    error = True

        data = read_bytes(memory, cc.addr, cc.beats * BEAT_BYTES)
        codes = unpack_codes(data, desc.width, cc.rows)
        if cc.column == 0:
            ids = [core_id(desc, code) for code in codes]

        rows_by_core = {core: [] for core in range(CORES)}
        for code, core in zip(codes, ids):
            rows_by_core[core].append(code)
        for core, rows in rows_by_core.items():
            for start in range(0, len(rows), ROWS_PER_LINE):
                data_rows = rows[start:start + ROWS_PER_LINE]
                lines[core].append(Line(cc.column, len(data_rows), data_rows, desc.tag))

    return Result(lines, (desc.tag, error), reads)


# Command line

def random_case(rows, width, payloads, hashed, seed, tag=0):
    rng = random.Random(seed)
    bases = [0x10000 + column * 0x100000 for column in range(payloads + 1)]
    columns = {}
    for base in bases:
        columns[base] = pack_codes([rng.getrandbits(width) for _ in range(rows)], width)
    desc = Descriptor(bases[0], rows, width, tuple(bases[1:]), hashed,
                      radix_lo=0, radix_bits=5, tag=tag)
    return desc, image_from_columns(columns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=5000)
    parser.add_argument("--width", type=int, default=32)
    parser.add_argument("--payloads", type=int, default=1)
    parser.add_argument("--radix", action="store_true", help="radix ID on key bits 4:0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tag", type=int, default=0x5A)
    parser.add_argument("--dump", help="write every line as text to this file")
    args = parser.parse_args()

    desc, image = random_case(args.rows, args.width, args.payloads, not args.radix,
                              args.seed, args.tag)
    result = partition(desc, image)
    total_lines = sum(len(core_lines) for core_lines in result.lines.values())
    total_rows = sum(line.words for core_lines in result.lines.values() for line in core_lines)
    print(f"bursts {len(result.reads)}, lines {total_lines}, rows {total_rows}, "
          f"completion tag {result.completion[0]:#04x} error {int(result.completion[1])}")

    if args.dump:
        with open(args.dump, "w") as out:
            for core, core_lines in result.lines.items():
                for line in core_lines:
                    out.write(f"{core} {line.column} {line.words} {line.tag:02x} "
                              f"{line_bits(line):064x}\n")


if __name__ == "__main__":
    main()
