#!/usr/bin/env python3
# Northeast keep-out on the final layout

import argparse
import math
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PROJECT_DIR, TOLERANCE_UM, keepout_box, read_settings  # noqa: E402
from tm2_spacing import CheckError, read_top  # noqa: E402

LABEL = "keep-out"
ROUTING_LAYERS = {f"Metal{number}.{purpose}" for number in range(1, 5) for purpose in ("drawing", "pin")} | \
    {f"Via{number}.drawing" for number in range(1, 5)}
FILLER_PURPOSE = "filler"
INSTANCE_NAME_KEY = 1
SHOWN = 8

start = time.time()


def progress(message):
    print(f"{LABEL}: {message} ({time.time() - start:.1f} s)", flush=True)


def platform_dir():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the platform's LEF and layer names cannot be read")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer names in {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)$", (entry.findtext("source") or "").strip())
        if source and entry.findtext("name"):
            names[(int(source.group(1)), int(source.group(2)))] = entry.findtext("name").strip()
    missing = sorted(ROUTING_LAYERS - set(names.values()))
    if missing:
        raise CheckError(f"{path} does not name {', '.join(missing)}")
    return names


def read_sites(paths):
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"CLASS\s+(\w+)", body)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not kind or not size:
                raise CheckError(f"cannot read the site {name} in {path}")
            sites[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    if not sites:
        raise CheckError(f"no sites in {', '.join(str(path) for path in paths)}")
    return sites


def read_def_frame(path, sites):
    """Die and core of a DEF, the core being the extent of its core rows as the database takes it."""
    units = None
    die = None
    rows = []
    row_pattern = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|FN|FS)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith(("COMPONENTS", "END DESIGN")):
                    break
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2:
                        raise CheckError(f"cannot read the line {line.strip()!r} of {path}")
                    die = [min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points)]
                elif line.startswith("ROW "):
                    match = row_pattern.match(line)
                    if not match:
                        raise CheckError(f"cannot read the line {line.strip()!r} of {path}")
                    rows.append(match.groups())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if units is None or die is None:
        raise CheckError(f"{path} has no {'UNITS' if units is None else 'DIEAREA'} line before its components")

    core = None
    core_rows = 0
    for site, x, y, _, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path} has rows of the site {site}, which no LEF defines")
        kind, width, height = sites[site]
        if kind != "CORE":
            continue
        left, bottom = int(x) / units, int(y) / units
        right = left + (int(count_x) - 1) * int(step_x or 0) / units + width
        top = bottom + (int(count_y) - 1) * int(step_y or 0) / units + height
        core = [left, bottom, right, top] if core is None else \
            [min(core[0], left), min(core[1], bottom), max(core[2], right), max(core[3], top)]
        core_rows += 1
    if core is None:
        raise CheckError(f"{path} has no core rows")
    return [value / units for value in die], core, core_rows


def derive_keepout(def_path, settings):
    sites = read_sites([platform_dir() / "lef" / name for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef")])
    die, core, core_rows = read_def_frame(def_path, sites)
    side = core[2] - core[0]
    progress(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um "
             f"from {core_rows} core rows of {def_path}")
    if abs(core[3] - core[1] - side) > 0.01 or abs(side - settings["core_side"]) > TOLERANCE_UM:
        raise CheckError(f"the core is {side:.2f} x {core[3] - core[1]:.2f} um, "
                         f"not the square of {settings['core_side']:.2f} um in the floorplan settings")
    keep = keepout_box(core, settings)
    progress(f"the keep-out is ({keep[0]:.2f}, {keep[1]:.2f}) to ({keep[2]:.2f}, {keep[3]:.2f}) um, "
             f"{keep[2] - keep[0]:.2f} um square, keepout_fraction {settings['keepout_fraction']}")
    return die, keep


def box_distance(a, b):
    dx = max(b.left - a.right, a.left - b.right, 0)
    dy = max(b.bottom - a.top, a.bottom - b.top, 0)
    return math.hypot(dx, dy)


def polygon_distance(polygon, box):
    """Distance of a polygon clear of the box interior, which is zero where they touch."""
    if polygon.is_box():
        return box_distance(polygon.bbox(), box)
    corners = (box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top))
    best = min(box_distance(db.Box(point, point), box) for point in polygon.each_point_hull())
    for edge in polygon.each_edge():
        best = min(best, min(edge.euclidian_distance(corner) for corner in corners))
    return best


def reach(polygon, box):
    """Depth to which a polygon reaches into the box interior, or None if it stays out."""
    if polygon.is_box():
        inside = polygon.bbox() & box
    else:
        inside = (db.Region(polygon) & db.Region(box)).bbox()
    if inside.empty() or inside.width() == 0 or inside.height() == 0:
        return None
    return min(inside.right - box.left, box.right - inside.left, inside.top - box.bottom, box.top - inside.bottom)


class Tally:
    def __init__(self):
        self.inside = {}
        self.deepest = 0
        self.nearest = None

    def add(self, layer, depth, distance, where):
        if depth is not None:
            count, deepest = self.inside.get(layer, (0, 0))
            self.inside[layer] = (count + 1, max(deepest, depth))
            self.deepest = max(self.deepest, depth)
        elif self.nearest is None or distance < self.nearest[0]:
            self.nearest = (distance, layer, where)

    def count(self):
        return sum(count for count, _ in self.inside.values())


def check(gds_path, def_path, settings, margin):
    names = read_layer_names(platform_dir() / "sg13g2.lyp")
    routing = {key for key, name in names.items() if name in ROUTING_LAYERS}
    filler = {key for key, name in names.items() if name.endswith("." + FILLER_PURPOSE)}
    die, keep_um = derive_keepout(def_path, settings)

    # Read the GDS
    if not Path(gds_path).is_file():
        raise CheckError(f"no GDS at {gds_path}")
    layout, top = read_top(gds_path)
    outline = top.dbbox()
    if any(abs(a - b) > 0.001 for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), die)):
        raise CheckError(f"the GDS spans {outline}, but the DEF's die is {die}, so they are not one layout")
    progress(f"read {gds_path}, top cell {top.name}, {layout.layers()} layers")

    # Clip to the keep-out and a margin
    dbu = layout.dbu
    keep = db.Box(*(int(round(value / dbu)) for value in keep_um))
    window = keep.enlarged(int(round(margin / dbu)), int(round(margin / dbu)))
    progress(f"looking at ({window.left * dbu:.2f}, {window.bottom * dbu:.2f}) to "
             f"({window.right * dbu:.2f}, {window.top * dbu:.2f}) um, the keep-out and {margin:g} um around it")
    progress("cells are the instances of the top cell that carry a DEF instance name or are no via; "
             "fill is the top cell's own shapes on the filler datatype, outside every instance")

    cells = Tally()
    wires = Tally()
    offenders = {}
    fill = {}
    unjudged = {}
    seen = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        layer = f"{names.get(key, '?')} {info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_overlapping(index, window)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is None:
                shapes.next()
                continue
            polygon = polygon.transformed(shapes.trans())
            seen += 1
            path = shapes.path()
            instance = path[0].inst() if path else None
            name = instance.property(INSTANCE_NAME_KEY) if instance is not None else None
            depth = reach(polygon, keep) if polygon.bbox().overlaps(keep) else None

            # Sort the shape into cell, wire, fill or other
            if instance is not None and (name is not None or not instance.cell.name.startswith("VIA_")):
                tally = cells
                where = f"{name or instance.cell.name + ' at ' + str(instance.dbbox().p1)} ({instance.cell.name})"
                if depth is not None:
                    entry = offenders.setdefault(where, [0, set(), instance.cell.name])
                    entry[0] = max(entry[0], depth)
                    entry[1].add(names.get(key, layer))
            elif key in routing:
                tally = wires
                span = polygon.bbox().to_dtype(dbu)
                where = f"{'via ' + instance.cell.name if instance is not None else 'a wire'} from " \
                        f"({span.left:.2f}, {span.bottom:.2f}) to ({span.right:.2f}, {span.top:.2f})"
            else:
                bucket = fill if instance is None and key in filler else unjudged
                if depth is not None:
                    bucket[layer] = bucket.get(layer, 0) + 1
                shapes.next()
                continue

            # Measure the clearance only where it can beat the nearest so far
            distance = 0
            if depth is None:
                if tally.nearest is not None and box_distance(polygon.bbox(), keep) >= tally.nearest[0]:
                    shapes.next()
                    continue
                distance = polygon_distance(polygon, keep)
            tally.add(layer, depth, distance, where)
            shapes.next()
    progress(f"{seen} shapes in the window")

    # Report cells
    for layer, (count, deepest) in sorted(cells.inside.items()):
        progress(f"cell shapes inside on {layer}: {count}, reaching {deepest * dbu:.3f} um in")
    progress(f"cell shapes inside: {cells.count()}, of {len(offenders)} instances")
    masters = {}
    for _, _, master in offenders.values():
        masters[master] = masters.get(master, 0) + 1
    if masters:
        progress("instances inside by cell: " + ", ".join(f"{master} {count}" for master, count in
                                                          sorted(masters.items(), key=lambda item: -item[1])))
    ranked = sorted(offenders.items(), key=lambda item: (-item[1][0], item[0]))
    for where, (deepest, layers, _) in ranked[:SHOWN]:
        progress(f"  {where} reaches {deepest * dbu:.3f} um in on {', '.join(sorted(layers))}")
    if len(ranked) > SHOWN:
        progress(f"  and {len(ranked) - SHOWN} more instances")

    # Report wires and vias
    for layer, (count, deepest) in sorted(wires.inside.items()):
        progress(f"wire and via shapes inside on {layer}: {count}, reaching {deepest * dbu:.3f} um in")
    progress(f"wire and via shapes below Metal5 inside: {wires.count()}")

    # Report fill and the layers that the keep-out allows
    for layer, count in sorted(fill.items()):
        progress(f"fill inside on {layer}: {count} shapes, allowed")
    for layer, count in sorted(unjudged.items()):
        progress(f"other shapes inside on {layer}: {count}, allowed (not a cell, nor a wire below Metal5)")

    # Give the clearances
    clearances = []
    for title, tally in (("cell shape", cells), ("wire or via below Metal5", wires)):
        if tally.inside:
            clearances.append(-tally.deepest * dbu)
            progress(f"clearance to the nearest {title}: {-tally.deepest * dbu:.3f} um, it reaches in")
        elif tally.nearest is not None:
            distance, layer, where = tally.nearest
            clearances.append(distance * dbu)
            progress(f"clearance to the nearest {title}: {distance * dbu:.3f} um, {layer} of {where}")
        else:
            raise CheckError(f"no {title} lies within {margin:g} um of the keep-out, so no clearance can be "
                             f"given; widen --margin")
    return cells.count(), len(offenders), wires.count(), clearances


def run(gds_path, def_path, settings, margin):
    """Run the check and give its verdict, which is pass, cells, wires, cells and wires, or error."""
    try:
        cell_shapes, instances, wire_shapes, _ = check(gds_path, def_path, settings, margin)
    except CheckError as error:
        progress(f"cannot run: {error}")
        print(f"{LABEL}: FAIL, the check could not run ({time.time() - start:.1f} s)", flush=True)
        return "error"
    if cell_shapes or wire_shapes:
        print(f"{LABEL}: FAIL, {cell_shapes} cell shapes of {instances} instances and {wire_shapes} wire and "
              f"via shapes below Metal5 inside the keep-out ({time.time() - start:.1f} s)", flush=True)
        return " and ".join(kind for kind, count in (("cells", cell_shapes), ("wires", wire_shapes)) if count)
    print(f"{LABEL}: PASS, no cell shape and no wire or via below Metal5 inside the keep-out "
          f"({time.time() - start:.1f} s)", flush=True)
    return "pass"


def write_case(folder, settings, plant_cell, plant_wire):
    """Write a chip outline with a few shapes around the keep-out, each bad shape planted on request."""
    origin = 100.0
    side = settings["core_side"]
    die_side = side + 2 * origin
    keep = keepout_box((origin, origin, origin + side, origin + side), settings)
    sites = int(round(side / 0.48))
    top_sites = int(round((keep[0] - origin) / 0.48))
    def_path = Path(folder) / "case.def"
    def_path.write_text(
        "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {round(die_side * 1000)} {round(die_side * 1000)} ) ;\n"
        f"ROW ROW_0 CoreSite {round(origin * 1000)} {round(origin * 1000)} N DO {sites} BY 1 STEP 480 0 ;\n"
        f"ROW ROW_1 CoreSite {round(origin * 1000)} {round((origin + side - 3.78) * 1000)} FS "
        f"DO {top_sites} BY 1 STEP 480 0 ;\n"
        "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, die_side, die_side))

    # Draw a filler cell whose well and implant pass its boundary, as the kit's cells do
    cell = layout.create_cell("sg13g2_fill_2")
    cell.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 0.96, 3.78))
    cell.shapes(layout.layer(31, 0)).insert(db.DBox(-0.3, 1.62, 1.26, 4.17))
    cell.shapes(layout.layer(14, 0)).insert(db.DBox(-0.3, -0.18, 1.26, 1.2))
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(0, -0.22, 0.96, 0.22))
    via = layout.create_cell("VIA_Via1_XY")
    via.shapes(layout.layer(8, 0)).insert(db.DBox(-0.2, -0.2, 0.2, 0.2))
    via.shapes(layout.layer(19, 0)).insert(db.DBox(-0.095, -0.095, 0.095, 0.095))
    via.shapes(layout.layer(10, 0)).insert(db.DBox(-0.2, -0.2, 0.2, 0.2))

    # Place two cells and a via west of the keep-out, the second cell 0.12 um into it when planted
    row_y = keep[1] + 100.0
    for number, x in enumerate((keep[0] - 1.44, keep[0] - 1.14 if plant_cell else keep[0] - 2.4)):
        instance = top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, row_y)))
        instance.set_property(INSTANCE_NAME_KEY, f"FILLER_40_{number}")
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(keep[0] - 3.0, row_y + 2.0)))

    # Run wires up to the keep-out on Metal2, and across it on Metal5 and TopMetal1
    metal2 = layout.layer(10, 0)
    top.shapes(metal2).insert(db.DPath([db.DPoint(keep[0] - 30, row_y + 2.0),
                                        db.DPoint(keep[0] - 0.5 + (1.5 if plant_wire else 0), row_y + 2.0)], 0.2))
    top.shapes(layout.layer(67, 0)).insert(db.DBox(keep[0] - 20, row_y + 10, keep[2], row_y + 10.5))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(keep[0] + 30, keep[1], keep[0] + 34, keep[3]))

    # Fill the keep-out on Activ and Metal2
    for x in range(5):
        for layer in ((1, 22), (10, 22)):
            top.shapes(layout.layer(*layer)).insert(db.DBox(keep[0] + 10 + 5.3 * x, keep[1] + 10,
                                                            keep[0] + 14.5 + 5.3 * x, keep[1] + 14.5))
    gds_path = Path(folder) / "case.gds"
    layout.write(str(gds_path))
    return gds_path, def_path


def self_test(settings, margin):
    cases = [("a clean layout", False, False, "pass"),
             ("a cell planted 0.12 um deep in the keep-out", True, False, "cells"),
             ("a Metal2 wire planted 1 um deep in the keep-out", False, True, "wires"),
             ("an unreadable GDS", False, False, "error")]
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (title, plant_cell, plant_wire, expected) in enumerate(cases):
            print(f"{LABEL}: self-test case {number + 1}: {title}", flush=True)
            gds_path, def_path = write_case(folder, settings, plant_cell, plant_wire)

            # Cut the GDS in half, which must stop the check rather than pass it
            if expected == "error":
                data = gds_path.read_bytes()
                gds_path.write_bytes(data[:len(data) // 2])
            verdict = run(gds_path, def_path, settings, margin)
            if verdict != expected:
                missed += 1
            print(f"{LABEL}: self-test case {number + 1}: {'as expected' if verdict == expected else 'WRONG'}, "
                  f"verdict {verdict}, expected {expected}", flush=True)
    print(f"{LABEL}: self-test {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} "
          f"cases as expected", flush=True)
    return not missed


def main():
    parser = argparse.ArgumentParser(description="Check that no cell, wire or via below Metal5 enters the "
                                                 "northeast keep-out of the final layout.")
    parser.add_argument("gds", nargs="?", help="final GDS of the chip")
    parser.add_argument("def_file", nargs="?", help="final DEF, for the core rows")
    parser.add_argument("--margin", type=float, default=25.0,
                        help="um around the keep-out that are read for the clearances (default 25)")
    parser.add_argument("--self-test", action="store_true",
                        help="check drawn cases, of which those with a planted cell or wire must fail")
    args = parser.parse_args()

    settings_path = os.path.join(PROJECT_DIR, "flow", "floorplan_settings.tcl")
    try:
        settings = read_settings(settings_path)
    except OSError as error:
        print(f"{LABEL}: FAIL, cannot read {settings_path}: {error}", flush=True)
        sys.exit(1)
    if "keepout_fraction" not in settings or "core_side" not in settings:
        print(f"{LABEL}: FAIL, {settings_path} sets no keepout_fraction or core_side", flush=True)
        sys.exit(1)
    if args.self_test:
        sys.exit(0 if self_test(settings, args.margin) else 1)
    if not args.gds or not args.def_file:
        parser.error("give the GDS and the DEF, or --self-test")
    sys.exit(0 if run(args.gds, args.def_file, settings, args.margin) == "pass" else 1)


if __name__ == "__main__":
    main()
