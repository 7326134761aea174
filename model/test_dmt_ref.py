import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmt_ref as ref

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def digest_for(bank1, row1, tap_bits=0, seed=1):
    """A digest whose bucket 1 is the given bank and row."""
    generator = random.Random(seed)
    while True:
        digest = generator.getrandbits(64)
        if ref.bucket1(digest) == (bank1, row1) and digest & 3 == tap_bits:
            return digest


def test_gray_cyclic_one_bit_steps():
    for depth in range(6, 13):
        codes = [ref.pointer_code(depth, p) for p in range(2 * depth)]
        assert len(set(codes)) == 2 * depth
        for p in range(2 * depth):
            step = codes[p] ^ codes[(p + 1) % (2 * depth)]
            assert step and step & (step - 1) == 0, (depth, p)
            assert ref.pointer_decode(depth, codes[p]) == p
        assert max(codes) < 1 << ref.pointer_width(depth)


def test_crc_matches_zlib():
    generator = random.Random(7)
    for _ in range(50):
        digest, timestamp = generator.getrandbits(64), generator.getrandbits(64)
        low = generator.getrandbits(32)
        data = digest.to_bytes(8, "little") + timestamp.to_bytes(8, "little") + low.to_bytes(4, "little")
        assert ref.record_crc(digest, timestamp, low) == zlib.crc32(data)
    words = ref.record_words(0x0123456789ABCDEF, 1000, 5, 2, 64)
    assert ref.crc_ok(words)
    assert not ref.crc_ok([words[0] ^ 1, words[1], words[2]])


def test_scrambler_round_trip():
    generator = random.Random(3)
    words = [generator.getrandbits(64) for _ in range(40)]
    scrambled, _ = ref.scramble(words, state=generator.getrandbits(58))
    assert scrambled != words
    restored, _ = ref.descramble(scrambled)
    # the first block depends on history the descrambler has not seen
    assert restored[1:] == words[1:]


def test_hash_definition():
    digest = 0xFEDCBA9876543210
    chunks = [(digest >> (10 * k)) & 0x3FF for k in range(6)] + [digest >> 60]
    expected = 0
    for chunk in chunks:
        expected ^= chunk
    assert ref.h1(digest) == expected
    rotated = ((digest & ((1 << 37) - 1)) << 27) | (digest >> 37)
    assert ref.h2(digest) == ref.h1(rotated)
    for value in range(200):
        assert ref.bucket1(value * 0x9E3779B97F4A7C15)[0] < 4
        assert ref.bucket2(value * 0x9E3779B97F4A7C15)[0] >= 4


def test_hash_vectors_file():
    path = os.path.join(CASES, "hash_vectors.txt")
    if not os.path.exists(path):
        raise AssertionError("tests/cases/hash_vectors.txt is missing, run model/gen_cases.py")
    count = 0
    with open(path) as vectors:
        for line in vectors:
            if line.startswith("#") or not line.strip():
                continue
            digest, bank1, row1, bank2, row2 = (int(field, 16) for field in line.split())
            assert ref.bucket1(digest) == (bank1, row1), line
            assert ref.bucket2(digest) == (bank2, row2), line
            count += 1
    assert count >= 24


def test_entry_and_result_packing():
    entry = ref.Entry(0x1122334455667788, 0xABCDE12345, 9, 3, 100)
    value = entry.pack()
    assert value >> 127 == 1
    assert ref.Entry.unpack(value) == entry
    assert ref.Entry.unpack(0) is None
    result = ref.Result(ref.KIND_DELAY, 0x55, 1234, 1, 2, 3)
    assert ref.Result.unpack(result.pack()) == result
    assert result.pack() >> 126 == 1


def test_match_and_repeat():
    table = ref.Table()
    assert table.lookup(0x1234, 1000, tap=1) == []
    assert table.lookup(0x1234, 1500, tap=1) == []
    results = table.lookup(0x1234, 1700, tap=2, segment=4)
    assert results == [ref.Result(ref.KIND_DELAY, 0x1234, 700, 1, 0, 2)]
    assert table.entries_held() == 0
    assert table.counters["REPEATS"] == 1 and table.counters["MATCHES"] == 1


def test_delay_wraps_at_44_bits():
    table = ref.Table()
    table.lookup(0x77, (1 << 44) - 10, tap=0)
    assert table.lookup(0x77, 5, tap=1)[0].value == 15


def test_eviction_and_relocation():
    table = ref.Table()
    digest = digest_for(2, 17, tap_bits=1)
    first, second = digest_for(2, 17, seed=2), digest_for(2, 17, seed=3)
    for other in (first, second):
        assert table.lookup(other, 1, tap=0) == []
    assert [entry.digest for entry in table.rows[2][17]] == [first, second]
    bank2, row2 = ref.bucket2(digest)
    table.rows[bank2][row2] = [ref.Entry(21, 0, 0, 0, 0), ref.Entry(22, 0, 0, 0, 0)]
    assert table.lookup(digest, 1, tap=0) == []
    # d[0] = 1 evicts way 1 to the stash
    assert table.rows[2][17][1].digest == digest
    assert table.stash[0].entry.digest == second and table.stash[0].half == 0
    held = table.entries_held()
    assert table.settle() == []
    assert table.stash_held() == 0 and table.entries_held() == held
    place, _ = table.find(second)
    assert place[:3] == ("row",) + ref.bucket2(second)
    assert table.counters["RELOCATIONS"] == 1


def test_full_stash_refuses_and_keeps_entries():
    table = ref.Table()
    table.stash = [ref.Slot(ref.Entry(100 + i, 0, 0, 0, 0), 0) for i in range(4)]
    table.order = [0, 1, 2, 3]
    digest = digest_for(1, 5)
    bank2, row2 = ref.bucket2(digest)
    table.rows[1][5] = [ref.Entry(1, 0, 0, 0, 0), ref.Entry(2, 0, 0, 0, 0)]
    table.rows[bank2][row2] = [ref.Entry(3, 0, 0, 0, 0), ref.Entry(4, 0, 0, 0, 0)]
    before = table.entries_held()
    assert table.lookup(digest, 0, tap=1) == []
    assert table.counters["OVERFLOWS"] == 1
    assert table.entries_held() == before


def test_step_on_freed_entry_writes_nothing():
    table = ref.Table()
    moving = ref.Entry(digest_for(0, 3), 50, 1, 0, 0)
    table.stash[0] = ref.Slot(moving, 0)
    table.order = [0]
    index = table.issue_step()
    assert table.issue_step() is None
    results = table.lookup(moving.digest, 80, tap=2)
    assert results[0].value == 30
    assert table.stash[0].moving and table.stash[0].entry is None
    # the moving slot is not free until its step has decided, so an insert
    # into two full buckets is refused with three stash entries held
    for slot in (1, 2, 3):
        table.stash[slot] = ref.Slot(ref.Entry(200 + slot, 0, 0, 0, 0), 1)
        table.order.append(slot)
    digest = digest_for(1, 6)
    bank2, row2 = ref.bucket2(digest)
    table.rows[1][6] = [ref.Entry(1, 0, 0, 0, 0), ref.Entry(2, 0, 0, 0, 0)]
    table.rows[bank2][row2] = [ref.Entry(3, 0, 0, 0, 0), ref.Entry(4, 0, 0, 0, 0)]
    assert table.lookup(digest, 0, tap=1) == []
    assert table.counters["OVERFLOWS"] == 1 and table.stash_held() == 3
    assert table.decide_step(index) == []
    for slot in (1, 2, 3):
        table.stash[slot] = None
        table.order.remove(slot)
    assert table.stash[0] is None and table.stash_held() == 0


def test_chain_limit_loss():
    table = ref.Table(chain_limit=1)
    moving = ref.Entry(digest_for(0, 9, tap_bits=0), 5, 1, 0, 0)
    bank2, row2 = ref.bucket2(moving.digest)
    table.rows[bank2][row2] = [ref.Entry(11, 6, 2, 1, 0), ref.Entry(12, 7, 3, 1, 0)]
    table.stash[0] = ref.Slot(moving, 0)
    table.order = [0]
    results = table.relocation_step()
    assert results == [ref.Result(ref.KIND_CHAIN, 11, 6, 2, 1)]
    assert table.rows[bank2][row2][0] == moving
    assert table.stash[0] is None


def test_aging_window():
    table = ref.Table(window=2)
    digest = digest_for(3, 200)
    table.lookup(digest, 9, tap=4)
    for _ in range(2):
        table.tick()
        assert table.aging_step(3 * 256 + 200) == []
    table.tick()
    results = table.aging_step(3 * 256 + 200)
    assert results == [ref.Result(ref.KIND_AGED, digest, 9, 4, 0)]
    assert table.counters["AGED"] == 1


def main():
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, repr(error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
