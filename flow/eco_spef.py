#!/usr/bin/env python3
# ==============================================================================
#  eco_spef.py : 1.0 parasitics without the nets an ECO touched
# ==============================================================================

import re
import sys

source, target, touched_list = sys.argv[1:4]
with open(touched_list) as handle:
    touched = {name.replace("\\", "") for name in handle.read().split()}

with open(source) as handle:
    text = handle.read()
names = {}
for index, name in re.findall(r"^\*(\d+) (\S+)$", text[:text.find("*D_NET")], re.M):
    names[index] = name.replace("\\", "")

# Each net's block runs from *D_NET to its *END.
dropped = 0


def keep(match):
    global dropped
    key = match.group(1)
    name = names.get(key[1:], key) if key.startswith("*") else key
    if name.replace("\\", "") in touched:
        dropped += 1
        return ""
    return match.group(0)


text = re.sub(r"^\*D_NET (\S+) .*?^\*END\n", keep, text, flags=re.M | re.S)
with open(target, "w") as handle:
    handle.write(text)
print(f"eco_spef: {dropped} touched nets left to estimation")
