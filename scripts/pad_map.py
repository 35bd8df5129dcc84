#!/usr/bin/env python3
# Pad table from the layout

import argparse
import difflib
import re
import sys
from pathlib import Path

from pad_order import SIDES, read_pad_order

ROOT = Path(__file__).resolve().parent.parent
LABEL = "pad map"
DEFAULT_DEF = ROOT / "build" / "floorplan" / "floorplan.def"
DEFAULT_TABLE = ROOT / "doc" / "pad_table.rst"
DEFAULT_MAP = ROOT / "doc" / "pads.rst"
PAD_MASTER = re.compile(r"^sg13g2_IOPad")
BOND_MASTER = re.compile(r"^bondpad_")
BOND_PREFIX = "IO_BOND_"
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
CORE_SUPPLIES = ("VDD", "VSS")
STRAP_CUT = "TopVia2"


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def transform(orientation, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def port_rect(rect, location, orientation):
    x1, y1, x2, y2 = rect
    corners = [transform(orientation, x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [location[0] + x for x, _ in corners]
    ys = [location[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def path_points(text):
    points = []
    last = (None, None)
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        last = (x, y)
    return points


def read_def(lines):
    """Collect the die, pad cells, bond pads, their nets, supply pins, straps and vias."""
    layout = {"units": 1000, "die": None, "components": {}, "bond_nets": {}, "pad_nets": {},
              "ports": {}, "wires": {net: [] for net in CORE_SUPPLIES},
              "vias": {net: [] for net in CORE_SUPPLIES}, "via_cuts": {}}
    section = None
    statement = ""
    net = None
    pin = None
    layer = rect = None
    wire_net = None

    for line in lines:
        text = line.strip()
        head = text.split(" ", 1)[0]
        if head == "END" and section and text.split()[1:2] == [section]:
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and text.endswith(";"):
            section = head
            statement = ""
            continue

        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                layout["units"] = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layout["die"] = tuple(int(value) for value in match.groups())

        # Keep the pad cells and bond pads with their placement
        elif section == "COMPONENTS":
            if text.startswith("- ") or statement:
                statement += " " + text
            if statement and statement.endswith(";"):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 statement)
                if match and (PAD_MASTER.match(match.group(2)) or BOND_MASTER.match(match.group(2))):
                    layout["components"][plain(match.group(1))] = {
                        "master": match.group(2),
                        "origin": (int(match.group(3)), int(match.group(4))),
                        "orientation": match.group(5)}
                statement = ""

        # Collect the port shapes of every pin
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if match:
                pin = match.group(2)
                layout["ports"].setdefault(pin, [])
            match = re.search(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layer = match.group(1)
                rect = tuple(int(value) for value in match.groups()[1:])
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match and pin is not None and rect is not None:
                location = (int(match.group(1)), int(match.group(2)))
                layout["ports"][pin].append({"layer": layer, "rect": port_rect(rect, location, match.group(3))})
                rect = None

        # Read the cut arrays of the generated vias
        elif section == "VIAS":
            match = re.match(r"- (\S+) .*\+ LAYERS \S+ (\S+) \S+ .*\+ ROWCOL (\d+) (\d+)", text)
            if match:
                layout["via_cuts"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

        # Find the bond pad nets, and the core supply wires and vias
        else:
            match = re.match(r"- (\S+)", text)
            if match:
                net = plain(match.group(1))
            if BOND_PREFIX in text or " pad )" in text:
                for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    instance = plain(instance)
                    if instance.startswith(BOND_PREFIX):
                        layout["bond_nets"][instance] = net
                    elif pin_name == "pad":
                        layout["pad_nets"][instance] = net
            if section == "SPECIALNETS":
                if match:
                    wire_net = net if net in CORE_SUPPLIES else None
                segment = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(.*)", text)
                if wire_net and segment:
                    layer, width, rest = segment.group(1), int(segment.group(2)), segment.group(3)
                    points = path_points(rest)
                    via = re.search(r"\)\s+([A-Za-z_]\S*)\s*;?\s*$", rest)
                    if via and points:
                        layout["vias"][wire_net].append({"name": via.group(1), "point": points[-1]})
                    elif len(points) >= 2 and width > 0:
                        xs = [x for x, _ in points]
                        ys = [y for _, y in points]
                        half = width // 2
                        if min(xs) == max(xs):
                            box = (xs[0] - half, min(ys), xs[0] + half, max(ys))
                        else:
                            box = (min(xs), ys[0] - half, max(xs), ys[0] + half)
                        layout["wires"][wire_net].append({"layer": layer, "rect": box})

    if layout["die"] is None:
        raise CheckError("the DEF has no DIEAREA")
    return layout


def side_of(point, die):
    distances = {"west": point[0] - die[0], "south": point[1] - die[1],
                 "east": die[2] - point[0], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


def build_ring(layout):
    """Return the pads in map order, each with its cell, net, side, position and bond pad."""
    components = layout["components"]
    pads = []
    for name, component in sorted(components.items()):
        if not PAD_MASTER.match(component["master"]):
            continue
        bond_name = BOND_PREFIX + name
        bond = components.get(bond_name)
        if bond is None:
            raise CheckError(f"pad {name} has no bond pad {bond_name}")
        net = layout["bond_nets"].get(bond_name)
        if net is None:
            raise CheckError(f"bond pad {bond_name} is on no net")
        if name in layout["pad_nets"] and layout["pad_nets"][name] != net:
            raise CheckError(f"pad {name} is on {layout['pad_nets'][name]}, its bond pad on {net}")

        # Take the net's pin shape that starts at the bond pad's placement corner
        shapes = [port["rect"] for port in layout["ports"].get(net, [])
                  if (port["rect"][0], port["rect"][1]) == bond["origin"]]
        if len(shapes) != 1:
            raise CheckError(f"{len(shapes)} pin shapes of {net} on bond pad {bond_name}")
        x1, y1, x2, y2 = shapes[0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        side = side_of(centre, layout["die"])
        pads.append({"instance": name, "cell": component["master"], "net": net, "side": side,
                     "bond": bond_name, "bond_rect": shapes[0], "centre": centre})

    unused = sorted(name for name, component in components.items()
                    if BOND_MASTER.match(component["master"])
                    and name[len(BOND_PREFIX):] not in components)
    if unused:
        raise CheckError(f"bond pads without a pad: {', '.join(unused)}")
    if not pads:
        raise CheckError("the DEF holds no pad cells")

    # Number each side from the corner that the map names
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: along(side, pad["centre"]))
        for position, pad in enumerate(row, 1):
            pad["position"] = position
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), pad["position"]))
    return pads


def build_feeds(layout, pads):
    """Return the strap of each core supply pad: layer, offset from the pad middle and vias."""
    feeds = []
    for net in CORE_SUPPLIES:
        bond_shapes = {pad["bond_rect"] for pad in pads if pad["net"] == net}
        straps = [port for port in layout["ports"].get(net, []) if port["rect"] not in bond_shapes]
        owners = {}
        for strap_pin in straps:
            x1, y1, x2, y2 = strap_pin["rect"]
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            side = side_of(centre, layout["die"])
            candidates = [pad for pad in pads if pad["net"] == net and pad["side"] == side]
            if not candidates:
                raise CheckError(f"{net} pin at {centre} is near no {net} pad")
            pad = min(candidates, key=lambda pad: abs(along(side, pad["centre"]) - along(side, centre)))
            owners.setdefault(pad["instance"], []).append((strap_pin, centre))

        for pad in (pad for pad in pads if pad["net"] == net):
            found = owners.get(pad["instance"], [])
            if len(found) != 1:
                feeds.append({"pad": pad, "layer": "none" if not found else f"{len(found)} pins",
                              "offset": None, "vias": []})
                continue
            strap_pin, centre = found[0]
            wires = [wire for wire in layout["wires"][net]
                     if wire["layer"] == strap_pin["layer"] and contains(wire["rect"], strap_pin["rect"])]
            vias = []
            if len(wires) == 1:
                for via in layout["vias"][net]:
                    if layout["via_cuts"].get(via["name"], ("",))[0] != STRAP_CUT:
                        continue
                    x, y = via["point"]
                    box = wires[0]["rect"]
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        pin_box = strap_pin["rect"]
                        place = ("pad rail" if pin_box[0] <= x <= pin_box[2] and pin_box[1] <= y <= pin_box[3]
                                 else "ring line")
                        vias.append((place, via["name"]))
            offset = (along(pad["side"], centre) - along(pad["side"], pad["centre"])) / layout["units"]
            layer = strap_pin["layer"] if len(wires) == 1 else f"{strap_pin['layer']} ({len(wires)} wires)"
            feeds.append({"pad": pad, "layer": layer, "offset": offset, "vias": sorted(vias)})
    return feeds


def literal(name):
    return name if name in SUPPLIES else f"``{name}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def section(title, text, lines):
    lead = [*text, ""] if text else []
    return [title, "-" * len(title), "", *lead, *lines, ""]


def render(layout, pads, feeds):
    units = layout["units"]
    out = [".. Generated by scripts/pad_map.py from the layout's DEF. Do not edit by hand: run",
           "   python3 scripts/pad_map.py to rewrite it, and add --check to compare it with a DEF.", ""]

    # List every pad
    rows = [[pad["side"].capitalize(), str(pad["position"]), literal(pad["net"]), f"``{pad['cell']}``",
             f"``{pad['instance']}``", f"{pad['centre'][0] / units:.2f}", f"{pad['centre'][1] / units:.2f}"]
            for pad in pads]
    out += section("Pads", [
        "Positions count from the corner named in the pad order. Coordinates are the bond",
        "pad centres in the die's frame, in um."],
        table(["Side", "Pos", "Net", "Cell", "Instance", "Bond x", "Bond y"], rows))

    # List the core supply feeds
    rows = []
    for feed in feeds:
        pad = feed["pad"]
        arrays = []
        for place, name in feed["vias"]:
            _, cut_rows, cut_columns = layout["via_cuts"][name]
            cuts = f"{cut_columns} x {cut_rows}"
            arrays.append(f"{cuts} on the {place}")
        offset = f"{feed['offset']:.2f}" if feed["offset"] is not None else "-"
        rows.append([pad["net"], pad["side"].capitalize(), str(pad["position"]), f"``{pad['instance']}``",
                     feed["layer"], offset, ", ".join(arrays) if arrays else "none"])
    out += section("Core supply feeds", [
        "Each row is the strap from one core supply pad to the core ring, with its offset from",
        "the pad middle in um and its TopVia2 cut arrays."],
        table(["Net", "Side", "Pos", "Instance", "Strap", "Offset", "Via arrays"], rows))

    # Group the supply pads by net
    rows = []
    for net in SUPPLIES:
        members = [pad for pad in pads if pad["net"] == net]
        places = []
        for side in SIDES:
            positions = [str(pad["position"]) for pad in members if pad["side"] == side]
            if positions:
                places.append(f"{side.capitalize()} {', '.join(positions)}")
        cells = ", ".join(sorted({f"``{pad['cell']}``" for pad in members}))
        rows.append([net, cells, str(len(members)), "; ".join(places)])
    out += section("Supply pads", [], table(["Net", "Cell", "Pads", "Positions"], rows))

    # Count the pads per side
    rows = []
    for side in SIDES:
        members = [pad for pad in pads if pad["side"] == side]
        counts = [str(sum(1 for pad in members if pad["net"] == net)) for net in SUPPLIES]
        signals = str(sum(1 for pad in members if pad["net"] not in SUPPLIES))
        rows.append([side.capitalize(), signals, *counts, str(len(members))])
    total = [str(sum(int(row[column]) for row in rows)) for column in range(1, 7)]
    rows.append(["All", *total])
    out += section("Pads per side", [], table(["Side", "Signals", *SUPPLIES, "All"], rows))
    return "\n".join(out).rstrip("\n") + "\n"


def read_map(path):
    """Read the pad order table as the floorplan stage does."""
    try:
        sides = read_pad_order(path)
    except ValueError as error:
        raise CheckError(str(error))
    if not any(sides.values()):
        raise CheckError(f"no pad order table in {path}")
    return sides


def compare(lines, table_text, map_sides):
    """Return the table and map differences of one DEF."""
    layout = read_def(lines)
    pads = build_ring(layout)
    text = render(layout, pads, build_feeds(layout, pads))
    problems = []
    if text != table_text:
        diff = list(difflib.unified_diff(table_text.splitlines(), text.splitlines(),
                                         "committed table", "table from the DEF", lineterm="", n=0))
        problems += [("table", line) for line in diff if not line.startswith(("---", "+++", "@@"))]
    for side in SIDES:
        placed = [pad["net"] for pad in pads if pad["side"] == side]
        wanted = map_sides[side]
        for position in range(max(len(placed), len(wanted))):
            have = placed[position] if position < len(placed) else "(none)"
            want = wanted[position] if position < len(wanted) else "(none)"
            if have != want:
                problems.append(("map", f"{side} {position + 1}: map {want}, DEF {have}"))
    return text, problems


def load_lines(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} does not exist")
    return Path(path).read_text().splitlines()


def alter(lines, start, old, new):
    """Replace a text in the first DEF line that begins with the given start, in a copy."""
    changed = list(lines)
    for index, line in enumerate(changed):
        if line.strip().startswith(start) and old in line:
            changed[index] = line.replace(old, new, 1)
            return changed
    raise CheckError(f"self-test: no line '{start} ... {old}' in the DEF")


def swap_placements(lines, first, second):
    """Swap the places of two signal pads, with their bond pads and port shapes."""
    changed = list(lines)
    layout = read_def(lines)
    places = {}
    for name in (first, second, BOND_PREFIX + first, BOND_PREFIX + second):
        component = layout["components"].get(name)
        if component is None:
            raise CheckError(f"self-test: no {name} in the DEF")
        places[name] = f"( {component['origin'][0]} {component['origin'][1]} ) {component['orientation']}"
    nets = [layout["bond_nets"][BOND_PREFIX + name] for name in (first, second)]
    ports = {}
    section = None
    pin = None
    for index, line in enumerate(changed):
        text = line.strip()
        if text.startswith(("COMPONENTS", "PINS", "END ")):
            section = text.split()[0] if not text.startswith("END") else None
        if section == "COMPONENTS" and text.startswith("- "):
            name = plain(text.split()[1])
            pair = {first: second, second: first, BOND_PREFIX + first: BOND_PREFIX + second,
                    BOND_PREFIX + second: BOND_PREFIX + first}.get(name)
            if pair:
                changed[index] = line.replace(places[name], places[pair])
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if match:
                pin = match.group(2)
            if pin in nets and re.search(r"\+ (?:FIXED|PLACED) \(", text):
                ports[pin] = index
    if len(ports) != 2:
        raise CheckError(f"self-test: no port of {' or '.join(net for net in nets if net not in ports)}")
    first_line, second_line = changed[ports[nets[0]]], changed[ports[nets[1]]]
    changed[ports[nets[0]]], changed[ports[nets[1]]] = second_line, first_line
    return changed


def self_test(def_path, map_path):
    lines = load_lines(def_path)
    map_sides = read_map(map_path)
    layout = read_def(lines)
    pads = build_ring(layout)
    feeds = build_feeds(layout, pads)
    baseline = render(layout, pads, feeds)
    west = [pad for pad in pads if pad["side"] == "west" and pad["net"] not in SUPPLIES]
    output = next(pad for pad in pads if pad["cell"].startswith("sg13g2_IOPadOut"))
    via = next((name for feed in feeds for _, name in feed["vias"]), None)
    if len(west) < 2 or via is None:
        raise CheckError("self-test: the DEF has too few west signal pads or no strap via")
    _, rows, cols = layout["via_cuts"][via]

    # Change a copy of the DEF in each case, and name the parts of the check that must fail
    cases = [
        ("unchanged DEF", lines, set()),
        (f"{west[0]['net']} and {west[1]['net']} swapped",
         swap_placements(lines, west[0]["instance"], west[1]["instance"]), {"table", "map"}),
        (f"{output['instance']} made an input pad",
         alter(lines, f"- {escaped(output['instance'])} ", f" {output['cell']} ", " sg13g2_IOPadIn "), {"table"}),
        (f"via {via} with one row of cuts fewer",
         alter(lines, f"- {via} ", f"ROWCOL {rows} {cols}", f"ROWCOL {rows - 1} {cols}"), {"table"}),
    ]
    failed = 0
    for name, changed, expected in cases:
        try:
            _, problems = compare(changed, baseline, map_sides)
        except CheckError as error:
            problems = [("layout", str(error))]
        found = {part for part, _ in problems}
        verdict = "as expected" if found == expected else "WRONG"
        failed += found != expected
        print(f"{LABEL}: self-test: {name}: fails in {', '.join(sorted(found)) or 'nothing'}, {verdict}",
              flush=True)
    if failed:
        print(f"{LABEL}: self-test FAIL, {failed} of {len(cases)} cases judged wrongly")
        return 1
    print(f"{LABEL}: self-test PASS, every changed pad was caught and the unchanged DEF passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the pad table of doc/pads.rst from a DEF, or check it.")
    parser.add_argument("def_file", nargs="?", default=str(DEFAULT_DEF), help="floorplan or final DEF")
    parser.add_argument("--table", default=str(DEFAULT_TABLE), help="generated table to write or compare")
    parser.add_argument("--map", default=str(DEFAULT_MAP), help="document holding the pad order table")
    parser.add_argument("--check", action="store_true", help="compare the table and the pad order with the DEF")
    parser.add_argument("--self-test", action="store_true", help="show that changed pads fail the check")
    args = parser.parse_args()

    try:
        if args.self_test:
            print(f"{LABEL}: self-test on {args.def_file}", flush=True)
            sys.exit(self_test(args.def_file, args.map))

        print(f"{LABEL}: reading {args.def_file}", flush=True)
        lines = load_lines(args.def_file)
        if args.check:
            table_path = Path(args.table)
            if not table_path.is_file():
                raise CheckError(f"{table_path} does not exist")
            _, problems = compare(lines, table_path.read_text(), read_map(args.map))
            for part, text in problems[:60]:
                print(f"{LABEL}: {part}: {text}")
            if problems:
                print(f"{LABEL}: FAIL, {len(problems)} differences between {args.def_file} "
                      f"and {table_path.name} or the pad order")
                sys.exit(1)
            print(f"{LABEL}: PASS, {table_path.name} and the pad order agree with {args.def_file}")
            return

        layout = read_def(lines)
        pads = build_ring(layout)
        feeds = build_feeds(layout, pads)
        Path(args.table).write_text(render(layout, pads, feeds))
        print(f"{LABEL}: {len(pads)} pads and {len(feeds)} core supply feeds written to {args.table}")
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
