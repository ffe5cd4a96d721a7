#!/usr/bin/env python3
# Worst paths and the respin's logic, from the path listings

import argparse
import sys

WORST_COUNT = 10


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_listing(path):
    """Session, paths with their points, and the groups that found nothing, from one listing."""
    session = None
    paths = {}
    order = []
    empty = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = line.split()
            if not words:
                continue
            if words[0] == "session" and len(words) == 4:
                session = {"corner": words[1], "mode": words[2], "delay": words[3]}
            elif words[0] == "path" and len(words) == 9:
                paths[words[1]] = {
                    "label": words[1], "slack": value(words[2], where), "start": words[3], "end": words[4],
                    "launch": value(words[5], where), "capture": value(words[6], where),
                    "edge": value(words[7], where), "crpr": value(words[8], where), "points": [],
                }
                order.append(words[1])
            elif words[0] == "point" and len(words) == 5:
                if words[1] not in paths:
                    fail(f"{where}: point before its path")
                paths[words[1]]["points"].append((words[2], value(words[3], where), words[4]))
            elif words[0] == "group" and len(words) == 4 and words[3] == "ends":
                continue
            elif words[0] == "group" and words[2:] == ["no", "path"]:
                fail(f"{where}: {words[1]} has no timed path")
            elif words[0] == "group" and words[2:] == ["no", "functional", "path"]:
                empty.append(words[1])
            elif words[0] == "group" and len(words) == 5 and words[2:4] == ["nothing", "matches"]:
                fail(f"{where}: no register matches {words[4]}, so {words[1]} was not timed")
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                fail(f"{where}: line not understood: {line.strip()}")
    if session is None:
        fail(f"{path}: no session line")
    if not ended:
        fail(f"{path}: no closing line, so the listing is cut short")
    for label in order:
        if len(paths[label]["points"]) < 2:
            fail(f"{path}: path {label} has fewer than two points")
    return session, [paths[label] for label in order], empty


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def measure(path, setup):
    """Levels, cell and wire delay, clock-to-output, and skew of one path."""
    cells = 0.0
    wires = 0.0
    levels = 0
    buffers = 0
    masters = {}
    points = path["points"]
    for (pin, arrival, master), (next_pin, next_arrival, next_master) in zip(points, points[1:]):
        delay = next_arrival - arrival
        if instance(pin) is not None and instance(pin) == instance(next_pin):
            cells += delay
            levels += 1
            masters[next_master] = masters.get(next_master, 0) + 1
            if next_master.startswith(("BUF", "HB")):
                buffers += 1
        else:
            wires += delay
    first = points[0][1]
    launch = path["launch"]
    launch_delay = first - launch if launch is not None else first
    # Capture edge after launch edge as the check sees it: late and early arrivals on the
    # uncommon clock path, with the common path's pessimism given back
    skew = None
    if launch is not None and path["capture"] is not None:
        skew = path["capture"] - path["edge"] - launch + path["crpr"]
    holds = 0
    hold_delay = 0.0
    for (pin, arrival, _), (next_pin, next_arrival, _) in zip(points, points[1:]):
        if next_pin.startswith("hold") and instance(pin) == instance(next_pin):
            holds += 1
            hold_delay += next_arrival - arrival
    return {"levels": levels, "buffers": buffers, "holds": holds, "hold_delay": hold_delay, "cells": cells, "wires": wires,
            "launch_delay": launch_delay, "skew": skew, "masters": masters}


def short(pin):
    return pin.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_DFF_PN0_", "")


def number(figure):
    return "-" if figure is None else f"{figure:.1f}"


def print_table(title, paths, setup):
    print()
    print(title)
    print(f"{'label':<26} {'slack':>7} {'levels':>6} {'bufs':>4} {'hold':>4} {'in hold':>7} {'cell':>7} {'wire':>7} {'c2q/in':>7} "
          f"{'skew':>7} {'crpr':>6}  start -> end")
    for path in paths:
        figures = measure(path, setup)
        print(f"{path['label']:<26} {path['slack']:>7.1f} {figures['levels']:>6} {figures['buffers']:>4} {figures['holds']:>4} {figures['hold_delay']:>7.1f} "
              f"{figures['cells']:>7.1f} {figures['wires']:>7.1f} {figures['launch_delay']:>7.1f} "
              f"{number(figures['skew']):>7} {abs(path['crpr']):>6.1f}  {short(path['start'])} -> {short(path['end'])}")
        common = sorted(figures["masters"].items(), key=lambda item: -item[1])[:4]
        print(f"{'':<26} cells: " + ", ".join(f"{master} {count}" for master, count in common))


def main():
    parser = argparse.ArgumentParser(description="tables of the worst paths and of the respin's logic")
    parser.add_argument("listings", nargs="+", help="listings written by the path sessions, one for each corner")
    args = parser.parse_args()

    for listing in args.listings:
        print(f"paths: reading {listing}")
        session, paths, empty = read_listing(listing)
        setup = session["delay"] == "max"
        check = "setup" if setup else "hold"
        worst = [path for path in paths if path["label"].startswith("worst")]
        groups = [path for path in paths if not path["label"].startswith("worst")]
        if len(worst) != WORST_COUNT:
            fail(f"{listing}: {len(worst)} worst paths, {WORST_COUNT} expected")
        if not groups:
            fail(f"{listing}: no paths of the respin's logic")
        print_table(f"{WORST_COUNT} worst {check} paths, {session['mode']} at {session['corner']} (ps)", worst, setup)
        print_table(f"respin logic, {check}, {session['mode']} at {session['corner']} (ps)", groups, setup)
        for label in empty:
            print(f"{label}: scan hops only, no functional path")
    print("PASS: path tables written")


if __name__ == "__main__":
    main()
