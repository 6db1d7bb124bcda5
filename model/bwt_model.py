#!/usr/bin/env python3

import os
import random
import sys

LEAVES = 16
KEY_BYTES = 6


def passes(length):
    count = 1
    while LEAVES ** count < length:
        count += 1
    return count


def rotation_order(text):
    # prefix doubling on cyclic rotations, then index as the last key
    size = len(text)
    rank = list(text)
    width = 1
    while width < size:
        keys = [(rank[i], rank[(i + width) % size]) for i in range(size)]
        ordered = sorted(set(keys))
        position = {key: number for number, key in enumerate(ordered)}
        rank = [position[key] for key in keys]
        if len(ordered) == size:
            break
        width *= 2
    return sorted(range(size), key=lambda i: (rank[i], i))


def transform(text):
    order = rotation_order(text)
    size = len(text)
    output = bytes(text[(i - 1) % size] for i in order)
    return output, order.index(0), order


def key(text, index):
    size = len(text)
    value = 0
    for offset in range(KEY_BYTES):
        value = (value << 8) | text[(index + offset) % size]
    return value


def record(text, index):
    return (key(text, index) << 16) | index


def scratch_after_pass(text, pass_number, order=None):
    """Records of pass_number (1 to P - 1) in region order.

    Runs hold consecutive rotation indices, 16^k of them, each run sorted.
    """
    if order is None:
        order = rotation_order(text)
    size = len(text)
    rank = [0] * size
    for position, index in enumerate(order):
        rank[index] = position
    run = LEAVES ** pass_number
    records = []
    for start in range(0, size, run):
        members = sorted(range(start, min(start + run, size)), key=lambda i: rank[i])
        records.extend(record(text, i) for i in members)
    return records


def common_prefix(text, first, second):
    size = len(text)
    length = 0
    while length < size and text[(first + length) % size] == text[(second + length) % size]:
        length += 1
    return length


def tie_count(text, order):
    # adjacent rotations in sorted order whose keys are equal
    return sum(1 for a, b in zip(order, order[1:]) if key(text, a) == key(text, b))


def digest(data):
    # 64-bit FNV-1a, as the testbench computes it
    value = 0xCBF29CE484222325
    for byte in data:
        value ^= byte
        value = (value * 0x100000001B3) & 0xFFFFFFFFFFFFFFFF
    return value


# case texts

def random_text(rng, size, alphabet=None):
    if alphabet is None:
        return bytearray(rng.randrange(256) for _ in range(size))
    return bytearray(rng.choice(alphabet) for _ in range(size))


def tie_free_text(rng, size):
    # reject the rare draw in which two rotations share a key
    while True:
        text = random_text(rng, size)
        keys = {key(text, i) for i in range(size)}
        if len(keys) == size:
            return text


def end_tie_text(rng, size):
    # a small alphabet gives ties, and the copied head makes ties run across the end
    text = random_text(rng, size, b"ab" if size <= 32 else b"abcdefghijklmnop")
    span = min(size // 2, 24)
    text[size - span:] = text[:span]
    if size > 64:
        text[size // 2:size // 2 + span] = text[:span]
    return text


def periodic_text(size, unit):
    return bytearray((unit * (size // len(unit) + 1))[:size])


def triple_text(rng):
    # runs of one byte give clusters of equal keys in every group of pass 1 and 2.
    # Planted strings give three equal keys where two runs of pass 3 meet, and the
    # four run pairs reach every tree level whether run r sits on leaf r or on
    # leaf 4 (r mod 4) + r / 4.
    size = 4096
    text = tie_free_text(rng, size)
    for start, length in ((0, 100), (1024, 40), (3072, 90), (3840, 30)):
        text[start:start + length] = bytes([0x61]) * length
    shared = 48
    for first, second in ((2, 3), (5, 7), (10, 14), (9, 1)):
        body = bytes(rng.randrange(0x80, 0xFF) for _ in range(shared))
        for place, tail in ((256 * first + 20, 0x10), (256 * second + 100, 0x20), (256 * first + 150, 0x30)):
            text[place:place + shared] = body
            text[place + shared] = tail
    return text


def refetch_pairs():
    # For each bank b, two ties resolved in pass 2: in one the rotation whose
    # step starts in bank b sits in the run on the lower leaf, in the other in
    # the run on the higher leaf, whether run r sits on leaf r or on leaf
    # 4 (r mod 4) + r / 4. The partner's two words lie in other banks, so the
    # step needs no two rows of one bank.
    def bank(offset):
        return ((offset + KEY_BYTES) >> 3) % 16

    def lower(first, second):
        return first < second and 4 * (first % 4) + first // 4 < 4 * (second % 4) + second // 4

    pairs = []
    for target in range(16):
        taken = []
        for low_side in (True, False):
            found = None
            for first in range(0, 249):
                for second in range(0, 249):
                    run_first = first >> 4
                    run_second = second >> 4
                    if bank(first) != target or (bank(second) - target) % 16 in (15, 0, 1):
                        continue
                    if not (lower(run_first, run_second) if low_side else lower(run_second, run_first)):
                        continue
                    spans = taken + [(first, first + 7), (second, second + 7)]
                    if any(a[0] < b[1] and b[0] < a[1] for k, a in enumerate(spans) for b in spans[k + 1:]):
                        continue
                    found = (first, second)
                    break
                if found:
                    break
            taken += [(found[0], found[0] + 7), (found[1], found[1] + 7)]
            pairs.append((target, found))
    return pairs


def refetch_text(rng):
    # isolated ties that share exactly their key, so that the first step ends
    # each tie, one group of 256 for each bank and the two ties of a group far
    # apart in sorted order
    size = 4096
    while True:
        text = tie_free_text(rng, size)
        for number, (target, (first, second)) in enumerate(refetch_pairs()):
            body = bytes([0x20 if number % 2 == 0 else 0xC0]) + bytes(rng.randrange(1, 255) for _ in range(KEY_BYTES - 1))
            for offset, tail in ((first, 0x00), (second, 0xFF)):
                place = 256 * target + offset
                text[place:place + KEY_BYTES] = body
                text[place + KEY_BYTES] = tail
        groups = {}
        for i in range(size):
            groups.setdefault(key(text, i), []).append(i)
        pairs = [group for group in groups.values() if len(group) > 1]
        if len(pairs) == 32 and all(len(group) == 2 for group in pairs):
            return text


def segment_text(rng):
    # segment g of 256 bytes takes values above those of segment g - 1, so the
    # sorted order of the last pass takes each run of 256 as one long stretch
    size = 4096
    while True:
        text = bytearray()
        for segment in range(16):
            text.extend(rng.randrange(16 * segment, 16 * segment + 16) for _ in range(256))
        if len({key(text, i) for i in range(size)}) == size:
            return text


def first_step_bank(position):
    return ((position + KEY_BYTES) >> 3) % 16


def level_tie_text(rng, level):
    # Isolated ties of pass 1 at one tree level, one every third group of 16.
    # Whichever rotation the node takes as its first input, the first steps
    # start in all 16 banks. A run of seven equal bytes ties rotations a and
    # a + 1, and a copied key ties rotations farther apart.
    size = 4096
    candidates = []
    for low in range(16):
        for high in range(low + 1, 16):
            if (low ^ high).bit_length() - 1 == level and (high == low + 1 or high - low > KEY_BYTES):
                candidates.append((low, high))
    need_low = set(range(16))
    need_high = set(range(16))
    plan = []
    for base in range(0, size - 16, 48):
        best = None
        best_gain = 0
        for low, high in candidates:
            gain = (first_step_bank(base + low) in need_low) + (first_step_bank(base + high) in need_high)
            if gain > best_gain:
                best, best_gain = (base + low, base + high), gain
        if best is None:
            continue
        need_low.discard(first_step_bank(best[0]))
        need_high.discard(first_step_bank(best[1]))
        plan.append(best)
    assert not need_low and not need_high, (level, need_low, need_high)
    while True:
        text = tie_free_text(rng, size)
        for low, high in plan:
            if high == low + 1:
                value = rng.randrange(1, 255)
                text[low - 1] = value ^ 0xAA
                text[low:low + KEY_BYTES + 1] = bytes([value]) * (KEY_BYTES + 1)
                text[low + KEY_BYTES + 1] = value ^ 0x55
            else:
                body = bytes(rng.randrange(1, 255) for _ in range(KEY_BYTES))
                for place, tail in ((low, 0x00), (high, 0xFF)):
                    text[place:place + KEY_BYTES] = body
                    text[place + KEY_BYTES] = tail
        groups = {}
        for i in range(size):
            groups.setdefault(key(text, i), []).append(i)
        if sorted(tuple(members) for members in groups.values() if len(members) > 1) == sorted(plan):
            return text


def workload_text():
    return tie_free_text(random.Random(4096), 4096)


def case_texts():
    rng = random.Random(2026)
    cases = []
    for size in (1, 2, 5, 7, 9, 17, 136, 300, 4092, 4097, 4104, 5000):
        cases.append(("len%d" % size, end_tie_text(rng, size) if size > 2 else random_text(rng, size, b"ab"),
                      "length %d, ties across the block end" % size))
    big = end_tie_text(rng, 32768)
    cases.append(("len32767", big[:32767], "length 32767, text of len32768 without its last byte"))
    cases.append(("len32768", big, "length 32768, ties across the block end"))
    cases.append(("workload", workload_text(), "4 KB random text without ties"))
    cases.append(("period1", periodic_text(64, b"q"), "period 1"))
    cases.append(("period2", periodic_text(300, b"ab"), "period 2"))
    cases.append(("period3", periodic_text(99, b"xyz"), "period 3"))
    cases.append(("period3_long", periodic_text(300, b"cab"), "period 3 over three passes"))
    cases.append(("nearly_periodic", periodic_text(301, b"ab"), "period 2 broken at the end"))
    cases.append(("triples", triple_text(rng), "three equal keys meeting at one node at every level"))
    cases.append(("refetch", refetch_text(rng), "isolated ties whose first step starts in each bank from either node input"))
    cases.append(("segments", segment_text(rng), "segment-ordered text"))
    cases.append(("small_tie_free", tie_free_text(rng, 200), "200 bytes random text without ties"))
    for size, unit in ((3, b"q"), (5, b"e"), (6, b"k"), (6, b"ab"), (7, b"w"), (8, b"ab")):
        cases.append(("period%d_len%d" % (len(unit), size), periodic_text(size, unit),
                      "period %d, length %d" % (len(unit), size)))
    levels = random.Random(5)
    for level in range(4):
        cases.append(("refetch_level%d" % level, level_tie_text(levels, level),
                      "isolated ties of pass 1 at tree level %d, first steps in every bank" % level))
    return cases


# case files

FULL_OUTPUT_LIMIT = 1024


def beats(data):
    lines = []
    for start in range(0, len(data), 32):
        chunk = data[start:start + 32]
        value = int.from_bytes(bytes(chunk) + bytes(32 - len(chunk)), "little")
        lines.append("%064x" % value)
    return lines


def case_lines(name, text, note, shared=False):
    output, primary, order = transform(text)
    size = len(text)
    stored = size <= FULL_OUTPUT_LIMIT
    header = (digest(output) << 128) | ((1 if stored else 0) << 72) | (passes(size) << 64) | (primary << 32) | size
    lines = ["// generated by model/bwt_model.py generate: %s, do not edit" % note,
             "// N %d, primary index %d, passes %d, ties %d" % (size, primary, passes(size), tie_count(text, order)),
             "%064x" % header]
    if not shared:
        lines += beats(text)
    if stored:
        lines += beats(output)
    return lines


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text, note in case_texts():
        with open(os.path.join(directory, name + ".hex"), "w") as handle:
            handle.write("\n".join(case_lines(name, text, note, name == "len32767")) + "\n")


def show(path):
    with open(path, "rb") as handle:
        text = handle.read()
    output, primary, order = transform(text)
    print("N %d passes %d primary %d ties %d digest %016x" %
          (len(text), passes(len(text)), primary, tie_count(text, order), digest(output)))
    print(output.hex())


def self_check():
    # naive sort of whole rotations on small texts
    rng = random.Random(7)
    for trial in range(300):
        size = rng.randrange(1, 70)
        text = random_text(rng, size, b"ab" if trial % 2 else None)
        rotations = sorted(range(size), key=lambda i: (bytes(text[i:] + text[:i]), i))
        output, primary, order = transform(text)
        assert order == rotations, (text, order, rotations)
        assert primary == rotations.index(0)
        for k in range(1, passes(size)):
            records = scratch_after_pass(text, k, order)
            run = LEAVES ** k
            for start in range(0, size, run):
                indices = [r & 0xFFFF for r in records[start:start + run]]
                assert sorted(indices) == list(range(start, min(start + run, size)))
    assert [passes(n) for n in (1, 16, 17, 256, 257, 4096, 4097, 32768)] == [1, 1, 2, 2, 3, 3, 4, 4]
    assert transform(bytearray(b"banana"))[0] == b"nnbaaa"
    assert transform(bytearray(b"banana"))[1] == 3
    print("model self-check passed")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "generate":
        generate(sys.argv[2])
    elif len(sys.argv) >= 3 and sys.argv[1] == "show":
        show(sys.argv[2])
    elif len(sys.argv) >= 2 and sys.argv[1] == "check":
        self_check()
    else:
        print("usage: bwt_model.py generate DIR | show FILE | check")
        sys.exit(2)
