#!/usr/bin/env python3
# ==============================================================================
#  reset_stop_clock.py : netlist with one control flop never clocked
# ==============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: reset_stop_clock.py NETLIST OUT.v FLOP")

with open(sys.argv[1]) as source:
    text = source.read()

# The flop's clock pin is tied low, as behind a clock gate that stays closed
# in reset, so it keeps its power-up X and never takes its reset.
flop = re.escape(sys.argv[3])
pattern = re.compile(r"(\\?" + flop + r"\s*\((?:(?!\);).)*?\.CLK\()([^()]+)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"reset_stop_clock: flop {sys.argv[3]} not found in {sys.argv[1]}")
with open(sys.argv[2], "w") as out:
    out.write(text[:match.start(2)] + "1'b0" + text[match.end(2):])
print(f"reset_stop_clock: clock of {sys.argv[3]} tied low in {sys.argv[2]}")
