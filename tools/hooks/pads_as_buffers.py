#!/usr/bin/env python3
# Signal pads as plain wires for the equivalence check

# The checker leaves the output of an input pad free, because the pad pin is an inout,
# so test_mode and scan_en held at the ports would not reach the logic. Each signal
# pad is replaced by an assignment in the same direction, in every netlist of a job.
import re
import sys

PAD = re.compile(r"^\s*(sg13g2_IOPad(?:In|Out30mA))\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
BOND = re.compile(r"^\s*bondpad_\w+\s+(\\\S+|\S+)\s*\(.*?\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)

for path in sys.argv[1:]:
    with open(path) as netlist:
        text = netlist.read()
    count = 0

    def replace(match):
        global count
        # An escaped name ends at white space, so it keeps one
        pins = {name: net + " " if net.startswith("\\") else net for name, net in PIN.findall(match.group(3))}
        if match.group(1) == "sg13g2_IOPadIn":
            inner, outer = pins.get("p2c"), pins.get("pad")
            statement = f"  assign {inner} = {outer};"
        else:
            inner, outer = pins.get("c2p"), pins.get("pad")
            statement = f"  assign {outer} = {inner};"
        if not inner or not outer:
            sys.exit(f"pads: {path}: pad {match.group(2)} has no net on a signal pin")
        count += 1
        return statement

    # Drop the bond pads, whose inout pin on each port would drive it in the checker's view
    text, bonds = BOND.subn("", text)

    # Move each assignment to the end of its module, after every declaration
    pieces = []
    pending = []
    position = 0
    for match in PAD.finditer(text):
        pieces.append(text[position:match.start()])
        pending.append(replace(match))
        position = match.end()
        end = text.find("endmodule", position)
        next_pad = PAD.search(text, position)
        if next_pad is None or next_pad.start() > end:
            pieces.append(text[position:end] + "\n".join(pending) + "\n")
            pending = []
            position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    if count == 0:
        sys.exit(f"pads: {path}: no signal pad found")
    with open(path, "w") as netlist:
        netlist.write(text)
    print(f"pads: {path}: {count} signal pads taken as wires, {bonds} bond pads left out")
