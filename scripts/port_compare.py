#!/usr/bin/env python3
# Port comparison of two RTL trees in the hit windows

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TESTS = ("workload", "one_bank")
SHOWN_DIFFERENCES = 12
HEX_DIGITS = set("0123456789abcdefxzXZ")

# Payload inputs that carry meaning only while their valid is high. The bench fills them
# with random data otherwise, drawn in its clock process, whose draws depend on earlier
# traffic, so they are compared only under their valid.
QUALIFIERS = [
    (re.compile(r"(dev\d_a[rw])(addr|id|len|size|burst|lock|cache|prot|qos|user)$"), r"\1valid"),
    (re.compile(r"memfill_(rdata|rid|rresp)$"), "memfill_rvalid"),
    (re.compile(r"memtag_addr$"), "memtag_valid"),
    (re.compile(r"ahb_(haddr|hwrite|hsize)$"), "ahb_hsel"),
]

# The same draws choose the input that a lone burst completion takes, so the completions
# are compared as the set that arrives in each cycle.
COMPLETION = re.compile(r"memcpl(\d)_(valid|port|write|id)$")

# hclk runs free of clk_core, so its phase at a window's start follows the window's start time.
FREE_CLOCKS = ("hclk",)


def say(text):
    print(f"c0-compare: {text}", flush=True)


class Trace:
    """Port values of one run, one row a clk_core cycle"""

    def __init__(self, path):
        self.path = path
        self.columns = []
        self.rows = []
        self.faults = []
        self.read()

    def read(self):
        if not self.path.is_file():
            self.faults.append(f"{self.path} was not written")
            return
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if line.startswith("#"):
                words = line[1:].split()
                if words and words[0] in ("output", "input"):
                    if len(words) % 2 == 0 or not all(width.isdigit() for width in words[2::2]):
                        self.faults.append(f"{self.path}:{number}: a column without its width")
                    self.columns += [(words[0], name, int(width)) for name, width in zip(words[1::2], words[2::2])
                                     if width.isdigit()]
                continue
            self.parse_row(number, line)
            if len(self.faults) > 5:
                break
        if not self.columns:
            self.faults.append(f"{self.path} names no ports")
        elif not self.rows:
            self.faults.append(f"{self.path} holds no cycles")

    def parse_row(self, number, line):
        head, bar, tail = line.partition(" |")
        words = head.split()
        inputs = tail.split()
        outputs = [column for column in self.columns if column[0] == "output"]
        if not bar or len(words) != 2 + len(outputs) or len(words) + len(inputs) - 2 != len(self.columns):
            self.faults.append(f"{self.path}:{number}: {len(words) + len(inputs)} fields, expected {2 + len(self.columns)}")
            return
        values = words[2:] + inputs
        for (_, name, width), value in zip(self.columns, values):
            if len(value) != (width + 3) // 4 or not set(value) <= HEX_DIGITS:
                self.faults.append(f"{self.path}:{number}: {name} reads '{value}', not {width} bits in hex")
                return
        cycle = int(words[0])
        if self.rows and cycle != self.rows[-1][0] + 1:
            self.faults.append(f"{self.path}:{number}: cycle {cycle} follows cycle {self.rows[-1][0]}")
            return
        self.rows.append((cycle, int(words[1]), values))

    def index_of_cycle(self, cycle):
        first = self.rows[0][0] if self.rows else 0
        index = cycle - first
        return index if 0 <= index < len(self.rows) else None

    def index_near_time(self, time_ps, period_ps):
        for index, row in enumerate(self.rows):
            if abs(row[1] - time_ps) < period_ps / 2:
                return index
        return None


class Run:
    """One test of one tree: the bench's log and the port trace"""

    def __init__(self, label, tree, test, build):
        self.label = label
        self.tree = tree
        self.test = test
        self.log = build / f"{label}_{test}.log"
        self.trace_path = build / f"{label}_{test}.trace"
        self.status = None
        self.process = None
        self.trace = None
        self.faults = []
        self.windows = {}

    def start(self, command, files, period_ns):
        line = (command.format(files=shlex.quote(str(files)), top="dorsten_cbu_tb")
                + f" +test={self.test} +period_ns={period_ns} +port_trace={shlex.quote(str(self.trace_path))}")
        self.trace_path.unlink(missing_ok=True)
        say(f"{self.label} {self.test}: simulating")
        self.handle = open(self.log, "w")
        self.process = subprocess.Popen(line, shell=True, cwd=self.tree, stdout=self.handle,
                                        stderr=subprocess.STDOUT, text=True)

    def finish(self):
        self.status = self.process.wait()
        self.handle.close()
        text = self.log.read_text(errors="replace")
        passes = len(re.findall(r"^BENCH PASS\s*$", text, re.M))
        if self.status != 0 or passes != 1 or re.search(r"^ERROR|BENCH FAIL", text, re.M):
            errors = re.findall(r"^ERROR.*$", text, re.M)[:3]
            self.faults.append(f"{self.label} {self.test} did not end with BENCH PASS (exit {self.status}), see {self.log}")
            self.faults += [f"{self.label} {self.test}: {error}" for error in errors]
        self.trace = Trace(self.trace_path)
        self.faults += [f"{self.label} {self.test}: trace: {fault}" for fault in self.trace.faults]
        verdict = "BENCH PASS" if passes == 1 and self.status == 0 else f"exit {self.status}"
        say(f"{self.label} {self.test}: {verdict}, {len(self.trace.rows)} cycles traced")
        return text


def workload_windows(run, text, period_ps):
    """The bench's steady window, from its start and end times"""
    figures = dict(re.findall(r"^FIGURE (steady_start_ns|steady_end_ns) (\S+)", text, re.M))
    if len(figures) != 2:
        run.faults.append(f"{run.label} workload: no steady window figures in {run.log}")
        return
    start = run.trace.index_near_time(round(float(figures["steady_start_ns"]) * 1000), period_ps)
    end = run.trace.index_near_time(round(float(figures["steady_end_ns"]) * 1000), period_ps)
    if start is None or end is None:
        run.faults.append(f"{run.label} workload: the steady window lies outside the trace")
        return

    # The bench counts the window from the cycle number that its test process read at the
    # edge, which may be before the clock process advanced it, so the count can start a
    # cycle before the start time. The window then starts at the earlier of the two.
    stated = re.search(r"steady window of (\d+) cycles", text)
    if not stated:
        run.faults.append(f"{run.label} workload: no window length in {run.log}")
        return
    if int(stated.group(1)) - (end - start + 1) not in (0, 1):
        run.faults.append(f"{run.label} workload: the window spans {end - start + 1} traced cycles, "
                          f"the bench says {stated.group(1)}")
    start = min(start, end - int(stated.group(1)) + 1)
    run.windows["workload steady"] = (start, end - start + 1)


def one_bank_windows(run, text):
    """Hits only: each bank's stream from every source after its warm-up, then its lone hits"""
    marks = re.findall(r"^\[(\d+)\] one_bank: (bank \d warm-up|all sources on bank \d|lone hits on bank \d|\d+ hits timed)",
                       text, re.M)
    marks = [(int(cycle), what) for cycle, what in marks]
    for bank in (0, 1):
        for phase, opening in (("stream", f"all sources on bank {bank}"), ("lone hits", f"lone hits on bank {bank}")):
            name = f"one_bank {phase} bank {bank}"
            places = [i for i, (_, what) in enumerate(marks) if what == opening]
            if len(places) != 1 or places[0] + 1 >= len(marks):
                run.faults.append(f"{run.label} one_bank: no {name} window in {run.log}")
                continue
            first = run.trace.index_of_cycle(marks[places[0]][0])
            last = run.trace.index_of_cycle(marks[places[0] + 1][0] - 1)
            if first is None or last is None:
                run.faults.append(f"{run.label} one_bank: the {name} window lies outside the trace")
                continue
            run.windows[name] = (first, last - first + 1)


def input_classes(columns):
    """For each column: 'output', 'clock', 'completion', the column of its valid, or 'strict'"""
    names = {name: i for i, (_, name, _) in enumerate(columns)}
    classes = []
    for kind, name, _ in columns:
        found = "output" if kind == "output" else "strict"
        if name in FREE_CLOCKS:
            found = "clock"
        elif COMPLETION.match(name):
            found = "completion"
        for pattern, replacement in QUALIFIERS:
            if pattern.match(name):
                found = names[pattern.sub(replacement, name)]
        classes.append(found)
    return classes


def completions(columns, values):
    """The burst completions that arrive in one cycle, in any input"""
    fields = {}
    for (_, name, _), value in zip(columns, values):
        match = COMPLETION.match(name)
        if match:
            fields.setdefault(match.group(1), {})[match.group(2)] = value
    return sorted((item["port"], item["write"], item["id"]) for item in fields.values() if item["valid"] != "0")


def compare_window(name, reference, candidate, faults):
    """Compare the outputs bit for bit and the stimulus, aligned at the window's start"""
    start_a, length_a = reference.windows[name]
    start_c, length_c = candidate.windows[name]
    columns = reference.trace.columns
    if length_a <= 0 or length_c <= 0:
        faults.append(f"{name}: empty window ({length_a} cycles in {reference.label}, {length_c} in {candidate.label})")
        return None
    if length_a != length_c:
        faults.append(f"{name}: {length_a} cycles in {reference.label}, {length_c} in {candidate.label}")
    length = min(length_a, length_c)
    classes = input_classes(columns)
    output_bits = sum(width for kind, _, width in columns if kind == "output")
    output_differences = []
    stimulus_differences = []
    tolerated = {"idle payload": 0, "completion placement": 0, "hclk phase": 0}
    for offset in range(length):
        cycle_a, _, values_a = reference.trace.rows[start_a + offset]
        cycle_c, _, values_c = candidate.trace.rows[start_c + offset]
        seen = set()
        for i, (_, port, _) in enumerate(columns):
            if values_a[i] == values_c[i]:
                continue
            place = (offset, cycle_a, cycle_c, port, values_a[i], values_c[i])
            kind = classes[i]
            if kind == "output":
                output_differences.append(place)
            elif kind == "strict":
                stimulus_differences.append(place)
            elif kind == "clock":
                seen.add("hclk phase")
            elif kind == "completion":
                seen.add("completion placement")
            elif values_a[kind] == "1" or values_c[kind] == "1":
                stimulus_differences.append(place)
            else:
                seen.add("idle payload")
        if "completion placement" in seen:
            arrived_a = completions(columns, values_a)
            arrived_c = completions(columns, values_c)
            if arrived_a != arrived_c:
                stimulus_differences.append((offset, cycle_a, cycle_c, "burst completions", arrived_a, arrived_c))
        for what in seen:
            tolerated[what] += 1

    # Report
    shift = candidate.trace.rows[start_c][0] - reference.trace.rows[start_a][0]
    say(f"{name}: {length} cycles from {reference.label} cycle {reference.trace.rows[start_a][0]} "
        f"and {candidate.label} cycle {candidate.trace.rows[start_c][0]} ({shift:+d}), "
        f"{length * output_bits} output bits compared")
    for title, found in (("ports differ", output_differences), ("stimulus differs", stimulus_differences)):
        if not found:
            continue
        faults.append(f"{name}: {title} in {len(set(place[0] for place in found))} cycles, {len(found)} port values")
        for offset, cycle_a, cycle_c, port, value_a, value_c in found[:SHOWN_DIFFERENCES]:
            say(f"{name}: {title}: +{offset} (cycle {cycle_a} / {cycle_c}) {port} "
                f"{reference.label} {value_a} {candidate.label} {value_c}")
    if not stimulus_differences:
        others = ", ".join(f"{what} in {count} cycles" for what, count in tolerated.items() if count)
        say(f"{name}: stimulus equal" + (f" but for {others}" if others else " in every bit"))
    return length, length * output_bits


def main():
    parser = argparse.ArgumentParser(description="Compare two RTL trees cycle for cycle at every output port in the bench's hit windows")
    parser.add_argument("--reference", required=True, help="A1 tree with design.json")
    parser.add_argument("--candidate", required=True, help="C0 tree with design.json")
    parser.add_argument("--labels", default="A1,C0")
    parser.add_argument("--trace-module", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--period-ns", default="0.833")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    arguments = parser.parse_args()
    started = time.time()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    trace_module = Path(arguments.trace_module).resolve()
    period_ps = float(arguments.period_ns) * 1000
    faults = []

    # Collect each tree's design and bench files, with the trace bound in
    runs = []
    labels = arguments.labels.split(",")
    for label, tree in zip(labels, (arguments.reference, arguments.candidate)):
        tree = Path(tree).resolve()
        design_path = tree / "design.json"
        if not design_path.is_file():
            faults.append(f"{label}: no {design_path}")
            continue
        design = json.loads(design_path.read_text())
        files = [tree / path for path in design["files"] + design["bench"]["files"]] + [trace_module]
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            faults.append(f"{label}: missing {', '.join(missing[:3])}")
            continue
        list_path = build / f"{label}.f"
        list_path.write_text("".join(f"{path}\n" for path in files))
        say(f"{label} tree {tree}, {len(design['files'])} design files")
        for test in TESTS:
            run = Run(label, tree, test, build)
            run.start(arguments.simulator, list_path, arguments.period_ns)
            runs.append(run)

    # Wait for the runs and find their windows
    for run in runs:
        text = run.finish()
        if run.trace.rows and run.test == "workload":
            workload_windows(run, text, period_ps)
        elif run.trace.rows:
            one_bank_windows(run, text)
        faults += run.faults

    # Compare window by window
    totals = []
    for test in TESTS:
        pair = [run for run in runs if run.test == test]
        if len(pair) != 2 or not all(run.trace.rows for run in pair):
            faults.append(f"{test}: no pair of traces to compare")
            continue
        reference, candidate = pair
        if reference.trace.columns != candidate.trace.columns:
            faults.append(f"{test}: the two traces name different ports")
            continue
        for name in reference.windows:
            if name not in candidate.windows:
                continue
            counted = compare_window(name, reference, candidate, faults)
            if counted:
                totals.append((name,) + counted)

    # Summary
    say("window                      cycles  output bits")
    for name, cycles, bits in totals:
        say(f"{name:<26} {cycles:>7} {bits:>12}")
    if faults:
        for fault in faults:
            say(f"FAIL: {fault}")
        say(f"FAIL after {time.time() - started:.0f} s")
        return 1
    say(f"PASS, {sum(t[1] for t in totals)} cycles and {sum(t[2] for t in totals)} output bits equal, "
        f"in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
