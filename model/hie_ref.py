"""Reference model of the hie command semantics and its CRC-64 hash."""

import random

POLY = 0x42F0E1EBA9EA3693
MASK64 = (1 << 64) - 1

BANKS = 8
BUCKETS = 256
SLOTS = 8
POOL_BUCKETS = 255
BANK_BUCKETS = BANKS * BUCKETS

HASH_FIELDS_RESET = 0x00200B00

OP_GET, OP_PUT, OP_DELETE, OP_RELOCATE = range(4)

HIT = 0
MISS = 1
INSERTED = 2
UPDATED = 3
DELETED = 4
RELOCATED = 5
FULL = 6
SPILLED = 7
BAD_LENGTH = 8
STALE = 9
CHAIN_ERROR = 10

STATUS_NAMES = ["hit", "miss", "inserted", "updated", "deleted", "relocated",
                "full", "spilled", "bad length", "stale", "chain error"]

# hops from pool bucket to pool bucket that one walk may make
POOL_HOPS = 255


def crc64_bits(data, init):
    crc = init & MASK64
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 63) ^ (byte >> bit)) & 1
            crc = (crc << 1) & MASK64
            if feedback:
                crc ^= POLY
    return crc


def _make_table():
    table = []
    for value in range(256):
        crc = value << 56
        for _ in range(8):
            if crc >> 63:
                crc = ((crc << 1) & MASK64) ^ POLY
            else:
                crc = (crc << 1) & MASK64
        table.append(crc)
    return table


CRC_TABLE = _make_table()


def crc64(data, init=0):
    crc = init & MASK64
    for byte in data:
        crc = ((crc << 8) & MASK64) ^ CRC_TABLE[(crc >> 56) ^ byte]
    return crc


def key_beats(length):
    return (length + 15) // 16


def key_hash(key, seed=0):
    """Hash of a key as the engine computes it: seed and length in the
    initial value, every beat in full with the bytes beyond the key as 0."""
    length = len(key)
    padded = bytes(key) + bytes(16 * key_beats(length) - length)
    return crc64(padded, seed ^ ((length - 1) << 56))


def take_field(value, offset, width):
    offset %= 64
    rotated = ((value >> offset) | (value << (64 - offset))) & MASK64
    return rotated & ((1 << width) - 1)


class Fields:
    def __init__(self, register=HASH_FIELDS_RESET):
        self.register = register
        self.bank_offset = register & 0x3F
        self.bucket_offset = (register >> 8) & 0x3F
        self.sig_offset = (register >> 16) & 0x3F

    def split(self, hash_value):
        bank = take_field(hash_value, self.bank_offset, 3)
        bucket = take_field(hash_value, self.bucket_offset, 8)
        sig = take_field(hash_value, self.sig_offset, 14)
        return bank, bucket, sig

    def constraints(self, bank=None, bucket=None, sig=None):
        """Hash bit positions and wanted values for the fields given."""
        wanted = {}
        for offset, width, value in ((self.bank_offset, 3, bank),
                                     (self.bucket_offset, 8, bucket),
                                     (self.sig_offset, 14, sig)):
            if value is None:
                continue
            for bit in range(width):
                position = (offset + bit) % 64
                level = (value >> bit) & 1
                if wanted.get(position, level) != level:
                    return None
                wanted[position] = level
        return wanted


def make_pointer(size_class, length, address):
    words = (length - 1) // 4
    return (1 << 38) | ((size_class & 7) << 35) | (words << 30) | (address & 0x3FFFFFFF)


def pointer_words(pointer):
    return (pointer >> 30) & 0x1F


def pointer_address(pointer):
    return pointer & 0x3FFFFFFF


def length_class(pointer):
    return (pointer >> 30) & 0xFF


def solve_key(length, seed, fields, rng, bank=None, bucket=None, sig=None):
    """Random key of the given length whose hash has the field values given.

    The CRC is affine in the key, so the first eight key bytes are solved
    over GF(2) against the wanted hash bits. Returns None when the fields
    cannot be met at this length."""
    wanted = fields.constraints(bank, bucket, sig)
    if wanted is None:
        return None
    key = bytearray(rng.getrandbits(8) for _ in range(length))
    base = key_hash(key, seed)
    free_bits = min(64, 8 * length)
    total_bits = 128 * key_beats(length)

    # hash change of each free bit, first key bit is message bit 0
    deltas = [0] * free_bits
    state = POLY
    for _ in range(total_bits - free_bits):
        state = ((state << 1) & MASK64) ^ (POLY if state >> 63 else 0)
    for position in range(free_bits - 1, -1, -1):
        deltas[position] = state
        state = ((state << 1) & MASK64) ^ (POLY if state >> 63 else 0)

    rows = []
    for hash_bit, level in wanted.items():
        row = 0
        for position in range(free_bits):
            if (deltas[position] >> hash_bit) & 1:
                row |= 1 << position
        rows.append((row, level ^ ((base >> hash_bit) & 1)))

    # elimination
    pivots = []
    for row, rhs in rows:
        for pivot_column, pivot_row, pivot_rhs in pivots:
            if (row >> pivot_column) & 1:
                row ^= pivot_row
                rhs ^= pivot_rhs
        if row == 0:
            if rhs:
                return None
            continue
        column = row.bit_length() - 1
        pivots.append((column, row, rhs))

    pivot_columns = {column for column, _, _ in pivots}
    solution = 0
    for position in range(free_bits):
        if position not in pivot_columns and rng.getrandbits(1):
            solution |= 1 << position
    for column, row, rhs in reversed(pivots):
        others = row & ~(1 << column)
        parity = bin(others & solution).count("1") & 1
        if parity ^ rhs:
            solution |= 1 << column
        else:
            solution &= ~(1 << column)

    for position in range(free_bits):
        if (solution >> position) & 1:
            key[position // 8] ^= 0x80 >> (position % 8)
    key = bytes(key)
    result = fields.split(key_hash(key, seed))
    for got, want in zip(result, (bank, bucket, sig)):
        if want is not None and got != want:
            raise AssertionError("solver produced a key off its target")
    return key


class Bucket:
    def __init__(self):
        self.slots = [None] * SLOTS

    def empty(self):
        return all(slot is None for slot in self.slots)

    def occupancy(self):
        bits = 0
        for index, slot in enumerate(self.slots):
            if slot is not None:
                bits |= 1 << index
        return bits


class Response:
    def __init__(self, status, pointer=0, probes=()):
        self.status = status
        self.pointer = pointer
        self.probes = list(probes)

    def __repr__(self):
        return "Response(%s, %#x, probes=%d)" % (STATUS_NAMES[self.status], self.pointer,
                                                len(self.probes))


class Index:
    """The index as seen at the ports, one command at a time in the order
    of first beats. Pool bucket numbers are not visible and are not kept.
    A chain can be given a loop, as a corrupted link would make it: loops
    maps a bank bucket to the chain position that its last bucket links to.
    Walks and spills of such a chain are modelled, an unlink in it is not."""

    def __init__(self, seed=0, fields=HASH_FIELDS_RESET):
        self.seed = seed
        self.fields = Fields(fields)
        self.chains = [[Bucket()] for _ in range(BANK_BUCKETS)]
        self.pool_used = 0
        self.reserved = 0
        self.flash = {}
        self.spill_range = None
        self.fill_active = False
        self.loops = {}

    # keys and their place
    def place(self, key):
        bank, bucket, sig = self.fields.split(key_hash(key, self.seed))
        return bank * BUCKETS + bucket, sig

    def slots_used(self):
        return sum(len([s for s in b.slots if s is not None])
                   for chain in self.chains for b in chain)

    def pool_free(self):
        return POOL_BUCKETS - self.pool_used - self.reserved

    def in_spilled_range(self, bank_bucket):
        if self.spill_range is None:
            return False
        mask, value = self.spill_range
        return (bank_bucket & mask) == (value & mask)

    def corrupt_link(self, bank_bucket, position):
        """The last pool bucket of the chain links to the pool bucket at
        position instead of ending the chain."""
        if not 1 <= position < len(self.chains[bank_bucket]):
            raise ValueError("position %r" % position)
        self.loops[bank_bucket] = position

    def walk(self, bank_bucket):
        """Chain positions in the order that a walk visits them. A walk that
        would make more than POOL_HOPS hops from pool bucket to pool bucket
        ends there with None, which only a loop can need."""
        chain = self.chains[bank_bucket]
        loop = self.loops.get(bank_bucket)
        position = 0
        hops = 0
        while True:
            yield position
            if position + 1 < len(chain):
                following = position + 1
            elif loop is not None:
                following = loop
            else:
                return
            if position > 0:
                if hops == POOL_HOPS:
                    yield None
                    return
                hops += 1
            position = following

    def lookup(self, key, bank_bucket, sig, failing=()):
        """Probes in chain order up to the one whose record holds the key.
        The position is None when the walk ended at its hop limit."""
        words = (len(key) - 1) // 4
        probes = []
        for position in self.walk(bank_bucket):
            if position is None:
                return None, probes
            bucket = self.chains[bank_bucket][position]
            for slot, entry in enumerate(bucket.slots):
                if entry is None:
                    continue
                slot_sig, pointer = entry
                if slot_sig != sig or pointer_words(pointer) != words:
                    continue
                address = pointer_address(pointer)
                probes.append((address, length_class(pointer)))
                if address in failing:
                    continue
                if self.flash.get(address) == bytes(key):
                    return (position, slot), probes
        return False, probes

    def command(self, opcode, key, size_class=0, address=0, expected=0, failing=()):
        key = bytes(key)
        if not 4 <= len(key) <= 128:
            return Response(BAD_LENGTH)
        bank_bucket, sig = self.place(key)
        if self.in_spilled_range(bank_bucket):
            return Response(SPILLED)
        found, probes = self.lookup(key, bank_bucket, sig, failing)
        chain = self.chains[bank_bucket]
        if found is None:
            return Response(CHAIN_ERROR, 0, probes)
        if found is False:
            found = None

        if opcode == OP_GET:
            if found is None:
                return Response(MISS, 0, probes)
            position, slot = found
            return Response(HIT, chain[position].slots[slot][1], probes)

        if opcode == OP_PUT:
            new_pointer = make_pointer(size_class, len(key), address)
            self.flash[address & 0x3FFFFFFF] = key
            if found is not None:
                position, slot = found
                old = chain[position].slots[slot][1]
                chain[position].slots[slot] = (sig, new_pointer)
                return Response(UPDATED, old, probes)
            for bucket in chain:
                for slot in range(SLOTS):
                    if bucket.slots[slot] is None:
                        bucket.slots[slot] = (sig, new_pointer)
                        return Response(INSERTED, new_pointer, probes)
            if self.pool_free() <= 0:
                return Response(FULL, 0, probes)
            bucket = Bucket()
            bucket.slots[0] = (sig, new_pointer)
            chain.append(bucket)
            self.pool_used += 1
            return Response(INSERTED, new_pointer, probes)

        if opcode == OP_DELETE:
            if found is None:
                return Response(MISS, 0, probes)
            position, slot = found
            old = chain[position].slots[slot][1]
            chain[position].slots[slot] = None
            if position > 0 and chain[position].empty():
                if bank_bucket in self.loops:
                    raise NotImplementedError("unlink in a chain with a loop")
                del chain[position]
                self.pool_used -= 1
            return Response(DELETED, old, probes)

        if opcode == OP_RELOCATE:
            if found is None:
                return Response(MISS, 0, probes)
            position, slot = found
            old = chain[position].slots[slot][1]
            if pointer_address(old) != (expected & 0x3FFFFFFF):
                return Response(STALE, old, probes)
            self.flash[address & 0x3FFFFFFF] = key
            chain[position].slots[slot] = (sig, make_pointer(size_class, len(key), address))
            return Response(RELOCATED, old, probes)

        raise ValueError("opcode %r" % opcode)

    # spill and fill
    def range_members(self, mask, value):
        return [bb for bb in range(BANK_BUCKETS) if (bb & mask) == (value & mask)]

    def image_order(self, bank_bucket):
        """Buckets of an image in order. The spill empties each bucket as it
        reads it, so a loop ends at the first bucket met a second time, which
        is sent empty."""
        chain = self.chains[bank_bucket]
        loop = self.loops.get(bank_bucket)
        order = list(chain)
        if loop is not None:
            order.append(Bucket())
        return order

    def image(self, bank_bucket):
        """Beats of one image as (data, first, last)."""
        order = self.image_order(bank_bucket)
        beats = []
        for position, bucket in enumerate(order):
            more = 1 if position + 1 < len(order) else 0
            sigs = 0
            pointers = [0] * SLOTS
            for slot, entry in enumerate(bucket.slots):
                if entry is not None:
                    sigs |= entry[0] << (14 * slot)
                    pointers[slot] = entry[1]
            beat0 = (more << 120) | (bucket.occupancy() << 112) | sigs
            beat1 = (bank_bucket << 117) | (pointers[2] << 78) | (pointers[1] << 39) | pointers[0]
            beat2 = (pointers[5] << 78) | (pointers[4] << 39) | pointers[3]
            beat3 = (pointers[7] << 39) | pointers[6]
            beats.extend([beat0, beat1, beat2, beat3])
        last = len(beats) - 1
        return [(data, index == 0, index == last) for index, data in enumerate(beats)]

    def spill(self, mask, value):
        """Marks the range, images it and empties it. Returns the beats, the
        pool bucket count and the image count, or None if refused."""
        if self.spill_range is not None:
            return None
        self.spill_range = (mask & 0x7FF, value & 0x7FF)
        beats = []
        pool = 0
        members = self.range_members(mask, value)
        for bank_bucket in members:
            beats.extend(self.image(bank_bucket))
            pool += len(self.image_order(bank_bucket)) - 1
            self.pool_used -= len(self.chains[bank_bucket]) - 1
            self.chains[bank_bucket] = [Bucket()]
            self.loops.pop(bank_bucket, None)
        return beats, pool, len(members)

    def fill_start(self, count):
        """Reserves count pool buckets. False when the fill is refused."""
        if self.spill_range is None or self.fill_active:
            return False
        if self.pool_free() < count:
            return False
        self.reserved = count
        self.fill_active = True
        return True

    def fill(self, beats):
        """Takes image beats (data words) of a whole fill. Returns 'done' or
        'error'. On an error every bank bucket of the range is emptied again
        and the pool buckets that the fill linked are returned, so the range
        stays spilled as the spill left it."""
        mask, value = self.spill_range
        members = self.range_members(mask, value)
        expected = 0
        index = 0
        result = "done"
        while expected < len(members):
            chain = []
            while True:
                if index + 4 > len(beats):
                    result = "error"
                    break
                beat0, beat1, beat2, beat3 = beats[index:index + 4]
                index += 4
                bucket = Bucket()
                occupancy = (beat0 >> 112) & 0xFF
                pointers = [beat1 & ((1 << 39) - 1), (beat1 >> 39) & ((1 << 39) - 1),
                            (beat1 >> 78) & ((1 << 39) - 1), beat2 & ((1 << 39) - 1),
                            (beat2 >> 39) & ((1 << 39) - 1), (beat2 >> 78) & ((1 << 39) - 1),
                            beat3 & ((1 << 39) - 1), (beat3 >> 39) & ((1 << 39) - 1)]
                for slot in range(SLOTS):
                    if (occupancy >> slot) & 1:
                        bucket.slots[slot] = ((beat0 >> (14 * slot)) & 0x3FFF, pointers[slot])
                if not chain:
                    bank_bucket = (beat1 >> 117) & 0x7FF
                chain.append(bucket)
                if not (beat0 >> 120) & 0xFF:
                    break
            if result == "error":
                break
            if bank_bucket != members[expected] or len(chain) - 1 > self.reserved:
                result = "error"
                break
            self.chains[bank_bucket] = chain
            self.reserved -= len(chain) - 1
            self.pool_used += len(chain) - 1
            expected += 1
        self.reserved = 0
        self.fill_active = False
        if result == "done":
            self.spill_range = None
        else:
            for bank_bucket in members:
                self.pool_used -= len(self.chains[bank_bucket]) - 1
                self.chains[bank_bucket] = [Bucket()]
        return result


def random_key(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


def make_rng(seed):
    return random.Random(seed)
