#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected results for the top datapath benches
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fde_model as model  # noqa: E402


# ============================================================================
# Reciprocal step, as the lane computes it
# ============================================================================

def lane_reciprocal(m):
    remainder = 32767
    quotient = 0
    for _ in range(8):
        trial = 4 * remainder + 3
        digit = 0
        for d in (3, 2, 1):
            if trial - d * m >= 0:
                digit = d
                break
        remainder = trial - digit * m
        quotient = 4 * quotient + digit
    return quotient


def check_reciprocal():
    for m in range(1 << 15, 1 << 16):
        expected = ((1 << 31) - 1) // m
        if lane_reciprocal(m) != expected:
            raise SystemExit("reciprocal step wrong at m = %d" % m)


# ============================================================================
# Channel-inverse cases
# ============================================================================

def random_h(rng):
    scale = rng.randint(0, 15)
    return rng.randint(-(1 << scale), (1 << scale) - 1) if scale else rng.randint(-1, 1)


def edge_bins():
    full = -32768
    top = 32767
    zero = (0, 0)
    bins = [
        [zero] * 4,
        [(full, full)] * 4,
        [(top, top)] * 4,
        [(full, top), (top, full), (full, top), (top, full)],
        [(1, 0), zero, zero, zero],
        [zero, (0, 1), zero, zero],
        [zero, zero, (-1, 0), zero],
        [zero, zero, zero, (0, -1)],
        [(0, full), zero, zero, zero],
        [zero, (full, 0), zero, zero],
        [zero, zero, (full, full), zero],
        [zero, zero, zero, (top, 0)],
        [(256, 0), zero, zero, zero],
        [(top, full), (1, -1), (-1, 1), (1, 1)],
        [(181, 181), zero, zero, zero],
        [(1, 1), (1, 1), (1, 1), (1, 1)],
    ]
    for strong in range(4):
        for value in ((full, 0), (0, full), (top, top), (-12345, 23456)):
            row = [(3, -2)] * 4
            row[strong] = value
            bins.append(row)
    return bins


def estimate_image(rng, special):
    bins = list(special)
    while len(bins) < 1024:
        bins.append([(random_h(rng), random_h(rng)) for _ in range(4)])
    words = [[0] * 256 for _ in range(4)]
    for address, row in enumerate(bins):
        for a in range(4):
            hi, hq = row[a]
            words[a][address >> 2] |= model.pack_sample(hi, hq) << (32 * (address & 3))
    return words


def write_image(path, words):
    with open(path, "w") as handle:
        for a in range(4):
            for w in range(256):
                handle.write("%032x\n" % words[a][w])


def chinv_case(directory, name, rng, special, log2n, restart_log2n, noise_var, est_shift):
    estimates = estimate_image(rng, special)
    weights = model.weight_words(estimates, noise_var, est_shift)
    write_image(os.path.join(directory, name + ".est.hex"), estimates)
    write_image(os.path.join(directory, name + ".wgt.hex"), weights)
    with open(os.path.join(directory, name + ".par.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n%x\n" % (log2n, noise_var, est_shift, restart_log2n))


# ============================================================================
# Combiner cases
# ============================================================================

NONE = 0
EQ = 1
STAGING = 2


def load(partition):
    return 4 + partition


def random_term(rng, style):
    if style == "wide":
        return rng.randint(-(1 << 23), (1 << 23) - 1)
    if style == "edge":
        return rng.choice([-(1 << 23), (1 << 23) - 1, -(1 << 21), (1 << 21) + 31,
                           32, -32, 31, -33, 0, rng.randint(-(1 << 23), (1 << 23) - 1)])
    return rng.randint(-(1 << 19), (1 << 19) - 1)


def group_value(terms, mask, staging_value):
    selected = [terms[p] for p in range(4) if (mask >> p) & 1]
    return model.combine(selected, staging_value)


def combiner_case(directory, name, rng, slots):
    staging = [None] * 1024
    eq_lines = []
    ld_lines = []
    slot_lines = []
    for slot in slots:
        size = slot["size"]
        style = slot.get("style", "narrow")
        groups = slot["groups"]
        direct = slot.get("direct", 0)
        active = slot.get("active", 0) | direct
        for mask, _, _ in groups:
            active |= mask
        streams = []
        for _ in range(size):
            terms = []
            for p in range(4):
                if (active >> p) & 1:
                    terms.append((random_term(rng, style), random_term(rng, style)))
                else:
                    terms.append((0, 0))
            streams.append(terms)
        written = {}
        for address in range(size):
            terms = streams[address]
            for mask, use_staging, dest in groups:
                if dest == NONE:
                    continue
                value = group_value(terms, mask, staging[address] if use_staging else None)
                if dest == EQ:
                    eq_lines.append((value, address == 0, address == size - 1))
                elif dest == STAGING:
                    written[address] = value
                else:
                    ld_lines.append((dest - 4, value))
            if direct:
                partition = direct.bit_length() - 1
                value = model.combine([terms[partition]])
                eq_lines.append((value, address == 0, address == size - 1))
        for address, value in written.items():
            staging[address] = value
        config = []
        padded = list(groups) + [(0, 0, NONE)] * (2 - len(groups))
        for mask, use_staging, dest in padded:
            config += [mask, 1 if use_staging else 0, dest]
        config += [direct, active, size]
        slot_lines.append(" ".join("%x" % value for value in config))
        for terms in streams:
            slot_lines.append(" ".join("%012x" % model.pack_term(term) for term in terms))
    with open(os.path.join(directory, name + ".slots.txt"), "w") as handle:
        handle.write("%x\n" % len(slots))
        handle.write("\n".join(slot_lines) + "\n")
    with open(os.path.join(directory, name + ".eq.txt"), "w") as handle:
        handle.write("%x\n" % len(eq_lines))
        for (real, imag), first, last in eq_lines:
            handle.write("%08x %x %x\n" % (model.pack_sample(real, imag), int(first), int(last)))
    with open(os.path.join(directory, name + ".ld.txt"), "w") as handle:
        handle.write("%x\n" % len(ld_lines))
        for partition, (real, imag) in ld_lines:
            handle.write("%x %08x\n" % (partition, model.pack_sample(real, imag)))


def round_slots():
    return [
        {"size": 64, "groups": [(0b1111, False, EQ)], "style": "wide"},
        {"size": 64, "groups": [(0b1111, False, EQ)], "style": "edge"},
        {"size": 128, "groups": [(0b1110, False, STAGING)], "direct": 0b0001},
        {"size": 128, "groups": [(0b0001, True, load(2)), (0b1100, False, STAGING)], "direct": 0b0010},
        {"size": 128, "groups": [(0b0011, True, load(3)), (0b1100, False, STAGING)]},
        {"size": 128, "groups": [(0b0011, True, load(0)), (0b1000, False, STAGING)], "direct": 0b0100},
        {"size": 128, "groups": [(0b0111, True, load(1)), (0b1000, False, EQ)]},
        {"size": 64, "groups": [(0b0010, True, STAGING), (0b0101, False, EQ)], "style": "edge"},
        {"size": 64, "groups": [(0b0001, True, EQ), (0b0110, False, load(1))], "style": "edge"},
        {"size": 256, "groups": [(0b1111, False, STAGING)], "style": "wide"},
        {"size": 256, "groups": [(0b0000, False, NONE), (0b1001, True, EQ)], "active": 0b0110},
        {"size": 64, "groups": []},
        {"size": 1024, "groups": [(0b1111, False, EQ)]},
    ]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(directory, exist_ok=True)
    check_reciprocal()
    rng = random.Random(20261225)
    chinv_case(directory, "chinv_random", rng, [], 8, 6, rng.getrandbits(32), rng.randint(0, 15))
    chinv_case(directory, "chinv_edge", rng, edge_bins(), 6, 10, 0, 0)
    chinv_case(directory, "chinv_full", rng, edge_bins(), 10, 7, 0xFFFFFFFF, 15)
    combiner_case(directory, "comb_round", rng, round_slots())


if __name__ == "__main__":
    main()
