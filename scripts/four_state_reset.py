#!/usr/bin/env python3
# ==============================================================================
#  four_state_reset.py : control outputs known after reset, from X
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_level

TOOL = "four_state_reset"
CORE_PERIOD = 1.176
CFG_PERIOD = 10.0
CHECK_CYCLES = 400

# ------------------------------------------------------------------------------
#  Levels
# ------------------------------------------------------------------------------

# Inputs held idle are 0 (eq_ready 1), every other input stays X. A qualified
# output is checked only while its valid is high. The partition's reset is
# synchronous and lasts the 3 core edges of the specification's budget that
# lie behind the top's reset synchronizer (boundary register, gate latch and
# one more edge); the top's pins get 4 and 3 clk_cfg periods.
LEVELS = {
    "fde_antenna": {
        "idle": {"smp_valid": 0, "wgt_valid": 0, "twd_valid": 0, "seq_start": 0,
                 "seq_transform": 0, "seq_inverse": 0, "seq_readout": 0, "seq_refill": 0,
                 "seq_stall": 0, "ld_valid": 0, "scan_en": 0},
        "resets": {"rst_core_n": 3 * CORE_PERIOD},
        "control": ["smp_ready", "twd_ready", "seq_done", "bin_valid"],
        "qualified": {"bin_first": "bin_valid", "bin_last": "bin_valid"},
    },
    "fde_top": {
        "idle": {"smp_valid": 0, "est_valid": 0, "eq_ready": 1, "cfg_req": 0, "scan_en": 0},
        "resets": {"rst_core_n": 4 * CFG_PERIOD, "rst_cfg_n": 3 * CFG_PERIOD},
        "control": ["smp_ready", "est_ready", "eq_valid", "cfg_ack"],
        "qualified": {"eq_first": "eq_valid", "eq_last": "eq_valid", "cfg_rdata": "cfg_ack"},
    },
}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a synthesized netlist.")
    parser.add_argument("netlist", help="synthesized netlist of the level (.v or .odb)")
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--scratch", default="build/scan/reset", help="run folder")
    args = parser.parse_args()

    scratch = os.path.abspath(args.scratch)
    os.makedirs(scratch, exist_ok=True)
    sources = gate_level.cell_models(os.path.join(scratch, "cells"), TOOL)
    sources += gate_level.MACRO_MODELS
    design = gate_level.netlist(args.netlist, scratch, TOOL)
    sources.append(design)
    top = gate_level.top_module(design)
    if top not in LEVELS:
        gate_level.fail(TOOL, f"module {top} is not a level of the design")
    level = LEVELS[top]
    if top == "fde_top":
        if not args.partition:
            gate_level.fail(TOOL, "the top needs --partition")
        sources.append(gate_level.netlist(args.partition, scratch, TOOL))

    declared = gate_level.ports(design, top)
    watched = level["control"] + list(level["qualified"])
    missing = [name for name in watched + list(level["resets"]) if name not in declared]
    if missing:
        gate_level.fail(TOOL, f"ports missing from {top}: {' '.join(missing)}")

    # Testbench
    # Every input is X for the first 5 ns. The resets then assert together,
    # off both clock edges, and each is released after its minimum length.
    start = 5.3
    release = start + max(level["resets"].values())
    finish = release + CHECK_CYCLES * CORE_PERIOD
    lines = ["`timescale 1ns/1ps", "module four_state_bench;", ""]
    connections = []
    for name, (direction, bits) in sorted(declared.items()):
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"    {kind} {vector}{name};")
        connections.append(f"        .{name}({name})")
    lines += ["", f"    {top} dut (", ",\n".join(connections), "    );", ""]

    lines += ["    initial begin", "        clk_core = 1'b0;",
              f"        forever #{CORE_PERIOD / 2:.3f} clk_core = ~clk_core;", "    end", ""]
    if "clk_cfg" in declared:
        lines += ["    initial begin", "        clk_cfg = 1'b0;", "        #3.1;",
                  f"        forever #{CFG_PERIOD / 2:.3f} clk_cfg = ~clk_cfg;", "    end", ""]

    lines += ["    initial begin", "        #5.0;"]
    for name, value in sorted(level["idle"].items()):
        lines.append(f"        {name} = {value};")
    lines.append("    end")
    for name, length in sorted(level["resets"].items()):
        lines += ["", "    initial begin", f"        #{start:.3f} {name} = 1'b0;",
                  f"        #{length:.3f} {name} = 1'b1;", "    end"]

    lines += ["", "    integer log;", "    initial begin", "        log = $fopen(\"outputs.txt\", \"w\");",
              f"        #{release:.3f};", "        @(negedge clk_core);",
              f"        repeat ({CHECK_CYCLES}) begin"]
    fields = " ".join(["%.3f"] + ["%b"] * len(watched))
    lines += [f"            $fwrite(log, \"{fields}\\n\", $realtime, {', '.join(watched)});",
              "            @(negedge clk_core);", "        end", "        $fclose(log);",
              "        $finish;", "    end", "", "endmodule"]
    bench = os.path.join(scratch, "four_state_bench.v")
    with open(bench, "w") as out:
        out.write("\n".join(lines) + "\n")

    gate_level.icarus(sources + [bench], "four_state_bench", scratch, TOOL)

    # Check
    with open(os.path.join(scratch, "outputs.txt")) as log:
        rows = [line.split() for line in log if line.strip()]
    if len(rows) != CHECK_CYCLES:
        gate_level.fail(TOOL, f"{len(rows)} samples, {CHECK_CYCLES} expected")
    first_unknown = {}
    for row in rows:
        values = dict(zip(watched, row[1:]))
        for name in watched:
            valid = level["qualified"].get(name)
            if valid and values[valid] != "1":
                continue
            if any(bit not in "01" for bit in values[name]) and name not in first_unknown:
                first_unknown[name] = (float(row[0]), values[name])
    for name in watched:
        if name in first_unknown:
            time, value = first_unknown[name]
            print(f"FAIL  {name:<10} {value} at {time:.3f} ns, {time - release:.3f} ns after release")
        else:
            print(f"PASS  {name:<10} known for {CHECK_CYCLES} core cycles after release")
    reset_text = ", ".join(f"{name} {length:.2f} ns" for name, length in sorted(level["resets"].items()))
    verdict = "FAIL" if first_unknown else "PASS"
    print(f"{TOOL}: {top} {verdict}: {len(watched) - len(first_unknown)} of {len(watched)} "
          f"outputs known after reset ({reset_text})")
    return 1 if first_unknown else 0


if __name__ == "__main__":
    sys.exit(main())
