#!/usr/bin/env python3
# Placed cell breakdown

import argparse
import math
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gated_flops  # noqa: E402
from clock_table import rst_table  # noqa: E402

LABEL = "cell breakdown"

# Categories in table order, and whether the sign-off's placed cell count holds them
CATEGORIES = [
    ("synthesis", "Cells from synthesis", True),
    ("scan", "Scan lockup latches and their ties", True),
    ("rebuffer", "Rebuffers", True),
    ("tree", "Scan enable and reset tree buffers", True),
    ("repair", "Slew, load and fanout buffers", True),
    ("remap", "Gates rebuilt by timing repair", True),
    ("hold", "Hold delay cells", True),
    ("tie", "Tie cells", True),
    ("clock", "Clock tree buffers and gates", True),
    ("antenna", "Antenna diodes", True),
    ("spare", "Spare gates", True),
    ("spare_tie", "Spare tie cells", True),
    ("pad", "I/O pads", False),
    ("ring", "Pad corners, pad fillers and bond pads", False),
    ("sram", "SRAMs", False),
    ("fill", "Core fill, decap and taps", False),
]
COUNTED = [key for key, _, counted in CATEGORIES if counted]

# Names that the layout steps give the cells they add, with the masters each may use
ADDED = [
    ("scan", re.compile(r"scan_lockup_\d+_\d+"), {"latch"}),
    ("scan", re.compile(r"scan_lockup_\d+_\d+_tie"), {"tie"}),
    ("rebuffer", re.compile(r"rebuffer\d+"), {"buffer"}),
    ("tree", re.compile(r"\w+_tree\d+|\w+_invert"), {"buffer"}),
    ("repair", re.compile(r"(load_slew|fanout|max_cap|max_length|split|wire)\d+"), {"buffer"}),
    ("remap", re.compile(r"remap\d+"), {"buffer", "logic"}),
    ("hold", re.compile(r"hold\d+"), {"buffer"}),
    ("clock", re.compile(r"(clkbuf|clkload|clkgate)_\S+|clkload\d+|clkbal\d+|\w+_root"), {"buffer", "gate"}),
    ("antenna", re.compile(r"ANTENNA_\S+"), {"antenna"}),
    ("spare_tie", re.compile(r"spare_[bd]\d{4}_tie\d+"), {"tie"}),
    ("spare", re.compile(r"spare_[bd]\d{4}_[a-z0-9]+_\d+_\d+"), {"logic", "buffer"}),
]
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)")
# A tie cell added beside its load is named after it
TIE_NAME = re.compile(r"(.+)_\d+")

FLOP_PIN_KINDS = {"D": "flop D", "SCD": "flop scan data", "SCE": "flop scan enable",
                  "RESET_B": "flop reset", "SET_B": "flop set"}
GATE_PIN_KINDS = {"GATE": "clock-gate enable", "SCE": "clock-gate scan enable"}
LATCH_PIN_KINDS = {"D": "latch D", "RESET_B": "latch reset"}
SCAN_ENABLE_KINDS = {"flop scan enable", "clock-gate scan enable"}
RESET_KINDS = {"flop reset", "flop set", "latch reset"}

# Hold endpoint kinds in table order, with the mode whose timing each belongs to
HOLD_MODES = {
    "scan data": "shift",
    "register D": "functional",
    "clock-gate enable": "functional",
    "SRAM data in": "functional",
    "SRAM address": "functional",
    "SRAM enable": "functional",
    "SRAM bit mask": "functional",
    "SRAM other control": "functional",
    "output port": "functional",
    "reset": "functional",
    "scan enable": "test",
    "other": "functional",
}
HOLD_ORDER = list(HOLD_MODES)
MODE_ORDER = ["shift", "functional", "test"]
# SRAM input pins by group, from the LEF pin name without its port letter and bit index
SRAM_PIN_GROUPS = [
    ("SRAM data in", re.compile(r"(bist_)?d(in)?")),
    ("SRAM address", re.compile(r"(bist_)?addr")),
    ("SRAM enable", re.compile(r"(bist_)?[mwr]en")),
    ("SRAM bit mask", re.compile(r"(bist_)?bm")),
]


# Spare clusters: their name, the kit of each kind of cluster in the flow script, and what a metal
# change in the register file needs near it
SPARE_NAME = re.compile(r"spare_([bd]\d{4})_(?:tie(\d+)|([a-z0-9]+_\d+)_(\d+))")
SPARE_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "spares.tcl"
SPARE_KITS = {"b": "base_kit", "d": "dense_kit"}
NEAR_UNIT = "u_core.u_regs."
NEAR_RADIUS = 150.0
NEAR_NEEDS = "inv:10,nor2:6,nor3+nor4:2,nand4+and4:6,or2:5,mux2:5,and2+and3:2,a21o+a21oi:1,buf:2"
# Distances from a logic cell to the centre of its nearest cluster, in microns: the largest, and the
# one that all but a thousandth of the cells keep within. Clock tree cells, tie cells and antenna
# diodes are not logic that a metal change would rewire.
MAX_SPARE_DISTANCE = 350.0
COVER_SHARE = 0.999
COVER_DISTANCE = 170.0
LOGIC = ("synthesis", "rebuffer", "tree", "repair", "remap", "hold")


class BreakdownError(Exception):
    pass


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    return [str(platform / name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]


def default_macro_lef_dir():
    return str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters):
    """Add each macro's class, size and signal pin directions to masters."""
    macro = pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = {"class": "", "width": None, "height": None, "pins": {}}
            masters[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            try:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            except (IndexError, ValueError):
                raise BreakdownError(f"{path}:{number}: cannot read the size {line.strip()!r}")
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            macro["pins"][pin] = "INOUT"
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            del macro["pins"][pin]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def def_sections(path):
    """Split a DEF into its sections, each a list of lines, and fail on one left open."""
    sections = {"ROWS": [], "UNITS": None}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if name is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            sections["UNITS"] = int(words[3])
        elif name is None and words[0] == "ROW":
            sections["ROWS"].append(words)
        elif name is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") \
                and len(words) >= 2:
            name = words[0]
            try:
                declared = int(words[1])
            except ValueError:
                raise BreakdownError(f"cannot read the heading {line.strip()!r}")
            sections[name] = {"declared": declared, "lines": []}
        elif name is not None and words[:2] == ["END", name]:
            name = None
        elif name is not None:
            sections[name]["lines"].append(line)
    if name is not None:
        raise BreakdownError(f"{path} ends inside its {name} section")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise BreakdownError(f"{path} has no {needed} section")
    return sections


def statements(lines):
    """Yield each '- ...' statement of a section as text, without its closing semicolon."""
    text = " ".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_components(section):
    components = {}
    locations = {}
    for statement in statements(section["lines"]):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise BreakdownError(f"cannot read the component {statement[:80]!r}")
        name = unescape(words[1])
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER",
                                                                            "UNPLACED")), None)
        if status is None or words[status] == "UNPLACED":
            raise BreakdownError(f"{name} ({words[2]}) is not placed")
        if name in components:
            raise BreakdownError(f"{name} appears twice in COMPONENTS")
        try:
            locations[name] = (int(words[status + 2]), int(words[status + 3]))
        except (IndexError, ValueError):
            raise BreakdownError(f"cannot read the location of {name}")
        components[name] = words[2]
    if len(components) != section["declared"]:
        raise BreakdownError(f"COMPONENTS declares {section['declared']} cells and holds {len(components)}")
    return components, locations


def read_rectangles(words):
    numbers = [int(float(word)) for word in words if re.fullmatch(r"-?[\d.]+", word)]
    return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            for x0, y0, x1, y1 in zip(numbers[0::4], numbers[1::4], numbers[2::4], numbers[3::4])]


def connections(statement):
    """Return the net name and its (instance, pin) pairs, up to its first '+' option."""
    words = statement.split()
    if words[0] != "-" or len(words) < 2:
        raise BreakdownError(f"cannot read the net {statement[:80]!r}")
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", " ", head).split()
    if rest[2:]:
        raise BreakdownError(f"cannot read the net {words[1]}: {' '.join(rest[2:])[:60]!r}")
    return unescape(words[1]), [(unescape(instance), unescape(pin)) for instance, pin in pairs]


class Design:
    def __init__(self, def_path, lef_paths, macro_lef_dir, liberty):
        print(f"{LABEL}: reading {def_path}", flush=True)
        if not Path(def_path).is_file():
            raise BreakdownError(f"{def_path} does not exist")
        sections = def_sections(def_path)
        self.components, self.locations = read_components(sections["COMPONENTS"])
        self.dbu = sections["UNITS"]
        if self.dbu is None:
            raise BreakdownError(f"{def_path} has no UNITS DISTANCE MICRONS line")
        self.rows = sections["ROWS"]
        self.routing_blockages = []
        for statement in statements(sections.get("BLOCKAGES", {"lines": []})["lines"]):
            words = statement.split()
            if words[1:3] == ["LAYER", "Metal1"]:
                self.routing_blockages.extend(read_rectangles(words))
        print(f"{LABEL}: {len(self.components)} components", flush=True)

        # Read the cell views, with each macro's LEF from the macro folder
        self.masters = {}
        for path in lef_paths:
            print(f"{LABEL}: reading {path}", flush=True)
            read_lef(path, self.masters)
        for master in sorted(set(self.components.values()) - set(self.masters)):
            path = Path(macro_lef_dir) / f"{master}.lef"
            if path.is_file():
                print(f"{LABEL}: reading {path}", flush=True)
                read_lef(path, self.masters)
        unknown = sorted(set(self.components.values()) - set(self.masters))
        if unknown:
            raise BreakdownError(f"no LEF for the masters {', '.join(unknown[:8])}")
        print(f"{LABEL}: reading {liberty}", flush=True)
        self.cells = gated_flops.read_liberty(liberty)

        # Give each instance its role in the netlist walk
        self.roles = {}
        for name, master in self.components.items():
            self.roles[name] = self.role(master)

        # Top pins and their directions
        self.ports = {}
        for statement in statements(sections.get("PINS", {"lines": []})["lines"]):
            words = statement.split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            self.ports[unescape(words[1])] = direction

        self.read_nets(sections)

    def role(self, master):
        view = self.masters[master]
        kind = view["class"].split()
        if kind[0] == "PAD":
            return "spacer" if kind[1:2] == ["SPACER"] else "pad"
        if kind[0] == "COVER":
            return "cover"
        if kind[0] == "BLOCK":
            return "macro"
        if kind[0] != "CORE":
            raise BreakdownError(f"{master} is of the LEF class {view['class']}, which no category takes")
        if len(kind) > 1:
            if kind[1] == "ANTENNACELL":
                return "antenna"
            if kind[1] in ("SPACER", "WELLTAP"):
                return "spacer"
            raise BreakdownError(f"{master} is of the LEF class {view['class']}, which no category takes")
        if master not in self.cells:
            raise BreakdownError(f"{master} is not in the standard-cell Liberty")
        return self.cells[master]["kind"]

    def read_nets(self, sections):
        self.pin_net = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.pad_ports = {}
        nets = 0
        for section in ("NETS", "SPECIALNETS"):
            for statement in statements(sections.get(section, {"lines": []})["lines"]):
                net, pairs = connections(statement)
                nets += 1
                self.connect(section, net, pairs)
            declared = sections.get(section, {"declared": 0})["declared"]
            if section == "NETS" and nets != declared:
                raise BreakdownError(f"NETS declares {declared} nets and holds {nets}")
        print(f"{LABEL}: {nets} nets", flush=True)

    def connect(self, section, net, pairs):
        ports = [pin for instance, pin in pairs if instance == "PIN"]
        for instance, pin in pairs:
            if instance == "*":
                continue
            if instance == "PIN":
                if section == "NETS":
                    if self.ports.get(pin) == "INPUT":
                        self.add_driver(net, (None, pin))
                    else:
                        self.sinks[net].append((None, pin))
                continue
            if instance not in self.components:
                raise BreakdownError(f"net {net} names the instance {instance}, which is not a component")
            master = self.components[instance]
            direction = self.masters[master]["pins"].get(pin)
            if direction is None:
                if section == "SPECIALNETS":
                    continue
                raise BreakdownError(f"net {net} names the pin {pin} of {instance}, which {master} lacks")
            if self.roles[instance] == "pad" and pin == "pad" and ports:
                self.pad_ports[instance] = ports[0]
            if section == "SPECIALNETS" or direction == "INOUT":
                continue
            self.pin_net[(instance, pin)] = net
            if direction == "OUTPUT":
                self.add_driver(net, (instance, pin))
            else:
                self.sinks[net].append((instance, pin))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise BreakdownError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def centre(self, name):
        """Return the middle of an instance in microns."""
        view = self.masters[self.components[name]]
        x, y = self.locations[name]
        if view["width"] is None:
            raise BreakdownError(f"the LEF of {self.components[name]} gives no size")
        return x / self.dbu + view["width"] / 2, y / self.dbu + view["height"] / 2

    def area(self, master):
        view = self.masters[master]
        if view["width"] is None:
            raise BreakdownError(f"the LEF of {master} gives no size")
        return view["width"] * view["height"]

    def outputs(self, instance):
        master = self.components[instance]
        return [pin for pin, direction in self.masters[master]["pins"].items()
                if direction == "OUTPUT" and (instance, pin) in self.pin_net]

    def inputs(self, instance):
        master = self.components[instance]
        return [pin for pin, direction in self.masters[master]["pins"].items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]


def synthesized_names(path):
    print(f"{LABEL}: reading {path}", flush=True)
    if not Path(path).is_file():
        raise BreakdownError(f"{path} does not exist")
    instances, _ = gated_flops.read_netlist(path)
    return {name for _, name, _ in instances}


def master_roles(design, master):
    roles = {design.role(master)}
    if BUFFER_MASTER.fullmatch(master):
        roles.add("buffer")
    if TIE_MASTER.fullmatch(master):
        roles.add("tie")
    return roles


def classify(design, synthesized):
    """Return each component's category, and fail on any that fits none."""
    categories = {}
    unclassified = []
    for name, master in design.components.items():
        role = design.roles[name]
        kind = design.masters[master]["class"].split()[0]
        if role == "spacer" and kind == "CORE":
            categories[name] = "fill"
        elif role == "pad":
            categories[name] = "pad"
        elif role in ("spacer", "cover"):
            categories[name] = "ring"
        elif role == "macro":
            categories[name] = "sram"
        elif name in synthesized:
            categories[name] = "synthesis"
        else:
            roles = master_roles(design, master)
            found = None
            for category, pattern, allowed in ADDED:
                if pattern.fullmatch(name) and roles & allowed:
                    found = category
                    break
            if found is None and "tie" in roles:
                # named after its load, or after an added cell that a later repair took out
                match = TIE_NAME.fullmatch(name)
                if match and (match.group(1) in design.components
                              or any(pattern.fullmatch(match.group(1)) for _, pattern, _ in ADDED)):
                    found = "tie"
            if found is None:
                unclassified.append(f"{name} ({master})")
            else:
                categories[name] = found
    if unclassified:
        raise BreakdownError(f"{len(unclassified)} cells fit no category, such as {', '.join(unclassified[:6])}")
    return categories


def breakdown(design, categories, expect_placed):
    counts = Counter()
    areas = Counter()
    masters = defaultdict(Counter)
    for name, category in categories.items():
        master = design.components[name]
        counts[category] += 1
        areas[category] += design.area(master)
        masters[category][master] += 1

    # Count placed cells as the sign-off does: core cells without fill, decap or taps
    placed = sum(1 for name, role in design.roles.items()
                 if design.masters[design.components[name]]["class"].split()[0] == "CORE" and role != "spacer")
    counted = sum(counts[key] for key in COUNTED)
    if counted != placed:
        raise BreakdownError(f"the categories hold {counted} placed cells, the DEF {placed}")
    if sum(counts.values()) != len(design.components):
        raise BreakdownError(f"the categories hold {sum(counts.values())} of {len(design.components)} components")

    rows = []
    for key, title, _ in CATEGORIES:
        top = ", ".join(f"{master.replace('sg13g2_', '')} {number}" for master, number in masters[key].most_common(3))
        rows.append([title, f"{counts[key]:,}", f"{areas[key]:,.0f}", top])
        if key == COUNTED[-1]:
            rows.append(["Placed cells", f"{counted:,}", f"{sum(areas[k] for k in COUNTED):,.0f}", ""])
    print(f"{LABEL}: {counted} placed cells of {len(design.components)} components", flush=True)
    if expect_placed is not None and counted != expect_placed:
        raise BreakdownError(f"{counted} placed cells, where {expect_placed} were expected")
    return counts, rows


class Walk:
    """Cones of logic between registers, SRAMs and pads, and the clock of each register."""

    def __init__(self, design, mux_input="A0"):
        self.design = design
        self.mux_input = mux_input
        self.ahead = {}
        self.behind = {}
        self.clocks = {}
        self.busy = set()

    def endpoints(self, net):
        if net in self.ahead:
            return self.ahead[net]
        if net in self.busy:
            raise BreakdownError(f"a loop of logic runs through the net {net}")
        self.busy.add(net)
        found = set()
        for instance, pin in self.design.sinks.get(net, []):
            role = self.design.roles.get(instance)
            if instance is None:
                found.add((None, pin))
            elif role == "logic":
                for output in self.design.outputs(instance):
                    found |= self.endpoints(self.design.pin_net[(instance, output)])
            elif role != "antenna":
                found.add((instance, pin))
        self.busy.discard(net)
        self.ahead[net] = frozenset(found)
        return self.ahead[net]

    def start_points(self, net):
        if net in self.behind:
            return self.behind[net]
        if net in self.busy:
            raise BreakdownError(f"a loop of logic runs through the net {net}")
        self.busy.add(net)
        driver = self.design.drivers.get(net)
        if driver is None:
            found = {("undriven", net)}
        elif driver[0] is not None and self.design.roles[driver[0]] == "logic":
            inputs = self.design.inputs(driver[0])
            found = {driver} if not inputs else set()
            for pin in inputs:
                found |= self.start_points(self.design.pin_net[(driver[0], pin)])
        else:
            found = {driver}
        self.busy.discard(net)
        self.behind[net] = frozenset(found)
        return self.behind[net]

    def clock_pin(self, instance, pin):
        role = self.design.roles.get(instance)
        if role in ("flop", "latch", "gate"):
            master = self.design.components[instance]
            for clock in self.design.cells[master]["clocks"]:
                if (instance, clock) in self.design.pin_net:
                    return clock
            raise BreakdownError(f"{instance} has no connected clock pin")
        if role == "macro":
            # Each SRAM port runs on its own clock (A_CLK for A_DIN)
            clock = pin.split("_")[0] + "_CLK"
            if (instance, clock) not in self.design.pin_net:
                raise BreakdownError(f"{instance} has no connected {clock} for {pin}")
            return clock
        return None

    def clock(self, instance, pin):
        """Return the clock and the number of clock gates ahead of a register pin, or None."""
        clock_pin = self.clock_pin(instance, pin)
        if clock_pin is None:
            return None
        return self.trace(self.design.pin_net[(instance, clock_pin)])

    def trace(self, net):
        if net in self.clocks:
            return self.clocks[net]
        driver = self.design.drivers.get(net)
        if driver is None:
            raise BreakdownError(f"the clock net {net} has no driver")
        instance, pin = driver
        role = self.design.roles.get(instance)
        master = self.design.components.get(instance, "")
        if instance is None:
            result = (pin, 0)
        elif role == "pad":
            if instance not in self.design.pad_ports:
                raise BreakdownError(f"the clock pad {instance} reaches no top pin")
            result = (self.design.pad_ports[instance], 0)
        elif role == "gate":
            source, depth = self.trace(self.design.pin_net[(instance, self.clock_pin(instance, pin))])
            result = (source, depth + 1)
        elif role == "logic" and master.startswith("sg13g2_mux2"):
            # Clock muxes pass the functional clock on A0 and, while test_mode is high, the test clock on A1
            result = self.trace(self.design.pin_net[(instance, self.mux_input)])
        elif role == "logic" and len(self.design.inputs(instance)) == 1:
            result = self.trace(self.design.pin_net[(instance, self.design.inputs(instance)[0])])
        else:
            raise BreakdownError(f"the clock net {net} comes from {instance} ({master}), which the trace cannot pass")
        self.clocks[net] = result
        return result

    def kind(self, instance, pin):
        if instance is None:
            return "top pin"
        role = self.design.roles[instance]
        if role in ("flop", "latch", "gate", "macro") and pin == self.clock_pin(instance, pin):
            return "clock pin"
        if role == "flop":
            return FLOP_PIN_KINDS.get(pin, f"flop {pin}")
        if role == "latch":
            return LATCH_PIN_KINDS.get(pin, f"latch {pin}")
        if role == "gate":
            return GATE_PIN_KINDS.get(pin, f"clock-gate {pin}")
        if role == "macro":
            return "SRAM " + re.sub(r"\[\d+\]$", "", pin).split("_", 1)[-1].lower()
        if role == "pad":
            return "output pad"
        return f"{role} {pin}"

    def cone(self, in_nets, out_net):
        """Return the endpoint kinds, capture clocks and the gate depths of launch and capture."""
        launch_clocks = set()
        launch_depths = set()
        starts = set()
        for net in in_nets:
            starts |= self.start_points(net)
        for instance, pin in starts:
            if instance in (None, "undriven"):
                continue
            clock = self.clock(instance, pin)
            if clock is not None:
                launch_clocks.add(clock[0])
                launch_depths.add(clock[1])
        kinds = set()
        groups = set()
        capture_depths = set()
        for instance, pin in self.endpoints(out_net):
            kinds.add(self.kind(instance, pin))
            clock = self.clock(instance, pin) if instance is not None else None
            if clock is None:
                # An output pad is timed against the clock that launches its data
                groups |= launch_clocks
                continue
            groups.add(clock[0])
            capture_depths.add(clock[1])
        return {"kinds": kinds, "groups": groups, "launch_depths": launch_depths, "capture_depths": capture_depths,
                "launch": max(launch_depths, default=None), "capture": min(capture_depths, default=None)}


def net_kind(kinds):
    if kinds and kinds <= SCAN_ENABLE_KINDS:
        return "scan enable"
    if kinds and kinds <= RESET_KINDS:
        return "reset"
    if "clock pin" in kinds:
        return "clock mux select"
    return "data"


def unit(instance):
    parts = instance.split(".")[:-1]
    return ".".join(parts[:3]) if parts else "(top)"


def chains(design, rebuffers):
    """Return the rebuffers that drive or follow another, the number of chains and the longest."""
    following = {}
    linked = set()
    for name in rebuffers:
        for output in design.outputs(name):
            for instance, _ in design.sinks[design.pin_net[(name, output)]]:
                if instance in rebuffers:
                    following.setdefault(name, []).append(instance)
                    linked.update((name, instance))
    lengths = {}

    def length(name):
        if name not in lengths:
            lengths[name] = 1 + max((length(after) for after in following.get(name, [])), default=0)
        return lengths[name]

    longest = max((length(name) for name in linked), default=0)
    heads = linked - {after for afters in following.values() for after in afters}
    return len(linked), len(heads), longest


def buffered_sinks(design, inserted, net, memo):
    """Count the loads of the net that a tree of inserted buffers replaced."""
    driver = design.drivers.get(net)
    while driver is not None and driver[0] in inserted:
        net = design.pin_net[(driver[0], design.inputs(driver[0])[0])]
        driver = design.drivers.get(net)
    if net not in memo:
        count = 0
        pending = [net]
        while pending:
            for instance, _ in design.sinks[pending.pop()]:
                if instance in inserted:
                    pending.extend(design.pin_net[(instance, pin)] for pin in design.outputs(instance))
                elif instance is None or design.roles[instance] != "antenna":
                    count += 1
        memo[net] = count
    return memo[net]


def read_kits(path):
    """Return the masters and counts of each kind of cluster from the settings of the spare script."""
    if not Path(path).is_file():
        raise BreakdownError(f"no spare script at {path}")
    text = Path(path).read_text()
    kits = {}
    for letter, variable in SPARE_KITS.items():
        match = re.search(r"variable\s+" + variable + r"\s+\{([^}]*)\}", text)
        words = match.group(1).split() if match else []
        if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
            raise BreakdownError(f"cannot read {variable} in {path}")
        kits[letter] = Counter({master: int(count) for master, count in zip(words[0::2], words[1::2])})
    return kits


def read_needs(text):
    """Turn 'inv:10,nor3+nor4:2' into [({'inv'}, 10), ({'nor3', 'nor4'}, 2)]."""
    needs = []
    for item in text.split(","):
        kinds, _, count = item.strip().partition(":")
        if not kinds or not count.isdigit():
            raise BreakdownError(f"cannot read the need {item!r}")
        needs.append((set(kinds.split("+")), int(count)))
    return needs


def kind_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def spare_clusters(design, categories, kits):
    """Check every spare against its tie net and its kit, and return the clusters with their cells."""
    problems = []
    clusters = defaultdict(lambda: {"gates": [], "ties": []})
    for name, category in categories.items():
        if category not in ("spare", "spare_tie"):
            continue
        match = SPARE_NAME.fullmatch(name)
        cluster = match.group(1)
        master = design.components[name]
        if category == "spare_tie":
            clusters[cluster]["ties"].append(name)
            continue
        clusters[cluster]["gates"].append(name)
        if master != "sg13g2_" + match.group(3):
            problems.append(f"{name} was resized to {master}")
        pins = design.masters[master]["pins"]

        # Every input on a tie net of its own cluster, every output open
        for pin, direction in pins.items():
            net = design.pin_net.get((name, pin))
            if direction == "INPUT":
                driver = design.drivers.get(net) if net else None
                owner = SPARE_NAME.fullmatch(driver[0] or "") if driver else None
                if net is None:
                    problems.append(f"{name}/{pin} is not connected")
                elif not owner or owner.group(2) is None or owner.group(1) != cluster:
                    problems.append(f"{name}/{pin} is on {net}, which no tie cell of {cluster} drives")
            elif direction == "OUTPUT" and net is not None and design.sinks.get(net):
                problems.append(f"{name}/{pin} drives {net}")

    # Each tie net holds spare inputs of its cluster alone
    for cluster, cells in clusters.items():
        for tie in cells["ties"]:
            outputs = design.outputs(tie)
            loads = [design.sinks[design.pin_net[(tie, pin)]] for pin in outputs]
            loads = [load for group in loads for load in group]
            if not loads:
                problems.append(f"{tie} ties nothing")
            for instance, pin in loads:
                owner = SPARE_NAME.fullmatch(instance or "")
                if not owner or owner.group(1) != cluster or owner.group(2) is not None:
                    problems.append(f"{tie} also drives {instance or 'port'}/{pin}")

        # The cluster holds its whole kit
        found = Counter(design.components[name] for name in cells["gates"])
        planned = kits[cluster[0]]
        if found != planned:
            missing = planned - found
            extra = found - planned
            problems.append(f"cluster {cluster} differs from its kit: missing {dict(missing) or 'none'}, "
                            f"extra {dict(extra) or 'none'}")
    if problems:
        raise BreakdownError(f"{len(problems)} spare faults, such as {'; '.join(problems[:6])}")
    return clusters


def spare_report(design, categories, kits, near_unit, radius, needs, max_distance, cover_distance):
    clusters = spare_clusters(design, categories, kits)
    if not clusters:
        raise BreakdownError("the layout holds no spare cells")
    result = {"clusters": {}, "kinds": defaultdict(Counter)}
    for cluster, cells in sorted(clusters.items()):
        points = [design.centre(name) for name in cells["gates"] + cells["ties"]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.hypot(px - x, py - y) for px, py in points)
        result["clusters"][cluster] = (x, y, len(cells["gates"]), len(cells["ties"]), spread)
        for name in cells["gates"]:
            result["kinds"][kind_of(design.components[name])][cluster[0]] += 1

    # Distance from every logic cell to the nearest cluster
    centres = [(x, y) for x, y, *_ in result["clusters"].values()]
    farthest = (0.0, None)
    distances = []
    for name, category in categories.items():
        if category not in LOGIC:
            continue
        x, y = design.centre(name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        distances.append(distance)
        if distance > farthest[0]:
            farthest = (distance, name)
    distances.sort()
    result["farthest"] = farthest
    result["covered"] = distances[int(COVER_SHARE * (len(distances) - 1))] if distances else 0.0
    if farthest[0] > max_distance:
        raise BreakdownError(f"{farthest[1]} lies {farthest[0]:.0f} um from the nearest spare cluster, "
                             f"over {max_distance:.0f} um")
    if result["covered"] > cover_distance:
        raise BreakdownError(f"{100 * COVER_SHARE:.1f}% of the logic cells lie within {result['covered']:.0f} um of "
                             f"a spare cluster, not within {cover_distance:.0f} um")

    # Gates near the unit that the next metal change rewires
    members = [design.centre(name) for name in design.components if name.startswith(near_unit)
               and categories.get(name) == "synthesis"]
    if not members:
        raise BreakdownError(f"no cell of {near_unit} to measure the spares against")
    unit_x = sum(point[0] for point in members) / len(members)
    unit_y = sum(point[1] for point in members) / len(members)
    near = Counter()
    for cluster, cells in clusters.items():
        for name in cells["gates"]:
            x, y = design.centre(name)
            if math.hypot(x - unit_x, y - unit_y) <= radius:
                near[kind_of(design.components[name])] += 1
    result["near"] = (near_unit, unit_x, unit_y, radius, [])
    short = []
    for kinds, count in needs:
        have = sum(near[kind] for kind in kinds)
        result["near"][4].append(["/".join(sorted(kinds)), str(count), str(have)])
        if have < count:
            short.append(f"{'/'.join(sorted(kinds))} {have} of {count}")
    if short:
        raise BreakdownError(f"within {radius:.0f} um of {near_unit} the spares fall short: {', '.join(short)}")
    return result


def utilization(design, categories):
    """Return the standard-cell and SRAM area over the core less the keep-out, with and without spares."""
    if not design.rows:
        raise BreakdownError("the DEF has no rows to take the core from")
    boxes = []
    for words in design.rows:
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
            step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
        except (IndexError, ValueError):
            raise BreakdownError(f"cannot read the row {' '.join(words)[:60]!r}")
        boxes.append((x, y, x + count_x * max(step_x, 1), y + (count_y - 1) * step_y))
    heights = sorted({box[1] for box in boxes})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise BreakdownError("the DEF has a single row, so the row height is unknown")
    core = (min(box[0] for box in boxes), heights[0], max(box[2] for box in boxes),
            max(box[3] for box in boxes) + min(steps))
    if len(design.routing_blockages) != 1:
        raise BreakdownError(f"the DEF has {len(design.routing_blockages)} Metal1 blockages, not the one keep-out")
    keepout = design.routing_blockages[0]
    free = ((core[2] - core[0]) * (core[3] - core[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])) \
        / design.dbu ** 2
    areas = Counter()
    for name, category in categories.items():
        if category in COUNTED or category == "sram":
            areas[category] += design.area(design.components[name])
    cells = sum(area for category, area in areas.items() if category in COUNTED)
    spares = areas["spare"] + areas["spare_tie"]
    return {"core": core, "keepout": keepout, "free": free, "sram": areas["sram"], "cells": cells,
            "spares": spares, "with": 100.0 * (cells + areas["sram"]) / free,
            "without": 100.0 * (cells - spares + areas["sram"]) / free}


SPARE_HEADINGS = ["Kind", "Base clusters", "Dense clusters", "All"]


def spare_rows(spares):
    rows = []
    totals = Counter()
    for kind in sorted(spares["kinds"]):
        counts = spares["kinds"][kind]
        totals.update(counts)
        rows.append([kind, str(counts["b"]), str(counts["d"]), str(counts["b"] + counts["d"])])
    rows.append(["All gates", str(totals["b"]), str(totals["d"]), str(totals["b"] + totals["d"])])
    return rows


def size_label(count):
    return "1" if count == 1 else "2-8" if count <= 8 else "9-32" if count <= 32 else "33+"


def depth_label(depth):
    return "none" if depth is None else str(depth)


def buffer_nets(design, name, title):
    inputs = design.inputs(name)
    outputs = design.outputs(name)
    if len(inputs) != 1 or len(outputs) != 1:
        raise BreakdownError(f"the {title} {name} is not wired as a buffer")
    return design.pin_net[(name, inputs[0])], design.pin_net[(name, outputs[0])]


def place_rebuffers(design, categories):
    rebuffers = {name for name, category in categories.items() if category == "rebuffer"}
    inserted = {name for name, category in categories.items() if category in ("rebuffer", "repair", "hold")}
    walk = Walk(design)
    print(f"{LABEL}: walking the cones of {len(rebuffers)} rebuffers", flush=True)

    result = {"total": len(rebuffers), "nets": Counter(), "data": Counter(), "depths": Counter(),
              "sizes": Counter(), "fanouts": Counter(), "units": Counter()}
    sinks_memo = {}
    for number, name in enumerate(sorted(rebuffers), 1):
        in_net, out_net = buffer_nets(design, name, "rebuffer")
        result["fanouts"][len(design.sinks[out_net])] += 1
        cone = walk.cone([in_net], out_net)
        kind = net_kind(cone["kinds"])
        result["nets"][kind] += 1
        if kind == "data":
            group = next(iter(cone["groups"])) if len(cone["groups"]) == 1 else "several"
            endpoint = next(iter(cone["kinds"])) if len(cone["kinds"]) == 1 else "several kinds"
            result["data"][(group, endpoint)] += 1
            result["depths"][(depth_label(cone["launch"]), depth_label(cone["capture"]))] += 1
            result["sizes"][size_label(buffered_sinks(design, inserted, in_net, sinks_memo))] += 1
            votes = Counter(unit(instance) for instance, _ in walk.endpoints(out_net) if instance is not None)
            if votes:
                result["units"][min(votes, key=lambda name: (-votes[name], name))] += 1
        if number % 1000 == 0:
            print(f"{LABEL}: {number} rebuffers walked", flush=True)

    # Compare with every data net that synthesis left
    print(f"{LABEL}: walking the cones of the synthesized logic", flush=True)
    result["design_depths"] = Counter()
    for name, category in categories.items():
        if category != "synthesis" or design.roles[name] != "logic":
            continue
        inputs = design.inputs(name)
        outputs = design.outputs(name)
        if not inputs or len(outputs) != 1:
            continue
        out_net = design.pin_net[(name, outputs[0])]
        if net_kind({walk.kind(*end) for end in walk.endpoints(out_net)}) != "data":
            continue
        cone = walk.cone([design.pin_net[(name, pin)] for pin in inputs], out_net)
        result["design_depths"][(depth_label(cone["launch"]), depth_label(cone["capture"]))] += 1

    result["linked"], result["chains"], result["longest"] = chains(design, rebuffers)
    return result


def hold_kind(walk, categories, instance, pin):
    kind = walk.kind(instance, pin)
    if kind == "flop scan data" or (kind == "latch D" and categories.get(instance) == "scan"):
        return "scan data"
    if kind in ("flop D", "latch D"):
        return "register D"
    if kind == "clock-gate enable":
        return kind
    if kind.startswith("SRAM "):
        groups = (group for group, pattern in SRAM_PIN_GROUPS if pattern.fullmatch(kind[5:]))
        return next(groups, "SRAM other control")
    if kind in ("top pin", "output pad"):
        return "output port"
    if kind in RESET_KINDS:
        return "reset"
    if kind in SCAN_ENABLE_KINDS:
        return "scan enable"
    return "other"


def hold_depth(design, depths, ends, pick):
    if depths:
        return str(pick(depths))
    if any(instance is None or design.roles.get(instance) == "pad" for instance, _ in ends):
        return "pad"
    return "none"


def hold_column(kind):
    if kind.startswith("SRAM "):
        return "SRAM"
    if kind.startswith("several"):
        return "Several"
    return {"scan data": "Scan data", "register D": "Register D"}.get(kind, "Other")


def place_holds(design, categories):
    holds = sorted(name for name, category in categories.items() if category == "hold")
    functional = Walk(design)
    test = Walk(design, mux_input="A1")
    walks = {"functional": functional, "shift": test, "test": test}
    print(f"{LABEL}: walking the cones of {len(holds)} hold cells", flush=True)

    result = {"total": len(holds), "kinds": Counter(), "masters": defaultdict(Counter), "depths": Counter(),
              "columns": defaultdict(Counter), "clocks": defaultdict(Counter), "cells": {}}
    for number, name in enumerate(holds, 1):
        in_net, out_net = buffer_nets(design, name, "hold cell")

        # Sort the cell by the kinds of endpoint it reaches
        ends = functional.endpoints(out_net)
        kinds = sorted({hold_kind(functional, categories, *end) for end in ends}, key=HOLD_ORDER.index)
        modes = sorted({HOLD_MODES[kind] for kind in kinds}, key=MODE_ORDER.index)
        mode = " and ".join(modes) or "-"
        # Give a cell that reaches several kinds a row of its own rather than pick one, because only the hold
        # slack at each endpoint would tell which of them needed the delay
        if len(kinds) > 1:
            kind = "several: " + ", ".join(kinds)
        else:
            kind = kinds[0] if kinds else "no endpoint"
        result["kinds"][(mode, kind)] += 1
        result["masters"][(mode, kind)][design.components[name]] += 1

        # Pair the shallowest launch with the deepest capture, which leaves the least hold margin where each
        # clock gate adds delay. A cell reaching both modes is traced on the functional clocks.
        walk = walks.get(mode, functional)
        cone = walk.cone([in_net], out_net)
        launch = hold_depth(design, cone["launch_depths"], walk.start_points(in_net), min)
        capture = hold_depth(design, cone["capture_depths"], ends, max)
        clock = next(iter(cone["groups"])) if len(cone["groups"]) == 1 else "several" if cone["groups"] else "none"
        result["depths"][(launch, capture)] += 1
        result["columns"][(launch, capture)][hold_column(kind)] += 1
        result["clocks"][(launch, capture)][clock] += 1
        result["cells"][name] = (mode, kind, launch, capture, clock)
        if number % 1000 == 0:
            print(f"{LABEL}: {number} hold cells walked", flush=True)
    return result


def text_table(headings, rows):
    widths = [max(len(str(line[column])) for line in [headings] + rows) for column in range(len(headings))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in [headings] + rows)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


NET_HEADINGS = ["Buffered net", "Path group", "Endpoints", "Rebuffers", "Share"]


def net_rows(placement):
    """Rows of rebuffers by the net they buffer, with the small data rows folded together."""
    total = placement["total"]
    rows = []
    for kind, endpoints in (("scan enable", "scan enable pins"), ("reset", "reset pins"),
                            ("clock mux select", "clock mux selects")):
        if placement["nets"][kind]:
            rows.append([kind.capitalize(), "-", endpoints, f"{placement['nets'][kind]:,}",
                         percent(placement["nets"][kind], total)])
    other = 0
    for (group, endpoint), number in placement["data"].most_common():
        if number < total / 100:
            other += number
            continue
        rows.append(["Data", group, endpoint, f"{number:,}", percent(number, total)])
    if other:
        rows.append(["Data", "-", "other", f"{other:,}", percent(other, total)])
    return rows


KIND_HEADINGS = ["Mode", "Endpoint", "Hold cells", "Share", "Masters"]
DEPTH_COLUMNS = ["Scan data", "Register D", "SRAM", "Other", "Several"]
DEPTH_HEADINGS = ["Launch gates", "Capture gates", "Hold cells", "Share"] + DEPTH_COLUMNS + ["Capture clocks"]


def masters_text(masters):
    return ", ".join(f"{master.replace('sg13g2_', '')} {number:,}" for master, number in masters.most_common())


def kind_rows(holds):
    def position(key):
        mode, kind = key
        return (MODE_ORDER.index(mode) if mode in MODE_ORDER else len(MODE_ORDER), mode,
                HOLD_ORDER.index(kind) if kind in HOLD_ORDER else len(HOLD_ORDER), kind)

    total = holds["total"]
    rows = [[mode, kind, f"{holds['kinds'][(mode, kind)]:,}", percent(holds["kinds"][(mode, kind)], total),
             masters_text(holds["masters"][(mode, kind)])] for mode, kind in sorted(holds["kinds"], key=position)]
    every = sum(holds["masters"].values(), Counter())
    rows.append(["All", "", f"{total:,}", percent(total, total), masters_text(every)])
    return rows


def depth_rows(holds):
    def position(label):
        return (0, int(label), "") if label.isdigit() else (1, 0, label)

    rows = []
    for launch, capture in sorted(holds["depths"], key=lambda pair: (position(pair[0]), position(pair[1]))):
        number = holds["depths"][(launch, capture)]
        columns = holds["columns"][(launch, capture)]
        clocks = ", ".join(f"{clock} {count:,}" for clock, count in holds["clocks"][(launch, capture)].most_common())
        rows.append([launch, capture, f"{number:,}", percent(number, holds["total"])]
                    + [f"{columns[column]:,}" for column in DEPTH_COLUMNS] + [clocks])
    return rows


# Roots of the scan enable and reset distribution: the scan enable pad and the reset bypass muxes
TREE_ROOTS = [("Scan enable", re.compile(r"u_pad_scan_en"), "p2c"),
              ("Reset", re.compile(r"u_core\.u_(\w+)_reset_sync\.u_bypass"), "X")]
TREE_HEADINGS = ["Tree", "Root", "Buffers and inverters", "Loads", "Deepest", "Mean depth"]


def distribution_trees(design):
    """Count the buffers and inverters under each scan enable and reset root, and the depth of each load."""
    rows = []
    for label, pattern, pin in TREE_ROOTS:
        for root in sorted(name for name in design.components if pattern.fullmatch(name)):
            net = design.pin_net.get((root, pin))
            if net is None:
                raise BreakdownError(f"{root}/{pin} drives no net")
            repeaters = 0
            depths = []
            frontier = [(net, 0)]
            while frontier:
                current, level = frontier.pop()
                for instance, sink_pin in design.sinks[current]:
                    master = design.components.get(instance, "")
                    if instance is not None and BUFFER_MASTER.fullmatch(master):
                        outputs = [design.pin_net[(instance, output)] for output in design.outputs(instance)]
                        if not outputs:
                            raise BreakdownError(f"{instance} in the tree of {root} drives nothing")
                        repeaters += 1
                        frontier.extend((output, level + 1) for output in outputs)
                    else:
                        depths.append(level)
            if not depths:
                raise BreakdownError(f"the tree of {root} reaches no load")
            rows.append([label, root, f"{repeaters:,}", f"{len(depths):,}", str(max(depths)),
                         f"{sum(depths) / len(depths):.2f}"])
    if not rows:
        print(f"{LABEL}: no scan enable pad or reset bypass mux in this layout", flush=True)
    return rows


def report_spares(spares, usage, placed):
    gates = sum(cluster[2] for cluster in spares["clusters"].values())
    ties = sum(cluster[3] for cluster in spares["clusters"].values())
    print(f"\n{LABEL}: spare gates by kind, {gates:,} gates and {ties:,} tie cells in "
          f"{len(spares['clusters'])} clusters, {percent(gates, placed)} of the placed cells "
          f"and {percent(gates, placed - gates - ties)} of those without spares")
    print(text_table(SPARE_HEADINGS, spare_rows(spares)))
    print(f"\n{LABEL}: spare clusters, centre, gates, tie cells and the farthest cell from the centre")
    print(text_table(["Cluster", "x (um)", "y (um)", "Gates", "Ties", "Spread (um)"],
                     [[name, f"{x:.1f}", f"{y:.1f}", str(gates), str(ties), f"{spread:.1f}"]
                      for name, (x, y, gates, ties, spread) in spares["clusters"].items()]))
    distance, name = spares["farthest"]
    print(f"{LABEL}: farthest logic cell from a spare cluster: {name}, {distance:.1f} um "
          f"({100 * COVER_SHARE:.1f}% of them within {spares['covered']:.1f} um)")
    unit, x, y, radius, rows = spares["near"]
    print(f"\n{LABEL}: spare gates within {radius:.0f} um of the centre of {unit} ({x:.1f}, {y:.1f}) um")
    print(text_table(["Kinds", "Needed", "Within reach"], rows))
    print(f"\n{LABEL}: utilization {usage['with']:.2f}% with spares and {usage['without']:.2f}% without: "
          f"{usage['cells']:,.0f} um2 of cells ({usage['spares']:,.0f} um2 spares) and {usage['sram']:,.0f} um2 "
          f"of SRAM over {usage['free']:,.0f} um2 of core less keep-out")


def report(rows, placement, holds=None, spares=None, usage=None, placed=0):
    print(text_table(["Category", "Cells", "Area (um2)", "Main masters"], rows))
    if spares is not None:
        report_spares(spares, usage, placed)
    if placement is None:
        return
    total = placement["total"]
    print(f"\n{LABEL}: rebuffers by the net they buffer")
    print(text_table(NET_HEADINGS, net_rows(placement)))

    data = sum(placement["data"].values())
    design = sum(placement["design_depths"].values())
    print(f"\n{LABEL}: data rebuffers by clock gates ahead of the latest launch and the earliest capture, "
          f"against the {design:,} data nets of synthesized logic")
    pairs = sorted(set(placement["depths"]) | set(placement["design_depths"]))
    print(text_table(["Launch gates", "Capture gates", "Rebuffers", "Share", "Logic share"],
                     [[launch, capture, f"{placement['depths'][(launch, capture)]:,}",
                       percent(placement["depths"][(launch, capture)], data),
                       percent(placement["design_depths"][(launch, capture)], design)]
                      for launch, capture in pairs]))

    sizes = placement["sizes"]
    print(f"\n{LABEL}: data rebuffers by the loads of the net they buffer: "
          + ", ".join(f"{label}: {sizes[label]}" for label in ("1", "2-8", "9-32", "33+")))
    print(f"\n{LABEL}: data rebuffers by the unit holding most of their endpoints")
    print(text_table(["Unit", "Rebuffers"], [[name, f"{n:,}"] for name, n in placement["units"].most_common(12)]))

    buckets = Counter(size_label(fanout) if fanout <= 8 else "9+" for fanout in placement["fanouts"].elements())
    mean = sum(placement["fanouts"].elements()) / max(total, 1)
    print(f"\n{LABEL}: rebuffer fanout " + ", ".join(f"{label}: {buckets[label]}" for label in ("1", "2-8", "9+"))
          + f", mean {mean:.2f}")
    print(f"{LABEL}: {placement['linked']} rebuffers drive or follow another, in {placement['chains']} chains, "
          f"the longest of {placement['longest']}")
    if placement["trees"]:
        print(f"\n{LABEL}: scan enable and reset trees, depth in buffers and inverters from the root")
        print(text_table(TREE_HEADINGS, placement["trees"]))
    if holds is None:
        return

    print(f"\n{LABEL}: hold cells by mode and the kind of endpoint they delay")
    print(text_table(KIND_HEADINGS, kind_rows(holds)))
    print(f"\n{LABEL}: hold cells by clock gates ahead of the shallowest launch and the deepest capture")
    print(text_table(DEPTH_HEADINGS, depth_rows(holds)))


def write_rst(path, def_path, rows, placement, holds=None, spares=None):
    text = [f".. Generated by scripts/cell_breakdown.py from {def_path}. Do not edit by hand.", ""]
    text.append(rst_table(["Category", "Cells", "Area (um2)", "Main masters"], rows))
    if spares is not None:
        text.append("")
        text.append(rst_table(SPARE_HEADINGS, spare_rows(spares)))
    if placement is not None:
        text.append("")
        text.append(rst_table(NET_HEADINGS, net_rows(placement)))
        if placement["trees"]:
            text.append("")
            text.append(rst_table(TREE_HEADINGS, placement["trees"]))
    if holds is not None:
        text.append("")
        text.append(rst_table(KIND_HEADINGS, kind_rows(holds)))
        text.append("")
        text.append(rst_table(DEPTH_HEADINGS, depth_rows(holds)))
    Path(path).write_text("\n".join(text))
    print(f"{LABEL}: wrote {path}", flush=True)


def run(args):
    design = Design(args.def_file, args.lef or default_lefs(), args.macro_lef_dir, args.liberty)
    categories = classify(design, synthesized_names(args.netlist))
    counts, rows = breakdown(design, categories, args.expect_placed)
    spares = usage = None
    if not args.no_spares:
        print(f"{LABEL}: checking the spare cells against {args.spare_script}", flush=True)
        spares = spare_report(design, categories, read_kits(args.spare_script), args.near_unit, args.near_radius,
                              read_needs(args.near_needs), args.max_spare_distance, args.cover_distance)
        usage = utilization(design, categories)
    placement = None if args.no_walk else place_rebuffers(design, categories)
    if placement is not None:
        placement["trees"] = distribution_trees(design)
    holds = None if args.no_walk else place_holds(design, categories)
    report(rows, placement, holds, spares, usage, sum(counts[key] for key in COUNTED))
    if args.rst:
        write_rst(args.rst, args.def_file, rows, placement, holds, spares)
    return counts, holds, spares


# Small layout for the self-test: one cell of each kind the categories take
SAMPLE_NETLIST = """module sample (clk);
  input clk;
  wire n1, n2, n3, n4, n6, n7, n7b, n8;
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(n1));
  sg13g2_dfrbpq_1 \\u_unit.flop_a[0]  (.CLK(n1), .D(n4), .Q(n2), .RESET_B(n3));
  sg13g2_dfrbpq_1 \\u_unit.flop_b  (.CLK(n1), .D(n2), .Q(n4), .RESET_B(n3));
  sg13g2_dfrbpq_1 \\u_unit.flop_c  (.CLK(n6), .D(n8), .Q(n8), .RESET_B(n3));
  sg13g2_slgcp_1 \\u_unit.gate  (.CLK(n1), .GATE(n3), .SCE(1'b0), .GCLK(n6));
  sg13g2_and2_1 \\u_unit.and  (.A(n4), .B(n8), .X(n7));
  sg13g2_inv_1 \\u_unit.inv  (.A(n7), .Y(n7b));
  RM_IHPSG13_1P_512x32_c2_bm_bist \\u_unit.sram  (.A_CLK(n1), .A_ADDR(n7b), .A_DIN(n8));
  sg13g2_tiehi \\u_unit.tie  (.L_HI(n3));
endmodule
"""

SAMPLE_DEF = """VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 21 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 0 0 ) N ;
    - IO_CORNER_0 sg13g2_Corner + FIXED ( 200000 0 ) N ;
    - u_unit.flop_a\\[0\\] sg13g2_sdfrbp_1 + PLACED ( 100000 100000 ) N ;
    - u_unit.flop_b sg13g2_dfrbpq_1 + PLACED ( 120000 100000 ) N ;
    - u_unit.flop_c sg13g2_sdfrbp_1 + PLACED ( 100000 110000 ) N ;
    - u_unit.gate sg13g2_slgcp_1 + PLACED ( 120000 110000 ) N ;
    - u_unit.and sg13g2_and2_1 + PLACED ( 130000 110000 ) N ;
    - u_unit.inv sg13g2_inv_1 + PLACED ( 135000 110000 ) N ;
    - u_unit.sram RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 150000 150000 ) N ;
    - u_unit.tie sg13g2_tiehi + PLACED ( 140000 100000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 110000 100000 ) N ;
    - rebuffer2 sg13g2_inv_1 + PLACED ( 112000 100000 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 114000 100000 ) N ;
    - hold4 sg13g2_buf_1 + PLACED ( 114000 110000 ) N ;
    - hold5 sg13g2_buf_1 + PLACED ( 116000 110000 ) N ;
    - hold6 sg13g2_dlygate4sd1_1 + PLACED ( 118000 110000 ) N ;
    - clkbuf_0_n1 sg13g2_buf_4 + PLACED ( 116000 100000 ) N ;
    - u_unit.flop_b_4 sg13g2_tielo + PLACED ( 118000 100000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 122000 100000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 124000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) + USE CLOCK ;
END SPECIALNETS
NETS 16 ;
    - n1 ( u_pad_clk p2c ) ( clkbuf_0_n1 A ) + USE CLOCK ;
    - n1b ( clkbuf_0_n1 X ) ( u_unit.flop_a\\[0\\] CLK ) ( u_unit.flop_b CLK ) ( u_unit.gate CLK )
      ( u_unit.sram A_CLK ) + USE CLOCK ;
    - n2 ( u_unit.flop_a\\[0\\] Q ) ( rebuffer1 A ) ( ANTENNA_1 A ) ;
    - n2a ( rebuffer1 X ) ( rebuffer2 A ) ;
    - n2b ( rebuffer2 Y ) ( hold3 A ) ;
    - n2c ( hold3 X ) ( u_unit.flop_b D ) ;
    - n3 ( u_unit.tie L_HI ) ( u_unit.flop_a\\[0\\] RESET_B ) ( u_unit.flop_b RESET_B ) ( u_unit.flop_c RESET_B )
      ( u_unit.gate GATE ) ;
    - n4 ( u_unit.flop_b Q ) ( u_unit.flop_a\\[0\\] D ) ( hold4 A ) ( u_unit.and A ) ;
    - n4a ( hold4 X ) ( u_unit.flop_c SCD ) ;
    - n5 ( u_unit.flop_b_4 L_LO ) ( u_unit.flop_a\\[0\\] SCE ) ( u_unit.gate SCE ) ;
    - n6 ( u_unit.gate GCLK ) ( u_unit.flop_c CLK ) + USE CLOCK ;
    - n7 ( u_unit.and X ) ( hold5 A ) ;
    - n7a ( hold5 X ) ( u_unit.inv A ) ;
    - n7b ( u_unit.inv Y ) ( u_unit.sram A_ADDR[0] ) ;
    - n8 ( u_unit.flop_c Q ) ( u_unit.and B ) ( hold6 A ) ;
    - n8a ( hold6 X ) ( u_unit.flop_c D ) ( u_unit.sram A_DIN[0] ) ( u_unit.flop_a\\[0\\] SCD ) ;
END NETS
END DESIGN
"""

# Each change must make the script fail with the given message
SPOILED = [
    ("unknown master", "rebuffer2 sg13g2_inv_1", "rebuffer2 sg13g2_inv_99", "no LEF for the masters"),
    ("truncated COMPONENTS", "    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 124000 100000 ) N ;\nEND COMPONENTS\n", "",
     "ends inside its COMPONENTS"),
    ("missing component", "COMPONENTS 21 ;", "COMPONENTS 22 ;", "COMPONENTS declares 22"),
    ("unnamed cell", "hold3", "spare3", "fit no category"),
    ("hold cell of a gate master", "hold3 sg13g2_dlygate4sd3_1", "hold3 sg13g2_and2_1", "fit no category"),
    ("unplaced cell", "hold3 sg13g2_dlygate4sd3_1 + PLACED ( 114000 100000 ) N", "hold3 sg13g2_dlygate4sd3_1",
     "is not placed"),
    ("pin that the master lacks", "( hold3 X )", "( hold3 Q )", "which sg13g2_dlygate4sd3_1 lacks"),
    ("net to no component", "( rebuffer2 A )", "( rebuffer9 A )", "which is not a component"),
    ("clock from no pad", "( u_pad_clk p2c ) ( clkbuf_0_n1 A )", "( clkbuf_0_n1 A )", "has no driver"),
    ("hold cell driving nothing", "( hold4 X ) ", "", "hold4 is not wired as a buffer"),
]

# Mode, endpoint, launch gates, capture gates and capture clock of each hold cell in the sample
SAMPLE_HOLDS = {
    "hold3": ("functional", "register D", "0", "0", "clk"),
    "hold4": ("shift", "scan data", "0", "1", "clk"),
    "hold5": ("functional", "SRAM address", "0", "0", "clk"),
    "hold6": ("shift and functional", "several: scan data, register D, SRAM data in", "1", "1", "clk"),
}


# Spare clusters added to the sample: a base cluster of an inverter and a NAND, and a dense one of a buffer
SPARE_KIT_SCRIPT = """namespace eval spares {
    variable base_kit {
        sg13g2_inv_1 1 sg13g2_nand2_1 1
    }
    variable dense_kit {sg13g2_buf_2 1}
}
"""
SPARE_COMPONENTS = {
    "spare_b0000_inv_1_0": "sg13g2_inv_1 + PLACED ( 126000 104000 ) N",
    "spare_b0000_nand2_1_0": "sg13g2_nand2_1 + PLACED ( 128000 104000 ) N",
    "spare_b0000_tie0": "sg13g2_tielo + PLACED ( 130000 104000 ) N",
    "spare_d0101_buf_2_0": "sg13g2_buf_2 + PLACED ( 140000 120000 ) N",
    "spare_d0101_tie0": "sg13g2_tielo + PLACED ( 142000 120000 ) N",
}
SPARE_NETS = {
    "spare_b0000_low0": "( spare_b0000_tie0 L_LO ) ( spare_b0000_inv_1_0 A ) ( spare_b0000_nand2_1_0 A ) "
                        "( spare_b0000_nand2_1_0 B )",
    "spare_d0101_low0": "( spare_d0101_tie0 L_LO ) ( spare_d0101_buf_2_0 A )",
}
SPARE_LAYOUT = """ROW ROW_0 CoreSite 50000 50000 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 50000 53780 FS DO 500 BY 1 STEP 480 0 ;
BLOCKAGES 1 ;
    - LAYER Metal1 RECT ( 250000 250000 ) ( 290000 290000 ) ;
END BLOCKAGES
"""
SPARE_OPTIONS = {"near_unit": "u_unit.", "near_needs": "inv:1,nand2:1,buf:1"}


def spare_sample(components=None, nets=None, layout=SPARE_LAYOUT):
    """Return the sample layout with spare clusters, its counts of components and nets raised to match."""
    components = SPARE_COMPONENTS if components is None else components
    nets = SPARE_NETS if nets is None else nets
    text = SAMPLE_DEF.replace("COMPONENTS 21 ;", f"COMPONENTS {21 + len(components)} ;")
    text = text.replace("NETS 16 ;", f"NETS {16 + len(nets)} ;")
    text = text.replace("PINS 1 ;", layout + "PINS 1 ;")
    text = text.replace("END COMPONENTS", "".join(f"    - {name} {rest} ;\n" for name, rest in components.items())
                        + "END COMPONENTS")
    return text.replace("END NETS", "".join(f"    - {name} {rest} ;\n" for name, rest in nets.items()) + "END NETS")


def without(table, name):
    return {key: value for key, value in table.items() if not key.startswith(name)}


# Each spoiled copy of the sample with spares, and the message it must fail with
SPOILED_SPARES = [
    ("spare input on a logic net", {"nets": {**SPARE_NETS, "spare_b0000_low0": SPARE_NETS["spare_b0000_low0"]
                                             .replace(" ( spare_b0000_nand2_1_0 B )", "")}},
     ("( u_unit.flop_b Q ) ( u_unit.flop_a\\[0\\] D )", "( u_unit.flop_b Q ) ( spare_b0000_nand2_1_0 B ) "
      "( u_unit.flop_a\\[0\\] D )"), "which no tie cell of b0000 drives"),
    ("spare input left open", {"nets": {**SPARE_NETS, "spare_b0000_low0": SPARE_NETS["spare_b0000_low0"]
                                        .replace(" ( spare_b0000_nand2_1_0 B )", "")}}, None, "is not connected"),
    ("spare output in use", {}, ("- n7b ( u_unit.inv Y )", "- n7b ( spare_b0000_inv_1_0 Y )"), "drives n7b"),
    ("resized spare", {"components": {**SPARE_COMPONENTS, "spare_b0000_nand2_1_0": SPARE_COMPONENTS[
        "spare_b0000_nand2_1_0"].replace("nand2_1", "nand2_2")}}, None, "was resized"),
    ("tie net with another load", {"nets": {**SPARE_NETS, "spare_d0101_low0": SPARE_NETS["spare_d0101_low0"]
                                            + " ( u_unit.flop_c SCE )"}}, None, "also drives u_unit.flop_c/SCE"),
    ("cluster short of its kit", {"components": without(SPARE_COMPONENTS, "spare_b0000_inv"),
                                  "nets": {**SPARE_NETS, "spare_b0000_low0": SPARE_NETS["spare_b0000_low0"]
                                           .replace(" ( spare_b0000_inv_1_0 A )", "")}}, None, "differs from its kit"),
    ("missing cluster", {"components": without(SPARE_COMPONENTS, "spare_d0101"),
                         "nets": without(SPARE_NETS, "spare_d0101")}, None, "the spares fall short: buf 0 of 1"),
    ("no keep-out", {"layout": SPARE_LAYOUT.split("BLOCKAGES")[0]}, None, "Metal1 blockages"),
]


def self_test(args):
    expected = {"synthesis": 7, "rebuffer": 2, "hold": 4, "clock": 1, "tie": 1, "antenna": 1,
                "pad": 1, "ring": 2, "sram": 1, "fill": 1}
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        netlist = Path(folder) / "sample.v"
        netlist.write_text(SAMPLE_NETLIST)
        kit_script = Path(folder) / "spares.tcl"
        kit_script.write_text(SPARE_KIT_SCRIPT)

        def attempt(name, text, **changes):
            path = Path(folder) / f"{name.replace(' ', '_')}.def"
            path.write_text(text)
            options = argparse.Namespace(**{**vars(args), "def_file": str(path), "netlist": str(netlist),
                                            "rst": str(Path(folder) / "table.rst"), "expect_placed": None,
                                            "no_walk": False, "no_spares": True, "spare_script": str(kit_script),
                                            **changes})
            return run(options)

        # The good sample must give the expected breakdown
        print(f"{LABEL}: self-test: good sample", flush=True)
        try:
            counts, holds, _ = attempt("good", SAMPLE_DEF, expect_placed=16)
        except BreakdownError as error:
            print(f"{LABEL}: self-test FAIL, the good sample failed: {error}")
            return False
        if {key: number for key, number in counts.items() if number} != expected:
            print(f"{LABEL}: self-test FAIL, the good sample gave {dict(counts)}")
            return False

        # Its hold cells must land in their rows
        for name, want in SAMPLE_HOLDS.items():
            got = holds["cells"].get(name)
            if got != want:
                print(f"{LABEL}: self-test FAIL, {name} gave {got} where {want} was expected")
                failures += 1
        if failures:
            return False

        # The sample with spares must give its clusters, and pass the reach and kit checks
        print(f"{LABEL}: self-test: good sample with spares", flush=True)
        try:
            counts, _, spares = attempt("good_spares", spare_sample(), expect_placed=21, no_spares=False,
                                        **SPARE_OPTIONS)
        except BreakdownError as error:
            print(f"{LABEL}: self-test FAIL, the good sample with spares failed: {error}")
            return False
        if (counts["spare"], counts["spare_tie"], sorted(spares["clusters"])) != (3, 2, ["b0000", "d0101"]):
            print(f"{LABEL}: self-test FAIL, the sample with spares gave {dict(counts)} and "
                  f"{sorted(spares['clusters'])}")
            return False

        # Every spoiled copy must fail
        cases = [(name, SAMPLE_DEF.replace(old, new), message, {}) for name, old, new, message in SPOILED]
        cases.append(("wrong expected count", SAMPLE_DEF, "were expected", {"expect_placed": 31556}))
        cases.append(("layout without spares", SAMPLE_DEF, "holds no spare cells", {"no_spares": False}))
        for name, parts, swap, message in SPOILED_SPARES:
            text = spare_sample(**parts)
            if swap:
                text = text.replace(*swap)
            cases.append((name, text, message, {"no_spares": False, **SPARE_OPTIONS}))
        cases.append(("cell far from every cluster", spare_sample(), "from the nearest spare cluster",
                      {"no_spares": False, "max_spare_distance": 10.0, **SPARE_OPTIONS}))
        cases.append(("cells too far from the clusters", spare_sample(), "of the logic cells lie within",
                      {"no_spares": False, "cover_distance": 10.0, **SPARE_OPTIONS}))
        for name, text, message, changes in cases:
            if text in (SAMPLE_DEF, spare_sample()) and not changes:
                print(f"{LABEL}: self-test FAIL, the case '{name}' changed nothing")
                failures += 1
                continue
            print(f"{LABEL}: self-test: {name}", flush=True)
            try:
                attempt(name, text, **changes)
            except BreakdownError as error:
                if message in str(error):
                    print(f"{LABEL}: self-test: {name} failed as it should: {error}")
                    continue
                print(f"{LABEL}: self-test FAIL, the case '{name}' failed for another reason: {error}")
                failures += 1
                continue
            print(f"{LABEL}: self-test FAIL, the case '{name}' passed")
            failures += 1
    if failures:
        return False
    print(f"{LABEL}: self-test PASS, the sample gave its breakdown and hold rows, "
          f"and {len(cases)} spoiled copies failed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Break the placed cells of a DEF down by origin, "
                                                 "and place the rebuffers in the netlist.")
    parser.add_argument("def_file", nargs="?", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--netlist", default="build/synth/dpp_chip.synth.v", help="synthesized netlist")
    parser.add_argument("--lef", action="append", help="cell LEF, repeated (default: the kit's cells, I/O "
                                                       "and bond pad)")
    parser.add_argument("--macro-lef-dir", default=default_macro_lef_dir(), help="folder of the SRAM LEFs")
    parser.add_argument("--liberty", default=str(gated_flops.default_liberty()), help="standard-cell Liberty")
    parser.add_argument("--expect-placed", type=int, help="fail unless the DEF holds this many placed cells")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    parser.add_argument("--no-walk", action="store_true", help="count the cells only")
    parser.add_argument("--no-spares", action="store_true", help="a layout from before the spare cells")
    parser.add_argument("--spare-script", default=str(SPARE_SCRIPT), help="flow script that holds the spare kits")
    parser.add_argument("--near-unit", default=NEAR_UNIT, help="name prefix of the unit that needs spares near it")
    parser.add_argument("--near-radius", type=float, default=NEAR_RADIUS, help="reach from its centre, um")
    parser.add_argument("--near-needs", default=NEAR_NEEDS, help="kinds and counts needed within reach, "
                                                                 "as KIND[+KIND]:COUNT,...")
    parser.add_argument("--max-spare-distance", type=float, default=MAX_SPARE_DISTANCE,
                        help="fail when a logic cell lies farther than this from every cluster, um")
    parser.add_argument("--cover-distance", type=float, default=COVER_DISTANCE,
                        help=f"fail unless {100 * COVER_SHARE:.1f}%% of the logic cells lie this near a cluster, um")
    parser.add_argument("--self-test", action="store_true",
                        help="break down a small sample, then expect each spoiled copy of it to fail")
    args = parser.parse_args()
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    try:
        if args.self_test:
            sys.exit(0 if self_test(args) else 1)
        if not args.def_file:
            raise BreakdownError("no DEF given")
        run(args)
    except (BreakdownError, gated_flops.CheckError, OSError) as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    print(f"{LABEL}: PASS")


if __name__ == "__main__":
    main()
