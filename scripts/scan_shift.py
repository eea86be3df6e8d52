#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

from lefdef import Lef, ParseError

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# The Liberty's statetable of the clock gate has no function that the model writer reads
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

"""


def say(text):
    print(f"scan_shift: {text}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator=","):
    """Split on separators outside braces and parentheses."""
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts]


def net_bits(expression, where):
    """Bits of a connection: names, bit selects, constants (None) and concatenations."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ParseError(f"{where}: can't read '{expression[:60]}'")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, where))
        return bits
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return [expression]
    raise ParseError(f"{where}: can't read connection '{expression[:60]}'")


class Netlist:
    def __init__(self, path, lef):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.outputs = {}
        self.inputs = {}
        self.port_nets = {}
        self.pins = {}
        self.declarations = []
        self.header = None
        self.top = None
        self._read(path, lef)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _read(self, path, lef):
        if not os.path.isfile(path):
            raise ParseError(f"{path}: no such file")
        with open(path) as handle:
            text = strip_comments(handle.read())
        modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise ParseError(f"{path}: expected one flat module, found {len(modules)}")
        self.top, body = modules[0]
        header_end = body.find(";")
        self.header = f"module {self.top}({body[:header_end + 1]}"
        statements = body[header_end + 1:].split(";")
        connections = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            key = words[0]
            if key in ("input", "output", "inout", "wire", "supply0", "supply1", "tri", "assign"):
                self.declarations.append(statement)
            if key in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s*(wire\s+)?(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                if not match:
                    raise ParseError(f"{path}: can't read port declaration '{statement[:60]}'")
                for name in split_top(match.group(6)):
                    high = int(match.group(4)) if match.group(4) else None
                    low = int(match.group(5)) if match.group(5) else None
                    self.ports[name] = (key, high, low)
            elif key in ("wire", "supply0", "supply1", "tri"):
                continue
            elif key == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if not match:
                    raise ParseError(f"{path}: can't read '{statement[:60]}'")
                left = net_bits(match.group(1), path)
                right = net_bits(match.group(2), path)
                if len(left) != len(right):
                    raise ParseError(f"{path}: widths differ in '{statement[:60]}'")
                for target, source in zip(left, right):
                    if source is not None:
                        self.alias[target] = source
            else:
                match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, flags=re.S)
                if not match:
                    raise ParseError(f"{path}: can't read statement '{statement[:60]}'")
                master, name, pins = match.groups()
                macro = lef.macros.get(master)
                if macro is None:
                    raise ParseError(f"{path}: no LEF master for {master} ({name})")
                self.cells[name] = master
                self.pins[name] = []
                for pin in split_top(pins):
                    if not pin:
                        continue
                    pin_match = re.fullmatch(r"\.([A-Za-z_][\w$]*)\s*\((.*)\)", pin, flags=re.S)
                    if not pin_match:
                        raise ParseError(f"{path}: can't read pin '{pin[:60]}' of {name}")
                    connections.append((name, master, macro, pin_match.group(1), pin_match.group(2)))
                    self.pins[name].append((pin_match.group(1), pin_match.group(2)))

        for name, master, macro, pin, expression in connections:
            bits = net_bits(expression, f"{path}: {name}")
            lef_pin = macro.pins.get(pin)
            if lef_pin is None:
                candidates = [key for key in macro.pins if key.startswith(pin + "[")]
                if not candidates:
                    raise ParseError(f"{path}: {master} has no pin {pin} ({name})")
                lef_pin = macro.pins[candidates[0]]
            for bit in bits:
                if bit is None:
                    continue
                net = self.canonical(bit)
                if lef_pin.direction == "OUTPUT":
                    if net in self.drivers:
                        raise ParseError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                    self.outputs.setdefault(name, {})[pin] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    self.inputs.setdefault(name, {})[pin] = net
        for port, (direction, _, _) in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.port_nets[self.canonical(bit)] = bit

    def clashes(self):
        """Nets named like an instance, which makes the netlist illegal Verilog."""
        nets = set(self.drivers) | set(self.loads)
        return {name for name in self.cells if name in nets}

    def port_bits(self, name):
        if name not in self.ports:
            raise ParseError(f"{self.path}: no port {name}")
        _, high, low = self.ports[name]
        if high is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]


def trace_chain(netlist, start, scan_outputs):
    """Follow one chain from a scan input to a scan output: its flops and its inversions."""
    flops = []
    inversions = 0
    net = netlist.canonical(start)
    seen = set()
    while True:
        ends = []
        queue = [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                raise ParseError(f"chain from {start} comes back to net {current}")
            seen.add(current)
            if current in scan_outputs:
                ends.append(("port", scan_outputs[current], inverted))
            for cell, pin in netlist.loads.get(current, []):
                master = netlist.cells[cell]
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", cell, inverted))
                elif REPEATER.match(master):
                    for output in netlist.outputs.get(cell, {}).values():
                        queue.append((output, inverted + (1 if INVERTER.match(master) else 0)))
        if len(ends) != 1:
            names = ", ".join(end[1] for end in ends[:4]) or "no scan input or scan output"
            raise ParseError(f"chain from {start}: after {len(flops)} flops the scan path reaches {names}")
        kind, name, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            return flops, inversions, name
        flops.append(name)
        output = netlist.outputs.get(name, {}).get("QN")
        if output is None:
            raise ParseError(f"scan flop {name} drives nothing from QN")
        inversions += 1
        net = output


def source_port(netlist, net, cache):
    """The port that drives a net through repeaters, with the inversions on the way."""
    path = []
    inverted = 0
    while True:
        net = netlist.canonical(net)
        if net in cache:
            port, more = cache[net]
            inverted += more
            break
        path.append((net, inverted))
        if net in netlist.port_nets:
            port = netlist.port_nets[net]
            break
        driver = netlist.drivers.get(net)
        if driver is None or not REPEATER.match(netlist.cells[driver[0]]):
            port = None
            break
        if INVERTER.match(netlist.cells[driver[0]]):
            inverted += 1
        inputs = [bit for pin, bit in netlist.inputs.get(driver[0], {}).items()]
        if len(inputs) != 1:
            port = None
            break
        net = inputs[0]
    for step, before in path:
        cache[step] = (port, inverted - before)
    return port, inverted


def write_whole_netlist(netlist, path):
    """Every cell that has a connection, so fill and tap cells need no model."""
    kept = {name for name, pins in netlist.pins.items() if pins}
    write_cells(netlist, path, kept, {})
    return len(kept)


def write_cells(netlist, path, kept, tied):
    """Write the kept cells. Nets that share an instance's name get a suffix, which Verilog needs."""
    clashes = netlist.clashes()
    with open(path, "w") as handle:
        handle.write(netlist.header + "\n")
        for statement in netlist.declarations:
            words = statement.split()
            if words[0] == "wire" and words[-1] in clashes:
                statement = " ".join(words[:-1] + [words[-1] + "_net"])
            handle.write(f"  {statement};\n")
        for name in sorted(kept):
            connections = []
            for pin, expression in netlist.pins[name]:
                if pin in tied.get(name, ()):
                    expression = "1'b0"
                elif expression.strip() in clashes:
                    expression = expression.strip() + "_net"
                connections.append(f".{pin}({expression})")
            label = name if not name.startswith("\\") else name + " "
            handle.write(f"  {netlist.cells[name]} {label} ({', '.join(connections)});\n")
        handle.write("endmodule\n")


def write_shift_netlist(netlist, path):
    """Keep the cells that shift mode goes through, with the flops' D and the clock gates' ENA tied low.

    With scan_en high neither input may matter, so tying them low keeps the test valid and makes it
    stricter: a flop that misses its scan enable loads 0, and a clock gate that misses it stops its clock.
    """
    followed = {}
    for name, master in netlist.cells.items():
        if SCAN_FLOP.match(master):
            followed[name] = ("SI", "SE", "CLK")
        elif CLOCK_GATE.match(master):
            followed[name] = ("SE", "CLK")
    kept = set(followed)
    queue = []
    for name, pins in followed.items():
        queue.extend(netlist.inputs[name][pin] for pin in pins if pin in netlist.inputs.get(name, {}))
    queue.extend(netlist.canonical(bit) for bit in netlist.port_bits("scan_out"))
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] in kept:
            continue
        kept.add(driver[0])
        queue.extend(netlist.inputs.get(driver[0], {}).values())

    tied = {name: ("ENA",) if CLOCK_GATE.match(netlist.cells[name]) else ("D",) for name in followed}
    write_cells(netlist, path, kept, tied)
    return len(kept)


def write_testbench(path, netlist, chains, cycles, seed):
    inputs = []
    outputs = []
    for port, (direction, high, low) in sorted(netlist.ports.items()):
        if port in ("core_clk", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "input":
            inputs.append(f"    .{port}('0)")
        else:
            outputs.append(f"    .{port}()")
    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    sinks = ", ".join(str(chain["out"]) for chain in chains)
    connections = ",\n".join(["    .core_clk(clock)", "    .scan_en(1'b1)", "    .scan_in(scan_in)",
                              "    .scan_out(scan_out)"] + inputs + outputs)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int SINK [CHAINS] = '{{{sinks}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int errors = 0;
  int checked = 0;

  cru dut (
{connections}
  );

  // 100 MHz shift clock
  always #5 clock = ~clock;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 * (c + 1) + {seed};
      for (int t = 0; t < CYCLES; t++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        pattern[c][t] = state[c][7];
      end
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          checked++;
          if (scan_out[SINK[c]] !== (pattern[c][t - LENGTH[c]] ^ INVERTED[c])) begin
            if (errors < 12)
              $display("scan_shift: chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b",
                       c, t, SINK[c], scan_out[SINK[c]], pattern[c][t - LENGTH[c]] ^ INVERTED[c]);
            errors++;
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end
    $display("scan_shift: simulated %0d shift cycles, compared %0d bits, %0d wrong", CYCLES, checked, errors);
    if (errors == 0 && checked > 0)
      $display("scan_shift: simulation matched");
    else
      $display("scan_shift: simulation MISMATCHED");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(args):
    start = time.time()
    work = args.work
    os.makedirs(work, exist_ok=True)
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)

        # Write the layout's netlist when a DEF is given
        netlist_path = args.netlist
        if netlist_path.endswith(".def"):
            if not os.path.isfile(netlist_path):
                raise ParseError(f"{netlist_path}: no such file")
            netlist_path = os.path.join(work, "layout.v")
            say(f"writing the netlist of {args.netlist}")
            environment = dict(os.environ, NETLIST_DEF=args.netlist, NETLIST_OUT=netlist_path)
            result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/write_netlist.tcl"],
                                    env=environment, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(netlist_path):
                print(result.stdout[-2000:], result.stderr[-2000:])
                raise ParseError("writing the netlist failed")
        say(f"reading {netlist_path}")
        netlist = Netlist(netlist_path, lef)

        # Trace each chain from its scan input
        scan_outputs = {}
        for index, bit in enumerate(netlist.port_bits("scan_out")):
            scan_outputs[netlist.canonical(bit)] = index
        scan_inputs = netlist.port_bits("scan_in")
        if len(scan_inputs) != args.chains or len(scan_outputs) != args.chains:
            raise ParseError(f"expected {args.chains} scan inputs and outputs, found {len(scan_inputs)} and "
                             f"{len(scan_outputs)}")
        chains = []
        for index, bit in enumerate(scan_inputs):
            flops, inversions, out = trace_chain(netlist, bit, scan_outputs)
            chains.append({"flops": flops, "inversions": inversions, "out": out})
    except (ParseError, OSError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    failed = False
    print()
    print("| chain | scan flops | inversions | ends on |")
    print("| --- | ---: | ---: | --- |")
    for index, chain in enumerate(chains):
        print(f"| {index} | {len(chain['flops'])} | {chain['inversions']} | scan_out[{chain['out']}] |")
    print()
    for index, chain in enumerate(chains):
        if chain["out"] != index:
            say(f"chain {index} ends on scan_out[{chain['out']}]")
            failed = True
        if not chain["flops"]:
            say(f"chain {index} holds no flop")
            failed = True

    # Check that every scan flop sits in one chain, with its enable on scan_en
    chained = [name for chain in chains for name in chain["flops"]]
    all_flops = [name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)]
    plain = [name for name, master in netlist.cells.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    lengths = [len(chain["flops"]) for chain in chains]
    say(f"{len(chained)} of {len(all_flops)} scan flops are chained, lengths {min(lengths)} to {max(lengths)}")
    if len(set(chained)) != len(chained) or len(chained) != len(all_flops):
        say("some scan flops are outside the chains or in two of them")
        failed = True
    if plain:
        say(f"{len(plain)} flops or latches are not scan flops, for example {plain[0]}")
        failed = True
    if max(lengths) - min(lengths) > args.spread:
        say(f"the chains differ by more than {args.spread} flops")
        failed = True
    cache = {}
    wrong_enable = 0
    for name in chained:
        port, inverted = source_port(netlist, netlist.inputs[name]["SE"], cache)
        if port != "scan_en" or inverted % 2:
            wrong_enable += 1
    say(f"{len(chained) - wrong_enable} chained flops take their enable from scan_en through buffers")
    if wrong_enable:
        say(f"{wrong_enable} chained flops do not")
        failed = True
    if failed:
        say("FAIL")
        return 1
    # Check that the netlist is legal Verilog
    clashes = netlist.clashes()
    if clashes:
        say(f"{len(clashes)} nets share their name with an instance, so the netlist is not legal Verilog: "
            f"{', '.join(sorted(clashes)[:4])}; the simulation renames them")
        failed = True

    # Write cell models from the kit's Liberty functions. The kit's Verilog models take their clock and data
    # through the delayed signals of $setuphold, which Verilator leaves undriven, so their flops never load.
    masters = {netlist.cells[name] for name, pins in netlist.pins.items() if pins}
    flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(L|R|SL)$", master) for master in masters)
                       if match})
    lib_dir = args.liberty or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7",
                                           "lib", "NLDM")
    libraries = []
    for flavour in flavours:
        for group in MODEL_GROUPS:
            pattern = rf"asap7sc7p5t_{group}_{FLAVOUR_NAMES[flavour]}_TT_nldm_\d+\.lib(\.gz)?"
            found = sorted(name for name in os.listdir(lib_dir) if re.fullmatch(pattern, name)) \
                if os.path.isdir(lib_dir) else []
            if not found:
                say(f"error: no {group} {FLAVOUR_NAMES[flavour]} Liberty in {lib_dir}")
                say("FAIL")
                return 1
            libraries.append(os.path.join(lib_dir, found[-1]))
    cell_models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {cell_models}"
    say(f"writing cell models from {len(libraries)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(cell_models):
        print(result.stdout[-2000:], result.stderr[-2000:])
        say("error: writing the cell models failed")
        say("FAIL")
        return 1
    gate_models = os.path.join(work, "clock_gates.v")
    with open(gate_models, "w") as handle:
        for master in sorted(master for master in masters if CLOCK_GATE.match(master)):
            handle.write(CLOCK_GATE_MODEL.format(name=master))
    modelled = set()
    for path in [cell_models, gate_models] + args.macro_model:
        with open(path) as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    missing = sorted(masters - modelled)
    if missing:
        say(f"error: no model for {', '.join(missing[:8])}")
        say("FAIL")
        return 1
    # Cut the netlist to what shift mode goes through, unless the whole of it is asked for
    models = [cell_models, gate_models]
    if args.whole:
        simulation_netlist = os.path.join(work, "whole_netlist.v")
        kept = write_whole_netlist(netlist, simulation_netlist)
        say(f"simulating the whole netlist, {kept} cells with connections")
    else:
        simulation_netlist = os.path.join(work, "shift_netlist.v")
        kept = write_shift_netlist(netlist, simulation_netlist)
        say(f"simulating the {kept} of {sum(1 for pins in netlist.pins.values() if pins)} connected cells that shift mode goes through, "
            f"with D and ENA tied low")

    # Shift twice the longest chain, so that every flop passes a pattern bit of each value
    cycles = 2 * max(lengths) + 16
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, netlist, chains, cycles, args.seed)

    # Build with Verilator and run from random start states
    say(f"building the simulation in {work}")
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-latch", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift", testbench, simulation_netlist] \
        + models + args.macro_model
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]))
        say(f"error: the build failed, see {build_log}")
        say("FAIL")
        return 1
    say(f"built after {time.time() - start:.0f} s; shifting {cycles} cycles from random start states")

    run_log = os.path.join(work, "run.log")
    binary = os.path.join(work, "obj", "scan_shift")
    with open(run_log, "w") as log:
        result = subprocess.run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(run_log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    matched = result.returncode == 0 and "scan_shift: simulation matched" in lines
    say(f"took {time.time() - start:.0f} s")
    if failed:
        say("the netlist itself fails as said above")
    say("PASS" if matched and not failed else "FAIL")
    return 0 if matched and not failed else 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("netlist", help="gate-level netlist after scan stitching, or a DEF to write it from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--spread", type=int, default=1, help="most flops by which two chains may differ")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--liberty", default=None, help="folder of the kit's Liberty files")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, which takes about 20 minutes")
    args = parser.parse_args()
    try:
        return run(args)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        say("FAIL")
        status = 1
    sys.exit(status)
