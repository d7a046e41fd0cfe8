#!/usr/bin/env python3
# ==============================================================================
#  estimate_nets.py : finds the lane's estimate nets in the 1.0 top netlist
# ==============================================================================
"""Write the Tcl table of the nets that carry bin_h into the channel-inverse lane.

bin_h[32a + j] selects word data_bin_q of estimate buffer a (rd_out[32k + j]).
Synthesis keeps one net per bit that feeds both the power_h[i] and the
product_h[i] loads. Each candidate net is judged by its logic function over
its cone, so the ECO masks exactly the net that is bin_h or its complement.
"""

import argparse
import glob
import gzip
import re
import sys

LANE = "u_chinv.g_lane[0].u_lane"
SELECT = ["u_chinv.data_bin_q[0]", "u_chinv.data_bin_q[1]"]
MACRO = "u_estimates.g_antenna[{}].u_sram.u_macro"
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_functions(platform):
    functions = {}
    files = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*")
    files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*")
    if not files:
        sys.exit(f"estimate_nets: no Liberty files under {platform}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block, re.S):
                functions[(name, pin)] = function
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    loads = {}
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", body, re.S):
            if value.startswith("{"):
                nets = [item.strip().lstrip("\\") for item in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = value.strip().lstrip("\\")
        for pin, net in pins.items():
            if pin in OUTPUTS or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, drivers, loads


class Cone:
    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions

    def leaf(self, net):
        if net not in self.drivers:
            return True
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        return not (master, pin) in self.functions or master.startswith(("SDF", "DFF")) \
            or master.startswith("fakeram")

    def leaves(self, net, depth=8, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if self.leaf(net) or depth == 0:
            return {net}
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        result = set()
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                result |= self.leaves(input_net, depth - 1, seen)
        return result

    def table(self, net, order):
        width = 1 << len(order)
        full = (1 << width) - 1
        memo = {}
        for index, leaf in enumerate(order):
            value = 0
            for row in range(width):
                if row >> index & 1:
                    value |= 1 << row
            memo[leaf] = value

        def evaluate(node):
            if node in memo:
                return memo[node]
            name, pin = self.drivers[node]
            master, pins = self.cells[name]
            expression = self.functions[(master, pin)]
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            names = {}
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUTS:
                    names[input_pin] = evaluate(input_net)
            value = eval(re.sub(r"\b([A-Z]\w*)\b", r"names['\1']", expression)) & full
            memo[node] = value
            return value

        return evaluate(net)


def net_of_output(cells, name, pin):
    return cells[name][1][pin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.platform)
    cells, drivers, loads = read_netlist(args.netlist)
    cone = Cone(cells, drivers, functions)

    def flop(pattern):
        found = [name for name in cells if name.startswith(pattern + "$") or name == pattern]
        if len(found) != 1:
            sys.exit(f"estimate_nets: {len(found)} cells match {pattern}")
        return found[0]

    select = [net_of_output(cells, flop(name), "QN") for name in SELECT]
    rows = []
    for bit in range(128):
        antenna, position = divmod(bit, 32)
        data = {}
        for word in range(4):
            macro = MACRO.format(antenna)
            if macro not in cells:
                sys.exit(f"estimate_nets: no macro {macro}")
            data[cells[macro][1][f"rd_out[{32 * word + position}]"]] = word
        power = cells[flop(f"{LANE}.power_h[{bit}]")][1]["D"]
        product = cells[flop(f"{LANE}.product_h[{bit}]")][1]["D"]

        # Nets in both D cones, nearest the loads first
        def cone_nets(net, depth=6):
            order, frontier = [], [net]
            for _ in range(depth):
                following = []
                for node in frontier:
                    if node in order or cone.leaf(node):
                        continue
                    order.append(node)
                    name, pin = drivers[node]
                    for input_pin, input_net in cells[name][1].items():
                        if input_pin not in OUTPUTS:
                            following.append(input_net)
                frontier = following
            return order

        shared = [net for net in cone_nets(power) if net in set(cone_nets(product))]
        found = None
        for net in shared:
            leaves = cone.leaves(net)
            if leaves != set(select) | set(data):
                continue
            order = select + sorted(data)
            table = cone.table(net, order)
            inverted = None
            good = True
            for row in range(64):
                word = sum(1 << index for index in range(2) if not (row >> index & 1))
                chosen = [leaf for leaf, number in data.items() if number == word][0]
                value = row >> order.index(chosen) & 1
                result = table >> row & 1
                flag = result != value
                if inverted is None:
                    inverted = flag
                elif inverted != flag:
                    good = False
                    break
            if good:
                found = (net, inverted)
                break
        if found is None:
            sys.exit(f"estimate_nets: no net carries bin_h[{bit}]")
        rows.append((bit, antenna, found[0], int(found[1]), len(loads.get(found[0], []))))

    with open(args.out, "w") as handle:
        handle.write("# Generated by eco/estimate_nets.py from the 1.0 top netlist\n")
        handle.write("# bit antenna net inverted loads\n")
        handle.write("set estimate_nets {\n")
        for bit, antenna, net, inverted, count in rows:
            handle.write(f"  {{{bit} {antenna} {{{net}}} {inverted} {count}}}\n")
        handle.write("}\n")
        mask = sum(row[3] << row[0] for row in rows)
        handle.write(f"set estimate_inverted 128'h{mask:032x}\n")
    inverted = sum(row[3] for row in rows)
    print(f"estimate_nets: 128 nets found, {inverted} inverted, loads {sorted(set(r[4] for r in rows))}")


if __name__ == "__main__":
    main()
