diff -ruN a/model/fde_model.py b/model/fde_model.py
--- a/model/fde_model.py	2026-12-26 19:07:53.979737702 +0000
+++ b/model/fde_model.py	2026-12-26 19:07:54.011739362 +0000
@@ -7,6 +7,7 @@
 
 HALF_SIZE = 1024
 HALF_WORDS = 512
+ALL_ANTENNAS = 0b1111
 FILL_EXPONENT = -3
 LOAD_EXPONENT = -13
 
@@ -438,8 +439,14 @@
     return [(word >> (32 * b)) & 0xFFFFFFFF for b in range(4)]
 
 
-def channel_inverse(estimates, noise_var, est_shift):
+def masked(estimates, mask):
+    """Estimates of the antennas not enabled in mask read as zero."""
+    return [estimate if (mask >> a) & 1 else (0, 0) for a, estimate in enumerate(estimates)]
+
+
+def channel_inverse(estimates, noise_var, est_shift, mask=ALL_ANTENNAS):
     """Weights (mu_i, mu_q, f) of one bin for the four antennas' (hi, hq) estimates."""
+    estimates = masked(estimates, mask)
     power = sum(hi * hi + hq * hq for hi, hq in estimates)
     total = power + (noise_var & 0xFFFFFFFF)
     if total == 0:
@@ -461,7 +468,7 @@
     return weights
 
 
-def weight_words(estimate_words, noise_var, est_shift):
+def weight_words(estimate_words, noise_var, est_shift, mask=ALL_ANTENNAS):
     """Weight words per antenna from estimate words per antenna (4 x 256 each)."""
     result = [[0] * 256 for _ in range(4)]
     for w in range(256):
@@ -470,7 +477,7 @@
         for b in range(4):
             estimates = [unpack_sample(bins[a][b]) for a in range(4)]
             for a, (mu_real, mu_imag, exponent) in enumerate(
-                    channel_inverse(estimates, noise_var, est_shift)):
+                    channel_inverse(estimates, noise_var, est_shift, mask)):
                 per_bin[a][b] = pack_weight(mu_real, mu_imag, exponent)
         for a in range(4):
             result[a][w] = pack_four(per_bin[a])
@@ -560,19 +567,30 @@
     return half.weighted_terms(weights)
 
 
-def ofdm_block(samples, weights, n):
+def enabled(mask):
+    return [a for a in range(4) if (mask >> a) & 1]
+
+
+# A masked antenna's weights have zero mantissas, so its terms are zero
+# whatever its padded fill holds, and the sums run over the enabled antennas.
+def masked_terms(samples, weights, n, mask):
+    zero = [(0, 0)] * (1 << n)
+    return [antenna_terms(samples[a], weights[a], n) if (mask >> a) & 1 else zero for a in range(4)]
+
+
+def ofdm_block(samples, weights, n, mask=ALL_ANTENNAS):
     """eq_ words of one OFDM block: samples[a] is antenna a's list of N (I, Q)."""
-    terms = [antenna_terms(samples[a], weights[a], n) for a in range(4)]
-    return [combine([terms[a][address] for a in range(4)]) for address in range(1 << n)]
+    terms = masked_terms(samples, weights, n, mask)
+    return [combine([terms[a][address] for a in enabled(mask)]) for address in range(1 << n)]
 
 
 # Partitions in the staging partial of block index mod 4 (the rest complete the block).
 SC_PARTIAL = {0: (1, 2, 3), 1: (2, 3), 2: (2, 3), 3: (3,)}
 
 
-def sc_combination(terms, position):
-    partial = SC_PARTIAL[position]
-    complete = [a for a in range(4) if a not in partial]
+def sc_combination(terms, position, mask=ALL_ANTENNAS):
+    partial = [a for a in SC_PARTIAL[position] if (mask >> a) & 1]
+    complete = [a for a in enabled(mask) if a not in SC_PARTIAL[position]]
     values = []
     for address in range(len(terms[0])):
         staging = combine([terms[a][address] for a in partial])
@@ -580,10 +598,10 @@
     return values
 
 
-def sc_block(samples, weights, n, block_index):
+def sc_block(samples, weights, n, block_index, mask=ALL_ANTENNAS):
     """eq_ words of one single-carrier block (block_index counted from the mode start)."""
-    terms = [antenna_terms(samples[a], weights[a], n) for a in range(4)]
-    values = sc_combination(terms, block_index % 4)
+    terms = masked_terms(samples, weights, n, mask)
+    values = sc_combination(terms, block_index % 4, mask)
     half = Half()
     half.load(values, n)
     half.transform(True)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 19:07:53.979906408 +0000
+++ b/model/test_model.py	2026-12-26 19:07:54.012193233 +0000
@@ -281,6 +281,71 @@
                             f"samples / gain, relative error {ratio:.4f}")
 
 
+# ============================================================================
+# Antenna mask
+# ============================================================================
+
+def test_antenna_mask(rng):
+    estimates = [(12000, -3000), (-700, 25000), (4000, 4000), (-32768, 100)]
+    noise = 5000
+    for mask in range(16):
+        weights = fde.channel_inverse(estimates, noise, 3, mask)
+        kept = [e if (mask >> a) & 1 else (0, 0) for a, e in enumerate(estimates)]
+        total = sum(hi * hi + hq * hq for hi, hq in kept) + noise
+        exponent = total.bit_length() - 1 + 3
+        ok = weights == fde.channel_inverse(kept, noise, 3)
+        ok = ok and all(w == (0, 0, exponent) for a, w in enumerate(weights) if not (mask >> a) & 1)
+        ok = ok and all(w[2] == exponent for w in weights)
+        check(ok, f"mask {mask:04b}: masked estimates read as zero, f = {exponent} from the enabled antennas")
+    check(fde.channel_inverse(estimates, 0, 7, 0) == [(0, 0, 0)] * 4,
+          "mask 0000 with NOISE_VAR 0: every weight 0 with f = 0")
+    check(fde.channel_inverse(estimates, 1 << 20, 2, 0) == [(0, 0, 22)] * 4,
+          "mask 0000 with NOISE_VAR 2^20: zero mantissas, f = 20 + EST_SHIFT")
+    check(fde.channel_inverse(estimates, noise, 3) == fde.channel_inverse(estimates, noise, 3, 0b1111),
+          "mask 1111 gives the weights of release 1.0")
+
+    # One enabled antenna of a flat channel: w = conj(h) / (|h|^2 + sigma^2)
+    weights = fde.channel_inverse([(0, 0), (0, 0), (16000, -12000), (0, 0)], 0, 0, 0b0100)
+    mu_real, mu_imag, exponent = weights[2]
+    ideal = complex(16000, 12000) / (16000 ** 2 + 12000 ** 2) * 2.0 ** (exponent - 3)
+    check(abs(complex(mu_real, mu_imag) - ideal) < 1.0,
+          f"one antenna enabled: mu {mu_real} {mu_imag} against {ideal.real:.1f} {ideal.imag:.1f}")
+
+    # Weighted readout of a masked partition is zero whatever its half holds,
+    # so the block equals the sum over the enabled antennas alone
+    n = 6
+    size = 1 << n
+    words = [[fde.pack_four([fde.pack_sample(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
+                             for _ in range(4)]) for _ in range(256)] for _ in range(4)]
+    samples = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(size)] for _ in range(4)]
+    for mask in (0b1111, 0b1011, 0b0111, 0b0001, 0b0000):
+        weights = fde.weight_words(words, 900, 5, mask)
+        full = [fde.antenna_terms(samples[a], weights[a], n) for a in range(4)]
+        silent = all(t == (0, 0) for a in range(4) if not (mask >> a) & 1 for t in full[a])
+        ofdm = fde.ofdm_block(samples, weights, n, mask)
+        ofdm_all = [fde.combine([full[a][address] for a in range(4)]) for address in range(size)]
+        single = [fde.sc_block(samples, weights, n, position, mask) for position in range(4)]
+        single_all = []
+        for position in range(4):
+            half = fde.Half()
+            half.load(fde.sc_combination(full, position), n)
+            half.transform(True)
+            single_all.append([fde.combine([term]) for term in half.unweighted_terms()])
+        check(silent and ofdm == ofdm_all and single == single_all,
+              f"mask {mask:04b}: masked terms are zero, OFDM and single-carrier blocks equal the "
+              f"sum over every partition")
+        if mask == 0:
+            check(all(v == (0, 0) for v in ofdm) and all(v == (0, 0) for block in single for v in block),
+                  "mask 0000: every OFDM and single-carrier output value is zero")
+
+    # Samples of a masked antenna are never read
+    weights = fde.weight_words(words, 900, 5, 0b1101)
+    hidden = [samples[0], None, samples[2], samples[3]]
+    check(fde.ofdm_block(hidden, weights, n, 0b1101) == fde.ofdm_block(samples, weights, n, 0b1101)
+          and fde.sc_block(hidden, weights, n, 1, 0b1101) == fde.sc_block(samples, weights, n, 1, 0b1101),
+          "mask 1101: the block does not depend on antenna 1's samples")
+
+
 def main():
     rng = random.Random(20240611)
     test_twiddle()
@@ -294,6 +359,7 @@
     test_saturation()
     test_channel_inverse()
     test_sc_path(rng)
+    test_antenna_mask(rng)
     print()
     if failures:
         print(f"{len(failures)} FAILED")
diff -ruN -x '*.hex' a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
--- a/tests/cases/gen_vectors.py	2026-12-26 19:07:53.982959736 +0000
+++ b/tests/cases/gen_vectors.py	2026-12-26 19:07:56.387450663 +0000
@@ -191,7 +191,7 @@
 def scenario(name, mode, sizes, seed, noise_db=30.0, zero_noise=False, zero_bins=(),
              fade_bins=(), mismatch_bins=(), flat=False, saturating_bins=False,
              noise_var_override=None, extra_shift=0, boost_bins=(), loud_symbols=(),
-             wide_estimates=False, symbol_scale=1.0):
+             wide_estimates=False, symbol_scale=1.0, masks=()):
     rng = random.Random(seed)
     single_carrier = mode == 1
     top = max(sizes)
@@ -237,6 +237,13 @@
     else:
         noise_var = int(round(sigma2 / 4 ** est_shift))
     weights = fde.weight_words(words, noise_var, est_shift)
+    masked_weights = {mask: fde.weight_words(words, noise_var, est_shift, mask) for mask in masks}
+
+    # After a drain the single-carrier split restarts, so a masked run keeps
+    # the output of every block for each of the four phases of its split.
+    phases = range(4) if single_carrier else [0]
+    masked_expected = {(mask, phase): [] for mask in masks for phase in phases}
+    masked_errors = {mask: [] for mask in masks}
 
     streams = [[] for _ in range(4)]
     block_shifts = []
@@ -287,6 +294,18 @@
         errors.append(10 * math.log10(np.mean(np.abs(got[usable] - reference[usable]) ** 2) /
                                       np.mean(np.abs(reference[usable]) ** 2)))
 
+        for mask in masks:
+            for phase in phases:
+                if single_carrier:
+                    out = fde.sc_block(block, masked_weights[mask], n, (index - phase) % 4, mask)
+                else:
+                    out = fde.ofdm_block(block, masked_weights[mask], n, mask)
+                masked_expected[(mask, phase)] += out
+            if mask:
+                got = np.array([complex(*o) for o in masked_expected[(mask, 0)][-size:]]) / 8192.0
+                masked_errors[mask].append(10 * math.log10(np.mean(np.abs(got - reference) ** 2) /
+                                                           np.mean(np.abs(reference) ** 2)))
+
     if boost_bins:
         # Every antenna's block exponent differs between the two blocks, and
         # the addresses of unchanged bins are flagged for the bench
@@ -316,6 +335,16 @@
               [w for antenna in weights for w in antenna], 32)
     write_hex(f"sys_{name}.eq.hex", f"{label}, expected eq_data per block in address order",
               [fde.pack_sample(*o) for o in expected], 8)
+    for (mask, phase), values in masked_expected.items():
+        suffix = f"{mask:04b}_{phase}" if single_carrier else f"{mask:04b}"
+        split = f", split from block {phase}" if single_carrier else ""
+        write_hex(f"sys_{name}.eq{suffix}.hex",
+                  f"{label}, expected eq_data per block with ANT_EN {mask:04b}{split}",
+                  [fde.pack_sample(*o) for o in values], 8)
+    for mask in masks:
+        if mask:
+            print(f"{'':11s} ANT_EN {mask:04b}  error vs ideal {min(masked_errors[mask]):6.1f} .. "
+                  f"{max(masked_errors[mask]):6.1f} dB")
     print(f"{name:11s} blocks {len(sizes):2d}  NOISE_VAR {noise_var:10d}  EST_SHIFT {est_shift}  "
           f"error vs ideal {min(errors):6.1f} .. {max(errors):6.1f} dB")
 
@@ -339,6 +368,11 @@
     scenario("sc_loud", 1, [64] * 4, 19, loud_symbols=(3, 17, 30, 41, 50, 60))
     scenario("bpoint", 0, [1024] * 2, 17, zero_noise=True, flat=True,
              boost_bins=tuple(range(100, 1024, 64)))
+
+    # Revision 1.1: every block under each antenna mask that a run applies
+    scenario("mask_ofdm", 0, [256] * 8, 21, masks=(0b1011, 0b0010, 0b1101))
+    scenario("mask_sc", 1, [256] * 8, 22,
+             masks=(0b1011, 0b1000, 0b1110, 0b1101, 0b0111, 0b0011, 0b0001, 0b0010, 0b0100))
     total = sum(os.path.getsize(os.path.join(HERE, f)) for f in os.listdir(HERE) if f.endswith(".hex"))
     print(f"vector files: {total / 1e6:.2f} MB")
     return 0
