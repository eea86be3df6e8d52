#!/usr/bin/env python3
# Power by class and free-clock register activity

import argparse
import hashlib
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

STD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACRO_CELL = re.compile(r"^fake(ram|regfile)\w*$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_CELL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|ASYNC_DFF)")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUFx|INVx|HB\d|CKINVDC)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDC)")
HOLD_CELL = re.compile(r"^HB\d")
TIE_CELL = re.compile(r"^TIE(HI|LO)")

# Pin directions of the kit's standard cells and of its SRAM macros
STD_OUTPUTS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK"}
STD_INPUTS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "A4", "B1", "B2", "B3", "C1", "C2", "CI",
              "CLK", "SE", "SI", "ENA", "S", "RESETN", "SETN"}
MACRO_CLOCK_PINS = {"clk", "wclk", "rclk"}

# Instance names the layout gives, first match wins (cell rules come before name rules)
CLOCK_TREE_NAMES = (
    (re.compile(r"^clock_trunk_\d+$"), "trunk and centre (clock_trunk_*, clock_centre)"),
    (re.compile(r"^clock_centre$"), "trunk and centre (clock_trunk_*, clock_centre)"),
    (re.compile(r"^clock_region_\d+$"), "region drivers (clock_region_*)"),
    (re.compile(r"^clock_macro_\d+$"), "macro clock drivers (clock_macro_*)"),
    (re.compile(r"^clkbuf_leaf_"), "tree builder leaves (clkbuf_leaf_*)"),
    (re.compile(r"^clkbuf_"), "tree builder branches (clkbuf_* but leaves)"),
)
CLASSES = (
    "flops",
    "clock tree buffers",
    "clock gates",
    "slew repair buffers",
    "setup repair buffers",
    "logic rebuilt by setup repair",
    "hold cells",
    "port buffers",
    "tie cells",
    "other logic",
    "SRAM macros",
    "fill and tap cells",
)
RULES = """\
Rules, in this order (first match wins):
  fill and tap cells             cell FILLER*, TAPCELL*, DECAP*
  SRAM macros                    cell fakeram*, fakeregfile*
  flops                          cell SDFH*, SDFL*, DFFH*, DFFL*, ASYNC_DFF* (a latch DHL*, DLL* is an error)
  clock gates                    cell ICG*
  clock tree buffers             name clock_trunk_<n>, clock_centre, clock_region_<n>, clock_macro_<n>
                                 (the project's tree, scripts/clock_tree.tcl) or clkbuf_* (the tree
                                 builder's), on a buffer or inverter cell (any other cell is an error)
  hold cells                     name hold<n> (inserted by hold repair), and name input<n> on a hold
                                 buffer cell HB* (port buffers that hold repair resized into hold cells)
  slew repair buffers            name load_slew<n> (repair_design)
  setup repair buffers           name rebuffer<n> or split<n> (repair_timing)
  logic rebuilt by setup repair  name remap<n> (cones that repair_timing rebuilt)
  port buffers                   name input<n>, output<n> (buffer_ports), other than the above
  tie cells                      cell TIEHI*, TIELO*
  other logic                    everything else: synthesized cells (_<n>_) and any other name"""


class Failure(Exception):
    pass


def say(text):
    print(f"power_classes: {text}", file=sys.stderr, flush=True)


def open_input(path, what):
    try:
        return open(path, encoding="utf-8", newline="")
    except OSError as error:
        raise Failure(f"can't open the {what} {path}: {error.strerror}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ---------------------------------------------------------------------------------------------
# Power table

class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total")

    def __init__(self, name, cell, values):
        self.name = name
        self.cell = cell
        self.internal, self.switching, self.leakage, self.total = values


def read_table(path):
    rows = {}
    with open_input(path, "power table") as handle:
        header = handle.readline()
        if not header:
            raise Failure(f"{path}: empty, no header")
        columns = header.rstrip("\r\n").split("\t")
        unknown = [column for column in columns if column not in COLUMNS]
        missing = [column for column in COLUMNS if column not in columns]
        if unknown or missing or len(columns) != len(COLUMNS):
            raise Failure(f"{path}:1: columns {columns}; unknown {unknown}, missing {missing}; "
                          f"expected {list(COLUMNS)}")
        where = [columns.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: last line has no line end (cut off?)")
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: "
                              f"{line.strip()[:120]!r}")
            name, cell, *numbers = (fields[index] for index in where)
            if not name or not cell or re.search(r"\s", name + cell):
                raise Failure(f"{path}:{number}: empty or blank instance or cell name: {line.strip()[:120]!r}")
            try:
                values = [float(text) for text in numbers]
            except ValueError:
                raise Failure(f"{path}:{number}: not a number among {numbers}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: not a finite number among {numbers}")
            internal, switching, leakage, total = values
            if switching < 0 or leakage < 0:
                raise Failure(f"{path}:{number}: negative switching or leakage power")
            # The tool sums in single precision: a relative difference up to 1e-6 is rounding.
            if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total {total} is not internal + switching + leakage")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            rows[name] = Row(name, cell, values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# ---------------------------------------------------------------------------------------------
# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri", "parameter", "localparam", "logic", "generate", "always", "initial"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # port name -> direction
        self.widths = {}         # bus name -> list of bit indices, msb first
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: [net or None, ...]} (bits msb first)
        self.drivers = defaultdict(list)   # net -> [(kind, instance or port, pin)]


class Lexer:
    def __init__(self, path):
        self.path = path
        with open_input(path, "netlist") as handle:
            try:
                self.text = handle.read()
            except UnicodeDecodeError as error:
                raise Failure(f"{path}: not text: {error}")
        self.tokens = self._tokens()
        self.ahead = None

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail_at(match.start(), f"can't read character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                # \abc and abc are the same name; the power table shows names without the backslash.
                value = value[1:]
                kind = "word"
            yield kind, value, match.start()
        yield "end", "", len(self.text)

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail_at(self, position, message):
        raise Failure(f"{self.path}:{self.line_of(position)}: {message}")

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.tokens)
        return self.ahead

    def take(self):
        token = self.peek()
        self.ahead = None
        return token

    def expect(self, value, what=None):
        kind, text, position = self.take()
        if text != value or kind not in ("symbol", "word"):
            self.fail_at(position, f"expected {value!r}{' ' + what if what else ''}, found {text or 'end of file'!r}")
        return position

    def name(self, what):
        kind, text, position = self.take()
        if kind != "word":
            self.fail_at(position, f"expected {what}, found {text or 'end of file'!r}")
        return text, position

    def integer(self):
        kind, text, position = self.take()
        if kind != "number" or not text.isdigit():
            self.fail_at(position, f"expected a bit index, found {text or 'end of file'!r}")
        return int(text)


def pin_direction(cell, pin, name, lexer, position):
    if STD_CELL.match(cell):
        if pin in STD_OUTPUTS:
            return "output"
        if pin in STD_INPUTS:
            return "input"
        lexer.fail_at(position, f"pin {pin} of {name} ({cell}): direction unknown")
    if MACRO_CELL.match(cell):
        if pin.endswith("_out"):
            return "output"
        if pin.endswith("_in") or pin in MACRO_CLOCK_PINS:
            return "input"
        lexer.fail_at(position, f"pin {pin} of macro {name} ({cell}): direction unknown")
    lexer.fail_at(position, f"{name}: cell {cell} is neither an ASAP7 standard cell nor a kit SRAM macro")


def read_range(lexer):
    """[msb:lsb] after a declaration keyword, or None."""
    if lexer.peek()[1] != "[":
        return None
    lexer.take()
    msb = lexer.integer()
    lexer.expect(":")
    lsb = lexer.integer()
    lexer.expect("]")
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_bits(lexer, netlist):
    """The nets of one expression, msb first; None for a constant bit."""
    kind, text, position = lexer.peek()
    if text == "{" and kind == "symbol":
        lexer.take()
        bits = read_bits(lexer, netlist)
        while lexer.peek()[1] == ",":
            lexer.take()
            bits += read_bits(lexer, netlist)
        lexer.expect("}", "closing the concatenation")
        return bits
    if kind == "number":
        lexer.take()
        match = re.match(r"^(\d*)'[sS]?[bB]([01xXzZ_?]+)$", text)
        if not match:
            lexer.fail_at(position, f"constant {text}: only binary constants are read")
        return [None] * (int(match.group(1)) if match.group(1) else len(match.group(2).replace("_", "")))
    if kind != "word" or text in KEYWORDS:
        lexer.fail_at(position, f"expected a net, found {text or 'end of file'!r}")
    lexer.take()
    if lexer.peek()[1] == "[":
        lexer.take()
        first = lexer.integer()
        if lexer.peek()[1] == ":":
            lexer.take()
            last = lexer.integer()
            lexer.expect("]")
            step = -1 if first >= last else 1
            return [f"{text}[{index}]" for index in range(first, last + step, step)]
        lexer.expect("]")
        return [f"{text}[{first}]"]
    if text in netlist.widths:
        return [f"{text}[{index}]" for index in netlist.widths[text]]
    return [text]


def read_netlist(path):
    lexer = Lexer(path)
    netlist = Netlist()
    position = lexer.expect("module", "at the start of the netlist")
    netlist.module, _ = lexer.name("the module name")
    header = []
    if lexer.peek()[1] == "(":
        lexer.take()
        while lexer.peek()[1] != ")":
            port, where = lexer.name("a port name")
            if port in KEYWORDS:
                lexer.fail_at(where, "ports declared in the module header are not read")
            header.append(port)
            if lexer.peek()[1] == ",":
                lexer.take()
        lexer.take()
    lexer.expect(";", "after the module header")
    while True:
        kind, text, position = lexer.take()
        if kind == "end":
            lexer.fail_at(position, "end of file before endmodule")
        if text == "endmodule" and kind == "word":
            break
        if kind != "word":
            lexer.fail_at(position, f"can't read statement starting {text!r}")
        if text in ("input", "output", "inout", "wire"):
            bits = read_range(lexer)
            while True:
                name, where = lexer.name(f"a name after {text}")
                if bits is not None:
                    netlist.widths[name] = bits
                if text != "wire":
                    if name in netlist.ports:
                        lexer.fail_at(where, f"port {name} declared twice")
                    netlist.ports[name] = text
                    for net in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        if text == "input":
                            netlist.drivers[net].append(("port", name, None))
                        elif text != "output":
                            lexer.fail_at(where, f"inout port {name} is not read")
                if lexer.peek()[1] != ",":
                    break
                lexer.take()
            lexer.expect(";", f"after the {text} declaration")
        elif text == "assign":
            left = read_bits(lexer, netlist)
            lexer.expect("=")
            right = read_bits(lexer, netlist)
            lexer.expect(";", "after the assignment")
            if len(left) != len(right) or None in left:
                lexer.fail_at(position, "assignment of different widths or to a constant")
            for target, source in zip(left, right):
                netlist.drivers[target].append(("assign", source, None))
        elif text in KEYWORDS:
            lexer.fail_at(position, f"'{text}' is not read in a flat gate-level netlist")
        else:
            cell = text
            if lexer.peek()[1] == "#":
                lexer.fail_at(position, f"parameters of an instance of {cell} are not read")
            name, where = lexer.name(f"an instance name after {cell}")
            if name in netlist.cells:
                lexer.fail_at(where, f"instance {name} declared twice")
            lexer.expect("(", f"after instance {name}")
            pins = {}
            if lexer.peek()[1] != ")":
                while True:
                    kind, dot, at = lexer.take()
                    if dot != ".":
                        lexer.fail_at(at, f"instance {name}: connections by position are not read")
                    pin, at = lexer.name("a pin name")
                    if pin in pins:
                        lexer.fail_at(at, f"instance {name}: pin {pin} connected twice")
                    lexer.expect("(")
                    bits = [] if lexer.peek()[1] == ")" else read_bits(lexer, netlist)
                    lexer.expect(")")
                    pins[pin] = bits
                    if bits and not PHYSICAL_CELL.match(cell):
                        direction = pin_direction(cell, pin, name, lexer, at)
                        if direction == "output":
                            for index, net in enumerate(bits):
                                if net is not None:
                                    bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                                    netlist.drivers[net].append(("pin", name, bit))
                    if lexer.peek()[1] != ",":
                        break
                    lexer.take()
            lexer.expect(")", f"closing the connections of {name}")
            lexer.expect(";", f"after instance {name}")
            netlist.cells[name] = cell
            netlist.pins[name] = pins
    kind, text, position = lexer.take()
    if kind != "end":
        lexer.fail_at(position, f"{text!r} after endmodule: one flat module is read")
    undeclared = [port for port in header if port not in netlist.ports]
    if undeclared:
        raise Failure(f"{path}: ports without direction: {', '.join(undeclared[:5])}")
    for cell in set(netlist.cells.values()):
        if cell == netlist.module:
            raise Failure(f"{path}: the module instantiates itself")
    many = [net for net, drivers in netlist.drivers.items() if len(drivers) > 1]
    if many:
        raise Failure(f"{path}: {len(many)} nets have more than one driver, e.g. {many[0]}: {netlist.drivers[many[0]]}")
    return netlist


# ---------------------------------------------------------------------------------------------
# Activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
# The block that applies the array to the design; the names are the full names without
# backslashes and with '/' made '.'.
APPLIER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    """Pin or port name -> (transitions per second, fraction of time high)."""
    activity = {}
    applier = []
    with open_input(path, "activity file") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if applier or text == APPLIER[0]:
                applier.append((number, text))
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise Failure(f"{path}:{number}: can't read {text[:120]!r}")
            raw = match.group(1)
            if re.search(r"(?<!\\)[\[\]$]", raw):
                raise Failure(f"{path}:{number}: unescaped Tcl substitution in {raw!r}")
            name = TCL_ESCAPE.sub(lambda found: found.group(1), raw)
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: not a number in {text[:120]!r}")
            if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                raise Failure(f"{path}:{number}: density {density} or duty {duty} out of range")
            if name in activity:
                raise Failure(f"{path}:{number}: {name} set twice")
            activity[name] = (density, duty)
    if not applier:
        raise Failure(f"{path}: no block that applies ::so::activity to pins and ports by full name")
    if [text for _, text in applier] != APPLIER:
        for (number, text), expected in zip(applier + [(None, "end of file")] * len(APPLIER), APPLIER):
            if text != expected:
                raise Failure(f"{path}:{number or 'end'}: can't read {text[:120]!r} in the block that applies "
                              f"::so::activity, expected {expected!r}")
        raise Failure(f"{path}:{applier[len(APPLIER)][0]}: can't read {applier[len(APPLIER)][1][:120]!r} after the block "
                      "that applies the activity")
    if not activity:
        raise Failure(f"{path}: no activity set")
    return activity


def activity_name(instance, pin):
    return f"{instance}/{pin}".replace("\\", "").replace("/", ".")


# ---------------------------------------------------------------------------------------------
# Clock tracing


class Tracer:
    """Follows a clock net back through buffers and inverters to a clock gate or a port."""

    def __init__(self, netlist, clock):
        self.netlist = netlist
        self.clock = clock
        self.known = {}          # net -> (kind, root, inversions)
        self.repeaters = set()   # buffers and inverters met on clock paths

    def trace(self, net, sink):
        path = []
        seen = set()
        while net not in self.known:
            if net in seen:
                raise Failure(f"clock of {sink}: loop through net {net}")
            seen.add(net)
            drivers = self.netlist.drivers.get(net, [])
            if not drivers:
                raise Failure(f"clock of {sink}: net {net} has no driver")
            kind, source, pin = drivers[0]
            if kind == "port":
                if source != self.clock:
                    raise Failure(f"clock of {sink}: reaches input port {source}, not the clock port {self.clock}")
                result = ("free", source, 0)
                break
            if kind == "assign":
                if source is None:
                    raise Failure(f"clock of {sink}: net {net} is assigned a constant")
                path.append((net, 0))
                net = source
                continue
            cell = self.netlist.cells[source]
            base = cell.split("_ASAP7_")[0]
            if GATE_CELL.match(base) and pin == "GCLK":
                result = ("gated", source, 0)
                break
            if REPEATER_CELL.match(base) and pin == "Y":
                inputs = self.netlist.pins[source].get("A")
                if not inputs or len(inputs) != 1 or inputs[0] is None:
                    raise Failure(f"clock of {sink}: buffer {source} ({cell}) has no input net on pin A")
                self.repeaters.add(source)
                path.append((net, 1 if INVERTER_CELL.match(base) else 0))
                net = inputs[0]
                continue
            raise Failure(f"clock of {sink}: net {net} is driven by pin {pin} of {source} ({cell}), "
                          "neither a buffer, an inverter nor a clock gate")
        else:
            result = self.known[net]
        self.known.setdefault(net, result)
        for one, inversion in reversed(path):
            result = (result[0], result[1], result[2] + inversion)
            self.known[one] = result
        return result

    def trace_pin(self, instance, pin):
        bits = self.netlist.pins[instance].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            raise Failure(f"{instance} ({self.netlist.cells[instance]}): pin {pin} is not connected to one net")
        return self.trace(bits[0], f"{instance}/{pin}")


# ---------------------------------------------------------------------------------------------
# Names

GROUP = re.compile(r"^(?P<group>.*?)(?P<bits>(\[\d+\])*)(?P<kind>\$_\w+)?$")


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def group_of(instance):
    """Register name without bit indices and without the synthesis cell suffix ($_DFF_P_ ...)."""
    match = GROUP.match(instance)
    return match.group("group")


def kind_of(group):
    return re.sub(r"\[\d+\]", "", group)


def classify(name, cell):
    """(class, sub-class) of an instance; Failure where a rule finds a cell it doesn't expect."""
    base = cell.split("_ASAP7_")[0]
    if PHYSICAL_CELL.match(base):
        return "fill and tap cells", PHYSICAL_CELL.match(base).group(1) + "*"
    if MACRO_CELL.match(cell):
        return "SRAM macros", cell
    if LATCH_CELL.match(base):
        raise Failure(f"{name}: latch {cell} has no class")
    if FLOP_CELL.match(base):
        return "flops", ""
    if GATE_CELL.match(base):
        return "clock gates", ""
    for pattern, sub in CLOCK_TREE_NAMES:
        if pattern.match(name):
            if not REPEATER_CELL.match(base):
                raise Failure(f"{name}: named as a clock-tree buffer but its cell is {cell}")
            return "clock tree buffers", sub
    if re.match(r"^hold\d+$", name):
        return "hold cells", "inserted by hold repair (hold<n>)"
    if re.match(r"^input\d+$", name) and HOLD_CELL.match(base):
        return "hold cells", "input port buffers resized to HB* (input<n>)"
    if re.match(r"^load_slew\d+$", name):
        return "slew repair buffers", ""
    if re.match(r"^rebuffer\d+$", name):
        return "setup repair buffers", "rebuffer<n>"
    if re.match(r"^split\d+$", name):
        return "setup repair buffers", "split<n>"
    if re.match(r"^remap\d+$", name):
        return "logic rebuilt by setup repair", ""
    if re.match(r"^input\d+$", name):
        return "port buffers", "input<n>"
    if re.match(r"^output\d+$", name):
        return "port buffers", "output<n>"
    if TIE_CELL.match(base):
        return "tie cells", ""
    if re.match(r"^_\d+_$", name):
        return "other logic", "synthesized (_<n>_)"
    return "other logic", "other names"


# ---------------------------------------------------------------------------------------------
# Report


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts, digits=1):
    return f"{watts * 1e6:.{digits}f}"


def table(lines, header, rows, right=None):
    widths = [len(text) for text in header]
    for row in rows:
        widths = [max(width, len(text)) for width, text in zip(widths, row)]
    right = right if right is not None else [False] + [True] * (len(header) - 1)
    def line(row):
        return "  ".join(text.rjust(width) if flush else text.ljust(width)
                         for text, width, flush in zip(row, widths, right)).rstrip()
    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(row) for row in rows)


def build_report(args, rows, netlist, activity, macro_mw):
    lines = []
    clock = args.clock

    # The table and the netlist must describe the same instances
    only_table = [name for name in rows if name not in netlist.cells]
    only_netlist = [name for name in netlist.cells if name not in rows]
    if only_table or only_netlist:
        raise Failure(f"the power table and the netlist differ: {len(only_table)} instances only in the table "
                      f"(e.g. {only_table[:3]}), {len(only_netlist)} only in the netlist (e.g. {only_netlist[:3]})")
    other_cell = [name for name, row in rows.items() if netlist.cells[name] != row.cell]
    if other_cell:
        name = other_cell[0]
        raise Failure(f"{len(other_cell)} instances have another cell in the table than in the netlist, "
                      f"e.g. {name}: {rows[name].cell} and {netlist.cells[name]}")
    if netlist.ports.get(clock) != "input":
        raise Failure(f"the netlist has no input port {clock}")
    if clock not in activity:
        raise Failure(f"the activity file sets no activity on the clock port {clock}")
    clock_density = activity[clock][0]
    if clock_density <= 0:
        raise Failure(f"the clock port {clock} has no transitions in the activity file")
    cycles_per_second = clock_density / 2

    # Classes
    classes = {}
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_sub = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        group, sub = classify(name, row.cell)
        classes[name] = (group, sub)
        for key, store in ((group, by_class), ((group, sub), by_sub)):
            entry = store[key]
            entry[0] += 1
            entry[1] += row.internal
            entry[2] += row.switching
            entry[3] += row.leakage
            entry[4] += row.total
    grand = sum(row.total for row in rows.values())
    macros = sorted(name for name, (group, _) in classes.items() if group == "SRAM macros")
    missing = sorted({rows[name].cell for name in macros if rows[name].cell not in macro_mw})
    if missing:
        raise Failure(f"{args.limits}: no macro power (power.macro_mw) for {', '.join(missing)}")
    fixed = sum(macro_mw[rows[name].cell] for name in macros) * 1e-3

    # Clock tracing
    tracer = Tracer(netlist, clock)
    flops = sorted(name for name, (group, _) in classes.items() if group == "flops")
    gates = sorted(name for name, (group, _) in classes.items() if group == "clock gates")
    traced = {}
    for name in flops:
        if "CLK" not in netlist.pins[name]:
            raise Failure(f"flop {name} ({netlist.cells[name]}) has no CLK pin")
        traced[name] = tracer.trace_pin(name, "CLK")
    gate_roots = {}
    for name in gates:
        gate_roots[name] = tracer.trace_pin(name, "CLK")
    macro_roots = {}
    for name in macros:
        for pin in sorted(netlist.pins[name]):
            if pin in MACRO_CLOCK_PINS:
                macro_roots[f"{name}/{pin}"] = tracer.trace_pin(name, pin)

    # Activity of the flops' pins
    def pin_activity(instance, pin):
        key = activity_name(instance, pin)
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key]

    def output_pin(instance):
        outputs = [pin for pin in ("QN", "Q") if netlist.pins[instance].get(pin)]
        if len(outputs) != 1:
            raise Failure(f"flop {instance}: expected one connected Q or QN, found {outputs}")
        return outputs[0]

    rate = {}
    clock_rate = {}
    for name in flops:
        density = pin_activity(name, output_pin(name))[0]
        rate[name] = density / cycles_per_second
        if rate[name] > 1.001:
            raise Failure(f"flop {name}: output toggles {rate[name]:.3f} times a cycle, more than once")
        clock_rate[name] = pin_activity(name, "CLK")[0] / clock_density
    inconsistent = []
    for name in flops:
        kind, root, _ = traced[name]
        expected = 1.0 if kind == "free" else pin_activity(root, "GCLK")[0] / clock_density
        if abs(clock_rate[name] - expected) > 1e-3 * max(expected, 1e-3):
            inconsistent.append(name)
    if inconsistent:
        name = inconsistent[0]
        raise Failure(f"{len(inconsistent)} flops have a CLK activity other than that of their traced clock source, "
                      f"e.g. {name}: {clock_rate[name]:.4f} of the clock, traced to {traced[name][1]}")

    # ---- header
    lines.append("Power by class, flops gated and free, free-clock registers and their workload activity")
    lines.append("")
    lines.append("Inputs")
    for what, path in (("power table", args.table), ("netlist", args.netlist), ("activity", args.activity),
                       ("macro power", args.limits)):
        lines.append(f"  {what:12} {path}  sha256 {digest(path)[:16]}")
    lines.append(f"  clock port   {clock}: {clock_density:.6g} transitions/s in the activity file, "
                 f"so {1e9 / cycles_per_second:.4f} ns a cycle")
    lines.append("")
    lines.append("Totals")
    lines.append(f"  table, all {len(rows):,} instances: {mw(grand)} mW "
                 f"(internal {mw(sum(r.internal for r in rows.values()))}, "
                 f"switching {mw(sum(r.switching for r in rows.values()))}, "
                 f"leakage {mw(sum(r.leakage for r in rows.values()))})")
    lines.append(f"  fixed macro power, {len(macros)} SRAM macros at power.macro_mw of {os.path.basename(args.limits)}: "
                 f"{mw(fixed)} mW (not in the table: sign-off's macro views carry no internal power)")
    lines.append(f"  table plus fixed macro power: {mw(grand + fixed)} mW")
    lines.append("")

    # ---- classes
    lines.append("Power by class (from the table; mW)")
    lines.append("")
    lines.extend(RULES.splitlines())
    lines.append("")
    rows_out = []
    for group in CLASSES:
        if group not in by_class:
            continue
        count, internal, switching, leakage, total = by_class[group]
        rows_out.append([group, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                         f"{100 * total / grand:.1f}%"])
        subs = sorted((sub for (one, sub) in by_sub if one == group and sub), key=lambda sub: -by_sub[(group, sub)][4])
        if len(subs) > 1 or (subs and group in ("hold cells", "clock tree buffers", "port buffers", "other logic")):
            for sub in subs:
                count, internal, switching, leakage, total = by_sub[(group, sub)]
                rows_out.append([f"  {sub}", f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                                 f"{100 * total / grand:.1f}%"])
    rows_out.append(["all", f"{len(rows):,}", mw(sum(r.internal for r in rows.values())),
                     mw(sum(r.switching for r in rows.values())), mw(sum(r.leakage for r in rows.values())),
                     mw(grand), "100.0%"])
    table(lines, ["class", "instances", "internal", "switching", "leakage", "total", "share"], rows_out)
    lines.append("")
    cells_only = grand - by_class["SRAM macros"][4]
    lines.append(f"Cells without the SRAM macros: {len(rows) - len(macros) - by_class['fill and tap cells'][0]:,} "
                 f"instances (fill and tap cells left out), {mw(cells_only)} mW")
    lines.append("")

    # ---- macros
    lines.append("SRAM macros (table: switching power of the nets they drive; fixed: power.macro_mw; mW)")
    rows_out = []
    for name in macros:
        rows_out.append([name, rows[name].cell, mw(rows[name].total), f"{macro_mw[rows[name].cell]:.3f}",
                         mw(rows[name].total + macro_mw[rows[name].cell] * 1e-3)])
    table_macros = sum(rows[name].total for name in macros)
    rows_out.append([f"all {len(macros)}", "", mw(table_macros), mw(fixed), mw(table_macros + fixed)])
    table(lines, ["instance", "cell", "table", "fixed", "total"], rows_out, [False, False, True, True, True])
    lines.append("")

    # ---- clock network
    lines.append("Clock network by tracing (netlist)")
    lines.append(f"  Each flop's CLK pin, each clock gate's CLK pin and each macro clock pin is followed back through")
    lines.append(f"  buffers and inverters (BUFx*, INVx*, HB*, CKINVDC*) to a clock gate's GCLK or to the port {clock};")
    lines.append(f"  any other driver, an undriven net or another port is an error.")
    named_tree = {name for name, (group, _) in classes.items() if group == "clock tree buffers"}
    on_path_unnamed = sorted(tracer.repeaters - named_tree)
    named_off_path = sorted(named_tree - tracer.repeaters)
    lines.append(f"  buffers and inverters on traced clock paths: {len(tracer.repeaters):,}; "
                 f"named as clock-tree buffers: {len(named_tree):,}")
    lines.append(f"  on a clock path but not named as the clock tree: {len(on_path_unnamed)}"
                 + (f" ({', '.join(on_path_unnamed[:8])}{', ...' if len(on_path_unnamed) > 8 else ''})" if on_path_unnamed else ""))
    lines.append(f"  named as the clock tree but on no traced clock path: {len(named_off_path)}"
                 + (f" ({', '.join(named_off_path[:8])}{', ...' if len(named_off_path) > 8 else ''})" if named_off_path else ""))
    gate_kinds = defaultdict(int)
    for name, (kind, root, _) in gate_roots.items():
        gate_kinds[f"{kind} ({root})" if kind == "free" else "behind another clock gate"] += 1
    lines.append(f"  clock gates: {len(gates)}, their CLK from: "
                 + ", ".join(f"{count} {what}" for what, count in sorted(gate_kinds.items())))
    macro_kinds = defaultdict(int)
    for pin, (kind, root, _) in macro_roots.items():
        macro_kinds["free" if kind == "free" else "gated"] += 1
    lines.append(f"  macro clock pins: {len(macro_roots)}"
                 + "".join(f", {count} {what}" for what, count in sorted(macro_kinds.items())))
    inverted = sum(1 for name in flops if traced[name][2] % 2)
    lines.append(f"  flops clocked through an odd number of inverters: {inverted}")
    lines.append(f"  flops whose CLK activity differs from their traced source (port, or the gate's GCLK): 0")
    lines.append("")

    # ---- gated vs free by unit
    lines.append("Flops on gated and free clock by unit (unit = first name component; 'top' for names without one)")
    lines.append("  clock-enabled fraction = CLK pin transitions / core_clk transitions, mean over the gated flops")
    units = sorted({unit_of(name) for name in flops},
                   key=lambda unit: -sum(rows[name].total for name in flops if unit_of(name) == unit))
    rows_out = []
    totals = [0, 0, 0.0, 0.0, 0, 0.0]
    for unit in units:
        members = [name for name in flops if unit_of(name) == unit]
        free = [name for name in members if traced[name][0] == "free"]
        gated = [name for name in members if traced[name][0] == "gated"]
        free_power = sum(rows[name].total for name in free)
        gated_power = sum(rows[name].total for name in gated)
        enabled = sum(clock_rate[name] for name in gated) / len(gated) if gated else None
        gate_count = len({traced[name][1] for name in gated})
        rows_out.append([unit, f"{len(members):,}", f"{len(free):,}", f"{len(gated):,}", str(gate_count),
                         mw(free_power), mw(gated_power), f"{enabled:.3f}" if enabled is not None else "-"])
        totals[0] += len(free)
        totals[1] += len(gated)
        totals[2] += free_power
        totals[3] += gated_power
    all_gated = [name for name in flops if traced[name][0] == "gated"]
    rows_out.append(["all", f"{len(flops):,}", f"{totals[0]:,}", f"{totals[1]:,}",
                     str(len({traced[name][1] for name in all_gated})), mw(totals[2]), mw(totals[3]),
                     f"{sum(clock_rate[name] for name in all_gated) / len(all_gated):.3f}" if all_gated else "-"])
    table(lines, ["unit", "flops", "free", "gated", "gates used", "free mW", "gated mW", "clock-enabled"], rows_out)
    lines.append("")
    free_flops = [name for name in flops if traced[name][0] == "free"]
    if free_flops:
        lines.append(f"  mean power of a free flop {uw(totals[2] / totals[0], 2)} uW"
                     + (f", of a gated flop {uw(totals[3] / totals[1], 2)} uW" if totals[1] else ""))
        quiet = [name for name in free_flops if rate[name] < 0.001]
        if quiet:
            lines.append(f"  free flops whose output toggles less than once in 1000 cycles: {len(quiet):,}, "
                         f"mean power {uw(sum(rows[name].total for name in quiet) / len(quiet), 2)} uW")
        mean_rate = sum(rate[name] for name in free_flops) / len(free_flops)
        mean_power = totals[2] / len(free_flops)
        spread = sum((rate[name] - mean_rate) ** 2 for name in free_flops)
        if spread > 0:
            slope = sum((rate[name] - mean_rate) * (rows[name].total - mean_power) for name in free_flops) / spread
            base = mean_power - slope * mean_rate
            lines.append(f"  least-squares fit over the free flops: power = {uw(base, 2)} uW + {uw(slope, 2)} uW x toggles/cycle;"
                         f" the constant part, {mw(base * len(free_flops))} mW, is {100 * base / mean_power:.0f}% of"
                         " the free flops' power")
        lines.append("")

    # ---- free-clock register groups
    groups = defaultdict(list)
    for name in flops:
        if traced[name][0] == "free":
            groups[group_of(name)].append(name)
    records = []
    for group, members in groups.items():
        rates = [rate[name] for name in members]
        records.append({
            "unit": unit_of(group), "group": group, "kind": kind_of(group), "bits": len(members),
            "power": sum(rows[name].total for name in members),
            "mean": sum(rates) / len(rates), "low": max(rates), "high": min(1.0, sum(rates)),
        })
    records.sort(key=lambda record: (-record["power"], record["group"]))

    lines.append("Toggle measure of the free-clock registers")
    lines.append("  toggles/bit/cycle: the mean over the group's bits of the output pin's (QN) transitions per clock")
    lines.append("  cycle in the workload, i.e. its transition density in the activity file divided by core_clk's")
    lines.append("  cycles per second. A flop's output changes at most once a cycle, so this is also the mean")
    lines.append("  fraction of cycles in which a bit changes.")
    lines.append("  cycles with a change: the fraction of cycles in which at least one bit of the group changes can't")
    lines.append("  be derived from the activity file, which holds each pin's density and duty alone and nothing")
    lines.append("  joint; given are its bounds, from max over the bits (lower) to min(1, sum over the bits) (upper).")
    lines.append("")

    def summary(key, title):
        lines.append(title)
        sums = defaultdict(lambda: [set(), 0, 0.0, 0.0, set()])
        for record in records:
            entry = sums[key(record)]
            entry[0].add(record["group"])
            entry[1] += record["bits"]
            entry[2] += record["power"]
            entry[3] += record["mean"] * record["bits"]
            entry[4].add(record["unit"])
        rows_out = []
        for name, (members, bits, power, toggles, owners) in sorted(sums.items(), key=lambda item: -item[1][2]):
            rows_out.append([name, f"{len(members):,}", f"{bits:,}", mw(power), f"{100 * power / totals[2]:.1f}%",
                             f"{toggles / bits:.4f}"])
        rows_out.append(["all", f"{len(records):,}", f"{totals[0]:,}", mw(totals[2]), "100.0%",
                         f"{sum(rate[name] for name in flops if traced[name][0] == 'free') / totals[0]:.4f}"])
        table(lines, ["", "groups", "bits", "power mW", "share", "toggles/bit/cycle"], rows_out)
        lines.append("")

    summary(lambda record: record["unit"], "Free-clock registers by unit")
    summary(lambda record: record["kind"], "Free-clock registers by kind (group with every index removed)")

    lines.append("Free-clock register groups, by unit, largest power first (a group is the register name without")
    lines.append("its bit indices and without the synthesis suffix $_...; power is the flops' summed table power)")
    for unit in sorted({record["unit"] for record in records},
                       key=lambda unit: -sum(record["power"] for record in records if record["unit"] == unit)):
        lines.append("")
        lines.append(f"Unit {unit}")
        rows_out = []
        for record in records:
            if record["unit"] != unit:
                continue
            rows_out.append([record["group"], str(record["bits"]), uw(record["power"]), f"{record['mean']:.4f}",
                             f"{record['low']:.4f} to {record['high']:.4f}"])
        table(lines, ["group", "bits", "power uW", "toggles/bit/cycle", "cycles with a change"], rows_out)
    lines.append("")
    lines.append(f"Top {args.top} free-clock register groups by power")
    rows_out = [[record["group"], str(record["bits"]), uw(record["power"]), f"{record['mean']:.4f}",
                 f"{record['low']:.4f} to {record['high']:.4f}"] for record in records[:args.top]]
    table(lines, ["group", "bits", "power uW", "toggles/bit/cycle", "cycles with a change"], rows_out)
    return lines


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Power by class, flops gated and free, free-clock register activity.")
    parser.add_argument("--table", required=True, help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="the final flat netlist (cru_final.v)")
    parser.add_argument("--activity", required=True, help="the activity the power was computed with (activity.tcl)")
    parser.add_argument("--limits", default=os.path.join(here, "..", "signoff", "cru.limits.toml"),
                        help="sign-off limits with power.macro_mw, the fixed power of each macro cell")
    parser.add_argument("--clock", default="core_clk", help="the clock port")
    parser.add_argument("--top", type=int, default=15, help="groups in the closing top list")
    parser.add_argument("--out", help="write the report to this file as well")
    args = parser.parse_args()
    args.limits = os.path.relpath(args.limits) if not os.path.isabs(args.limits) or args.limits == parser.get_default("limits") else args.limits

    try:
        try:
            with open(args.limits, "rb") as handle:
                limits = tomllib.load(handle)
        except OSError as error:
            raise Failure(f"can't open the limits {args.limits}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{args.limits}: {error}")
        macro_mw = limits.get("power", {}).get("macro_mw")
        if not isinstance(macro_mw, dict) or not all(isinstance(v, (int, float)) for v in macro_mw.values()):
            raise Failure(f"{args.limits}: no table power.macro_mw of numbers")
        say(f"reading {args.table}")
        rows = read_table(args.table)
        say(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        say(f"reading {args.activity}")
        activity = read_activity(args.activity)
        lines = build_report(args, rows, netlist, activity, macro_mw)
    except Failure as error:
        print(f"FAIL power_classes: {error}", file=sys.stderr)
        sys.exit(1)

    command = " ".join(["python3", os.path.relpath(os.path.abspath(__file__))] + sys.argv[1:])
    first = (f"Generated file, do not edit: made by `{command}` from {args.table}, {args.netlist}, "
             f"{args.activity} and {args.limits}")
    text = "\n".join([first, ""] + lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
