#!/usr/bin/env python3
# ============================================================================
# spares_check.py  spare cell groups of a level's final layout
# ============================================================================

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Only elementwise arrays are used, so the BLAS pool is held to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(.+)_(\d+)$")
STD_PREFIX = "sg13g2_"
ROW_STEP_UM = 10.0
LISTED = 12
KINDS = ("read", "groups", "group", "master", "name", "input", "tie", "scan", "clock", "output", "fixed",
         "spacing", "used")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Group file
# ----------------------------------------------------------------------------

def read_group_file(path, level):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    group = {"cells": {}, "spacing": {}}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "cell" and len(words) == 3:
                group["cells"][words[1]] = int(words[2])
            elif key in ("tie_low", "tie_high") and len(words) == 3:
                group[key] = (words[1], words[2])
            elif key == "tie_loads" and len(words) == 2:
                group["tie_loads"] = int(words[1])
            elif key == "spacing" and len(words) == 3:
                group["spacing"][words[1]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
    for key in ("tie_low", "tie_high", "tie_loads"):
        if key not in group:
            raise Unreadable(f"{path} gives no {key}")
    if not group["cells"]:
        raise Unreadable(f"{path} names no cell")
    if level not in group["spacing"]:
        raise Unreadable(f"{path} gives no spacing for {level}")
    group["limit"] = group["spacing"][level]
    return group


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path} ({error.strerror})")
        macro = None
        pin = None
        site = None
        properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}}
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif macro is not None:
                if key == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif key == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
            elif site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters, sites


def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["use"] not in ("POWER", "GROUND") and (data["direction"] or "").startswith(direction)]


# A flip-flop has a clock and a data pin, a clock gate a gated clock out.
# Latches (GATE, GATE_N) are neither.
def is_flop(master):
    pins = master["pins"]
    return "CLK" in pins and "D" in pins and "GCLK" not in pins


def is_clock_gate(master):
    return "GCLK" in master["pins"]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ROW_LINE = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                      r"\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;", re.M)
HEAD_END = re.compile(r"\s\+(?=\s)")
USE_WORD = re.compile(r"\+\s+USE\s+(\w+)")


def def_section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not match:
        if required:
            raise Unreadable(f"{path} has no {name} section")
        return None, []
    end = text.find(f"\nEND {name}", match.end())
    if end < 0:
        raise Unreadable(f"{path}: {name} section has no END")
    statements = [statement for statement in text[match.end():end].split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return match.start(), statements


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    design = {}
    if not re.search(r"^END\s+DESIGN\b", text, re.M):
        raise Unreadable(f"{path} has no END DESIGN, so it may be cut short")

    # Header and rows
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS")
    design["units"] = int(units.group(1))
    rows = [(m.group(2), int(m.group(3)), int(m.group(4)), int(m.group(6)), int(m.group(7)),
             int(m.group(8) or 0), int(m.group(9) or 0)) for m in ROW_LINE.finditer(text)]
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if row_lines != len(rows):
        raise Unreadable(f"{path}: {row_lines - len(rows)} ROW statements not parsed")
    if not rows:
        raise Unreadable(f"{path} has no ROW")
    design["rows"] = rows

    # Components
    components = {}
    _, statements = def_section(text, "COMPONENTS", path)
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        status, x, y, orient = "UNPLACED", None, None, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: cannot parse the place of {words[1]}")
            elif word == "UNPLACED" and words[index - 1] == "+":
                status = word
        components[words[1]] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    # Ports and the nets that they are on
    port_net = {}
    _, statements = def_section(text, "PINS", path)
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: cannot parse pin '{statement.strip()[:80]}'")
        for index, word in enumerate(words[:-1]):
            if word == "NET" and words[index - 1] == "+":
                port_net[words[1]] = words[index + 1]
    design["port_net"] = port_net

    # Net connections, up to the first option of each net
    nets = {}
    uses = {}
    _, statements = def_section(text, "NETS", path)
    for statement in statements:
        cut = HEAD_END.search(statement)
        head = statement[:cut.start()] if cut else statement
        words = head.split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            raise Unreadable(f"{path}: cannot parse net '{head.strip()[:80]}'")
        pins = []
        for index in range(2, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise Unreadable(f"{path}: cannot parse the connections of net {words[1]}")
            pins.append((words[index + 1], words[index + 2]))
        nets[words[1]] = pins
        if cut:
            use = USE_WORD.search(statement, cut.start())
            if use:
                uses[words[1]] = use.group(1)
    design["nets"] = nets
    design["uses"] = uses

    # A scan chain section, where the DEF has one
    _, statements = def_section(text, "SCANCHAINS", path, required=False)
    design["scan_chain_text"] = " ".join(statements)
    return design


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

class Check:
    def __init__(self, level, def_path, masters, sites, group_file, used=()):
        self.level = level
        self.def_path = def_path
        self.masters = masters
        self.sites = sites
        self.spec = group_file
        self.used = set(used)
        self.used_pins = {}
        self.failures = []

    def fail(self, kind, message):
        self.failures.append((kind, message))

    def run(self):
        try:
            self.design = read_def(self.def_path)
        except Unreadable as error:
            self.fail("read", str(error))
            return self
        self.units = self.design["units"]
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        for name, component in self.components.items():
            if component["master"] not in self.masters and name.startswith(SPARE_PREFIX):
                self.fail("read", f"{name}: master {component['master']} is in no LEF read")
        self.connectivity()
        self.collect_groups()
        if not self.groups:
            self.fail("groups", f"no spare groups in {self.def_path}")
        self.check_groups()
        self.check_pins()
        self.check_placement()
        self.check_spacing()
        return self

    # Each pin's net, and the nets that reach a clock or a scan pin of the level's own logic
    def connectivity(self):
        self.pin_net = {}
        self.clock_nets = {}
        self.scan_nets = {}
        for port, net in self.design["port_net"].items():
            if port.startswith("scan_"):
                self.scan_nets[net] = f"port {port}"
        for net, pins in self.nets.items():
            if self.design["uses"].get(net) == "CLOCK":
                self.clock_nets.setdefault(net, "USE CLOCK")
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if pin.startswith("scan_"):
                        self.scan_nets[net] = f"port {pin}"
                    continue
                if inst.startswith(SPARE_PREFIX):
                    continue
                component = self.components.get(inst)
                if component is None:
                    self.fail("read", f"net {net} names {inst}, which is no component")
                    continue
                master = self.masters.get(component["master"])
                if master is None:
                    continue
                if is_flop(master):
                    if pin == "CLK":
                        self.clock_nets[net] = f"{inst}/{pin}"
                    elif pin in ("SCD", "SCE"):
                        self.scan_nets[net] = f"{inst}/{pin}"
                elif is_clock_gate(master) and pin in ("CLK", "GCLK"):
                    self.clock_nets[net] = f"{inst}/{pin}"
                elif master["pins"].get(pin, {}).get("use") == "CLOCK":
                    self.clock_nets[net] = f"{inst}/{pin}"

    def collect_groups(self):
        spec = self.spec
        self.short = {master[len(STD_PREFIX):] if master.startswith(STD_PREFIX) else master: master
                      for master in spec["cells"]}
        self.tie_low, self.low_pin = spec["tie_low"]
        self.tie_high, self.high_pin = spec["tie_high"]
        allowed = set(spec["cells"]) | {self.tie_low, self.tie_high}
        self.groups = defaultdict(list)
        self.group_of = {}
        for name, component in self.components.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                self.fail("name", f"{name} does not follow spare_gNN_<cell>_<k>")
                continue
            label = "g" + match.group(1)
            self.groups[label].append(name)
            self.group_of[name] = label
            master = component["master"]
            kind = match.group(2)
            expected = {"tielo": self.tie_low, "tiehi": self.tie_high}.get(kind, self.short.get(kind))
            if master not in allowed:
                self.fail("master", f"{name} is a {master}, which the group file does not name")
            elif expected != master:
                self.fail("name", f"{name} is a {master}")
        self.cell_count = Counter(self.components[name]["master"] for name in self.group_of)

    def inputs_of(self, master):
        return signal_pins(self.masters[master], "INPUT") if master in self.masters else []

    def check_groups(self):
        spec = self.spec
        inputs = sum(len(self.inputs_of(master)) * count for master, count in spec["cells"].items())
        self.ties_needed = math.ceil(inputs / spec["tie_loads"])
        self.complete = {}
        self.centre = {}
        # Groups are numbered from 00 up, with no gap
        numbers = sorted(int(label[1:]) for label in self.groups)
        if numbers:
            width = max(len(label) - 1 for label in self.groups)
            for number in range(0, numbers[-1] + 1):
                if number not in numbers:
                    self.fail("group", f"group g{number:0{width}d} is missing "
                                       f"(groups run to g{numbers[-1]:0{width}d})")
        for label in sorted(self.groups, key=lambda text: int(text[1:])):
            members = self.groups[label]
            counts = Counter(self.components[name]["master"] for name in members)
            short = []
            for master, count in spec["cells"].items():
                if counts[master] != count:
                    short.append(f"{counts[master]} of {count} {master}")
            if counts[self.tie_low] < self.ties_needed:
                short.append(f"{counts[self.tie_low]} of {self.ties_needed} {self.tie_low}")
            if counts[self.tie_high] < 1:
                short.append(f"0 of 1 {self.tie_high}")
            if short:
                self.fail("group", f"{label} is incomplete: " + ", ".join(short))
            self.complete[label] = not short
            self.centre[label] = self.group_centre(members)

    def outline(self, name):
        component = self.components[name]
        master = self.masters.get(component["master"])
        if component["x"] is None or master is None:
            return None
        width, height = (round(size * self.units) for size in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def group_centre(self, members):
        boxes = [box for box in (self.outline(name) for name in members) if box]
        if not boxes:
            return None
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / self.units,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / self.units)

    # A spare that a metal fix has taken: at least one of its pins must have
    # left its group's ties, and its pins are listed instead of checked
    def check_used(self, name, label, master):
        moved = []
        for pin in signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT"):
            net = self.pin_net.get((name, pin))
            if net is None:
                continue
            others = [inst for inst, _ in self.nets[net] if inst != name]
            tied = all(self.group_of.get(inst) == label and self.components[inst]["master"]
                       in (self.tie_low, self.tie_high) for inst in others)
            if others and not tied:
                moved.append(f"{pin}={net}")
        if not moved:
            self.fail("used", f"{name} is listed as used but keeps its ties")
        self.used_pins[name] = moved

    # Ties, scan and clock nets, and outputs of every spare
    def check_pins(self):
        limit = self.spec["tie_loads"]
        reported = set()
        chained = set(self.design["scan_chain_text"].split())
        for name in sorted(self.used - set(self.group_of)):
            self.fail("used", f"{name} is listed as used but is no spare of the layout")
        for name, label in self.group_of.items():
            master_name = self.components[name]["master"]
            master = self.masters.get(master_name)
            if master is None:
                continue
            if name in self.used:
                self.check_used(name, label, master)
                continue
            for pin in signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    continue
                if net in self.scan_nets:
                    self.fail("scan", f"{name}/{pin} is on net {net}, which reaches {self.scan_nets[net]}")
                if net in self.clock_nets:
                    self.fail("clock", f"{name}/{pin} is on net {net}, which reaches {self.clock_nets[net]}")
            if name in chained:
                self.fail("scan", f"{name} is in the DEF's SCANCHAINS")

            # Tie cells drive their own group's inputs, or nothing
            if master_name in (self.tie_low, self.tie_high):
                out = self.low_pin if master_name == self.tie_low else self.high_pin
                net = self.pin_net.get((name, out))
                if net is None:
                    continue
                for inst, pin in self.nets[net]:
                    if (inst, pin) == (name, out) or (inst in self.used and self.group_of.get(inst) == label):
                        continue
                    if master_name == self.tie_high:
                        self.fail("tie", f"{name} is loaded by {inst}/{pin} on net {net}")
                    elif self.group_of.get(inst) != label \
                            or pin not in self.inputs_of(self.components[inst]["master"]):
                        self.fail("tie", f"{name} reaches {inst}/{pin} on net {net}, no input of {label}")
                continue

            for pin in signal_pins(master, "INPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    self.fail("input", f"{name}/{pin} has no net")
                    if pin == "CLK":
                        self.fail("clock", f"{name}/{pin} is not on a tie net of {label}")
                    continue
                drivers = [inst for inst, tie_pin in self.nets[net]
                           if tie_pin == self.low_pin and inst in self.group_of
                           and self.components[inst]["master"] == self.tie_low]
                own = [inst for inst in drivers if self.group_of[inst] == label]
                if not own:
                    driver = f"tie cells of other groups ({', '.join(drivers)})" if drivers \
                        else "no tie cell of its group"
                    self.fail("input", f"{name}/{pin} is on net {net}, driven by {driver}")
                    if pin == "CLK":
                        self.fail("clock", f"{name}/{pin} is not on a tie net of {label}")
                elif len(self.nets[net]) - len(drivers) > limit and net not in reported:
                    reported.add(net)
                    self.fail("input", f"tie net {net} has {len(self.nets[net]) - len(drivers)} loads, "
                                       f"more than {limit}")
            for pin in signal_pins(master, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    continue
                others = [f"{inst}/{other}" for inst, other in self.nets[net] if (inst, other) != (name, pin)]
                if others:
                    self.fail("output", f"{name}/{pin} drives net {net} with {', '.join(others[:3])}"
                                        + (f" and {len(others) - 3} more" if len(others) > 3 else ""))

    def check_placement(self):
        for name in self.group_of:
            status = self.components[name]["status"]
            if status != "FIXED":
                self.fail("fixed", f"{name} is {status}")

    # ------------------------------------------------------------------------
    # Spacing
    # ------------------------------------------------------------------------

    def row_points(self):
        step = round(ROW_STEP_UM * self.units)
        xs, ys = [], []
        for site, x, y, count_x, count_y, step_x, step_y in self.design["rows"]:
            if site not in self.sites:
                self.fail("read", f"row site {site} is in no LEF read")
                continue
            site_width = round(self.sites[site][0] * self.units)
            end = x + (count_x - 1) * step_x + site_width
            line = numpy.append(numpy.arange(x, end, step), end)
            for index in range(count_y):
                xs.append(line)
                ys.append(numpy.full(line.shape, y + index * step_y))
        if not xs:
            return numpy.zeros(0), numpy.zeros(0)
        return numpy.concatenate(xs) / self.units, numpy.concatenate(ys) / self.units

    # Nearest and second nearest complete group of every point
    def nearest(self, xs, ys):
        labels = [label for label in sorted(self.centre) if self.complete.get(label) and self.centre[label]]
        best = numpy.full(xs.shape, numpy.inf)
        second = numpy.full(xs.shape, numpy.inf)
        which = numpy.full(xs.shape, -1)
        for index, label in enumerate(labels):
            centre_x, centre_y = self.centre[label]
            distance = numpy.abs(xs - centre_x) + numpy.abs(ys - centre_y)
            closer = distance < best
            second = numpy.where(closer, best, numpy.minimum(second, distance))
            which = numpy.where(closer, index, which)
            best = numpy.where(closer, distance, best)
        return labels, best, second, which

    def check_spacing(self):
        self.spacing = {}
        limit = self.spec["limit"]
        registers = sorted(name for name, component in self.components.items()
                           if not name.startswith(SPARE_PREFIX) and component["x"] is not None
                           and component["master"] in self.masters
                           and is_flop(self.masters[component["master"]]))
        if not registers:
            self.fail("read", f"no placed register in {self.def_path}")
        row_x, row_y = self.row_points()
        register_x = numpy.array([self.components[name]["x"] for name in registers], dtype=float) / self.units
        register_y = numpy.array([self.components[name]["y"] for name in registers], dtype=float) / self.units
        self.points = {"register": (register_x, register_y, registers), "row point": (row_x, row_y, None)}
        if not any(self.complete.values()):
            if self.groups:
                self.fail("spacing", "no complete group to measure from")
            return
        for kind, (xs, ys, names) in self.points.items():
            if not len(xs):
                continue
            labels, best, second, which = self.nearest(xs, ys)
            far = int(numpy.argmax(best))
            place = f"{names[far]} at" if names else "at"
            self.spacing[kind] = {"distance": float(best[far]), "group": labels[which[far]],
                                  "where": f"{place} ({xs[far]:.2f}, {ys[far]:.2f})",
                                  "over": int(numpy.count_nonzero(best > limit)), "count": len(xs),
                                  "labels": labels, "best": best, "second": second, "which": which}
            if best[far] > limit:
                self.fail("spacing", f"{kind}s beyond {limit:g} um of a complete group: "
                                     f"{self.spacing[kind]['over']} of {len(xs)}, the farthest "
                                     f"{best[far]:.1f} um from {labels[which[far]]}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def report(self):
        lines = [f"Spare cells of {self.level} in {self.def_path}", ""]
        if hasattr(self, "groups"):
            spec = self.spec
            groups = len(self.groups)
            lines.append(f"{'cell':<20} {'a group':>8} {'count':>7} {'expected':>9}")
            expected = dict(spec["cells"])
            expected[self.tie_low] = self.ties_needed
            expected[self.tie_high] = 1
            for master in list(expected) + sorted(set(self.cell_count) - set(expected)):
                lines.append(f"{master:<20} {expected.get(master, 0):>8} {self.cell_count[master]:>7} "
                             f"{expected.get(master, 0) * groups:>9}")
            lines.append(f"{'total':<20} {sum(expected.values()):>8} {sum(self.cell_count.values()):>7} "
                         f"{sum(expected.values()) * groups:>9}")
            lines.append("")
            lines.append(f"{'group':<8} {'x um':>9} {'y um':>9} {'cells':>6}  complete")
            for label in sorted(self.groups, key=lambda text: int(text[1:])):
                centre = self.centre.get(label)
                where = f"{centre[0]:>9.2f} {centre[1]:>9.2f}" if centre else f"{'-':>9} {'-':>9}"
                lines.append(f"{label:<8} {where} {len(self.groups[label]):>6}  "
                             f"{'yes' if self.complete.get(label) else 'no'}")
            lines.append("")
        if self.used:
            lines.append(f"Spares used by a metal fix: {len(self.used)}, the rest tied as placed")
            for name in sorted(self.used_pins):
                lines.append(f"  {name:<32} {self.group_of[name]:<5} {' '.join(self.used_pins[name])}")
            lines.append("")
        if getattr(self, "spacing", None):
            limit = self.spec["limit"]
            lines.append(f"Distance (x plus y) to the nearest complete group, limit {limit:g} um")
            for kind, result in self.spacing.items():
                verdict = "pass" if result["distance"] <= limit else "FAIL"
                lines.append(f"  farthest {kind:<9} {result['distance']:>7.1f} um from {result['group']:<5} "
                             f"{result['where']} um  ({result['count']} checked)  {verdict}")
            lines.append("")
        by_kind = defaultdict(list)
        for kind, message in self.failures:
            by_kind[kind].append(message)
        for kind in KINDS:
            messages = by_kind[kind]
            for message in messages[:LISTED]:
                lines.append(f"FAIL {kind}: {message}")
            if len(messages) > LISTED:
                lines.append(f"FAIL {kind}: and {len(messages) - LISTED} more")
        lines.append("SPARES FAIL" if self.failures else "SPARES PASS")
        return lines


def write_report(path, lines):
    if path:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError:
            return False
    return True


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

EDIT_KINDS = {"remove": 1, "untie": 2, "connect": 3, "unfix": 1, "move": 2}


def read_edits(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    edits = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or words[1] not in EDIT_KINDS or len(words) != EDIT_KINDS[words[1]] + 3 \
                or words[-1] not in KINDS:
            raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
        edits.append({"case": words[0], "edit": words[1], "arguments": words[2:-1], "reason": words[-1]})
    if not edits:
        raise Unreadable(f"{path} holds no edit")
    return edits


class Editor:
    def __init__(self, check):
        self.check = check
        try:
            with open(check.def_path) as handle:
                self.original = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {check.def_path} ({error.strerror})")
        self.target = min((label for label, complete in check.complete.items() if complete),
                          key=lambda text: int(text[1:]))

    # The target group's first cell of a type, by the name's own cell part
    def spare(self, short):
        names = sorted((name for name in self.check.groups[self.target]
                        if SPARE_NAME.match(name).group(2) == short),
                       key=lambda name: int(SPARE_NAME.match(name).group(3)))
        if not names:
            raise Unreadable(f"{self.target} has no {short}")
        return names[0]

    # The first net of a class between cells of the level's own logic: a scan
    # chain link, a register's clock, or a signal that no tie cell drives
    def net_of_class(self, kind):
        check = self.check
        if kind not in ("scan", "clock", "signal"):
            raise Unreadable(f"no net class {kind}")
        ties = (check.tie_low, check.tie_high)
        for net, pins in check.nets.items():
            if any(inst == "PIN" or inst.startswith(SPARE_PREFIX) for inst, _ in pins) or len(pins) < 2:
                continue
            masters = [check.components[inst]["master"] for inst, _ in pins]
            flop_pins = {pin for (_, pin), master in zip(pins, masters)
                         if master in check.masters and is_flop(check.masters[master])}
            if kind == "scan" and "SCD" in flop_pins:
                return net
            if kind == "clock" and "CLK" in flop_pins:
                return net
            if kind == "signal" and net not in check.clock_nets and net not in check.scan_nets \
                    and not any(master in ties for master in masters):
                return net
        raise Unreadable(f"no {kind} net to connect to")

    @staticmethod
    def section_span(text, name):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        end = text.find(f"\nEND {name}", start.end())
        return start.start(), end

    def disconnect(self, text, inst, pin):
        start, end = self.section_span(text, "NETS")
        pattern = re.compile(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)")
        match = pattern.search(text, start, end)
        if not match:
            return text, False
        return text[:match.start()] + text[match.end():].lstrip(" "), True

    def connect(self, text, net, inst, pin):
        start, end = self.section_span(text, "NETS")
        match = re.compile(rf"^\s*-\s+{re.escape(net)}(?=\s)", re.M).search(text, start, end)
        if not match:
            raise Unreadable(f"net {net} not found")
        return text[:match.end()] + f" ( {inst} {pin} )" + text[match.end():]

    def component(self, text, name, change):
        start, end = self.section_span(text, "COMPONENTS")
        match = re.compile(rf"^\s*-\s+{re.escape(name)}\s[^;]*;\n?", re.M).search(text, start, end)
        if not match:
            raise Unreadable(f"component {name} not found")
        return text[:match.start()] + change(match.group(0)) + text[match.end():]

    # The group whose loss leaves the farthest register or row point
    def critical_group(self):
        worst = None
        for kind, result in self.check.spacing.items():
            best, second, which = result["best"], result["second"], result["which"]
            for index, label in enumerate(result["labels"]):
                lost = which == index
                without = max(float(numpy.max(best[~lost])) if numpy.any(~lost) else 0.0,
                              float(numpy.max(second[lost])) if numpy.any(lost) else 0.0)
                if worst is None or without > worst[0]:
                    worst = (without, label)
        if worst is None or worst[0] <= self.check.spec["limit"]:
            raise Unreadable("no single group leaves a point beyond the spacing when it is moved")
        return worst[1]

    def apply(self, edit):
        text = self.original
        arguments = edit["arguments"]
        kind = edit["edit"]
        units = self.check.units
        if kind == "remove":
            name = self.spare(arguments[0])
            text = self.component(text, name, lambda line: "")
            count = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
            text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
            master = self.check.masters[self.check.components[name]["master"]]
            for pin in master["pins"]:
                text, _ = self.disconnect(text, name, pin)
            return f"{name} removed", text
        if kind == "untie":
            name = self.spare(arguments[0])
            text, found = self.disconnect(text, name, arguments[1])
            if not found:
                raise Unreadable(f"{name}/{arguments[1]} is on no net")
            return f"{name}/{arguments[1]} disconnected", text
        if kind == "connect":
            name = self.spare(arguments[0])
            net = self.net_of_class(arguments[2])
            text, _ = self.disconnect(text, name, arguments[1])
            text = self.connect(text, net, name, arguments[1])
            return f"{name}/{arguments[1]} on {arguments[2]} net {net}", text
        if kind == "unfix":
            name = self.spare(arguments[0])
            text = self.component(text, name, lambda line: line.replace("+ FIXED", "+ PLACED"))
            return f"{name} PLACED", text
        if kind == "move":
            label = self.critical_group()
            shift_x, shift_y = (round(float(value) * units) for value in arguments)

            def moved(line):
                match = re.search(r"\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not match:
                    raise Unreadable(f"a cell of {label} is not FIXED")
                return (line[:match.start()] + f"+ FIXED ( {int(match.group(1)) + shift_x} "
                        f"{int(match.group(2)) + shift_y} )" + line[match.end():])
            for name in self.check.groups[label]:
                text = self.component(text, name, moved)
            return f"{label} moved by ({arguments[0]}, {arguments[1]}) um", text
        raise Unreadable(f"unknown edit {kind}")


def run_bad(args, masters, sites, spec):
    lines = []

    def say(message):
        print(message)
        lines.append(message)

    base = Check(args.level, args.def_file, masters, sites, spec).run()
    base_kinds = {kind for kind, _ in base.failures}
    verdict = f"SPARES FAIL ({', '.join(sorted(base_kinds))})" if base_kinds else "SPARES PASS"
    say(f"spares: unedited {args.def_file}: {verdict}")
    if base_kinds & {"read", "groups"} or not any(getattr(base, "complete", {}).values()):
        for kind, message in base.failures[:LISTED]:
            say(f"FAIL {kind}: {message}")
        say("spares: the bad cases need a layout with a complete spare group")
        return lines, False
    try:
        edits = read_edits(args.edits)
        editor = Editor(base)
    except Unreadable as error:
        say(f"spares: {error}")
        return lines, False
    try:
        os.makedirs(args.scratch, exist_ok=True)
    except OSError as error:
        say(f"spares: cannot make {args.scratch} ({error.strerror})")
        return lines, False
    refused = 0
    for edit in edits:
        case, reason = edit["case"], edit["reason"]
        if reason in base_kinds:
            say(f"spares: {case} cannot be refused for '{reason}', which the unedited layout already fails")
            continue
        try:
            change, text = editor.apply(edit)
        except Unreadable as error:
            say(f"spares: {case} could not be made ({error})")
            continue
        path = os.path.join(args.scratch, f"{case}.def")
        try:
            with open(path, "w") as handle:
                handle.write(text)
        except OSError as error:
            say(f"spares: {case} could not be written to {path} ({error.strerror})")
            continue
        del text
        result = Check(args.level, path, masters, sites, spec).run()
        own = [message for kind, message in result.failures if kind == reason]
        if own:
            refused += 1
            say(f"spares: {case} ({change}) refused: FAIL {reason}: {own[0]}")
            os.remove(path)
        else:
            kinds = sorted({kind for kind, _ in result.failures}) or ["none"]
            say(f"spares: {case} ({change}) was not refused for '{reason}' "
                f"(failures: {', '.join(kinds)}, copy kept in {path})")
    say(f"spares: {refused} of {len(edits)} bad cases refused for their own reason")
    return lines, refused == len(edits)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a level's final layout")
    parser.add_argument("level", help="acq_cluster or acq_top")
    parser.add_argument("--def", dest="def_file", help="final DEF (build/LEVEL/final/LEVEL.def)")
    parser.add_argument("--lef", action="append", help="cell LEF, may be repeated")
    parser.add_argument("--groups", default=os.path.join(ROOT, "flow/common/spare_group.txt"),
                        help="group make-up, ties and spacing")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--bad", action="store_true", help="edited copies of the DEF must each be refused")
    parser.add_argument("--edits", default=os.path.join(ROOT, "tests/cases/spares_bad/edits.txt"),
                        help="edits for --bad")
    parser.add_argument("--scratch", help="folder for the edited copies (build/LEVEL/spares/bad)")
    parser.add_argument("--used", help="file naming the spares that a metal fix has taken, one a line")
    args = parser.parse_args()
    args.def_file = args.def_file or f"build/{args.level}/final/{args.level}.def"
    args.scratch = args.scratch or f"build/{args.level}/spares/bad"
    if not args.lef:
        flow_home = os.environ.get("FLOW_HOME")
        if flow_home:
            args.lef = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    started = time.time()

    try:
        if not args.lef:
            raise Unreadable("no LEF given and FLOW_HOME is not set")
        masters, sites = read_lef(args.lef)
        spec = read_group_file(args.groups, args.level)
    except Unreadable as error:
        lines = [f"FAIL read: {error}", "SPARES FAIL"]
        print("\n".join(lines))
        write_report(args.report, lines)
        return 1

    if args.bad:
        lines, refused = run_bad(args, masters, sites, spec)
        lines.append("SPARES BAD CASES REFUSED" if refused else "SPARES FAIL")
        if not write_report(args.report, lines):
            print(f"spares: cannot write {args.report}")
            lines[-1] = "SPARES FAIL"
        print(lines[-1])
        return 0 if lines[-1] == "SPARES BAD CASES REFUSED" else 1

    used = []
    if args.used:
        try:
            with open(args.used) as handle:
                used = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            lines = [f"FAIL read: {error}", "SPARES FAIL"]
            print("\n".join(lines))
            write_report(args.report, lines)
            return 1
        if not used:
            lines = [f"FAIL read: {args.used} names no spare", "SPARES FAIL"]
            print("\n".join(lines))
            write_report(args.report, lines)
            return 1

    check = Check(args.level, args.def_file, masters, sites, spec, used).run()
    lines = check.report()
    lines.insert(-1, f"spares: {time.time() - started:.1f} s, report {args.report or 'not written'}")
    if not write_report(args.report, lines):
        lines[-1:] = [f"FAIL read: cannot write {args.report}", "SPARES FAIL"]
    print("\n".join(lines))
    return 0 if lines[-1] == "SPARES PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
