#!/usr/bin/env python3
# Release 1.4.1 netlist change on spare cells
#
# The patched dpp_regs.sv adds, per status counter i (gen_counter, i = 0 to 4):
#
#   assign read_clear[i] = read_capture && read_address == 8'h10 + 8'(i);
#   .enable     (counter_event[i] || clear_counters || read_clear[i]),
#   end else if (read_clear[i]) begin
#       value <= {15'd0, counter_event[i]};
#
# and to the read decode:
#
#   localparam logic [15:0] REVISION  = 16'h0001;
#   8'h1A:   read_result = REVISION;
#
# with, unchanged, read_address = payload[7:0], read_capture = read_waiting &&
# read_wait_count == 3'd0, clear_counters = run_strobe && payload[3] and counter_event =
# {error_strobe, missing_pair, frame_error_b, frame_error_a, drop_event}.
#
# In the gates of the base netlist this becomes, with p = payload and c = clear_counters:
#
#   read_upper_n  = !(read_capture && p[7:4] == 4'h1)      AND4 of literals, NAND2
#   read_clear[i] = !read_upper_n && p[3:0] == i           NAND4 of literals, NOR2
#   clear[i]      = c || read_clear[i]                     OR2, and an inverter for its complement
#   gate_clear[i] = c && !read_clear[i]                    NOR2 of !c and read_clear[i]
#
# Counter i keeps its logic, but every pin of its D cone that reads the clear (c or !c, from
# the clear tree or as a term of the two registers) is moved to clear[i] or its complement.
# This keeps the old function while read_clear[i] is 0 and gives 0 otherwise. The gate
# enable's OR2 takes gate_clear[i] in place of c, so that it gives counter_event[i] alone
# during a read, and a new OR2 with read_clear[i] drives the clock gate: event | c | read.
# A MUX2 at value[0]'s D pin then loads the event: read_clear[i] ? enable OR : old D.
#
# For each bit b that is set in REVISION, read_value[b]'s D pin gets an OR2 with
#   revision_hit = p[7:0] == 8'h1A                         NAND4 of literals twice, NOR2
# which adds nothing to read_result at any other address, because 0x1A read 0 before.
#
# The script finds each RTL line above in the patched dpp_regs.sv, takes the addresses and
# REVISION from them, and stops if one is missing. Literals come from existing buffered or
# inverted copies of a signal where there are any, and an inverter otherwise. Gates of a
# kind that the spare pool lacks are built of other kinds. Each gate takes the free spare of
# its kind with the shortest wire to the logic it joins, by the DEF's positions. A check by
# random vectors then compares every register, gate and port pin behind the edit with the
# equations above.

import argparse
import collections
import math
import os
import random
import re
import sys

SCOPE = "u_core.u_regs"
WIDTH = 4096
# Wire length (um) that a buffer or inverter on a tapped copy is taken to cost, and the reach
# (um) within which a gate looks for a better spare
STAGE_LENGTH = 100.0
SEARCH = 400.0
# Length (um) that a tapped net, or a spare's tie net, with wire above the change's top layer
# is taken to cost, since its reroute then changes a mask above that layer
UPPER_LENGTH = 300.0
# Weight of wire added to an existing net against wire of a new one: the existing net's own
# cell drives it, and its other loads see the delay
TAP_WEIGHT = 3.0


def fail(message):
    raise SystemExit(f"eco_change: {message}")


# Cell functions from Liberty
class Library:
    def __init__(self, liberty_files, lef_files):
        self.functions = {}
        self.directions = collections.defaultdict(dict)
        self.sequential = set()
        self.sizes = {}
        self.max_fanout = None
        for path in liberty_files:
            self._read_liberty(path)
        for path in lef_files:
            self._read_lef(path)
        if self.max_fanout is None:
            fail("no default_max_fanout in the Liberty files")

    def _read_liberty(self, path):
        cell = pin = None
        for line in open(path):
            text = line.strip()
            match = re.match(r"default_max_fanout\s*:\s*([\d.]+)", text)
            if match and self.max_fanout is None:
                self.max_fanout = int(float(match.group(1)))
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                self.sequential.add(cell)
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin:
                self.directions[cell][pin] = match.group(1).upper()
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin:
                self.functions.setdefault(cell, {})[pin] = match.group(1)

    def _read_lef(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                self.directions[macro].setdefault(pin, words[1].rstrip(";").upper())
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(pin, "INPUT") == "OUTPUT"

    def combinational(self, cell):
        """Output pin and evaluator of a combinational cell, or None."""
        if cell in self.sequential or cell not in self.functions:
            return None
        outputs = [pin for pin in self.functions[cell] if self.is_output(cell, pin)]
        if len(outputs) != 1:
            return None
        inputs = {pin for pin, way in self.directions[cell].items() if way == "INPUT"}
        text = self.functions[cell][outputs[0]]
        names = set(re.findall(r"[A-Za-z_]\w*", text))
        if not names <= inputs:
            return None
        return outputs[0], compile_function(text)


def compile_function(text):
    """Turn a Liberty function into a callable on bit vectors held as Python integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"cannot read the function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"cannot read the function {text}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ evaluate(node[1], values, mask)
        left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


# Flat gate netlist
class Netlist:
    def __init__(self, library, instances):
        self.library = library
        self.instances = instances
        self.index()

    @classmethod
    def read(cls, library, path):
        text = open(path).read()
        instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = pin.group(2).strip()
                if net:
                    pins[pin.group(1)] = net.lstrip("\\")
            instances[name.lstrip("\\")] = (cell, pins)
        if not instances:
            fail(f"no cells read from {path}")
        return cls(library, instances)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.library.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def copy(self):
        return Netlist(self.library, {name: (cell, dict(pins)) for name, (cell, pins) in self.instances.items()})

    def cell(self, name):
        return self.instances[name][0]

    def net_of(self, name, pin):
        return self.instances[name][1].get(pin)

    def find(self, pattern):
        found = sorted(name for name in self.instances if re.match(pattern, name))
        return found

    def follower(self, name):
        """For a buffer or inverter: (input pin, output pin, inverting), else None."""
        cell = self.cell(name)
        gate = self.library.combinational(cell)
        if gate is None:
            return None
        inputs = [pin for pin, way in self.library.directions[cell].items() if way == "INPUT"]
        if len(inputs) != 1:
            return None
        output, function = gate
        result = function({inputs[0]: 0b10}, 0b11)
        if result == 0b10:
            return inputs[0], output, False
        if result == 0b01:
            return inputs[0], output, True
        return None

    def copies(self, net, depths=None):
        """Nets that carry this net's signal through buffers and inverters, with polarity.

        If a dictionary is given, it gets the number of cells between the net and each copy.
        """
        found = {net: True}
        depth = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            for name, pin in self.loads.get(current, []):
                way = self.follower(name)
                if way is None or way[0] != pin:
                    continue
                target = self.net_of(name, way[1])
                if target and target not in found:
                    found[target] = found[current] ^ way[2]
                    depth[target] = depth[current] + 1
                    queue.append(target)
        if depths is not None:
            depths.update(depth)
        return found

    def evaluate(self, net, sources, mask, cache):
        """Value of a net over the random vectors, sources given by net name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if len(stack) > len(self.driver) + 1:
                fail(f"a combinational loop runs through {current}")
            driver = self.driver.get(current)
            gate = self.library.combinational(self.cell(driver[0])) if driver else None
            if gate is None:
                cache[current] = sources(current)
                stack.pop()
                continue
            cell, pins = self.instances[driver[0]]
            inputs = {pin: pins.get(pin) for pin, way in self.library.directions[cell].items() if way == "INPUT"}
            missing = [value for value in inputs.values() if value is not None and value not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: cache[value] if value is not None else 0 for pin, value in inputs.items()}
            cache[current] = gate[1](values, mask)
            stack.pop()
        return cache[net]

    def fanout_sinks(self, nets):
        """Pins of non-combinational cells reached from these nets through logic."""
        sinks = set()
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                gate = self.library.combinational(self.cell(name))
                if gate is None:
                    sinks.add((name, pin))
                else:
                    output = self.net_of(name, gate[0])
                    if output:
                        queue.append(output)
        return sinks


# Placement and wire layers from the DEF
def read_def(path, library):
    """Centre of each placed cell, and the routing layers of each net's wire."""
    centres = {}
    layers = collections.defaultdict(set)
    section = None
    net = None
    units = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = placed.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = library.sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1].replace("\\", "")
                match = re.search(r"(?:ROUTED|NEW) (\w+) ", line)
                if match and net:
                    layers[net].add(match.group(1))
    if not centres:
        fail(f"no placed components in {path}")
    return centres, layers


# The change of function, read from the patched RTL
def read_rtl(path):
    text = open(path).read()
    lines = text.splitlines()

    def find(pattern, what):
        for number, line in enumerate(lines, 1):
            match = re.search(pattern, line)
            if match:
                return number, match
        fail(f"{path}: no line with {what}; the patch and this script no longer agree")

    rtl = {"path": path, "lines": {}}
    number, match = find(r"for \(genvar i = 0; i < (\d+); i\+\+\) begin : gen_counter", "the counter loop")
    rtl["counters"] = int(match.group(1))
    rtl["lines"]["counters"] = number
    number, match = find(r"assign read_clear\[i\] = read_capture && read_address == 8'h([0-9A-Fa-f]+) \+ 8'\(i\);",
                         "the read_clear assign")
    rtl["counter_base"] = int(match.group(1), 16)
    rtl["lines"]["read_clear"] = number
    number, _ = find(r"\.enable\s*\(counter_event\[i\] \|\| clear_counters \|\| read_clear\[i\]\)", "the counter gate enable")
    rtl["lines"]["enable"] = number
    number, _ = find(r"end else if \(read_clear\[i\]\) begin", "the read_clear branch")
    following = lines[number] if number < len(lines) else ""
    if not re.search(r"value <= \{15'd0, counter_event\[i\]\};", following):
        fail(f"{path}:{number + 1}: the read_clear branch no longer loads {{15'd0, counter_event[i]}}")
    rtl["lines"]["value"] = number
    number, match = find(r"localparam logic \[15:0\] REVISION\s*=\s*16'h([0-9A-Fa-f]+);", "REVISION")
    rtl["revision"] = int(match.group(1), 16)
    rtl["lines"]["revision"] = number
    number, match = find(r"8'h([0-9A-Fa-f]+):\s*read_result = REVISION;", "the REVISION read")
    rtl["revision_address"] = int(match.group(1), 16)
    rtl["lines"]["revision_read"] = number
    for pattern, what in ((r"assign read_address\s*= payload\[7:0\];", "read_address"),
                          (r"assign read_capture = read_waiting && read_wait_count == 3'd0;", "read_capture"),
                          (r"assign clear_counters = run_strobe && payload\[3\];", "clear_counters"),
                          (r"assign counter_event\s*= \{error_strobe, missing_pair, frame_error_b, frame_error_a, drop_event\};",
                           "counter_event")):
        rtl["lines"][what] = find(pattern, what)[0]
    for address in list(range(rtl["counter_base"], rtl["counter_base"] + rtl["counters"])) + [rtl["revision_address"]]:
        if address >> 4 != rtl["counter_base"] >> 4 or address > 0xFF:
            fail(f"address 0x{address:X} lies outside the counters' sixteen addresses, which the decode shares")
    return rtl


# Signals of the base netlist that the change joins
class Base:
    def __init__(self, netlist, rtl):
        self.netlist = netlist
        self.rtl = rtl
        self.depths = {}
        scope = re.escape(SCOPE)
        self.payload = {}
        for name in netlist.find(rf"^{scope}\.payload\[(\d+)\]\$"):
            bit = int(re.search(r"payload\[(\d+)\]", name).group(1))
            self.payload[bit] = self.register_output(name)
        if sorted(self.payload)[:8] != list(range(8)):
            fail("payload[7:0] registers not found")
        self.read_capture = self.single_pin(f"{SCOPE}.u_result_gate.u_cell", "GATE")
        self.check_read_capture()
        self.counters = []
        for index in range(rtl["counters"]):
            self.counters.append(self.find_counter(index))
        self.find_clear_tree()
        self.read_value = {}
        for name in netlist.find(rf"^{scope}\.read_value\[(\d+)\]\$"):
            self.read_value[int(re.search(r"read_value\[(\d+)\]", name).group(1))] = name
        if len(self.read_value) != 16:
            fail(f"{len(self.read_value)} read_value registers found, not 16")

    def register_output(self, name):
        cell, pins = self.netlist.instances[name]
        for pin in ("Q", "IQ"):
            if pins.get(pin):
                return pins[pin]
        fail(f"register {name} ({cell}) has no Q net")

    def single_pin(self, name, pin):
        if name not in self.netlist.instances:
            fail(f"no cell {name} in the base netlist")
        net = self.netlist.net_of(name, pin)
        if not net:
            fail(f"{name} has no net on {pin}")
        return net

    def registers(self, pattern):
        found = self.netlist.find(pattern)
        if not found:
            fail(f"no register matches {pattern}")
        return found

    def check_read_capture(self):
        waiting = self.register_output(self.registers(rf"^{re.escape(SCOPE)}\.read_waiting\$")[0])
        counts = [self.register_output(self.registers(rf"^{re.escape(SCOPE)}\.read_wait_count\[{bit}\]\$")[0])
                  for bit in range(3)]
        self.read_wait = (waiting, counts)
        vectors = Vectors(seed=3)
        value = self.netlist.evaluate(self.read_capture, vectors.value, vectors.mask, {})
        expected = vectors.value(waiting) & ~(vectors.value(counts[0]) | vectors.value(counts[1]) | vectors.value(counts[2]))
        if value != expected & vectors.mask:
            fail(f"net {self.read_capture} at u_result_gate is not read_waiting && read_wait_count == 0")

    def find_counter(self, index):
        scope = f"{SCOPE}.gen_counter[{index}]"
        gate_cell = f"{scope}.u_gate.u_cell"
        enable = self.single_pin(gate_cell, "GATE")
        driver = self.netlist.driver.get(enable)
        if driver is None:
            fail(f"the enable of {gate_cell} has no driver")
        cell, pins = self.netlist.instances[driver[0]]
        inputs = [pin for pin, way in self.netlist.library.directions[cell].items() if way == "INPUT"]
        gate = self.netlist.library.combinational(cell)
        if gate is None or len(inputs) != 2 or gate[1]({inputs[0]: 0b0011, inputs[1]: 0b0101}, 0b1111) != 0b0111:
            fail(f"the enable of {gate_cell} comes from {cell} {driver[0]}, not from an OR2 of event and clear;"
                 " this form is not handled")
        flops = {}
        for name in self.netlist.find(rf"^{re.escape(scope)}\.value\[(\d+)\]\$"):
            flops[int(re.search(r"value\[(\d+)\]\$", name).group(1))] = name
        if sorted(flops) != list(range(16)):
            fail(f"{scope}: {len(flops)} value registers found, not 16")
        return {"index": index, "gate_cell": gate_cell, "enable": enable, "or_cell": driver[0],
                "or_inputs": [(pin, pins[pin]) for pin in inputs], "flops": flops}

    def find_clear_tree(self):
        """Trace the clear signal from the counters' enable ORs to its root, and check it."""
        run_strobe = self.register_output(self.registers(rf"^{re.escape(SCOPE)}\.run_strobe\$")[0])
        self.run_strobe = run_strobe
        vectors = Vectors(seed=5)
        clear = vectors.value(run_strobe) & vectors.value(self.payload[3])
        roots = set()
        for counter in self.counters:
            candidates = []
            for pin, net in counter["or_inputs"]:
                root = net
                while True:
                    driver = self.netlist.driver.get(root)
                    way = self.netlist.follower(driver[0]) if driver else None
                    if way is None:
                        break
                    root = self.netlist.net_of(driver[0], way[0])
                value = self.netlist.evaluate(root, vectors.value, vectors.mask, {})
                if value in (clear, vectors.mask ^ clear):
                    candidates.append((pin, net, root))
            if len(candidates) != 1:
                fail(f"{counter['or_cell']}: {len(candidates)} inputs carry clear_counters, not one")
            pin, net, root = candidates[0]
            roots.add(root)
            counter["clear_pin"] = pin
            counter["event"] = [value for other, value in counter["or_inputs"] if other != pin][0]
        if len(roots) != 1:
            fail(f"the counters take clear_counters from {len(roots)} roots: {sorted(roots)}")
        self.clear_root = roots.pop()
        value = self.netlist.evaluate(self.clear_root, vectors.value, vectors.mask, {})
        self.clear_tree = self.netlist.copies(self.clear_root)
        if value == vectors.mask ^ clear:
            self.clear_tree = {net: not positive for net, positive in self.clear_tree.items()}
        for counter in self.counters:
            if not self.clear_tree.get(dict(counter["or_inputs"])[counter["clear_pin"]]):
                fail(f"{counter['or_cell']} reads clear_counters inverted; this form is not handled")


# Random vectors over the source nets
class Vectors:
    def __init__(self, seed, width=WIDTH):
        self.random = random.Random(seed)
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}

    def value(self, net):
        if net not in self.values:
            self.values[net] = self.random.getrandbits(self.width)
        return self.values[net]

    def bias(self, net, value):
        self.values[net] = value & self.mask


# Gates of the change, before they are put on spares
class Logic:
    def __init__(self):
        self.gates = []
        self.moves = []
        self.names = set()

    def gate(self, kind, inputs, name, role):
        if name in self.names:
            fail(f"two gates drive {name}")
        self.names.add(name)
        self.gates.append({"kind": kind, "inputs": list(inputs), "output": name, "role": role})
        return ("new", name)

    def move(self, instance, pin, signal, role):
        self.moves.append({"instance": instance, "pin": pin, "signal": signal, "role": role})


# How to build a kind from others, input positions numbered from 0
DECOMPOSITIONS = {
    "inv": [("nand2", [0, 0]), ("nor2", [0, 0])],
    "nand2": [("inv", [("and2", [0, 1])]), ("or2", [("inv", [0]), ("inv", [1])])],
    "nor2": [("inv", [("or2", [0, 1])]), ("and2", [("inv", [0]), ("inv", [1])])],
    "and2": [("nor2", [("inv", [0]), ("inv", [1])]), ("inv", [("nand2", [0, 1])])],
    "or2": [("nand2", [("inv", [0]), ("inv", [1])]), ("inv", [("nor2", [0, 1])])],
    "nor3": [("and4", [("inv", [0]), ("inv", [1]), ("inv", [2]), ("inv", [2])]), ("nor2", [0, ("or2", [1, 2])]),
             ("inv", [("or3", [0, 1, 2])]), ("and2", [("nor2", [0, 1]), ("inv", [2])])],
    "nand3": [("nand4", [0, 1, 2, 2]), ("nand2", [0, ("and2", [1, 2])]), ("inv", [("and3", [0, 1, 2])])],
    "or3": [("or2", [0, ("or2", [1, 2])]), ("inv", [("nor3", [0, 1, 2])])],
    "and3": [("and4", [0, 1, 2, 2]), ("and2", [0, ("and2", [1, 2])]), ("inv", [("nand3", [0, 1, 2])])],
    "nor4": [("and4", [("inv", [0]), ("inv", [1]), ("inv", [2]), ("inv", [3])]),
             ("nor2", [("or2", [0, 1]), ("or2", [2, 3])]), ("and2", [("nor2", [0, 1]), ("nor2", [2, 3])]),
             ("nor3", [0, 1, ("or2", [2, 3])]), ("inv", [("or4", [0, 1, 2, 3])])],
    "nand4": [("inv", [("and4", [0, 1, 2, 3])]), ("nand2", [("and2", [0, 1]), ("and2", [2, 3])])],
    "and4": [("inv", [("nand4", [0, 1, 2, 3])]), ("nor4", [("inv", [0]), ("inv", [1]), ("inv", [2]), ("inv", [3])]),
             ("and2", [("and2", [0, 1]), ("and2", [2, 3])])],
    "or4": [("or2", [("or2", [0, 1]), ("or2", [2, 3])]), ("nand2", [("nor2", [0, 1]), ("nor2", [2, 3])])],
    "mux2": [("nand2", [("nand2", [0, ("inv", [2])]), ("nand2", [1, 2])])],
}

# Pins of each kind: inputs in the order used above, then the output
PINS = {
    "inv": (["A"], "Y"), "buf": (["A"], "X"),
    "nand2": (["A", "B"], "Y"), "nand3": (["A", "B", "C"], "Y"), "nand4": (["A", "B", "C", "D"], "Y"),
    "nor2": (["A", "B"], "Y"), "nor3": (["A", "B", "C"], "Y"), "nor4": (["A", "B", "C", "D"], "Y"),
    "and2": (["A", "B"], "X"), "and3": (["A", "B", "C"], "X"), "and4": (["A", "B", "C", "D"], "X"),
    "or2": (["A", "B"], "X"), "or3": (["A", "B", "C"], "X"), "or4": (["A", "B", "C", "D"], "X"),
    "mux2": (["A0", "A1", "S"], "X"),
}

# What each kind computes, on the inputs in PINS order
FUNCTIONS = {
    "inv": lambda v, m: m ^ v[0], "buf": lambda v, m: v[0],
    "nand2": lambda v, m: m ^ (v[0] & v[1]), "nand3": lambda v, m: m ^ (v[0] & v[1] & v[2]),
    "nand4": lambda v, m: m ^ (v[0] & v[1] & v[2] & v[3]),
    "nor2": lambda v, m: m ^ (v[0] | v[1]), "nor3": lambda v, m: m ^ (v[0] | v[1] | v[2]),
    "nor4": lambda v, m: m ^ (v[0] | v[1] | v[2] | v[3]),
    "and2": lambda v, m: v[0] & v[1], "and3": lambda v, m: v[0] & v[1] & v[2],
    "and4": lambda v, m: v[0] & v[1] & v[2] & v[3],
    "or2": lambda v, m: v[0] | v[1], "or3": lambda v, m: v[0] | v[1] | v[2],
    "or4": lambda v, m: v[0] | v[1] | v[2] | v[3],
    "mux2": lambda v, m: (v[0] & (m ^ v[2])) | (v[1] & v[2]),
}


def upper_layers(lef_files, top):
    """Routing layers above the top layer of the change, in the order of the technology LEF."""
    routing = []
    for path in lef_files:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                routing.append(layer)
    if top not in routing:
        fail(f"no routing layer {top} in the LEF files")
    return set(routing[routing.index(top) + 1:])


def kind_of(cell):
    match = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", cell)
    return match.group(1) if match else None


# Spare cells and their ties
class Pool:
    def __init__(self, netlist, centres, high_nets):
        self.spares = {}
        self.ties = set()
        library = netlist.library
        for name, (cell, pins) in netlist.instances.items():
            if not name.startswith("spare_"):
                continue
            if cell.startswith("sg13g2_tie"):
                self.ties.add(name)
        for name, (cell, pins) in netlist.instances.items():
            if not name.startswith("spare_") or name in self.ties:
                continue
            kind = kind_of(cell)
            if kind not in PINS:
                continue
            inputs, output = PINS[kind]
            gate = library.combinational(cell)
            if gate is None or gate[0] != output:
                continue
            if name not in centres:
                fail(f"spare {name} has no place in the DEF")
            tied = all(pins.get(pin) and self.tie_net(netlist, pins[pin]) for pin in inputs)
            open_output = not pins.get(output) or not netlist.loads.get(pins[output])
            if not (tied and open_output):
                continue
            self.spares[name] = {"kind": kind, "cell": cell, "position": centres[name],
                                 "cluster": cluster_of(name),
                                 "high_tie": any(pins[pin] in high_nets for pin in inputs)}
        self.check_functions(library)

    def tie_net(self, netlist, net):
        driver = netlist.driver.get(net)
        return driver is not None and driver[0] in self.ties

    def check_functions(self, library):
        vectors = Vectors(seed=7, width=256)
        for cell in {spare["cell"] for spare in self.spares.values()}:
            kind = kind_of(cell)
            inputs, output = PINS[kind]
            values = [vectors.random.getrandbits(256) for _ in inputs]
            got = library.combinational(cell)[1](dict(zip(inputs, values)), vectors.mask)
            if got != FUNCTIONS[kind](values, vectors.mask):
                fail(f"{cell} does not compute {kind} on the pins {inputs}")

    def counts(self):
        return collections.Counter(spare["kind"] for spare in self.spares.values())


def cluster_of(name):
    return name[len("spare_"):].split("_")[0]


def expand(logic, available, candidates):
    """Build gates of kinds that the pool lacks from other kinds, counting spares as they are taken.

    An inverter on an existing signal costs nothing where a net carries its complement, and
    is then left out in favour of that net.
    """
    left = collections.Counter(available)

    def carried(signal):
        return signal[0] == "tap" and any(positive == signal[2] for positive in candidates[signal[1]].values())

    def complement(signal):
        return ("tap", signal[1], not signal[2])

    def cost(kind, inputs, depth):
        if kind == "inv" and inputs[0][0] == "tap":
            return (0 if carried(complement(inputs[0])) else 1), "complement"
        if left[kind] > 0:
            return 1, None
        if depth == 0:
            return math.inf, None
        best = (math.inf, None)
        for option in DECOMPOSITIONS.get(kind, []):
            total = item_cost(option, inputs, depth - 1)
            if total < best[0]:
                best = (total, option)
        return best

    def item_cost(item, inputs, depth):
        if isinstance(item, int):
            return 0
        sub_kind, sub_items = item
        sub_inputs = [inputs[sub] if isinstance(sub, int) else ("new", None) for sub in sub_items]
        return cost(sub_kind, sub_inputs, depth)[0] + sum(item_cost(sub, inputs, depth) for sub in sub_items)

    gates = []
    counter = collections.Counter()

    def build(kind, inputs, output, role, depth=3):
        total, option = cost(kind, inputs, depth)
        if total == math.inf:
            fail(f"the spare pool has no {kind} and no kinds to build one from ({dict(left)})")
        if option is None:
            left[kind] -= 1
            gates.append({"kind": kind, "inputs": inputs, "output": output, "role": role})
            return ("new", output)
        top_kind, items = option

        def part(item):
            if isinstance(item, int):
                return inputs[item]
            sub_kind, sub_items = item
            sub_inputs = [part(sub) for sub in sub_items]
            if sub_kind == "inv" and sub_inputs[0][0] == "tap":
                return complement(sub_inputs[0])
            counter[output] += 1
            return build(sub_kind, sub_inputs, f"{output}_part{counter[output]}", role, depth - 1)

        return build(top_kind, [part(item) for item in items], output, role, depth - 1)

    for gate in logic.gates:
        build(gate["kind"], gate["inputs"], gate["output"], gate["role"])
    logic.gates = gates
    share_gates(logic)


def share_gates(logic):
    """Keep one of the gates that building other kinds made alike on the same inputs.

    Gates of the change itself that are alike stay apart, since they share the fanout.
    """
    kept = {}
    renamed = {}
    gates = []
    for gate in logic.gates:
        inputs = [("new", renamed.get(signal[1], signal[1])) if signal[0] == "new" else signal
                  for signal in gate["inputs"]]
        key = (gate["kind"], tuple(inputs))
        if "_part" in gate["output"] and key in kept:
            renamed[gate["output"]] = kept[key]
            continue
        kept.setdefault(key, gate["output"])
        gate["inputs"] = inputs
        gates.append(gate)
    logic.gates = gates
    for move in logic.moves:
        if move["signal"][0] == "new":
            move["signal"] = ("new", renamed.get(move["signal"][1], move["signal"][1]))


def build_logic(base, rtl):
    """The change as gates on named signals, before they are put on spares.

    The decode is kept to three levels from the payload register to read_clear, since the
    payload sits about 450 um from the counters. The pool has one AND4 to a cluster but
    two NAND4, so each counter's low bits take a NAND4 and a NOR2 by the counter.
    """
    logic = Logic()

    def literals(address, bits):
        return [("tap", f"payload[{bit}]", bool((address >> bit) & 1)) for bit in bits]

    upper = rtl["counter_base"] >> 4
    upper_bits = literals(upper << 4, (7, 6, 5, 4))
    hit_upper = logic.gate("and4", upper_bits, "eco_address_upper", f"decode p[7:4] == 0x{upper:X}")
    miss_upper = logic.gate("nand4", upper_bits, "eco_address_upper_n", f"decode p[7:4] != 0x{upper:X}")
    read_upper_n = logic.gate("nand2", [hit_upper, ("tap", "read_capture", True)], "eco_read_upper_n",
                              f"!(read_capture && p[7:4] == 0x{upper:X})")
    for counter in base.counters:
        index = counter["index"]
        address = rtl["counter_base"] + index
        low_n = logic.gate("nand4", literals(address, (3, 2, 1, 0)), f"eco_address_low_{index}_n",
                           f"decode p[3:0] != 0x{address & 15:X}")
        counter["read_clear"] = logic.gate("nor2", [read_upper_n, low_n], f"eco_read_clear_{index}",
                                           f"read_clear[{index}]")

    # Revision bits, OR'ed into read_value's D pins, which read 0 at this address before
    address = rtl["revision_address"]
    low_n = logic.gate("nand4", literals(address, (3, 2, 1, 0)), "eco_address_low_revision_n",
                       f"decode p[3:0] != 0x{address & 15:X}")
    hit = logic.gate("nor2", [miss_upper, low_n], "eco_revision_hit", f"decode p[7:0] == 0x{address:02X}")
    for bit in range(16):
        if (rtl["revision"] >> bit) & 1:
            flop = base.read_value[bit]
            old = base.netlist.net_of(flop, "D")
            new = logic.gate("or2", [("net", old), hit], f"eco_read_value_{bit}_d", f"read_value[{bit}] D | REVISION")
            logic.move(flop, "D", new, f"read_value[{bit}] D")
    return logic


def pair_is_clear(library, cell, pair, positive):
    """Whether a cell reads two pins only as their AND (or, inverted, their OR)."""
    function = library.combinational(cell)[1]
    inputs = sorted(pin for pin, way in library.directions[cell].items() if way == "INPUT")
    count = len(inputs)
    mask = (1 << (1 << count)) - 1
    values = {}
    for position, pin in enumerate(inputs):
        pattern = 0
        for row in range(1 << count):
            if (row >> position) & 1:
                pattern |= 1 << row
        values[pin] = pattern
    first, second = values[pair[0]], values[pair[1]]
    joined = first & second if positive else first | second
    return function(values, mask) == function(dict(values, **{pair[0]: joined, pair[1]: joined}), mask)


def substitute_counters(base, logic):
    """Move each counter's clear pins to its own clear and add the value[0] MUX2."""
    netlist = base.netlist
    library = netlist.library
    vectors = Vectors(seed=13)
    mask = vectors.mask
    cache = {}

    def value(net):
        return netlist.evaluate(net, vectors.value, mask, cache)

    # A net is a clear net if it carries clear_counters or its complement, and a raw net if it
    # carries run_strobe or payload[3] alone
    raw = {"run_strobe": value(base.run_strobe), "payload[3]": value(base.payload[3])}
    clear = raw["run_strobe"] & raw["payload[3]"]

    def classify(net):
        found = value(net)
        for name, wanted in [("clear", clear)] + list(raw.items()):
            if found == wanted:
                return name, True
            if found == mask ^ wanted:
                return name, False
        return None

    for counter in base.counters:
        index = counter["index"]
        sinks = [(flop, "D") for flop in counter["flops"].values()]
        uses = {}
        raw_uses = collections.defaultdict(dict)
        seen = set()
        queue = []
        for name, pin in sinks:
            net = netlist.net_of(name, pin)
            if classify(net):
                fail(f"{name}/{pin} reads {classify(net)[0]} directly; this form is not handled")
            queue.append(net)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or library.combinational(netlist.cell(driver[0])) is None:
                continue
            cell, pins = netlist.instances[driver[0]]
            for pin, source in pins.items():
                if library.directions[cell].get(pin) != "INPUT":
                    continue
                kind = classify(source)
                if kind is None:
                    queue.append(source)
                elif kind[0] == "clear":
                    uses[(driver[0], pin)] = kind[1]
                else:
                    raw_uses[driver[0]][kind[0]] = (pin, kind[1])

        # A gate may form the clear itself from the two registers, as an AND term of its own
        for name, found in sorted(raw_uses.items()):
            if set(found) != set(raw) or found["run_strobe"][1] != found["payload[3]"][1]:
                fail(f"counter {index}: {name} reads {', '.join(sorted(found))} apart from clear_counters;"
                     " this form is not handled")
            positive = found["run_strobe"][1]
            pair = (found["run_strobe"][0], found["payload[3]"][0])
            if not pair_is_clear(library, netlist.cell(name), pair, positive):
                fail(f"counter {index}: {name} ({netlist.cell(name)}) does not use its pins {pair[0]} and {pair[1]}"
                     " as one clear term; this form is not handled")
            for pin in pair:
                uses[(name, pin)] = positive
        if not uses:
            fail(f"counter {index}: no pin of its cones reads clear_counters")

        # Each gate that reads the clear must serve this counter alone
        for name in sorted({name for name, _ in uses}):
            output = netlist.net_of(name, library.combinational(netlist.cell(name))[0])
            stray = sorted(netlist.fanout_sinks([output]) - set(sinks))
            if stray:
                fail(f"counter {index}: {name} reads clear_counters and also feeds {stray[0][0]}/{stray[0][1]};"
                     " a shared gate cannot take the counter's own clear")

        # Move up the buffers of the clear while every load of a net is this counter's
        changed = True
        while changed:
            changed = False
            by_net = collections.defaultdict(set)
            for name, pin in uses:
                by_net[netlist.net_of(name, pin)].add((name, pin))
            for net, pins in by_net.items():
                driver = netlist.driver.get(net)
                way = netlist.follower(driver[0]) if driver else None
                if way is None or set(netlist.loads[net]) != pins:
                    continue
                upper = netlist.net_of(driver[0], way[0])
                kind = classify(upper)
                if not kind or kind[0] != "clear":
                    continue
                for key in pins:
                    del uses[key]
                uses[(driver[0], way[0])] = kind[1]
                changed = True
                break
        counter["uses"] = sorted(uses.items())
        polarities = set(uses.values())

        # Own clear of the counter in the polarities its pins read: one OR2, and inverters
        # for the complement and for pins over the fanout limit, since the pool holds few
        # OR2 and NOR2 by the counters and many inverters
        read_clear = counter["read_clear"]
        limit = library.max_fanout
        root = logic.gate("or2", [("tap", "clear", True), read_clear], f"eco_clear_{index}",
                          f"clear_counters || read_clear[{index}]")
        drivers = [{"signal": root, "positive": True, "level": 0, "room": limit}]

        def driver(positive, reserve=1):
            """A driver of this polarity with room, an inverter on the other if none has.

            Each driver keeps one place for an inverter, so that the tree can always grow.
            """
            for found in sorted(drivers, key=lambda item: item["level"]):
                if found["positive"] == positive and found["room"] > reserve:
                    return found
            parent = driver(not positive, 0)
            parent["room"] -= 1
            number = sum(1 for item in drivers if item["positive"] == positive)
            name = f"eco_clear_{index}{'' if positive else '_n'}{f'_{number}' if number else ''}"
            made = {"signal": logic.gate("inv", [parent["signal"]], name,
                                         f"clear_counters || read_clear[{index}]" if positive
                    else f"!(clear_counters || read_clear[{index}])"),
                    "positive": positive, "level": parent["level"] + 1, "room": limit}
            drivers.append(made)
            return made

        if any(not polarity for _, polarity in counter["uses"]):
            driver(False)
        for (name, pin), positive in counter["uses"]:
            chosen = driver(positive)
            chosen["room"] -= 1
            logic.move(name, pin, chosen["signal"], f"counter {index} clear")

        # Open the gate on a read, and take the event from the enable OR, which then carries
        # the event alone while read_clear is 1. This leaves the event's own net, which comes
        # from another unit, untouched.
        gate_clear = logic.gate("nor2", [("tap", "clear", False), read_clear], f"eco_gate_clear_{index}",
                                f"clear_counters && !read_clear[{index}]")
        logic.move(counter["or_cell"], counter["clear_pin"], gate_clear, f"counter {index} enable OR")
        enable = logic.gate("or2", [("net", counter["enable"]), read_clear], f"eco_enable_{index}",
                            f"enable of counter {index}")
        logic.move(counter["gate_cell"], "GATE", enable, f"counter {index} gate enable")

        # Load the event into value[0] on a read
        flop = counter["flops"][0]
        old = netlist.net_of(flop, "D")
        mux = logic.gate("mux2", [("net", old), ("net", counter["enable"]), read_clear],
                         f"eco_value_{index}_d0", f"value[0] of counter {index}")
        logic.move(flop, "D", mux, f"counter {index} value[0] D")


def tap_candidates(base):
    """Existing nets, with polarity, that carry each named signal."""
    signals = {f"payload[{bit}]": net for bit, net in base.payload.items()}
    signals["read_capture"] = base.read_capture
    candidates = {name: base.netlist.copies(net, base.depths) for name, net in signals.items()}

    # Tree nets below a buffer that now takes a counter's own clear carry clear no more
    clear = dict(base.clear_tree)
    base.netlist.copies(base.clear_root, base.depths)
    for counter in base.counters:
        for (name, pin), _ in counter["uses"]:
            way = base.netlist.follower(name)
            if way is not None and way[0] == pin:
                for net in base.netlist.copies(base.netlist.net_of(name, way[1])):
                    clear.pop(net, None)
    candidates["clear"] = clear
    return candidates


def add_inverters(logic, candidates, netlist):
    """An inverter for each literal that no existing net carries with room for its loads."""
    limit = netlist.library.max_fanout
    loads = collections.Counter()
    for move in logic.moves:
        loads[netlist.net_of(move["instance"], move["pin"])] -= 1
    uses = collections.Counter(signal for gate in logic.gates for signal in gate["inputs"] if signal[0] == "tap")
    made = {}
    for gate in list(logic.gates):
        for position, signal in enumerate(gate["inputs"]):
            if signal[0] != "tap":
                continue
            _, name, positive = signal
            room = sum(max(0, limit - len(netlist.loads.get(net, [])) - loads[net])
                       for net, polarity in candidates[name].items() if polarity == positive)
            if room >= uses[signal]:
                continue

            # One inverter for each gate, so that each stays by the gate it serves
            label = re.sub(r"\W+", "_", name).strip("_")
            made[signal] = made.get(signal, 0) + 1
            gate["inputs"][position] = logic.gate(
                "inv", [("tap", name, not positive)], f"eco_{'' if positive else 'not_'}{label}_{made[signal]}",
                f"{'' if positive else '!'}{name}")


def place(logic, base, pool, centres, candidates, high_nets):
    """Put each gate on the nearest free spare of its kind, and choose the nets it taps."""
    netlist = base.netlist
    gates = {gate["output"]: gate for gate in logic.gates}
    positions = {}

    def pins_of(net):
        found = list(netlist.loads.get(net, []))
        if net in netlist.driver:
            found.append(netlist.driver[net])
        return [centres[name] for name, _ in found if name in centres]

    tap_points = {name: [point for net, positive in nets.items() for point in pins_of(net)]
                  for name, nets in candidates.items()}

    def anchors(gate, here):
        points = []
        for signal in gate["inputs"]:
            if signal[0] == "tap":
                options = tap_points[signal[1]]
                if here is None:
                    points.extend(options)
                elif options:
                    points.append(min(options, key=lambda p: abs(p[0] - here[0]) + abs(p[1] - here[1])))
            elif signal[0] == "net":
                points.extend(pins_of(signal[1]))
            elif signal[1] in positions:
                points.append(positions[signal[1]])
        for move in logic.moves:
            if move["signal"] == ("new", gate["output"]) and move["instance"] in centres:
                points.append(centres[move["instance"]])
        for other in logic.gates:
            if ("new", gate["output"]) in other["inputs"] and other["output"] in positions:
                points.append(positions[other["output"]])
        return points

    # Spread the gates over the logic they join, a few rounds to settle
    for _ in range(12):
        for name, gate in gates.items():
            points = anchors(gate, positions.get(name))
            if points:
                positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Take the nearest free spare, closest pair first
    free = dict(pool.spares)
    pairs = []
    for name, gate in gates.items():
        if name not in positions:
            fail(f"gate {name} joins no placed logic")
        for spare, info in free.items():
            if info["kind"] == gate["kind"]:
                distance = abs(info["position"][0] - positions[name][0]) + abs(info["position"][1] - positions[name][1])
                pairs.append((distance, name, spare))
    pairs.sort()
    taken = set()
    for distance, name, spare in pairs:
        if "spare" in gates[name] or spare in taken:
            continue
        gates[name]["spare"] = spare
        gates[name]["distance"] = distance
        taken.add(spare)
    short = [name for name, gate in gates.items() if "spare" not in gate]
    if short:
        fail(f"no free spare for {len(short)} gates, such as {short[0]} ({gates[short[0]]['kind']})")

    # Swap spares between gates of a kind, or take a free one, while the total distance falls
    def distance(name, spare):
        point = pool.spares[spare]["position"]
        return abs(point[0] - positions[name][0]) + abs(point[1] - positions[name][1])

    improved = True
    while improved:
        improved = False
        for first in gates:
            for second in gates:
                if first >= second or gates[first]["kind"] != gates[second]["kind"]:
                    continue
                a, b = gates[first]["spare"], gates[second]["spare"]
                if distance(first, b) + distance(second, a) < distance(first, a) + distance(second, b) - 1e-6:
                    gates[first]["spare"], gates[second]["spare"] = b, a
                    improved = True
            for spare, info in free.items():
                if spare in taken or info["kind"] != gates[first]["kind"]:
                    continue
                if distance(first, spare) < distance(first, gates[first]["spare"]) - 1e-6:
                    taken.discard(gates[first]["spare"])
                    gates[first]["spare"] = spare
                    taken.add(spare)
                    improved = True
    for name, gate in gates.items():
        gate["distance"] = distance(name, gate["spare"])

    # Refine: move each gate to the free spare, or swap it with a gate of its kind, where the
    # wire to the logic it joins is shortest. A tap counts its distance to the nearest copy of
    # the signal, plus a length for each buffer or inverter that the copy lies behind.
    def place_of(name):
        return pool.spares[gates[name]["spare"]]["position"]

    def span(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    loads = collections.defaultdict(list)
    for name, gate in gates.items():
        for signal in gate["inputs"]:
            if signal[0] == "new" and signal[1] in gates:
                loads[signal[1]].append(("gate", name))
    for move in logic.moves:
        if move["signal"][1] in gates and move["instance"] in centres:
            loads[move["signal"][1]].append(("pin", centres[move["instance"]]))

    def tap_cost(signal, point):
        best = math.inf
        for net, positive in candidates[signal[1]].items():
            if positive != signal[2]:
                continue
            extra = STAGE_LENGTH * base.depths.get(net, 0) + (UPPER_LENGTH if net in high_nets else 0.0)
            for pin in pins_of(net):
                best = min(best, span(point, pin) + extra)
        return best

    def wire(name, point):
        total = 0.0
        for signal in gates[name]["inputs"]:
            if signal[0] == "tap":
                total += TAP_WEIGHT * tap_cost(signal, point)
            elif signal[0] == "net":
                total += TAP_WEIGHT * min((span(point, pin) for pin in pins_of(signal[1])), default=0.0)
            elif signal[1] in gates:
                total += span(point, place_of(signal[1]))
        for kind, where in loads[name]:
            total += span(point, place_of(where) if kind == "gate" else where)
        return total

    def cost(name, spare):
        return wire(name, pool.spares[spare]["position"]) + (UPPER_LENGTH if pool.spares[spare]["high_tie"] else 0.0)

    for _ in range(20):
        improved = False
        for name, gate in gates.items():
            here = gate["spare"]
            now = cost(name, here)
            best_gain = 1e-6
            best = None
            for spare, info in free.items():
                if info["kind"] != gate["kind"] or spare in taken or span(info["position"], place_of(name)) > SEARCH:
                    continue
                gain = now - cost(name, spare)
                if gain > best_gain:
                    best_gain, best = gain, ("free", spare)
            for other, other_gate in gates.items():
                if other == name or other_gate["kind"] != gate["kind"]:
                    continue
                there = other_gate["spare"]
                before = now + cost(other, there)
                gate["spare"], other_gate["spare"] = there, here
                after = cost(name, there) + cost(other, here)
                gate["spare"], other_gate["spare"] = here, there
                if before - after > best_gain:
                    best_gain, best = before - after, ("swap", other)
            if best is None:
                continue
            if best[0] == "free":
                taken.discard(here)
                taken.add(best[1])
                gate["spare"] = best[1]
            else:
                gate["spare"], gates[best[1]]["spare"] = gates[best[1]]["spare"], here
            improved = True
        if not improved:
            break
    used = collections.Counter(gate["spare"] for gate in gates.values())
    if max(used.values()) > 1:
        fail(f"spare {used.most_common(1)[0][0]} was given to two gates")
    for name, gate in gates.items():
        gate["distance"] = wire(name, place_of(name))

    # Tap the copy of each signal nearest the spare, counting its depth, with room for one more load
    added = collections.Counter(move["signal"][1] for move in logic.moves)
    for move in logic.moves:
        added[netlist.net_of(move["instance"], move["pin"])] -= 1
    for gate in sorted(gates.values(), key=lambda gate: gate["distance"]):
        here = pool.spares[gate["spare"]]["position"]
        nets = []
        for signal in gate["inputs"]:
            if signal[0] == "tap":
                options = []
                for net, positive in candidates[signal[1]].items():
                    if positive != signal[2]:
                        continue
                    room = len(netlist.loads.get(net, [])) + added[net] < netlist.library.max_fanout
                    length = min((span(here, pin) for pin in pins_of(net)), default=math.inf)
                    length += STAGE_LENGTH * base.depths.get(net, 0) + (UPPER_LENGTH if net in high_nets else 0.0)
                    options.append((not room, length, net))
                if not options:
                    fail(f"no net carries {'' if signal[2] else '!'}{signal[1]}")
                full, _, net = min(options)
                if full:
                    print(f"eco_change: every net with {signal[1]} is at the fanout limit; {net} takes one more")
                nets.append(net)
            else:
                nets.append(signal[1])
            added[nets[-1]] += 1
        gate["nets"] = nets

    # Mean distance from each spare to the nearest pin of every net it joins
    for name, gate in gates.items():
        here = place_of(name)
        points = [place_of(net) if net in gates else min(pins_of(net), key=lambda pin: span(here, pin))
                  for net in gate["nets"]]
        points += [place_of(where) if kind == "gate" else where for kind, where in loads[name]]
        gate["distance"] = sum(span(here, point) for point in points) / len(points)


def apply(netlist, logic, pool):
    """The edited netlist, and the edits in order."""
    edited = netlist.copy()
    edits = []
    for gate in logic.gates:
        inputs, output = PINS[gate["kind"]]
        for pin, net in zip(inputs, gate["nets"]):
            edits.append((gate["spare"], pin, net))
        edits.append((gate["spare"], output, gate["output"]))
    for move in logic.moves:
        edits.append((move["instance"], move["pin"], move["signal"][1]))
    for instance, pin, net in edits:
        edited.instances[instance][1][pin] = net
    edited.index()
    return edited, edits


def verify(base, edited, logic, rtl):
    """Compare every sink that the edit reaches with the equations of the patched RTL."""
    netlist = base.netlist
    changed = {net for gate in logic.gates for net in gate["nets"] + [gate["output"]]}
    changed |= {netlist.net_of(move["instance"], move["pin"]) for move in logic.moves}
    sinks = netlist.fanout_sinks(changed) | edited.fanout_sinks(changed)
    vectors = Vectors(seed=11)
    mask = vectors.mask

    # Half the vectors address a counter or REVISION, and most capture
    focus = vectors.random.getrandbits(vectors.width)
    for bit in (7, 6, 5):
        vectors.bias(base.payload[bit], vectors.value(base.payload[bit]) & ~focus)
    vectors.bias(base.payload[4], vectors.value(base.payload[4]) | focus)
    waiting, counts = base.read_wait
    focus = vectors.random.getrandbits(vectors.width)
    vectors.bias(waiting, vectors.value(waiting) | focus)
    for net in counts:
        vectors.bias(net, vectors.value(net) & ~focus)
    old_cache, new_cache = {}, {}

    def old(net):
        return netlist.evaluate(net, vectors.value, mask, old_cache)

    def new(net):
        return edited.evaluate(net, vectors.value, mask, new_cache)

    capture = old(base.read_capture)
    payload = [old(base.payload[bit]) for bit in range(8)]

    def address_is(value):
        hit = mask
        for bit in range(8):
            hit &= payload[bit] if (value >> bit) & 1 else mask ^ payload[bit]
        return hit

    expected = {}
    for counter in base.counters:
        read_clear = capture & address_is(rtl["counter_base"] + counter["index"])
        if read_clear == 0:
            fail(f"the check vectors never read counter {counter['index']}")
        event = old(counter["event"])
        for bit, flop in counter["flops"].items():
            keep = old(netlist.net_of(flop, "D"))
            expected[(flop, "D")] = (keep & ~read_clear) | (read_clear & event if bit == 0 else 0)
        expected[(counter["gate_cell"], "GATE")] = old(counter["enable"]) | read_clear
    hit = address_is(rtl["revision_address"])
    for bit, flop in base.read_value.items():
        if (rtl["revision"] >> bit) & 1:
            expected[(flop, "D")] = old(netlist.net_of(flop, "D")) | hit

    faults = []
    for name, pin in sorted(sinks):
        if name.startswith("spare_"):
            continue
        want = expected.get((name, pin))
        if want is None:
            want = old(netlist.net_of(name, pin))
        got = new(edited.net_of(name, pin))
        if got != want & mask:
            faults.append(f"{name}/{pin}")
    for key in expected:
        if key not in sinks:
            faults.append(f"{key[0]}/{key[1]} is not reached by the edit")
    return len(sinks), faults


def quote(word):
    if re.search(r"[{}\\\s]", word):
        fail(f"name {word!r} cannot be written to Tcl")
    return "{" + word + "}"


def write_outputs(args, base, logic, edits, pool, rtl, sinks):
    os.makedirs(os.path.dirname(os.path.abspath(args.edits)), exist_ok=True)
    new_nets = sorted({gate["output"] for gate in logic.gates})
    with open(args.edits, "w") as handle:
        handle.write(f"# Generated by scripts/eco_change.py from {args.netlist} and {args.rtl}\n")
        handle.write("set eco_new_nets {\n")
        for net in new_nets:
            handle.write(f"    {quote(net)}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in edits:
            handle.write(f"    {{{quote(instance)} {pin} {quote(net)}}}\n")
        handle.write("}\n")

    rows = []
    for gate in logic.gates:
        spare = pool.spares[gate["spare"]]
        inputs, output = PINS[gate["kind"]]
        joined = [f"{pin}={net}" for pin, net in zip(inputs, gate["nets"])] + [f"{output}={gate['output']}"]
        rows.append((gate["role"], gate["kind"], gate["spare"], spare["cluster"], f"{gate['distance']:.1f}",
                     " ".join(joined)))
    headers = ("gate", "kind", "spare", "cluster", "distance (um)", "nets joined")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(5)]
    lines = [f"Release 1.4.1 change on spare cells, generated by scripts/eco_change.py",
             f"netlist {args.netlist}", f"placement {args.def_file}", f"RTL {args.rtl}", ""]
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)) + "  " + headers[5])
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])
    lines.append("")
    lines.append(f"{'load pin moved':<60} {'from':<40} to")
    for move in logic.moves:
        old = base.netlist.net_of(move["instance"], move["pin"])
        lines.append(f"{move['instance'] + '/' + move['pin']:<60} {old:<40} {move['signal'][1]}")
    lines.append("")
    used = collections.Counter(gate["kind"] for gate in logic.gates)
    lines.append("spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items()))
                 + f", {len(logic.gates)} in all, of {len(pool.spares)} free")
    lines.append(f"load pins moved: {len(logic.moves)}, new nets: {len(new_nets)}")
    lines.append(f"check: {sinks} register, gate and port pins behind the edit agree with the patched RTL")
    lines.append("RTL lines: " + ", ".join(f"{what} {number}" for what, number in sorted(rtl["lines"].items())))
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def run(args, mutate=None):
    library = Library(args.liberty, args.lef)
    rtl = read_rtl(args.rtl)
    netlist = Netlist.read(library, args.netlist)
    centres, wire_layers = read_def(args.def_file, library)
    upper = upper_layers(args.lef, args.top_layer)
    high_nets = {net for net, used in wire_layers.items() if used & upper}
    print(f"eco_change: {len(netlist.instances)} cells, {len(centres)} placed")
    base = Base(netlist, rtl)
    print(f"eco_change: clear_counters from {base.clear_root}, {len(base.clear_tree)} nets in its tree;"
          f" read_capture on {base.read_capture}")
    pool = Pool(netlist, centres, high_nets)
    if args.avoid and os.path.isfile(args.avoid):
        avoided = {line.strip() for line in open(args.avoid) if line.strip()}
        for name in avoided:
            pool.spares.pop(name, None)
        print(f"eco_change: {len(avoided)} spares left out: {', '.join(sorted(avoided))}")
    counts = pool.counts()
    print(f"eco_change: {len(pool.spares)} free spares: " + ", ".join(f"{k} {n}" for k, n in sorted(counts.items())))
    logic = build_logic(base, rtl)
    substitute_counters(base, logic)
    candidates = tap_candidates(base)
    expand(logic, counts, candidates)
    add_inverters(logic, candidates, netlist)
    place(logic, base, pool, centres, candidates, high_nets)
    edited, edits = apply(netlist, logic, pool)
    crowded = [gate["output"] for gate in logic.gates
               if len(edited.loads.get(gate["output"], [])) > library.max_fanout]
    if crowded:
        fail(f"{len(crowded)} new nets drive more than {library.max_fanout} pins, such as {crowded[0]}")
    if mutate:
        mutate(edited)
    sinks, faults = verify(base, edited, logic, rtl)
    if faults:
        for fault in faults[:20]:
            print(f"eco_change: FAIL: {fault} differs from the patched RTL")
        print(f"eco_change: FAILED, {len(faults)} pins of {sinks} differ")
        return 1
    print(f"eco_change: check passed, {sinks} pins behind the edit agree with the patched RTL")
    if args.edits:
        write_outputs(args, base, logic, edits, pool, rtl, sinks)
    return 0


def self_test(args):
    """The check must catch a MUX2 with its data inputs swapped, and pass the real edit."""
    def swap(edited):
        for name, (cell, pins) in edited.instances.items():
            if name.startswith("spare_") and kind_of(cell) == "mux2" and pins.get("X", "").startswith("eco_value_"):
                pins["A0"], pins["A1"] = pins["A1"], pins["A0"]
                edited.index()
                return
        fail("self-test: no MUX2 to change")

    saved = args.edits
    args.edits = None
    print("eco_change self-test: a change with swapped MUX2 inputs must fail")
    bad = run(args, mutate=swap)
    print("eco_change self-test: the real change must pass")
    good = run(args)
    args.edits = saved
    ok = bad == 1 and good == 0
    print(f"eco_change self-test: swapped MUX2 exit {bad}, real change exit {good}: {'passed' if ok else 'FAILED'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Map the release 1.4.1 change onto spare cells.")
    parser.add_argument("--rtl", required=True, help="patched dpp_regs.sv")
    parser.add_argument("--netlist", required=True, help="base final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base final DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-layer", default="Metal3", help="top routing layer of the changed nets")
    parser.add_argument("--avoid", help="file of spares to leave out, one a line; a missing file leaves out none")
    parser.add_argument("--edits", help="Tcl file of connections for the layout")
    parser.add_argument("--table", help="table of gates and spares")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if not args.edits or not args.table:
        parser.error("--edits and --table are needed")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
