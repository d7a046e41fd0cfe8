#!/usr/bin/env python3
# ==============================================================================
#  vt_report.py : standard cells of one level by threshold flavor
# ==============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLASSES = [
    ("sequential", re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer, inverter", re.compile(r"^(BUF|INV|HB|CKINV)")),
    ("tie", re.compile(r"^TIE")),
    ("combinational", re.compile(r".")),
]
VTS = ["RVT", "LVT", "SLVT"]
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
RVT_SHARE = 30.0


def masters_from_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return [(base, flavor) for base, flavor, _ in CELL.findall(text)]


# A database is read by OpenROAD, which lists one master a line.
def masters_from_database(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "masters.tcl")
        listing = os.path.join(scratch, "masters.txt")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {{{os.path.abspath(path)}}}\n"
                      f"set out [open {{{listing}}} w]\n"
                      "foreach inst [[ord::get_db_block] getInsts] {\n"
                      "  puts $out [[$inst getMaster] getName]\n"
                      "}\n"
                      "close $out\n")
        run = subprocess.run(["openroad", "-exit", "-no_init", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(listing):
            sys.exit(f"vt_report: FAIL cannot read {path}\n{run.stdout}{run.stderr}")
        with open(listing) as names:
            text = names.read()
    found = []
    for name in text.split():
        match = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", name)
        if match:
            found.append(match.groups())
    return found


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by Vt flavor.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--level", default="", help="name printed in the summary")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        sys.exit(f"vt_report: FAIL {args.design} does not exist")
    if args.design.endswith(".odb"):
        masters = masters_from_database(args.design)
    else:
        masters = masters_from_netlist(args.design)

    # Counting
    counts = collections.Counter()
    by_class = collections.Counter()
    physical = 0
    for base, flavor in masters:
        if PHYSICAL.match(base):
            physical += 1
            continue
        vt = FLAVORS.get(flavor, "unknown")
        counts[vt] += 1
        kind = next(name for name, pattern in CLASSES if pattern.match(base))
        by_class[kind, vt if vt in VTS else "other"] += 1
    total = sum(counts.values())

    # Verdict
    failures = []
    if total == 0:
        failures.append("no standard cells found")
    share = 100.0 * counts["RVT"] / total if total else 0.0
    if counts["SLVT"]:
        failures.append(f"{counts['SLVT']} SLVT cells")
    if counts["unknown"]:
        failures.append(f"{counts['unknown']} cells of unknown flavor")
    if share < RVT_SHARE:
        failures.append(f"RVT share {share:.1f}% under {RVT_SHARE:.0f}%")

    level = args.level or os.path.basename(args.design)
    lines = [f"Vt flavors of {level} ({args.design}), taps, fill and decap left out", "",
             f"{'flavor':<8} {'cells':>9} {'share':>8}"]
    for flavor in ["RVT", "LVT", "SLVT", "SRAM", "unknown"]:
        if counts[flavor] or flavor in ("RVT", "LVT", "SLVT"):
            part = 100.0 * counts[flavor] / total if total else 0.0
            lines.append(f"{flavor:<8} {counts[flavor]:>9} {part:>7.1f}%")
    lines.append(f"{'total':<8} {total:>9}")
    lines.append(f"{'physical':<8} {physical:>9}   (not counted)")

    # Cell classes
    lines += ["", f"{'class':<18}" + "".join(f"{vt:>9}" for vt in VTS + ["other"]) + f"{'total':>9}"]
    for kind, _ in CLASSES:
        row = [by_class[kind, vt] for vt in VTS + ["other"]]
        lines.append(f"{kind:<18}" + "".join(f"{count:>9}" for count in row) + f"{sum(row):>9}")

    verdict = "PASS" if not failures else "FAIL " + ", ".join(failures)
    summary = (f"vt_report: {level} {verdict}: {total} cells, RVT {share:.1f}%, "
               f"SLVT {counts['SLVT']}")
    lines += ["", summary]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
