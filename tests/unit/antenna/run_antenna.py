#!/usr/bin/env python3
# ============================================================================
# run_antenna.py
# Partition smoke test: stimulus, simulation, model check
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fde_model as model

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms", "asap7", "verilog", "stdcell",
                         "asap7sc7p5t_SEQ_RVT_TT_220101.v")


def make_inputs(rng, sizes):
    samples = []
    for size in sizes:
        block = []
        for _ in range(size):
            block.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        samples.append(block)
    weights = []
    for _ in range(256):
        bins = []
        for _ in range(4):
            bins.append(model.pack_weight(rng.randint(-4096, 4095), rng.randint(-4096, 4095),
                                          rng.randint(8, 40)))
        weights.append(model.pack_four(bins))
    loads = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(sizes[1])]
    return samples, weights, loads


def write_cases(directory, samples, weights, loads):
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for block in samples:
            for real, imag in block:
                handle.write("%06x\n" % model.pack_smp(real, imag))
    with open(os.path.join(directory, "weights.hex"), "w") as handle:
        for word in weights:
            handle.write("%032x\n" % word)
    with open(os.path.join(directory, "loads.hex"), "w") as handle:
        for real, imag in loads:
            handle.write("%08x\n" % model.pack_sample(real, imag))
    with open(os.path.join(directory, "twiddles.hex"), "w") as handle:
        for m in range(256):
            handle.write("%08x\n" % model.twiddle_word(m))


def simulate(directory, engine, engine_dir, log2n, log2n_b, seed, start_delay, reset_middle):
    libraries = []
    if engine_dir:
        libraries += ["-y", engine_dir]
    if engine == "standin":
        standin = os.path.join(ROOT, "build", "antenna", "standin")
        if not os.path.isfile(os.path.join(standin, "fde_engine.v")):
            raise SystemExit("ERROR no stand-in engine in " + standin)
        libraries += ["-y", standin]
    libraries += ["-y", os.path.join(ROOT, "rtl"), "-y", os.path.join(ROOT, "rtl", "models")]
    binary = os.path.join(directory, "tb_antenna.vvp")
    subprocess.run(["iverilog", "-g2005", "-s", "tb_antenna", "-o", binary] + libraries +
                   ["-l", KIT_CELLS, os.path.join(ROOT, "tests", "unit", "antenna", "tb_antenna.v")],
                   check=True)
    result = subprocess.run(["vvp", "-n", binary, "+cases=" + directory, "+log2n=%d" % log2n, "+log2n_b=%d" % log2n_b,
                             "+seed=%d" % seed, "+start_delay=%d" % start_delay,
                             "+reset_middle=%d" % reset_middle],
                            check=True, capture_output=True, text=True)
    return result.stdout


def make_halves(samples, loads, sizes):
    halves = []
    for index, block in enumerate(samples):
        half = model.Half()
        half.fill(block, sizes[index])
        halves.append(half)
    half = model.Half()
    half.load(loads, sizes[1])
    halves.append(half)
    return halves


def expected_slots(samples, weights, loads, sizes, transform):
    """Readout slot: (shifts, terms). Transform slot: (real, imag) after the transform."""
    halves = make_halves(samples, loads, sizes)
    transformed = {}
    if transform:
        for slot, half, inverse in ((2, halves[0], False), (3, halves[1], False),
                                    (4, halves[2], True), (5, halves[3], True)):
            half.transform(inverse)
            transformed[slot] = (half.real, half.imag, half.n)
    readouts = {
        3: (halves[0].shifts, halves[0].weighted_terms(weights)),
        4: (halves[1].shifts, halves[1].weighted_terms(weights)),
        5: (halves[2].shifts, halves[2].unweighted_terms()),
        6: (halves[3].shifts, halves[3].unweighted_terms()),
    }
    return readouts, transformed


def parse_word(text):
    # Rows above the block size are never written and read as unknown.
    if "x" in text or "z" in text:
        return None
    return int(text, 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", choices=["standin", "rtl"], default="rtl")
    parser.add_argument("--engine-dir", default="", help="searched before rtl/")
    parser.add_argument("--log2n", type=int, default=10)
    parser.add_argument("--log2n-b", type=int, default=0, help="size of blocks B and L")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-delay", type=int, default=4)
    parser.add_argument("--reset-middle", action="store_true",
                        help="reset in the middle of the first weighted readout, then rerun")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "antenna", "run"))
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    rng = random.Random(arguments.seed)
    log2n_b = arguments.log2n_b or arguments.log2n
    sizes = [arguments.log2n, log2n_b, arguments.log2n]
    samples, weights, loads = make_inputs(rng, [1 << n for n in sizes])
    write_cases(arguments.build, samples, weights, loads)

    log = simulate(arguments.build, arguments.engine, arguments.engine_dir, arguments.log2n,
                   log2n_b, arguments.seed, arguments.start_delay, int(arguments.reset_middle))
    errors = 0
    for line in log.splitlines():
        if line.startswith(("ERROR", "RESULT", "INFO")):
            print(line)
        if line.startswith("ERROR"):
            errors += 1
    if "RESULT" not in log:
        print("ERROR simulation did not finish")
        errors += 1

    # Transform results straight from the buffer, dumped as the engine finishes
    buffers = {}
    with open(os.path.join(arguments.build, "bins.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "restart":
                buffers = {}
            elif fields[0] == "buffer":
                words = [parse_word(word) for word in fields[3:7]]
                buffers.setdefault(int(fields[1]), {})[int(fields[2])] = words
    expected, transformed = expected_slots(samples, weights, loads, sizes,
                                           arguments.engine == "rtl")
    for slot, (real, imag, n) in sorted(transformed.items()):
        if slot not in buffers:
            print("ERROR slot %d: no buffer dump" % slot)
            errors += 1
            continue
        mismatches = 0
        for address in range(1 << n):
            word = model.word_of(address)
            value = buffers[slot][model.row(word)][model.bank(word)]
            if value is not None:
                value = (value >> (32 * (address & 1))) & 0xFFFFFFFF
            if value != model.pack_sample(real[address], imag[address]):
                if mismatches < 5:
                    print("ERROR slot %d buffer address %d: %s, model %08x" %
                          (slot, address, "unknown" if value is None else "%08x" % value,
                           model.pack_sample(real[address], imag[address])))
                mismatches += 1
        errors += mismatches
        print("INFO slot %d: transform result, %d mismatches" % (slot, mismatches))

    seen = {slot: [] for slot in expected}
    shifts = {}
    with open(os.path.join(arguments.build, "bins.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "restart":
                seen = {slot: [] for slot in expected}
                shifts = {}
            elif fields[0] == "shifts":
                shifts[int(fields[1])] = int(fields[2])
            elif fields[0] == "bin":
                slot = int(fields[1])
                if slot == 0:
                    continue
                if slot not in seen:
                    print("ERROR bin in slot %d without a readout" % slot)
                    errors += 1
                    continue
                seen[slot].append(int(fields[3], 16))

    for slot, (block_shifts, terms) in sorted(expected.items()):
        if shifts.get(slot) != block_shifts:
            print("ERROR slot %d: shifts %s, model %d" % (slot, shifts.get(slot), block_shifts))
            errors += 1
        if len(seen[slot]) != len(terms):
            print("ERROR slot %d: %d bins, expected %d" % (slot, len(seen[slot]), len(terms)))
            errors += 1
        mismatches = 0
        for address, (word, term) in enumerate(zip(seen[slot], terms)):
            if word != model.pack_term(term):
                if mismatches < 5:
                    print("ERROR slot %d address %d: %012x, model %012x" %
                          (slot, address, word, model.pack_term(term)))
                mismatches += 1
        errors += mismatches
        print("INFO slot %d: %d bins compared, %d mismatches, shifts %d" %
              (slot, len(seen[slot]), mismatches, block_shifts))

    print("PASS" if errors == 0 else "FAIL (%d errors)" % errors)
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
