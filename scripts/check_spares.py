#!/usr/bin/env python3
# Spare-cell check

import argparse
import math
import re
import sys

from layout_files import ParseError, area_of, core_box, fail, read_def, read_lef

SPARE = re.compile(r"^spare_(.+?)_(?:tie|[A-Za-z0-9]+_\d+)$")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="spare cells against their share of the cell area and their reach")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--share", type=float, default=0.03, help="least spare area over cell area")
    parser.add_argument("--reach", type=float, default=30.0, help="longest way in um from a core point to a group")
    parser.add_argument("--grid", type=float, default=1.0, help="spacing in um of the core points checked")
    parser.add_argument("--halo", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="macro halo in um, where no rows are")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (ParseError, OSError, ValueError) as error:
        fail(str(error))
    unit = design["units"]

    # Areas and the groups' cells
    cell_area = 0.0
    spare_area = 0.0
    groups = {}
    macros = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            fail(f"cell {component['master']} of {component['name']} is in no LEF file")
        width, height = master["size"]
        x = component["x"] / unit
        y = component["y"] / unit
        if master["class"].startswith("BLOCK"):
            macros.append((x, y, x + width, y + height) if component["orient"] in ("N", "S", "FN", "FS")
                          else (x, y, x + height, y + width))
            continue
        if master["class"] in PHYSICAL or component["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        area = area_of(masters, component["master"])
        cell_area += area
        match = SPARE.match(component["name"])
        if component["name"].startswith("spare_"):
            if not match:
                fail(f"spare cell name not understood: {component['name']}")
            spare_area += area
            groups.setdefault(match.group(1), []).append((x + width / 2, y + height / 2, component["master"]))
    print(f"cells: {len(design['components'])} components, {cell_area:.1f} um2 of logic cells, {len(macros)} macros")
    if not groups:
        fail("no spare cells (named spare_GROUP_...)")

    # Share of the cell area
    faults = 0
    share = spare_area / cell_area
    print(f"spares: {len(groups)} groups, {sum(len(g) for g in groups.values())} cells, "
          f"{spare_area:.1f} um2, {100 * share:.2f}% of the cell area (least {100 * args.share:.1f}%)")
    for name in sorted(groups):
        cells = groups[name]
        kinds = sorted({re.sub(r"_ASAP7.*", "", master) for _, _, master in cells})
        flops = sum(1 for _, _, master in cells if master.startswith(("SDF", "DFF")))
        print(f"group {name}: {len(cells)} cells, {flops} flops, kinds {' '.join(kinds)}")
        if not flops:
            print(f"FAULT: group {name} holds no flop")
            faults += 1
    if share < args.share:
        print(f"FAULT: spare share {100 * share:.2f}% is under {100 * args.share:.1f}%")
        faults += 1

    # Reach from every core point outside the macros, to the nearest cell of a group
    x_min, y_min, x_max, y_max = core_box(design, masters)
    centres = [(sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))
               for cells in groups.values()]
    halo_x, halo_y = args.halo
    points = 0
    worst = (0.0, None)
    steps_x = int((x_max - x_min) / args.grid) + 1
    steps_y = int((y_max - y_min) / args.grid) + 1
    for i in range(steps_x):
        x = min(x_min + i * args.grid, x_max)
        for j in range(steps_y):
            y = min(y_min + j * args.grid, y_max)
            if any(left - halo_x <= x <= right + halo_x and bottom - halo_y <= y <= top + halo_y
                   for left, bottom, right, top in macros):
                continue
            points += 1
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, (x, y))
    print(f"reach: {points} core points outside the macros and their halos on a {args.grid} um grid; the farthest, at "
          f"({worst[1][0]:.1f}, {worst[1][1]:.1f}) um, is {worst[0]:.1f} um from a group centre (most {args.reach} um)")
    if worst[0] > args.reach:
        print(f"FAULT: a core point is {worst[0]:.1f} um from the nearest group")
        faults += 1

    if faults:
        print(f"FAIL: {faults} faults")
        sys.exit(1)
    print("PASS: spare cells")


if __name__ == "__main__":
    main()
