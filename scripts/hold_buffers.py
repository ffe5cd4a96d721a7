#!/usr/bin/env python3
# Hold buffers by path class

import argparse
import re
import statistics
import sys

CLASSES = (
    ("scan_within_leaf", "scan hops within a clock leaf"),
    ("scan_across_leaves", "scan hops across leaves"),
    ("functional_across_branches", "functional paths across gated branches"),
    ("functional_within_branch", "functional paths within one branch"),
    ("input_port", "input ports"),
    ("macro_pin", "macro pins (to or from an SRAM)"),
    ("other", "other"),
)
MACRO_MASTER = re.compile(r"^fakeram")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def number(text, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"line {line_number}: not a number: {text}")


def read_listing(path):
    """Buffers and the clocking of their start and end instances, from the timing session's listing."""
    buffers = []
    clocking = {}
    announced = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "buffer" and len(words) == 9:
                buffers.append({
                    "name": words[1], "master": words[2], "start": plain(words[3]), "end": plain(words[4]),
                    "slack": number(words[5], line_number), "launch": number(words[6], line_number),
                    "capture": number(words[7], line_number), "crpr": number(words[8], line_number),
                })
            elif words[0] == "clocking" and len(words) == 5:
                clocking[plain(words[1])] = {"master": words[2], "leaf": plain(words[3]), "branch": plain(words[4])}
            elif words[0] == "buffers" and len(words) == 2:
                announced = int(words[1])
            else:
                fail(f"{path}:{line_number}: line not understood: {line.strip()}")
    if announced is None:
        fail(f"{path}: no closing count, so the listing is cut short")
    if announced != len(buffers):
        fail(f"{path}: {announced} buffers announced, {len(buffers)} read")
    if not buffers:
        fail(f"{path}: no hold buffers")
    return buffers, clocking


def split_pin(pin):
    """Instance and pin name, or None for a port."""
    if "/" not in pin:
        return None, pin
    instance, name = pin.rsplit("/", 1)
    return instance, name


def port_group(port):
    """Interface of a port: its name up to the first underscore or bracket."""
    return re.split(r"[_\[]", port)[0]


def skew(buffer):
    """Late capture clock after early launch, with the common path's pessimism (negative) added back; for an input, after its earliest arrival."""
    if buffer["capture"] is None or buffer["launch"] is None:
        return None
    return buffer["capture"] - buffer["launch"] + (buffer["crpr"] or 0.0)


def classify(buffer, clocking):
    if buffer["start"] == "-":
        return "other", "no timed path"
    start_inst, _ = split_pin(buffer["start"])
    end_inst, end_pin = split_pin(buffer["end"])
    for inst in (start_inst, end_inst):
        if inst is not None and inst not in clocking:
            fail(f"{buffer['name']}: no clocking read for {inst}")
    if start_inst is None:
        return "input_port", port_group(buffer["start"])
    start = clocking[start_inst]
    if MACRO_MASTER.match(start["master"]):
        return "macro_pin", "from an SRAM"
    if end_inst is None:
        return "other", "to output port " + port_group(buffer["end"])
    end = clocking[end_inst]
    if MACRO_MASTER.match(end["master"]):
        return "macro_pin", "to an SRAM"
    if "-" in (start["leaf"], end["leaf"]):
        return "other", "unclocked start or end"
    if end_pin == "SI":
        return ("scan_within_leaf" if start["leaf"] == end["leaf"] else "scan_across_leaves"), ""
    if start["branch"] != end["branch"]:
        return "functional_across_branches", ""
    return "functional_within_branch", ""


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout counted by the class of path they sit on")
    parser.add_argument("--listing", required=True, help="listing written by the timing session")
    args = parser.parse_args()

    print(f"hold buffers: reading {args.listing}")
    buffers, clocking = read_listing(args.listing)
    print(f"hold buffers: {len(buffers)} buffers, {len(clocking)} clocked instances on their paths")

    groups = {key: [] for key, _ in CLASSES}
    details = {}
    for buffer in buffers:
        key, detail = classify(buffer, clocking)
        groups[key].append(buffer)
        if detail:
            details[(key, detail)] = details.get((key, detail), 0) + 1

    print()
    print(f"{'class':<42} {'buffers':>8} {'share':>7} {'ends':>6} {'skew median':>12} {'skew p90':>9}")
    for key, title in CLASSES:
        members = groups[key]
        ends = len({buffer["end"] for buffer in members})
        skews = sorted(value for value in map(skew, members) if value is not None)
        median = f"{statistics.median(skews):.1f}" if skews else "-"
        high = f"{skews[int(0.9 * (len(skews) - 1))]:.1f}" if skews else "-"
        share = 100.0 * len(members) / len(buffers)
        print(f"{title:<42} {len(members):>8} {share:>6.1f}% {ends:>6} {median:>12} {high:>9}")
    print(f"{'all':<42} {len(buffers):>8} {100.0:>6.1f}% {len({b['end'] for b in buffers}):>6}")
    for (key, detail), count in sorted(details.items()):
        print(f"  {key}: {detail}: {count}")

    branches = {}
    for key in ("input_port", "functional_across_branches", "scan_across_leaves"):
        for buffer in groups[key]:
            end_inst, _ = split_pin(buffer["end"])
            start_inst, _ = split_pin(buffer["start"])
            launch = clocking[start_inst]["branch"] if start_inst else "port"
            pair = (key, launch, clocking[end_inst]["branch"])
            branches[pair] = branches.get(pair, 0) + 1
    for key in ("input_port", "functional_across_branches", "scan_across_leaves"):
        pairs = sorted(((count, pair) for pair, count in branches.items() if pair[0] == key), reverse=True)[:6]
        for count, (_, launch, capture) in pairs:
            print(f"  {key}: {launch} to {capture}: {count}")

    cells = {}
    for buffer in buffers:
        cells[buffer["master"]] = cells.get(buffer["master"], 0) + 1
    print("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(cells.items(), key=lambda item: -item[1])))
    print("PASS: hold buffers classified")


if __name__ == "__main__":
    main()
