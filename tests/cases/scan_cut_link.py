#!/usr/bin/env python3
# ==============================================================================
#  scan_cut_link.py : stitched netlist with one chain link cut
# ==============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_level

if len(sys.argv) != 3:
    sys.exit("usage: scan_cut_link.py STITCHED.v|.odb CUT.v")

# A database is written out as a netlist beside the result.
stitched = gate_level.netlist(sys.argv[1], os.path.dirname(os.path.abspath(sys.argv[2])), "scan_cut_link")
with open(stitched) as source:
    text = source.read()

# The scan input of the middle scan flop is tied low, so every flop after it
# on its chain shifts a constant.
links = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text) if match.group(1).strip() != "1'b0"]
if not links:
    sys.exit(f"scan_cut_link: no SI connection in {sys.argv[1]}")
cut = links[len(links) // 2]
with open(sys.argv[2], "w") as out:
    out.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"scan_cut_link: SI cut from net {cut.group(1).strip()} in {sys.argv[2]}")
