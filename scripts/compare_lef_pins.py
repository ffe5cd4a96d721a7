# LEF pin comparison between revisions

import argparse
import os
import re
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"\n]*"|[^\s;"]+|;')
MACRO_COMPARED = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
REPORT_LIMIT = 20


class LefError(Exception):
    pass


def log(message):
    print(f"compare_lef_pins: {message}", flush=True)


class Tokens:
    """LEF words with their line numbers, comments removed."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path, encoding="utf-8", errors="strict") as handle:
            for number, line in enumerate(handle, 1):
                for match in TOKEN.finditer(line):
                    word = match.group(0)
                    if word.startswith("#"):
                        break
                    self.words.append((word, number))
        self.position = 0

    def line(self):
        if self.position < len(self.words):
            return self.words[self.position][1]
        return self.words[-1][1] if self.words else 0

    def where(self):
        return f"{self.path}:{self.line()}"

    def peek(self):
        if self.position >= len(self.words):
            return None
        return self.words[self.position][0]

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: file ends inside a block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is consumed."""
        start = self.where()
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)
            if len(words) > 4096:
                raise LefError(f"{start}: statement without a semicolon")

    def expect(self, *expected):
        word = self.next()
        if word.upper() not in expected:
            raise LefError(f"{self.where()}: expected {' or '.join(expected)}, found '{word}'")
        return word


def number(word, tokens):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{tokens.where()}: '{word}' is not a number")


def read_port(tokens, pin_name):
    """Shapes of one PORT block as (layer, x1, y1, x2, y2)."""
    shapes = []
    layer = None
    while True:
        start = tokens.where()
        keyword = tokens.next()
        upper = keyword.upper()
        if upper == "END":
            return shapes
        words = tokens.statement()
        if upper == "LAYER":
            if len(words) != 1:
                raise LefError(f"{start}: pin {pin_name}: LAYER with options is not parsed: {' '.join(words)}")
            layer = words[0]
        elif upper == "RECT":
            if layer is None:
                raise LefError(f"{start}: pin {pin_name}: RECT before any LAYER")
            if len(words) != 4:
                raise LefError(f"{start}: pin {pin_name}: RECT with options is not parsed: {' '.join(words)}")
            shapes.append((layer,) + tuple(number(word, tokens) for word in words))
        else:
            raise LefError(f"{start}: pin {pin_name}: PORT statement {keyword} is not parsed")


def read_pin(tokens, name):
    pin = {"name": name, "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        start = tokens.where()
        keyword = tokens.next()
        upper = keyword.upper()
        if upper == "END":
            closing = tokens.next()
            if closing != name:
                raise LefError(f"{start}: pin {name} closed as '{closing}'")
            return pin
        if upper == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement()
        if upper in ("DIRECTION", "USE", "SHAPE"):
            if pin[upper] is not None:
                raise LefError(f"{start}: pin {name}: second {upper}")
            pin[upper] = " ".join(word.upper() for word in words)
        else:
            raise LefError(f"{start}: pin {name}: statement {keyword} is not parsed")


def skip_obstructions(tokens):
    """Count the OBS rectangles, which are not compared."""
    rectangles = 0
    while True:
        keyword = tokens.next()
        if keyword.upper() == "END":
            return rectangles
        tokens.statement()
        if keyword.upper() == "RECT":
            rectangles += 1


def read_macro(tokens, name):
    macro = {"name": name, "pins": [], "statements": {}, "obstructions": 0}
    while True:
        start = tokens.where()
        keyword = tokens.next()
        upper = keyword.upper()
        if upper == "END":
            closing = tokens.next()
            if closing != name:
                raise LefError(f"{start}: macro {name} closed as '{closing}'")
            return macro
        if upper == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.next()))
        elif upper == "OBS":
            macro["obstructions"] += skip_obstructions(tokens)
        elif upper in MACRO_COMPARED:
            if upper in macro["statements"]:
                raise LefError(f"{start}: macro {name}: second {upper}")
            words = tokens.statement()
            if upper in ("SIZE", "ORIGIN"):
                words = [word if word.upper() == "BY" else number(word, tokens) for word in words]
            macro["statements"][upper] = tuple(words)
        elif upper == "PROPERTY":
            tokens.statement()
        else:
            raise LefError(f"{start}: macro {name}: statement {keyword} is not parsed")


def read_lef(path, role):
    if not os.path.isfile(path):
        raise LefError(f"{role}: no file {path}")
    started = time.time()
    tokens = Tokens(path)
    lef = {"path": path, "macros": [], "header": {}}
    ended = False
    while tokens.peek() is not None:
        start = tokens.where()
        keyword = tokens.next()
        upper = keyword.upper()
        if ended:
            raise LefError(f"{start}: '{keyword}' after END LIBRARY")
        if upper == "END":
            tokens.expect("LIBRARY")
            ended = True
        elif upper in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            lef["header"][upper] = tuple(tokens.statement())
        elif upper in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                word = tokens.next()
                if word.upper() == "END":
                    tokens.expect(upper)
                    break
                words = tokens.statement()
                if upper == "UNITS" and word.upper() == "DATABASE":
                    lef["header"]["DATABASE"] = tuple(words)
        elif upper == "MACRO":
            lef["macros"].append(read_macro(tokens, tokens.next()))
        else:
            raise LefError(f"{start}: statement {keyword} is not parsed")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file may be cut short")
    if len(lef["macros"]) != 1:
        raise LefError(f"{path}: {len(lef['macros'])} macros, an abstract has exactly one")
    macro = lef["macros"][0]
    shapes = sum(len(port) for pin in macro["pins"] for port in pin["ports"])
    log(f"{role} {path}: macro {macro['name']}, {len(macro['pins'])} pins, {shapes} pin shapes, "
        f"{macro['obstructions']} obstruction rectangles ({time.time() - started:.1f} s)")
    return lef


def shape_text(shape):
    return f"{shape[0]} ({shape[1]} {shape[2]}) ({shape[3]} {shape[4]})"


def compare_pin(reference, candidate, faults):
    name = reference["name"]
    for attribute in ("DIRECTION", "USE", "SHAPE"):
        if reference[attribute] != candidate[attribute]:
            faults.append(f"pin {name}: {attribute} {reference[attribute]} in the reference, "
                          f"{candidate[attribute]} in the candidate")
    if len(reference["ports"]) != len(candidate["ports"]):
        faults.append(f"pin {name}: {len(reference['ports'])} PORT blocks in the reference, "
                      f"{len(candidate['ports'])} in the candidate")
        return 0

    # Compare each port's shapes as a multiset, so that only the listing order may differ
    compared = 0
    for index, (reference_port, candidate_port) in enumerate(zip(reference["ports"], candidate["ports"])):
        compared += len(reference_port)
        missing = sorted(set(reference_port) - set(candidate_port))
        extra = sorted(set(candidate_port) - set(reference_port))
        for shape in missing:
            faults.append(f"pin {name} port {index + 1}: shape {shape_text(shape)} missing from the candidate")
        for shape in extra:
            faults.append(f"pin {name} port {index + 1}: shape {shape_text(shape)} only in the candidate")
        if not missing and not extra and sorted(reference_port) != sorted(candidate_port):
            faults.append(f"pin {name} port {index + 1}: a shape is repeated a different number of times")
    return compared


def compare(reference_lef, candidate_lef):
    faults = []
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if reference_lef["header"].get(key) != candidate_lef["header"].get(key):
            faults.append(f"{key} {reference_lef['header'].get(key)} in the reference, "
                          f"{candidate_lef['header'].get(key)} in the candidate")
    if reference_lef["header"].get("DATABASE") != candidate_lef["header"].get("DATABASE"):
        log(f"note: database units {reference_lef['header'].get('DATABASE')} and "
            f"{candidate_lef['header'].get('DATABASE')}; shapes are compared in microns")

    # Macro name and outline
    reference = reference_lef["macros"][0]
    candidate = candidate_lef["macros"][0]
    if reference["name"] != candidate["name"]:
        faults.append(f"macro {reference['name']} in the reference, {candidate['name']} in the candidate")
    if "SIZE" not in reference["statements"]:
        faults.append(f"reference macro {reference['name']} has no SIZE")
    for keyword in MACRO_COMPARED:
        if reference["statements"].get(keyword) != candidate["statements"].get(keyword):
            reference_value = " ".join(map(str, reference["statements"].get(keyword, ("none",))))
            candidate_value = " ".join(map(str, candidate["statements"].get(keyword, ("none",))))
            faults.append(f"{keyword} {reference_value} in the reference, {candidate_value} in the candidate")

    # Pin names and order
    reference_names = [pin["name"] for pin in reference["pins"]]
    candidate_names = [pin["name"] for pin in candidate["pins"]]
    for names, role in ((reference_names, "reference"), (candidate_names, "candidate")):
        for name, count in Counter(names).items():
            if count > 1:
                faults.append(f"{role}: pin {name} is listed {count} times")
    reference_set = set(reference_names)
    candidate_set = set(candidate_names)
    missing = [name for name in reference_names if name not in candidate_set]
    extra = [name for name in candidate_names if name not in reference_set]
    for name in missing:
        faults.append(f"pin {name} missing from the candidate")
    for name in extra:
        faults.append(f"pin {name} only in the candidate")
    if not missing and not extra and reference_names != candidate_names:
        position = next(index for index, (first, second) in enumerate(zip(reference_names, candidate_names))
                        if first != second)
        faults.append(f"pin order differs from position {position + 1}: {reference_names[position]} in the "
                      f"reference, {candidate_names[position]} in the candidate")

    # Direction, use and shapes of each pin
    candidate_pins = {pin["name"]: pin for pin in candidate["pins"]}
    pins = 0
    shapes = 0
    for pin in reference["pins"]:
        if pin["name"] not in candidate_pins:
            continue
        pins += 1
        shapes += compare_pin(pin, candidate_pins[pin["name"]], faults)
    return faults, pins, shapes


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts exactly.")
    parser.add_argument("--reference", required=True, help="LEF abstract of the reference revision")
    parser.add_argument("--candidate", required=True, help="LEF abstract of the candidate revision")
    parser.add_argument("--report", help="file that receives the summary as well")
    arguments = parser.parse_args()

    lines = []
    readable = False
    try:
        reference = read_lef(arguments.reference, "reference")
        candidate = read_lef(arguments.candidate, "candidate")
        readable = True
        log("comparing macro, outline and pins")
        faults, pins, shapes = compare(reference, candidate)
    except (LefError, OSError, UnicodeDecodeError) as error:
        faults, pins, shapes = [str(error)], 0, 0

    lines.append(f"Reference: {arguments.reference}")
    lines.append(f"Candidate: {arguments.candidate}")
    lines.append(f"Pins compared: {pins}")
    lines.append(f"Pin shapes compared: {shapes}")
    for fault in faults[:REPORT_LIMIT]:
        lines.append(f"  {fault}")
    if len(faults) > REPORT_LIMIT:
        lines.append(f"  ... and {len(faults) - REPORT_LIMIT} more")
    if not readable:
        lines.append("FAIL: the abstracts can't be compared")
    elif faults:
        lines.append(f"FAIL: {len(faults)} difference{'s' if len(faults) != 1 else ''} in the macro, "
                     f"outline or pins")
    else:
        lines.append("PASS: macro, outline and every pin agree exactly")
    print("\n".join(lines), flush=True)
    if arguments.report:
        try:
            with open(arguments.report, "w", encoding="utf-8") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL: the report can't be written: {error}", flush=True)
            return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
