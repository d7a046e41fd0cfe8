#!/usr/bin/env python3
# ==============================================================================
#  flat_shift_bad.py : top layout with one chain link unbuffered
# ==============================================================================

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flat_shift_bad.py TOP_SIGNOFF_DIR OUT_DIR")
source_dir, out_dir = sys.argv[1], sys.argv[2]

# The top buffers on the link from u_antenna3 scan_out[0] into the top's first
# chain carry more delay than the link's shift hold slack. They are removed and
# the capture flop's SI is tied to the partition pin net, so the link misses
# hold in shift.
partition, port, bit = "u_antenna3", "scan_out", 0

with open(os.path.join(source_dir, "layout", "final.v")) as source:
    text = source.read()

instance_pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) ?\((.*?)\);\n", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\(([^()]*)\)", re.S)
outputs = {"Y", "Q", "QN", "GCLK"}

instances = []
for match in instance_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in connection_pattern.findall(match.group(3))}
    instances.append((match, match.group(1), match.group(2).strip(), pins))

def loads(net):
    found = []
    for match, cell, name, pins in instances:
        for pin, value in pins.items():
            if pin in outputs or (name, pin) == (partition, port):
                continue
            members = [member.strip() for member in value.strip("{}").split(",")]
            if net in members:
                found.append((match, cell, name, pin, pins))
    return found

owner = next((entry for entry in instances if entry[2] == partition), None)
if owner is None:
    sys.exit(f"flat_shift_bad: no instance {partition} in the top netlist")
bits = [member.strip() for member in owner[3][port].strip("{}").split(",")]
link_net = bits[len(bits) - 1 - bit]

# Follow the single-load buffer chain down to the first scan input.
removed = []
net = link_net
while True:
    found = loads(net)
    if len(found) != 1:
        sys.exit(f"flat_shift_bad: net {net} has {len(found)} loads, 1 expected")
    match, cell, name, pin, pins = found[0]
    if pin == "SI":
        capture = name.lstrip("\\")
        break
    if pin != "A" or not re.match(r"(BUF|HB)", cell):
        sys.exit(f"flat_shift_bad: {name} ({cell}) on the link is not a buffer")
    removed.append((match, name))
    net = pins["Y"]
if not removed:
    sys.exit(f"flat_shift_bad: no buffer between {partition}/{port}[{bit}] and {name}/SI")

edits = [(entry.start(), entry.end(), "") for entry, _ in removed]
# An escaped net name must end in a space.
si = re.search(r"\.SI\(([^()]*)\)", match.group(0))
edits.append((match.start() + si.start(1), match.start() + si.end(1), link_net + " "))
for begin, end, replacement in sorted(edits, reverse=True):
    text = text[:begin] + replacement + text[end:]

os.makedirs(os.path.join(out_dir, "layout"), exist_ok=True)
with open(os.path.join(out_dir, "layout", "final.v"), "w") as out:
    out.write(text)

# Parasitics are the release extraction, so the removed buffers' nets are
# left over in it and the new SI connection carries no wire.
os.makedirs(os.path.join(out_dir, "parasitics"), exist_ok=True)
for corner in ("SS", "TT", "FF"):
    target = os.path.join(out_dir, "parasitics", f"{corner}.spef")
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(os.path.join(source_dir, "parasitics", f"{corner}.spef")), target)

names = ", ".join(name for _, name in removed)
print(f"flat_shift_bad: {partition}/{port}[{bit}] to {capture}/SI, buffers {names} removed")
