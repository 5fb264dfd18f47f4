"""Known values for the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import biskra_model as model  # noqa: E402
import scatter_rate  # noqa: E402


# IDs

def test_crc32c_of_zero():
    assert model.crc32c(bytes(4)) == 0x48674BC7
    assert model.hash_id(0) == 7


def test_crc32c_of_one():
    assert model.crc32c((1).to_bytes(4, "little")) == 0x9522E17F
    assert model.hash_id(1) == 31


def test_crc32c_check_string():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_radix_field():
    # key 0xB60 is 1011_0110_0000, bits 7:5 are 011
    assert model.radix_id(0xB60, 5, 3) == 3


def test_radix_field_above_width_reads_zero():
    # W = 4, field bits 6:2 of key 0xF give 00011
    desc = model.Descriptor(0x0, rows=1, width=4, hash=False, radix_lo=2, radix_bits=5)
    image = {0: 0x0F}
    result = model.partition(desc, image)
    assert result.lines[3] == [model.Line(0, 1, [0xF], 0)]


# Bit packing

def test_width3_code_straddles_beats():
    # code 85 sits at bits 257:255, so bit 255 (byte 31 bit 7) holds its
    # bit 0 and byte 32 bits 1:0 hold its bits 2:1; code 86 is byte 32 bits 4:2
    image = bytearray(64)
    image[31] = 0x80
    image[32] = 0x1E
    desc = model.Descriptor(0x0, rows=100, width=3, hash=False, radix_lo=0, radix_bits=3)
    result = model.partition(desc, bytes(image))

    assert model.unpack_codes(bytes(image), 3, 100)[84:87] == [0, 5, 7]
    assert result.lines[5] == [model.Line(0, 1, [5], 0)]
    assert result.lines[7] == [model.Line(0, 1, [7], 0)]
    assert [line.words for line in result.lines[0]] == [8] * 12 + [2]
    assert result.reads == [model.Burst(0x0, 2)]


def test_pack_codes_round_trip():
    codes = [(index * 2654435761) & 0x7FFFF for index in range(300)]
    data = model.pack_codes(codes, 19)
    assert len(data) == 32 * ((300 * 19 + 255) // 256)
    assert model.unpack_codes(data, 19, 300) == codes


# Descriptors and order

def test_zero_rows():
    desc = model.Descriptor(0x1000, rows=0, width=32, payload_addrs=(0x2000,), tag=0x3C)
    result = model.partition(desc, {})
    assert result.reads == []
    assert all(lines == [] for lines in result.lines.values())
    assert result.completion == (0x3C, False)


def test_column_chunk_order():
    desc = model.Descriptor(0x0, rows=2049, width=32, payload_addrs=(0x100000, 0x200000))
    order = [(cc.chunk, cc.column, cc.addr, cc.beats) for cc in model.column_chunks(desc)]
    assert order == [
        (0, 0, 0x0, 256), (0, 1, 0x100000, 256), (0, 2, 0x200000, 256),
        (1, 0, 0x2000, 1), (1, 1, 0x102000, 1), (1, 2, 0x202000, 1),
    ]


def test_payload_follows_key_and_lines_close_per_chunk():
    desc, image = model.random_case(2048 + 40, 32, 1, True, seed=7, tag=0x11)
    result = model.partition(desc, image)
    key_ids = []
    for cc in model.column_chunks(desc):
        if cc.column == 0:
            data = model.read_bytes(image, cc.addr, cc.beats * 32)
            key_ids += [model.hash_id(code) for code in model.unpack_codes(data, 32, cc.rows)]

    for core, lines in result.lines.items():
        key_rows = sum(line.words for line in lines if line.column == 0)
        payload_rows = sum(line.words for line in lines if line.column == 1)
        assert key_rows == payload_rows == key_ids.count(core)
        assert all(line.tag == 0x11 for line in lines)
        assert all(len(line.data) == line.words for line in lines)


def test_error_beat_sets_flag_and_keeps_rows():
    desc, image = model.random_case(64, 32, 0, True, seed=3, tag=0x42)
    good = model.partition(desc, image)
    bad = model.partition(desc, image, error_beats={desc.key_addr + 32})
    assert good.completion == (0x42, False)
    assert bad.completion == (0x42, True)
    assert bad.lines == good.lines


# Bursts

def test_burst_split_at_4kb():
    assert model.split_bursts(0x1FC0, 20) == [
        model.Burst(0x1FC0, 2), model.Burst(0x2000, 16), model.Burst(0x2200, 2)]


def test_bursts_of_a_column_chunk():
    desc = model.Descriptor(0x0FE0, rows=2048, width=32)
    bursts = model.read_bursts(desc)
    assert bursts[0] == model.Burst(0x0FE0, 1)
    assert bursts[1] == model.Burst(0x1000, 16)
    assert sum(burst.beats for burst in bursts) == 256
    assert all(burst.addr // 4096 == (burst.addr + 32 * burst.beats - 1) // 4096
               for burst in bursts)


# Rate model

def test_single_line_latency():
    # eight rows of key 0 fill one line of core 0, written at edge 8,
    # picked at edge 9 and transferred at edge 12
    desc = model.Descriptor(0x0, rows=8, width=32, hash=False, radix_lo=0, radix_bits=5)
    sent, rows, cycles, _ = scatter_rate.simulate(desc, bytes(256), scatter_rate.Options())
    assert rows == 8
    assert sent[0][0][0] == 12
    assert cycles == 11


def test_partner_rule_prevents_clash():
    desc, image = model.random_case(16384, 32, 1, True, seed=3)
    _, _, _, stats = scatter_rate.simulate(desc, image, scatter_rate.Options(partner=False))
    assert stats["clashes"] > 0
    _, _, _, stats = scatter_rate.simulate(desc, image, scatter_rate.Options())
    assert stats["clashes"] == 0


def test_uniform_rate_meets_five():
    rates, _ = scatter_rate.run(16384, [1], scatter_rate.Options())
    assert rates[0] >= 5.0


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
