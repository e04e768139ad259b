#!/usr/bin/env python3
# ============================================================================
# chains.py  scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_ports(path):
    """Port directions and ranges of every module in a file."""
    ports = {}
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        table = {}
        for statement in match.group(2).split(";"):
            declaration = PORT_DECLARATION.match(statement)
            if not declaration:
                continue
            direction, _, msb, lsb, names = declaration.groups()
            width = None if msb is None else (int(msb), int(lsb))
            for port in names.split(","):
                port = port.strip().split()[-1] if port.strip() else ""
                if port:
                    table[port.lstrip("\\")] = (direction, width)
        ports[name] = table
    return ports


def bit_range(width):
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    """One flat module: instances, their pin nets, assigns and ports."""

    def __init__(self, path, top, library):
        self.top = top
        self.library = library
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ChainError(f"no module {top} in {path}")
        body = match.group(1)
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            self.statement(statement)

    def statement(self, statement):
        tokens = TOKEN.findall(statement)
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                key = self.name_key(name)
                self.widths[key] = width
                if head != "wire":
                    self.ports[key] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            if len(left) != len(right):
                raise ChainError(f"assign of unequal widths: {statement.strip()}")
            self.assigns.extend(zip(left, right))
            return
        cell = head.lstrip("\\")
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(":
            raise ChainError(f"unread statement: {statement.strip()[:80]}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(tokens[start + 1:end])
            declared = self.library.get(cell, {}).get(pin)
            if declared and declared[1] is not None:
                indices = bit_range(declared[1])
                if len(indices) != len(bits):
                    raise ChainError(f"{name}.{pin}: {len(bits)} bits for {len(indices)}")
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = bit
            elif bits:
                pins[pin] = bits[0]
            position = end + 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.instances[name] = (cell, pins)

    @staticmethod
    def name_key(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens):
        """Bits of a net expression, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size = int(token.split("'")[0])
                value = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
                bits.extend([f"const:{value[-1]}"] * size)
                position += 1
                continue
            key = self.name_key(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
                bits.append(f"{key}[{tokens[position + 2]}]")
                position += 4
                continue
            width = self.widths.get(key)
            if width is not None and not token.startswith("\\"):
                bits.extend(f"{key}[{index}]" for index in bit_range(width))
            else:
                bits.append(key)
            position += 1
        return bits


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_df")
LATCHES = re.compile(r"^sg13g2_dl[lh]")
SPARE_NAME = re.compile(r"^spare_g\d+_")


def loads_by_net(netlist):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = netlist.library.get(cell, {}).get(pin.split("[")[0], ("input", None))[0]
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        width = netlist.widths.get(port)
        if width is None:
            loads.setdefault(port, []).append(("port", port))
        else:
            for index in bit_range(width):
                loads.setdefault(f"{port}[{index}]", []).append(("port", f"{port}[{index}]"))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append(("assign", left))
    return loads


def scan_sinks(netlist, loads, net, blocks):
    """Scan inputs reached from a net through buffers, delay cells, inverters and assigns."""
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in loads.get(current, []):
            if owner == "assign":
                pending.append((pin, inversions))
                continue
            if owner == "port":
                if pin.startswith("scan_out["):
                    sinks.append(("out", pin, inversions))
                continue
            cell, pins = netlist.instances[owner]
            if PASS_CELLS.match(cell) and pin == "A":
                pending.append((pins.get("X"), inversions))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inversions + 1))
            elif SCAN_FLOPS.match(cell) and pin == "SCD":
                sinks.append(("flop", owner, inversions))
            elif LATCHES.match(cell) and pin == "D":
                sinks.append(("lockup", owner, inversions))
            elif cell in blocks and pin.startswith("scan_in["):
                sinks.append(("block", (owner, pin), inversions))
    return sinks


def trace(netlist, blocks):
    """Every chain from scan_in[i]: its output, flops, lockup latches and inversions."""
    loads = loads_by_net(netlist)
    width = netlist.widths.get("scan_in")
    if width is None or netlist.widths.get("scan_out") != width:
        raise ChainError(f"{netlist.top}: scan_in and scan_out must be buses of one width")
    chains = []
    chained = set()
    errors = []
    for index in sorted(bit_range(width)):
        net = f"scan_in[{index}]"
        flops = 0
        lockups = 0
        inversions = 0
        members = []
        try:
            while True:
                sinks = scan_sinks(netlist, loads, net, blocks)
                if len(sinks) != 1:
                    where = ", ".join(str(sink[1]) for sink in sinks[:4]) or "nothing"
                    raise ChainError(f"chain {index} broken after {flops} flops: net {net} "
                                     f"reaches {len(sinks)} scan inputs ({where})")
                kind, target, parity = sinks[0]
                inversions += parity
                if kind == "out":
                    output = int(target[len("scan_out["):-1])
                    break
                if kind == "block":
                    owner, pin = target
                    cell, pins = netlist.instances[owner]
                    inner = blocks[cell][int(pin[len("scan_in["):-1])]
                    flops += inner["flops"]
                    lockups += inner["lockups"]
                    inversions += inner["inversions"]
                    members.append(f"{owner}/{pin}")
                    net = pins.get(f"scan_out[{inner['output']}]")
                    continue
                if target in chained:
                    raise ChainError(f"chain {index} meets {target} a second time")
                chained.add(target)
                cell, pins = netlist.instances[target]
                if kind == "flop":
                    flops += 1
                else:
                    lockups += 1
                members.append(target)
                net = pins.get("Q")
                if net is None:
                    raise ChainError(f"chain {index} ends at {target}, whose Q is open")
            chains.append({"chain": index, "output": output, "flops": flops, "lockups": lockups,
                           "inversions": inversions % 2, "first": members[0] if members else "",
                           "last": members[-1] if members else ""})
        except ChainError as error:
            errors.append(str(error))

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOPS.match(cell)]
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOPS.match(cell)]
    # Spare flops stand outside the chains until a metal fix uses them, and
    # then their output is connected
    spares = [name for name in scan_flops
              if SPARE_NAME.match(name) and not netlist.instances[name][1].get("Q")]
    unchained = [name for name in scan_flops if name not in chained and name not in spares]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    for chain in chains:
        if chain["output"] != chain["chain"]:
            errors.append(f"chain {chain['chain']} ends at scan_out[{chain['output']}]")
    return chains, len(scan_flops) - len(spares), len(spares), errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell or macro models")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hard block")
    parser.add_argument("--report", required=True, help="table of the chains")
    parser.add_argument("--lengths", required=True, help="one line a chain: flops, inversion")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.library:
        library.update(module_ports(path))

    blocks = {}
    failed = False
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        library.update(module_ports(path))
        block_chains, _, _, errors = trace(Netlist(path, module, library), {})
        for error in errors:
            print(f"chains: {module}: {error}", file=sys.stderr)
            failed = True
        blocks[module] = {chain["chain"]: chain for chain in block_chains}

    netlist = Netlist(arguments.netlist, arguments.top, library)
    chains, scan_flops, spare_flops, errors = trace(netlist, blocks)
    for error in errors:
        print(f"chains: {arguments.top}: {error}", file=sys.stderr)
        failed = True

    with open(arguments.report, "w") as report:
        report.write(f"{'chain':<6}{'output':>7}{'flops':>7}{'lockups':>9}{'inverted':>10}  first, last\n")
        for chain in chains:
            report.write(f"{chain['chain']:<6}{chain['output']:>7}{chain['flops']:>7}{chain['lockups']:>9}"
                         f"{chain['inversions']:>10}  {chain['first']}, {chain['last']}\n")
        report.write(f"scan flops of {arguments.top} itself: {scan_flops}\n")
        report.write(f"spare scan flops outside the chains: {spare_flops}\n")
    with open(arguments.lengths, "w") as lengths:
        for chain in chains:
            lengths.write(f"{chain['flops']:x} {chain['inversions']:x}\n")

    if failed or not chains:
        print("chains: FAIL", file=sys.stderr)
        return 1
    longest = max(chain["flops"] for chain in chains)
    print(f"chains: {len(chains)} chains of {arguments.top}, longest {longest} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
