import unittest

import hie_ref as ref


class CrcTest(unittest.TestCase):
    def test_ecma_check_value(self):
        # CRC-64/ECMA-182 of "123456789", initial value 0, no reflection
        self.assertEqual(ref.crc64_bits(b"123456789", 0), 0x6C40DF5F0B497347)
        self.assertEqual(ref.crc64(b"123456789", 0), 0x6C40DF5F0B497347)

    def test_table_matches_bitwise(self):
        rng = ref.make_rng(3)
        for _ in range(50):
            data = ref.random_key(rng, rng.randint(1, 40))
            init = rng.getrandbits(64)
            self.assertEqual(ref.crc64(data, init), ref.crc64_bits(data, init))

    def test_padding_and_length(self):
        # a 5-byte key hashes one full beat with the length in the top byte
        key = b"\x01\x02\x03\x04\x05"
        expected = ref.crc64(key + bytes(11), 4 << 56)
        self.assertEqual(ref.key_hash(key, 0), expected)
        self.assertNotEqual(ref.key_hash(key + b"\x00", 0), expected)

    def test_wrapping_field(self):
        value = (1 << 63) | 0b11
        self.assertEqual(ref.take_field(value, 63, 3), 0b111)
        self.assertEqual(ref.take_field(value, 62, 3), 0b110)
        fields = ref.Fields(ref.HASH_FIELDS_RESET)
        self.assertEqual(fields.split(0x0000_3FFF_0000_07F8 | (5 << 0)),
                         (5, 0, 0x3FFF))


class SolverTest(unittest.TestCase):
    def test_targets(self):
        rng = ref.make_rng(7)
        for register in (ref.HASH_FIELDS_RESET, 0x0010283E, 0x00381814):
            fields = ref.Fields(register)
            for length in (4, 5, 9, 16, 33, 128):
                key = ref.solve_key(length, 0x1234, fields, rng, bank=3, bucket=0xA5,
                                    sig=0x1ABC)
                self.assertIsNotNone(key)
                self.assertEqual(fields.split(ref.key_hash(key, 0x1234)), (3, 0xA5, 0x1ABC))


class IndexTest(unittest.TestCase):
    def setUp(self):
        self.rng = ref.make_rng(11)
        self.index = ref.Index(seed=0x55, fields=ref.HASH_FIELDS_RESET)

    def key_in(self, bank_bucket, sig=None, length=8):
        return ref.solve_key(length, self.index.seed, self.index.fields, self.rng,
                             bank=bank_bucket >> 8, bucket=bank_bucket & 0xFF, sig=sig)

    def test_put_get_delete(self):
        key = ref.random_key(self.rng, 20)
        index = self.index
        self.assertEqual(index.command(ref.OP_GET, key).status, ref.MISS)
        response = index.command(ref.OP_PUT, key, 2, 0x100)
        self.assertEqual(response.status, ref.INSERTED)
        self.assertEqual(response.pointer, (1 << 38) | (2 << 35) | (4 << 30) | 0x100)
        hit = index.command(ref.OP_GET, key)
        self.assertEqual((hit.status, hit.pointer), (ref.HIT, response.pointer))
        self.assertEqual(hit.probes, [(0x100, (2 << 5) | 4)])
        updated = index.command(ref.OP_PUT, key, 1, 0x200)
        self.assertEqual((updated.status, updated.pointer), (ref.UPDATED, response.pointer))
        deleted = index.command(ref.OP_DELETE, key)
        self.assertEqual(deleted.status, ref.DELETED)
        self.assertEqual(index.command(ref.OP_DELETE, key).status, ref.MISS)
        self.assertEqual(index.slots_used(), 0)

    def test_chain_and_unlink(self):
        index = self.index
        home = 0x2C7
        keys = [self.key_in(home) for _ in range(20)]
        for number, key in enumerate(keys):
            self.assertEqual(index.command(ref.OP_PUT, key, 0, 0x1000 + number).status,
                             ref.INSERTED)
        self.assertEqual(len(index.chains[home]), 3)
        self.assertEqual(index.pool_used, 2)
        # empty the first pool bucket: it is unlinked and freed
        for key in keys[8:16]:
            self.assertEqual(index.command(ref.OP_DELETE, key).status, ref.DELETED)
        self.assertEqual(len(index.chains[home]), 2)
        self.assertEqual(index.pool_used, 1)
        self.assertEqual(index.command(ref.OP_GET, keys[19]).status, ref.HIT)
        # a new key takes the first free slot along the chain
        index.command(ref.OP_DELETE, keys[3])
        newcomer = self.key_in(home)
        index.command(ref.OP_PUT, newcomer, 0, 0x2000)
        self.assertEqual(index.chains[home][0].slots[3][1] & 0x3FFFFFFF, 0x2000)

    def test_false_match(self):
        index = self.index
        first = self.key_in(0x011, sig=0x0123, length=17)
        second = self.key_in(0x011, sig=0x0123, length=18)
        index.command(ref.OP_PUT, first, 0, 0x10)
        response = index.command(ref.OP_GET, second)
        self.assertEqual(response.status, ref.MISS)
        self.assertEqual(len(response.probes), 1)
        index.command(ref.OP_PUT, second, 0, 0x11)
        response = index.command(ref.OP_GET, second)
        self.assertEqual((response.status, len(response.probes)), (ref.HIT, 2))

    def test_relocate(self):
        index = self.index
        key = ref.random_key(self.rng, 40)
        index.command(ref.OP_PUT, key, 3, 0x500)
        stale = index.command(ref.OP_RELOCATE, key, 1, 0x600, expected=0x501)
        self.assertEqual(stale.status, ref.STALE)
        moved = index.command(ref.OP_RELOCATE, key, 1, 0x600, expected=0x500)
        self.assertEqual(moved.status, ref.RELOCATED)
        self.assertEqual(index.command(ref.OP_GET, key).pointer & 0x3FFFFFFF, 0x600)

    def test_full_pool(self):
        index = self.index
        index.pool_used = ref.POOL_BUCKETS
        keys = [self.key_in(0x400) for _ in range(9)]
        for number, key in enumerate(keys[:8]):
            index.command(ref.OP_PUT, key, 0, number)
        self.assertEqual(index.command(ref.OP_PUT, keys[8], 0, 99).status, ref.FULL)

    def test_spill_fill_round_trip(self):
        index = self.index
        keys = [self.key_in(0x0F3) for _ in range(11)] + [self.key_in(0x0F1)]
        for number, key in enumerate(keys):
            index.command(ref.OP_PUT, key, 1, 0x300 + number)
        beats, pool, images = index.spill(0x7FC, 0x0F0)
        self.assertEqual((pool, images, len(beats)), (1, 4, 4 * 5))
        self.assertEqual(index.command(ref.OP_GET, keys[0]).status, ref.SPILLED)
        self.assertEqual(index.pool_used, 0)
        self.assertTrue(index.fill_start(pool))
        self.assertEqual(index.fill([data for data, _, _ in beats]), "done")
        for key in keys:
            self.assertEqual(index.command(ref.OP_GET, key).status, ref.HIT)

    def test_fill_refused(self):
        index = self.index
        keys = [self.key_in(0x100) for _ in range(9)]
        for number, key in enumerate(keys):
            index.command(ref.OP_PUT, key, 0, number)
        beats, pool, _ = index.spill(0x7FF, 0x100)
        index.pool_used = ref.POOL_BUCKETS
        self.assertFalse(index.fill_start(pool))
        self.assertEqual(index.command(ref.OP_GET, keys[0]).status, ref.SPILLED)


    def test_fill_error_returns_pool(self):
        index = self.index
        keys = [self.key_in(0x0F2) for _ in range(19)] + [self.key_in(0x0F3) for _ in range(10)]
        for number, key in enumerate(keys):
            index.command(ref.OP_PUT, key, 1, 0x700 + number)
        other = self.key_in(0x300)
        index.command(ref.OP_PUT, other, 0, 0x7FF)
        beats, pool, _ = index.spill(0x7FE, 0x0F2)
        self.assertEqual((pool, index.pool_used, index.slots_used()), (3, 0, 1))
        data = [word for word, _, _ in beats]
        # one bucket short: the first chain is written, the second fails
        for _ in range(4):
            self.assertTrue(index.fill_start(pool - 1))
            self.assertEqual(index.fill(data), "error")
            self.assertEqual((index.pool_used, index.reserved, index.slots_used()), (0, 0, 1))
            self.assertEqual(index.command(ref.OP_GET, keys[0]).status, ref.SPILLED)
        self.assertTrue(index.fill_start(pool))
        self.assertEqual(index.fill(data), "done")
        self.assertEqual(index.pool_used, 3)
        for key in keys + [other]:
            self.assertEqual(index.command(ref.OP_GET, key).status, ref.HIT)

    def test_longest_chain_is_no_loop(self):
        index = self.index
        home = 0x155
        sig = 0x2AA
        for number in range(8 * (ref.POOL_BUCKETS + 1)):
            bucket = index.chains[home][-1]
            if all(slot is not None for slot in bucket.slots):
                index.chains[home].append(ref.Bucket())
                index.pool_used += 1
                bucket = index.chains[home][-1]
            bucket.slots[bucket.slots.index(None)] = (sig ^ 1, ref.make_pointer(0, 8, number))
        self.assertEqual(index.pool_used, ref.POOL_BUCKETS)
        absent = self.key_in(home, sig=sig)
        self.assertEqual(index.command(ref.OP_GET, absent).status, ref.MISS)
        self.assertEqual(index.command(ref.OP_PUT, absent, 0, 0x900).status, ref.FULL)

    def test_looping_chain(self):
        index = self.index
        home = 0x3A1
        keys = [self.key_in(home) for _ in range(27)]
        for number, key in enumerate(keys):
            index.command(ref.OP_PUT, key, 0, 0x800 + number)
        self.assertEqual(len(index.chains[home]), 4)
        index.corrupt_link(home, 1)
        twin_sig = index.chains[home][2].slots[4][0]
        twin = self.key_in(home, sig=twin_sig, length=8)
        absent = self.key_in(home, sig=0x3FFF ^ twin_sig)
        response = index.command(ref.OP_GET, absent)
        self.assertEqual((response.status, len(response.probes)), (ref.CHAIN_ERROR, 0))
        self.assertEqual(index.command(ref.OP_PUT, absent, 0, 0x901).status, ref.CHAIN_ERROR)
        # 256 pool buckets are entered, 85 of them the twin's
        response = index.command(ref.OP_GET, twin)
        self.assertEqual((response.status, len(response.probes)), (ref.CHAIN_ERROR, 85))
        for key in keys:
            self.assertEqual(index.command(ref.OP_GET, key).status, ref.HIT)
        self.assertEqual(index.slots_used(), 27)
        # the spill ends at the loop with an empty bucket, and the fill rebuilds it
        beats, pool, images = index.spill(0x7FF, home)
        self.assertEqual((pool, images, len(beats)), (4, 1, 20))
        self.assertEqual((beats[16][0] >> 112) & 0xFF, 0)
        self.assertTrue(beats[19][2])
        self.assertTrue(index.fill_start(pool))
        self.assertEqual(index.fill([data for data, _, _ in beats]), "done")
        self.assertEqual(index.pool_used, 4)
        for key in keys:
            self.assertEqual(index.command(ref.OP_GET, key).status, ref.HIT)
        self.assertEqual(index.command(ref.OP_GET, absent).status, ref.MISS)


if __name__ == "__main__":
    unittest.main()
