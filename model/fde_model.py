# ============================================================================
# fde_model.py
# Bit-accurate reference model of luangwa-fde
# ============================================================================

import math

HALF_SIZE = 1024
HALF_WORDS = 512
ALL_ANTENNAS = 0b1111
FILL_EXPONENT = -3
LOAD_EXPONENT = -13


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat13(value):
    return saturate(value, 13)


def sat24(value):
    return saturate(value, 24)


def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnd_even(value, shift):
    if shift == 0:
        return value
    odd = (value >> shift) & 1
    return (value + (1 << (shift - 1)) - 1 + odd) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ============================================================================
# Headroom
# ============================================================================

def headroom(value):
    value = to_unsigned(value, 16)
    sign = value >> 15
    count = 0
    for bit in range(14, -1, -1):
        if (value >> bit) & 1 != sign:
            break
        count += 1
    return count


def block_headroom(real, imag, size):
    lowest = 15
    for address in range(size):
        lowest = min(lowest, headroom(real[address]), headroom(imag[address]))
    return lowest


# ============================================================================
# Twiddle table
# ============================================================================

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def twiddle_table():
    table = []
    for m in range(256):
        angle = 2.0 * math.pi * m / 1024.0
        cosine = round_half_away(16384.0 * math.cos(angle))
        sine = round_half_away(16384.0 * math.sin(angle))
        table.append((cosine, sine))
    return table


TWIDDLE = twiddle_table()


def twiddle_word(m):
    cosine, sine = TWIDDLE[m]
    return (to_unsigned(sine, 16) << 16) | to_unsigned(cosine, 16)


def cos_sin(angle):
    quadrant = (angle >> 8) & 3
    cosine, sine = TWIDDLE[angle & 255]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def rotate(real, imag, angle, inverse):
    cosine, sine = cos_sin(angle)
    if inverse:
        product_real = real * cosine - imag * sine
        product_imag = imag * cosine + real * sine
    else:
        product_real = real * cosine + imag * sine
        product_imag = imag * cosine - real * sine
    return sat16(rnd(product_real, 14)), sat16(rnd(product_imag, 14))


# ============================================================================
# Digit reversal
# ============================================================================

def drf(address, n):
    """Bin index held at physical address `address` after the FFT of size 2^n."""
    digits = n // 2
    odd = n & 1
    weight = 1 << n
    rest = address
    result = 0
    for position in range(digits):
        weight >>= 2
        digit = rest // weight
        rest -= digit * weight
        result += digit << (2 * position)
    if odd:
        result += rest << (2 * digits)
    return result


def drf_table(n):
    return [drf(address, n) for address in range(1 << n)]


def drf_inverse_table(n):
    table = [0] * (1 << n)
    for address, index in enumerate(drf_table(n)):
        table[index] = address
    return table


# ============================================================================
# Pass structure
# ============================================================================

def pass_list(n, inverse):
    """(radix, stride) of every pass in execution order."""
    size = 1 << n
    passes = []
    stride = size
    for _ in range(n // 2):
        stride //= 4
        passes.append((4, stride))
    if n & 1:
        passes.append((2, 1))
    if not inverse:
        return passes
    order = []
    if n & 1:
        order.append((2, size // 2))
        stride = size // 2
    else:
        stride = size
    for _ in range(n // 2):
        stride //= 4
        order.append((4, stride))
    return order


def pass_butterflies(n, inverse, radix, stride):
    """Physical addresses and twiddle angle index of every butterfly of one pass."""
    size = 1 << n
    span = radix * stride
    step = HALF_SIZE // span
    physical = drf_inverse_table(n) if inverse else None
    result = []
    for base in range(0, size, span):
        for j in range(stride):
            logical = [base + j + m * stride for m in range(radix)]
            if physical is not None:
                addresses = [physical[index] for index in logical]
            else:
                addresses = logical
            result.append((addresses, j * step))
    return result


# ============================================================================
# Butterflies
# ============================================================================

def butterfly4(x, angle, inverse):
    a0 = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    a1 = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    a2 = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    a3 = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    y0 = (a0[0] + a2[0], a0[1] + a2[1])
    y2 = (a0[0] - a2[0], a0[1] - a2[1])

    # -j * a3 = (a3.im, -a3.re)
    if inverse:
        y1 = (a1[0] - a3[1], a1[1] + a3[0])
        y3 = (a1[0] + a3[1], a1[1] - a3[0])
    else:
        y1 = (a1[0] + a3[1], a1[1] - a3[0])
        y3 = (a1[0] - a3[1], a1[1] + a3[0])

    z0 = (sat16(y0[0]), sat16(y0[1]))
    z1 = rotate(y1[0], y1[1], angle, inverse)
    z2 = rotate(y2[0], y2[1], 2 * angle, inverse)
    z3 = rotate(y3[0], y3[1], 3 * angle, inverse)
    return [z0, z1, z2, z3]


def butterfly2(x, angle, inverse):
    y0 = (x[0][0] + x[1][0], x[0][1] + x[1][1])
    y1 = (x[0][0] - x[1][0], x[0][1] - x[1][1])
    z0 = (sat16(y0[0]), sat16(y0[1]))
    z1 = rotate(y1[0], y1[1], angle, inverse)
    return [z0, z1]


# ============================================================================
# Transform
# ============================================================================

def transform(real, imag, n, inverse, headroom_in):
    """In-place FFT or IFFT on one half (lists of 1,024 ints). Returns (shifts, pass shifts)."""
    size = 1 << n
    current = headroom_in
    shifts = 0
    pass_shifts = []
    for radix, stride in pass_list(n, inverse):
        guard = 3 if radix == 4 else 2
        shift = max(0, guard - current)
        shifts += shift
        pass_shifts.append(shift)
        lowest = 15
        for addresses, angle in pass_butterflies(n, inverse, radix, stride):
            x = [(rnd_even(real[a], shift), rnd_even(imag[a], shift)) for a in addresses]
            if radix == 4:
                z = butterfly4(x, angle, inverse)
            else:
                z = butterfly2(x, angle, inverse)
            for a, (z_real, z_imag) in zip(addresses, z):
                real[a] = z_real
                imag[a] = z_imag
                lowest = min(lowest, headroom(z_real), headroom(z_imag))
        current = lowest
    assert all(-32768 <= v <= 32767 for v in real[:size] + imag[:size])
    return shifts, pass_shifts


def transform_cycles(n):
    size = 1 << n
    return len(pass_list(n, False)) * (size // 4 + 11)


# ============================================================================
# Bank map
# ============================================================================

def bank(word):
    even = 0
    odd = 0
    for bit in range(0, 9, 2):
        even ^= (word >> bit) & 1
    for bit in range(1, 9, 2):
        odd ^= (word >> bit) & 1
    return even | (odd << 1)


def row(word):
    return (word >> 2) & 127


def word_of(address):
    return address >> 1


def lane(address):
    return address & 1


def banks_distinct(words):
    return len(words) == 4 and len({bank(w) for w in words}) == 4


def natural_groups(n, inverse):
    """Four-word access groups of every pass, each a list of four word addresses.

    Radix 4: a butterfly whose two varying physical address bits lie above bit 0 touches four
    words at one lane and is paired with the butterfly on the other lane (address ^ 1). A
    butterfly on address bits 0 and 1 touches two whole words and is paired with the one at
    address ^ 4. Radix 2: a butterfly on address bit 0 fills one word, and the four
    butterflies at address ^ {0, 2, 4, 6} form the group.
    """
    groups_per_pass = []
    for radix, stride in pass_list(n, inverse):
        butterflies = pass_butterflies(n, inverse, radix, stride)
        owner = {}
        for index, (addresses, _) in enumerate(butterflies):
            for a in addresses:
                owner[a] = index
        varying = 0
        first = butterflies[0][0]
        for a in first:
            varying |= a ^ first[0]
        if radix == 4:
            partner_masks = [0, 1] if varying & 1 == 0 else [0, 4]
        else:
            assert varying == 1
            partner_masks = [0, 2, 4, 6]
        seen = set()
        groups = []
        for index, (addresses, _) in enumerate(butterflies):
            if index in seen:
                continue
            members = [owner[addresses[0] ^ mask] for mask in partner_masks]
            covered = set()
            for member in members:
                seen.add(member)
                covered.update(butterflies[member][0])
            words = sorted({word_of(a) for a in covered})
            assert len(covered) == 2 * len(words), "group does not fill whole words"
            groups.append(words)
        assert len(seen) == len(butterflies)
        groups_per_pass.append(groups)
    return groups_per_pass


# ============================================================================
# Buffer words
# ============================================================================

def pack_sample(real, imag):
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def unpack_sample(value):
    return to_signed(value, 16), to_signed(value >> 16, 16)


def pack_half(real, imag):
    words = []
    for w in range(HALF_WORDS):
        even = pack_sample(real[2 * w], imag[2 * w])
        odd = pack_sample(real[2 * w + 1], imag[2 * w + 1])
        words.append((odd << 32) | even)
    return words


def unpack_half(words):
    real = [0] * HALF_SIZE
    imag = [0] * HALF_SIZE
    for w, word in enumerate(words):
        real[2 * w], imag[2 * w] = unpack_sample(word & 0xFFFFFFFF)
        real[2 * w + 1], imag[2 * w + 1] = unpack_sample(word >> 32)
    return real, imag


# ============================================================================
# Fill and load
# ============================================================================

def pack_smp(real, imag):
    return (to_unsigned(imag, 12) << 12) | to_unsigned(real, 12)


def unpack_smp(value):
    return to_signed(value, 12), to_signed(value >> 12, 12)


def fill(real, imag, samples):
    """Write 12-bit (I, Q) samples to addresses 0..len-1. Returns the block headroom."""
    for address, (sample_real, sample_imag) in enumerate(samples):
        assert -2048 <= sample_real <= 2047 and -2048 <= sample_imag <= 2047
        real[address] = sample_real << 3
        imag[address] = sample_imag << 3
    return block_headroom(real, imag, len(samples))


def load(real, imag, values):
    """Write Q2.13 (I, Q) values from the combiner. Returns the block headroom."""
    for address, (value_real, value_imag) in enumerate(values):
        real[address] = value_real
        imag[address] = value_imag
    return block_headroom(real, imag, len(values))


# ============================================================================
# Channel inverse
# ============================================================================

def pack_weight(mu_real, mu_imag, exponent):
    return (exponent << 26) | (to_unsigned(mu_imag, 13) << 13) | to_unsigned(mu_real, 13)


def unpack_weight(value):
    return to_signed(value, 13), to_signed(value >> 13, 13), (value >> 26) & 63


def pack_four(values):
    word = 0
    for b, value in enumerate(values):
        word |= value << (32 * b)
    return word


def unpack_four(word):
    return [(word >> (32 * b)) & 0xFFFFFFFF for b in range(4)]


def masked(estimates, mask):
    """Estimates of the antennas not enabled in mask read as zero."""
    return [estimate if (mask >> a) & 1 else (0, 0) for a, estimate in enumerate(estimates)]


def channel_inverse(estimates, noise_var, est_shift, mask=ALL_ANTENNAS):
    """Weights (mu_i, mu_q, f) of one bin for the four antennas' (hi, hq) estimates."""
    estimates = masked(estimates, mask)
    power = sum(hi * hi + hq * hq for hi, hq in estimates)
    total = power + (noise_var & 0xFFFFFFFF)
    if total == 0:
        return [(0, 0, 0) for _ in estimates]
    leading = total.bit_length() - 1
    if leading <= 15:
        mantissa = total << (15 - leading)
    else:
        mantissa = total >> (leading - 15)
    assert 1 << 15 <= mantissa < 1 << 16
    reciprocal = ((1 << 31) - 1) // mantissa
    assert 1 << 15 <= reciprocal < 1 << 16
    exponent = min(63, leading + (est_shift & 15))
    weights = []
    for hi, hq in estimates:
        mu_real = sat13(rnd(hi * reciprocal, 19))
        mu_imag = sat13(rnd(-hq * reciprocal, 19))
        weights.append((mu_real, mu_imag, exponent))
    return weights


def weight_words(estimate_words, noise_var, est_shift, mask=ALL_ANTENNAS):
    """Weight words per antenna from estimate words per antenna (4 x 256 each)."""
    result = [[0] * 256 for _ in range(4)]
    for w in range(256):
        bins = [unpack_four(estimate_words[a][w]) for a in range(4)]
        per_bin = [[0] * 4 for _ in range(4)]
        for b in range(4):
            estimates = [unpack_sample(bins[a][b]) for a in range(4)]
            for a, (mu_real, mu_imag, exponent) in enumerate(
                    channel_inverse(estimates, noise_var, est_shift, mask)):
                per_bin[a][b] = pack_weight(mu_real, mu_imag, exponent)
        for a in range(4):
            result[a][w] = pack_four(per_bin[a])
    return result


def weight_at(weight_words_antenna, address):
    return unpack_weight(unpack_four(weight_words_antenna[address >> 2])[address & 3])


# ============================================================================
# Readout
# ============================================================================

def scale_term(value, shift):
    if shift >= 0:
        return sat24(value << shift)
    return sat24(asr(value, -shift))


def weighted_term(real, imag, weight, shifts):
    mu_real, mu_imag, exponent = weight
    product_real = real * mu_real - imag * mu_imag
    product_imag = real * mu_imag + imag * mu_real
    shift = shifts + 19 - exponent
    return scale_term(product_real, shift), scale_term(product_imag, shift)


def unweighted_term(real, imag, shifts, n):
    shift = shifts + 6 - (n + 1) // 2
    return scale_term(real, shift), scale_term(imag, shift)


def pack_term(term):
    return (to_unsigned(term[1], 24) << 24) | to_unsigned(term[0], 24)


# ============================================================================
# Combiner
# ============================================================================

def combine(terms, staging=None):
    total_real = sum(t[0] for t in terms)
    total_imag = sum(t[1] for t in terms)
    if staging is not None:
        total_real += 64 * staging[0]
        total_imag += 64 * staging[1]
    return sat16(rnd(total_real, 6)), sat16(rnd(total_imag, 6))


# ============================================================================
# Partition and block flow
# ============================================================================

class Half:
    def __init__(self):
        self.real = [0] * HALF_SIZE
        self.imag = [0] * HALF_SIZE
        self.n = 10
        self.headroom = 15
        self.shifts = 0

    def fill(self, samples, n):
        self.n = n
        self.headroom = fill(self.real, self.imag, samples)

    def load(self, values, n):
        self.n = n
        self.headroom = load(self.real, self.imag, values)

    def transform(self, inverse):
        self.shifts, _ = transform(self.real, self.imag, self.n, inverse, self.headroom)

    def weighted_terms(self, weights):
        return [weighted_term(self.real[a], self.imag[a], weight_at(weights, a), self.shifts)
                for a in range(1 << self.n)]

    def unweighted_terms(self):
        return [unweighted_term(self.real[a], self.imag[a], self.shifts, self.n)
                for a in range(1 << self.n)]


def antenna_terms(samples, weights, n):
    half = Half()
    half.fill(samples, n)
    half.transform(False)
    return half.weighted_terms(weights)


def enabled(mask):
    return [a for a in range(4) if (mask >> a) & 1]


# A masked antenna's weights have zero mantissas, so its terms are zero
# whatever its padded fill holds, and the sums run over the enabled antennas.
def masked_terms(samples, weights, n, mask):
    zero = [(0, 0)] * (1 << n)
    return [antenna_terms(samples[a], weights[a], n) if (mask >> a) & 1 else zero for a in range(4)]


def ofdm_block(samples, weights, n, mask=ALL_ANTENNAS):
    """eq_ words of one OFDM block: samples[a] is antenna a's list of N (I, Q)."""
    terms = masked_terms(samples, weights, n, mask)
    return [combine([terms[a][address] for a in enabled(mask)]) for address in range(1 << n)]


# Partitions in the staging partial of block index mod 4 (the rest complete the block).
SC_PARTIAL = {0: (1, 2, 3), 1: (2, 3), 2: (2, 3), 3: (3,)}


def sc_combination(terms, position, mask=ALL_ANTENNAS):
    partial = [a for a in SC_PARTIAL[position] if (mask >> a) & 1]
    complete = [a for a in enabled(mask) if a not in SC_PARTIAL[position]]
    values = []
    for address in range(len(terms[0])):
        staging = combine([terms[a][address] for a in partial])
        values.append(combine([terms[a][address] for a in complete], staging))
    return values


def sc_block(samples, weights, n, block_index, mask=ALL_ANTENNAS):
    """eq_ words of one single-carrier block (block_index counted from the mode start)."""
    terms = masked_terms(samples, weights, n, mask)
    values = sc_combination(terms, block_index % 4, mask)
    half = Half()
    half.load(values, n)
    half.transform(True)
    return [combine([term]) for term in half.unweighted_terms()]
