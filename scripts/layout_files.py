# LEF and DEF reading for the layout checks

import re
import sys


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    """Size (um), class and whether it is a block, of every macro in the LEF files."""
    masters = {}
    for path in paths:
        print(f"read {path}")
        name = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: SIZE line not understood: {line.strip()}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    if masters[name]["size"] is None or masters[name]["class"] is None:
                        raise ParseError(f"{path}:{number}: macro {name} has no SIZE or CLASS")
                    name = None
    if not masters:
        raise ParseError("no macros in the LEF files")
    return masters


COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [A-Z]+(?: [^+;]*)?)*) ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")


def read_def(path, placed_only=True):
    """Units, die, rows and components of a DEF file; every component line must parse."""
    print(f"read {path}")
    design = {"units": None, "die": None, "rows": [], "components": []}
    section = None
    pending = ""
    expected = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if expected is not None and expected != len(design["components"]):
                        raise ParseError(f"{path}: {expected} components announced, {len(design['components'])} read")
                    section = None
                    continue
                pending = f"{pending} {text}".strip()
                if not pending.endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                place = PLACEMENT.search(pending) if match else None
                if match and not placed_only and not place:
                    design["components"].append({"name": match.group(1), "master": match.group(2),
                                                 "x": None, "y": None, "orient": None})
                    pending = ""
                    continue
                if not place:
                    raise ParseError(f"{path}:{number}: component not understood or not placed: {pending[:120]}")
                design["components"].append({
                    "name": match.group(1), "master": match.group(2),
                    "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4)})
                pending = ""
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ParseError(f"{path}:{number}: DIEAREA not understood: {text}")
                design["die"] = numbers
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
                expected = int(text.split()[1])
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise ParseError(f"{path}: no UNITS, DIEAREA or ROW")
    if not design["components"]:
        raise ParseError(f"{path}: no components")
    return design


def core_box(design, masters):
    """Core rectangle in um: the rows, which stop at the macros, and the macros."""
    unit = design["units"]
    heights = sorted({row["y"] for row in design["rows"]})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    x_min = min(row["x"] for row in design["rows"]) / unit
    y_min = heights[0] / unit
    x_max = max(row["x"] + row["count"] * row["step"] for row in design["rows"]) / unit
    y_max = (heights[-1] + pitch) / unit
    for component in design["components"]:
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["x"] is not None:
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x_min = min(x_min, component["x"] / unit)
            y_min = min(y_min, component["y"] / unit)
            x_max = max(x_max, component["x"] / unit + width)
            y_max = max(y_max, component["y"] / unit + height)
    return x_min, y_min, x_max, y_max


def area_of(masters, master):
    if master not in masters:
        raise ParseError(f"cell {master} is in no LEF file")
    width, height = masters[master]["size"]
    return width * height
