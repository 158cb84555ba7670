import collections
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lfib_model as m

SEED = 0x1F1B
REQUEST_COUNT = 3200

# scrub window after the table writes (see scrub_window)
SCRUB_SEED = 0x5C2B
SCRUB_INTERVAL = 64
SCRUB_PADDING = 12
SCRUB_TARGET = 0
SCRUB_TARGET_BITS = (3, 18)
SCRUB_MARKER = 12
SCRUB_MARKER_BIT = 4
SCRUB_REQUESTS = 8
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

rng = random.Random(SEED)


def fast_hash16(key):
    crc = zlib.crc32(key.to_bytes(40, "little"))
    return (crc >> 16) ^ (crc & 0xFFFF)


def key_for_offset(count, offset):
    while True:
        key = rng.getrandbits(320)
        if (fast_hash16(key) * count) >> 16 == offset:
            return key


def keys_for_hashes(targets, per_target):
    found = {target: [] for target in targets}
    while any(len(keys) < per_target for keys in found.values()):
        key = rng.getrandbits(320)
        value = fast_hash16(key)
        if value in found and len(found[value]) < per_target:
            found[value].append(key)
    return found


def error_pairs(width, data_bits, count):
    pairs = [(0, 1), (width - 2, width - 1), (data_bits - 1, data_bits), (0, width - 1), (data_bits, data_bits + 1)]
    while len(pairs) < count:
        pair = tuple(sorted(rng.sample(range(width), 2)))
        if pair not in pairs:
            pairs.append(pair)
    return pairs[:count]


def split_kinds(entries, counts):
    order = list(range(entries))
    rng.shuffle(order)
    kinds = {}
    for kind, count in counts:
        for _ in range(count):
            kinds[order.pop()] = kind
    for entry in order:
        kinds[entry] = "normal"
    return kinds


# ahb write list

class Writes:
    def __init__(self, model):
        self.model = model
        self.lines = []

    def put(self, address, wdata):
        assert self.model.write(address, wdata), f"write {address:04x} refused"
        self.lines.append(m.format_write(address, wdata))

    def inject(self, control, mask):
        self.put(m.INJECT_MASK_LOW, mask & 0xFFFFFFFF)
        self.put(m.INJECT_MASK_HIGH, mask >> 32)
        self.put(m.INJECT_CONTROL, control)

    def descriptor(self, fec, data):
        junk = rng.getrandbits(6) << 26 if rng.random() < 0.05 else 0
        self.put(m.DESCRIPTOR_BASE + 4 * fec, data | junk)

    def range(self, hop, data):
        junk = rng.getrandbits(5) << 27 if rng.random() < 0.05 else 0
        self.put(m.RANGE_BASE + 4 * hop, data | junk)

    def member(self, entry, data, inject=None):
        junk = rng.getrandbits(7) << 25 if rng.random() < 0.05 else 0
        if rng.random() < 0.03:
            other = rng.randrange(1024)
            self.put(m.MEMBER_BASE + 8 * other, rng.getrandbits(32))
        if inject and rng.random() < 0.5:
            self.inject(*inject)
            inject = None
        self.put(m.MEMBER_BASE + 8 * entry, data & 0xFFFFFFFF)
        if inject:
            self.inject(*inject)
        self.put(m.MEMBER_BASE + 8 * entry + 4, (data >> 32) | junk)


def injection_for(kind, table, index, pairs):
    width = m.code_width(table)
    control = m.INJECT_LANES if index % 2 == 0 else m.INJECT_LANES | m.INJECT_SHADOW
    if kind == "single":
        mask = 1 << index

        # mask bits above a short codeword must be dropped by the update
        if table != m.MEMBER and index % 3 == 0:
            mask |= 0xFFFFFFFF << 32 & ~((1 << width) - 1) & (1 << 64) - 1
        return (control, mask)
    if kind == "double":
        first, second = pairs[index]
        return (control, 1 << first | 1 << second)
    if kind == "shadow":
        return (m.INJECT_SHADOW, 1 << rng.randrange(width) | (1 << rng.randrange(width) if index % 2 else 0))
    if kind == "repaired":
        first, second = pairs[-1 - index]
        return (m.INJECT_LANES | m.INJECT_SHADOW, 1 << first | 1 << second)
    return None


def scrub_window(writes, model, descriptors, kinds):
    """Scrub runs for a short window after the table writes and leaves every lane copy as the writes left it.

    The window carries two entries. Descriptor SCRUB_TARGET lies in shadow bank 0 and is written with a double
    error at codeword bits 3 and 18, in the shadow and in the lanes, over a codeword whose bit 18 is 0. The walk
    starts at descriptor 0 and SCRUB_INTERVAL cycles after the enable, so the window's first step decodes that word
    as uncorrectable and broadcasts nothing: lookups of the entry keep exception 5. A shadow bank that loses bit 18 of
    its write data stores a single error instead, which the step corrects and broadcasts, repairing the lane copies.
    Descriptor SCRUB_MARKER holds a single error in the lane copies alone. The window ends SCRUB_PADDING register
    writes after the enable, long before the walk at SCRUB_INTERVAL reaches the marker, so lookups of the marker stay
    corrected. A walk that runs faster than SCRUB_INTERVAL reaches the marker and repairs it. Every descriptor between
    the two is neutral: scrub would rebroadcast what the lanes hold, or nothing.
    Returns the window's requests as (fec, key, purpose)."""
    window_rng = random.Random(SCRUB_SEED)
    for fec in range(SCRUB_MARKER + 1):
        if fec in (SCRUB_TARGET, SCRUB_MARKER):
            assert kinds[fec] == "normal", f"descriptor {fec} is {kinds[fec]}"
            continue
        shadow = m.decode(m.DESCRIPTOR, model.shadow[m.DESCRIPTOR][fec])
        assert shadow.uncorrectable or m.encode(m.DESCRIPTOR, shadow.data) == model.lanes[m.DESCRIPTOR][fec], \
            f"scrub would change the lane copy of descriptor {fec}"
    assert SCRUB_TARGET % 4 == 0 and SCRUB_TARGET == 0

    target = descriptors[SCRUB_TARGET]
    data = m.descriptor_data(target.valid, target.base, target.count_minus_one)
    assert not (m.encode(m.DESCRIPTOR, data) >> SCRUB_TARGET_BITS[1]) & 1
    writes.inject(m.INJECT_LANES | m.INJECT_SHADOW, sum(1 << bit for bit in SCRUB_TARGET_BITS))
    writes.put(m.DESCRIPTOR_BASE + 4 * SCRUB_TARGET, data)

    marker = descriptors[SCRUB_MARKER]
    writes.inject(m.INJECT_LANES, 1 << SCRUB_MARKER_BIT)
    writes.put(m.DESCRIPTOR_BASE + 4 * SCRUB_MARKER, m.descriptor_data(marker.valid, marker.base, marker.count_minus_one))

    # the interval is written before the enable, so a control write that also set the interval would show
    writes.put(m.SCRUB_INTERVAL, SCRUB_INTERVAL)
    writes.put(m.CONTROL, 1)
    for _ in range(SCRUB_PADDING):
        writes.put(m.INJECT_MASK_LOW, 0)
    writes.put(m.CONTROL, 0)
    model.scrub_step(m.DESCRIPTOR, SCRUB_TARGET)

    requests = []
    for _ in range(SCRUB_REQUESTS):
        requests.append((SCRUB_TARGET, window_rng.getrandbits(320), "scrub_target"))
        requests.append((SCRUB_MARKER, window_rng.getrandbits(320), "scrub_marker"))
    return requests


def number_kinds(kinds):
    numbers = {}
    seen = collections.Counter()
    for entry in sorted(kinds):
        numbers[entry] = seen[kinds[entry]]
        seen[kinds[entry]] += 1
    return numbers


def main(output):
    model = m.Lfib()
    writes = Writes(model)

    writes.put(m.CONTROL, 0)
    writes.put(m.SCRUB_INTERVAL, 64)
    writes.put(m.CORRECTED_COUNT, 0)

    # label ranges
    range_kinds = split_kinds(256, [("unwritten", 8), ("invalid", 8), ("single", 34), ("double", 17), ("shadow", 4), ("repaired", 3)])
    range_numbers = number_kinds(range_kinds)
    range_pairs = error_pairs(34, 27, 17)
    normal_sizes = [0] * 8 + [19] * 8 + [20] * 8 + [size for size in range(21, 32) for _ in range(2)]
    ranges = {}
    for hop in sorted(range_kinds):
        kind = range_kinds[hop]
        if kind == "unwritten":
            ranges[hop] = m.Range(0, 0, 0)
            continue
        if kind == "normal" and normal_sizes:
            size = normal_sizes.pop()
        else:
            size = rng.choice([0, 1, 2, 3, 4, 5, 8, 10, 12, 16, 19, 20, 25])
        span = min(1 << size, m.LABEL_LIMIT)
        roll = rng.random()
        if roll < 0.1:
            base = 0
        elif roll < 0.2:
            base = m.LABEL_LIMIT - span if size < 20 else m.LABEL_LIMIT - 1 - rng.randrange(16)
        else:
            base = rng.randrange(m.LABEL_LIMIT - span + 1) if size < 20 else rng.randrange(m.LABEL_LIMIT)
        valid = 0 if kind == "invalid" else 1
        if kind == "invalid" and range_numbers[hop] == 0:
            base, size = 0, 20
        ranges[hop] = m.Range(valid, base, size)
        data = m.range_data(valid, base, size, rng.getrandbits(1))

        injection = injection_for(kind, m.RANGE, range_numbers[hop], range_pairs)
        if injection:
            writes.inject(*injection)
        if kind == "repaired":
            writes.range(hop, data)
        writes.range(hop, data)

    # implicit null ranges, one holding labels 0 to 7 and one holding none of them
    clean_hops = [hop for hop in range(256) if range_kinds[hop] == "normal"]
    null_hops = {"holding": clean_hops[0], "apart": clean_hops[1]}
    for hop, base, size in ((clean_hops[0], 0x00000, 3), (clean_hops[1], 0x00100, 4)):
        ranges[hop] = m.Range(1, base, size)
        writes.range(hop, m.range_data(1, base, size))

    # members, every next hop used by at least one clean member
    member_kinds = split_kinds(1024, [("unwritten", 24), ("invalid", 16), ("single", 64), ("double", 24), ("shadow", 6), ("repaired", 4)])
    member_numbers = number_kinds(member_kinds)
    member_pairs = error_pairs(64, 57, 28)
    unused_hops = list(range(256))
    rng.shuffle(unused_hops)
    members = {}
    outcomes = {}
    for entry in sorted(member_kinds):
        kind = member_kinds[entry]
        if kind == "unwritten":
            continue
        if kind == "normal" and unused_hops:
            hop = unused_hops.pop()
        elif rng.random() < 0.8:
            hop = rng.choice(clean_hops)
        else:
            hop = rng.randrange(256)
        target = ranges[hop]

        if not target.valid:
            outcome = "label_zero" if rng.random() < 0.4 else "any"
            label = 0 if outcome == "label_zero" else rng.randrange(m.LABEL_LIMIT)
        else:
            top = min(target.base + (1 << target.size), m.LABEL_LIMIT)
            choices = ["pass"] * 8 + ["low_end", "high_end"]
            if target.base > 0:
                choices += ["fail_low"]
            if top < m.LABEL_LIMIT:
                choices += ["fail_high"]
            if target.base > 0 and target.base % 3 == 0:
                choices += ["label_zero"]
            outcome = rng.choice(choices)
            label = {
                "pass": rng.randrange(target.base, top),
                "low_end": target.base,
                "high_end": top - 1,
                "fail_low": target.base - 1,
                "fail_high": top,
                "label_zero": 0,
            }[outcome]
            if outcome == "fail_low" and rng.random() < 0.3:
                label = rng.randrange(target.base)

        push = rng.getrandbits(1)
        other = rng.randrange(m.LABEL_LIMIT)
        swap_label, tunnel_label = (other, label) if push else (label, other)
        flags = rng.getrandbits(7) << 1 | push
        valid = 0 if kind == "invalid" else 1
        members[entry] = m.Member(valid, swap_label, tunnel_label, hop, flags)
        outcomes[entry] = outcome
        data = m.member_data(valid, swap_label, tunnel_label, hop, flags)

        injection = injection_for(kind, m.MEMBER, member_numbers[entry], member_pairs)
        writes.member(entry, data, injection)
        if kind == "repaired":
            writes.member(entry, data)

    # implicit null members over clean members whose next hop keeps another clean member
    null_cases = [
        ("null_push_swap_in", 0x01, 0x00105, 3, "apart", 0, 0),
        ("null_push_swap_out", 0x01, 0x00020, 3, "holding", 4, 0),
        ("null_push_both_out", 0x01, 0x00200, 3, "apart", 4, 0),
        ("null_push_swap_null", 0x01, 3, 3, "holding", 0, 0),
        ("null_push_other_flags", 0xFF, 0x0010A, 3, "apart", 0, 0),
        ("push_tunnel_2_in", 0x01, 0x00105, 2, "holding", 0, 1),
        ("push_tunnel_4_in", 0x01, 0x00105, 4, "holding", 0, 1),
        ("push_tunnel_2_out", 0x01, 0x00105, 2, "apart", 4, 0),
        ("push_tunnel_4_out", 0x01, 0x00105, 4, "apart", 4, 0),
        ("push_tunnel_80003_out", 0x01, 0x00105, 0x80003, "apart", 4, 0),
        ("null_clear_swap_in", 0x00, 0x00106, 3, "apart", 0, 0),
        ("null_clear_swap_out", 0x00, 0x00008, 3, "holding", 4, 0),
        ("null_clear_other_flags", 0xFE, 0x0010B, 3, "apart", 0, 0),
        ("swap_null_clear_in", 0x00, 3, 0x00107, "holding", 0, 0),
        ("swap_null_clear_out", 0x00, 3, 0x00107, "apart", 4, 0),
    ]
    null_expected = {}
    null_entries = []
    hop_users = collections.Counter(members[entry].next_hop for entry in members if member_kinds[entry] == "normal")
    spare = [entry for entry in sorted(members) if member_kinds[entry] == "normal" and outcomes[entry] == "pass"]
    for name, flags, swap_label, tunnel_label, target, exception, push in null_cases:
        for _ in range(3):
            entry = next(entry for entry in spare if hop_users[members[entry].next_hop] > 1)
            spare.remove(entry)
            hop_users[members[entry].next_hop] -= 1
            members[entry] = m.Member(1, swap_label, tunnel_label, null_hops[target], flags)
            outcomes[entry] = name
            null_entries.append(entry)
            writes.member(entry, m.member_data(1, swap_label, tunnel_label, null_hops[target], flags))
        null_expected[name] = (exception, 0, push)

    # a single error in the lane copy of a tunnel label that decodes to the implicit null label
    for number, target, swap_label, exception in ((21, "apart", 0x00109, 0), (22, "holding", 0x00109, 4)):
        entry = next(entry for entry in sorted(members) if member_kinds[entry] == "single" and member_numbers[entry] == number)
        members[entry] = m.Member(1, swap_label, 3, null_hops[target], 0x01)
        writes.member(entry, m.member_data(1, swap_label, 3, null_hops[target], 0x01),
                      injection_for("single", m.MEMBER, number, member_pairs))
        outcomes[entry] = f"null_push_corrected_{target}"
        null_entries.append(entry)
        null_expected[outcomes[entry]] = (exception, 1, 0)

    # group descriptors
    descriptor_kinds = split_kinds(1024, [("unwritten", 24), ("invalid", 16), ("single", 32), ("double", 16), ("shadow", 4), ("repaired", 4), ("replaced", 24)])
    descriptor_numbers = number_kinds(descriptor_kinds)
    descriptor_pairs = error_pairs(32, 26, 20)
    single_members = sorted(entry for entry, kind in member_kinds.items() if kind == "single")
    fixed_groups = [(1023, 1), (1023, 63), (1000, 63), (961, 63), (960, 63), (0, 63), (0, 0), (1023, 0)]
    descriptors = {}
    for fec in sorted(descriptor_kinds):
        kind = descriptor_kinds[fec]
        if kind == "unwritten":
            continue
        if fixed_groups and kind == "normal":
            base, count_minus_one = fixed_groups.pop()
        else:
            roll = rng.random()
            count_minus_one = 0 if roll < 0.1 else 63 if roll < 0.2 else 1 if roll < 0.25 else rng.randrange(64)
            if rng.random() < 0.2 and count_minus_one > 0:
                base = 1024 - rng.randrange(1, count_minus_one + 1)
            else:
                base = rng.randrange(1024)
        valid = 1
        if kind == "invalid":
            valid = 0
            base, count_minus_one = single_members[descriptor_numbers[fec] % len(single_members)], 0
        descriptors[fec] = m.Descriptor(valid, base, count_minus_one)
        data = m.descriptor_data(valid, base, count_minus_one, rng.getrandbits(9) if rng.random() < 0.2 else 0)

        if kind == "replaced":
            writes.descriptor(fec, m.descriptor_data(1, rng.randrange(1024), rng.randrange(64)))
        injection = injection_for(kind, m.DESCRIPTOR, descriptor_numbers[fec], descriptor_pairs)
        if injection:
            writes.inject(*injection)
        writes.descriptor(fec, data)
        if kind == "repaired":
            writes.descriptor(fec, data)

    window_requests = scrub_window(writes, model, descriptors, descriptor_kinds)

    # groups that reach each member through a clean descriptor
    clean_kinds = ("normal", "shadow", "repaired", "replaced")
    covering = collections.defaultdict(list)
    covering_corrected = collections.defaultdict(list)
    for fec in sorted(descriptors):
        group = descriptors[fec]
        if not group.valid:
            continue
        for offset in range(group.count_minus_one + 1):
            entry = (group.base + offset) % 1024
            if descriptor_kinds[fec] in clean_kinds:
                covering[entry].append((fec, offset))
            elif descriptor_kinds[fec] == "single":
                covering_corrected[entry].append((fec, offset))

    requests = []

    def through_member(entry, purpose, choices=None):
        fec, offset = rng.choice(choices or covering[entry])
        key = key_for_offset(descriptors[fec].count_minus_one + 1, offset)
        requests.append((fec, key, purpose))

    # every special descriptor
    for fec in sorted(descriptor_kinds):
        kind = descriptor_kinds[fec]
        if kind != "normal":
            for _ in range(3):
                requests.append((fec, rng.getrandbits(320), "descriptor_" + kind))

    # every special member
    for entry in sorted(member_kinds):
        kind = member_kinds[entry]
        assert covering[entry], f"member {entry} unreachable"
        if kind != "normal":
            for _ in range(3):
                through_member(entry, "member_" + kind)
            if covering_corrected[entry]:
                through_member(entry, "member_" + kind + "_corrected_descriptor", covering_corrected[entry])
        elif outcomes[entry] not in ("pass", "any"):
            through_member(entry, "outcome_" + outcomes[entry])
        if entry in null_entries:
            for _ in range(2):
                through_member(entry, "outcome_" + outcomes[entry])

    # every next hop through a clean member
    for hop in range(256):
        clean_members = [entry for entry in sorted(members) if member_kinds[entry] == "normal" and members[entry].next_hop == hop]
        assert clean_members, f"next hop {hop} unreachable"
        for _ in range(3):
            through_member(rng.choice(clean_members), "range_" + range_kinds[hop])

    # hash extremes
    extremes = keys_for_hashes([0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF], 2)
    valid_fecs = [fec for fec in sorted(descriptors) if descriptors[fec].valid and descriptor_kinds[fec] in clean_kinds]
    wide = [fec for fec in valid_fecs if descriptors[fec].count_minus_one == 63]
    single = [fec for fec in valid_fecs if descriptors[fec].count_minus_one == 0]
    wrapping = [fec for fec in valid_fecs if descriptors[fec].base + descriptors[fec].count_minus_one > 1023]
    chosen = sorted(set(rng.sample(wide, 6) + rng.sample(single, 4) + rng.sample(wrapping, 8)))
    for value in sorted(extremes):
        for fec in chosen:
            requests.append((fec, rng.choice(extremes[value]), "hash_extreme"))

    # products just below a multiple of 2^16, where one unit more moves the member offset
    by_count = collections.defaultdict(list)
    for fec in valid_fecs:
        by_count[descriptors[fec].count_minus_one + 1].append(fec)
    boundary = {}
    for count in sorted(by_count):
        step = count & -count
        for below in (1, 2, 3):
            hash16 = ((-below * step) // step * pow(count // step, -1, 1 << 16)) % (1 << 16) if count > 1 else (1 << 16) - below
            boundary.setdefault(hash16, []).append(count)
    boundary_keys = keys_for_hashes(sorted(boundary), 1)
    for hash16 in sorted(boundary):
        for count in boundary[hash16]:
            requests.append((rng.choice(by_count[count]), boundary_keys[hash16][0], "product_boundary"))

    # random traffic
    assert len(requests) < REQUEST_COUNT
    while len(requests) < REQUEST_COUNT:
        requests.append((rng.randrange(1024), rng.getrandbits(320), "random"))
    rng.shuffle(requests)
    requests += window_requests

    # expected results
    request_lines = []
    result_lines = []
    statistics = collections.Counter()
    purposes = collections.defaultdict(collections.Counter)
    pushes = collections.defaultdict(set)
    for tag, (fec, key, purpose) in enumerate(requests):
        lane = tag % 4
        result = model.lookup(fec, key, tag)
        request_lines.append(m.format_request(lane, fec, tag, key))
        result_lines.append(m.format_result(result))
        statistics[result.exception] += 1
        statistics["corrected"] += result.corrected
        purposes[purpose][(result.exception, result.corrected)] += 1
        pushes[purpose].add(result.push)

    # directed requests must land where they were aimed
    assert set(purposes["member_single"]) <= {(0, 1), (3, 1), (4, 1), (7, 1)}
    assert set(purposes["member_double"]) == {(6, 0)}
    assert set(purposes["descriptor_double"]) == {(5, 0)}
    assert set(purposes["descriptor_unwritten"]) == {(1, 0)}
    assert set(purposes["descriptor_invalid"]) == {(1, 0)}
    assert set(purposes["range_double"]) == {(7, 0)}
    assert set(purposes["range_single"]) <= {(0, 1), (4, 1)}
    assert set(purposes["range_unwritten"]) <= {(3, 0)}
    assert all(exception in (0, 7) for exception, _ in purposes["outcome_low_end"])
    assert all(exception in (0, 7) for exception, _ in purposes["outcome_high_end"])
    assert all(exception in (4, 7) for exception, _ in purposes["outcome_fail_low"])
    assert all(exception in (4, 7) for exception, _ in purposes["outcome_fail_high"])
    for name, (exception, corrected, push) in null_expected.items():
        assert set(purposes["outcome_" + name]) == {(exception, corrected)}, name
        assert pushes["outcome_" + name] == {push}, name
    assert set(purposes["scrub_target"]) == {(5, 0)}
    assert all(corrected == 1 for _, corrected in purposes["scrub_marker"])
    for code in range(8):
        assert statistics[code] >= 20, f"exception {code} has {statistics[code]} requests"

    os.makedirs(output, exist_ok=True)
    files = {
        "model_sizes.hex": [f"{len(writes.lines):08x}", f"{len(request_lines):08x}"],
        "model_writes.hex": writes.lines,
        "model_requests.hex": request_lines,
        "model_results.hex": result_lines,
    }
    for name, lines in files.items():
        with open(os.path.join(output, name), "w", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")

    names = ["none", "descriptor invalid", "member invalid", "range invalid", "label out of range",
             "descriptor uncorrectable", "member uncorrectable", "range uncorrectable"]
    print(f"writes {len(writes.lines)}, requests {len(request_lines)}")
    for code, name in enumerate(names):
        print(f"exception {code} {name}: {statistics[code]}")
    print(f"corrected: {statistics['corrected']}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else OUTPUT)
