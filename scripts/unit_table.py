#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_table.py : cells, area and power of a release by unit
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

GENERATOR = "scripts/unit_table.py"

ATTRIBUTION = ("Each unnamed cell goes to the unit of the nearest named cell (a register, latch, "
               "clock gate, macro or cell under a unit) found breadth-first over the nets of its "
               "forward fanout, the unit met most often at that depth winning, and to (ports) when "
               "its fanout reaches only output ports.")

TOTAL_TOLERANCE = 0.001
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP     = re.compile(r"sg13g2_s?df")
LATCH    = re.compile(r"sg13g2_dl[hl]")
GATE     = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE      = re.compile(r"sg13g2_tie(hi|lo)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLOCK_NAME = re.compile(r"clk(buf|load)")

UNIT_ORDER_LAST = ["(top)", "(ports)", "(unloaded)", "(clock tree)", "(reset tree)", "(spares)",
                   "(physical-only)", "(power table only)"]
GROUP_ORDER = ["partitions", "SRAMs", "registers", "clock tree", "logic", "hold buffers", "reset tree",
               "ties", "spares", "physical-only"]


class TableError(Exception):
    pass


def need(path, what):
    if not path:
        raise TableError(f"no {what} given")
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise TableError(f"missing or unreadable {what}: {path}")
    return path


def split_hierarchy(name):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


# =============================================================================
# LEF
# =============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.area = 0.0
        self.directions = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(need(path, "LEF"), errors="replace") as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro, pin = Master(words[1]), None
                    masters[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro.block = words[1] == "BLOCK"
                elif key == "SIZE" and len(words) >= 4:
                    macro.area = float(words[1]) * float(words[3])
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    macro.directions[pin] = words[1]
                    macro.directions.setdefault(pin.split("[", 1)[0], words[1])
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = pin = None
    return masters


# =============================================================================
# Verilog netlist
# =============================================================================

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
SKIPPED = {"supply0", "supply1", "tri", "reg", "parameter", "localparam", "wand", "wor", "tri0", "tri1"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        with open(need(path, "netlist"), errors="replace") as handle:
            text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif number is not None:
                self.tokens.append(("num", number))
            elif symbol is not None:
                self.tokens.append(("sym", symbol))
        self.at = 0
        try:
            self.parse()
        except IndexError:
            raise TableError(f"{path}: netlist ends early") from None
        del self.tokens

    # tokens
    def peek(self, ahead=0):
        return self.tokens[self.at + ahead]

    def take(self, value=None):
        token = self.tokens[self.at]
        if value is not None and token[1] != value:
            raise TableError(f"{self.path}: expected '{value}', found '{token[1]}' at token {self.at}")
        self.at += 1
        return token[1]

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    # structure
    def parse(self):
        modules = 0
        while self.at < len(self.tokens):
            if self.take() != "module":
                continue
            modules += 1
            if modules > 1:
                raise TableError(f"{self.path}: more than one module, a flat netlist is expected")
            self.module = self.take()
            self.header()
            self.body()
        if modules == 0:
            raise TableError(f"{self.path}: no module")

    def header(self):
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        if self.peek()[1] != "(":
            self.take(";")
            return
        self.take("(")
        direction, width = None, None
        while self.peek()[1] != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                direction, width = word, None
            elif word == "wire":
                continue
            elif word == "[":
                width = self.range_rest()
            elif word != ",":
                if direction:
                    self.declare_port(word, direction, width)
        self.take(")")
        self.take(";")

    def balanced(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def range_rest(self):
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def declare_port(self, name, direction, width):
        self.ports[name] = direction
        if width:
            self.ranges[name] = width
        for bit in self.bits(name):
            self.port_bits[bit] = direction

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def body(self):
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif word in SKIPPED:
                self.skip_to(";")
            elif kind == "id":
                self.instance()
            else:
                raise TableError(f"{self.path}: unexpected '{word}' at token {self.at}")

    def declaration(self):
        keyword = self.take()
        width = None
        while True:
            word = self.take()
            if word == ";":
                return
            if word in ("wire", ","):
                continue
            if word == "[":
                width = self.range_rest()
            elif keyword == "wire":
                if width:
                    self.ranges[word] = width
            else:
                self.declare_port(word, keyword, width)

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise TableError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target and source:
                self.aliases[target] = source

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if kind == "num":
            self.take()
            return [None]
        if kind == "id":
            name = self.take()
            if self.peek()[1] != "[":
                return self.bits(name)
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return []

    def instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        name = self.take()
        if name in self.instances:
            raise TableError(f"{self.path}: instance {name} appears twice")
        instance = Instance(name, cell)
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise TableError(f"{self.path}: {name} is connected by position, not by name")
            pin = self.take()
            self.take("(")
            nets = self.expression()
            self.take(")")
            instance.pins[pin] = [net for net in nets if net]
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = instance


# =============================================================================
# Inputs of a level
# =============================================================================

def read_power(path):
    rows = {}
    with open(need(path, "power table"), newline="", errors="replace") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise TableError(f"{path}: header is {header}, expected {POWER_HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(POWER_HEADER):
                raise TableError(f"{path}:{number}: {len(row)} fields, expected {len(POWER_HEADER)}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: a power value is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path}:{number}: a power value is not finite")
            if row[0] in rows:
                raise TableError(f"{path}:{number}: instance {row[0]} listed twice")
            rows[row[0]] = (row[1], values[3] * 1e3)
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


SPLIT = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def read_report(path):
    with open(need(path, "sign-off report"), errors="replace") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise TableError(f"{path}: not JSON ({error})") from None
    found = collections.defaultdict(set)

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("power_mw", "die_area_um2") + SPLIT:
                    if isinstance(value, dict):
                        value = value.get("value")
                    if isinstance(value, (int, float)) and not isinstance(value, bool):
                        found[key].add(float(value))
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report)
    powers = found["power_mw"]
    if not powers:
        raise TableError(f"{path}: no power_mw")
    if max(powers) - min(powers) > 1e-9 * max(powers):
        raise TableError(f"{path}: power_mw differs between sections: {sorted(powers)}")
    return {key: max(values) for key, values in found.items() if values}


# =============================================================================
# Level
# =============================================================================

class Level:
    def __init__(self, role, netlist, power, report, masters, partitions=None, expand=()):
        self.role = role
        self.netlist = netlist
        self.power_path = power
        self.report_path = report
        self.masters = masters
        self.partitions = partitions or {}
        self.expand = set(expand)

        self.design = Netlist(netlist)
        self.rows = read_power(power)
        self.figures = read_report(report)
        self.signoff_mw = self.figures["power_mw"]
        self.die_area = self.figures.get("die_area_um2", 0.0)

        self.cells = {}
        self.power = {}
        self.area = {}
        self.kind = {}
        self.match()
        self.connect()
        self.trace_clocks()
        self.classify()

    @property
    def name(self):
        return self.design.module

    # power table against netlist
    def kind_of(self, cell):
        if cell in self.partitions:
            return "partition"
        master = self.masters.get(cell)
        if master is None:
            raise TableError(f"{self.netlist}: cell {cell} is in no LEF given and is no partition")
        if master.block:
            return "sram"
        for kind, pattern in (("physical", PHYSICAL), ("flop", FLOP), ("latch", LATCH), ("gate", GATE),
                              ("tie", TIE), ("repeater", REPEATER)):
            if pattern.match(cell):
                return kind
        return "logic"

    def match(self):
        instances = self.design.instances
        netlist_only = collections.Counter()
        table_only = collections.Counter()
        table_only_zero = collections.Counter()
        failures = []

        for name, instance in instances.items():
            self.cells[name] = instance.cell
            self.kind[name] = self.kind_of(instance.cell)
            if instance.cell in self.partitions:
                self.area[name] = self.partitions[instance.cell][1]
            else:
                self.area[name] = self.masters[instance.cell].area
            row = self.rows.get(name)
            if row is None:
                netlist_only[instance.cell] += 1
                if self.kind[name] != "physical":
                    failures.append(f"{name} ({instance.cell}) is in the netlist but not the power table")
                self.power[name] = 0.0
                continue
            if row[0] != instance.cell:
                failures.append(f"{name} is {instance.cell} in the netlist but {row[0]} in the power table")
            self.power[name] = row[1]
            if instance.cell in self.partitions and row[1] == 0.0:
                self.power[name] = self.partitions[instance.cell][0]

        for name, (cell, power_mw) in self.rows.items():
            if name in instances:
                continue
            kind = self.kind_of(cell)
            if kind == "physical":
                table_only[cell] += 1
            elif power_mw == 0.0:
                table_only_zero[cell] += 1
            else:
                failures.append(f"{name} ({cell}, {power_mw:.6f} mW) is in the power table but not the netlist")
            self.cells[name] = cell
            self.kind[name] = kind
            self.area[name] = self.masters[cell].area
            self.power[name] = power_mw

        self.matched = len(instances) - sum(netlist_only.values())
        self.table_only = table_only
        self.table_only_zero = table_only_zero
        self.netlist_only = netlist_only
        if failures:
            shown = "\n  ".join(failures[:10])
            more = f"\n  and {len(failures) - 10} more" if len(failures) > 10 else ""
            raise TableError(f"{self.role} level: {len(failures)} instances do not match between "
                             f"{self.netlist} and {self.power_path}:\n  {shown}{more}")

        self.total_mw = sum(self.power.values())
        self.deviation = abs(self.total_mw - self.signoff_mw) / self.signoff_mw if self.signoff_mw else math.inf
        if self.deviation > TOTAL_TOLERANCE:
            raise TableError(f"{self.role} level: instances sum to {self.total_mw:.4f} mW, sign-off "
                             f"{self.report_path} gives {self.signoff_mw:.4f} mW "
                             f"({100 * self.deviation:.3f} %, at most {100 * TOTAL_TOLERANCE:.1f} %)")

    # connectivity
    def direction(self, instance, pin):
        if instance.cell in self.partitions:
            directions = self.partitions[instance.cell][2]
        else:
            directions = self.masters[instance.cell].directions
        direction = directions.get(pin)
        if direction is None:
            raise TableError(f"{self.netlist}: pin {pin} of {instance.name} is not a pin of {instance.cell}")
        return direction

    def connect(self):
        aliases = self.design.aliases

        def root(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        for name, instance in self.design.instances.items():
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for net in nets:
                    net = root(net)
                    if direction in ("OUTPUT", "output", "INOUT", "inout"):
                        self.outputs[name].append(net)
                        self.driver[net] = (name, pin)
                    if direction in ("INPUT", "input", "INOUT", "inout"):
                        self.sinks[net].append(name)
                        self.inputs[name].setdefault(pin, net)
        self.input_ports = {root(bit) for bit, direction in self.design.port_bits.items() if direction == "input"}
        self.output_ports = {root(bit) for bit, direction in self.design.port_bits.items() if direction == "output"}

    # clock network
    def clock_pins(self, name):
        kind = self.kind[name]
        pins = self.inputs.get(name, {})
        if kind == "latch":
            return [pins[pin] for pin in ("GATE", "GATE_N") if pin in pins]
        if kind in ("flop", "gate", "sram", "partition"):
            return [net for pin, net in pins.items() if pin.upper() == "CLK" or pin.upper().endswith("_CLK")]
        return []

    def trace_clocks(self):
        self.source_of_net = {}
        self.clock_cells = set()
        self.domain = {}
        for name in self.design.instances:
            kind = self.kind[name]
            if kind == "gate":
                self.domain[name] = gate_role(name)
            sources = [self.clock_source(net) for net in self.clock_pins(name)]
            live = [source for source in sources if not source.startswith("(")]
            if sources and kind != "gate":
                self.domain[name] = (live or sources)[0]

        named = {name for name in self.design.instances if CLOCK_NAME.match(name) and self.kind[name] != "gate"}
        self.clock_named_only = len(named - self.clock_cells)
        self.clock_traced_only = len(self.clock_cells - named)
        self.clock_cells |= named
        for name in self.clock_cells:
            nets = list(self.inputs.get(name, {}).values())
            self.domain[name] = self.clock_source(nets[0]) if nets else "(undriven)"

    def clock_source(self, net):
        path, cells = [], []
        while True:
            if net in self.source_of_net:
                source = self.source_of_net[net]
                break
            driver = self.driver.get(net)
            if driver is None:
                source = f"{net} (root)" if net in self.input_ports else "(undriven)"
                break
            name = driver[0]
            kind = self.kind[name]
            if kind == "gate":
                source = gate_role(name)
                break
            if kind == "repeater" and len(self.inputs.get(name, {})) == 1:
                path.append(net)
                cells.append(name)
                net = next(iter(self.inputs[name].values()))
                continue
            source = "(tied off)" if kind == "tie" else f"(from {self.cells[name]})"
            break
        if not source.startswith("("):
            self.clock_cells.update(cells)
        for step in path:
            self.source_of_net[step] = source
        self.source_of_net[net] = source
        return source

    # units and groups
    def home(self, name):
        kind = self.kind[name]
        if kind == "physical":
            return "(physical-only)"
        if kind == "partition":
            return name
        if name.startswith("spare_"):
            return "(spares)"
        if name in self.clock_cells:
            return "(clock tree)"
        if name.startswith("reset_tree_"):
            return "(reset tree)"
        parts = split_hierarchy(name)
        if len(parts) > 1:
            if parts[0] in self.expand and len(parts) > 2:
                return f"{parts[0]}.{parts[1]}"
            return parts[0]
        if kind in ("flop", "latch", "gate", "sram"):
            return "(top)"
        return None

    def group(self, name):
        kind = self.kind[name]
        if kind == "partition":
            return "partitions"
        if kind == "sram":
            return "SRAMs"
        if kind == "physical":
            return "physical-only"
        if name.startswith("spare_"):
            return "spares"
        if kind == "gate" or name in self.clock_cells:
            return "clock tree"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith("reset_tree_"):
            return "reset tree"
        if kind in ("flop", "latch"):
            return "registers"
        if kind == "tie":
            return "ties"
        return "logic"

    def classify(self):
        self.unit = {}
        anchors = {}
        for name in self.cells:
            home = self.home(name)
            if home is None and name not in self.design.instances:
                home = "(power table only)"
            if home is None:
                continue
            self.unit[name] = home
            if not (home in ("(clock tree)", "(reset tree)", "(physical-only)")):
                anchors[name] = home
        self.attributed = 0
        for name in self.design.instances:
            if name not in self.unit:
                self.unit[name] = self.fanout_unit(name, anchors)
                self.attributed += 1

    def fanout_unit(self, start, anchors):
        frontier, seen, port = [start], {start}, False
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                for net in self.outputs.get(name, ()):
                    if net in self.output_ports:
                        port = True
                    for sink in self.sinks.get(net, ()):
                        unit = anchors.get(sink)
                        if unit:
                            found[unit] += 1
                        elif sink not in seen:
                            seen.add(sink)
                            following.append(sink)
            if found:
                return min(found, key=lambda unit: (-found[unit], unit))
            frontier = following
        return "(ports)" if port else "(unloaded)"

    # tables
    def tally(self, key):
        rows = collections.OrderedDict()
        for name in self.cells:
            row = rows.setdefault(key(name), collections.Counter())
            row["cells"] += 1
            row["area"] += self.area[name]
            row["power"] += self.power[name]
            kind = self.kind[name]
            if kind == "flop":
                row["registers"] += 1
            elif kind == "gate":
                row["gates"] += 1
            elif kind == "latch":
                row["latches"] += 1
        return rows

    def by_unit(self):
        rows = self.tally(self.unit.get)
        last = {label: index for index, label in enumerate(UNIT_ORDER_LAST)}
        return sorted(rows.items(), key=lambda item: (item[0] in last, last.get(item[0], 0), item[0]))

    def by_group(self):
        rows = self.tally(self.group)
        return sorted(rows.items(), key=lambda item: GROUP_ORDER.index(item[0]))

    def by_domain(self):
        rows = collections.defaultdict(collections.Counter)
        for name, domain in self.domain.items():
            row = rows[domain]
            kind = self.kind[name]
            if kind in ("flop", "latch"):
                row["registers" if kind == "flop" else "latches"] += 1
                row["register power"] += self.power[name]
            elif kind == "gate":
                row["gates"] += 1
                row["clock power"] += self.power[name]
            elif kind in ("sram", "partition"):
                row["macros"] += 1
            else:
                row["clock cells"] += 1
                row["clock power"] += self.power[name]
        return sorted(rows.items(), key=lambda item: (not item[0].endswith("(root)"), item[0]))


def gate_role(name):
    parts = split_hierarchy(name)
    return ".".join(re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]", "[*]", part)) for part in parts)


# =============================================================================
# Output
# =============================================================================

def rst_table(header, rows, title=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    lines = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    if title:
        lines = [title, ""] + lines
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


UNIT_HEADER = ["unit", "cells", "area um2", "registers", "clock gates", "latches", "power mW"]
DOMAIN_HEADER = ["clock domain", "gates", "registers", "latches", "macros", "register mW", "clock cells",
                 "clock mW"]
TSV_HEADER = ["release", "level", "table", "row", "cells", "area_um2", "registers", "clock_gates", "latches",
              "macros", "power_mw", "register_power_mw", "clock_cells", "clock_power_mw"]


def with_total(rows):
    total = collections.Counter()
    for _, row in rows:
        total.update(row)
    return rows + [("total", total)]


def count_line(label, row):
    return [label, row["cells"], f"{row['area']:.0f}", row["registers"], row["gates"], row["latches"],
            f"{row['power']:.3f}"]


def domain_line(label, row):
    return [label, row["gates"], row["registers"], row["latches"], row["macros"],
            f"{row['register power']:.3f}", row["clock cells"], f"{row['clock power']:.3f}"]


def describe(level):
    table_only = sum(level.table_only.values())
    zero = sum(level.table_only_zero.values())
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(level.table_only.items()))
    lines = [
        f"Inputs: netlist ``{level.netlist}``, power table ``{level.power_path}``, "
        f"sign-off report ``{level.report_path}``.",
        "",
        f"Of {len(level.design.instances)} netlist instances, {level.matched} match a row of the power "
        f"table. {table_only} physical-only rows are in the power table alone ({kinds or 'none'}), "
        f"{zero} other rows without power are in it alone and "
        f"{sum(level.netlist_only.values())} physical-only instances are in the netlist alone.",
        "",
        f"The instances sum to {level.total_mw:.3f} mW against {level.signoff_mw:.3f} mW signed off "
        f"({100 * level.deviation:.4f} %).",
        "",
        f"{level.attributed} unnamed cells were attributed by fanout. The clock tree holds "
        f"{len(level.clock_cells)} buffers and inverters, {level.clock_traced_only} of them found only "
        f"by tracing clock pins back and {level.clock_named_only} only by their clkbuf or clkload name.",
    ]
    if all(key in level.figures for key in SPLIT):
        groups = dict((label, row["power"]) for label, row in level.by_group())
        clock, sequential, combinational, macro = (level.figures[key] for key in SPLIT)
        ours = [groups.get("clock tree", 0.0), groups.get("registers", 0.0),
                sum(groups.get(label, 0.0) for label in ("logic", "hold buffers", "reset tree", "ties", "spares")),
                groups.get("SRAMs", 0.0) + groups.get("partitions", 0.0)]
        lines += ["", f"Sign-off splits its total into {clock:.3f} mW clock, {sequential:.3f} mW sequential, "
                      f"{combinational:.3f} mW combinational and {macro:.3f} mW macro power. The groups give "
                      f"{ours[0]:.3f} mW (clock tree), {ours[1]:.3f} mW (registers), {ours[2]:.3f} mW (logic, "
                      f"hold buffers, reset tree, ties and spares) and {ours[3]:.3f} mW (SRAMs and partitions)."]
    for cell, (power_mw, area, _) in level.partitions.items():
        lines += ["", f"Each {cell} instance counts with its own sign-off total of {power_mw:.3f} mW and its "
                      f"die area of {area:.0f} um2, because the power table lists it without power."]
    return "\n".join(lines) + "\n"


def write_release(label, levels, stem):
    sections = [heading(f"Release {label} by unit, group and clock domain", "="),
                f"Generated by {GENERATOR}. {ATTRIBUTION} Power is each instance's total "
                "(internal, switching and leakage) on the sign-off workload, and area is the cell's "
                "LEF SIZE. Clock-tree power of a domain covers its gates and the buffers and inverters "
                "after them, and the root domain's tree also feeds the gates, macros and partitions.\n"]
    records = []
    for level in levels:
        title = f"{level.name} ({level.role})"
        sections.append(heading(title, "-"))
        sections.append(describe(level))

        units = with_total(level.by_unit())
        groups = with_total(level.by_group())
        domains = with_total(level.by_domain())
        unit_total, group_total = units[-1][1], groups[-1][1]
        if abs(unit_total["power"] - group_total["power"]) > 1e-9 or unit_total["cells"] != group_total["cells"]:
            raise TableError(f"{level.role} level: unit and group totals differ")
        sections.append(rst_table(UNIT_HEADER, [count_line(*row) for row in units], "By unit:"))
        sections.append(rst_table(["group"] + UNIT_HEADER[1:], [count_line(*row) for row in groups], "By group:"))
        sections.append(rst_table(DOMAIN_HEADER, [domain_line(*row) for row in domains], "By clock domain:"))

        for table, rows in (("unit", units), ("group", groups)):
            for name, row in rows[:-1]:
                records.append([label, level.role, table, name, row["cells"], f"{row['area']:.3f}",
                                row["registers"], row["gates"], row["latches"], "", f"{row['power']:.6f}",
                                "", "", ""])
        for name, row in domains[:-1]:
            power = row["register power"] + row["clock power"]
            records.append([label, level.role, "domain", name, "", "", row["registers"], row["gates"],
                            row["latches"], row["macros"], f"{power:.6f}", f"{row['register power']:.6f}",
                            row["clock cells"], f"{row['clock power']:.6f}"])

    with open(f"{stem}.rst", "w") as handle:
        handle.write("\n".join(sections))
    with open(f"{stem}.tsv", "w", newline="") as handle:
        handle.write(f"# generated by {GENERATOR}\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(TSV_HEADER)
        writer.writerows(records)


# =============================================================================
# Comparison
# =============================================================================

def read_records(path):
    records = collections.OrderedDict()
    label = None
    with open(need(path, "table"), newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        if row["table"] not in ("unit", "group"):
            continue
        label = row["release"]
        records[(row["level"], row["table"], row["row"])] = row
    if not records:
        raise TableError(f"{path}: no rows")
    return label, records


COMPARED = [("cells", int, "{:d}"), ("area_um2", float, "{:.0f}"), ("registers", int, "{:d}"),
            ("power_mw", float, "{:.3f}")]


def signed(form, value):
    text = form.format(value)
    return text if text.strip("-0.") else text.lstrip("-")


def write_comparison(base_path, new_path, stem):
    base_label, base = read_records(base_path)
    new_label, new = read_records(new_path)
    keys = list(base) + [key for key in new if key not in base]
    sections = [heading(f"Release {base_label} against {new_label} by unit and group", "="),
                f"Generated by {GENERATOR} from ``{base_path}`` and ``{new_path}``. A difference is "
                f"{new_label} less {base_label}, and a row missing on one side counts as zero there.\n"]
    header_words = []
    for column, _, _ in COMPARED:
        name = column.replace("_um2", " um2").replace("_mw", " mW")
        header_words += [f"{name} {base_label}", new_label, "diff"]

    largest, records = 0.0, []
    for level in dict.fromkeys(key[0] for key in keys):
        sections.append(heading(level, "-"))
        for table in ("unit", "group"):
            values = []
            for key in (key for key in keys if key[0] == level and key[1] == table):
                line = []
                for column, kind, _ in COMPARED:
                    old = kind(float(base[key][column])) if key in base else kind(0)
                    now = kind(float(new[key][column])) if key in new else kind(0)
                    line.append((old, now))
                values.append((key[2], line))
            totals = [(sum(line[index][0] for _, line in values), sum(line[index][1] for _, line in values))
                      for index in range(len(COMPARED))]
            rows = []
            for name, line in values + [("total", totals)]:
                text = [name]
                for (old, now), (_, _, form) in zip(line, COMPARED):
                    text += [form.format(old), form.format(now), signed(form, now - old)]
                    if name != "total":
                        largest = max(largest, abs(now - old))
                rows.append(text)
                if name != "total":
                    records.append([level, table, name] + [value for old, now in line
                                                            for value in (old, now, now - old)])
            sections.append(rst_table([table] + header_words, rows, f"By {table}:"))
    sections.append(f"The largest difference of any row is {largest:g}.\n")

    with open(f"{stem}.rst", "w") as handle:
        handle.write("\n".join(sections))
    with open(f"{stem}.tsv", "w", newline="") as handle:
        handle.write(f"# generated by {GENERATOR}\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        header = ["level", "table", "row"]
        for column, _, _ in COMPARED:
            header += [f"{column}_{base_label}", f"{column}_{new_label}", f"{column}_diff"]
        writer.writerow(header)
        writer.writerows(records)
    return largest


# =============================================================================
# Command line
# =============================================================================

def tabulate(args):
    masters = read_lef(args.lef)
    partition = Level("partition", args.partition_netlist, args.partition_power, args.partition_report, masters)
    port_directions = {name: direction for name, direction in partition.design.ports.items()}
    partitions = {partition.name: (partition.signoff_mw, partition.die_area, port_directions)}
    top = Level("top", args.top_netlist, args.top_power, args.top_report, masters, partitions, args.expand)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_release(args.label, [partition, top], args.out)
    for level in (partition, top):
        print(f"{args.label} {level.name}: {level.total_mw:.3f} mW against {level.signoff_mw:.3f} mW signed off, "
              f"{level.matched} instances matched, {sum(level.table_only.values())} physical-only rows alone")
    print(f"wrote {args.out}.rst and {args.out}.tsv")


def compare(args):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    largest = write_comparison(args.base, args.new, args.out)
    print(f"largest difference {largest:g}; wrote {args.out}.rst and {args.out}.tsv")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cells, area and power of a release by unit.")
    commands = parser.add_subparsers(dest="command", required=True)

    release = commands.add_parser("tabulate", help="tables of one release at both levels")
    release.add_argument("--label", required=True)
    for role in ("partition", "top"):
        release.add_argument(f"--{role}-netlist", required=True)
        release.add_argument(f"--{role}-power", required=True)
        release.add_argument(f"--{role}-report", required=True)
    release.add_argument("--lef", nargs="+", action="extend", required=True)
    release.add_argument("--expand", action="append", default=None,
                         help="top instance whose own units are listed (default u_spine)")
    release.add_argument("--out", required=True, help="output path without suffix")

    versus = commands.add_parser("compare", help="two releases' tables side by side")
    versus.add_argument("--base", required=True)
    versus.add_argument("--new", required=True)
    versus.add_argument("--out", required=True)

    args = parser.parse_args(argv)
    try:
        if args.command == "tabulate":
            args.expand = args.expand or ["u_spine"]
            tabulate(args)
        else:
            compare(args)
    except (TableError, OSError) as error:
        print(f"unit_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
