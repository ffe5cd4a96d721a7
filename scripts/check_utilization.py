#!/usr/bin/env python3
# Starting utilization and outline check

import argparse
import sys
import tomllib

from layout_files import ParseError, area_of, core_box, fail, read_def, read_lef

PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="starting utilization and outline ratio of the floorplan")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan's DEF, before placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="floorplan settings with [outline] utilization")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed difference of the utilization")
    parser.add_argument("--ratio", type=float, nargs=2, default=(4.0, 5.5), metavar=("LEAST", "MOST"),
                        help="range of the die's width over its height")
    args = parser.parse_args()

    try:
        print(f"read {args.settings}")
        with open(args.settings, "rb") as handle:
            target = tomllib.load(handle)["outline"]["utilization"]
        if not isinstance(target, (int, float)):
            raise ValueError(f"{args.settings}: outline utilization {target!r} is no number")
        masters = read_lef(args.lef)
        design = read_def(args.def_file, placed_only=False)
    except (ParseError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    # Cells and macros against the core
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            fail(f"cell {component['master']} of {component['name']} is in no LEF file")
        if master["class"].startswith("BLOCK"):
            macro_area += area_of(masters, component["master"])
        elif master["class"] not in PHYSICAL and not component["master"].startswith(("FILLER", "TAPCELL")):
            cell_area += area_of(masters, component["master"])
    x_min, y_min, x_max, y_max = core_box(design, masters)
    core_area = (x_max - x_min) * (y_max - y_min)
    utilization = (cell_area + macro_area) / core_area
    unit = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / unit
    height = (die[3] - die[1]) / unit
    ratio = width / height

    faults = 0
    print(f"core {x_max - x_min:.2f} x {y_max - y_min:.2f} um, {core_area:.0f} um2; "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"starting utilization {100 * utilization:.1f}% (target {100 * target:.0f}% within "
          f"{100 * args.tolerance:.0f} points)")
    if abs(utilization - target) > args.tolerance:
        print("FAULT: starting utilization off its target")
        faults += 1
    print(f"die {width:.2f} x {height:.2f} um, outline {ratio:.2f}:1 (from {args.ratio[0]} to {args.ratio[1]})")
    if not args.ratio[0] <= ratio <= args.ratio[1]:
        print("FAULT: outline ratio out of range")
        faults += 1
    if faults:
        print(f"FAIL: {faults} faults")
        sys.exit(1)
    print("PASS: utilization and outline")


if __name__ == "__main__":
    main()
