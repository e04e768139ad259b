#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py  faulty netlist copies for the checks' bad cases
# ============================================================================

import re
import sys

USAGE = "netlist_edit.py SOURCE.v TARGET.v EDITS"


def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    escaped = re.escape("\\" + name) + r"\s+\("
    plain = r"\s" + re.escape(name) + r"\s*\("
    for pattern in (escaped, plain):
        match = re.search(pattern, text)
        if match:
            start = text.rfind("\n", 0, match.start()) + 1
            end = text.index(");", match.end()) + 2
            return start, end
    raise SystemExit(f"netlist_edit: no instance {name}")


def pin_net(statement, pin):
    match = re.search(r"\." + re.escape(pin) + r"\((.*?)\)", statement, re.S)
    if not match:
        raise SystemExit(f"netlist_edit: no pin {pin} in {statement.split('(')[0].strip()}")
    return match


def main():
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    source, target, edits = sys.argv[1:]
    text = open(source).read()
    declarations = []
    assigns = []

    for number, line in enumerate(open(edits), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        operation = words[0]

        # tie INSTANCE PIN 0|1: the pin leaves its net for a constant
        if operation == "tie" and len(words) == 4 and words[3] in ("0", "1"):
            start, end = instance_span(text, words[1])
            statement = text[start:end]
            match = pin_net(statement, words[2])
            statement = statement[:match.start(1)] + f"1'b{words[3]}" + statement[match.end(1):]
            text = text[:start] + statement + text[end:]
            print(f"netlist_edit: {words[1]} {words[2]} tied to {words[3]}")
            continue

        # bypass INSTANCE INPUT OUTPUT: the cell is left out, and the loads of
        # its output take the net of its input
        if operation == "bypass" and len(words) == 4:
            start, end = instance_span(text, words[1])
            statement = text[start:end]
            output = pin_net(statement, words[3])
            output_net = output.group(1).strip()
            open_net = f"netlist_edit_open_{number}"
            statement = statement[:output.start(1)] + open_net + statement[output.end(1):]
            input_pin = pin_net(statement, words[2])
            input_net = input_pin.group(1).strip()
            statement = statement[:input_pin.start(1)] + "1'b0" + statement[input_pin.end(1):]
            text = text[:start] + statement + text[end:]
            declarations.append(f" wire {open_net};\n")
            assigns.append(f" assign {output_net} = {input_net} ;\n")
            print(f"netlist_edit: {words[1]} bypassed from {words[2]} to {words[3]}")
            continue

        raise SystemExit(f"netlist_edit: {edits}:{number}: not an edit: {line.strip()}")

    header_end = text.index(");", text.index("module ")) + 2
    text = text[:header_end] + "\n" + "".join(declarations) + text[header_end:]
    module_end = text.index("endmodule", header_end)
    text = text[:module_end] + "".join(assigns) + text[module_end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
