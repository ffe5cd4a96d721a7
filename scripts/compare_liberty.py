# Liberty timing model comparison between revisions

import argparse
import bisect
import gzip
import os
import re
import sys
import textwrap
import time
from collections import namedtuple

LEXEME = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")
  | (?P<word>(?:[^\s(){}:;,"\\/]|/(?![*/]))+)
  | (?P<punct>[(){}:;,])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)
CONTINUATION = re.compile(r"\\\r?\n")

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
CAPACITANCE_KEYS = ("capacitance", "rise_capacitance", "fall_capacitance",
                    "rise_capacitance_range", "fall_capacitance_range")
PORT_GROUPS = ("pin", "bus", "pg_pin")
FAULT_LIMIT = 20
CORNER_KEYS = ("nom_process", "nom_temperature", "nom_voltage")


class LibertyError(Exception):
    pass


TableDifference = namedtuple("TableDifference", "size port arc timing_type table point reference candidate "
                                                "difference interpolated")
CapacitanceDifference = namedtuple("CapacitanceDifference", "size port attribute reference candidate difference")
AttributeDifference = namedtuple("AttributeDifference", "port attribute reference candidate difference")
PortSummary = namedtuple("PortSummary", "kind port direction arcs worst_arc capacitance")


def log(message):
    print(f"compare_liberty: {message}", flush=True)


class Group:
    __slots__ = ("kind", "arguments", "line", "simple", "complex", "groups")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []


def tokenize(path, text):
    """Words, strings and punctuation as (kind, text, offset); comments and continuations dropped."""
    tokens = []
    for match in LEXEME.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            if match.group(0) == '"':
                raise LibertyError(f"{path}:{line}: string not closed on its line")
            raise LibertyError(f"{path}:{line}: unparsed character '{match.group(0)}'")
        value = match.group(0)
        if kind == "string":
            value = CONTINUATION.sub("", value[1:-1])
        tokens.append((kind, value, match.start()))
    return tokens


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = tokenize(path, text)
        self.position = 0

    def line_of(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def where(self, index=None):
        index = self.position if index is None else index
        if index >= len(self.tokens):
            return f"{self.path}: end of file"
        return f"{self.path}:{self.line_of(self.tokens[index][2])}"

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] == "end":
            raise LibertyError(f"{self.path}: file ends inside a group")
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            expected = text if text is not None else kind
            raise LibertyError(f"{self.where()}: unparsed statement, expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def end_statement(self, start):
        """Take the semicolon, which Liberty lets a line end stand in for."""
        token = self.peek()
        if token[0] == "punct" and token[1] == ";":
            self.position += 1
            return
        if token[0] == "punct" and token[1] == "}":
            return
        if token[0] != "end" and self.line_of(token[2]) > self.line_of(self.tokens[start][2]):
            return
        raise LibertyError(f"{self.where()}: unparsed statement, '{token[1]}' after a complete attribute")

    def arguments(self):
        self.take("punct", "(")
        values = []
        if self.peek()[:2] == ("punct", ")"):
            self.position += 1
            return values
        while True:
            token = self.peek()
            if token[0] not in ("word", "string"):
                raise LibertyError(f"{self.where()}: unparsed argument '{token[1]}'")
            self.position += 1
            values.append(token[1])
            separator = self.take("punct")
            if separator[1] == ")":
                return values
            if separator[1] != ",":
                raise LibertyError(f"{self.where(self.position - 1)}: unparsed argument list near '{separator[1]}'")

    def statements(self, group):
        while True:
            token = self.peek()
            if token[0] == "punct" and token[1] == "}":
                self.position += 1
                return
            if token[0] == "end":
                raise LibertyError(f"{self.path}: file ends inside {group.kind} from line {group.line}")
            self.statement(group)

    def statement(self, parent):
        start = self.position
        name = self.take("word")[1]
        token = self.peek()
        if token[:2] == ("punct", ":"):
            self.position += 1
            value = self.peek()
            if value[0] not in ("word", "string"):
                raise LibertyError(f"{self.where()}: unparsed value of {name}")
            self.position += 1
            parent.simple.append((name, value[1]))
            self.end_statement(start)
            return
        if token[:2] == ("punct", "("):
            values = self.arguments()
            if self.peek()[:2] == ("punct", "{"):
                self.position += 1
                group = Group(name, values, self.line_of(self.tokens[start][2]))
                self.statements(group)
                parent.groups.append(group)
                return
            parent.complex.append((name, values))
            self.end_statement(start)
            return
        raise LibertyError(f"{self.where(start)}: unparsed statement beginning '{name}'")

    def parse(self):
        root = Group("file", [], 0)
        while self.peek()[0] != "end":
            self.statement(root)
        return root


def numbers(text, where):
    try:
        return [float(part) for part in text.replace(" ", "").split(",") if part != ""]
    except ValueError:
        raise LibertyError(f"{where}: non-numeric table entry in '{text[:40]}'")


def one_simple(group, name, where):
    found = [value for key, value in group.simple if key == name]
    if len(found) > 1:
        raise LibertyError(f"{where}: {name} given {len(found)} times")
    return found[0] if found else None


class Table:
    __slots__ = ("variables", "indexes", "values")

    def __init__(self, variables, indexes, values):
        self.variables = variables
        self.indexes = indexes
        self.values = values

    def flat(self):
        if len(self.variables) <= 1:
            return self.values[0]
        return [value for row in self.values for value in row]

    def at(self, point):
        """Value at a point given by variable name, linear between and beyond the index points."""
        coordinates = []
        for variable, index in zip(self.variables, self.indexes):
            coordinate = point.get(variable)
            if coordinate is None or len(index) == 1:
                coordinates.append((0, 0, 0.0))
                continue
            upper = min(max(bisect.bisect_right(index, coordinate), 1), len(index) - 1)
            lower = upper - 1
            fraction = (coordinate - index[lower]) / (index[upper] - index[lower])
            coordinates.append((lower, upper, fraction))
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            lower, upper, fraction = coordinates[0]
            row = self.values[0]
            return row[lower] + (row[upper] - row[lower]) * fraction
        (row_lower, row_upper, row_fraction), (column_lower, column_upper, column_fraction) = coordinates[:2]

        def across(row):
            values = self.values[row]
            return values[column_lower] + (values[column_upper] - values[column_lower]) * column_fraction

        first = across(row_lower)
        return first + (across(row_upper) - first) * row_fraction


def read_table(group, templates, where):
    template_name = group.arguments[0] if group.arguments else None
    if template_name is None:
        raise LibertyError(f"{where}: {group.kind} without a template")
    if template_name == "scalar":
        variables, indexes = [], []
    elif template_name in templates:
        variables, indexes = templates[template_name]
        indexes = list(indexes)
    else:
        raise LibertyError(f"{where}: {group.kind} names the unknown template {template_name}")
    if group.simple or group.groups:
        raise LibertyError(f"{where}: {group.kind} holds an attribute or group that is not parsed")
    values = None
    for name, arguments in group.complex:
        if name == "values":
            values = [numbers(row, where) for row in arguments]
        elif name in ("index_1", "index_2") and len(arguments) == 1:
            slot = int(name[-1]) - 1
            if slot >= len(variables):
                raise LibertyError(f"{where}: {name} beyond the variables of template {template_name}")
            indexes[slot] = numbers(arguments[0], where)
        else:
            raise LibertyError(f"{where}: {group.kind} holds '{name}', which is not parsed")
    if values is None:
        raise LibertyError(f"{where}: {group.kind} has no values")

    # Check the table's shape against its index points
    if len(variables) == 0:
        shape_ok = len(values) == 1 and len(values[0]) == 1
    elif len(variables) == 1:
        shape_ok = len(values) == 1 and len(values[0]) == len(indexes[0])
    else:
        shape_ok = len(values) == len(indexes[0]) and all(len(row) == len(indexes[1]) for row in values)
    if not shape_ok:
        raise LibertyError(f"{where}: {group.kind} values do not fit the index points of {template_name}")
    for index in indexes:
        if any(second <= first for first, second in zip(index, index[1:])):
            raise LibertyError(f"{where}: {group.kind} has index points that do not rise")
    return Table(variables, indexes, values)


def read_template(group, where):
    variables = {}
    indexes = {}
    for name, value in group.simple:
        match = re.fullmatch(r"variable_([12])", name)
        if not match:
            raise LibertyError(f"{where}: template attribute {name} is not parsed")
        variables[int(match.group(1))] = value
    for name, arguments in group.complex:
        match = re.fullmatch(r"index_([12])", name)
        if not match or len(arguments) != 1:
            raise LibertyError(f"{where}: template attribute {name} is not parsed")
        indexes[int(match.group(1))] = numbers(arguments[0], where)
    if group.groups or sorted(variables) != sorted(indexes) or sorted(variables) not in ([1], [1, 2]):
        raise LibertyError(f"{where}: template {group.arguments} has variables {sorted(variables)} "
                           f"and indexes {sorted(indexes)}")
    order = sorted(variables)
    return [variables[slot] for slot in order], [indexes[slot] for slot in order]


def arc_label(key):
    related, timing_type, sense, condition, when = key[:5]
    label = f"{related or '-'} {timing_type}"
    if sense:
        label += f" {sense}"
    if condition is not None:
        label += f" (sdf_cond {condition})"
    if when is not None:
        label += f" (when {when})"
    if key[5] > 1:
        label += f" #{key[5]}"
    return label


def read_arc(group, templates, where):
    attributes = {}
    for name, value in group.simple:
        if name not in ARC_KEYS:
            raise LibertyError(f"{where}: timing attribute {name} is not parsed")
        if name in attributes:
            raise LibertyError(f"{where}: timing attribute {name} given twice")
        attributes[name] = value
    if group.complex:
        raise LibertyError(f"{where}: timing holds '{group.complex[0][0]}', which is not parsed")
    tables = {}
    for table in group.groups:
        table_where = f"{where.rsplit(':', 1)[0]}:{table.line}"
        if table.kind not in TABLES:
            raise LibertyError(f"{table_where}: timing group {table.kind} is not parsed")
        if table.kind in tables:
            raise LibertyError(f"{table_where}: {table.kind} given twice in one arc")
        tables[table.kind] = read_table(table, templates, table_where)
    if not tables:
        raise LibertyError(f"{where}: timing group without a table")
    # The early times stand in a second group with an sdf_cond, so the condition is part of the arc's name
    key = (attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
           attributes.get("timing_sense", ""), attributes.get("sdf_cond"), attributes.get("when"))
    return key, tables


def read_port(group, templates, path, ports):
    where = f"{path}:{group.line}"
    if len(group.arguments) != 1:
        raise LibertyError(f"{where}: {group.kind} with {len(group.arguments)} names")
    name = group.arguments[0]
    key = (group.kind, name)
    if key in ports:
        raise LibertyError(f"{where}: {group.kind} {name} given twice")
    port = {"kind": group.kind, "name": name, "line": group.line, "simple": {}, "arcs": {}}
    for attribute, value in group.simple:
        if attribute in port["simple"]:
            raise LibertyError(f"{where}: {group.kind} {name}: {attribute} given twice")
        port["simple"][attribute] = value
    for attribute, values in group.complex:
        if attribute in port["simple"]:
            raise LibertyError(f"{where}: {group.kind} {name}: {attribute} given twice")
        port["simple"][attribute] = "(" + ", ".join(values) + ")"
    ports[key] = port
    for child in group.groups:
        child_where = f"{path}:{child.line}"
        if child.kind == "timing" and group.kind != "pg_pin":
            arc, tables = read_arc(child, templates, child_where)
            occurrence = 1
            while arc + (occurrence,) in port["arcs"]:
                occurrence += 1
            port["arcs"][arc + (occurrence,)] = tables
        elif child.kind == "pin" and group.kind == "bus":
            read_port(child, templates, path, ports)
        else:
            raise LibertyError(f"{child_where}: {child.kind} inside {group.kind} {name} is not parsed")


def read_liberty(path, role, corner):
    if not os.path.isfile(path):
        raise LibertyError(f"{role}: no file {path}")
    started = time.time()
    log(f"reading {role} {path}")
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read()
    root = Parser(path, text).parse()
    if root.simple or root.complex or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise LibertyError(f"{path}: expected exactly one library group and nothing outside it")
    library = root.groups[0]
    where = f"{path}:{library.line}"

    # Library name, units and corner
    model = {"path": path, "role": role, "name": library.arguments[0] if library.arguments else ""}
    if not model["name"].lower().endswith("_" + corner.lower()):
        raise LibertyError(f"{where}: library {model['name']} is not of corner {corner}")
    model["time_unit"] = one_simple(library, "time_unit", where)
    if model["time_unit"] is None:
        raise LibertyError(f"{where}: no time_unit")
    loads = [values for name, values in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1:
        raise LibertyError(f"{where}: {len(loads)} capacitive_load_unit attributes")
    model["load_unit"] = "".join(loads[0])
    model["corner"] = {key: one_simple(library, key, where) for key in CORNER_KEYS}

    # Templates and the one cell
    templates = {}
    cells = []
    for group in library.groups:
        group_where = f"{path}:{group.line}"
        if group.kind == "lu_table_template":
            templates[group.arguments[0]] = read_template(group, group_where)
        elif group.kind == "cell":
            cells.append(group)
        elif group.kind != "type":
            raise LibertyError(f"{group_where}: library group {group.kind} is not parsed")
    if len(cells) != 1:
        raise LibertyError(f"{where}: {len(cells)} cells, a block's timing model has exactly one")
    cell = cells[0]
    model["cell"] = cell.arguments[0] if cell.arguments else ""
    model["area"] = one_simple(cell, "area", where)
    ports = {}
    for group in cell.groups:
        if group.kind not in PORT_GROUPS:
            raise LibertyError(f"{path}:{group.line}: cell group {group.kind} is not parsed")
        read_port(group, templates, path, ports)
    model["ports"] = ports
    arcs = sum(len(port["arcs"]) for port in ports.values())
    tables = sum(len(tables) for port in ports.values() for tables in port["arcs"].values())
    log(f"{role}: library {model['name']}, cell {model['cell']}, {len(ports)} ports, {arcs} arcs, "
        f"{tables} tables ({time.time() - started:.1f} s)")
    return model


def as_numbers(text):
    parts = text.strip("()").replace(",", " ").split()
    try:
        return [float(part) for part in parts]
    except ValueError:
        return None


def compare_tables(reference, candidate):
    """Largest difference over the table points as (difference, reference, candidate, point, interpolated)."""
    if reference.variables == candidate.variables and reference.indexes == candidate.indexes:
        reference_values = reference.flat()
        candidate_values = candidate.flat()
        best = max(range(len(reference_values)), key=lambda at: abs(candidate_values[at] - reference_values[at]))
        if len(reference.variables) == 2:
            columns = len(reference.indexes[1])
            point = (reference.indexes[0][best // columns], reference.indexes[1][best % columns])
        elif len(reference.variables) == 1:
            point = (reference.indexes[0][best],)
        else:
            point = ()
        return (candidate_values[best] - reference_values[best], reference_values[best], candidate_values[best],
                point, False)

    # The writer picks the load points of each port's tables, so the grids of two layouts can differ.
    # Evaluate both tables on the union of their index points, as a timer would interpolate them.
    variables = list(reference.variables) + [name for name in candidate.variables if name not in reference.variables]
    axes = []
    for variable in variables:
        points = set()
        for table in (reference, candidate):
            if variable in table.variables:
                points.update(table.indexes[table.variables.index(variable)])
        axes.append(sorted(points))
    grid = [[]]
    for axis in axes:
        grid = [prefix + [value] for prefix in grid for value in axis]
    best = None
    for coordinates in grid:
        point = dict(zip(variables, coordinates))
        reference_value = reference.at(point)
        candidate_value = candidate.at(point)
        difference = candidate_value - reference_value
        if best is None or abs(difference) > abs(best[0]):
            best = (difference, reference_value, candidate_value, tuple(coordinates), True)
    return best


def compare_attributes(key, reference_port, candidate_port, faults, attribute_rows):
    """Worst pin capacitance difference of a port; other attributes that differ go to attribute_rows."""
    name = key[1]
    capacitance = None
    for attribute in sorted(set(reference_port["simple"]) | set(candidate_port["simple"])):
        reference_value = reference_port["simple"].get(attribute)
        candidate_value = candidate_port["simple"].get(attribute)
        reference_numbers = as_numbers(reference_value) if reference_value is not None else None
        candidate_numbers = as_numbers(candidate_value) if candidate_value is not None else None
        same_length = bool(reference_numbers and candidate_numbers) and len(reference_numbers) == len(candidate_numbers)
        if attribute in CAPACITANCE_KEYS:
            if not same_length:
                faults.append(f"{key[0]} {name}: {attribute} '{reference_value}' in the reference, "
                              f"'{candidate_value}' in the candidate")
                continue
            for reference_number, candidate_number in zip(reference_numbers, candidate_numbers):
                difference = candidate_number - reference_number
                if capacitance is None or abs(difference) > capacitance.size:
                    capacitance = CapacitanceDifference(abs(difference), name, attribute, reference_number,
                                                        candidate_number, difference)
        elif same_length and reference_numbers != candidate_numbers:
            difference = max((second - first for first, second in zip(reference_numbers, candidate_numbers)), key=abs)
            attribute_rows.append(AttributeDifference(name, attribute, reference_value, candidate_value, difference))
        elif not same_length and reference_value != candidate_value:
            attribute_rows.append(AttributeDifference(name, attribute, reference_value, candidate_value, None))
    return capacitance


def compare_arcs(key, reference_port, candidate_port, faults, table_rows):
    """Worst table difference of a port; every table's worst point goes to table_rows."""
    name = key[1]
    reference_arcs = reference_port["arcs"]
    candidate_arcs = candidate_port["arcs"]
    for arc in sorted(set(reference_arcs) - set(candidate_arcs), key=arc_label):
        faults.append(f"{key[0]} {name}: arc {arc_label(arc)} missing from the candidate")
    for arc in sorted(set(candidate_arcs) - set(reference_arcs), key=arc_label):
        faults.append(f"{key[0]} {name}: arc {arc_label(arc)} only in the candidate")
    worst = None
    for arc in sorted(set(reference_arcs) & set(candidate_arcs), key=arc_label):
        reference_tables = reference_arcs[arc]
        candidate_tables = candidate_arcs[arc]
        for table in sorted(set(reference_tables) ^ set(candidate_tables)):
            side = "candidate" if table in reference_tables else "reference"
            faults.append(f"{key[0]} {name}: arc {arc_label(arc)}: {table} missing from the {side}")
        for table in TABLES:
            if table not in reference_tables or table not in candidate_tables:
                continue
            difference, reference_value, candidate_value, point, interpolated = compare_tables(
                reference_tables[table], candidate_tables[table])
            row = TableDifference(abs(difference), name, arc_label(arc), arc[1], table, point, reference_value,
                                  candidate_value, difference, interpolated)
            table_rows.append(row)
            if worst is None or row.size > worst.size:
                worst = row
    return worst


def read_expected(path):
    """Differences that the candidate is expected to show: 'difference | reason', a line each."""
    entries = []
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            text, bar, reason = line.partition(" | ")
            if not bar or not text.strip() or not reason.strip():
                raise LibertyError(f"{path}:{number}: a line needs 'difference | reason'")
            entries.append((text.strip(), reason.strip()))
    if not entries:
        raise LibertyError(f"{path}: no expected difference listed")
    return entries


def take_expected(faults, entries, path):
    """Take the listed differences out of the faults; one that is not found becomes a fault."""
    lines = []
    for text, reason in entries:
        if text in faults:
            faults.remove(text)
            lines.append(f"  {text}: {reason}")
        else:
            faults.append(f"expected difference not found: {text} (listed in {path})")
    return lines


def compare(reference, candidate):
    faults = []
    port_rows = []
    table_rows = []
    capacitance_rows = []
    attribute_rows = []
    for key in ("time_unit", "load_unit", "cell"):
        if reference[key] != candidate[key]:
            faults.append(f"{key} {reference[key]} in the reference, {candidate[key]} in the candidate")
    for key in CORNER_KEYS:
        if reference["corner"][key] != candidate["corner"][key]:
            faults.append(f"{key} {reference['corner'][key]} in the reference, {candidate['corner'][key]} "
                          f"in the candidate, so the corners differ")
    if faults:
        return faults, port_rows, table_rows, capacitance_rows, attribute_rows

    # Ports present in both
    reference_ports = reference["ports"]
    candidate_ports = candidate["ports"]
    for key in sorted(set(reference_ports) - set(candidate_ports)):
        faults.append(f"{key[0]} {key[1]} missing from the candidate")
    for key in sorted(set(candidate_ports) - set(reference_ports)):
        faults.append(f"{key[0]} {key[1]} only in the candidate")

    # Direction, capacitance, other attributes and arcs of each port
    for key in sorted(set(reference_ports) & set(candidate_ports)):
        reference_port = reference_ports[key]
        candidate_port = candidate_ports[key]
        direction = reference_port["simple"].get("direction")
        if direction != candidate_port["simple"].get("direction"):
            faults.append(f"{key[0]} {key[1]}: direction {direction} in the reference, "
                          f"{candidate_port['simple'].get('direction')} in the candidate")
        capacitance = compare_attributes(key, reference_port, candidate_port, faults, attribute_rows)
        if capacitance is not None:
            capacitance_rows.append(capacitance)
        worst = compare_arcs(key, reference_port, candidate_port, faults, table_rows)
        port_rows.append(PortSummary(key[0], key[1], direction or "", len(reference_port["arcs"]), worst, capacitance))
    return faults, port_rows, table_rows, capacitance_rows, attribute_rows


# Constraints, driving cell and mean clock arrival

SDC_SKIPPED = ("current_design", "set_propagated_clock", "set_case_analysis", "set_max_transition",
               "set_max_capacitance", "set_max_fanout")
EDGE_OF_TABLE = {"cell_rise": "rise", "rise_transition": "rise", "rise_constraint": "rise",
                 "cell_fall": "fall", "fall_transition": "fall", "fall_constraint": "fall"}
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
OUTPUT_TYPES = ("rising_edge", "falling_edge")
CLOCK_TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")
MOVED_KINDS = ("clock to output max", "clock to output min", "setup", "hold")


def tcl_words(text, where):
    """Top-level words of one command, with bracketed and braced words kept whole."""
    words = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise LibertyError(f"{where}: unbalanced '{character}'")
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
            continue
        current += character
    if depth:
        raise LibertyError(f"{where}: unbalanced brackets")
    if current:
        words.append(current)
    return words


def object_names(word, kind):
    """Names inside every [get_KIND {...}] of a word, or the word itself where it is a bare name."""
    found = re.findall(r"get_" + kind + r"\s+(?:\{([^}]*)\}|([^\s\[\]{}]+))", word)
    if found:
        return [name for braced, bare in found for name in (braced or bare).split()]
    if re.fullmatch(r"[\w.$/]+", word):
        return [word]
    return []


def command_options(words, where, flags, valued):
    """Options and the remaining positional words of one command."""
    options = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            options[word] = True
        elif word in valued:
            if index + 1 >= len(words):
                raise LibertyError(f"{where}: {word} without a value")
            options[word] = words[index + 1]
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            raise LibertyError(f"{where}: option {word} of {words[0]} is not parsed")
        else:
            positional.append(word)
        index += 1
    return options, positional


def number_of(word, where):
    try:
        return float(word)
    except ValueError:
        raise LibertyError(f"{where}: '{word}' is not a number")


def read_sdc(path):
    """Clocks, port delays, loads and the port exceptions of a written constraints file."""
    if not os.path.isfile(path):
        raise LibertyError(f"no constraints file {path}")
    log(f"reading constraints {path}")
    sdc = {"path": path, "clocks": {}, "inputs": {}, "outputs": {}, "loads": {}, "max_delays": [],
           "hold_false": set(), "setup_false": set(), "derates": {}}
    commands = []
    pending = ""
    start = 0
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not pending:
                start = number
                if line.lstrip().startswith("#") or not line.strip():
                    continue
            if line.rstrip("\r\n").endswith("\\"):
                pending += line.rstrip("\r\n")[:-1] + " "
                continue
            commands.append((start, pending + line.strip()))
            pending = ""
    if pending:
        raise LibertyError(f"{path}:{start}: file ends inside a continued command")

    for line, text in commands:
        where = f"{path}:{line}"
        words = tcl_words(text, where)
        name = words[0]
        if name in SDC_SKIPPED:
            continue
        if name == "create_clock":
            options, positional = command_options(words, where, ("-add",), ("-name", "-period", "-waveform"))
            ports = [port for word in positional for port in object_names(word, "ports")]
            if "-period" not in options or len(ports) != 1:
                raise LibertyError(f"{where}: create_clock without a period or a single source port")
            period = number_of(options["-period"], where)
            clock = options.get("-name", ports[0])
            waveform = (0.0, period / 2)
            if "-waveform" in options:
                edges = [number_of(word, where) for word in options["-waveform"].strip("{}").split()]
                if len(edges) != 2:
                    raise LibertyError(f"{where}: waveform with {len(edges)} edges is not parsed")
                waveform = tuple(edges)
            sdc["clocks"][clock] = {"period": period, "waveform": waveform, "port": ports[0],
                                    "setup": 0.0, "hold": 0.0}
        elif name == "set_clock_uncertainty":
            options, positional = command_options(words, where, ("-setup", "-hold"), ())
            if len(positional) != 2:
                raise LibertyError(f"{where}: set_clock_uncertainty other than a value and one clock is not parsed")
            value = number_of(positional[0], where)
            for clock in object_names(positional[1], "clocks"):
                if clock not in sdc["clocks"]:
                    raise LibertyError(f"{where}: uncertainty of the unknown clock {clock}")
                for check in ("setup", "hold"):
                    if options.get("-" + check) or not (options.get("-setup") or options.get("-hold")):
                        sdc["clocks"][clock][check] = value
        elif name in ("set_input_delay", "set_output_delay"):
            options, positional = command_options(words, where, ("-max", "-min", "-add_delay"),
                                                  ("-clock", "-reference_pin"))
            if len(positional) != 2 or "-clock" not in options:
                raise LibertyError(f"{where}: {name} other than a value, a clock and ports is not parsed")
            value = number_of(positional[0], where)
            clocks = object_names(options["-clock"], "clocks")
            if len(clocks) != 1:
                raise LibertyError(f"{where}: {name} without one clock")
            side = sdc["inputs"] if name == "set_input_delay" else sdc["outputs"]
            for port in object_names(positional[1], "ports"):
                entry = side.setdefault(port, {"clock": clocks[0]})
                if entry["clock"] != clocks[0]:
                    raise LibertyError(f"{where}: {port} has delays of two clocks, which the budget check "
                                       f"does not judge")
                for bound in ("max", "min"):
                    if options.get("-" + bound) or not (options.get("-max") or options.get("-min")):
                        entry[bound] = value
        elif name == "set_load":
            options, positional = command_options(words, where, ("-pin_load",), ())
            if len(positional) != 2:
                raise LibertyError(f"{where}: set_load other than a value and ports is not parsed")
            for port in object_names(positional[1], "ports"):
                sdc["loads"][port] = number_of(positional[0], where)
        elif name == "set_max_delay":
            options, positional = command_options(words, where, ("-ignore_clock_latency",), ("-from", "-to"))
            if len(positional) != 1:
                raise LibertyError(f"{where}: set_max_delay other than one value is not parsed")
            ports = object_names(options.get("-from", ""), "ports")
            if ports and "-to" not in options:
                sdc["max_delays"].append((set(ports), number_of(positional[0], where)))
        elif name == "set_timing_derate":
            options, positional = command_options(words, where, ("-early", "-late", "-cell_delay", "-net_delay",
                                                                 "-data", "-clock"), ())
            if len(positional) == 1 and (options.get("-early") or options.get("-late")):
                for bound in ("early", "late"):
                    if options.get("-" + bound):
                        sdc["derates"].setdefault(bound, set()).add(number_of(positional[0], where))
        elif name == "set_false_path":
            options, positional = command_options(words, where, ("-hold", "-setup"), ("-from", "-to"))
            ports = object_names(options.get("-from", ""), "ports")
            ends = object_names(options.get("-to", ""), "ports")
            if ports and not options.get("-hold"):
                # only a setup false path between named ports, which leaves those port pairs unbudgeted
                if not ends or options.get("-setup") is not True:
                    raise LibertyError(f"{where}: a setup false path from ports other than to named ports is not parsed")
                sdc["setup_false"].update((start, end) for start in ports for end in ends)
                continue
            sdc["hold_false"].update(ports)
        else:
            raise LibertyError(f"{where}: command {name} is not parsed")
    if not sdc["clocks"]:
        raise LibertyError(f"{path}: no clock")
    for bound, values in list(sdc["derates"].items()):
        if len(values) != 1:
            raise LibertyError(f"{path}: {bound} derates {sorted(values)} differ between cells and nets")
        sdc["derates"][bound] = values.pop()
    sdc["derates"].setdefault("early", 1.0)
    sdc["derates"].setdefault("late", 1.0)
    log(f"constraints: {len(sdc['clocks'])} clocks, {len(sdc['inputs'])} inputs and {len(sdc['outputs'])} outputs "
        f"with delays, {len(sdc['loads'])} loads")
    return sdc


def read_clock_means(path, corner):
    """Mean clock arrival of each clock in the functional mode at one corner."""
    if not os.path.isfile(path):
        raise LibertyError(f"no clock arrival file {path}")
    means = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise LibertyError(f"{path}:{number}: unparsed line, expected corner, mode, clock and arrival")
            if fields[0] == corner and fields[1] == "func":
                means[fields[2]] = number_of(fields[3], f"{path}:{number}")
    if not means:
        raise LibertyError(f"{path}: no mean clock arrival of corner {corner} in mode func")
    return means


class DrivingCell:
    """Output transition of the constraints' driving cell, from the cell's own library."""

    def __init__(self, paths, name):
        self.name = name
        self.tables = None
        for path in paths:
            if not os.path.isfile(path):
                raise LibertyError(f"no cell library {path}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt", encoding="utf-8") as handle:
                text = handle.read()
            root = Parser(path, text).parse()
            for library in root.groups:
                found = [group for group in library.groups if group.kind == "cell" and group.arguments == [name]]
                if found:
                    self.read_cell(path, library, found[0])
                    break
            if self.tables:
                break
        if not self.tables:
            raise LibertyError(f"driving cell {name} is in none of {' '.join(paths)}")

    def read_cell(self, path, library, cell):
        time_unit = one_simple(library, "time_unit", path)
        loads = ["".join(values).lower() for key, values in library.complex if key == "capacitive_load_unit"]
        if time_unit != "1ps" or loads != ["1ff"]:
            raise LibertyError(f"{path}: units {time_unit} and {loads} where ps and fF are expected")
        templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                try:
                    templates[group.arguments[0]] = read_template(group, f"{path}:{group.line}")
                except LibertyError:
                    continue
        arcs = []
        for pin in cell.groups:
            if pin.kind != "pin" or one_simple(pin, "direction", path) != "output":
                continue
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                tables = {table.kind: table for table in timing.groups if table.kind in TRANSITION_TABLES}
                if len(tables) == 2:
                    arcs.append(tables)
        if len(arcs) != 1:
            raise LibertyError(f"{path}:{cell.line}: driving cell {self.name} has {len(arcs)} arcs with "
                               f"transition tables, where one is expected")
        self.path = path
        self.tables = {EDGE_OF_TABLE[kind]: read_table(table, templates, f"{path}:{table.line}")
                       for kind, table in arcs[0].items()}

    def transition(self, edge, load):
        # The input of the driving cell switches in no time, as the constraints give no input transition
        return self.tables[edge].at({"input_net_transition": 0.0, "total_output_net_capacitance": load})


class Budgets:
    """Operating point of every table and each port's margin against its budget, at one corner."""

    def __init__(self, sdc, means, driver):
        self.sdc = sdc
        self.means = means
        self.driver = driver
        self.clock_of_port = {clock["port"]: name for name, clock in sdc["clocks"].items()}
        self.early = sdc["derates"]["early"]
        self.late = sdc["derates"]["late"]
        self.transitions = {}
        for clock in sdc["clocks"]:
            if clock not in means:
                raise LibertyError(f"no mean arrival of clock {clock}")

    def driven(self, model, port, edge):
        key = (model["role"], port, edge)
        if key not in self.transitions:
            entry = model["ports"].get(("pin", port))
            if entry is None:
                raise LibertyError(f"{model['role']}: no port {port} to load the driving cell with")
            text = entry["simple"].get(f"{edge}_capacitance", entry["simple"].get("capacitance"))
            load = as_numbers(text or "")
            if not load:
                raise LibertyError(f"{model['role']}: port {port} has no capacitance")
            self.transitions[key] = self.driver.transition(edge, load[0])
        return self.transitions[key]

    def point(self, model, port, arc, table_name, table):
        """Index values of a table where the constraints put it: their load and the driving cell's transitions."""
        related, timing_type, sense = arc[:3]
        edge = EDGE_OF_TABLE[table_name]
        other = "fall" if edge == "rise" else "rise"
        clock_edge = "fall" if "falling" in timing_type else "rise"
        point = {}
        for variable in table.variables:
            if variable == "total_output_net_capacitance":
                if port not in self.sdc["loads"]:
                    raise LibertyError(f"output {port} has no load in {self.sdc['path']}")
                point[variable] = self.sdc["loads"][port]
            elif variable == "input_net_transition" and timing_type in OUTPUT_TYPES:
                point[variable] = self.driven(model, related, clock_edge)
            elif variable == "input_net_transition" and timing_type in CLOCK_TREE_TYPES:
                point[variable] = self.driven(model, port, edge)
            elif variable == "input_net_transition":
                point[variable] = self.driven(model, related, other if sense == "negative_unate" else edge)
            elif variable == "related_pin_transition":
                point[variable] = self.driven(model, related, edge if timing_type == "min_pulse_width"
                                              else clock_edge)
            elif variable == "constrained_pin_transition":
                point[variable] = self.driven(model, port, edge)
            else:
                raise LibertyError(f"{port}: table variable {variable} has no operating point")
        return point

    def clock(self, related, port):
        name = self.clock_of_port.get(related)
        if name is None:
            raise LibertyError(f"{port}: related pin {related} is not a clock of {self.sdc['path']}")
        return name, self.sdc["clocks"][name], self.means[name]

    def margin(self, port, arc, table_name, value):
        """Margin in the time unit against the port's budget, or None and the reason that none applies."""
        related, timing_type, _, condition = arc[:4]
        early = condition is not None
        edge = EDGE_OF_TABLE[table_name]
        if "falling" in timing_type:
            raise LibertyError(f"{port}: {timing_type} has no budget rule, which counts from the rising edge")

        # The register beyond the port is clocked at the mean arrival. Take that arrival late where it
        # launches or holds and early where it captures, as the constraints' derates do at their
        # reference register.
        if timing_type in OUTPUT_TYPES:
            output = self.sdc["outputs"].get(port)
            if output is None:
                return None, "no output delay"
            name, clock, mean = self.clock(related, port)
            if output["clock"] != name:
                raise LibertyError(f"{port}: timed against {related} but constrained against {output['clock']}")
            if early:
                return value - mean * self.late + output["min"] - clock["hold"], None
            return clock["period"] + mean * self.early - clock["setup"] - output["max"] - value, None
        if timing_type in CHECK_TYPES:
            entry = self.sdc["inputs"].get(port)
            if entry is None:
                return None, "no input delay"
            name, clock, mean = self.clock(related, port)
            if entry["clock"] != name:
                raise LibertyError(f"{port}: timed against {related} but constrained against {entry['clock']}")
            if CHECK_TYPES[timing_type] == "setup":
                return clock["period"] - clock["setup"] - mean * self.late - entry["max"] - value, None
            return mean * self.early + entry["min"] - clock["hold"] - value, None
        if timing_type == "combinational":
            output = self.sdc["outputs"].get(port)
            bounds = [bound for ports, bound in self.sdc["max_delays"] if related in ports]
            if early and related in self.sdc["hold_false"]:
                return None, f"no hold check from {related}"
            if not early and (related, port) in self.sdc["setup_false"]:
                return None, f"no setup check from {related} (false path)"
            if early or not bounds or output is None:
                return None, f"no budget from {related}"
            return min(bounds) - output["max"] - value, None
        if timing_type == "min_pulse_width":
            _, clock, _ = self.clock(related, port)
            high = clock["waveform"][1] - clock["waveform"][0]
            return (high if edge == "rise" else clock["period"] - high) - value, None
        if timing_type == "minimum_period":
            _, clock, _ = self.clock(related, port)
            return clock["period"] - value, None
        if timing_type in CLOCK_TREE_TYPES:
            return None, "clock insertion"
        raise LibertyError(f"{port}: timing type {timing_type} has no budget rule")


def kind_of(arc, table_name):
    related, timing_type = arc[:2]
    edge = EDGE_OF_TABLE[table_name]
    bound = "min" if arc[3] is not None else "max"
    if table_name in TRANSITION_TABLES:
        return f"output transition {edge}"
    if timing_type in OUTPUT_TYPES:
        return f"clock to output {bound} {edge}"
    if timing_type in CHECK_TYPES:
        return f"{CHECK_TYPES[timing_type]} {edge}"
    if timing_type == "combinational":
        return f"{related} to output {bound} {edge}"
    if timing_type in CLOCK_TREE_TYPES:
        return f"clock insertion {timing_type[:3]} {edge}"
    return f"{timing_type.replace('_', ' ')} {edge}"


PortChange = namedtuple("PortChange", "port direction kind reference candidate change table_change table_point "
                                      "reference_margin candidate_margin reason")
TransitionFault = namedtuple("TransitionFault", "ratio port arc table load reference candidate note")


def judge(reference, candidate, budgets, transition_limit):
    """Changes at the operating point and over the table points, margins, and output transitions over the limit."""
    changes = {}
    transition_faults = []
    transition_points = 0
    for key in sorted(set(reference["ports"]) & set(candidate["ports"])):
        name = key[1]
        reference_arcs = reference["ports"][key]["arcs"]
        candidate_arcs = candidate["ports"][key]["arcs"]
        direction = reference["ports"][key]["simple"].get("direction", "")
        for arc in sorted(set(reference_arcs) & set(candidate_arcs), key=arc_label):
            for table_name in TABLES:
                reference_table = reference_arcs[arc].get(table_name)
                candidate_table = candidate_arcs[arc].get(table_name)
                if reference_table is None or candidate_table is None:
                    continue

                # Every index point of both output transition tables
                if table_name in TRANSITION_TABLES and transition_limit is not None:
                    for load in union_points(reference_table, candidate_table):
                        at = {variable: load for variable in reference_table.variables}
                        reference_value = reference_table.at(at)
                        candidate_value = candidate_table.at(at)
                        transition_points += 1
                        if reference_value <= 0.0:
                            raise LibertyError(f"{name}: {arc_label(arc)} {table_name} of the reference is "
                                               f"{reference_value} at {load}")
                        if candidate_value > reference_value * (1.0 + transition_limit / 100.0):
                            transition_faults.append(TransitionFault(
                                candidate_value / reference_value, name, arc_label(arc), table_name, load,
                                reference_value, candidate_value,
                                off_grid("reference", reference_table, load) + off_grid("candidate", candidate_table,
                                                                                        load)))

                # The constraints' operating point and every table point
                if budgets is None:
                    continue
                reference_value = reference_table.at(budgets.point(reference, name, arc, table_name,
                                                                   reference_table))
                candidate_value = candidate_table.at(budgets.point(candidate, name, arc, table_name,
                                                                   candidate_table))
                table_change, _, _, table_point, _ = compare_tables(reference_table, candidate_table)
                kind = kind_of(arc, table_name)
                if table_name in TRANSITION_TABLES:
                    reference_margin = candidate_margin = None
                    reason = "judged against the reference"
                else:
                    reference_margin, reason = budgets.margin(name, arc, table_name, reference_value)
                    candidate_margin, _ = budgets.margin(name, arc, table_name, candidate_value)
                row = PortChange(name, direction, kind, reference_value, candidate_value,
                                 candidate_value - reference_value, table_change, table_point, reference_margin,
                                 candidate_margin, reason)
                known = changes.get((name, kind))
                if known is None:
                    changes[(name, kind)] = row
                    continue

                # Keep the largest change and the smallest margin of the arcs of one kind
                merged = row if abs(row.change) > abs(known.change) else known
                widest = row if abs(row.table_change) > abs(known.table_change) else known
                merged = merged._replace(table_change=widest.table_change, table_point=widest.table_point)
                for field in ("reference_margin", "candidate_margin"):
                    values = [value for value in (getattr(row, field), getattr(known, field)) if value is not None]
                    merged = merged._replace(**{field: min(values) if values else None})
                changes[(name, kind)] = merged
    transition_faults.sort(key=lambda fault: (-fault.ratio, fault.port, fault.arc, fault.table, fault.load))
    return list(changes.values()), transition_faults, transition_points


def off_grid(role, table, load):
    index = table.indexes[0]
    if load in index:
        return ""
    return f" ({role} {'interpolated' if index[0] < load < index[-1] else 'extrapolated'})"


def union_points(reference, candidate):
    if len(reference.variables) != 1 or reference.variables != candidate.variables:
        raise LibertyError(f"transition tables indexed by {reference.variables} and {candidate.variables} "
                           f"are not parsed")
    return sorted(set(reference.indexes[0]) | set(candidate.indexes[0]))


def moved_kind(kind):
    for group in MOVED_KINDS:
        if kind.startswith(group + " "):
            return group
    return None


def number_text(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def signed_text(value):
    text = number_text(value)
    return text if text.startswith("-") or text == "0" else "+" + text


def point_text(row):
    text = " / ".join(number_text(value) for value in row.point) if row.point else "scalar"
    return text + " (interpolated)" if row.interpolated else text


def simple_table(header, rows):
    """A reStructuredText simple table, which also reads as a plain aligned table."""
    rows = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def summary_lines(arguments, reference, candidate, results, unit, load_unit):
    port_rows, table_rows, capacitance_rows, attribute_rows = results[1:]
    kinds = {}
    for row in port_rows:
        kinds[row.kind] = kinds.get(row.kind, 0) + 1
    interpolated = sum(1 for row in table_rows if row.interpolated)
    lines = [f"Corner {arguments.corner}: {reference['name']} against {candidate['name']}",
             f"Reference: {arguments.reference}",
             f"Candidate: {arguments.candidate}",
             f"Times are in {unit} (time_unit {reference['time_unit']}), capacitances in {load_unit}. "
             f"A difference is the candidate's value less the reference's.",
             f"Ports compared: {len(port_rows)} ("
             + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + "); "
             f"arcs: {sum(row.arcs for row in port_rows)}; tables: {len(table_rows)}, of which {interpolated} "
             f"have different index points in the two models and are compared on the union of both grids "
             f"by linear interpolation."]
    if table_rows and not table_rows[0].size:
        lines.append("Largest timing difference: none, every table point is equal.")
    elif table_rows:
        top = table_rows[0]
        lines.append(f"Largest timing difference: {signed_text(top.difference)} {unit} at {top.port}, {top.arc}, "
                     f"{top.table}.")
    if capacitance_rows and not capacitance_rows[0].size:
        lines.append("Largest pin capacitance difference: none.")
    elif capacitance_rows:
        top = capacitance_rows[0]
        lines.append(f"Largest pin capacitance difference: {signed_text(top.difference)} {load_unit} at {top.port} "
                     f"({top.attribute}).")
    lines.append(f"Other pin attributes that differ: {len(attribute_rows)}.")
    if reference["area"] != candidate["area"]:
        lines.append(f"Cell area: {reference['area']} in the reference, {candidate['area']} in the candidate.")

    # Largest timing differences
    lines += ["", f"Largest timing differences ({unit}), the worst point of each table, "
                  f"at the index values given in the Point column", ""]
    rows = [row for row in table_rows[:arguments.top] if row.size]
    if rows:
        lines += simple_table(
            ["Port", "Arc", "Table", "Point", f"Reference ({unit})", f"Candidate ({unit})", f"Difference ({unit})"],
            [(row.port, row.arc, row.table, point_text(row), number_text(row.reference), number_text(row.candidate),
              signed_text(row.difference)) for row in rows])
    else:
        lines.append("No table differs.")

    # Largest difference by timing type and table
    groups = {}
    for row in table_rows:
        group = groups.setdefault((row.timing_type, row.table), [0, row])
        group[0] += 1
    lines += ["", f"Largest timing difference by timing type and table ({unit})", ""]
    lines += simple_table(
        ["Timing type", "Table", "Tables", f"Largest difference ({unit})", "Port"],
        [(timing_type, table, count, signed_text(row.difference), row.port if row.size else "")
         for (timing_type, table), (count, row) in sorted(groups.items())])

    # Pin capacitance and other attributes
    lines += ["", f"Largest pin capacitance differences ({load_unit}), the worst capacitance attribute of each port",
              ""]
    rows = [row for row in capacitance_rows[:arguments.top] if row.size]
    if rows:
        lines += simple_table(
            ["Port", "Attribute", f"Reference ({load_unit})", f"Candidate ({load_unit})", f"Difference ({load_unit})"],
            [(row.port, row.attribute, number_text(row.reference), number_text(row.candidate),
              signed_text(row.difference)) for row in rows])
    else:
        lines.append("No pin capacitance differs.")
    if attribute_rows:
        lines += ["", "Other pin attributes that differ, largest numeric difference first", ""]
        lines += simple_table(
            ["Port", "Attribute", "Reference", "Candidate", "Difference"],
            [(row.port, row.attribute, "absent" if row.reference is None else row.reference,
              "absent" if row.candidate is None else row.candidate,
              "" if row.difference is None else signed_text(row.difference))
             for row in attribute_rows[:arguments.top]])
        if len(attribute_rows) > arguments.top:
            lines.append(f"... and {len(attribute_rows) - arguments.top} more")
    return lines


def detail_lines(arguments, reference, candidate, results, unit, load_unit):
    port_rows, table_rows = results[1:3]
    lines = [f"Corner {arguments.corner}: {reference['name']} against {candidate['name']}, "
             f"times in {unit}, capacitances in {load_unit}", "", "Ports", ""]
    lines += simple_table(
        ["Port", "Kind", "Direction", "Arcs", f"Largest arc difference ({unit})", "Arc and table",
         f"Largest capacitance difference ({load_unit})"],
        [(row.port, row.kind, row.direction, row.arcs,
          signed_text(row.worst_arc.difference) if row.worst_arc else "",
          f"{row.worst_arc.arc}, {row.worst_arc.table}" if row.worst_arc and row.worst_arc.size else "",
          signed_text(row.capacitance.difference) if row.capacitance else "") for row in port_rows])

    # Worst table of each arc, from the rows sorted largest first
    worst_by_arc = {}
    for row in table_rows:
        worst_by_arc.setdefault((row.port, row.arc), row)
    lines += ["", "Arcs", ""]
    lines += simple_table(
        ["Port", "Arc", "Worst table", "Point", f"Reference ({unit})", f"Candidate ({unit})", f"Difference ({unit})"],
        [(row.port, row.arc, row.table, point_text(row), number_text(row.reference), number_text(row.candidate),
          signed_text(row.difference)) if row.size else (row.port, row.arc, "", "", "", "", "0")
         for arc, row in sorted(worst_by_arc.items())])
    return lines


def write_lines(path, lines):
    try:
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        return f"the file {path} can't be written: {error}"
    log(f"wrote {path}")
    return None


def margin_text(value):
    return "-" if value is None else f"{value:+.1f}"


def budget_lines(arguments, sdc, budgets, changes, unit):
    """Derivation inputs, the worst margin of each kind, and the ports that no budget applies to."""
    lines = ["", "Port budgets at the constraints' operating point", ""]
    for name, clock in sorted(sdc["clocks"].items()):
        lines.append(f"{name}: period {number_text(clock['period'])} {unit}, mean clock arrival "
                     f"{number_text(budgets.means[name])} {unit}, uncertainty {number_text(clock['setup'])} "
                     f"(setup) and {number_text(clock['hold'])} (hold) {unit}.")
    loads = sorted(set(sdc["loads"].values()))
    lines.append(f"Output loads: {', '.join(number_text(load) for load in loads)}. Input transitions: "
                 f"{budgets.driver.name} driving each port's own pin capacitance "
                 f"({os.path.basename(budgets.driver.path)}).")
    lines.append(f"The mean arrival is taken late ({number_text(budgets.late)}) where it launches an input or "
                 f"holds an output, and early ({number_text(budgets.early)}) where it captures an output or "
                 f"launches an input for hold, as the constraints' derates take the clock at their reference "
                 f"register.")
    lines.append("A margin is the room left in the port's budget; a negative margin is outside it.")
    lines.append("")
    kinds = {}
    for row in changes:
        if row.candidate_margin is None:
            continue
        entry = kinds.setdefault(row.kind, [0, row, row])
        entry[0] += 1
        if row.candidate_margin < entry[1].candidate_margin:
            entry[1] = row
        if row.reference_margin < entry[2].reference_margin:
            entry[2] = row
    lines += simple_table(
        ["Kind", "Ports", f"Worst margin ({unit})", "Port", f"Reference's worst ({unit})", "Port"],
        [(kind, count, margin_text(worst.candidate_margin), worst.port, margin_text(reference_worst.reference_margin),
          reference_worst.port) for kind, (count, worst, reference_worst) in sorted(kinds.items())])

    # Ports and kinds that no budget applies to
    reasons = {}
    for row in changes:
        if row.candidate_margin is None and row.reason != "judged against the reference":
            reasons.setdefault((row.kind, row.reason), []).append(row.port)
    if reasons:
        lines += ["", "Not judged against a budget (compared only)", ""]
        lines += simple_table(["Kind", "Reason", "Ports"],
                              [(kind, reason, ", ".join(sorted(set(ports))[:4])
                                + (f" and {len(set(ports)) - 4} more" if len(set(ports)) > 4 else ""))
                               for (kind, reason), ports in sorted(reasons.items())])
    judged = {row.port for row in changes if row.candidate_margin is not None}
    unused = sorted((set(sdc["inputs"]) | set(sdc["outputs"])) - judged)
    if unused:
        lines += ["", f"Ports with a port delay but no arc in the model ({len(unused)}): "
                      + ", ".join(unused[:10]) + (f" and {len(unused) - 10} more" if len(unused) > 10 else "")]
    return lines


def change_lines(arguments, changes, unit):
    """Largest change of each kind of arc, at the operating point and over every table point."""
    lines = ["", f"Largest change by kind of arc ({unit}), candidate less reference", ""]
    kinds = {}
    for row in changes:
        entry = kinds.setdefault(row.kind, [0, row, row])
        entry[0] += 1
        if abs(row.change) > abs(entry[1].change):
            entry[1] = row
        if abs(row.table_change) > abs(entry[2].table_change):
            entry[2] = row
    lines += simple_table(
        ["Kind", "Ports", f"At the operating point ({unit})", "Port", f"At any table point ({unit})", "Port", "Point"],
        [(kind, count, signed_text(round(at_point.change, 2)), at_point.port,
          signed_text(round(any_point.table_change, 2)), any_point.port,
          " / ".join(number_text(value) for value in any_point.table_point) or "scalar")
         for kind, (count, at_point, any_point) in sorted(kinds.items())])
    moved = sorted({row.port for row in changes if moved_kind(row.kind) and abs(row.change) > arguments.moved_limit})
    moved_any = sorted({row.port for row in changes
                        if moved_kind(row.kind) and abs(row.table_change) > arguments.moved_limit})
    lines += ["", f"Ports whose clock to output, setup or hold moved by more than {number_text(arguments.moved_limit)} "
                  f"{unit}: {len(moved)} at the operating point, {len(moved_any)} at some table point."]
    return lines


def lowered_limits(reference, candidate):
    """Outputs whose max_capacitance is lower than the reference's, as (port, reference, candidate)."""
    rows = []
    for key in sorted(set(reference["ports"]) & set(candidate["ports"])):
        values = [as_numbers(model["ports"][key]["simple"].get("max_capacitance") or "")
                  for model in (reference, candidate)]
        if all(values) and values[1][0] < values[0][0]:
            rows.append((key[1], values[0][0], values[1][0]))
    return rows


def transition_lines(arguments, faults, points, unit, load_unit, lowered):
    lines = ["", f"Output transitions against the reference, at every index point of both tables", ""]
    lines.append(f"Points judged: {points}; over {number_text(100 + arguments.transition_limit)}% of the "
                 f"reference: {len(faults)} at {len({fault.port for fault in faults})} ports. A point beyond the "
                 f"last index of one table is extrapolated linearly, as a timer does.")
    if lowered:
        pairs = sorted({(first, second) for _, first, second in lowered})
        lines.append(f"Outputs whose max_capacitance is below the reference's: {len(lowered)} ("
                     + ", ".join(f"{number_text(first)} to {number_text(second)} {load_unit}"
                                 for first, second in pairs[:4]) + "), for example " + lowered[0][0] + ".")
    for fault in faults:
        lines.append(f"FAIL: {fault.port} corner {arguments.corner} {fault.arc} {fault.table} at "
                     f"{number_text(fault.load)} {load_unit}: reference {number_text(round(fault.reference, 2))} {unit}, "
                     f"candidate {number_text(round(fault.candidate, 2))} {unit} ({fault.ratio * 100 - 100:+.1f}%)"
                     f"{fault.note}")
    return lines


def write_changes(path, arguments, changes):
    """Every port's largest change of each kind, for the list of moved ports."""
    lines = [f"# corner {arguments.corner}: {arguments.candidate} against {arguments.reference}",
             "# corner\tport\tdirection\tkind\treference\tcandidate\tchange\ttable_change\ttable_point"
             "\treference_margin\tcandidate_margin"]
    for row in sorted(changes, key=lambda row: (row.port, row.kind)):
        lines.append("\t".join([arguments.corner, row.port, row.direction, row.kind, f"{row.reference:.3f}",
                                f"{row.candidate:.3f}", f"{row.change:.3f}", f"{row.table_change:.3f}",
                                "/".join(number_text(value) for value in row.table_point) or "scalar",
                                margin_text(row.reference_margin), margin_text(row.candidate_margin)]))
    return write_lines(path, lines)


def bus_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def bus_name(base, bits):
    """A bus with its bits as ranges, highest first, such as mem0_araddr[47:40,31:0]."""
    if bits == [None]:
        return base
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return base + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"


def port_list(arguments):
    """The ports whose clock to output, setup or hold moved by more than the limit at any corner."""
    corners = []
    moved = {}
    sources = []
    for path in arguments.from_changes:
        if not os.path.isfile(path):
            print(f"FAIL: no file {path}", flush=True)
            return 1
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("# corner "):
            print(f"FAIL: {path} is not a file of port changes", flush=True)
            return 1
        sources.append(lines[0][2:])
        for number, line in enumerate(lines[2:], 3):
            fields = line.split("\t")
            if len(fields) != 11:
                print(f"FAIL: {path}:{number}: unparsed line", flush=True)
                return 1
            corner, port, _, kind = fields[:4]
            if corner not in corners:
                corners.append(corner)
            group = moved_kind(kind)
            if group is None:
                continue
            change = float(fields[6])
            entry = moved.setdefault((port, group), {})
            if corner not in entry or abs(change) > abs(entry[corner]):
                entry[corner] = change
    log(f"read {len(sources)} files of port changes: corners {' '.join(corners)}")

    # Ports over the limit at any corner, grouped by bus with the moved bits as ranges
    ports = sorted({port for (port, _), values in moved.items()
                    if any(abs(value) > arguments.moved_limit for value in values.values())}, key=bus_key)
    buses = {}
    for port in ports:
        base, bit = bus_key(port)
        buses.setdefault(base, []).append((bit, port))
    output = [".. Generated by scripts/compare_liberty.py --port-list (make compare-views, make port-timing-changes)",
              "   from the port changes of",
              *[f"   {source}" for source in sources],
              "   Do not edit by hand; compare the views again and renew it.", ""]
    reference_name, candidate_name = arguments.names
    output += textwrap.wrap(
        f"These ports of {candidate_name} have a clock-to-output delay, an input setup constraint or an input "
        f"hold constraint that differs from {reference_name}'s by more than {number_text(arguments.moved_limit)} ps "
        f"at one corner or more, at the constraints' output load and input transitions. Each figure is the "
        f"largest change in the row's ports at {', '.join(corners[:-1])} and {corners[-1]}, {candidate_name}'s "
        f"value less {reference_name}'s, in ps. A rise of a setup or hold constraint or of the largest "
        f"clock-to-output delay takes time from the SoC's side of the port, and so does a fall of the smallest "
        f"clock-to-output delay. {len(ports)} ports in {len(buses)} buses and single ports have moved.", 78)
    output.append("")
    sides = (("Inputs", ("setup", "hold"), ("Setup", "Hold")),
             ("Outputs", ("clock to output max", "clock to output min"),
              ("Clock to output, largest", "Clock to output, smallest")))
    for title, kinds, headers in sides:
        rows = []
        for base in sorted(buses, key=lambda base: bus_key(buses[base][0][1])):
            members = buses[base]
            if not any((port, kind) in moved for _, port in members for kind in kinds):
                continue
            cells = []
            for kind in kinds:
                figures = []
                for corner in corners:
                    values = [moved[(port, kind)][corner] for _, port in members
                              if corner in moved.get((port, kind), {})]
                    figures.append(f"{max(values, key=abs):+.1f}" if values else "")
                cells.append(" / ".join(figures) if any(figures) else "")
            rows.append((bus_name(base, [bit for bit, _ in members]), cells))
        if not rows:
            continue
        output += [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Ports",
                   *[f"     - {header} ({' / '.join(corners)})" for header in headers]]
        for name, cells in rows:
            output.append(f"   * - ``{name}``")
            output += [f"     - {cell}".rstrip() for cell in cells]
        output.append("")
    problem = write_lines(arguments.port_list, output)
    if problem:
        print(f"FAIL: {problem}", flush=True)
        return 1
    print(f"compare_liberty: {len(ports)} ports moved by more than {number_text(arguments.moved_limit)} ps "
          f"at some corner, in {len(buses)} buses and single ports", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models of one corner port by port.")
    parser.add_argument("--reference", help="timing model of the reference revision")
    parser.add_argument("--candidate", help="timing model of the candidate revision")
    parser.add_argument("--corner", help="corner that both models must be of (SS, TT, FF)")
    parser.add_argument("--top", type=int, default=10, help="rows of the table of largest differences")
    parser.add_argument("--max-diff", type=float,
                        help="fail where a timing table differs by more than this, in the library's time unit")
    parser.add_argument("--transition-limit", type=float, default=10.0,
                        help="fail where an output transition exceeds the reference's by more than this percentage")
    parser.add_argument("--constraints", help="the reference's written constraints of the functional mode, "
                                              "whose port delays, loads and clocks give the budgets")
    parser.add_argument("--clock-means", help="mean clock arrival at the registers by corner, mode and clock")
    parser.add_argument("--driving-cell", help="the constraints' driving cell of every input")
    parser.add_argument("--driving-cell-lib", nargs="+", help="cell libraries of this corner to find it in")
    parser.add_argument("--moved-limit", type=float, default=10.0,
                        help="a port moved where a clock to output, setup or hold changed by more than this")
    parser.add_argument("--report", help="file for the summary and the tables of largest differences")
    parser.add_argument("--details", help="file for the largest difference of every port and arc")
    parser.add_argument("--changes", help="file for every port's largest change of each kind")
    parser.add_argument("--port-list", help="write the list of moved ports from --from-changes files, and stop")
    parser.add_argument("--from-changes", nargs="+", help="files written by --changes, one a corner")
    parser.add_argument("--expected", help="file of differences that the candidate is expected to show, "
                                           "'difference | reason' a line; one not found fails")
    parser.add_argument("--names", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        default=("the reference", "the candidate"), help="revision names for the port list")
    arguments = parser.parse_args()
    if arguments.top < 1:
        parser.error("--top must be at least 1")
    if arguments.port_list:
        if not arguments.from_changes:
            parser.error("--port-list needs --from-changes")
        return port_list(arguments)
    for required in ("reference", "candidate", "corner"):
        if not getattr(arguments, required):
            parser.error(f"--{required} is required")
    budget_options = (arguments.constraints, arguments.clock_means, arguments.driving_cell, arguments.driving_cell_lib)
    if any(budget_options) and not all(budget_options):
        parser.error("the budget check needs --constraints, --clock-means, --driving-cell and --driving-cell-lib")
    if arguments.changes and not all(budget_options):
        parser.error("--changes needs the budget check's options")

    # Read and compare both models, then judge transitions and budgets
    try:
        reference = read_liberty(arguments.reference, "reference", arguments.corner)
        candidate = read_liberty(arguments.candidate, "candidate", arguments.corner)
        log("comparing ports, arcs and tables")
        results = compare(reference, candidate)
        expected_lines = []
        if arguments.expected:
            expected_lines = take_expected(results[0], read_expected(arguments.expected), arguments.expected)
        budgets = None
        if all(budget_options):
            sdc = read_sdc(arguments.constraints)
            means = read_clock_means(arguments.clock_means, arguments.corner)
            driver = DrivingCell(arguments.driving_cell_lib, arguments.driving_cell)
            budgets = Budgets(sdc, means, driver)
        log("judging output transitions" + (" and port budgets" if budgets else ""))
        changes, transition_faults, transition_points = judge(reference, candidate, budgets,
                                                              arguments.transition_limit)
    except (LibertyError, OSError, UnicodeDecodeError, RecursionError) as error:
        lines = [f"Corner {arguments.corner}", f"Reference: {arguments.reference}",
                 f"Candidate: {arguments.candidate}", f"FAIL: {error}"]
        print("\n".join(lines), flush=True)
        if arguments.report:
            write_lines(arguments.report, lines)
        return 1
    faults, _, table_rows, capacitance_rows, attribute_rows = results
    table_rows.sort(key=lambda row: (-row.size, row.port, row.arc, row.table))
    capacitance_rows.sort(key=lambda row: (-row.size, row.port, row.attribute))
    attribute_rows.sort(key=lambda row: (-abs(row.difference or 0.0), row.port, row.attribute))
    unit = re.sub(r"^1(?=[a-zA-Z])", "", reference["time_unit"])
    load_unit = re.sub(r"^1(?=[a-zA-Z])", "", reference["load_unit"])
    lines = summary_lines(arguments, reference, candidate, results, unit, load_unit)
    if budgets:
        lines += change_lines(arguments, changes, unit)
        lines += budget_lines(arguments, sdc, budgets, changes, unit)
    if arguments.transition_limit is not None:
        lines += transition_lines(arguments, transition_faults, transition_points, unit, load_unit,
                                  lowered_limits(reference, candidate))

    # Write every port and arc, and every port's change of each kind
    if arguments.details:
        problem = write_lines(arguments.details, detail_lines(arguments, reference, candidate, results, unit,
                                                              load_unit))
        if problem:
            faults.append(problem)
    if arguments.changes:
        problem = write_changes(arguments.changes, arguments, changes)
        if problem:
            faults.append(problem)

    # Judge the structure, the differences where a limit is given, the transitions and the budgets
    lines.append("")
    over = []
    if arguments.max_diff is not None:
        over = [row for row in table_rows if row.size > arguments.max_diff]
        lines.append(f"{len(over)} tables differ by more than {number_text(arguments.max_diff)} {unit}.")
    outside = sorted((row for row in changes if row.candidate_margin is not None and row.candidate_margin < 0),
                     key=lambda row: (row.candidate_margin, row.port, row.kind))
    for row in outside:
        lines.append(f"FAIL: {row.port} corner {arguments.corner} {row.kind}: {number_text(round(row.candidate, 2))} "
                     f"{unit} at the operating point, {-row.candidate_margin:.1f} {unit} outside the budget "
                     f"(reference {number_text(round(row.reference, 2))} {unit}, margin "
                     f"{margin_text(row.reference_margin)} {unit})")
    if arguments.expected:
        lines.append(f"Expected differences, listed with their reasons in {arguments.expected}: "
                     f"{len(expected_lines)} found")
        lines += expected_lines
    for fault in faults[:FAULT_LIMIT]:
        lines.append(f"  {fault}")
    if len(faults) > FAULT_LIMIT:
        lines.append(f"  ... and {len(faults) - FAULT_LIMIT} more")
    verdicts = []
    if faults:
        verdicts.append(f"FAIL: {len(faults)} fault{'s' if len(faults) != 1 else ''} listed above")
    if over:
        verdicts.append(f"FAIL: {len(over)} tables over the limit of {number_text(arguments.max_diff)} {unit}")
    if transition_faults:
        verdicts.append(f"FAIL: {len(transition_faults)} output transition points at "
                        f"{len({fault.port for fault in transition_faults})} ports exceed the reference's by more "
                        f"than {number_text(arguments.transition_limit)}%")
    if outside:
        verdicts.append(f"FAIL: {len({row.port for row in outside})} ports outside their budget "
                        f"({len(outside)} kinds of arc)")
    if not verdicts:
        checks = ["every port and arc is in both models"]
        if arguments.max_diff is not None:
            checks.append(f"within {number_text(arguments.max_diff)} {unit}")
        if arguments.transition_limit is not None:
            checks.append(f"no output transition over {number_text(100 + arguments.transition_limit)}% of the "
                          f"reference's")
        if budgets:
            checks.append("every port inside its budget")
        verdicts.append("PASS: " + ", ".join(checks))
    lines += verdicts

    # Print the summary with the first failing points, and write everything to the report
    shown = [line for line in lines if not line.startswith("FAIL: ") or line in verdicts]
    failing = [line for line in lines if line.startswith("FAIL: ") and line not in verdicts]
    printed = []
    for group in ([line for line in failing if " outside the budget " not in line],
                  [line for line in failing if " outside the budget " in line]):
        printed += group[:FAULT_LIMIT]
        if len(group) > FAULT_LIMIT:
            printed.append(f"... and {len(group) - FAULT_LIMIT} more such FAIL lines in the report")
    print("\n".join(shown[:-len(verdicts)] + printed + verdicts), flush=True)
    if arguments.report:
        problem = write_lines(arguments.report, lines)
        if problem:
            print(f"FAIL: {problem}", flush=True)
            return 1
    return 1 if faults or over or transition_faults or outside else 0


if __name__ == "__main__":
    sys.exit(main())
