#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  top power by cell group and unit
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

STD_PREFIX = "sg13g2_"
SRAM_PREFIX = "RM_IHPSG13_"
PHYSICAL_CELL = re.compile(r"(fill|decap|tapcell|antenna|endcap|welltie)")
SPARE_PREFIX = "spare_g"
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

# Units of the top by instance name, in report order
UNIT_RULES = [
    (r"u_sample_fifo\.", "sample FIFO"),
    (r"u_channelizer\.g_lane\[(\d+)\]\.", "channelizer lane {0}"),
    (r"u_channelizer\.", "channelizer sequencer"),
    (r"u_relay_(\d+)\.", "stream relay {0}"),
    (r"u_epoch_monitor\.", "epoch monitor"),
    (r"u_scheduler\.g_sender\[(\d+)\]\.", "job sender {0}"),
    (r"u_scheduler\.", "scheduler core"),
    (r"u_result_unit\.", "result unit"),
    (r"u_peak_handoff\.", "peak hand-off"),
    (r"u_register_file\.", "register file"),
    (r"u_axi_slave\.", "AXI slave"),
    (r"g_port\[(\d+)\]\.u_counters\.", "cluster {0} counters"),
    (r"g_port\[(\d+)\]\.u_peak_capture\.", "cluster {0} peak capture"),
    (r"u_(core|axi)_reset\.", "reset synchronizers"),
    (r"scan_lockup_\d+_\d+$", "scan lock-ups"),
]
UNIT_RULES = [(re.compile(pattern), label) for pattern, label in UNIT_RULES]
CLUSTER_CLOCK_UNIT = "clock to clusters"
OTHER_UNIT = "other"
unit_rank = {}

GROUPS = ["clock network", "registers", "combinational", "SRAMs", "physical cells"]


def fail(message):
    sys.exit("power_breakdown: FAIL: " + message)


def mw(watts):
    return watts * 1e3


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|\w+\s*\([^)]*\)\s*;', re.S)


def read_liberty(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read Liberty file %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind = match.group(1)
            names = [name.strip().strip('"') for name in match.group(2).split(",")]
            stack.append((kind, names))
            if kind == "cell":
                cell = {"pins": {}, "clocks": set(), "sequential": False,
                        "clock_gate": False, "memory": False}
                cells[names[0]] = cell
            elif cell is not None and kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                cell["sequential"] = True
            elif cell is not None and kind == "memory":
                cell["memory"] = True
        elif match.group(3):
            if stack:
                kind, names = stack.pop()
                if kind == "cell":
                    cell = None
        elif match.group(4) and cell is not None and stack:
            attribute = match.group(4)
            value = match.group(5).strip().strip('"').strip()
            kind, names = stack[-1]
            parent = stack[-2][0] if len(stack) > 1 else None
            if kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif kind in ("pin", "bus", "bundle") and parent == "cell":
                for name in names:
                    if attribute == "direction":
                        cell["pins"][name] = value
                    elif attribute == "clock" and value == "true":
                        cell["clocks"].add(name)


# Libraries that the sign-off's power step read, from its own script
def signoff_libraries(run_dir):
    script = os.path.join(run_dir, "power", "power.tcl")
    try:
        with open(script) as handle:
            text = handle.read()
    except OSError:
        fail("no %s to name the Liberty files (give --liberty)" % script)
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        fail("%s names no Liberty files (give --liberty)" % script)
    libraries = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.exists(path):
            local = os.path.join(run_dir, "power", os.path.basename(path))
            path = local if os.path.exists(local) else path
        libraries.append(path)
    return libraries


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}.,;:=#])"
    r"|(.)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.instances = []
        self.alias = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail("cannot read netlist %s (%s)" % (path, error.strerror))
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(5) is not None:
                fail("%s: unexpected character %r" % (path, match.group(5)))
            for kind in (1, 2, 3, 4):
                if match.group(kind) is not None:
                    self.tokens.append((kind, match.group(kind)))
                    break
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            fail("%s ends inside module %s" % (self.path, self.module))
        return self.tokens[self.position][1]

    def take(self, expected=None):
        text = self.peek()
        if expected is not None and text != expected:
            fail("%s: expected '%s' but found '%s' (token %d)" % (self.path, expected, text, self.position))
        self.position += 1
        return text

    def name(self):
        kind, text = self.tokens[self.position]
        if kind not in (1, 2):
            fail("%s: expected a name but found '%s'" % (self.path, text))
        self.position += 1
        return text[1:] if kind == 1 else text

    def number(self):
        return int(self.take())

    def bit_range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    # Bit nets of one expression, most significant first, with None for constants
    def expression(self):
        kind, text = self.tokens[self.position]
        if text == "{":
            self.take("{")
            nets = []
            while True:
                if self.tokens[self.position][0] == 3 and self.tokens[self.position + 1][1] == "{":
                    fail("%s: replication in a connection is not read" % self.path)
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        if kind == 3:
            self.position += 1
            width = re.match(r"(\d*)'", text)
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits(name, high, low)
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]

    def declaration(self, keyword):
        span = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span:
                self.vectors[name] = span
            nets = self.bits(name, *span) if span else [name]
            if keyword == "input":
                self.inputs.update(nets)
            elif keyword == "output":
                self.outputs.update(nets)
            elif keyword == "inout":
                self.inputs.update(nets)
                self.outputs.update(nets)
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.name()
        if self.peek() == "[":
            fail("%s: instance array %s is not read" % (self.path, name))
        self.take("(")
        pins = []
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    fail("%s: %s connects by position" % (self.path, name))
                self.take(".")
                pin = self.name()
                self.take("(")
                nets = [] if self.peek() == ")" else self.expression()
                self.take(")")
                pins.append((pin, nets))
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        self.instances.append((name.replace("\\", ""), cell, pins))

    def parse(self):
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            depth = 0
            while True:
                text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword == "module":
                fail("%s holds more than one module; a flat netlist is expected" % self.path)
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(keyword)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.alias[target] = source
            else:
                self.instance(self.name())

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > len(self.alias):
                fail("%s: assign loop at %s" % (self.path, net))
        return net


# ----------------------------------------------------------------------------
# Power table and sign-off figures
# ----------------------------------------------------------------------------

def read_power_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read power table %s (%s)" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            fail("%s: header is %s, expected %s" % (path, header, TABLE_COLUMNS))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS) or not line.endswith("\n"):
                fail("%s line %d cannot be parsed: %r" % (path, number, line))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d cannot be parsed: %r" % (path, number, line))
            if not all(math.isfinite(value) for value in values):
                fail("%s line %d holds a value that is not finite" % (path, number))
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail("%s line %d: total %g is not the sum of its parts" % (path, number, total))
            if fields[0] in rows:
                fail("%s line %d repeats instance %s" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail("%s holds no instances" % path)
    return rows


def read_signoff_report(run_dir, keys):
    path = os.path.join(run_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read sign-off report %s (%s)" % (path, error))
    figures = report.get("figures", {})
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail("%s lacks the figures %s" % (path, ", ".join(missing)))
    return report


def power_note(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            return item.get("text", "")
    return ""


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-12)


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def unit_by_name(name):
    for rank, (pattern, label) in enumerate(UNIT_RULES):
        match = pattern.match(name)
        if match:
            unit = label.format(*match.groups())
            number = match.group(1) if match.groups() and match.group(1).isdigit() else "0"
            unit_rank[unit] = (rank, int(number))
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a top level by cell group and unit.")
    parser.add_argument("run_dir", help="sign-off run folder of the top")
    parser.add_argument("netlist", help="final gate-level netlist of the same layout")
    parser.add_argument("--cluster", action="append", default=[],
                        help="sign-off run folder of a hard macro, for its power")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (default: those the sign-off's power step read)")
    parser.add_argument("--gates", action="store_true", help="report every clock gate and its registers")
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()
    run_dir = arguments.run_dir.rstrip("/")

    # Inputs
    table_path = os.path.join(run_dir, "power", "instances.tsv")
    table = read_power_table(table_path)
    top_keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    report = read_signoff_report(run_dir, top_keys)
    figures = report["figures"]

    libraries = arguments.liberty or signoff_libraries(run_dir)
    cells = {}
    for path in libraries:
        read_liberty(path, cells)

    netlist = Netlist(arguments.netlist)
    if report.get("top") and report["top"] != netlist.module:
        fail("the run signs off %s but the netlist holds %s" % (report["top"], netlist.module))

    # Table against netlist
    netlist_names = {}
    for index, (name, cell, pins) in enumerate(netlist.instances):
        if name in netlist_names:
            fail("%s holds instance %s twice" % (arguments.netlist, name))
        netlist_names[name] = index
    missing = [name for name in table if name not in netlist_names]
    extra = [name for name in netlist_names if name not in table]
    if missing:
        fail("%d instances of the power table are missing in the netlist (%s)"
             % (len(missing), ", ".join(missing[:5])))
    if extra:
        fail("%d instances of the netlist are missing in the power table (%s)"
             % (len(extra), ", ".join(extra[:5])))
    for name, cell, pins in netlist.instances:
        if table[name][0] != cell:
            fail("%s is %s in the power table but %s in the netlist" % (name, table[name][0], cell))

    # Cell kinds
    kinds = []
    for name, cell, pins in netlist.instances:
        library = cells.get(cell)
        if PHYSICAL_CELL.search(cell) and cell.startswith(STD_PREFIX):
            kind = "physical"
        elif library is None:
            if pins:
                fail("cell %s of %s is in no Liberty file" % (cell, name))
            kind = "physical"
        elif cell.startswith(SRAM_PREFIX) or library["memory"]:
            kind = "sram"
        elif not cell.startswith(STD_PREFIX):
            kind = "cluster"
        elif library["clock_gate"]:
            kind = "clock gate"
        elif library["sequential"]:
            kind = "register"
        else:
            kind = "combinational"
        kinds.append(kind)

    # Connectivity
    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs_of = []
    for index, (name, cell, pins) in enumerate(netlist.instances):
        directions = cells[cell]["pins"] if cell in cells else {}
        driven = []
        for pin, nets in pins:
            direction = directions.get(pin)
            if direction is None:
                fail("pin %s of %s (%s) is in no Liberty file" % (pin, name, cell))
            for net in nets:
                if net is None:
                    continue
                net = netlist.resolve(net)
                if direction in ("output", "inout"):
                    drivers[net].append(index)
                    driven.append(net)
                if direction in ("input", "inout"):
                    loads[net].append((index, pin))
        outputs_of.append(driven)

    def clock_pin(index, pin):
        cell = netlist.instances[index][1]
        return pin in cells[cell]["clocks"]

    def is_sink(index, pin):
        return kinds[index] in ("register", "sram", "cluster") and clock_pin(index, pin)

    # Clock roots, back from every clock pin through buffers, inverters and gates
    def single_input(index):
        name, cell, pins = netlist.instances[index]
        directions = cells[cell]["pins"]
        inputs = [nets for pin, nets in pins
                  if directions.get(pin) == "input" and any(net is not None for net in nets)]
        return inputs[0][0] if len(inputs) == 1 and len(inputs[0]) == 1 else None

    def clock_input(index):
        name, cell, pins = netlist.instances[index]
        for pin, nets in pins:
            if pin in cells[cell]["clocks"] and nets and nets[0] is not None:
                return nets[0]
        return None

    roots = set()
    visited = set()
    for index, (name, cell, pins) in enumerate(netlist.instances):
        for pin, nets in pins:
            if not is_sink(index, pin):
                continue
            for net in nets:
                net = netlist.resolve(net) if net is not None else None
                while net is not None and net not in visited:
                    visited.add(net)
                    sources = drivers.get(net, [])
                    upstream = None
                    if len(sources) == 1:
                        source = sources[0]
                        if kinds[source] == "combinational":
                            upstream = single_input(source)
                        elif kinds[source] == "clock gate":
                            upstream = clock_input(source)
                    if upstream is None:
                        roots.add(net)
                    net = netlist.resolve(upstream) if upstream is not None else None

    # Clock nets forward from the roots, through every combinational cell and clock gate
    clock_nets = set(roots)
    clock_cells = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        for index, pin in loads.get(net, []):
            kind = kinds[index]
            if kind == "clock gate" and not clock_pin(index, pin):
                continue
            if kind not in ("combinational", "clock gate") or index in clock_cells:
                continue
            clock_cells.add(index)
            for output in outputs_of[index]:
                if output not in clock_nets:
                    clock_nets.add(output)
                    pending.append(output)
    clock_cells = {index for index in clock_cells
                   if outputs_of[index] and all(net in clock_nets for net in outputs_of[index])}

    # Units of named cells
    units = [None] * len(netlist.instances)
    for index, (name, cell, pins) in enumerate(netlist.instances):
        kind = kinds[index]
        if kind in ("register", "sram") or (kind == "combinational" and "." in name
                                            and index not in clock_cells):
            unit = unit_by_name(name)
            if unit is None:
                unit = name.split(".")[0] if "." in name else OTHER_UNIT
            units[index] = unit
        elif kind == "cluster":
            units[index] = CLUSTER_CLOCK_UNIT
        elif kind == "physical":
            units[index] = OTHER_UNIT

    # Clock cells by the sinks below them
    sink_counts = {}

    def clock_share(root):
        stack = [(root, False)]
        while stack:
            index, expanded = stack.pop()
            if index in sink_counts:
                continue
            children = []
            for net in outputs_of[index]:
                for load, pin in loads.get(net, []):
                    if load in clock_cells and load not in sink_counts:
                        children.append(load)
            if not expanded and children:
                stack.append((index, True))
                stack.extend((child, False) for child in children)
                continue
            counts = defaultdict(int)
            sink_counts[index] = counts
            for net in outputs_of[index]:
                for load, pin in loads.get(net, []):
                    if load in clock_cells:
                        for unit, count in sink_counts.get(load, {}).items():
                            counts[unit] += count
                    elif is_sink(load, pin):
                        counts[units[load]] += 1

    for index in clock_cells:
        clock_share(index)

    # Combinational cells by the registers they feed, else by the registers feeding them
    forward_units = {}
    backward_units = {}

    def cone(start, direction, memo):
        stack = [(start, False)]
        on_path = set()
        while stack:
            index, expanded = stack.pop()
            if index in memo:
                continue
            neighbours = []
            endpoints = set()
            if direction == "forward":
                for net in outputs_of[index]:
                    for load, pin in loads.get(net, []):
                        kind = kinds[load]
                        if load in clock_cells:
                            endpoints.update(sink_counts[load])
                        elif kind in ("register", "sram"):
                            if not clock_pin(load, pin):
                                endpoints.add(units[load])
                        elif kind == "combinational":
                            neighbours.append(load)
            else:
                name, cell, pins = netlist.instances[index]
                directions = cells[cell]["pins"]
                for pin, nets in pins:
                    if directions.get(pin) != "input":
                        continue
                    for net in nets:
                        if net is None:
                            continue
                        for source in drivers.get(netlist.resolve(net), []):
                            kind = kinds[source]
                            if kind in ("register", "sram"):
                                endpoints.add(units[source])
                            elif kind == "combinational" and source not in clock_cells:
                                neighbours.append(source)
            waiting = [other for other in neighbours if other not in memo and other not in on_path]
            if not expanded and waiting:
                on_path.add(index)
                stack.append((index, True))
                stack.extend((other, False) for other in waiting)
                continue
            on_path.discard(index)
            for other in neighbours:
                endpoints.update(memo.get(other, ()))
            memo[index] = frozenset(endpoints)

    # Allocation of every instance to groups and units
    group_power = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    cluster_instances = []
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_registers = defaultdict(int)
    notes = defaultdict(lambda: [0, 0.0])

    for index, (name, cell, pins) in enumerate(netlist.instances):
        values = table[name][1]
        kind = kinds[index]
        if kind == "cluster":
            cluster_instances.append((name, cell, values))
            continue
        if index in clock_cells or kind == "clock gate":
            group, column = "clock network", "clock"
        elif kind == "register":
            group, column = "registers", "registers"
        elif kind == "sram":
            group, column = "SRAMs", "SRAMs"
        elif kind == "physical":
            group, column = "physical cells", "combinational"
        else:
            group, column = "combinational", "combinational"
        for position in range(4):
            group_power[group][position] += values[position]

        total = values[3]
        if group == "clock network":
            counts = sink_counts.get(index, {})
            sinks = sum(counts.values())
            if sinks == 0:
                shares = {OTHER_UNIT: 1.0}
                notes["clock cells without sinks"][0] += 1
                notes["clock cells without sinks"][1] += total
            else:
                shares = {unit: count / sinks for unit, count in counts.items()}
        elif units[index] is not None:
            shares = {units[index]: 1.0}
            if kind == "register":
                unit_registers[units[index]] += 1
        else:
            if index not in forward_units:
                cone(index, "forward", forward_units)
            reached = forward_units[index]
            if not reached:
                if index not in backward_units:
                    cone(index, "backward", backward_units)
                reached = backward_units[index]
                if reached:
                    notes["by the registers that feed them"][0] += 1
                    notes["by the registers that feed them"][1] += total
            if not reached:
                reached = {OTHER_UNIT}
                notes["feeding and fed by no register"][0] += 1
                notes["feeding and fed by no register"][1] += total
            if len(reached) > 1:
                notes["split equally over several units"][0] += 1
                notes["split equally over several units"][1] += total
            shares = {unit: 1.0 / len(reached) for unit in reached}
        for unit, share in shares.items():
            unit_power[unit][column] += total * share

    # Hard macro figures
    cluster_figures = {}
    cluster_source = {}
    placed_cells = {netlist.instances[index][1] for index, kind in enumerate(kinds) if kind == "cluster"}
    for folder in arguments.cluster:
        folder = folder.rstrip("/")
        cluster_report = read_signoff_report(folder, ["power_mw", "internal_power_mw",
                                                      "switching_power_mw", "leakage_power_mw"])
        top = cluster_report.get("top") or os.path.basename(folder)
        if top not in placed_cells:
            fail("%s signs off %s, which the netlist does not place" % (folder, top))
        cluster_figures[top] = [cluster_report["figures"][key] * 1e-3 for key in
                                ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        cluster_source[top] = "the sign-off report of %s" % folder
    table_total = sum(values[3] for cell, values in table.values())
    macro_cells = sorted({cell for name, cell, values in cluster_instances})
    for cell in macro_cells:
        if cell in cluster_figures:
            continue
        if len(macro_cells) > 1:
            fail("no sign-off folder given for %s (give --cluster)" % cell)
        count = len(cluster_instances)
        each = (figures["power_mw"] * 1e-3 - table_total) / count
        cluster_figures[cell] = [None, None, None, each]
        cluster_source[cell] = "the top's reported total less its own instances, over %d" % count
    clusters = {cell: [0.0, 0.0, 0.0, 0.0] for cell in macro_cells}
    cluster_count = defaultdict(int)
    for name, cell, values in cluster_instances:
        # The sign-off adds each macro's own figure to the table, so a row of its own would count twice.
        if any(value != 0.0 for value in values):
            fail("the power table gives hard macro %s %g W of its own" % (name, values[3]))
        cluster_count[cell] += 1
        for position, value in enumerate(cluster_figures[cell]):
            if value is None or clusters[cell][position] is None:
                clusters[cell][position] = None
            else:
                clusters[cell][position] += value

    # Spare cells of the top and of each hard macro, from their power tables
    spares = [("%s's own cells" % (report.get("top") or "top"), table)]
    for folder in arguments.cluster:
        folder = folder.rstrip("/")
        spares.append((os.path.basename(folder), read_power_table(os.path.join(folder, "power", "instances.tsv"))))
    spare_rows = []
    for label, rows in spares:
        names = [name for name in rows if name.startswith(SPARE_PREFIX)]
        spare_rows.append((label, len(names), sum(rows[name][1][3] for name in names),
                           sum(values[3] for cell, values in rows.values())))

    # Completeness
    own_total = sum(power[3] for power in group_power.values())
    if not close(own_total, table_total):
        fail("groups sum to %.4f mW but the power table to %.4f mW" % (mw(own_total), mw(table_total)))
    for position, column in enumerate(TABLE_COLUMNS[2:5]):
        column_total = sum(values[position] for cell, values in table.values())
        grouped = sum(power[position] for power in group_power.values())
        if not close(grouped, column_total):
            fail("groups sum to %.4f mW of %s but the power table to %.4f mW"
                 % (mw(grouped), column, mw(column_total)))
    unit_total = sum(sum(columns.values()) for columns in unit_power.values())
    if not close(unit_total, table_total):
        fail("units sum to %.4f mW but the power table to %.4f mW" % (mw(unit_total), mw(table_total)))

    # Agreement with the sign-off report
    cluster_total = sum(power[3] for power in clusters.values())
    top_own_reported = (figures["internal_power_mw"] + figures["switching_power_mw"]
                        + figures["leakage_power_mw"]) * 1e-3
    if not close(table_total, top_own_reported):
        fail("the power table sums to %.4f mW but the sign-off reports %.4f mW for the top's own cells"
             % (mw(table_total), mw(top_own_reported)))
    if not close(table_total + cluster_total, figures["power_mw"] * 1e-3):
        fail("the top's own %.4f mW and the hard macros' %.4f mW make %.4f mW, but the sign-off reports %.4f mW"
             % (mw(table_total), mw(cluster_total), mw(table_total + cluster_total), figures["power_mw"]))

    # Clock gates and the registers below them
    gate_rows = []
    if arguments.gates:
        for index, kind in enumerate(kinds):
            if kind != "clock gate":
                continue
            registers = set()
            pending = list(outputs_of[index])
            seen = set(pending)
            while pending:
                net = pending.pop()
                for load, pin in loads.get(net, []):
                    if kinds[load] == "register" and clock_pin(load, pin):
                        registers.add(load)
                    elif load in clock_cells and kinds[load] != "clock gate":
                        for output in outputs_of[load]:
                            if output not in seen:
                                seen.add(output)
                                pending.append(output)
            name = netlist.instances[index][0]
            power = sum(table[netlist.instances[load][0]][1][3] for load in registers)
            counts = sink_counts.get(index, {})
            unit = max(counts, key=counts.get) if counts else OTHER_UNIT
            gate_rows.append((name, netlist.instances[index][1], unit, len(registers), power,
                              table[name][1][3]))

    lines = write_report(arguments, run_dir, report, table_total, group_power, clusters, cluster_count,
                         cluster_source, unit_power, unit_registers, notes,
                         gate_rows, kinds, spare_rows)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table_lines(header, rows, first_width):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    widths[0] = max(widths[0], first_width)
    lines = []
    for number, row in enumerate([header] + rows):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(widths[column]) for column, value in enumerate(row) if column > 0]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def power_text(watts):
    if watts is None:
        return "-"
    text = "%.3f" % mw(watts)
    return "0.000" if text == "-0.000" else text


def write_report(arguments, run_dir, report, table_total, group_power, clusters, cluster_count,
                 cluster_source, unit_power, unit_registers, notes, gate_rows, kinds, spare_rows):
    figures = report["figures"]
    top = report.get("top", "top")
    cluster_total = sum(power[3] for power in clusters.values())
    grand_total = table_total + cluster_total
    rule = "=" * 78

    lines = [
        "Power breakdown of %s from %s and %s, generated by scripts/power_breakdown.py"
        % (top, os.path.abspath(run_dir), os.path.abspath(arguments.netlist)),
        "",
    ]
    note = power_note(report)
    if note:
        lines.append("Sign-off power: " + note + ".")
    lines.append("Top's own cells: %.3f mW. With the hard macros: %.3f mW (sign-off %.3f mW)."
                 % (mw(table_total), mw(grand_total), figures["power_mw"]))
    for cell in sorted(clusters):
        each = clusters[cell][3] / cluster_count[cell]
        lines.append("Each %s counts %.3f mW, from %s." % (cell, mw(each), cluster_source[cell]))
    for label, count, spare, total in spare_rows:
        lines.append("Spare cells of %s: %d, %.3f uW, %.4f%% of %.3f mW." % (label, count, spare * 1e6,
                                                                           100 * spare / total, mw(total)))
    lines.append("")

    # Groups
    lines += [rule, "1. By group (mW)", rule, ""]
    rows = []
    for group in GROUPS:
        power = group_power[group]
        rows.append([group] + [power_text(value) for value in power]
                    + ["%.1f" % (100 * power[3] / table_total), "%.1f" % (100 * power[3] / grand_total)])
    rows.append(["top's own cells"] + [power_text(sum(power[position] for power in group_power.values()))
                                       for position in range(4)]
                + ["100.0", "%.1f" % (100 * table_total / grand_total)])
    for cell in sorted(clusters):
        power = clusters[cell]
        label = "%s x%d" % (cell, cluster_count[cell])
        rows.append([label] + [power_text(value) for value in power]
                    + ["-", "%.1f" % (100 * power[3] / grand_total)])
    rows.append(["total"] + ["-"] * 3 + [power_text(grand_total), "-", "100.0"])
    lines += table_lines(["group", "internal", "switching", "leakage", "total", "% of top", "% of all"],
                         rows, 24)
    lines.append("")
    lines.append("The clock network holds every cell whose outputs all carry a clock, clock gates included.")
    lines.append("Registers are the flip-flops and the scan lock-up latches. Combinational logic includes")
    lines.append("tie cells, repair buffers and delay cells.")
    sram = group_power["SRAMs"]
    if sram[3] > 0 and sram[0] == 0 and sram[1] == 0:
        lines.append("The SRAM rows of the power table hold leakage alone (%.2g mW)." % mw(sram[3]))
    lines.append("")

    reported = [
        ("top's own cells", table_total,
         (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]) * 1e-3),
        ("total", grand_total, figures["power_mw"] * 1e-3),
        ("clock network", group_power["clock network"][3], figures["clock_power_mw"] * 1e-3),
        ("registers", group_power["registers"][3], figures["sequential_power_mw"] * 1e-3),
        ("combinational and physical", group_power["combinational"][3] + group_power["physical cells"][3],
         figures["combinational_power_mw"] * 1e-3),
        ("SRAMs and hard macros", group_power["SRAMs"][3] + cluster_total, figures["macro_power_mw"] * 1e-3),
    ]
    lines.append("The groups are compared below with the figures of the sign-off report.")
    lines.append("")
    rows = [[label, power_text(value), power_text(signoff), "%+.3f" % mw(value - signoff)]
            for label, value, signoff in reported]
    lines += table_lines(["quantity", "this report", "sign-off", "difference"], rows, 24)
    lines.append("")

    # Units
    lines += [rule, "2. By unit of the top (mW)", rule, ""]
    last = (len(UNIT_RULES), 0)
    ranks = {CLUSTER_CLOCK_UNIT: (last[0] + 1, 0), OTHER_UNIT: (last[0] + 2, 0)}
    order = sorted(unit_power, key=lambda unit: (unit_rank.get(unit, ranks.get(unit, last)), unit))
    rows = []
    sums = defaultdict(float)
    for unit in order:
        columns = unit_power[unit]
        total = sum(columns.values())
        row = [unit, str(unit_registers.get(unit, 0))]
        for column in ("registers", "clock", "combinational", "SRAMs"):
            row.append(power_text(columns.get(column, 0.0)))
            sums[column] += columns.get(column, 0.0)
        row += [power_text(total), "%.1f" % (100 * total / table_total)]
        rows.append(row)
    rows.append(["sum", str(sum(unit_registers.values()))]
                + [power_text(sums[column]) for column in ("registers", "clock", "combinational", "SRAMs")]
                + [power_text(sum(sums.values())), "%.1f" % (100 * sum(sums.values()) / table_total)])
    lines += table_lines(["unit", "count", "registers", "clock", "combin.", "SRAMs", "total", "% of top"],
                         rows, 24)
    lines.append("")
    lines.append("The count column gives each unit's flip-flops and latches.")
    lines.append("Registers, SRAMs and cells with a hierarchical name belong to their unit by name. A clock")
    lines.append("cell is shared among the units of the clock pins below it, in proportion to their count.")
    lines.append("Other combinational cells go to the units of the first registers or SRAMs that they feed,")
    lines.append("shared equally when there are several, or else to the units of the registers that feed")
    lines.append("them.")
    if CLUSTER_CLOCK_UNIT in unit_power:
        lines.append("The row \"%s\" holds the top's clock cells below which only hard macros are clocked."
                     % CLUSTER_CLOCK_UNIT)
    lines.append("")
    if notes:
        lines.append("The cells that needed a fallback are listed below.")
        lines.append("")
        rows = [[label, str(count), power_text(power)] for label, (count, power) in sorted(notes.items())]
        lines += table_lines(["attribution", "cells", "mW"], rows, 24)
        lines.append("")

    ranked = sorted(((sum(unit_power[unit].values()), unit) for unit in order
                     if unit not in (OTHER_UNIT, CLUSTER_CLOCK_UNIT)), reverse=True)[:3]
    lines.append("Largest units: " + ", ".join("%s %.3f mW" % (unit, mw(power)) for power, unit in ranked) + ".")
    lines.append("")

    # Clock gates
    if arguments.gates:
        lines += [rule, "3. Clock gates", rule, ""]
        registers = sum(1 for kind in kinds if kind == "register")
        gated = sum(row[3] for row in gate_rows)
        lines.append("Clock gates: %d, driving %d of the %d registers." % (len(gate_rows), gated, registers))
        if gate_rows:
            lines.append("The registers below each gate are counted through the clock buffers.")
            lines.append("")
            rows = [[name, cell, unit, str(count), power_text(power), power_text(own)]
                    for name, cell, unit, count, power, own in sorted(gate_rows, key=lambda row: -row[4])]
            lines += table_lines(["gate", "cell", "unit", "registers", "registers mW", "gate mW"], rows, 24)
        lines.append("")
    return lines


if __name__ == "__main__":
    main()
