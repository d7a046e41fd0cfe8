#!/usr/bin/env python3
# ==============================================================================
#  scan_shift_sim.py : flush test of every scan chain
# ==============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_level

TOOL = "scan_shift_sim"
EXTRA_BITS = 96


def chain_lengths(path):
    if not os.path.exists(path):
        gate_level.fail(TOOL, f"chain report {path} does not exist")
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^scan_chain_(\w+)\s+(\d+)\s", line)
            if match:
                lengths[match.group(1)] = int(match.group(2))
    if not lengths:
        gate_level.fail(TOOL, f"no chains in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("design", help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("chains", help="chain report of the stitch stage")
    parser.add_argument("--partition", nargs=2, metavar=("DESIGN", "CHAINS"),
                        help="partition netlist or database and its chain report, for the top")
    parser.add_argument("--scratch", default="build/scan/shift", help="run folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    scratch = os.path.abspath(args.scratch)
    os.makedirs(scratch, exist_ok=True)
    sources = gate_level.cell_models(os.path.join(scratch, "cells"), TOOL)
    sources += gate_level.MACRO_MODELS
    design = gate_level.netlist(args.design, scratch, TOOL)
    sources.append(design)
    top = gate_level.top_module(design)
    lengths = chain_lengths(args.chains)

    # Chains and their expected lengths
    # At the top, chain c runs through chain c of partitions 0 to 3 before
    # the top's own piece.
    if args.partition:
        partition = gate_level.netlist(args.partition[0], scratch, TOOL)
        sources.append(partition)
        inner = chain_lengths(args.partition[1])
        for key in lengths:
            if key in inner:
                lengths[key] += 4 * inner[key]
    chains = []
    for key in sorted(lengths, key=lambda k: (not k.isdigit(), int(k) if k.isdigit() else 0)):
        if key.isdigit():
            chains.append((f"scan_{key}", f"scan_in[{key}]", f"scan_out[{key}]", lengths[key]))
        else:
            chains.append((f"scan_{key}", f"scan_{key}_in", f"scan_{key}_out", lengths[key]))

    # Stimulus
    generator = random.Random(args.seed)
    cycles = max(length for *_, length in chains) + EXTRA_BITS
    patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in chains]
    with open(os.path.join(scratch, "pattern.txt"), "w") as out:
        for n in range(cycles + 1):
            out.write("".join(str(patterns[i][n]) for i in reversed(range(len(chains)))) + "\n")

    # Testbench
    declared = gate_level.ports(design, top)
    if not declared:
        gate_level.fail(TOOL, f"no ports found for module {top}")
    width = len(chains)
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;", ""]
    connections = []
    for name, (direction, bits) in sorted(declared.items()):
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"    {kind} {vector}{name};")
        connections.append(f"        .{name}({name})")
    inputs = [f"{name}" for name, (direction, _) in declared.items()
              if direction == "input" and not name.startswith("clk_") and not name.startswith("scan_")]
    scan_out = ", ".join(chain[2] for chain in reversed(chains))
    scan_in_list = ", ".join(chain[1] for chain in reversed(chains))
    lines += [
        "",
        f"    reg [{width - 1}:0] pattern [0:{cycles}];",
        "    reg clock;",
        "    integer n;",
        "    integer log;",
        "",
        f"    {top} dut (",
        ",\n".join(connections),
        "    );",
        "",
    ]
    clocks = [name for name in declared if name.startswith("clk_")]
    for name in clocks:
        lines.append(f"    always @(*) {name} = clock;")
    lines += [
        "",
        "    initial begin",
        "        clock = 1'b0;",
        f"        $readmemb(\"pattern.txt\", pattern);",
        "        log = $fopen(\"scan_out.txt\", \"w\");",
    ]
    for name in inputs:
        value = "1'b1" if name.startswith("rst_") else "0"
        lines.append(f"        {name} = {value};")
    lines += [
        "        scan_en = 1'b1;",
        f"        {{{scan_in_list}}} = pattern[0];",
        "        #5;",
        f"        for (n = 1; n <= {cycles}; n = n + 1) begin",
        "            #5 clock = 1'b1;",
        "            #5 clock = 1'b0;",
        f"            $fwrite(log, \"%b\\n\", {{{scan_out}}});",
        f"            {{{scan_in_list}}} = pattern[n];",
        "        end",
        "        $fclose(log);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    bench = os.path.join(scratch, "scan_shift_bench.v")
    with open(bench, "w") as out:
        out.write("\n".join(lines) + "\n")

    gate_level.icarus(sources + [bench], "scan_shift_bench", scratch, TOOL)

    # Check
    # After n edges a chain of L flops shows the bit taken at edge n - L,
    # inverted once for every flop.
    with open(os.path.join(scratch, "scan_out.txt")) as log:
        samples = [line.strip() for line in log if line.strip()]
    if len(samples) != cycles:
        gate_level.fail(TOOL, f"{len(samples)} samples, {cycles} expected")
    failures = 0
    for index, (name, port_in, port_out, length) in enumerate(chains):
        column = [row[width - 1 - index] for row in samples]
        pattern = patterns[index]
        parity = length % 2
        expected = [str(pattern[n - length] ^ parity) for n in range(length, cycles + 1)]
        observed = column[length - 1:]
        if observed == expected:
            print(f"PASS  {name:<10} {port_in} to {port_out}, {length} flops, "
                  f"{'inverted' if parity else 'true'}")
            continue
        failures += 1
        found = "the pattern never emerges"
        for delay in range(1, cycles - EXTRA_BITS // 2):
            for flip in (0, 1):
                if all(column[n - 1] == str(pattern[n - delay] ^ flip) for n in range(delay, cycles + 1)):
                    found = f"the pattern emerges after {delay} cycles{' inverted' if flip else ''}"
        unknown = sum(1 for bit in observed if bit not in "01")
        print(f"FAIL  {name:<10} {port_in} to {port_out}, {length} flops expected: "
              f"{found}, {unknown} unknown bits")
    print(f"{TOOL}: {top} {'PASS' if not failures else 'FAIL'}: {len(chains) - failures} of "
          f"{len(chains)} chains shift, {cycles} cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
