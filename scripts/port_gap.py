#!/usr/bin/env python3
"""Port path slacks of the flow against the sign-off's."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# (class, check, corner) of each set, in table order
SETS = [
    ("input", "hold", "FF"),
    ("input", "setup", "SS"),
    ("output", "hold", "FF"),
    ("output", "setup", "SS"),
]
# side, check name and endpoint-is-a-port flag of each set's rows in the sign-off's table
CHECKS = {
    ("input", "hold"): ("min", "hold", "0"),
    ("input", "setup"): ("max", "setup", "0"),
    ("output", "hold"): ("min", "output hold", "1"),
    ("output", "setup"): ("max", "output setup", "1"),
}
# kinds of row in the sign-off's timing table; any other row is an error
TABLE_KINDS = {
    "sdc", "call", "cell", "cell_arc", "macro_pin", "port", "register", "sink", "slack",
    "width", "worst", "reference", "nearest", "loaded", "clock", "end",
}
WIRES = ("extracted", "placement")


class GapError(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise GapError(f"{path}: no such file")
    return path.read_text().splitlines()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise GapError(f"{where}: '{text}' is not a number") from None


def shown_path(name):
    try:
        return str(Path(name).relative_to(Path.cwd()))
    except ValueError:
        return name


# Sign-off side

def read_signoff_table(path):
    """Slack rows (ps), inputs with a port budget and reference pins of one corner's timing table."""
    slacks = []
    budget_inputs = set()
    references = []
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in TABLE_KINDS:
            raise GapError(f"{where}: unknown row '{line[:80]}'")
        if ended:
            raise GapError(f"{where}: row after the end row")
        if kind == "end":
            ended = True
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                raise GapError(f"{where}: unparsed slack row '{line[:80]}'")
            slacks.append((fields[1], fields[2], fields[3], number(fields[4], where) * 1e3, fields[5], fields[6]))
        elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_input_delay" and "-reference_pin" in fields:
            ports = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
            if len(ports) != 1:
                raise GapError(f"{where}: unparsed input delay '{line[:80]}'")
            budget_inputs.add(ports[0])
        elif kind == "reference":
            if len(fields) != 4:
                raise GapError(f"{where}: unparsed reference row '{line[:80]}'")
            references.append((fields[1], fields[2], number(fields[3], where) * 1e3))
    if not ended:
        raise GapError(f"{path}: no end row, so the table is cut short")
    if not slacks or not budget_inputs or not references:
        raise GapError(f"{path}: no slack, input budget or reference rows")
    return slacks, budget_inputs, references


def select(args):
    """Write the worst port paths of each set from the sign-off's tables."""
    timing = Path(args.signoff) / "timing" / args.mode
    tables = {}
    for corner in ("SS", "FF"):
        path = timing / corner / "sta.tsv"
        print(f"port gap: reading {path}")
        tables[corner] = read_signoff_table(path)

    lines = []
    for corner, (_, _, references) in tables.items():
        for clock, pin, value in references:
            lines.append(f"reference\t{corner}\t{clock}\t{pin}\t{value:.3f}")

    # only inputs with a port budget, so resets and scan ports stay out
    for class_, check, corner in SETS:
        slacks, budget_inputs, _ = tables[corner]
        side, name, to_port = CHECKS[(class_, check)]
        worst = {}
        for row_side, row_check, row_port, slack, end, start in slacks:
            if (row_side, row_check, row_port) != (side, name, to_port):
                continue
            if class_ == "input" and start not in budget_inputs:
                continue
            key = (start, end)
            worst[key] = min(slack, worst.get(key, slack))
        ranked = sorted(worst.items(), key=lambda item: (item[1], item[0]))
        if len(ranked) < args.count:
            raise GapError(f"{class_} {check} at {corner}: {len(ranked)} paths, fewer than {args.count}")
        for (start, end), slack in ranked[: args.count]:
            lines.append(f"path\t{class_}\t{check}\t{corner}\t{start}\t{end}\t{slack:.3f}")
        print(f"port gap: {class_} {check} at {corner}, {len(ranked)} paths, worst {ranked[0][1]:.1f} ps")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"port gap: {len(lines)} rows written into {args.out}")


# Flow side

def read_path_list(path):
    paths = {}
    references = []
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 7 and tuple(fields[1:4]) in SETS:
            paths[tuple(fields[1:6])] = number(fields[6], where)
        elif fields[0] == "reference" and len(fields) == 5:
            references.append((fields[1], fields[2], fields[3], number(fields[4], where)))
        else:
            raise GapError(f"{where}: unparsed line '{line[:80]}'")
    return paths, references


def read_flow(path):
    """Slacks and reference arrivals (ps) from the flow's session."""
    session = None
    slacks = {wires: {} for wires in WIRES}
    arrivals = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if ended:
            raise GapError(f"{where}: line after the end line")
        if fields[0] == "session" and len(fields) == 4:
            session = fields[1:]
        elif fields[0] == "arrival" and len(fields) == 6 and fields[1] in WIRES:
            arrivals[tuple(fields[1:4])] = (number(fields[4], where), number(fields[5], where))
        elif fields[0] == "slack" and len(fields) == 9 and fields[1] in WIRES:
            key = tuple(fields[2:7])
            if fields[7] == "none":
                slacks[fields[1]][key] = None
            else:
                slacks[fields[1]][key] = (number(fields[7], where), number(fields[8], where))
        elif fields == ["end"]:
            ended = True
        else:
            raise GapError(f"{where}: unparsed line '{line[:80]}'")
    if session is None or not ended:
        raise GapError(f"{path}: no session or end line, so the session did not finish")
    return session, slacks, arrivals


def read_flow_references(path):
    """Port delays (ps) by direction, clock, side and reference pin, from the constraints as the session read them."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{?([^\s\}\]]+)\}?\]\s+(.*)$")
    for line in read_lines(path):
        if "-reference_pin" not in line:
            continue
        match = pattern.match(line)
        pin = re.search(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\]\s]+))\]", line)
        if not match or not pin:
            raise GapError(f"{path}: unparsed port delay '{line[:120]}'")
        direction, value, clock, rest = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
        for side in sides:
            key = (direction, clock, side, pin.group(1) or pin.group(2))
            delays.setdefault(key, set()).add(number(value, path))
    if not delays:
        raise GapError(f"{path}: no port delay with a reference pin")
    return delays


# Table

def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def mid_arrival(arrivals, pin, scene):
    early, late = arrivals.get(("extracted", pin, scene), (None, None))
    return "" if early is None else f"{(early + late) / 2:.1f}"


def table(args):
    """Join the flow's slacks to the sign-off's and write the table."""
    print(f"port gap: reading {args.paths}, {args.flow} and {args.sdc}")
    paths, signoff_references = read_path_list(args.paths)
    (mode, sdc, layout), slacks, arrivals = read_flow(args.flow)
    flow_delays = read_flow_references(args.sdc)

    # every path in both timers, and enough of each set
    for wires in WIRES:
        missing = [key for key in paths if slacks[wires].get(key) is None]
        if missing:
            raise GapError(f"{len(missing)} of the sign-off's paths not found by the flow on {wires} wires, "
                           f"first {' '.join(missing[0])}")
        extra = [key for key in slacks[wires] if key not in paths]
        if extra:
            raise GapError(f"{len(extra)} of the flow's paths not in the sign-off's list, first {' '.join(extra[0])}")
    for set_ in SETS:
        count = sum(1 for key in paths if key[:3] == set_)
        if count < args.count:
            raise GapError(f"{' '.join(set_)}: {count} paths, fewer than {args.count}")

    # gaps by class and check
    lines = [f"Layout ``{shown_path(layout)}``, mode ``{mode}``, flow constraints ``{shown_path(sdc)}``. "
             "A gap is the flow's slack minus the sign-off's, in ps.", ""]
    rows = []
    for set_ in SETS:
        figures = []
        for wires in WIRES:
            gaps = [slacks[wires][key][0] - slack for key, slack in paths.items() if key[:3] == set_]
            figures.append((len(gaps), statistics.mean(gaps), min(gaps), max(gaps)))
        class_, check, corner = set_
        rows.append([class_, f"{check} {corner}", str(figures[0][0])]
                    + [f"{value:+.1f}" for value in figures[0][1:]]
                    + [f"{value:+.1f}" for value in figures[1][1:]])
        print(f"port gap: {class_} {check} {corner}: {figures[0][0]} paths, gap mean {figures[0][1]:+.1f}, "
              f"{figures[0][2]:+.1f} to {figures[0][3]:+.1f} ps extracted; mean {figures[1][1]:+.1f}, "
              f"{figures[1][2]:+.1f} to {figures[1][3]:+.1f} ps on placement estimates")
    lines += list_table(["Class", "Check", "Paths", "Mean gap", "Smallest", "Largest",
                         "Mean gap, placement", "Smallest", "Largest"], rows)

    # reference registers and their clock arrivals in the flow's session
    rows = []
    for corner, clock, pin, value in signoff_references:
        scene = "fast" if corner == "FF" else "slow"
        rows.append([f"sign-off, {corner}", clock, "both", f"``{pin}``", f"{value:.1f}",
                     mid_arrival(arrivals, pin, scene), ""])
    for (direction, clock, side, pin), values in sorted(flow_delays.items()):
        if direction != "input":
            continue
        scene = "fast" if side == "min" else "slow"
        shown = ", ".join(f"{value:.1f}" for value in sorted(values))
        rows.append([f"flow, {'FF' if side == 'min' else 'SS'}", clock, side, f"``{pin}``", "",
                     mid_arrival(arrivals, pin, scene), shown])
    lines += list_table(["Timer", "Clock", "Side", "Reference pin", "Arrival in the sign-off",
                         "Arrival in the flow", "Input delays"], rows)

    # per-path rows
    lines += [".. csv-table::",
              '   :header: Set, Start, End, Sign-off, Flow, Gap, "Flow, placement", "Gap, placement", '
              "Worse at the other corner", ""]
    for key, slack in paths.items():
        class_, check, corner, start, end = key
        extracted, extracted_worst = slacks["extracted"][key]
        placement = slacks["placement"][key][0]
        other = "" if abs(extracted - extracted_worst) < 0.05 else f"{extracted_worst:.1f}"
        cells = [f"{class_} {check} {corner}", f"``{start}``", f"``{end}``", f"{slack:.1f}", f"{extracted:.1f}",
                 f"{extracted - slack:+.1f}", f"{placement:.1f}", f"{placement - slack:+.1f}", other]
        lines.append("   " + ", ".join(f'"{cell}"' if "," in cell else cell for cell in cells))
    lines.append("")

    Path(args.out).write_text("\n".join(lines))
    print(f"port gap: table written into {args.out}")


def check(args):
    """Fail where the layout's port-path gap exceeds the flow's allowances."""
    print(f"port gap: checking the allowances in {args.allowances} against {args.paths} and {args.flow}")
    allowances = {}
    for number_, line in enumerate(read_lines(args.allowances), 1):
        words = line.split()
        if len(words) != 2:
            raise GapError(f"{args.allowances}:{number_}: '{line}' is not a name and a value")
        allowances[words[0]] = number(words[1], f"{args.allowances}:{number_}")
    for name in ("early_inputs", "output_hold_credit"):
        if name not in allowances:
            raise GapError(f"{args.allowances} gives no {name}, so the flow's constraints set none")
    paths, _ = read_path_list(args.paths)
    _, slacks, _ = read_flow(args.flow)

    def gaps(set_, wires):
        values = [slacks[wires][key][0] - slack for key, slack in paths.items() if key[:3] == set_]
        if not values:
            raise GapError(f"{' '.join(set_)}: no path on {wires} wires")
        return values

    # inputs come early by the most that extracted wires read their hold better
    failed = 0
    input_gap = max(gaps(("input", "hold", "FF"), "extracted"))
    verdict = "pass" if input_gap <= allowances["early_inputs"] else "FAIL"
    failed += verdict == "FAIL"
    print(f"port gap: {verdict}: input hold at FF, largest gap {input_gap:+.1f} ps on extracted wires, "
          f"allowance early_inputs {allowances['early_inputs']:.1f} ps")

    # outputs get back no more than the least by which the flow read any of them worse
    for wires in WIRES:
        output_gap = max(gaps(("output", "hold", "FF"), wires))
        verdict = "pass" if allowances["output_hold_credit"] <= -output_gap else "FAIL"
        failed += verdict == "FAIL"
        print(f"port gap: {verdict}: output hold at FF, the flow reads them at least {-output_gap:.1f} ps worse "
              f"on {wires} wires, allowance output_hold_credit {allowances['output_hold_credit']:.1f} ps")
    if failed:
        raise GapError(f"{failed} allowances exceed the layout's port-path gap")
    print("port gap: the allowances hold on this layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("select", help="pick the worst port paths from the sign-off's timing tables")
    choose.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    choose.add_argument("--mode", default="func")
    choose.add_argument("--count", type=int, default=20)
    choose.add_argument("--out", required=True)
    join = commands.add_parser("table", help="join the flow's slacks to the sign-off's")
    join.add_argument("--paths", required=True, help="the list that select wrote")
    join.add_argument("--flow", required=True, help="the flow session's results")
    join.add_argument("--sdc", required=True, help="the constraints as the flow session wrote them")
    join.add_argument("--count", type=int, default=20)
    join.add_argument("--out", required=True)
    hold = commands.add_parser("check", help="fail where the port-path gap exceeds the flow's allowances")
    hold.add_argument("--paths", required=True, help="the list that select wrote")
    hold.add_argument("--flow", required=True, help="the flow session's results")
    hold.add_argument("--allowances", required=True, help="the allowances that the flow session read")
    args = parser.parse_args()
    try:
        if args.command == "select":
            select(args)
        elif args.command == "table":
            table(args)
        else:
            check(args)
    except GapError as error:
        print(f"port gap: FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
