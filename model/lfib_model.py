from dataclasses import dataclass

DESCRIPTOR = 0
MEMBER = 1
RANGE = 2

EXCEPTION_NONE = 0
EXCEPTION_DESCRIPTOR_INVALID = 1
EXCEPTION_MEMBER_INVALID = 2
EXCEPTION_RANGE_INVALID = 3
EXCEPTION_LABEL_OUT_OF_RANGE = 4
EXCEPTION_DESCRIPTOR_UNCORRECTABLE = 5
EXCEPTION_MEMBER_UNCORRECTABLE = 6
EXCEPTION_RANGE_UNCORRECTABLE = 7

# data bits and check bits per table
CODE_SHAPE = {
    DESCRIPTOR: (26, 6),
    MEMBER: (57, 7),
    RANGE: (27, 7),
}

TABLE_ENTRIES = {
    DESCRIPTOR: 1024,
    MEMBER: 1024,
    RANGE: 256,
}

LABEL_LIMIT = 1 << 20
LABEL_IMPLICIT_NULL = 3

# register offsets
CONTROL = 0x00
STATUS = 0x04
SCRUB_INTERVAL = 0x08
CORRECTED_COUNT = 0x0C
UNCORRECTABLE_COUNT = 0x10
LAST_UNCORRECTABLE = 0x14
INJECT_CONTROL = 0x18
INJECT_MASK_LOW = 0x1C
INJECT_MASK_HIGH = 0x20
SCRUB_PASSES = 0x24

DESCRIPTOR_BASE = 0x1000
MEMBER_BASE = 0x2000
RANGE_BASE = 0x4000

INJECT_SHADOW = 1
INJECT_LANES = 2


def code_width(table):
    data_bits, check_bits = CODE_SHAPE[table]
    return data_bits + check_bits


# crc-32 as zlib computes it

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def key_bytes(key):
    return key.to_bytes(40, "little")


def hash16(key):
    crc = crc32(key_bytes(key))
    return (crc >> 16) ^ (crc & 0xFFFF)


# hsiao sec-ded

def hsiao_columns(table):
    data_bits, check_bits = CODE_SHAPE[table]
    candidates = [v for v in range(1 << check_bits) if bin(v).count("1") % 2 == 1 and bin(v).count("1") >= 3]
    candidates.sort(key=lambda v: (bin(v).count("1"), v))
    return candidates[:data_bits]


COLUMNS = {table: hsiao_columns(table) for table in CODE_SHAPE}


def check_bits_of(table, data):
    check = 0
    for i, column in enumerate(COLUMNS[table]):
        if (data >> i) & 1:
            check ^= column
    return check


def encode(table, data):
    data_bits, _ = CODE_SHAPE[table]
    data &= (1 << data_bits) - 1
    return (check_bits_of(table, data) << data_bits) | data


@dataclass
class Decoded:
    data: int
    corrected: bool
    uncorrectable: bool


def decode(table, codeword):
    data_bits, check_bits = CODE_SHAPE[table]
    data = codeword & ((1 << data_bits) - 1)
    stored = (codeword >> data_bits) & ((1 << check_bits) - 1)
    syndrome = check_bits_of(table, data) ^ stored

    if syndrome == 0:
        return Decoded(data, False, False)
    if syndrome in COLUMNS[table]:
        return Decoded(data ^ (1 << COLUMNS[table].index(syndrome)), True, False)
    if syndrome & (syndrome - 1) == 0:
        return Decoded(data, True, False)
    return Decoded(data, False, True)


# entry fields

def descriptor_data(valid, base, count_minus_one, reserved=0):
    return (valid & 1) | (base & 0x3FF) << 1 | (count_minus_one & 0x3F) << 11 | (reserved & 0x1FF) << 17


def member_data(valid, swap_label, tunnel_label, next_hop, flags):
    return ((valid & 1) | (swap_label & 0xFFFFF) << 1 | (tunnel_label & 0xFFFFF) << 21
            | (next_hop & 0xFF) << 41 | (flags & 0xFF) << 49)


def range_data(valid, base, size, reserved=0):
    return (valid & 1) | (base & 0xFFFFF) << 1 | (size & 0x1F) << 21 | (reserved & 1) << 26


@dataclass
class Descriptor:
    valid: int
    base: int
    count_minus_one: int

    @classmethod
    def unpack(cls, data):
        return cls(data & 1, (data >> 1) & 0x3FF, (data >> 11) & 0x3F)


@dataclass
class Member:
    valid: int
    swap_label: int
    tunnel_label: int
    next_hop: int
    flags: int

    @classmethod
    def unpack(cls, data):
        return cls(data & 1, (data >> 1) & 0xFFFFF, (data >> 21) & 0xFFFFF, (data >> 41) & 0xFF, (data >> 49) & 0xFF)

    # the implicit null label is never pushed, so such a member is looked up as one without the push flag
    @property
    def push(self):
        return int(self.flags & 1 == 1 and self.tunnel_label != LABEL_IMPLICIT_NULL)

    @property
    def top_label(self):
        return self.tunnel_label if self.push else self.swap_label


@dataclass
class Range:
    valid: int
    base: int
    size: int

    @classmethod
    def unpack(cls, data):
        return cls(data & 1, (data >> 1) & 0xFFFFF, (data >> 21) & 0x1F)


def member_index(hash_value, base, count_minus_one):
    return (base + ((hash_value * (count_minus_one + 1)) >> 16)) % 1024


def range_passes(entry, label):
    return bool(entry.valid) and label >= entry.base and (label - entry.base) < (1 << entry.size)


@dataclass
class Result:
    exception: int
    corrected: int
    push: int = 0
    next_hop: int = 0
    swap_label: int = 0
    push_label: int = 0
    tag: int = 0


def lookup_words(descriptor_word, member_word_at, range_word_at, fec, key, tag=0):
    """member_word_at and range_word_at map an index or next hop to a codeword."""
    descriptor = decode(DESCRIPTOR, descriptor_word)
    if descriptor.uncorrectable:
        return Result(EXCEPTION_DESCRIPTOR_UNCORRECTABLE, 0, tag=tag)
    group = Descriptor.unpack(descriptor.data)
    corrected = int(descriptor.corrected)
    if not group.valid:
        return Result(EXCEPTION_DESCRIPTOR_INVALID, corrected, tag=tag)

    index = member_index(hash16(key), group.base, group.count_minus_one)
    member_word = decode(MEMBER, member_word_at(index))
    if member_word.uncorrectable:
        return Result(EXCEPTION_MEMBER_UNCORRECTABLE, corrected, tag=tag)
    member = Member.unpack(member_word.data)
    corrected |= member_word.corrected
    if not member.valid:
        return Result(EXCEPTION_MEMBER_INVALID, corrected, tag=tag)

    range_word = decode(RANGE, range_word_at(member.next_hop))
    if range_word.uncorrectable:
        return Result(EXCEPTION_RANGE_UNCORRECTABLE, corrected, tag=tag)
    label_range = Range.unpack(range_word.data)
    corrected |= range_word.corrected
    if not label_range.valid:
        return Result(EXCEPTION_RANGE_INVALID, corrected, tag=tag)
    if not range_passes(label_range, member.top_label):
        return Result(EXCEPTION_LABEL_OUT_OF_RANGE, corrected, tag=tag)

    return Result(EXCEPTION_NONE, corrected, member.push, member.next_hop, member.swap_label, member.tunnel_label, tag)


def decode_address(address):
    """Return (table or None for registers, entry or offset, half) or None when unmapped."""
    if address & 3 or address > 0xFFFF:
        return None
    if address < 0x28:
        return (None, address, 0)
    if DESCRIPTOR_BASE <= address < DESCRIPTOR_BASE + 0x1000:
        return (DESCRIPTOR, (address - DESCRIPTOR_BASE) >> 2, 0)
    if MEMBER_BASE <= address < MEMBER_BASE + 0x2000:
        return (MEMBER, (address - MEMBER_BASE) >> 3, (address >> 2) & 1)
    if RANGE_BASE <= address < RANGE_BASE + 0x400:
        return (RANGE, (address - RANGE_BASE) >> 2, 0)
    return None


class Lfib:
    """Shadow, lane copies and registers as software sees them once every broadcast has retired."""

    def __init__(self):
        self.core_reset()
        self.end_clear()

    def core_reset(self):
        self.shadow = {table: [0] * TABLE_ENTRIES[table] for table in CODE_SHAPE}
        self.lanes = {table: [0] * TABLE_ENTRIES[table] for table in CODE_SHAPE}
        self.clear_done = False
        self.scrub_enable = 0
        self.scrub_interval = 16
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.last_uncorrectable = 0
        self.inject_control = 0
        self.inject_mask_low = 0
        self.inject_mask_high = 0
        self.scrub_passes = 0
        self.fabric_reset()

    def fabric_reset(self):
        self.staged_low = None
        self.snapshot = None

    def end_clear(self):
        self.clear_done = True

    # lookups read the lane copy

    def lookup(self, fec, key, tag=0):
        lane = self.lanes
        return lookup_words(lane[DESCRIPTOR][fec], lambda i: lane[MEMBER][i], lambda h: lane[RANGE][h], fec, key, tag)

    # ahb writes, True is OKAY

    def write(self, address, wdata):
        decoded = decode_address(address)
        if decoded is None:
            return False
        table, entry, half = decoded
        if table is None:
            self._write_register(entry, wdata & 0xFFFFFFFF)
            return True
        if not self.clear_done:
            if table == MEMBER and half == 0:
                self.staged_low = None
            return False

        if table == DESCRIPTOR:
            self._commit(DESCRIPTOR, entry, wdata & ((1 << 26) - 1))
            return True
        if table == RANGE:
            self._commit(RANGE, entry, wdata & ((1 << 27) - 1))
            return True
        if half == 0:
            self.staged_low = (entry, wdata & 0xFFFFFFFF)
            return True
        if self.staged_low is None or self.staged_low[0] != entry:
            return False
        data = (wdata & 0x1FFFFFF) << 32 | self.staged_low[1]
        self.staged_low = None
        self._commit(MEMBER, entry, data)
        return True

    def _commit(self, table, entry, data):
        codeword = encode(table, data)
        mask = (self.inject_mask_high << 32 | self.inject_mask_low) & ((1 << code_width(table)) - 1)
        self.shadow[table][entry] = codeword ^ (mask if self.inject_control & INJECT_SHADOW else 0)
        self.lanes[table][entry] = codeword ^ (mask if self.inject_control & INJECT_LANES else 0)
        self.inject_control = 0

    def _write_register(self, offset, wdata):
        if offset == CONTROL:
            self.scrub_enable = wdata & 1
        elif offset == SCRUB_INTERVAL:
            self.scrub_interval = wdata & 0xFFFF
        elif offset == CORRECTED_COUNT:
            self.corrected_count = 0
        elif offset == UNCORRECTABLE_COUNT:
            self.uncorrectable_count = 0
        elif offset == LAST_UNCORRECTABLE:
            self.last_uncorrectable = 0
        elif offset == INJECT_CONTROL:
            self.inject_control = wdata & 3
        elif offset == INJECT_MASK_LOW:
            self.inject_mask_low = wdata
        elif offset == INJECT_MASK_HIGH:
            self.inject_mask_high = wdata
        elif offset == SCRUB_PASSES:
            self.scrub_passes = 0

    # ahb reads, (okay, rdata)

    def read(self, address):
        decoded = decode_address(address)
        if decoded is None:
            return (False, 0)
        table, entry, half = decoded
        if table is None:
            return (True, self._read_register(entry))
        if not self.clear_done:
            return (False, 0)

        if table == MEMBER and half == 1:
            if self.snapshot is None or self.snapshot[0] != entry or not self.snapshot[2]:
                return (False, 0)
            return (True, self.snapshot[1])

        word = decode(table, self.shadow[table][entry])
        if table == MEMBER:
            self.snapshot = (entry, word.data >> 32, not word.uncorrectable)
            if word.uncorrectable:
                return (False, 0)
            return (True, word.data & 0xFFFFFFFF)
        if word.uncorrectable:
            return (False, 0)
        return (True, word.data)

    def _read_register(self, offset):
        values = {
            CONTROL: self.scrub_enable,
            STATUS: int(self.clear_done) | self.scrub_enable << 1,
            SCRUB_INTERVAL: self.scrub_interval,
            CORRECTED_COUNT: self.corrected_count,
            UNCORRECTABLE_COUNT: self.uncorrectable_count,
            LAST_UNCORRECTABLE: self.last_uncorrectable,
            INJECT_CONTROL: self.inject_control,
            INJECT_MASK_LOW: self.inject_mask_low,
            INJECT_MASK_HIGH: self.inject_mask_high,
            SCRUB_PASSES: self.scrub_passes,
        }
        return values.get(offset, 0)

    # one scrub step on one entry

    def scrub_step(self, table, entry):
        word = decode(table, self.shadow[table][entry])
        if word.uncorrectable:
            self.uncorrectable_count = min(self.uncorrectable_count + 1, 0xFFFF)
            self.last_uncorrectable = 1 << 31 | table << 12 | entry
            return
        codeword = encode(table, word.data)
        if word.corrected:
            self.shadow[table][entry] = codeword
            self.corrected_count = min(self.corrected_count + 1, 0xFFFF)
        self.lanes[table][entry] = codeword

    def scrub_pass(self):
        for table in (DESCRIPTOR, MEMBER, RANGE):
            for entry in range(TABLE_ENTRIES[table]):
                self.scrub_step(table, entry)
        self.scrub_passes = min(self.scrub_passes + 1, 0xFFFF)


def format_result(result):
    value = result.exception
    value = value << 4 | result.corrected
    value = value << 4 | result.push
    value = value << 8 | result.next_hop
    value = value << 20 | result.swap_label
    value = value << 20 | result.push_label
    value = value << 16 | result.tag
    return f"{value:019x}"


def format_request(lane, fec, tag, key):
    value = ((lane << 12 | fec) << 16 | tag) << 320 | key
    return f"{value:088x}"


def format_write(address, wdata):
    return f"{address:04x}{wdata:08x}"
