#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-tests of the luangwa-fde reference model
# ============================================================================

import math
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as fde

failures = []


def check(condition, message):
    status = "pass" if condition else "FAIL"
    print(f"{status}  {message}")
    if not condition:
        failures.append(message)


# ============================================================================
# Error bounds of the block floating point schedule
# ============================================================================

# Rounding noise variance per output component of one pass, in that pass's output LSB:
# r input components rounded at the shift, then the twiddle rounding and table error.
def noise_sigma(passes, shifts):
    variance = 0.0
    for radix, shift in zip(passes, shifts):
        gain = radix / 4.0 ** shift
        variance = variance * gain + (radix / 12.0 if shift else 0.0) + 0.2
    return math.sqrt(variance)


# Hard bound per component: every rounding at its extreme and every error aligned.
def worst_error(passes, shifts):
    error = 0.0
    for radix, shift in zip(passes, shifts):
        error = radix * math.sqrt(2.0) * (error / 2 ** shift + (0.5 if shift else 0.0)) + 1.5
    return error


def random_half(rng, size, low, high):
    real = [rng.randint(-32768, 32767) for _ in range(fde.HALF_SIZE)]
    imag = [rng.randint(-32768, 32767) for _ in range(fde.HALF_SIZE)]
    for address in range(size):
        real[address] = rng.randint(low, high)
        imag[address] = rng.randint(low, high)
    return real, imag


def component_errors(got, reference):
    difference = got - reference
    both = np.concatenate([difference.real, difference.imag])
    return math.sqrt(float(np.mean(both ** 2))), float(np.max(np.abs(both)))


# ============================================================================
# Twiddle table
# ============================================================================

def test_twiddle():
    table = fde.TWIDDLE
    check(table[0] == (16384, 0) and len(table) == 256, "twiddle entry 0 is (16384, 0), 256 entries")
    worst = 0.0
    for angle in range(1024):
        cosine, sine = fde.cos_sin(angle)
        worst = max(worst, abs(cosine - 16384 * math.cos(2 * math.pi * angle / 1024)),
                    abs(sine - 16384 * math.sin(2 * math.pi * angle / 1024)))
    check(worst <= 0.5, f"quarter-wave reconstruction within 0.5 LSB at all 1,024 angles ({worst:.3f})")
    check(fde.twiddle_word(1) == (fde.to_unsigned(table[1][1], 16) << 16) | table[1][0],
          "twiddle word layout {S, C}")


# ============================================================================
# Digit reversal and transforms against numpy
# ============================================================================

def test_drf():
    for n in range(6, 11):
        table = fde.drf_table(n)
        inverse = fde.drf_inverse_table(n)
        ok = sorted(table) == list(range(1 << n))
        ok = ok and all(table[inverse[i]] == i for i in range(1 << n))
        check(ok, f"drF is a permutation at n = {n}")


def test_fft(rng):
    cases = [("full scale", -32768, 32767), ("fill-like", -16384, 16376), ("small", -8, 8)]
    for n in range(6, 11):
        size = 1 << n
        passes = [radix for radix, _ in fde.pass_list(n, False)]
        for label, low, high in cases:
            real, imag = random_half(rng, size, low, high)
            untouched = (real[size:], imag[size:])
            x = np.array(real[:size]) + 1j * np.array(imag[:size])
            headroom = fde.block_headroom(real, imag, size)
            shifts, pass_shifts = fde.transform(real, imag, n, False, headroom)
            got = np.array(real[:size]) + 1j * np.array(imag[:size])
            reference = np.fft.fft(x)[fde.drf_table(n)] / 2.0 ** shifts
            rms, peak = component_errors(got, reference)
            sigma = noise_sigma(passes, pass_shifts)
            bound = worst_error(passes, pass_shifts)
            check(rms <= 2 * sigma and peak <= bound and untouched == (real[size:], imag[size:]),
                  f"FFT n = {n} {label}: shifts {shifts} {pass_shifts}, error rms {rms:.2f} "
                  f"(<= {2 * sigma:.2f}) max {peak:.1f} (<= {bound:.1f}) LSB")


def test_ifft(rng):
    for n in range(6, 11):
        size = 1 << n
        passes = [radix for radix, _ in fde.pass_list(n, True)]
        real, imag = random_half(rng, size, -32768, 32767)
        physical = np.array(real[:size]) + 1j * np.array(imag[:size])
        natural = np.zeros(size, complex)
        natural[fde.drf_table(n)] = physical
        headroom = fde.block_headroom(real, imag, size)
        shifts, pass_shifts = fde.transform(real, imag, n, True, headroom)
        got = np.array(real[:size]) + 1j * np.array(imag[:size])
        reference = np.fft.ifft(natural) * size / 2.0 ** shifts
        rms, peak = component_errors(got, reference)
        sigma = noise_sigma(passes, pass_shifts)
        bound = worst_error(passes, pass_shifts)
        check(rms <= 2 * sigma and peak <= bound,
              f"IFFT n = {n}: natural time order, shifts {shifts} {pass_shifts}, error rms "
              f"{rms:.2f} (<= {2 * sigma:.2f}) max {peak:.1f} (<= {bound:.1f}) LSB")


# FFT of Q2.13 samples, IFFT of the result in place, unweighted readout and combiner.
def test_round_trip(rng):
    for n in range(6, 11):
        size = 1 << n
        # The unweighted readout scales by 2^floor(n/2), so the input is scaled down to match
        gain = 1 << (n // 2)
        span = 8192 // gain
        values = [(rng.randint(-span, span - 1), rng.randint(-span, span - 1)) for _ in range(size)]
        half = fde.Half()
        half.load(values, n)
        forward_shifts, forward_pass = fde.transform(half.real, half.imag, n, False, half.headroom)
        headroom = fde.block_headroom(half.real, half.imag, size)
        inverse_shifts, inverse_pass = fde.transform(half.real, half.imag, n, True, headroom)
        half.shifts = forward_shifts + inverse_shifts
        out = [fde.combine([term]) for term in half.unweighted_terms()]
        errors = [v for o, x in zip(out, values) for v in (o[0] - gain * x[0], o[1] - gain * x[1])]
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        peak = max(abs(e) for e in errors)

        # FFT noise spreads over every sample, IFFT noise arrives at its own LSB
        forward_sigma = noise_sigma([r for r, _ in fde.pass_list(n, False)], forward_pass)
        inverse_sigma = noise_sigma([r for r, _ in fde.pass_list(n, True)], inverse_pass)
        lsb = 2.0 ** (half.shifts - (n + 1) // 2)
        sigma = math.sqrt(forward_sigma ** 2 * 4.0 ** forward_shifts * gain ** 2 / size
                          + (inverse_sigma * lsb) ** 2 + 1.0 / 12.0)
        bound = (6 * forward_sigma * 2.0 ** forward_shifts * gain / math.sqrt(size)
                 + worst_error([r for r, _ in fde.pass_list(n, True)], inverse_pass) * lsb + 1)
        check(rms <= 2 * sigma and peak <= bound,
              f"IFFT(FFT(x)) Q2.13 n = {n}: shifts {forward_shifts} + {inverse_shifts}, error rms "
              f"{rms:.2f} (<= {2 * sigma:.2f}) max {peak} (<= {bound:.0f}) LSB of 2^-13")


def test_extreme_block():
    for n in range(6, 11):
        for inverse in (False, True):
            size = 1 << n
            real = [-32768] * fde.HALF_SIZE
            imag = [-32768] * fde.HALF_SIZE
            shifts, _ = fde.transform(real, imag, n, inverse, 0)
            nonzero = [a for a in range(size) if real[a] or imag[a]]
            value = -32768 * size / 2.0 ** shifts
            check(nonzero == [0] and real[0] == imag[0] == round(value),
                  f"{'IFFT' if inverse else 'FFT'} n = {n} of constant -32768: one value "
                  f"{real[0]} at address 0, shifts {shifts}")


# ============================================================================
# Bank map
# ============================================================================

def test_bank_map():
    for n in range(6, 11):
        for inverse in (False, True):
            groups = fde.natural_groups(n, inverse)
            ok = all(fde.banks_distinct(words) for groups_of_pass in groups for words in groups_of_pass)
            count = sum(len(g) for g in groups)
            check(ok, f"bank map n = {n} {'IFFT' if inverse else 'FFT'}: {count} four-word groups "
                      f"over {len(groups)} passes, every group in four banks")
    check(not fde.banks_distinct([0, 1, 4, 5]) and fde.banks_distinct([0, 1, 2, 3]),
          "bank check rejects words 0, 1, 4, 5 (two in bank 0) and accepts 0..3")
    rows = {(fde.bank(w), fde.row(w)) for w in range(512)}
    check(len(rows) == 512, "bank and row address every word of a half once")


# ============================================================================
# Headroom, saturation and rounding
# ============================================================================

def test_headroom_and_rounding():
    pairs = [(0, 15), (-1, 15), (-32768, 0), (32767, 0), (16384, 0), (16383, 1), (-16384, 1),
             (-16385, 0), (1, 14), (-2, 14), (4095, 3), (-4096, 3)]
    check(all(fde.headroom(v) == h for v, h in pairs), "headroom of edge values")
    check([fde.rnd(v, 1) for v in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2],
          "rnd rounds halves toward plus infinity")
    check([fde.rnd_even(v, 1) for v in (-3, -2, -1, 1, 3, 5)] == [-2, -1, 0, 0, 2, 2]
          and [fde.rnd_even(v, 2) for v in (2, 6, -2, -6, 7)] == [0, 2, 0, -2, 2],
          "rnd_even rounds halves to the even neighbour")
    check(fde.rnd(7, 0) == 7 and fde.asr(-5, 1) == -3, "rnd with s = 0 and floor shift")


def test_saturation():
    check(fde.scale_term(1 << 29, 0) == (1 << 23) - 1 and fde.scale_term(-(1 << 29), 0) == -(1 << 23),
          "term saturates to 24 bits at k = 0")
    check(fde.scale_term(1, 30) == (1 << 23) - 1 and fde.scale_term(-1, 34) == -(1 << 23),
          "term saturates after a left shift")
    check(fde.scale_term(-1, -5) == -1 and fde.scale_term(31, -5) == 0,
          "term right shift truncates toward minus infinity")
    check(fde.weighted_term(32767, 0, (4095, 0, 0), 15) == ((1 << 23) - 1, 0),
          "weighted term saturates at k = 34")
    big = (1 << 23) - 1
    check(fde.combine([(big, -big - 1)] * 4) == (32767, -32768), "combiner saturates to Q2.13")
    check(fde.combine([(-32, 31)]) == (0, 0) and fde.combine([(-33, 32)]) == (-1, 1),
          "combiner rounds at 2^-14")
    check(fde.combine([(10, 0)], (100, -5)) == (100, -5), "staging value enters as v * 64")


def test_channel_inverse():
    check(fde.channel_inverse([(0, 0)] * 4, 0, 7) == [(0, 0, 0)] * 4, "D = 0 gives zero weights, f = 0")
    check(fde.channel_inverse([(0, 0)] * 4, 1, 0) == [(0, 0, 0)] * 4, "estimates 0 with noise 1: weights 0, f = 0")
    weights = fde.channel_inverse([(32767, -32768), (0, 0), (0, 0), (0, 0)], 0, 0)
    check(weights[0] == (2048, 2048, 30), f"single large estimate {weights[0]}")
    weights = fde.channel_inverse([(-32768, 32767), (0, 0), (0, 0), (0, 0)], 0, 15)
    check(weights[0][2] == 30 + 15, f"exponent L + EST_SHIFT = {weights[0][2]}")
    weights = fde.channel_inverse([(32767, 0), (0, -32768), (0, 0), (0, 0)], 0, 0)
    check(weights[:2] == [(2048, 0, 30), (0, 2048, 30)], f"two antennas, conjugate {weights[:2]}")
    weights = fde.channel_inverse([(32767, 0), (0, 0), (0, 0), (0, 0)], 65535, 0)
    check(weights[0] == (4095, 0, 30), f"mu_i saturates at 4095 for D = 2^30 {weights[0]}")
    weights = fde.channel_inverse([(0, -32768), (0, 0), (0, 0), (0, 0)], 0, 0)
    check(weights[0] == (0, 4095, 30), f"mu_q saturates at 4095 for hq = -32768 {weights[0]}")
    weights = fde.channel_inverse([(-32768, 0), (0, 0), (0, 0), (0, 0)], 0, 0)
    check(weights[0] == (-4096, 0, 30), f"mu at -4096 exactly for hi = -32768 {weights[0]}")
    weights = fde.channel_inverse([(32767, 0), (0, 0), (0, 0), (0, 0)], (1 << 32) - 1, 0)
    check(weights[0][2] == 32, f"noise variance of 2^32 - 1 {weights[0]}")
    worst = 0
    rng = random.Random(5)
    for _ in range(2000):
        estimates = [(rng.randint(-32768, 32767) >> rng.randint(0, 15),
                      rng.randint(-32768, 32767) >> rng.randint(0, 15)) for _ in range(4)]
        noise = rng.choice([0, 1, rng.randint(0, (1 << 32) - 1)])
        total = sum(hi * hi + hq * hq for hi, hq in estimates) + noise
        for (hi, hq), (mu_real, mu_imag, exponent) in zip(estimates, fde.channel_inverse(estimates, noise, 0)):
            if total == 0:
                continue
            ideal = complex(hi, -hq) / total * 2.0 ** exponent * 2 ** -3
            worst = max(worst, abs(complex(mu_real, mu_imag) - ideal))
    check(worst < 1.0, f"mu agrees with conj(h) / D * 2^(f - 3) within 1 LSB ({worst:.3f})")
    words = fde.weight_words([[fde.pack_four([fde.pack_sample(100, -200)] * 4)] * 256] * 4, 0, 2)
    check(fde.weight_at(words[3], 1023) == fde.channel_inverse([(100, -200)] * 4, 0, 2)[3],
          "weight word packing {f, mu_q, mu_i}")


def test_sc_path(rng):
    # Flat unit channel: the estimate equals the gain that the scaled samples see
    n = 8
    size = 1 << n
    samples = [(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(size)]
    gain = 4096
    estimate_words = [[fde.pack_four([fde.pack_sample(gain, 0)] * 4)] * 256 for _ in range(4)]
    weights = fde.weight_words(estimate_words, 0, 0)
    for position in range(4):
        out = fde.sc_block([samples] * 4, weights, n, position)
        expected = np.array([complex(*s) for s in samples]) * 8192 / gain * (1 << (n // 2))
        got = np.array([complex(*o) for o in out])
        ratio = np.linalg.norm(got - expected) / np.linalg.norm(expected)
        check(ratio < 0.01, f"single-carrier block, split {fde.SC_PARTIAL[position]}: output = "
                            f"samples / gain, relative error {ratio:.4f}")


# ============================================================================
# Antenna mask
# ============================================================================

def test_antenna_mask(rng):
    estimates = [(12000, -3000), (-700, 25000), (4000, 4000), (-32768, 100)]
    noise = 5000
    for mask in range(16):
        weights = fde.channel_inverse(estimates, noise, 3, mask)
        kept = [e if (mask >> a) & 1 else (0, 0) for a, e in enumerate(estimates)]
        total = sum(hi * hi + hq * hq for hi, hq in kept) + noise
        exponent = total.bit_length() - 1 + 3
        ok = weights == fde.channel_inverse(kept, noise, 3)
        ok = ok and all(w == (0, 0, exponent) for a, w in enumerate(weights) if not (mask >> a) & 1)
        ok = ok and all(w[2] == exponent for w in weights)
        check(ok, f"mask {mask:04b}: masked estimates read as zero, f = {exponent} from the enabled antennas")
    check(fde.channel_inverse(estimates, 0, 7, 0) == [(0, 0, 0)] * 4,
          "mask 0000 with NOISE_VAR 0: every weight 0 with f = 0")
    check(fde.channel_inverse(estimates, 1 << 20, 2, 0) == [(0, 0, 22)] * 4,
          "mask 0000 with NOISE_VAR 2^20: zero mantissas, f = 20 + EST_SHIFT")
    check(fde.channel_inverse(estimates, noise, 3) == fde.channel_inverse(estimates, noise, 3, 0b1111),
          "mask 1111 gives the weights of release 1.0")

    # One enabled antenna of a flat channel: w = conj(h) / (|h|^2 + sigma^2)
    weights = fde.channel_inverse([(0, 0), (0, 0), (16000, -12000), (0, 0)], 0, 0, 0b0100)
    mu_real, mu_imag, exponent = weights[2]
    ideal = complex(16000, 12000) / (16000 ** 2 + 12000 ** 2) * 2.0 ** (exponent - 3)
    check(abs(complex(mu_real, mu_imag) - ideal) < 1.0,
          f"one antenna enabled: mu {mu_real} {mu_imag} against {ideal.real:.1f} {ideal.imag:.1f}")

    # Weighted readout of a masked partition is zero whatever its half holds,
    # so the block equals the sum over the enabled antennas alone
    n = 6
    size = 1 << n
    words = [[fde.pack_four([fde.pack_sample(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                             for _ in range(4)]) for _ in range(256)] for _ in range(4)]
    samples = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(size)] for _ in range(4)]
    for mask in (0b1111, 0b1011, 0b0111, 0b0001, 0b0000):
        weights = fde.weight_words(words, 900, 5, mask)
        full = [fde.antenna_terms(samples[a], weights[a], n) for a in range(4)]
        silent = all(t == (0, 0) for a in range(4) if not (mask >> a) & 1 for t in full[a])
        ofdm = fde.ofdm_block(samples, weights, n, mask)
        ofdm_all = [fde.combine([full[a][address] for a in range(4)]) for address in range(size)]
        single = [fde.sc_block(samples, weights, n, position, mask) for position in range(4)]
        single_all = []
        for position in range(4):
            half = fde.Half()
            half.load(fde.sc_combination(full, position), n)
            half.transform(True)
            single_all.append([fde.combine([term]) for term in half.unweighted_terms()])
        check(silent and ofdm == ofdm_all and single == single_all,
              f"mask {mask:04b}: masked terms are zero, OFDM and single-carrier blocks equal the "
              f"sum over every partition")
        if mask == 0:
            check(all(v == (0, 0) for v in ofdm) and all(v == (0, 0) for block in single for v in block),
                  "mask 0000: every OFDM and single-carrier output value is zero")

    # Samples of a masked antenna are never read
    weights = fde.weight_words(words, 900, 5, 0b1101)
    hidden = [samples[0], None, samples[2], samples[3]]
    check(fde.ofdm_block(hidden, weights, n, 0b1101) == fde.ofdm_block(samples, weights, n, 0b1101)
          and fde.sc_block(hidden, weights, n, 1, 0b1101) == fde.sc_block(samples, weights, n, 1, 0b1101),
          "mask 1101: the block does not depend on antenna 1's samples")


def main():
    rng = random.Random(20240611)
    test_twiddle()
    test_drf()
    test_fft(rng)
    test_ifft(rng)
    test_round_trip(rng)
    test_extreme_block()
    test_bank_map()
    test_headroom_and_rounding()
    test_saturation()
    test_channel_inverse()
    test_sc_path(rng)
    test_antenna_mask(rng)
    print()
    if failures:
        print(f"{len(failures)} FAILED")
        return 1
    print("all model tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
