#!/usr/bin/env python3
# ==============================================================================
#  unit_size.py : cell count of each unit and placed origin
# ==============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

TOOL = "unit_size"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LEVEL_VARIABLE = {"fde_antenna": "ANTENNA", "fde_top": "TOP"}

# Flow-added cells are named by the OpenROAD command that added them.
ORIGINS = [
    ("hold", "hold repair"),
    ("place", "gain buffering ahead of placement"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("delaybuf", "clock tree"),
    ("rebuffer", "slew, capacitance and timing repair"),
    ("wire", "slew, capacitance and timing repair"),
    ("load_slew", "slew, capacitance and timing repair"),
    ("max_length", "slew, capacitance and timing repair"),
    ("split", "slew, capacitance and timing repair"),
    ("clone", "slew, capacitance and timing repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("port_buffer", "port buffers"),
]


def fail(message):
    print(f"{TOOL}: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.lstrip("\\")
    match = re.search(r"\$paramod.*?\\(\w+)", name)
    return match.group(1) if match else name


# ------------------------------------------------------------------------------
#  Hierarchical synthesis
# ------------------------------------------------------------------------------

UNITS = {
    "fde_antenna": ["fde_slot_ctrl", "fde_engine", "fde_pingpong", "fde_readout", "fde_fill"],
    "fde_top": ["fde_reset_sync", "fde_cfg_port", "fde_regs", "fde_sequencer", "fde_sample_skid",
                "fde_estimates", "fde_chinv", "fde_combiner", "fde_eq_out"],
}

# Only the listed modules keep their boundary, so that the count stays close
# to the flat synthesis. The hook matches derived ($paramod) modules by their
# base name, which SYNTH_KEEP_MODULES can't. Black boxes are kept too, since
# keep_hierarchy -min_cost stops on a black box that has no cost.
KEEP_HOOK = """\
set units {%s}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  lappend units {*}$::env(SYNTH_BLACKBOXES)
}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\\n"] {
  set base [lindex [split [regsub {^\\$paramod[^\\\\]*\\\\} $module {}] "\\\\"] 0]
  if {$base in $units} {
    setattr -mod -set keep_hierarchy 1 =$module
  }
}
"""


# The project's own synthesis rule is run into another folder, so every flow
# setting is the same. The shared platform is never remade from here (-o).
def synthesize(level, folder, keep):
    os.makedirs(folder, exist_ok=True)
    hook = os.path.join(folder, "keep_units.tcl")
    with open(hook, "w") as tcl:
        tcl.write(KEEP_HOOK % " ".join(keep))
    variable = LEVEL_VARIABLE[level]
    target = os.path.join(folder, "1_synth.v")
    platform = os.path.join(ROOT, "build", "platform", "asap7", "config.mk")
    command = ["make", "--no-print-directory", "-o", platform,
               f"{variable}={folder}", f"{variable}_CORES=1",
               "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=1000000000",
               f"SYNTH_CANONICALIZE_TCL={hook}", target]
    print(f"{TOOL}: {' '.join(command)}")
    run = subprocess.run(command, cwd=ROOT)
    if run.returncode != 0 or not os.path.exists(target):
        fail(f"hierarchical synthesis of {level} did not finish, see {folder}/1_synth.log")
    return target


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).strip()
                modules[current] = []
                continue
            match = INSTANCE.match(line)
            if match and current is not None:
                modules[current].append((match.group(1).strip(), match.group(2).strip()))
    return modules


def tally(modules, name, memo):
    if name in memo:
        return memo[name]
    count = collections.Counter()
    for master, _ in modules[name]:
        if master in modules:
            count.update(tally(modules, master, memo))
        elif CELL.search(master):
            count["cells"] += 1
            if FLOP.match(master):
                count["flops"] += 1
        else:
            count["macros"] += 1
    memo[name] = count
    return count


def own(modules, name):
    count = collections.Counter()
    for master, _ in modules[name]:
        if CELL.search(master):
            count["cells"] += 1
            if FLOP.match(master):
                count["flops"] += 1
    return count


def report_units(level, netlist, depth):
    modules = read_netlist(netlist)
    top = next((name for name in modules if plain(name) == level), None)
    if top is None:
        fail(f"{netlist} holds no module {level}")
    memo = {}
    total = tally(modules, top, memo)
    if total["cells"] == 0:
        fail(f"{netlist} holds no standard cells")

    print(f"\nunits of {level} ({netlist})\n")
    print(f"{'instance':<34} {'module':<22} {'cells':>7} {'flops':>6} {'share':>6}")

    def walk(name, prefix, level_depth):
        rows = []
        for master, instance in modules[name]:
            if master not in modules:
                continue
            count = tally(modules, master, memo)
            if count["cells"] == 0:
                continue
            rows.append((count["cells"], master, instance, count))
        for cells, master, instance, count in sorted(rows, key=lambda row: -row[0]):
            label = prefix + instance.lstrip("\\")
            share = 100.0 * cells / total["cells"]
            print(f"{label:<34} {plain(master):<22} {cells:>7} {count['flops']:>6} {share:>5.1f}%")
            if level_depth < depth:
                walk(master, prefix + "  ", level_depth + 1)
                rest = own(modules, master)
                if rest["cells"] and any(m in modules for m, _ in modules[master]):
                    print(f"{prefix + '  (own logic)':<34} {'':<22} {rest['cells']:>7} {rest['flops']:>6}")

    walk(top, "", 1)
    rest = own(modules, top)
    print(f"{'(own logic)':<34} {level:<22} {rest['cells']:>7} {rest['flops']:>6} "
          f"{100.0 * rest['cells'] / total['cells']:>5.1f}%")
    print(f"{'total':<34} {'':<22} {total['cells']:>7} {total['flops']:>6}  "
          f"and {total['macros']} macros or partitions")


# ------------------------------------------------------------------------------
#  Routed database
# ------------------------------------------------------------------------------

def read_instances(database):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "names.tcl")
        listing = os.path.join(scratch, "names.txt")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {{{os.path.abspath(database)}}}\n"
                      f"set out [open {{{listing}}} w]\n"
                      "foreach inst [[ord::get_db_block] getInsts] {\n"
                      "  set master [$inst getMaster]\n"
                      "  puts $out \"[$master getName] [$master isBlock] [$inst getName]\"\n"
                      "}\n"
                      "close $out\n")
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(listing):
            fail(f"cannot read {database}\n{run.stdout}{run.stderr}")
        with open(listing) as names:
            return [line.split(" ", 2) for line in names.read().splitlines()]


# Synthesis names are anonymous (_123_), carry Yosys's register suffix ($_DFF)
# or hold the RTL instance path.
def report_origins(database):
    origins = collections.Counter()
    unknown = []
    for master, block, name in read_instances(database):
        if block == "1" or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        origin = next((label for prefix, label in ORIGINS
                       if re.match(rf"^{prefix}(\d|_|$)", name)), None)
        if origin is None and (re.match(r"^_\d+_$", name) or "$" in name or "." in name):
            origin = "from synthesis"
        if origin is None:
            unknown.append(name)
            origin = "other"
        origins[origin] += 1
    placed = sum(origins.values())

    print(f"\nplaced cells of {database} by origin (taps, fill and decap left out)\n")
    print(f"{'origin':<40} {'cells':>7} {'share':>6}")
    for origin, cells in origins.most_common():
        print(f"{origin:<40} {cells:>7} {100.0 * cells / placed:>5.1f}%")
    print(f"{'total':<40} {placed:>7}")
    if unknown:
        print(f"other: {', '.join(sorted(unknown)[:10])}")


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit and placed cells by origin.")
    parser.add_argument("level", choices=sorted(LEVEL_VARIABLE))
    parser.add_argument("--out", required=True, help="folder for the hierarchical synthesis")
    parser.add_argument("--database", help="routed database to count by origin")
    parser.add_argument("--also", nargs="*", default=[], help="further modules to keep, inside the units")
    args = parser.parse_args()

    if args.database and not os.path.exists(args.database):
        fail(f"{args.database} does not exist")

    folder = os.path.abspath(args.out)
    if os.path.realpath(folder) in [os.path.realpath(os.path.join(ROOT, "build", name))
                                    for name in LEVEL_VARIABLE]:
        fail(f"{args.out} is the flow's own folder of a level")
    netlist = synthesize(args.level, folder, UNITS[args.level] + args.also)
    report_units(args.level, netlist, 2)
    if args.database:
        report_origins(args.database)


if __name__ == "__main__":
    main()
