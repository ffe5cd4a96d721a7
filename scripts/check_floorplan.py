#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import argparse
import fnmatch
import re
import sys
import tomllib

MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
UPRIGHT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self):
        self.faults = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if not ok:
            self.faults += 1


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "unit": 1000}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["unit"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif re.match(r"^(COMPONENTS|PINS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                component = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if placed:
                    component["status"] = placed.group(1)
                    component["at"] = (int(placed.group(2)), int(placed.group(3)))
                    component["orient"] = placed.group(4)
                halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
                if halo:
                    component["halo"] = tuple(int(v) for v in halo.groups())
                design["components"][words[1]] = component
            elif section == "PINS":
                words = text.split()
                pin = {"net": words[4], "direction": None, "layer": None, "at": None}
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                layer = re.search(r"\+ LAYER (\S+)", text)
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                pin["direction"] = direction.group(1) if direction else None
                pin["layer"] = layer.group(1) if layer else None
                pin["at"] = (int(placed.group(2)), int(placed.group(3))) if placed else None
                pin["special"] = "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text
                design["pins"][words[1]] = pin
            elif section == "NETS":
                words = text.split()
                body = text.split(" + ")[0]
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", body)
    return design


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    flow_text = open(args.flow).read()
    print(f"check_floorplan: reading {args.def_file}")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unit = design["unit"]
    check = Check()

    # Die from the outline, core inside it by the settings
    die = design["die"]
    space = round(settings["outline"]["core_space"] * unit)
    core = (die[0] + space, die[1] + space, die[2] - space, die[3] - space)
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in MACRO_MASTERS}

    # Utilization and outline
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / unit ** 2
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if c["master"] not in MACRO_MASTERS and c["master"] in masters)
    utilization = (cell_area + macro_area) / core_area
    width = (die[2] - die[0]) / unit
    height = (die[3] - die[1]) / unit
    aspect = width / height
    start = settings["outline"]["utilization"]
    check.item("outline", 4.0 <= aspect <= 5.5 and height < 100,
               f"die {width:.1f} x {height:.1f} um, aspect {aspect:.2f}:1")
    check.item("utilization", start == 0.50 and utilization <= start + 0.20,
               f"start {start:.0%} of the synthesized area; placed {utilization:.1%} "
               f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # Macros: count, fixed, upright, inside the core
    counts = {m: sum(1 for c in macros.values() if c["master"] == m) for m in MACRO_MASTERS}
    check.item("macro count", counts == {"fakeram_256x128": 2, "fakeram_256x64": 6, "fakeram7_256x32": 4},
               str(counts))
    allowed = set(settings["macros"]["allowed_orientations"])
    boxes = {}
    for name, c in macros.items():
        w, h = masters[c["master"]]["size"]
        if c["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        x, y = c["at"] if c["at"] else (0, 0)
        boxes[name] = (x, y, x + round(w * unit), y + round(h * unit))
    turned = [f"{unescape(n)} {UPRIGHT.get(c['orient'], c['orient'])}" for n, c in macros.items()
              if UPRIGHT.get(c["orient"]) not in allowed]
    check.item("orientation", not turned, "; ".join(turned) or "no macro turned by 90 degrees")
    loose = [unescape(n) for n, c in macros.items() if c["status"] != "FIXED"]
    check.item("macro fixed", not loose, ", ".join(loose) or "every macro fixed")
    outside = [unescape(n) for n, b in boxes.items()
               if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    check.item("macro inside", not outside, ", ".join(outside) or "every macro inside the core")

    # Halos: set on each macro, and no cell inside one
    halo_x = round(settings["macros"]["halo_x"] * unit)
    halo_y = round(settings["macros"]["halo_y"] * unit)
    no_halo = [unescape(n) for n, c in macros.items()
               if not c["halo"] or min(c["halo"][0], c["halo"][2]) < halo_x or min(c["halo"][1], c["halo"][3]) < halo_y]
    check.item("halo", not no_halo, ", ".join(no_halo) or
               f"{settings['macros']['halo_x']} x {settings['macros']['halo_y']} um on every macro")
    intruders = []
    for name, c in components.items():
        if c["master"] in MACRO_MASTERS or not c["at"] or c["master"] not in masters:
            continue
        w, h = masters[c["master"]]["size"]
        x, y = c["at"]
        x2, y2 = x + round(w * unit), y + round(h * unit)
        for macro, b in boxes.items():
            if x < b[2] + halo_x and b[0] - halo_x < x2 and y < b[3] + halo_y and b[1] - halo_y < y2:
                intruders.append(f"{unescape(name)} in {unescape(macro)}")
    check.item("keep-out", not intruders, "; ".join(intruders[:5]) or "no cell inside a macro or its halo")

    # Pin channels: pins on the west edge in R0 and MX, on the east edge in MY and R180
    least = settings["regions"]["min_pin_channel"]
    narrow = []
    for name, b in boxes.items():
        east = UPRIGHT.get(macros[name]["orient"]) in ("MY", "R180")
        edge = b[2] if east else b[0]
        clear = abs((core[2] if east else core[0]) - edge)
        for other, o in boxes.items():
            if other == name or o[1] >= b[3] or o[3] <= b[1]:
                continue
            if east and o[0] >= edge:
                clear = min(clear, o[0] - edge)
            elif not east and o[2] <= edge:
                clear = min(clear, edge - o[2])
        if clear < least * unit:
            narrow.append(f"{unescape(name)} {clear / unit:.2f} um")
    check.item("pin channel", not narrow, "; ".join(narrow) or f"at least {least} um in front of every pin edge")

    # Places from the floorplan table, by master and geometry
    def facing(name):
        return "east" if UPRIGHT.get(macros[name]["orient"]) in ("MY", "R180") else "west"
    data = sorted((n for n, c in macros.items() if c["master"] == "fakeram_256x128"), key=lambda n: boxes[n][0])
    places = []
    if len(data) == 2:
        west_bank, east_bank = data
        if abs(boxes[east_bank][2] - core[2]) > 2 * 54:
            places.append("bank 1 data macro not flush with the east edge")
        if facing(east_bank) != "west" or facing(west_bank) != "east":
            places.append("data macros do not face the central region")
        tags = [n for n, c in macros.items() if c["master"] == "fakeram_256x64"
                and boxes[west_bank][2] <= boxes[n][0] and boxes[n][2] <= boxes[east_bank][0]]
        middle = (boxes[west_bank][2] + boxes[east_bank][0]) / 2
        for tag in tags:
            half = "west" if (boxes[tag][0] + boxes[tag][2]) / 2 < middle else "east"
            if facing(tag) != half:
                places.append(f"{unescape(tag)} faces away from its lane")
        if len(tags) != 2 or len({(boxes[t][0] < middle) for t in tags}) != 2:
            places.append("the central region does not hold one tag macro in each lane's half")
        ways = [n for n in macros if boxes[n][2] <= boxes[west_bank][0]]
        lines = [n for n in ways if macros[n]["master"] == "fakeram_256x64"]
        small = [n for n in ways if macros[n]["master"] == "fakeram7_256x32"]
        if len(lines) != 4 or len(small) != 4:
            places.append("the tag-bit columns west of bank 0 do not hold four ways")
        # the gap that the floorplan keeps between a way's two macros, up to one row more
        # where the macro's place snaps to the grid
        stack_gap = round(settings["regions"]["stack_gap"] * unit)
        row = round(settings["outline"]["row_height"] * unit)
        for line in lines:
            edge = boxes[line][2] if facing(line) == "east" else boxes[line][0]
            partner = [s for s in small if facing(s) == facing(line)
                       and (boxes[s][2] if facing(s) == "east" else boxes[s][0]) == edge
                       and any(stack_gap <= gap < stack_gap + row
                               for gap in (boxes[line][1] - boxes[s][3], boxes[s][1] - boxes[line][3]))]
            if len(partner) != 1:
                places.append(f"{unescape(line)} has no tag macro stacked on its pin edge")
    else:
        places.append("two data macros expected")
    check.item("macro places", not places, "; ".join(places) or
               "tag-bit columns west, bank 0 data facing east, tag macros facing their lanes, bank 1 flush east")

    # Pin sides and layers
    wrong = []
    for port, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = port.split("[")[0]
        group = next(g for g in settings["pins"]["group"] if any(fnmatch.fnmatchcase(base, p) for p in g["ports"]))
        edge = group["edge"]
        if not pin["at"]:
            wrong.append(f"{port} unplaced")
            continue
        x, y = pin["at"]
        found = {"west": abs(x - die[0]) <= unit, "east": abs(x - die[2]) <= unit,
                 "south": abs(y - die[1]) <= unit, "north": abs(y - die[3]) <= unit}
        if not found[edge]:
            wrong.append(f"{port} not on the {edge} edge")
        elif pin["layer"] not in settings["pins"][edge]:
            wrong.append(f"{port} on {pin['layer']}")
    signal_pins = sum(1 for p in design["pins"].values() if not p["special"])
    check.item("pin sides", not wrong, "; ".join(wrong[:5]) or f"{signal_pins} pins on their edges and layers")

    # Routing layers: the flow's range, the specification's top layer and the supply pins
    top = limits["routing"]["top_layer"]
    flow_top = re.search(r"^MAX_ROUTING_LAYER\s*:?=\s*(\S+)", flow_text, re.M)
    flow_top = flow_top.group(1) if flow_top else None
    layers = settings["routing"]["signal_layers"]
    high_pins = [p for p, pin in design["pins"].items() if not pin["special"] and pin["layer"]
                 and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    supply = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    layer_faults = []
    if flow_top != top or layers[-1] != top:
        layer_faults.append(f"flow routes to {flow_top}, settings to {layers[-1]}, specification {top}")
    flow_bottom = re.search(r"^MIN_ROUTING_LAYER\s*:?=\s*(\S+)", flow_text, re.M)
    flow_bottom = flow_bottom.group(1) if flow_bottom else None
    if flow_bottom != layers[0]:
        layer_faults.append(f"flow routes from {flow_bottom}, settings from {layers[0]}")
    if high_pins:
        layer_faults.append(f"{len(high_pins)} signal pins above {top}")
    if supply and supply != {settings["routing"]["supply_pin_layer"]}:
        layer_faults.append(f"supply pins on {sorted(supply)}")
    check.item("routing layers", not layer_faults, "; ".join(layer_faults) or
               f"signals {layers[0]} to {top}, supply pins on {settings['routing']['supply_pin_layer']}")

    # Scan chains: count, one clock each, every scan flop once, no end on a first stage
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                master = components.get(inst, {}).get("master")
                if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)

    def clock_of(inst):
        pin = "CLK"
        for _ in range(32):
            driver = drivers.get(pin_net.get((inst, pin)))
            if not driver:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inst = driver[0]
            master = components[inst]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = "A"
            else:
                return None
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"DFFH", c["master"])]
    chain_clocks = settings["scan"]["chain_clocks"]
    # the scan input of the next flop, behind buffers and inverters
    def next_flop(net):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for each in frontier:
                for inst, pin in nets.get(each, []):
                    if inst == "PIN":
                        continue
                    if pin == "SI":
                        found.append((inst, each))
                    elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB|AND2)", components[inst]["master"]):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [n for n in following if n]
            if not frontier:
                break
        if len(found) == 1:
            return found[0]
        return None, net

    chains = []
    chain_faults = []
    seen = set()
    for k in range(settings["scan"]["chains"]):
        port_net = design["pins"].get(f"scan_in[{k}]", {}).get("net")
        flops = []
        net = port_net
        while len(flops) <= len(scan_flops):
            flop, net = next_flop(net)
            if flop is None:
                break
            if flop in seen:
                chain_faults.append(f"chain {k} loops at {unescape(flop)}")
                break
            seen.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        # the scan output, behind buffers and inverters
        frontier = [net]
        for _ in range(16):
            if any(i == "PIN" and p == f"scan_out[{k}]" for each in frontier for i, p in nets.get(each, [])):
                net = next(each for each in frontier if ("PIN", f"scan_out[{k}]") in nets.get(each, []))
                break
            frontier = [pin_net.get((i, "Y")) for each in frontier for i, p in nets.get(each, [])
                        if i != "PIN" and p == "A" and re.match(r"(BUF|INV|CKINV|HB|AND2)", components[i]["master"])]
            frontier = [n for n in frontier if n]
        ends = [i for i, p in nets.get(net, []) if i == "PIN" and p == f"scan_out[{k}]"]
        if not flops or not ends:
            chain_faults.append(f"chain {k} does not run from scan_in[{k}] to scan_out[{k}] ({len(flops)} flops, then {net})")
            continue
        clocks = {clock_of(f) for f in flops}
        if clocks != {chain_clocks[k]}:
            chain_faults.append(f"chain {k} on clocks {sorted(str(c) for c in clocks)}, wanted {chain_clocks[k]}")
        last = flops[-1]
        source = drivers.get(pin_net.get((last, "D")))
        if source and source[0] != "PIN" and components[source[0]]["master"].startswith(("SDFH", "DFF")) \
                and clock_of(source[0]) not in (None, chain_clocks[k]):
            chain_faults.append(f"chain {k} ends on the synchronizer stage {unescape(last)}")
        chains.append(len(flops))
    missing = len(scan_flops - seen)
    if missing:
        chain_faults.append(f"{missing} scan flops on no chain")
    if plain:
        chain_faults.append(f"{len(plain)} plain flops left, first {unescape(plain[0])}")
    check.item("scan chains", not chain_faults and len(chains) == settings["scan"]["chains"],
               "; ".join(chain_faults[:5]) or
               f"{len(chains)} chains, {min(chains)} to {max(chains)} flops, one clock each")

    # Scan enable reaches the flops through a buffer tree
    enable_net = design["pins"].get("scan_en", {}).get("net")
    fanout = len([c for c in nets.get(enable_net, []) if c[0] != "PIN"])
    check.item("scan enable", 0 < fanout <= 64, f"the scan_en port drives {fanout} pins")

    print(f"check_floorplan: {check.faults} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
