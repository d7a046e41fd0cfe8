#!/usr/bin/env python3
# ==============================================================================
#  ir_levels.py : static IR drop of both levels against their shares
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys

TOOL = "ir_levels"


def fail(message):
    print(f"{TOOL}: FAIL {message}")
    sys.exit(1)


def load_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    with open(path) as source:
        return json.load(source)


def block_instances(netlist, master):
    if not os.path.exists(netlist):
        fail(f"{netlist} does not exist")
    with open(netlist) as source:
        names = re.findall(r"^\s*" + master + r"\s+(\S+)\s*\(", source.read(), re.M)
    if not names:
        fail(f"no instance of {master} in {netlist}")
    return {name.lstrip("\\") for name in names}


def worst_drop(path, net, supply, skipped):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    worst = None
    count = 0
    with open(path) as source:
        for row in csv.DictReader(source):
            try:
                name = row["Instance"].replace("\\", "")
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            if name in skipped:
                continue
            drop = supply - volts if net == "VDD" else volts
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
    if worst is None:
        fail(f"no instance voltage in {path}")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and a partition against their shares.")
    parser.add_argument("top", help="sign-off run folder of the top")
    parser.add_argument("partition", help="sign-off run folder of the partition")
    parser.add_argument("--master", default="fde_antenna")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--partition-share", type=float, default=0.5)
    parser.add_argument("--budget", type=float, default=2.5)
    args = parser.parse_args()

    # The partition's own drop, from its own run
    partition = load_report(args.partition)
    inner = partition.get("figures", {}).get("ir_drop_pct")
    if inner is None:
        fail(f"no ir_drop_pct in {args.partition}/report.json")

    # The top's cells, without the partitions' own nodes
    skipped = block_instances(os.path.join(args.top, "layout", "final.v"), args.master)
    failures = 0
    for net in ("VDD", "VSS"):
        path = os.path.join(args.top, "ir", f"{net}.voltage.csv")
        (drop, name, x, y), count = worst_drop(path, net, args.supply, skipped)
        top_pct = 100.0 * drop / args.supply
        total = top_pct + inner
        verdicts = [top_pct <= args.top_share, inner <= args.partition_share, total <= args.budget]
        state = "PASS" if all(verdicts) else "FAIL"
        failures += state == "FAIL"
        print(f"{state}  {net:4s} top {top_pct:.2f}% (share {args.top_share}%) at {name} ({x:.1f}, {y:.1f}) "
              f"of {count} instances, partition {inner:.2f}% (share {args.partition_share}%), "
              f"sum {total:.2f}% (budget {args.budget}%)")
    if failures:
        print(f"{TOOL}: FAIL {failures} rail(s) over their share")
        sys.exit(1)
    print(f"{TOOL}: PASS both rails within their shares")


if __name__ == "__main__":
    main()
