#!/usr/bin/env python3
# ==============================================================================
#  align_names.py : gives unnamed registers their 1.0 names
# ==============================================================================
"""Usage: align_names.py RELEASE_NETLIST REVISED_NETLIST OUT

Synthesis leaves a few registers without an RTL name (the copies of the
output FIFO's read pointer that feed its store's read port) and numbers them
in order, so the revised netlist numbers them unlike the 1.0 one. Each is
matched to its 1.0 register by the named registers and ports around it and
takes that register's name, which the ECO database keeps. A register without
a match stops the script.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from estimate_nets import OUTPUTS, read_netlist  # noqa: E402

AUTO = re.compile(r"^_\d+_$")


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def signature(cells, drivers, loads, name):
    def register_name(inst):
        return inst.split("$")[0]

    inputs = set()
    frontier, seen = [cells[name][1]["D"]], set()
    for _ in range(10):
        following = []
        for net in frontier:
            if net not in drivers:
                inputs.add("port " + net)
                continue
            inst, _pin = drivers[net]
            if inst in seen:
                continue
            seen.add(inst)
            if is_register(cells[inst][0]):
                if not AUTO.match(inst):
                    inputs.add(register_name(inst))
                continue
            following += [net for pin, net in cells[inst][1].items() if pin not in OUTPUTS]
        frontier = following

    outputs = set()
    frontier, seen = [cells[name][1]["QN"]], set()
    for _ in range(8):
        following = []
        for net in frontier:
            for inst, _pin in loads.get(net, []):
                if inst in seen:
                    continue
                seen.add(inst)
                if is_register(cells[inst][0]):
                    if not AUTO.match(inst):
                        outputs.add(register_name(inst))
                    continue
                following += [net for pin, net in cells[inst][1].items() if pin in OUTPUTS]
        frontier = following
    return (tuple(sorted(inputs)), tuple(sorted(outputs)))


def unnamed(path):
    cells, drivers, loads = read_netlist(path)
    found = {}
    for name, (master, _pins) in cells.items():
        if AUTO.match(name) and is_register(master):
            found.setdefault(signature(cells, drivers, loads, name), []).append(name)
    return cells, found


def main():
    release, revised, out = sys.argv[1:4]
    _, old = unnamed(release)
    new_cells, new = unnamed(revised)
    renames = {}
    # Bits of one word share their surroundings; synthesis numbers them in
    # the same order in both netlists, and equivalence checks the pairing.
    def number(name):
        return int(name.strip("_"))

    for key, names in new.items():
        if len(names) != len(old.get(key, [])):
            sys.exit(f"align_names: registers {names} have no 1.0 match")
        for name, target in zip(sorted(names, key=number), sorted(old[key], key=number)):
            renames[name] = target
    if len(renames) != sum(len(names) for names in old.values()):
        sys.exit("align_names: the two netlists hold different unnamed registers")

    # A cell that already carries a taken name moves aside first.
    taken = set(renames.values()) - set(renames)
    with open(revised) as handle:
        text = handle.read()
    for name in taken:
        if name in new_cells:
            text = re.sub(rf"(\s){re.escape(name)}(\s*\()", rf"\g<1>{name}moved\g<2>", text)
    swap = {name: f"__align{index}__" for index, name in enumerate(renames)}
    for name, temporary in swap.items():
        text, count = re.subn(rf"(\s){re.escape(name)}(\s*\()", rf"\g<1>{temporary}\g<2>", text)
        if count != 1:
            sys.exit(f"align_names: {name} found {count} times")
    for name, temporary in swap.items():
        text = text.replace(temporary, renames[name])
    with open(out, "w") as handle:
        handle.write(text)
    for name, target in sorted(renames.items()):
        print(f"align_names: {name} -> {target}")


if __name__ == "__main__":
    main()
