"""Reference model of the digest matching table: formats and table rules."""

from dataclasses import dataclass, field

MASK44 = (1 << 44) - 1
MASK64 = (1 << 64) - 1

BANKS = 8
ROWS = 256
WAYS = 2
STASH_SLOTS = 4
EPOCHS = 128

KIND_DELAY = 1
KIND_AGED = 2
KIND_CHAIN = 3


# record CRC

def crc32_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc


def record_crc(digest, timestamp, word2_low):
    data = (digest.to_bytes(8, "little") + timestamp.to_bytes(8, "little")
            + (word2_low & 0xFFFFFFFF).to_bytes(4, "little"))
    return crc32_bytes(data) ^ 0xFFFFFFFF


def word2(tap, segment, length, crc=None, digest=0, timestamp=0):
    low = (tap & 0x3F) | (segment & 0x3F) << 8 | (length & 0xFFFF) << 16
    if crc is None:
        crc = record_crc(digest, timestamp, low)
    return low | crc << 32


def record_words(digest, timestamp, tap, segment, length):
    return [digest, timestamp, word2(tap, segment, length, digest=digest, timestamp=timestamp)]


def crc_ok(words):
    return record_crc(words[0], words[1], words[2]) == words[2] >> 32


def rec_data(digest, timestamp, w2):
    """The 192-bit transfer from a partition to the top."""
    return w2 << 128 | (timestamp & MASK64) << 64 | (digest & MASK64)


# scrambler, x^58 + x^39 + 1, bit 0 first

def scramble(payloads, state=0):
    out = []
    for word in payloads:
        result = 0
        for i in range(64):
            bit = (word >> i & 1) ^ (state >> 38 & 1) ^ (state >> 57 & 1)
            state = (state << 1 | bit) & ((1 << 58) - 1)
            result |= bit << i
        out.append(result)
    return out, state


def descramble(payloads, state=0):
    out = []
    for word in payloads:
        result = 0
        for i in range(64):
            bit = word >> i & 1
            result |= (bit ^ (state >> 38 & 1) ^ (state >> 57 & 1)) << i
            state = (state << 1 | bit) & ((1 << 58) - 1)
        out.append(result)
    return out, state


# elastic buffer pointer code

def gray(value):
    return value ^ (value >> 1)


def pointer_width(depth):
    if not 6 <= depth <= 12:
        raise ValueError("elastic buffer depth must be 6 to 12")
    return (2 * depth - 1).bit_length()


def pointer_code(depth, pointer):
    k = pointer_width(depth)
    return gray((1 << (k - 1)) - depth + pointer % (2 * depth))


def pointer_decode(depth, code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    k = pointer_width(depth)
    return value - ((1 << (k - 1)) - depth)


# hashes

def fold(value):
    result = 0
    for k in range(7):
        result ^= value >> (10 * k) & 0x3FF
    return result


def rotate_left(value, amount):
    return (value << amount | value >> (64 - amount)) & MASK64


def h1(digest):
    return fold(digest & MASK64)


def h2(digest):
    return fold(rotate_left(digest & MASK64, 27))


def bucket1(digest):
    value = h1(digest)
    return value >> 8, value & 0xFF


def bucket2(digest):
    value = h2(digest)
    return 4 + (value >> 8), value & 0xFF


def bucket(digest, half):
    return bucket1(digest) if half == 0 else bucket2(digest)


# entries and results

@dataclass
class Entry:
    digest: int
    timestamp: int
    tap: int
    segment: int
    epoch: int

    def pack(self):
        return (1 << 127 | (self.epoch & 0x7F) << 120 | (self.segment & 0x3F) << 114
                | (self.tap & 0x3F) << 108 | (self.timestamp & MASK44) << 64
                | self.digest & MASK64)

    @staticmethod
    def unpack(value):
        if not value >> 127 & 1:
            return None
        return Entry(value & MASK64, value >> 64 & MASK44, value >> 108 & 0x3F,
                     value >> 114 & 0x3F, value >> 120 & 0x7F)


def pack_row(way0, way1):
    return sum((entry.pack() if entry else 0) << (128 * way)
               for way, entry in enumerate((way0, way1)))


@dataclass(frozen=True)
class Result:
    kind: int
    digest: int
    value: int
    tap: int
    segment: int
    new_tap: int = 0

    def pack(self):
        return (self.kind << 126 | (self.new_tap & 0x3F) << 120 | (self.segment & 0x3F) << 114
                | (self.tap & 0x3F) << 108 | (self.value & MASK44) << 64 | self.digest & MASK64)

    @staticmethod
    def unpack(value):
        return Result(value >> 126 & 3, value & MASK64, value >> 64 & MASK44, value >> 108 & 0x3F,
                      value >> 114 & 0x3F, value >> 120 & 0x3F)


# table

@dataclass
class Slot:
    entry: Entry | None
    half: int
    count: int = 0
    moving: bool = False


COUNTERS = ("LOOKUPS", "MATCHES", "INSERTS", "REPEATS", "OVERFLOWS", "AGED", "CHAIN_LOSSES",
            "RELOCATIONS")


@dataclass
class Table:
    window: int = 16
    chain_limit: int = 16
    epoch: int = 0
    rows: list = field(default_factory=lambda: [[[None, None] for _ in range(ROWS)]
                                                 for _ in range(BANKS)])
    stash: list = field(default_factory=lambda: [None] * STASH_SLOTS)
    order: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))

    # register values as the hardware applies them
    def effective_window(self):
        return min(self.window & 0x7F, 120)

    def effective_chain_limit(self):
        return max(self.chain_limit & 0x1F, 1)

    def expired(self, entry):
        return (self.epoch - entry.epoch) % EPOCHS > self.effective_window()

    def tick(self):
        self.epoch = (self.epoch + 1) % EPOCHS

    def entries_held(self):
        in_rows = sum(entry is not None for bank in self.rows for row in bank for entry in row)
        return in_rows + self.stash_held()

    def stash_held(self):
        return sum(slot is not None and slot.entry is not None for slot in self.stash)

    def find(self, digest):
        for half in (0, 1):
            bank, row = bucket(digest, half)
            for way in range(WAYS):
                entry = self.rows[bank][row][way]
                if entry is not None and entry.digest == digest:
                    return ("row", bank, row, way), entry
        for index, slot in enumerate(self.stash):
            if slot is not None and slot.entry is not None and slot.entry.digest == digest:
                return ("stash", index), slot.entry
        return None, None

    def _free_slot(self, index):
        self.stash[index] = None
        self.order.remove(index)

    def lookup(self, digest, timestamp, tap, segment=0):
        """Decide one lookup; timestamp is the adjusted timestamp."""
        self.counters["LOOKUPS"] += 1
        place, held = self.find(digest)
        if held is not None and held.tap != tap:
            if place[0] == "row":
                self.rows[place[1]][place[2]][place[3]] = None
            elif self.stash[place[1]].moving:
                self.stash[place[1]].entry = None
            else:
                self._free_slot(place[1])
            self.counters["MATCHES"] += 1
            return [Result(KIND_DELAY, digest, (timestamp - held.timestamp) & MASK44, held.tap,
                           held.segment, tap)]
        if held is not None:
            self.counters["REPEATS"] += 1
            return []

        entry = Entry(digest, timestamp & MASK44, tap, segment, self.epoch)
        for half in (0, 1):
            bank, row = bucket(digest, half)
            for way in range(WAYS):
                if self.rows[bank][row][way] is None:
                    self.rows[bank][row][way] = entry
                    self.counters["INSERTS"] += 1
                    return []
        free = [index for index, slot in enumerate(self.stash) if slot is None]
        if not free:
            self.counters["OVERFLOWS"] += 1
            return []
        bank, row = bucket1(digest)
        way = digest & 1
        self.stash[free[0]] = Slot(self.rows[bank][row][way], 0)
        self.order.append(free[0])
        self.rows[bank][row][way] = entry
        self.counters["INSERTS"] += 1
        return []

    def issue_step(self):
        """Mark the oldest stash entry that is not moving; None if there is none."""
        for index in self.order:
            slot = self.stash[index]
            if not slot.moving and slot.entry is not None:
                slot.moving = True
                return index
        return None

    def decide_step(self, index):
        self.counters["RELOCATIONS"] += 1
        slot = self.stash[index]
        if slot is None or not slot.moving:
            raise RuntimeError("relocation step decides for a slot that is not moving")
        if slot.entry is None:
            self._free_slot(index)
            return []
        moving = slot.entry
        target = 1 - slot.half
        bank, row = bucket(moving.digest, target)
        ways = self.rows[bank][row]
        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = moving
                self._free_slot(index)
                return []
        way = moving.digest >> 1 & 1
        resident = ways[way]
        ways[way] = moving
        slot.entry = resident
        slot.half = target
        slot.count += 1
        slot.moving = False
        if slot.count >= self.effective_chain_limit():
            self._free_slot(index)
            self.counters["CHAIN_LOSSES"] += 1
            return [Result(KIND_CHAIN, resident.digest, resident.timestamp, resident.tap,
                           resident.segment)]
        return []

    def relocation_step(self):
        index = self.issue_step()
        if index is None:
            return None
        return self.decide_step(index)

    def settle(self):
        """Relocation steps until no stash entry can move."""
        results = []
        while (step := self.relocation_step()) is not None:
            results += step
        return results

    def aging_step(self, bucket_index):
        """One bucket: banks in order, 256 rows each."""
        bank, row = divmod(bucket_index, ROWS)
        results = []
        for way in range(WAYS):
            entry = self.rows[bank][row][way]
            if entry is not None and self.expired(entry):
                self.rows[bank][row][way] = None
                self.counters["AGED"] += 1
                results.append(Result(KIND_AGED, entry.digest, entry.timestamp, entry.tap,
                                      entry.segment))
        return results

    def sweep(self):
        results = []
        for bucket_index in range(BANKS * ROWS):
            results += self.aging_step(bucket_index)
        return results


def run_lookups(records, settle=True):
    """Lookups in issue order, with the stash settled after each; returns results and table."""
    table = Table()
    results = []
    for digest, timestamp, tap, segment in records:
        results += table.lookup(digest, timestamp, tap, segment)
        if settle:
            results += table.settle()
    return results, table
