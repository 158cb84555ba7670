import itertools
import os
import random
import subprocess
import sys
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lfib_model as m


def test_crc_check_value():
    assert m.crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    rng = random.Random(7)
    for _ in range(200):
        data = bytes(rng.randrange(256) for _ in range(40))
        assert m.crc32(data) == zlib.crc32(data)


def test_hash16_fold():
    key = int.from_bytes(b"123456789", "little")
    crc = zlib.crc32(key.to_bytes(40, "little"))
    assert m.hash16(key) == (crc >> 16) ^ (crc & 0xFFFF)


def test_column_lists():
    assert len(m.COLUMNS[m.DESCRIPTOR]) == 26
    assert len(m.COLUMNS[m.MEMBER]) == 57
    assert m.COLUMNS[m.RANGE] == m.COLUMNS[m.MEMBER][:27]
    assert m.COLUMNS[m.DESCRIPTOR][:3] == [0b000111, 0b001011, 0b001101]
    assert m.COLUMNS[m.DESCRIPTOR][-1] == 0b111110
    assert m.COLUMNS[m.MEMBER][-1] == 0b1111111
    for table in m.CODE_SHAPE:
        assert len(set(m.COLUMNS[table])) == len(m.COLUMNS[table])


def test_zero_codeword_is_clean():
    for table in m.CODE_SHAPE:
        word = m.decode(table, 0)
        assert (word.data, word.corrected, word.uncorrectable) == (0, False, False)


def sample_data(table, rng, count):
    data_bits, _ = m.CODE_SHAPE[table]
    edges = [0, (1 << data_bits) - 1, 1, 1 << (data_bits - 1)]
    return edges + [rng.getrandbits(data_bits) for _ in range(count)]


def test_every_single_error_corrected():
    rng = random.Random(11)
    for table in m.CODE_SHAPE:
        for data in sample_data(table, rng, 20):
            codeword = m.encode(table, data)
            assert m.decode(table, codeword).data == data
            for bit in range(m.code_width(table)):
                word = m.decode(table, codeword ^ (1 << bit))
                assert word.corrected and not word.uncorrectable
                assert word.data == data


def test_every_double_error_uncorrectable():
    rng = random.Random(13)
    for table in m.CODE_SHAPE:
        for data in sample_data(table, rng, 4):
            codeword = m.encode(table, data)
            for first, second in itertools.combinations(range(m.code_width(table)), 2):
                word = m.decode(table, codeword ^ (1 << first) ^ (1 << second))
                assert word.uncorrectable and not word.corrected


def test_member_index_bounds():
    assert m.member_index(0, 5, 63) == 5
    assert m.member_index(0xFFFF, 1000, 63) == (1000 + 63) % 1024
    assert m.member_index(0xFFFF, 1023, 1) == 0
    assert m.member_index(0xFFFF, 7, 0) == 7
    assert m.member_index(21845, 0, 2) == 0
    assert m.member_index(21846, 0, 2) == 1


def test_range_check():
    entry = m.Range(1, 100, 3)
    assert not m.range_passes(entry, 99)
    assert m.range_passes(entry, 100)
    assert m.range_passes(entry, 107)
    assert not m.range_passes(entry, 108)
    assert m.range_passes(m.Range(1, 0, 20), 0xFFFFF)
    assert m.range_passes(m.Range(1, 5, 31), 0xFFFFF)
    assert not m.range_passes(m.Range(1, 5, 31), 4)
    assert not m.range_passes(m.Range(0, 0, 20), 0)
    assert m.range_passes(m.Range(1, 9, 0), 9)
    assert not m.range_passes(m.Range(1, 9, 0), 10)


def build_table(model):
    model.write(0x4000 + 4 * 9, m.range_data(1, 1000, 4))
    model.write(0x2000 + 8 * 100, m.member_data(1, 1005, 77, 9, 0) & 0xFFFFFFFF)
    model.write(0x2004 + 8 * 100, m.member_data(1, 1005, 77, 9, 0) >> 32)
    model.write(0x1000 + 4 * 5, m.descriptor_data(1, 100, 0))


def test_plain_lookup():
    model = m.Lfib()
    build_table(model)
    result = model.lookup(5, 0x1234, tag=0xBEEF)
    assert result == m.Result(0, 0, 0, 9, 1005, 77, 0xBEEF)


def inject(model, control, mask):
    assert model.write(m.INJECT_MASK_LOW, mask & 0xFFFFFFFF)
    assert model.write(m.INJECT_MASK_HIGH, mask >> 32)
    assert model.write(m.INJECT_CONTROL, control)


def rewrite_member(model, data):
    assert model.write(0x2000 + 8 * 100, data & 0xFFFFFFFF)
    assert model.write(0x2004 + 8 * 100, data >> 32)


def test_exception_priority():
    model = m.Lfib()
    build_table(model)

    # range word double error after a corrected member
    inject(model, m.INJECT_LANES, 1 << 3)
    rewrite_member(model, m.member_data(1, 1005, 77, 9, 0))
    inject(model, m.INJECT_LANES, 0b11)
    assert model.write(0x4000 + 4 * 9, m.range_data(1, 1000, 4))
    assert model.lookup(5, 1) == m.Result(7, 1)

    # member uncorrectable hides the range
    inject(model, m.INJECT_LANES | m.INJECT_SHADOW, 0b101 << 60)
    rewrite_member(model, m.member_data(1, 1005, 77, 9, 0))
    assert model.lookup(5, 1) == m.Result(6, 0)

    # descriptor invalid hides the member and its corrected flag
    inject(model, m.INJECT_LANES, 1 << 5)
    rewrite_member(model, m.member_data(1, 1005, 77, 9, 0))
    assert model.write(0x1000 + 4 * 5, m.descriptor_data(0, 100, 0))
    assert model.lookup(5, 1) == m.Result(1, 0)

    # corrected descriptor with an invalid member
    inject(model, m.INJECT_LANES, 1 << 30)
    assert model.write(0x1000 + 4 * 5, m.descriptor_data(1, 101, 0))
    assert model.lookup(5, 1) == m.Result(2, 1)

    # descriptor uncorrectable first
    inject(model, m.INJECT_LANES, 0b11 << 30)
    assert model.write(0x1000 + 4 * 5, m.descriptor_data(1, 100, 0))
    assert model.lookup(5, 1) == m.Result(5, 0)


def test_range_outcomes():
    model = m.Lfib()
    build_table(model)
    assert model.write(0x4000 + 4 * 9, m.range_data(1, 1006, 2))
    assert model.lookup(5, 1).exception == m.EXCEPTION_LABEL_OUT_OF_RANGE
    assert model.write(0x4000 + 4 * 9, m.range_data(0, 0, 20))
    assert model.lookup(5, 1).exception == m.EXCEPTION_RANGE_INVALID

    # push flag selects the tunnel label
    rewrite_member(model, m.member_data(1, 1005, 0, 9, 0xFF))
    assert model.write(0x4000 + 4 * 9, m.range_data(1, 0, 0))
    assert model.lookup(5, 1) == m.Result(0, 0, 1, 9, 1005, 0, 0)


def test_implicit_null_never_pushed():
    model = m.Lfib()
    build_table(model)

    # push flag with tunnel label 3: the swap label is checked and nothing is pushed
    rewrite_member(model, m.member_data(1, 1005, 3, 9, 0x01))
    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 1005, 3, 0)
    rewrite_member(model, m.member_data(1, 1005, 3, 9, 0xFF))
    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 1005, 3, 0)
    assert model.write(0x4000 + 4 * 9, m.range_data(1, 0, 3))
    assert model.lookup(5, 1) == m.Result(4, 0)

    # the neighbouring labels are pushed
    for label in (2, 4):
        rewrite_member(model, m.member_data(1, 1005, label, 9, 0x01))
        assert model.lookup(5, 1) == m.Result(0, 0, 1, 9, 1005, label, 0)
    rewrite_member(model, m.member_data(1, 1005, 0x80003, 9, 0x01))
    assert model.lookup(5, 1) == m.Result(4, 0)

    # without the push flag, label 3 is an ordinary label
    rewrite_member(model, m.member_data(1, 3, 77, 9, 0))
    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 3, 77, 0)
    rewrite_member(model, m.member_data(1, 5, 3, 9, 0))
    assert model.lookup(5, 1) == m.Result(0, 0, 0, 9, 5, 3, 0)


def test_member_staging():
    model = m.Lfib()
    assert not model.write(0x2004 + 8 * 3, 1)
    assert model.write(0x2000 + 8 * 3, 1)
    assert not model.write(0x2004 + 8 * 4, 1)
    assert model.write(0x2004 + 8 * 3, 1)
    assert model.shadow[m.MEMBER][3] == m.encode(m.MEMBER, 1 << 32 | 1)
    assert not model.write(0x2004 + 8 * 3, 1)


def test_injection_targets_and_clears():
    model = m.Lfib()
    inject(model, m.INJECT_SHADOW, 0xFFFF_FFFF_0000_0001)
    assert model.write(0x2000, 0)
    assert model.inject_control == m.INJECT_SHADOW
    assert model.write(0x2004, 0)
    assert model.inject_control == 0
    assert model.shadow[m.MEMBER][0] == 0xFFFF_FFFF_0000_0001
    assert model.lanes[m.MEMBER][0] == 0

    # mask bits above the codeword are dropped
    inject(model, m.INJECT_LANES, 0xFFFF_FFFF_0000_0000)
    assert model.write(0x1000, 0)
    assert model.lanes[m.DESCRIPTOR][0] == 0
    inject(model, m.INJECT_LANES, 0xFFFF_FFFF_0000_0000)
    assert model.write(0x4000, 0)
    assert model.lanes[m.RANGE][0] == 0b11 << 32


def test_errors_and_reads():
    model = m.Lfib()
    assert not model.write(0x0028, 0)
    assert not model.write(0x1002, 0)
    assert not model.write(0x4400, 0)
    assert model.read(m.STATUS) == (True, 1)

    model.core_reset()
    assert not model.write(0x1000, 1)
    assert model.write(m.CONTROL, 1)
    assert model.read(m.STATUS) == (True, 2)
    model.end_clear()

    inject(model, m.INJECT_SHADOW, 0b11)
    assert model.write(0x2000 + 8 * 7, 0x55)
    assert model.write(0x2004 + 8 * 7, 0x3)
    assert model.read(0x2000 + 8 * 7) == (False, 0)
    assert model.read(0x2004 + 8 * 7) == (False, 0)

    inject(model, m.INJECT_SHADOW, 1 << 40)
    assert model.write(0x2000 + 8 * 8, 0x55)
    assert model.write(0x2004 + 8 * 8, 0x3)
    assert model.read(0x2004 + 8 * 8) == (False, 0)
    assert model.read(0x2000 + 8 * 8) == (True, 0x55)
    assert model.read(0x2004 + 8 * 8) == (True, 0x3)
    model.fabric_reset()
    assert model.read(0x2004 + 8 * 8) == (False, 0)


def test_scrub_repairs_lanes():
    model = m.Lfib()
    build_table(model)
    inject(model, m.INJECT_LANES, 1 << 2)
    assert model.write(0x1000 + 4 * 5, m.descriptor_data(1, 100, 0))
    inject(model, m.INJECT_SHADOW, 1 << 9)
    assert model.write(0x4000 + 4 * 9, m.range_data(1, 1000, 4))
    inject(model, m.INJECT_SHADOW, 0b11)
    assert model.write(0x4000 + 4 * 10, m.range_data(1, 1000, 4))
    assert model.lookup(5, 1).corrected == 1

    model.scrub_pass()
    assert model.lookup(5, 1).corrected == 0
    assert model.corrected_count == 1
    assert model.uncorrectable_count == 1
    assert model.last_uncorrectable == 1 << 31 | m.RANGE << 12 | 10
    assert model.scrub_passes == 1


def test_formats():
    assert len(m.format_request(3, 1023, 0xFFFF, (1 << 320) - 1)) == 88
    assert len(m.format_result(m.Result(7, 1, 1, 255, 0xFFFFF, 0xFFFFF, 0xFFFF))) == 19
    assert m.format_write(0x2004, 0x1FFFFFF) == "200401ffffff"


def test_committed_vectors_reproduce():
    here = os.path.dirname(os.path.abspath(__file__))
    committed = os.path.join(here, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as output:
        subprocess.run([sys.executable, os.path.join(here, "gen_vectors.py"), output], check=True, stdout=subprocess.DEVNULL)
        for name in ("model_sizes.hex", "model_writes.hex", "model_requests.hex", "model_results.hex"):
            with open(os.path.join(output, name), "rb") as fresh, open(os.path.join(committed, name), "rb") as kept:
                assert fresh.read() == kept.read(), f"{name} differs from its generator"


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model checks passed")
