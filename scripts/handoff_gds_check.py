#!/usr/bin/env python3
# ==============================================================================
#  handoff_gds_check.py : merged top GDS against partition and abstract
# ==============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def lef_outline(path, cell):
    """Size of the macro and its notch, from the M1 obstructions of the abstract."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"MACRO {cell}\b(.*?)END {cell}\b", text, re.S)
    if not macro:
        sys.exit(f"handoff_gds_check: FAIL {path} has no macro {cell}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    layer = re.search(r"LAYER M1 ;(.*?)(?:LAYER|END)", macro.group(1).split("OBS", 1)[1], re.S)
    boxes = [tuple(map(float, box)) for box in
             re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", layer.group(1))]
    notch_x = max((x1 for x0, y0, x1, y1 in boxes if y1 == height), default=width)
    notch_y = max((y1 for x0, y0, x1, y1 in boxes if x1 == width), default=height)
    return width, height, notch_x, notch_y


def main():
    parser = argparse.ArgumentParser(description="Check the merged GDS of the top.")
    parser.add_argument("gds", help="merged GDS of the top")
    parser.add_argument("--top", default="fde_top")
    parser.add_argument("--partition", default="fde_antenna")
    parser.add_argument("--partition-gds", required=True, help="the partition's own GDS")
    parser.add_argument("--lef", required=True, help="the top's hand-off abstract")
    parser.add_argument("--empty", default="fake.*", help="cells that may stay empty")
    parser.add_argument("--outline", default="235/0", help="layer of the die outline")
    parser.add_argument("--out", help="also write the findings to this file")
    args = parser.parse_args()

    merged = kdb.Layout()
    merged.read(args.gds)
    own = kdb.Layout()
    own.read(args.partition_gds)
    findings = []
    lines = []

    # Top cell and outline
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        findings.append(f"top cells {tops}, expected [{args.top}]")
    top = merged.cell(args.top)
    if top is None:
        sys.exit(f"handoff_gds_check: FAIL no cell {args.top} in {args.gds}")
    width, height, notch_x, notch_y = lef_outline(args.lef, args.top)
    box = top.dbbox()
    lines.append(f"{args.top}: bounding box {box.width():.3f} x {box.height():.3f} um, "
                 f"abstract {width:.3f} x {height:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or \
       abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
        findings.append(f"{args.top} spans {box}, the abstract 0 0 {width} {height}")

    # Notch
    # The demapper's corner must hold no shape on any layer, however deep, but
    # for the die outline, which spans the bounding box.
    if notch_x < width and notch_y < height:
        notch = kdb.DBox(notch_x, notch_y, width, height).enlarged(-0.001, -0.001)
        inside = 0
        for index in merged.layer_indexes():
            layer = str(merged.get_info(index))
            if layer == args.outline:
                continue
            shapes = top.begin_shapes_rec_overlapping(index, notch)
            while not shapes.at_end():
                inside += 1
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                findings.append(f"{layer} shape {box} of {shapes.cell().name} lies in the notch")
                shapes.next()
        lines.append(f"notch from ({notch_x:.3f}, {notch_y:.3f}): {inside} shapes")
    else:
        findings.append("the abstract has no notch")

    # Partition content
    # Each cell of the partition's own GDS must stand in the merged GDS with the
    # same shapes on every layer and the same instances.
    part = merged.cell(args.partition)
    placed = 0
    if part is not None:
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == args.partition)
    lines.append(f"{args.partition}: {placed} instances in {args.top}")
    if part is None or part.is_empty():
        findings.append(f"{args.partition} is missing or empty")
    elif placed == 0:
        findings.append(f"{args.partition} is not placed in {args.top}")
    else:
        own_top = own.cell(args.partition)
        if own_top is None:
            sys.exit(f"handoff_gds_check: FAIL no cell {args.partition} in {args.partition_gds}")
        # Cells that both streams define, such as vias of one name, are merged
        # by KLayout, so geometry is compared as merged regions.
        compared = 0
        shared = 0
        for index in [own_top.cell_index()] + list(own_top.called_cells()):
            cell = own.cell(index)
            other = merged.cell(cell.name)
            if other is None:
                findings.append(f"partition cell {cell.name} is missing")
                continue
            doubled = False
            for info in own.layer_infos():
                mine = kdb.Region(cell.shapes(own.layer(info)))
                theirs = kdb.Region(other.shapes(merged.layer(info)))
                if not (mine ^ theirs).is_empty():
                    findings.append(f"{cell.name} differs from the partition's GDS on {info}")
                doubled |= theirs.count() > mine.count()
            if cell.child_instances() != other.child_instances():
                findings.append(f"{cell.name} has {other.child_instances()} instances, "
                                f"the partition's GDS {cell.child_instances()}")
            compared += 1
            shared += doubled
        lines.append(f"{args.partition}: {compared} cells equal to {args.partition_gds}, "
                     f"{shared} of them also defined by the top's stream")

    # Empty cells
    allowed = re.compile(args.empty)
    used = [merged.cell(index) for index in [top.cell_index()] + list(top.called_cells())]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    lines.append(f"empty cells: {', '.join(empty) if empty else 'none'}")
    for name in empty:
        if not allowed.fullmatch(name):
            findings.append(f"cell {name} is empty")
    lines.append(f"cells: {len(used)} in the hierarchy of {args.top}")

    verdict = "PASS" if not findings else f"FAIL {len(findings)} findings"
    lines += [f"  {finding}" for finding in findings[:20]]
    lines.append(f"handoff_gds_check: {verdict} {args.gds}")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
