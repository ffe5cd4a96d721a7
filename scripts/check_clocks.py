#!/usr/bin/env python3
# Clock skew and insertion check

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LIB_PARTS = (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
             ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clock_slew_limit(sdc_files):
    """The clock-path transition limit that the constraints set, or None."""
    limit = None
    for path in sdc_files:
        print(f"read {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words or words[0] != "set_max_transition":
                    continue
                if "-clock_path" in words:
                    values = [w for w in words[1:] if re.fullmatch(r"[0-9.]+", w)]
                    if not values:
                        fail(f"{path}:{number}: clock-path transition limit not understood: {line.strip()}")
                    limit = float(values[0])
    return limit


def run_corner(args, corner, mode, slew_limit, folder):
    """Arrivals and slews at the clock pins of one corner and mode, from an openroad session."""
    libs = [f"{args.lib_dir}/asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}" for vt in args.vts for part, end in LIB_PARTS]
    libs += [f"{args.lib_dir}/{macro}.lib" for macro in args.macros]
    for lib in libs:
        if not os.path.exists(lib):
            fail(f"no Liberty file {lib}")
    env = dict(os.environ)
    env.pop("SDC_MODE", None)
    env.update(CORNER_LIBS=" ".join(libs), CHECK_DEF=args.def_file, CHECK_MODE=mode,
               SDC_FILE=args.sdc[0], RCX_RULES=args.rcx, TECH_LEF=args.tech_lef, SC_LEF=" ".join(args.sc_lef),
               ADDITIONAL_LEFS=" ".join(args.macro_lef))
    if slew_limit is not None:
        env["CLOCK_SLEW_LIMIT"] = str(slew_limit)
    log = os.path.join(folder, f"clocks_{corner}_{mode}.log")
    print(f"corner {corner} mode {mode}: openroad session, log {log}")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", args.script],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    if status != 0 or not lines or lines[-1] != "done":
        fail(f"corner {corner} mode {mode}: the timing session failed, see {log}")

    clocks = {}
    unclocked = {}
    unclocked_names = {}
    counts = {}
    tree = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "clockpin":
            if len(words) != 6:
                fail(f"{log}: line not understood: {line}")
            arrival = float(words[4])
            if math.isinf(arrival):
                unclocked[words[1]] = unclocked.get(words[1], 0) + 1
                unclocked_names.setdefault(words[1], []).append(words[2])
                continue
            clocks.setdefault(words[1], []).append((words[2], words[3], arrival, float(words[5])))
        elif words[0] == "clock" and len(words) == 4 and words[2] == "pins":
            counts[words[1]] = int(words[3])
        elif words[0] == "treepin":
            if len(words) != 4:
                fail(f"{log}: line not understood: {line}")
            tree.append((words[1], max(float(words[2]), float(words[3]))))
    for name, count in counts.items():
        if count != len(clocks.get(name, [])) + unclocked.get(name, 0):
            fail(f"{log}: clock {name} announced {count} pins, {len(clocks.get(name, []))} read")
        if not clocks.get(name):
            fail(f"{log}: clock {name} reaches none of its pins")
    if not counts:
        fail(f"{log}: no clocks")
    return clocks, unclocked, unclocked_names, tree


def read_means(path):
    """Mean arrivals by corner, mode and clock from a file that --write-means wrote."""
    if not os.path.exists(path):
        fail(f"no file {path}")
    means = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        try:
            means[(words[0], words[1], words[2])] = float(words[3])
        except ValueError:
            fail(f"{path}:{number}: mean not understood: {line.strip()}")
    if not means:
        fail(f"{path}: no mean arrivals")
    return means


def main():
    parser = argparse.ArgumentParser(description="skew and insertion of each clock at each corner and mode")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sc-lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--vts", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--rcx", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "check_clocks.tcl"))
    parser.add_argument("--skew", type=float, default=40.0, help="most skew in ps at the slow corner")
    parser.add_argument("--insertion", type=float, default=450.0, help="most insertion delay in ps at the slow corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=None, help="folder for the session logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS, help="corners to time")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES, help="modes to time")
    parser.add_argument("--write-means", default=None, help="file to write each corner's mean arrivals to")
    parser.add_argument("--mean-reference", default=None, help="mean arrivals that this layout must keep")
    parser.add_argument("--mean-tolerance", type=float, default=10.0, help="most distance in ps from the reference means")
    args = parser.parse_args()

    for path in [args.def_file, args.tech_lef, args.rcx, args.script] + args.sdc + args.sc_lef + args.macro_lef:
        if not os.path.exists(path):
            fail(f"no file {path}")
    slew_limit = clock_slew_limit(args.sdc)
    if slew_limit is None:
        print("constraints: no clock-path transition limit, so the slew along the trees is reported, not judged")
    else:
        print(f"constraints: clock-path transition limit {slew_limit} ps")
    folder = args.work or tempfile.mkdtemp(prefix="clocks_")
    os.makedirs(folder, exist_ok=True)
    reference = read_means(args.mean_reference) if args.mean_reference else None

    faults = 0
    means = {}
    for corner in args.corners:
        for mode in args.modes:
            clocks, unclocked, unclocked_names, tree = run_corner(args, corner, mode, slew_limit, folder)
            for name in sorted(clocks):
                pins = clocks[name]
                early = min(pins, key=lambda pin: pin[2])
                late = max(pins, key=lambda pin: pin[2])
                slowest = max(pins, key=lambda pin: pin[3])
                skew = late[2] - early[2]
                insertion = late[2]
                verdict = ""
                if corner == "SS":
                    misses = []
                    if skew > args.skew:
                        misses.append(f"skew over {args.skew:.0f}")
                    if insertion > args.insertion:
                        misses.append(f"insertion over {args.insertion:.0f}")
                    verdict = "  FAULT: " + ", ".join(misses) if misses else "  pass"
                    faults += len(misses)
                if unclocked.get(name):
                    print(f"{corner} {mode} {name}: FAULT: {unclocked[name]} of {len(pins) + unclocked[name]} "
                          f"pins without a rising arrival, for example {', '.join(unclocked_names[name][:3])}")
                    faults += 1
                print(f"{corner} {mode} {name}: {len(pins)} pins, insertion {insertion:.1f} ps at {late[0]}, "
                      f"earliest {early[2]:.1f} ps at {early[0]}, skew {skew:.1f} ps, "
                      f"clock-pin slew up to {slowest[3]:.1f} ps{verdict}")
                mean = sum(pin[2] for pin in pins) / len(pins)
                means[(corner, mode, name)] = mean
                if reference is not None:
                    if (corner, mode, name) not in reference:
                        fail(f"{args.mean_reference}: no mean arrival of {name} at {corner} in {mode}")
                    distance = mean - reference[(corner, mode, name)]
                    verdict = "pass"
                    if abs(distance) > args.mean_tolerance:
                        verdict = f"FAULT: more than {args.mean_tolerance:.0f} ps from the reference"
                        faults += 1
                    print(f"{corner} {mode} {name}: mean arrival {mean:.1f} ps, reference "
                          f"{reference[(corner, mode, name)]:.1f} ps, {distance:+.1f} ps  {verdict}")
            if slew_limit is not None:
                over = [(pin, slew) for pin, slew in tree if slew > slew_limit]
                print(f"{corner} {mode}: {len(tree)} clock-tree pins, {len(over)} over {slew_limit} ps")
                for pin, slew in over[:20]:
                    print(f"FAULT: slew {slew:.1f} ps at {pin}")
                faults += len(over)
                if not tree:
                    fail("no clock-tree pins read")

    if reference is not None:
        missing = sorted(set(reference) - set(means))
        if missing:
            fail(f"{args.mean_reference}: reference means not measured here: {missing}")
    if args.write_means:
        with open(args.write_means, "w") as handle:
            handle.write(f"# generated by scripts/check_clocks.py --write-means from {args.def_file}\n")
            handle.write("# corner mode clock mean_arrival_ps\n")
            for (corner, mode, name), mean in sorted(means.items()):
                handle.write(f"{corner} {mode} {name} {mean:.2f}\n")
        print(f"means: written to {args.write_means}")

    if faults:
        print(f"FAIL: {faults} faults")
        sys.exit(1)
    print("PASS: clock skew and insertion" + (", mean arrivals" if reference is not None else ""))


if __name__ == "__main__":
    main()
