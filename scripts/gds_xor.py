# GDS XOR between revisions

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db

REPORT = "gds_xor.rpt"
DIFF_GDS = "gds_xor_diff.gds"
STACK_NAME = re.compile(r"^(M|V)(\d+)$", re.IGNORECASE)
NUMBERED_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(.*)$")
GROUPS = ("below", "window", "above")


class CheckError(Exception):
    pass


def log(message):
    print(f"gds_xor: {message}", flush=True)


def stack_level(name):
    """Position in the via and metal stack (V0 1, M1 2, V1 3, ... M7 14), 0 off the stack."""
    match = STACK_NAME.match(name)
    if not match:
        return 0
    number = int(match.group(2))
    return 2 * number if match.group(1).upper() == "M" else 2 * number + 1


class LayerMap:
    """The kit's layers by number, with their names from the layer properties and the LEF/DEF map."""

    def __init__(self, tech_file):
        if not os.path.isfile(tech_file):
            raise CheckError(f"no technology file {tech_file}")
        technology = db.Technology()
        technology.load(tech_file)
        self.names = {}
        self.labels = {}

        # Layer properties, named like "19   / 0     M1 drawing"
        properties_file = technology.layer_properties_file
        if not properties_file:
            raise CheckError(f"{tech_file} names no layer properties file")
        if not os.path.isabs(properties_file):
            properties_file = os.path.join(os.path.dirname(tech_file), properties_file)
        if not os.path.isfile(properties_file):
            raise CheckError(f"no layer properties file {properties_file}")
        try:
            root = ElementTree.parse(properties_file).getroot()
        except ElementTree.ParseError as error:
            raise CheckError(f"unreadable layer properties file {properties_file}: {error}")
        entries = 0
        for element in root.iter():
            if element.tag not in ("properties", "group-members") or element.find("group-members") is not None:
                continue
            entries += 1
            name = (element.findtext("name") or "").strip()
            source = (element.findtext("source") or "").strip()
            match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
            if not match:
                raise CheckError(f"layer properties entry '{name}' has the source '{source}', not a layer number")
            key = (int(match.group(1)), int(match.group(2)))
            numbered = NUMBERED_NAME.match(name)
            if numbered:
                if (int(numbered.group(1)), int(numbered.group(2))) != key:
                    raise CheckError(f"layer properties entry '{name}' has the source {source}")
                name = numbered.group(3).strip()
            if name:
                self.add(key, name.split()[0], name)
            else:
                self.names.setdefault(key, set())
        if entries == 0:
            raise CheckError(f"no layers in {properties_file}")

        # LEF/DEF layer map of the same technology, such as "M1.PIN : 19/251"
        options = technology.load_layout_options
        config = options.lefdef_config
        layer_map = config.layer_map
        for line in layer_map.to_string().splitlines():
            if not line.strip():
                continue
            match = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", line)
            if not match:
                raise CheckError(f"unparsed line of the LEF/DEF layer map: '{line}'")
            key = (int(match.group(2)), int(match.group(3)))
            self.add(key, match.group(1).split(".")[0], match.group(1))
        self.source = properties_file

    def add(self, key, name, label):
        self.names.setdefault(key, set()).add(name)
        self.labels.setdefault(key, [])
        if label not in self.labels[key]:
            self.labels[key].append(label)

    def level(self, key):
        """Stack level of a mapped layer, or None where its names are missing or disagree."""
        levels = {stack_level(name) for name in self.names.get(key, ())}
        return levels.pop() if len(levels) == 1 else None

    def label(self, key):
        return " / ".join(self.labels.get(key, [])) or "unnamed"

    def find(self, name):
        """The one drawing layer that a plain stack or LEF/DEF name maps to."""
        numbered = re.match(r"^(\d+)/(\d+)$", name)
        if numbered:
            return int(numbered.group(1)), int(numbered.group(2))
        found = [key for key, labels in self.labels.items() if name in labels]
        if len(found) != 1:
            raise CheckError(f"layer name {name} maps to {len(found)} layers")
        return found[0]


def read_layout(path, role):
    if not os.path.isfile(path):
        raise CheckError(f"{role}: no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{role}: {path} has {len(tops)} top cells")
    return layout, tops[0]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def placements(layout, top):
    """Number of flat placements of every cell under the top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            step = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * step
    return count


def flat_shapes(layout, count, layer_index):
    if layer_index is None:
        return 0
    return sum(number * layout.cell(index).shapes(layer_index).size() for index, number in count.items())


def flat_texts(layout, count, top, layer_index):
    """Every text of a layer, flat, as a multiset of string and position."""
    if layer_index is None:
        return Counter()

    # Skip the flat walk where no cell holds a text on the layer
    holders = [index for index in count if not layout.cell(index).shapes(layer_index).is_empty()
               and next(iter(layout.cell(index).shapes(layer_index).each(db.Shapes.STexts)), None) is not None]
    if not holders:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def xor_layers(first, second, keys, dbu, threads, tile):
    """Differing area of every layer, in one tiled run, merged over the tile seams."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    differences = {}
    for key in keys:
        suffix = f"{key[0]}_{key[1]}"
        for name, (layout, top, indexes) in (("a", first), ("b", second)):
            index = indexes.get(key)
            if index is None:
                index = layout.insert_layer(db.LayerInfo(*key))
            processor.input(f"{name}{suffix}", layout, top.cell_index(), index)
        differences[key] = db.Region()
        processor.output(f"d{suffix}", differences[key])
        processor.queue(f"_output(d{suffix}, a{suffix} ^ b{suffix})")
    processor.execute("GDS XOR")
    return {key: region.merged() for key, region in differences.items()}


def compare(arguments):
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, REPORT)
    diff_path = os.path.join(arguments.out, DIFF_GDS)

    # Remove the last run's results, so that a crash leaves no verdict behind
    for path in (report_path, diff_path):
        if os.path.exists(path):
            os.remove(path)
    lines = []
    failures = []

    # Kit layers and the window of allowed change
    layer_map = LayerMap(arguments.tech)
    low = stack_level(arguments.lowest)
    high = stack_level(arguments.highest)
    if low == 0 or high < low:
        raise CheckError(f"window {arguments.lowest} to {arguments.highest} is not a range of the stack")
    window = f"{arguments.lowest} to {arguments.highest}"
    log(f"layer map: {len(layer_map.names)} layers from {layer_map.source} and the LEF/DEF map of {arguments.tech}")

    # Both revisions
    inputs = []
    for role, path in (("A0", arguments.a0), ("A1", arguments.a1)):
        log(f"reading {role} {path}")
        layout, top = read_layout(path, role)
        inputs.append((role, path, layout, top))
        lines.append(f"{role}: {path} ({os.path.getsize(path)} bytes, sha256 {file_digest(path)}), "
                     f"top {top.name}, dbu {layout.dbu:g} um, {layout.cells()} cells")
    (_, _, layout_a, top_a), (_, _, layout_b, top_b) = inputs
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout_a.dbu:g} and {layout_b.dbu:g} um")
    if top_a.name != top_b.name:
        failures.append(f"top cells differ: {top_a.name} and {top_b.name}")
    box_a = top_a.dbbox()
    box_b = top_b.dbbox()
    if box_a != box_b:
        failures.append(f"extents differ: {box_a} and {box_b}")
    lines.append(f"extent: {box_a.width():.3f} x {box_a.height():.3f} um; change allowed on {window}")
    read_time = time.time() - started

    # Layers of the map and of both files, each given a group
    indexes_a = {(info.layer, info.datatype): index for index, info in zip(layout_a.layer_indexes(), layout_a.layer_infos())}
    indexes_b = {(info.layer, info.datatype): index for index, info in zip(layout_b.layer_indexes(), layout_b.layer_infos())}
    keys = sorted(set(layer_map.names) | set(indexes_a) | set(indexes_b))
    notes = []
    groups = {}
    for key in keys:
        level = layer_map.level(key)
        if key not in layer_map.names:
            # A number that the map knows on other datatypes takes their level
            levels = {layer_map.level(other) for other in layer_map.names if other[0] == key[0]}
            if len(levels) == 1 and None not in levels:
                level = levels.pop()
                notes.append(f"{key[0]}/{key[1]} is not in the map; classified by its layer number")
            else:
                notes.append(f"{key[0]}/{key[1]} is not in the map and its layer number gives no class")
        if level is None:
            failures.append(f"layer {key[0]}/{key[1]} ({layer_map.label(key)}) cannot be classified")
            groups[key] = "unknown"
        elif level < low:
            groups[key] = "below"
        elif level <= high:
            groups[key] = "window"
        else:
            groups[key] = "above"
    absent = [key for key in layer_map.names if key not in indexes_a and key not in indexes_b]
    if absent:
        notes.append("map layers in neither file: " + ", ".join(f"{key[0]}/{key[1]}" for key in sorted(absent)))
    for key in keys:
        if key in layer_map.names and (key in indexes_a) != (key in indexes_b):
            notes.append(f"{key[0]}/{key[1]} is only in {'A0' if key in indexes_a else 'A1'}")
    compared = [key for key in keys if key in indexes_a or key in indexes_b]
    titles = {"below": f"below {arguments.lowest}", "window": window, "above": f"above {arguments.highest}",
              "unknown": "unclassified"}
    for group, title in titles.items():
        members = [f"{layer_map.label(key)} {key[0]}/{key[1]}" for key in compared if groups[key] == group]
        if members:
            log(f"{title}: {len(members)} layers: {', '.join(members)}")

    # XOR of every layer in either file
    count_a = placements(layout_a, top_a)
    count_b = placements(layout_b, top_b)
    diff_layout = db.Layout()
    diff_layout.dbu = layout_a.dbu
    diff_top = diff_layout.create_cell(top_a.name)
    rows = []
    differing = {group: 0 for group in GROUPS + ("unknown",)}
    log(f"XOR of {len(compared)} layers in tiles of {arguments.tile:g} um, {arguments.threads} threads")
    xor_started = time.time()
    differences = xor_layers((layout_a, top_a, indexes_a), (layout_b, top_b, indexes_b), compared,
                             layout_a.dbu, arguments.threads, arguments.tile)
    xor_time = time.time() - xor_started
    log(f"XOR done, {xor_time:.1f} s; comparing texts")
    for key in compared:
        index_a = indexes_a.get(key)
        index_b = indexes_b.get(key)
        difference = differences[key]
        texts_a = flat_texts(layout_a, count_a, top_a, index_a)
        texts_b = flat_texts(layout_b, count_b, top_b, index_b)
        text_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        shapes = difference.count()
        area = difference.area() * layout_a.dbu * layout_a.dbu
        group = groups[key]
        if shapes or text_changes:
            differing[group] += 1
            diff_layout.insert(diff_top.cell_index(), diff_layout.layer(*key), difference)
            if group != "window":
                failures.append(f"{layer_map.label(key)} {key[0]}/{key[1]} ({titles[group]}) differs: "
                                f"{shapes} shapes, {area:.4f} um2, {text_changes} texts")
        rows.append((key, group, flat_shapes(layout_a, count_a, index_a), flat_shapes(layout_b, count_b, index_b),
                     shapes, area, text_changes))
        log(f"{layer_map.label(key)} {key[0]}/{key[1]} [{group}]: {shapes} differing shapes, {area:.4f} um2, "
            f"{text_changes} texts")
    run_time = time.time() - started

    # Report
    width = max(len(layer_map.label(key)) for key in compared) if compared else 10
    lines.append(f"run: {run_time:.1f} s ({read_time:.1f} s reading, {xor_time:.1f} s XOR), {arguments.threads} threads, "
                 f"tiles of {arguments.tile:g} um")
    lines.append("")
    lines.append(f"{'layer':<{width}}  {'number':>7}  {'group':<7}  {'A0 shapes':>10}  {'A1 shapes':>10}  "
                 f"{'differing':>9}  {'area um2':>10}  {'texts':>5}")
    for key, group, shapes_a, shapes_b, shapes, area, text_changes in rows:
        lines.append(f"{layer_map.label(key):<{width}}  {key[0]:>3}/{key[1]:<3}  {group:<7}  {shapes_a:>10}  "
                     f"{shapes_b:>10}  {shapes:>9}  {area:>10.4f}  {text_changes:>5}")
    lines.append("")
    lines.append(f"layers compared: {len(compared)}; differing below {arguments.lowest}: {differing['below']}, "
                 f"on {window}: {differing['window']}, above {arguments.highest}: {differing['above']}")
    for key, group, shapes_a, shapes_b, shapes, area, text_changes in rows:
        if shapes or text_changes:
            lines.append(f"differs: {layer_map.label(key)} {key[0]}/{key[1]} [{group}] {shapes} shapes, "
                         f"{area:.4f} um2, {text_changes} texts")
    lines.extend(f"note: {note}" for note in notes)
    if any(differing.values()):
        diff_layout.write(diff_path)
        lines.append(f"differences written to {diff_path}")
    lines.extend(f"fail: {failure}" for failure in failures)
    lines.append("gds_xor: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-(len(failures) + 1):]:
        print(line)
    log(f"report in {report_path}, {run_time:.1f} s")
    return 1 if failures else 0


def edit(arguments):
    """Copy of a layout with one shape added or one instance put on another flavour."""
    layout, top = read_layout(arguments.input, "input")
    if arguments.add_shape:
        layer_map = LayerMap(arguments.tech)
        key = layer_map.find(arguments.add_shape)
        layer_index = layout.layer(*key)

        # Put the shape where the layer is empty, so that the copy surely differs
        extent = top.bbox()
        side = int(round(0.2 / layout.dbu))
        placed = None
        for step in range(1, 400):
            x = extent.left + (extent.width() * step) // 401
            y = extent.bottom + extent.height() // 3
            box = db.Box(x, y, x + side, y + side)
            if db.RecursiveShapeIterator(layout, top, layer_index, box.enlarged(side, side)).at_end():
                placed = box
                break
        if placed is None:
            raise CheckError(f"no empty place for a shape on {arguments.add_shape}")
        top.shapes(layer_index).insert(placed)
        log(f"added {placed.to_dtype(layout.dbu)} on {arguments.add_shape} {key[0]}/{key[1]}")
    if arguments.swap_flavour:
        old_suffix, new_suffix = arguments.swap_flavour.split(":")
        swapped = None
        for instance in top.each_inst():
            name = instance.cell.name
            if name.endswith(old_suffix) and layout.has_cell(name[: -len(old_suffix)] + new_suffix):
                twin = layout.cell(name[: -len(old_suffix)] + new_suffix)
                instance.cell_index = twin.cell_index()
                swapped = (name, twin.name, instance.dcplx_trans)
                break
        if swapped is None:
            raise CheckError(f"no instance with a {new_suffix} twin of its {old_suffix} cell")
        log(f"instance of {swapped[0]} at {swapped[2]} changed to {swapped[1]}")
    layout.write(arguments.output)
    log(f"wrote {arguments.output}")
    return 0


def selftest(arguments):
    """The check on A0 against itself and against edited copies, each with its expected verdict."""
    os.makedirs(arguments.out, exist_ok=True)
    script = os.path.abspath(__file__)
    cases = [
        ("same", [], 0, None),
        ("m2_shape", ["--add-shape", "M2"], 0, "M2"),
        ("m1_shape", ["--add-shape", "M1"], 1, "M1"),
        ("m8_shape", ["--add-shape", "M8"], 1, "M8"),
        ("lvt_swap", ["--swap-flavour", "_R:_L"], 1, "LVT drawing"),
        ("unmapped_layer", ["--add-shape", "200/0"], 1, "200/0"),
    ]
    layer_map = LayerMap(arguments.tech)
    misses = []
    for name, change, expected, layer in cases:
        started = time.time()
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        second = arguments.a0
        if change:
            second = os.path.join(folder, "a1.gds")
            made = subprocess.run([sys.executable, script, "edit", "--tech", arguments.tech, "--input", arguments.a0,
                                   "--output", second] + change)
            if made.returncode != 0:
                misses.append(name)
                log(f"case {name}: MISS, the edited copy was not written")
                continue
        log(f"case {name}: expecting {'PASS' if expected == 0 else 'FAIL'}")
        result = subprocess.run([sys.executable, script, "compare", "--tech", arguments.tech, "--a0", arguments.a0,
                                 "--a1", second, "--out", folder, "--threads", str(arguments.threads)])
        report = os.path.join(folder, REPORT)
        text = open(report).read() if os.path.exists(report) else ""
        differing = [re.search(r" (\d+/\d+) \[", line).group(1) for line in text.splitlines()
                     if line.startswith("differs: ")]
        if layer is None:
            shown = differing == []
        else:
            key = layer_map.find(layer)
            shown = differing == [f"{key[0]}/{key[1]}"]
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        if result.returncode != expected or not shown or not text:
            misses.append(name)
            log(f"case {name}: MISS, check gave {verdict} (exit {result.returncode}), differing layers: "
                f"{' '.join(differing) or 'none'}")
        else:
            log(f"case {name}: as expected, {verdict}, {time.time() - started:.1f} s")
    log("selftest " + ("FAIL, missed: " + " ".join(misses) if misses else "PASS"))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="GDS XOR of two revisions by layer group")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--a0", required=True)
    check.add_argument("--a1", required=True)
    check.add_argument("--tech", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--lowest", default="V1")
    check.add_argument("--highest", default="M7")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--tile", type=float, default=30.0)

    change = commands.add_parser("edit")
    change.add_argument("--input", required=True)
    change.add_argument("--output", required=True)
    change.add_argument("--tech", required=True)
    change.add_argument("--add-shape")
    change.add_argument("--swap-flavour")

    test = commands.add_parser("selftest")
    test.add_argument("--a0", required=True)
    test.add_argument("--tech", required=True)
    test.add_argument("--out", required=True)
    test.add_argument("--threads", type=int, default=4)

    arguments = parser.parse_args()
    try:
        return {"compare": compare, "edit": edit, "selftest": selftest}[arguments.command](arguments)
    except (CheckError, RuntimeError, OSError) as error:
        log(f"FAIL: {error}")

        # Leave the reason in the report too, since make and the record read it there
        if arguments.command == "compare" and os.path.isdir(arguments.out):
            with open(os.path.join(arguments.out, REPORT), "w") as handle:
                handle.write(f"fail: {error}\ngds_xor: FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
