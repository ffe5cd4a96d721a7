#!/usr/bin/env python3
# Hold cells by path class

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
    ("output_port", "paths to outputs"),
    ("macro_pin", "macro pins (to or from an SRAM)"),
    ("other", "other (unclocked start or end)"),
)
RULES = ("port-buffers", "ahead-of-port", "delay-cells", "hold-repair")
MACRO_MASTER = re.compile(r"^fakeram")
DELAY_MASTER = re.compile(r"^HB(\d+)xp67_ASAP7_75t_(R|L|SL)$")
BUFFER_MASTER = re.compile(r"^(BUF\w+)_ASAP7_75t_(R|L|SL)$")
THRESHOLD_ORDER = {"SL": 0, "L": 1, "R": 2}
# The layout tool names the buffers of each repair: hold<N> for hold, and these for setup,
# slew, load and wire repair
HOLD_REPAIR_NAME = re.compile(r"^hold\d+$")
OTHER_REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|wire|split|max_cap|fanout)\d+$")

failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_listing(path):
    """Inventory cells, cells left out, and the clocking of the path ends, from the timing session's listing."""
    cells = []
    left_out = {}
    clocking = {}
    closing = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if not words:
                continue
            if closing is not None:
                fail(f"{where}: line after the closing count: {line.strip()}")
            if words[0] == "cell" and len(words) == 11:
                cells.append({
                    "name": plain(words[1]), "master": words[2], "role": words[3],
                    "delay": number(words[4], where), "start": plain(words[5]), "end": plain(words[6]),
                    "slack": number(words[7], where), "launch": number(words[8], where),
                    "capture": number(words[9], where), "crpr": number(words[10], where),
                })
            elif words[0] == "left_out" and len(words) == 4:
                left_out[plain(words[1])] = (words[2], words[3])
            elif words[0] == "clocking" and len(words) == 5:
                clocking[plain(words[1])] = {"master": words[2], "leaf": plain(words[3]), "branch": plain(words[4])}
            elif words[0] == "cells" and len(words) == 4 and words[2] == "left_out":
                closing = (int(words[1]), int(words[3]))
            else:
                fail(f"{where}: line not understood: {line.strip()}")
    if closing is None:
        fail(f"{path}: no closing count, so the listing is cut short")
    if closing != (len(cells), len(left_out)):
        fail(f"{path}: {closing[0]} cells and {closing[1]} left out announced, {len(cells)} and {len(left_out)} read")
    if not cells:
        fail(f"{path}: no cells in the inventory")
    return cells, left_out, clocking


def read_components(path):
    """Instance masters of a DEF file's components."""
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters[plain(words[1])] = words[2]
    fail(f"{path}: no complete COMPONENTS section")


def is_buffer_or_delay(master):
    return bool(BUFFER_MASTER.match(master) or DELAY_MASTER.match(master))


def slower(before, after):
    """Whether a port buffer's master now delays more than the one it was placed with."""
    delay_before = DELAY_MASTER.match(before)
    delay_after = DELAY_MASTER.match(after)
    if delay_after:
        return not delay_before or int(delay_after.group(1)) > int(delay_before.group(1))
    buffer_before = BUFFER_MASTER.match(before)
    buffer_after = BUFFER_MASTER.match(after)
    if buffer_before and buffer_after and buffer_before.group(1) == buffer_after.group(1):
        return THRESHOLD_ORDER[buffer_after.group(2)] > THRESHOLD_ORDER[buffer_before.group(2)]
    return False


def judge(cell, placed, rules):
    """(counted, reason) for a cell, or None where no rule decides."""
    name, master, role = cell["name"], cell["master"], cell["role"]
    delay_cell = bool(DELAY_MASTER.match(master))
    if role in ("input_port", "output_port"):
        if "port-buffers" not in rules:
            return None
        before = placed.get(name)
        if delay_cell:
            return True, "port buffer made a delay cell"
        if before is not None and slower(before, master):
            return True, f"port buffer slowed from {before}"
        return False, "port buffer at its placed master or faster"
    if role == "output_chain":
        if "ahead-of-port" not in rules:
            return None
        if not delay_cell and OTHER_REPAIR_NAME.match(name):
            return False, "setup or slew repair ahead of an output port buffer"
        return True, "ahead of an output port buffer"
    if delay_cell:
        if "delay-cells" not in rules:
            return None
        return True, "delay cell"
    if HOLD_REPAIR_NAME.match(name):
        if "hold-repair" not in rules:
            return None
        return True, "hold repair buffer"
    if OTHER_REPAIR_NAME.match(name):
        return False, "setup or slew repair"
    return None


def split_pin(pin):
    """Instance and pin name, or None for a port."""
    if "/" not in pin:
        return None, pin
    instance, name = pin.rsplit("/", 1)
    return instance, name


def port_group(port):
    """Interface of a port: its name up to the first underscore or bracket."""
    return re.split(r"[_\[]", port)[0]


def skew(cell):
    """Late capture clock after early launch, with the common path's pessimism (negative) added back; for an input, after its earliest arrival."""
    if cell["capture"] is None or cell["launch"] is None:
        return None
    return cell["capture"] - cell["launch"] + (cell["crpr"] or 0.0)


def classify(cell, clocking):
    """Class and detail of the path that a hold cell serves, or None where the path is unknown."""
    if cell["role"] == "input_port":
        return "input_port", port_group(cell["start"]) if cell["start"] != "-" else "untimed"
    if cell["role"] in ("output_port", "output_chain"):
        return "output_port", port_group(cell["end"]) if cell["end"] != "-" else "untimed"
    if cell["start"] == "-":
        return None
    start_inst, _ = split_pin(cell["start"])
    end_inst, end_pin = split_pin(cell["end"])
    for inst in (start_inst, end_inst):
        if inst is not None and inst not in clocking:
            return None
    if start_inst is None:
        return "input_port", port_group(cell["start"])
    start = clocking[start_inst]
    if MACRO_MASTER.match(start["master"]):
        return "macro_pin", "from an SRAM"
    if end_inst is None:
        return "output_port", port_group(cell["end"])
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


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def tally(members):
    """Per class: cells, delay cells, cells named by hold repair, port buffers and other repairs' cells
    among them, path ends, the cells' own delay at FF (sum and median) and the skew."""
    delays = [cell["delay"] for cell in members if cell["delay"] is not None]
    skews = sorted(value for value in map(skew, members) if value is not None)
    return (
        len(members),
        sum(1 for cell in members if DELAY_MASTER.match(cell["master"])),
        sum(1 for cell in members if HOLD_REPAIR_NAME.match(cell["name"])),
        sum(1 for cell in members if cell["role"] in ("input_port", "output_port")),
        sum(1 for cell in members if OTHER_REPAIR_NAME.match(cell["name"])),
        len({cell["end"] for cell in members}),
        f"{sum(delays):.1f}", median(delays), median(skews),
        f"{skews[int(0.9 * (len(skews) - 1))]:.1f}" if skews else "-",
    )


def main():
    parser = argparse.ArgumentParser(description="hold cells of a layout counted by the class of path they serve")
    parser.add_argument("--listing", required=True, help="listing written by the timing session")
    parser.add_argument("--final-def", required=True, help="DEF of the same layout, for the inventory")
    parser.add_argument("--placed-def", required=True, help="DEF after placement, for the port buffers' first masters")
    parser.add_argument("--skip-rule", action="append", default=[], choices=RULES,
                        help="leave out one rule, to see the count fail")
    args = parser.parse_args()
    rules = [rule for rule in RULES if rule not in args.skip_rule]

    print(f"hold cells: reading {args.listing}")
    cells, left_out, clocking = read_listing(args.listing)
    print(f"hold cells: {len(cells)} cells in the inventory, {len(left_out)} left out, {len(clocking)} clocked path ends")
    if args.skip_rule:
        print(f"hold cells: rules left out for a test: {', '.join(args.skip_rule)}")

    # Hold the listing to every buffer and delay cell of the layout's own DEF
    print(f"hold cells: reading {args.final_def}")
    final = {name: master for name, master in read_components(args.final_def).items() if is_buffer_or_delay(master)}
    listed = {cell["name"]: cell["master"] for cell in cells}
    for name, (master, _) in left_out.items():
        if name in listed:
            failures.append(f"{name} is both in the inventory and left out")
        listed[name] = master
    missing = sorted(set(final) - set(listed))
    extra = sorted(set(listed) - set(final))
    changed = sorted(name for name in set(final) & set(listed) if final[name] != listed[name])
    for names, text in ((missing, "in the DEF but not in the listing"), (extra, "in the listing but not in the DEF"),
                        (changed, "of another master in the DEF than in the listing")):
        if names:
            failures.append(f"buffers and delay cells {text}: {len(names)}, such as {names[0]}")
    print(f"hold cells: {len(final)} buffers and delay cells in the DEF, {len(listed)} listed")

    placed = {name: master for name, master in read_components(args.placed_def).items()
              if name in listed and is_buffer_or_delay(master)}

    # Judge every cell of the inventory, then place each hold cell in the class of its path
    counted = []
    reasons = {}
    unjudged = []
    for cell in cells:
        verdict = judge(cell, placed, rules)
        if verdict is None:
            unjudged.append(cell)
            continue
        is_counted, reason = verdict
        reasons[(is_counted, reason)] = reasons.get((is_counted, reason), 0) + 1
        if is_counted:
            cell["reason"] = reason
            counted.append(cell)
    undecided = {}
    for cell in unjudged:
        kind = "delay cells" if DELAY_MASTER.match(cell["master"]) else "buffers"
        undecided.setdefault((kind, cell["role"]), []).append(cell["name"])
    for (kind, role), names in sorted(undecided.items(), key=lambda item: (item[0][0] != "delay cells", item[0][1])):
        failures.append(f"{kind} ({role}) that no rule decides: {len(names)}, such as {names[0]}")

    groups = {key: [] for key, _ in CLASSES}
    details = {}
    unplaced = []
    for cell in counted:
        placement = classify(cell, clocking)
        if placement is None:
            unplaced.append(cell["name"])
            continue
        key, detail = placement
        groups[key].append(cell)
        if detail:
            details[(key, detail)] = details.get((key, detail), 0) + 1

    if unplaced:
        failures.append(f"hold cells without a traced path to place them in a class: {len(unplaced)}, such as {unplaced[0]}")

    # Delay cells that the layout holds outside the count, on the clock network or as spares
    for name, (master, reason) in sorted(left_out.items()):
        if DELAY_MASTER.match(master):
            print(f"hold cells: delay cell {name} left out as {reason}")

    print()
    placed_count = sum(len(members) for members in groups.values())
    header = ("cells", "share", "delay", "named", "port", "other", "ends", "own ps", "median", "skew", "p90")
    print(f"{'class':<40}" + "".join(f"{word:>9}" for word in header))
    for key, title in CLASSES:
        figures = tally(groups[key])
        share = f"{100.0 * figures[0] / placed_count:.1f}%" if placed_count else "-"
        print(f"{title:<40}" + "".join(f"{str(value):>9}" for value in (figures[0], share) + figures[1:]))
    figures = tally([cell for members in groups.values() for cell in members])
    print(f"{'all':<40}" + "".join(f"{str(value):>9}" for value in (figures[0], "100.0%") + figures[1:]))
    kept_ports = [cell["delay"] for cell in cells if cell["role"] in ("input_port", "output_port")
                  and "reason" not in cell and cell["delay"] is not None]
    print(f"port buffers at their placed master: median own delay {median(kept_ports)} ps")
    print()
    for (is_counted, reason), count in sorted(reasons.items(), key=lambda item: (not item[0][0], item[0][1])):
        print(f"  {'counted' if is_counted else 'not counted'}: {reason}: {count}")
    left_reasons = {}
    for master, reason in left_out.values():
        left_reasons[reason] = left_reasons.get(reason, 0) + 1
    for reason, count in sorted(left_reasons.items()):
        print(f"  left out: {reason}: {count}")
    for (key, detail), count in sorted(details.items()):
        print(f"  {key}: {detail}: {count}")

    branches = {}
    for key in ("input_port", "functional_across_branches", "scan_across_leaves"):
        for cell in groups[key]:
            end_inst, _ = split_pin(cell["end"])
            start_inst, _ = split_pin(cell["start"])
            if end_inst not in clocking:
                continue
            launch = clocking[start_inst]["branch"] if start_inst in clocking else "port"
            pair = (key, launch, clocking[end_inst]["branch"])
            branches[pair] = branches.get(pair, 0) + 1
    for key in ("input_port", "functional_across_branches", "scan_across_leaves"):
        pairs = sorted(((count, pair) for pair, count in branches.items() if pair[0] == key), reverse=True)[:6]
        for count, (_, launch, capture) in pairs:
            print(f"  {key}: {launch} to {capture}: {count}")

    masters = {}
    for cell in counted:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))

    for message in failures[:20]:
        print(f"FAIL: {message}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more faults")
    if failures:
        sys.exit(1)
    print(f"PASS: {placed_count} hold cells placed in classes, every buffer and delay cell of the layout decided")


if __name__ == "__main__":
    main()
