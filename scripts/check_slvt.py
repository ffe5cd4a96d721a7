#!/usr/bin/env python3
# SLVT share check

import argparse
import sys

from layout_files import ParseError, fail, read_def, read_lef

PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP")
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the logic cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--most", type=float, default=0.28, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (ParseError, OSError, ValueError) as error:
        fail(str(error))

    # Count the logic cells by threshold voltage, from the kit's name endings
    counts = {}
    total = 0
    for component in design["components"]:
        name = component["master"]
        master = masters.get(name)
        if master is None:
            fail(f"cell {name} of {component['name']} is in no LEF file")
        if master["class"].startswith("BLOCK") or master["class"] in PHYSICAL:
            continue
        if name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        ending = name.rsplit("_ASAP7_75t", 1)
        if len(ending) != 2 or "_" + ending[1].lstrip("_") not in FLAVOURS:
            fail(f"threshold voltage of cell {name} not understood")
        flavour = FLAVOURS["_" + ending[1].lstrip("_")]
        counts[flavour] = counts.get(flavour, 0) + 1
        total += 1
    if not total:
        fail("no logic cells")

    for flavour in sorted(counts):
        print(f"cells {flavour}: {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)")
    share = counts.get("SLVT", 0) / total
    print(f"SLVT share {100 * share:.1f}% of {total} cells (most {100 * args.most:.0f}%)")
    if share > args.most:
        print("FAIL: SLVT share over the limit")
        sys.exit(1)
    print("PASS: SLVT share")


if __name__ == "__main__":
    main()
