#!/usr/bin/env python3
# Scan shift simulation

import argparse
import shlex
import sys
import time
import tomllib
from pathlib import Path

import gate_netlist
import simulation

PATTERN_HEAD = 256
PROGRESS_STEP = 500
PLAIN_SHOWN = 10


class Fault(Exception):
    def __init__(self, message, flops=0):
        super().__init__(message)
        self.flops = flops


def family(master):
    name = gate_netlist.base_master(master)
    for prefix, kind in (("SDF", "scan"), ("DFF", "flop"), ("DHL", "latch"), ("DLL", "latch"),
                         ("ICG", "gate"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("CKINV", "inverter"), ("INV", "inverter"), ("AND2x", "and"),
                         ("TIEHI", "tie"), ("TIELO", "tie")):
        if name.startswith(prefix):
            return kind
    return "logic"


def label(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.loaded = set()
        self.missing = set()

        # Map the driver and the loads of every net bit
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loaded.add(bit)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
            self.loaded.add(right)
        for index, (master, name, pins) in enumerate(module.instances):
            ports = self.model_ports(master)
            if ports is None:
                self.missing.add(master)
                continue
            directions = dict(ports)
            for pin, bits in pins.items():
                if directions.get(pin, "input") == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", index, pin)
                else:
                    for bit in bits:
                        self.loads.setdefault(bit, []).append(("cell", index, pin))
                    self.loaded.update(bits)
        self.clock_memo = {}
        self.enable_memo = {}

    def model_ports(self, master):
        if master in self.cells:
            return self.cells[master]
        return self.cells.get(gate_netlist.FLAVOUR.sub("_ASAP7_75t_R", master))

    def pin(self, index, pin):
        bits = self.module.instances[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def through_buffers(self, bit, limit=64):
        """Bit at the far side of buffers, inverters and aliases, and the inversion count"""
        inversions = 0
        for _ in range(limit):
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                return bit, inversions, source
            if source[0] == "assign":
                bit = source[1]
                continue
            master = self.module.instances[source[1]][0]
            kind = family(master)
            if kind not in ("buffer", "inverter"):
                return bit, inversions, source
            inversions += kind == "inverter"
            bit = self.pin(source[1], "A")
            if bit is None:
                return None, inversions, source
        return None, inversions, None

    def enable_port(self, bit):
        """Input port that a pin reaches through buffers and an even number of inverters, or None"""
        if bit not in self.enable_memo:
            _, inversions, source = self.through_buffers(bit)
            found = None
            if source is not None and source[0] == "port" and inversions % 2 == 0:
                found = source[1]
            self.enable_memo[bit] = found
        return self.enable_memo[bit]

    def clock(self, bit):
        """Clock port behind a clock pin, through buffers, inverters and clock gates, and its inversion"""
        trail = []
        inversions = 0
        result = None
        for _ in range(256):
            if bit is None:
                break
            if bit in self.clock_memo:
                port, later = self.clock_memo[bit]
                result = (port, inversions + later if port else 0)
                break
            trail.append((bit, inversions))
            source = self.driver.get(bit)
            if source is None:
                break
            if source[0] == "port":
                result = (source[1], inversions)
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            master = self.module.instances[source[1]][0]
            kind = family(master)
            if kind == "gate":
                bit = self.pin(source[1], "CLK")
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = self.pin(source[1], "A")
            else:
                break
        if result is None:
            result = (None, 0)
        for net, before in trail:
            self.clock_memo[net] = (result[0], result[1] - before if result[0] else 0)
        return result


def trace_chain(design, chain, enable):
    """Scan flops from scan_in to scan_out of one chain, the path's inversions and its gates"""
    end = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    gates = 0
    visited = set()
    bit = end
    while True:
        if bit in visited:
            raise Fault(f"chain {chain} loops at net {label(bit)}", len(flops))
        visited.add(bit)
        source = design.driver.get(bit)
        if source is None:
            raise Fault(f"chain {chain} breaks at undriven net {label(bit)} after {len(flops)} flops", len(flops))
        if source[0] == "port":
            if source[1] != start:
                raise Fault(f"chain {chain} reaches port {source[1]} instead of {start}", len(flops))
            break
        if source[0] == "assign":
            bit = source[1]
            continue
        index, pin = source[1], source[2]
        master, name = design.module.instances[index][:2]
        kind = family(master)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            bit = design.pin(index, "A")
        elif kind == "and":
            inputs = [design.pin(index, "A"), design.pin(index, "B")]
            gated = [net for net in inputs if design.enable_port(net) == enable]
            if len(gated) != 1:
                raise Fault(f"chain {chain} passes {master} {label(name)}, not gated by {enable}", len(flops))
            gates += 1
            bit = inputs[1 - inputs.index(gated[0])]
        elif kind == "scan":
            flops.append(index)
            inversions += pin == "QN"
            bit = design.pin(index, "SI")
        else:
            raise Fault(f"chain {chain} breaks at {master} {label(name)} pin {pin} after {len(flops)} flops", len(flops))
        if bit is None:
            raise Fault(f"chain {chain} breaks at an unconnected input of {label(name)}", len(flops))
    flops.reverse()
    return flops, inversions % 2, gates


def trace_forward(design, chain, enable):
    """Scan flops from scan_in onwards as far as the chain is whole"""
    bit = f"scan_in[{chain}]"
    flops = []
    while len(flops) <= len(design.module.instances):
        # Collect the scan inputs and the scan output behind buffers and scan_en gates
        found = []
        pending = [bit]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{chain}]":
                found.append(("port", net))
            for load in design.loads.get(net, []):
                if load[0] == "assign":
                    pending.append(load[1])
                    continue
                index, pin = load[1], load[2]
                kind = family(design.module.instances[index][0])
                if kind == "scan" and pin == "SI":
                    found.append(("flop", index))
                elif kind in ("buffer", "inverter"):
                    pending.append(design.pin(index, "Y"))
                elif kind == "and" and pin in ("A", "B"):
                    other = design.pin(index, "B" if pin == "A" else "A")
                    if design.enable_port(other) == enable:
                        pending.append(design.pin(index, "Y"))
        if len(found) != 1 or found[0][0] == "port":
            return flops, found
        flops.append(found[0][1])
        bit = design.pin(found[0][1], "QN") or design.pin(found[0][1], "Q")
    return flops, []


def read_settings(path):
    with open(path, "rb") as handle:
        scan = tomllib.load(handle)["scan"]
    return scan["chains"], scan["chain_clocks"]


def write_wrappers(design, path):
    """Models of the other threshold flavours, each wrapping the regular one"""
    used = sorted({master for master, _, _ in design.module.instances})
    lines = []
    for master in used:
        if master in design.cells:
            continue
        ports = design.model_ports(master)
        if ports is None:
            continue
        regular = gate_netlist.FLAVOUR.sub("_ASAP7_75t_R", master)
        names = ", ".join(pin for pin, _ in ports)
        lines.append(f"module {master} ({names});")
        lines += [f"  {direction} {pin};" for pin, direction in ports]
        connections = ", ".join(f".{pin}({pin})" for pin, _ in ports)
        lines.append(f"  {regular} flavour ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


BENCH = """// Scan shift bench for {netlist}

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int HEAD = {head};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam real HALF_PERIOD_NS = 5.0;

{declarations}

  {top} dut (
{connections}
  );

  bit stream [CHAINS][CYCLES];
  int wrong [CHAINS];
  int compared [CHAINS];
  int faults;

  // Pattern of one chain: alternating, pairs, walking one, walking zero, then pseudo-random
  function automatic void fill_stream(int chain);
    logic [31:0] lfsr;
    lfsr = 32'h1 + chain * 32'h2545F491;
    for (int index = 0; index < CYCLES; index++) begin
      int frame;
      int place;
      frame = (index % 64) / 8;
      place = index % 8;
      if (index < 64) begin
        stream[chain][index] = index % 2 == 0;
      end else if (index < 128) begin
        stream[chain][index] = (index / 2) % 2 == 0;
      end else if (index < 192) begin
        stream[chain][index] = place == frame;
      end else if (index < HEAD) begin
        stream[chain][index] = place != frame;
      end else begin
        stream[chain][index] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'hA300_0000 : 32'h0);
      end
    end
  endfunction

  initial begin
    {{clk_core, hclk}} = 2'b00;
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;
    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_stream(chain);
      wrong[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d shift cycles at 10 ns", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Compare each chain's output with the bit shifted in its length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, cycle - LENGTH[chain]);
            end
            wrong[chain]++;
          end
        end
      end

      // Drive the next bits, then clock both domains
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF_PERIOD_NS);
      {{clk_core, hclk}} = 2'b11;
      #(HALF_PERIOD_NS);
      {{clk_core, hclk}} = 2'b00;
      if ((cycle + 1) % {progress} == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] <= 0) begin
        $display("scan shift: chain %0d not simulated", chain);
        faults++;
      end else begin
        $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong",
                 chain, LENGTH[chain], compared[chain], wrong[chain]);
        if (wrong[chain] != 0 || compared[chain] < LENGTH[chain] + HEAD) begin
          faults++;
        end
      end
    end
    if (faults == 0) begin
      $display("scan shift: BENCH PASS");
    end else begin
      $display("scan shift: BENCH FAIL, %0d chains wrong", faults);
    end
    $finish;
  end

endmodule
"""


def write_bench(design, path, netlist, lengths, inverted):
    module = design.module
    driven = {"clk_core", "hclk", "scan_en", "test_mode", "rst_core_n", "hresetn", "scan_in"}
    declarations = []
    connections = []
    for name in module.port_order:
        direction = module.ports[name]
        span = module.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if direction == "input":
            rest = "" if name in driven else " = '0"
            declarations.append(f"  logic{width} {name}{rest};")
        else:
            declarations.append(f"  wire{width} {name};")
        connections.append(f"    .{name}({name})")
    cycles = 2 * max(lengths) + PATTERN_HEAD
    path.write_text(BENCH.format(
        netlist=Path(netlist).name,
        chains=len(lengths),
        cycles=cycles,
        head=PATTERN_HEAD,
        lengths=", ".join(str(length) for length in lengths),
        inverted=", ".join(f"1'b{bit}" for bit in inverted),
        declarations="\n".join(declarations),
        top=module.name,
        connections=",\n".join(connections),
        progress=PROGRESS_STEP,
    ))
    return cycles


def trace_all(design, chain_clocks, enable, faults):
    """Length and inversion of every chain, and the chains of each traced flop"""
    lengths = []
    inverted = []
    chained = {}
    for chain, wanted in enumerate(chain_clocks):
        try:
            flops, inversion, gates = trace_chain(design, chain, enable)
        except Fault as fault:
            faults.append(str(fault))
            print(f"scan-shift: {fault}")

            # Simulate a broken chain at the length that it would have if mended, so that the bench shows it
            ahead, ends = trace_forward(design, chain, enable)
            length = len(ahead) + fault.flops
            last = label(design.module.instances[ahead[-1]][1]) if ahead else f"scan_in[{chain}]"
            print(f"scan-shift: chain {chain} is whole for {len(ahead)} flops from scan_in[{chain}] "
                  f"(to {last}, then {len(ends)} scan inputs) and for {fault.flops} flops from "
                  f"scan_out[{chain}], so it is simulated as {length} flops")
            lengths.append(length)
            inverted.append(length % 2)
            continue

        clocks = {}
        for index in flops:
            chained.setdefault(index, []).append(chain)
            clock = design.clock(design.pin(index, "CLK"))
            clocks[clock] = clocks.get(clock, 0) + 1
        names = sorted(f"{port}{' inverted' if count % 2 else ''}" if port else "no clock port"
                       for port, count in clocks)
        print(f"scan-shift: chain {chain}: {len(flops)} flops, clock {', '.join(names)}, "
              f"{'inverting' if inversion else 'not inverting'}, {gates} {enable} gates", flush=True)
        if list(clocks) != [(wanted, 0)]:
            faults.append(f"chain {chain} on {', '.join(names)}, wanted {wanted}")
        if not flops:
            faults.append(f"chain {chain} holds no flop")
        lengths.append(len(flops))
        inverted.append(inversion)
    return lengths, inverted, chained


def check_flops(design, chained, enable, faults):
    """Every scan flop on one chain, every scan and clock-gate enable on the scan enable"""
    instances = design.module.instances
    by_family = {}
    for index, (master, _, _) in enumerate(instances):
        by_family.setdefault(family(master), []).append(index)
    spare = []
    loose = []
    for index in by_family.get("scan", []):
        if index not in chained:
            output = design.pin(index, "QN") or design.pin(index, "Q")
            (loose if output in design.loaded else spare).append(index)
    doubled = [index for index, chains in chained.items() if len(chains) > 1]
    wrong_enable = [index for index in chained if design.enable_port(design.pin(index, "SE")) != enable]
    gates = [index for index in by_family.get("gate", []) if design.pin(index, "GCLK") in design.loaded]
    open_gates = [index for index in gates if design.enable_port(design.pin(index, "SE")) != enable]

    # Allow a flop without scan only where it has an asynchronous reset, as the reset synchronizers do
    plain = by_family.get("flop", []) + by_family.get("latch", [])
    unscanned = [index for index in plain if "ASR" not in instances[index][0]]
    print(f"scan-shift: {len(by_family.get('scan', []))} scan flops, {len(chained)} on chains, "
          f"{len(spare)} unused (spare), {len(plain)} flops without scan, {len(gates)} clock gates", flush=True)
    for index in plain[:PLAIN_SHOWN]:
        print(f"scan-shift: without scan: {instances[index][0]} {label(instances[index][1])}")
    for title, items in (("scan flops on no whole chain", loose),
                         ("scan flops on two chains", doubled),
                         (f"chained flops with SE not on {enable}", wrong_enable),
                         (f"clock gates with SE not on {enable}", open_gates),
                         ("flops or latches without scan and without asynchronous reset", unscanned)):
        if items:
            faults.append(f"{len(items)} {title}, first {label(instances[items[0]][1])}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dorsten_cbu")
    parser.add_argument("--settings", required=True, help="floorplan settings with the [scan] table")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="own models of macros and the clock gate")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", default="",
                        help="simulator command with {files} for the file list and {top} for the bench")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()
    started = time.time()
    faults = []

    # Check the inputs
    netlist = Path(arguments.netlist)
    cells_folder = Path(arguments.cells)
    kit_models = sorted(cells_folder.glob("asap7sc7p5t_*.v")) + [cells_folder / "empty.v"]
    own_models = [Path(path) for path in arguments.models]
    faults += [f"missing {path}" for path in [netlist, Path(arguments.settings)] + kit_models + own_models
               if not path.is_file()]
    if not arguments.simulator.strip():
        faults.append("no simulator command given (SIM_RUN)")
    if faults:
        for fault in faults:
            print(f"scan-shift: {fault}")
        print("scan-shift: FAIL")
        return 1
    _, chain_clocks = read_settings(arguments.settings)

    # Read the netlist and the cell ports
    print(f"scan-shift: reading {netlist}", flush=True)
    try:
        module = gate_netlist.read_netlist(netlist, arguments.top)
    except (ValueError, IndexError) as error:
        print(f"scan-shift: {error or 'netlist ends early'}")
        print("scan-shift: FAIL")
        return 1
    design = Design(module, gate_netlist.read_cell_ports(kit_models + own_models))
    print(f"scan-shift: {len(module.instances)} instances, {len(module.ports)} ports", flush=True)
    if design.missing:
        faults.append(f"no model for {', '.join(sorted(design.missing))}")

    # Trace the chains and check the flops
    lengths, inverted, chained = trace_all(design, chain_clocks, arguments.scan_enable, faults)
    check_flops(design, chained, arguments.scan_enable, faults)

    # Write the bench, the flavour wrappers and the file list
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if not any(lengths):
        faults.append("no chain to simulate")
    else:
        bench = build / "scan_shift_tb.sv"
        wrappers = build / "cell_flavours.v"
        file_list = build / "files.f"
        cycles = write_bench(design, bench, netlist, lengths, inverted)
        write_wrappers(design, wrappers)
        entries = [path.resolve() for path in [bench, netlist, wrappers] + own_models]
        lines = [str(path) for path in entries] + [f"-v {path.resolve()}" for path in kit_models]
        file_list.write_text("\n".join(lines) + "\n")

        # Simulate
        command = arguments.simulator.format(files=shlex.quote(str(file_list)), top="scan_shift_tb")
        print(f"scan-shift: simulating {cycles} cycles: {command}", flush=True)
        simulated = time.time()
        status, verdict = simulation.run(command, build / "simulation.log", "scan shift")
        print(f"scan-shift: simulation took {time.time() - simulated:.0f} s, exit {status}, "
              f"log in {build / 'simulation.log'}", flush=True)
        if status != 0:
            faults.append(f"simulator exit {status}")
        if verdict is not True:
            faults.append("the bench did not pass" if verdict is False else "the bench gave no verdict")

    # Report the verdict
    for fault in faults:
        print(f"scan-shift: fault: {fault}")
    elapsed = time.time() - started
    if faults:
        print(f"scan-shift: FAIL ({len(faults)} faults, {elapsed:.0f} s)")
        return 1
    print(f"scan-shift: PASS ({len(lengths)} chains, {sum(lengths)} flops, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
