# Liberty timing model comparison between revisions

import argparse
import bisect
import os
import re
import sys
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
    model = {"path": path, "name": library.arguments[0] if library.arguments else ""}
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


def as_numbers(text):
    parts = text.strip("()").replace(",", " ").split()
    try:
        return [float(part) for part in parts]
    except ValueError:
        return None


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


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models of one corner port by port.")
    parser.add_argument("--reference", required=True, help="timing model of the reference revision")
    parser.add_argument("--candidate", required=True, help="timing model of the candidate revision")
    parser.add_argument("--corner", required=True, help="corner that both models must be of (SS, TT, FF)")
    parser.add_argument("--top", type=int, default=10, help="rows of the table of largest differences")
    parser.add_argument("--max-diff", type=float,
                        help="fail where a timing table differs by more than this, in the library's time unit")
    parser.add_argument("--report", help="file for the summary and the tables of largest differences")
    parser.add_argument("--details", help="file for the largest difference of every port and arc")
    arguments = parser.parse_args()
    if arguments.top < 1:
        parser.error("--top must be at least 1")

    # Read and compare both models
    try:
        reference = read_liberty(arguments.reference, "reference", arguments.corner)
        candidate = read_liberty(arguments.candidate, "candidate", arguments.corner)
        log("comparing ports, arcs and tables")
        results = compare(reference, candidate)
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

    # Write every port and arc
    if arguments.details:
        problem = write_lines(arguments.details, detail_lines(arguments, reference, candidate, results, unit,
                                                              load_unit))
        if problem:
            faults.append(problem)

    # Judge the structure, and the differences where a limit is given
    lines.append("")
    over = []
    if arguments.max_diff is not None:
        over = [row for row in table_rows if row.size > arguments.max_diff]
        lines.append(f"{len(over)} tables differ by more than {number_text(arguments.max_diff)} {unit}.")
    for fault in faults[:FAULT_LIMIT]:
        lines.append(f"  {fault}")
    if len(faults) > FAULT_LIMIT:
        lines.append(f"  ... and {len(faults) - FAULT_LIMIT} more")
    if faults:
        lines.append(f"FAIL: {len(faults)} fault{'s' if len(faults) != 1 else ''} listed above")
    elif over:
        lines.append(f"FAIL: {len(over)} tables over the limit of {number_text(arguments.max_diff)} {unit}")
    elif arguments.max_diff is not None:
        lines.append(f"PASS: every port and arc is in both models and within {number_text(arguments.max_diff)} {unit}")
    else:
        lines.append("PASS: every port and arc is in both models; no limit was given for the differences")
    print("\n".join(lines), flush=True)
    if arguments.report:
        problem = write_lines(arguments.report, lines)
        if problem:
            print(f"FAIL: {problem}", flush=True)
            return 1
    return 1 if faults or over else 0


if __name__ == "__main__":
    sys.exit(main())
