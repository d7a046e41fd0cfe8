# ==============================================================================
#  eco_route.py : routes the ECO's nets with every other wire held
# ==============================================================================
"""Run as: openroad -python -exit flow/eco_route.py, in the ECO's stage folder.

The router rips up and reroutes every net of a routed block from its
global-route guides. In a scratch copy read from DEF, only the touched nets
get guides (an incremental global route of the nets without wires); every
other net keeps its wires and has no guide, so the router leaves it as it
is and judges the new wires against it with every rule. The touched nets'
wires are then spliced into the ECO's own DEF, which keeps every other net
exactly as 1.0 routed it.

Held as special wiring instead, the 1.0 wires were seen with fewer rules:
the router's patches on new wires met them at corner spacing (trials 9 to
11, runs/eco_ant_en.rst). With ECO_STEP=check, a session of its own reads
the spliced DEF, runs the router's DRC over the places that the last
attempt routed, and names the signal nets of each marker between a wire of
that attempt (or a new cell) and a held net. The next attempt starts from
the spliced DEF and routes only those nets, until no such marker is left.
"""

import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

build = os.environ["STAGE_DIR"]
platform = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("ECO_ROUTE_THREADS", "4"))
round_name = os.environ.get("ECO_ROUND", "5_eco")
step = os.environ.get("ECO_STEP", "route")
edited_def = f"{build}/{round_name}_edit.def"
spliced_def = f"{build}/{round_name}.def"
touched_list = f"{build}/{round_name}_touched.txt"
routed_list = f"{build}/{round_name}_routed.txt"
last_list = f"{build}/{round_name}_last.txt"
next_list = f"{build}/{round_name}_next.txt"

lefs = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{os.environ['PARTITION_DIR']}/fde_antenna.lef",
]
with open(touched_list) as handle:
    touched = set(handle.read().split())


def read_names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as handle:
        return set(handle.read().split())


# A later attempt starts from the spliced DEF of the one before and routes the
# nets that the check named.
later = os.path.exists(next_list)

# ------------------------------------------------------------------------------
#  Scratch copy with the 1.0 wires held
# ------------------------------------------------------------------------------

# A round with nothing to route keeps its edited layout as it is.
if not touched:
    shutil.copyfile(edited_def, f"{build}/{round_name}.def")
    shutil.copyfile(touched_list, f"{build}/{round_name}_routed.txt")
    print("eco_route: no nets to route")
    sys.exit(0)

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(spliced_def if later or step == "check" else edited_def)
block = design.getBlock()

# A wire on M1 or M2 over a new cell can take its pins' access, so such a
# net is released and routed again with the touched ones.
with open(f"{build}/{round_name}_cells.txt") as handle:
    new_cells = handle.read().split()
margin = int(0.1 * block.getDbUnitsPerMicron())
bucket = 5 * block.getDbUnitsPerMicron()
cell_boxes = {}
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_route: no new cell {name}")
    box = inst.getBBox()
    area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for bx in range(area[0] // bucket, area[2] // bucket + 1):
        for by in range(area[1] // bucket, area[3] // bucket + 1):
            cell_boxes.setdefault((bx, by), []).append(area)


def over_new_cell(layer, box):
    if layer is None or layer.getName() not in ("M1", "V1", "M2"):
        return False
    for area in cell_boxes.get((box[0] // bucket, box[1] // bucket), []):
        if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
            return True
    return False


# Each shape is copied out at once: the iterator reuses its shape object.
def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    result = []
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                result.append(("via", box.getTechVia() or box.getVia(), x, y))
            else:
                result.append(("wire", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return result


# ------------------------------------------------------------------------------
#  Check of the spliced layout
# ------------------------------------------------------------------------------

if step == "check":
    dbu = block.getDbUnitsPerMicron()
    last = read_names(last_list)
    # Bands 40 um high across the die, each checked from the leftmost to the
    # rightmost wire of the last attempt in it, and the new cells.
    band = 40 * dbu
    spans = {}

    def mark(box):
        x0, y0, x1, y1 = (box[0] - dbu, box[1] - dbu, box[2] + dbu, box[3] + dbu)
        for index in range(y0 // band, y1 // band + 1):
            low, high = spans.get(index, (x0, x1))
            spans[index] = (min(low, x0), max(high, x1))

    for name in last:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_route: routed net {name} is missing")
        if net.getWire() is not None:
            for kind, *item in shapes(net.getWire()):
                if kind == "wire":
                    mark(item[1])
                else:
                    mark((item[1], item[2], item[1], item[2]))
    for name in new_cells:
        box = block.findInst(name).getBBox()
        mark((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    die = block.getDieArea()
    if block.getGCellGrid() is None:
        sys.exit("eco_route: the spliced DEF has no gcell grid")
    design.evalTclString(f"set_thread_count {threads}")
    markers = []
    for index in sorted(spans):
        low, high = spans[index]
        box = (max(low, die.xMin()), max(index * band, die.yMin()),
               min(high, die.xMax()), min((index + 1) * band, die.yMax()))
        report = f"{build}/{round_name}_check_{index}.rpt"
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} "
                             f"-output_file {report} -marker_name eco_check_{index}")
        if not os.path.exists(report):
            sys.exit(f"eco_route: the check of band {index} wrote no report")
        with open(report) as handle:
            text = handle.read()
        found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
        if len(found) != len(re.findall(r"violation type", text)):
            sys.exit(f"eco_route: {report} has markers that could not be read")
        markers += found
    # A marker between a wire of the last attempt (or a new cell) and a held
    # signal net is one that the router could not see: both nets are routed
    # again, as routed nets of one session. Markers among the last attempt's
    # own wires are the router's to judge, and are only counted.
    names = set()
    held_markers = 0
    own_markers = 0
    for kind, sources, where in markers:
        nets = re.findall(r"net:(\S+)", sources)
        insts = re.findall(r"inst:(\S+)", sources)
        if not (set(nets) & last or set(insts) & set(new_cells)):
            continue
        held_signal = []
        for name in nets:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"eco_route: marker names unknown net {name}")
            if name not in last and net.getSigType() not in ("POWER", "GROUND"):
                held_signal.append(name)
        print(f"eco_route: marker {kind}: {sources.strip()} at {where.strip()}")
        if held_signal:
            held_markers += 1
            names |= set(held_signal) | (set(nets) & last)
        else:
            own_markers += 1
    print(f"eco_route: check of {len(spans)} bands, {len(markers)} markers, {held_markers} between "
          f"the last attempt's wires or new cells and held nets, {own_markers} among the last "
          f"attempt's wires alone, {len(names)} nets to route again")
    if names:
        with open(next_list, "w") as handle:
            handle.write("\n".join(sorted(names)) + "\n")
        sys.exit(3)
    if os.path.exists(next_list):
        os.remove(next_list)
    sys.exit(0)

stuck_list = f"{build}/{round_name}_stuck.txt"
earlier = read_names(stuck_list)
to_route = read_names(next_list) if later else set(touched)

# The nets to route lose their wires, so that the global route gives them
# guides; every other net keeps its wires and gets no guide.
held = 0
released = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in to_route:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    if net.getName() in earlier or (not later and any(kind == "wire" and over_new_cell(item[0], item[1])
                                                      for kind, *item in shapes(wire))):
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    held += 1
to_route |= set(released)
print(f"eco_route: {held} nets held with their wires, {len(to_route)} to route, "
      f"{len(released)} of them released from over new cells or after a marker")

# ------------------------------------------------------------------------------
#  Global and detailed route of the touched nets
# ------------------------------------------------------------------------------

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
# A marker between a routed net and a held one that the router cannot clear
# names the held net in a list, and make runs the route again from the start
# with that net released too. The router cannot take a net back once it has
# started, so the next attempt is a session of its own.
drc_report = f"{build}/{round_name}_drc.rpt"
design.evalTclString(f"global_route -congestion_report_file {build}/{round_name}_congestion.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 24 -verbose 1")
stuck = set()
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        for sources in re.findall(r"srcs: (.*)", handle.read()):
            for name in re.findall(r"net:(\S+)", sources):
                net = block.findNet(name)
                if (net is not None and not net.isSpecial() and name not in to_route
                        and net.getSigType() not in ("POWER", "GROUND")):
                    stuck.add(name)
if not later:
    with open(f"{build}/{round_name}_released.txt", "w") as handle:
        handle.write("\n".join(sorted(released)) + "\n")
if stuck:
    with open(stuck_list, "a") as handle:
        handle.write("\n".join(sorted(stuck)) + "\n")
    print(f"eco_route: markers on {len(stuck)} held nets, released for the next attempt")
    sys.exit(3)

design.evalTclString(f"write_def {build}/{round_name}_scratch.def")

# ------------------------------------------------------------------------------
#  Splice
# ------------------------------------------------------------------------------


def net_blocks(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        blocks[match.group(1)] = match.group(0)
    return start, end, blocks


with open(f"{build}/{round_name}_scratch.def") as handle:
    routed = handle.read()
with open(spliced_def if later else edited_def) as handle:
    edited = handle.read()
_, _, routed_blocks = net_blocks(routed)
start, end, edited_blocks = net_blocks(edited)

missing = sorted(name for name in to_route if name not in routed_blocks or name not in edited_blocks)
if missing:
    sys.exit(f"eco_route: routed nets missing from a DEF: {missing[:5]}")
section = edited[start:end]
for name in to_route:
    section = section.replace(edited_blocks[name], routed_blocks[name], 1)
all_routed = (read_names(routed_list) if later else set()) | to_route
with open(routed_list, "w") as handle:
    handle.write("\n".join(sorted(all_routed)) + "\n")
with open(last_list, "w") as handle:
    handle.write("\n".join(sorted(to_route)) + "\n")
with open(spliced_def, "w") as handle:
    handle.write(edited[:start] + section + edited[end:])

markers = 0
if os.path.exists(f"{build}/{round_name}_drc.rpt"):
    with open(f"{build}/{round_name}_drc.rpt") as handle:
        markers = len(re.findall(r"^\s*violation type", handle.read(), re.M))
print(f"eco_route: {markers} router violations")
