#!/usr/bin/env python3
# Floorplan planner

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_netlist(path, top):
    """Ports in declaration order with their bits, and the count of each cell."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header = body[:body.find(";")]
    order = [name.strip().lstrip("\\") for name in header.strip(" (\n").rstrip(")").split(",")]
    widths = {}
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s+)?\\?([\w\[\]$.]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        directions[name] = direction
        widths[name] = (int(high), int(low)) if high is not None else None
    ports = []
    for name in order:
        if name not in directions:
            continue
        bits = widths[name]
        if bits is None:
            ports.append((name, directions[name]))
        else:
            high, low = bits
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                ports.append((f"{name}[{bit}]", directions[name]))
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[master] = cells.get(master, 0) + 1
    return ports, cells


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def spread(names, low, high, layers):
    """Even spacing along an edge, layers taken in turn, each pin on a free track of its layer."""
    count = len(names)
    if count == 0:
        return []
    step = (high - low) / count
    used = {layer: set() for layer in layers}
    placed = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        offset, pitch = TRACKS[layer]
        want = low + step * (index + 0.5)
        track = round((want - offset) / pitch)
        while track in used[layer] or track - 1 in used[layer] or track + 1 in used[layer]:
            track += 1
        used[layer].add(track)
        position = round(offset + track * pitch, 4)
        if position > high + step:
            sys.exit(f"floorplan: no room for pin {name} on {layer} between {low} and {high}")
        placed.append((name, layer, position))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    outline = settings["outline"]
    regions = settings["regions"]
    macro_settings = settings["macros"]
    pin_settings = settings["pins"]

    # Measure the netlist
    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)
    missing = sorted(master for master in cells if master not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    macro_masters = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
    cell_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in cells.items() if m not in macro_masters)
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in cells.items() if m in macro_masters)
    counts = {m: cells.get(m, 0) for m in sorted(macro_masters)}
    print(f"floorplan: {sum(n for m, n in cells.items() if m not in macro_masters)} cells, "
          f"cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, macros {counts}")
    expected = {"fakeram_256x128": 2, "fakeram_256x64": 6, "fakeram7_256x32": 4}
    if counts != expected:
        sys.exit(f"floorplan: expected macros {expected}, found {counts}")

    # The fixed outline; the starting utilization that this netlist gives in it
    row = outline["row_height"]
    site = outline["site_width"]
    space = outline["core_space"]
    core_height = round(outline["core_rows"] * row, 4)
    core_width = outline["core_width"]
    if abs(core_width / site - round(core_width / site)) > 1e-6:
        sys.exit(f"floorplan: core width {core_width} um is no whole number of {site} um sites")
    print(f"floorplan: starting utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}% "
          f"(target {100 * outline['utilization']:.0f}%)")
    die_width = round(core_width + 2 * space, 4)
    die_height = round(core_height + 2 * space, 4)
    core = (space, space, round(space + core_width, 4), round(space + core_height, 4))
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {die_width / die_height:.2f}:1")

    # Regions west to east
    data_w, data_h = sizes["fakeram_256x128"]
    line_w, line_h = sizes["fakeram_256x64"]
    way_tag_w, way_tag_h = sizes["fakeram7_256x32"]
    back = regions["back_gap"]
    channel = regions["tagbit_channel"]
    pocket = regions["lane_pocket"]
    stack_gap = regions["stack_gap"]
    column_height = line_h + stack_gap + way_tag_h
    column_y = snap_down(core[1] + (core_height - column_height) / 2, row)
    data_y = snap_down(core[1] + (core_height - data_h) / 2, row)
    tag_y = snap_down(core[1] + (core_height - line_h) / 2, row)

    x = snap(core[0] + regions["ahb"], site)
    slots = {}

    # Tag-bit columns, two facing pairs, each way's line macro over its tag macro
    column_x = []
    for pair in range(2):
        west = x
        east = snap(west + line_w + channel, site)
        column_x += [(west, "MY"), (east, "R0")]
        x = snap(east + line_w + back, site)
    for way, (left, orient) in enumerate(column_x):
        # the narrow tag macro lines up with the pin edge of the line macro
        tag_x = left if orient == "R0" else round(left + line_w - way_tag_w, 4)
        slots[f"way{way}_line"] = {"x": left, "y": round(column_y + way_tag_h + stack_gap, 4), "orient": orient}
        slots[f"way{way}_tag"] = {"x": tag_x, "y": column_y, "orient": orient}
    tagbit_span = (core[0] + regions["ahb"], x - back)

    # Bank 0 data macro facing east, bank 1 flush with the east edge facing west
    bank0_x = x
    slots["bank0_data"] = {"x": bank0_x, "y": data_y, "orient": "MY"}
    bank1_x = snap_down(core[2] - data_w, site)
    slots["bank1_data"] = {"x": bank1_x, "y": data_y, "orient": "R0"}
    central = (round(bank0_x + data_w, 4), bank1_x)
    if central[1] - central[0] < 2 * (pocket + line_w) + 20:
        sys.exit(f"floorplan: central region {central} too narrow for the lanes")

    # Each bank's tag macro inside its lane's half, pins facing the lane
    slots["bank0_tag"] = {"x": snap(central[0] + pocket, site), "y": tag_y, "orient": "R0"}
    slots["bank1_tag"] = {"x": snap_down(central[1] - pocket - line_w, site), "y": tag_y, "orient": "MY"}

    # Density limits over the pin channels keep room for hold buffers and pin access
    channels = []
    for pair in range(2):
        west_column = column_x[2 * pair][0]
        channels.append((round(west_column + line_w, 4), column_y, round(west_column + line_w + channel, 4),
                         round(column_y + column_height, 4)))

    # Pins by edge, in port order
    # The fill master's pins stand over the pin channels, where its logic sits, not under the macros.
    margin = pin_settings["margin"]
    spans = {
        "central": [(central[0] + margin, central[1] - margin)],
        "tagbit": [(box[0] + 0.5, box[2] - 0.5) for box in channels],
    }
    edges = {"north": [], "south": [], "west": []}
    groups = pin_settings["group"]
    # within an edge and span, groups go west to east in the order that the settings list them
    for order, (name, direction) in enumerate(ports):
        base = name.split("[")[0]
        for rank, group in enumerate(groups):
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in group["ports"]):
                edges[group["edge"]].append(((rank, order), name, group["span"]))
                break
    for edge in edges:
        edges[edge] = [(name, span) for _, name, span in sorted(edges[edge])]
    pins = []
    for edge in ("north", "south"):
        by_span = {}
        for name, span in edges[edge]:
            by_span.setdefault(span, []).append(name)
        for span, names in by_span.items():
            # share the names among the span's intervals by their lengths, in order
            intervals = spans[span]
            total = sum(high - low for low, high in intervals)
            start = 0
            for index, (low, high) in enumerate(intervals):
                share = round(len(names) * (high - low) / total) if index < len(intervals) - 1 else len(names) - start
                for name, layer, position in spread(names[start:start + share], low, high, pin_settings[edge]):
                    y = die_height if edge == "north" else 0.0
                    pins.append({"name": name, "edge": edge, "layer": layer, "x": position, "y": y})
                start += share
    west_names = [name for name, _ in edges["west"]]
    centre = [name for name in west_names if name.split("[")[0] in pin_settings["centre"]]
    others = [name for name in west_names if name not in centre]
    low, high = core[1] + pin_settings["margin"], core[3] - pin_settings["margin"]
    middle = len(others) // 2
    ordered = others[:middle] + centre + others[middle:]
    # north to south in port order, the clock at the middle
    for name, layer, position in spread(list(reversed(ordered)), low, high, pin_settings["west"]):
        pins.append({"name": name, "edge": "west", "layer": layer, "x": 0.0, "y": position})

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "regions": {"tagbit": list(tagbit_span), "central": list(central)},
        "slots": slots,
        "channels": channels,
        "pins": pins,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    # Write the plan for the floorplan script
    with open(args.tcl, "w") as tcl:
        tcl.write("# Floorplan plan, written by the planner\n\n")
        tcl.write(f"set plan_die {{{' '.join(str(v) for v in plan['die'])}}}\n")
        tcl.write(f"set plan_core {{{' '.join(str(v) for v in core)}}}\n")
        tcl.write(f"set plan_halo {{{macro_settings['halo_x']} {macro_settings['halo_y']}}}\n")
        tcl.write("set plan_slots [dict create]\n")
        for name, slot in slots.items():
            tcl.write(f"dict set plan_slots {name} {{x {slot['x']} y {slot['y']} orient {slot['orient']}}}\n")
        tcl.write("set plan_channels {\n")
        for box in channels:
            tcl.write(f"  {{{' '.join(str(v) for v in box)}}}\n")
        tcl.write("}\n")
        tcl.write("proc plan_place_pins {} {\n")
        for pin in pins:
            tcl.write(f"  place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                      f"-location {{{pin['x']} {pin['y']}}} -force_to_die_boundary\n")
        tcl.write("}\n")
    print(f"floorplan: {len(pins)} pins, "
          + ", ".join(f"{edge} {sum(1 for p in pins if p['edge'] == edge)}" for edge in ("north", "south", "west")))


if __name__ == "__main__":
    main()
