# Floorplan check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import part
from pad_order import SIDES, read_pad_order

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
TOLERANCE_UM = 4.0
LOADED = []
TM2_WIDE_UM = 5.0
TM2_WIDE_SPACING_UM = 5.0
TM2_RUN_UM = 50.0


def read_settings(path):
    # The shared settings, then the part's (flow/parts), which the shared file sources
    settings = dict(part.settings())
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
            match = re.match(r"set\s+(\w+_master)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pad_map(path):
    return read_pad_order(path)


def load(def_path, settings):
    # Import the database here, so that checks run outside OpenROAD can use this file
    import odb  # noqa: F401
    from openroad import Design, Tech

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
    for lef in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"):
        tech.readLef(os.path.join(platform, lef))
    for master in (settings["history_master"], settings["fifo_master"]):
        tech.readLef(os.path.join(sram, master + ".lef"))
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise RuntimeError(f"{def_path} holds no design")
    # Keep the database alive as long as the block is used
    LOADED.append((tech, design))
    return block


class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.passes = 0
        self.quiet = quiet

    def check(self, name, ok, detail):
        if ok:
            self.passes += 1
        else:
            self.failures.append(name)
        if not self.quiet:
            print(f"floorplan check: {'PASS' if ok else 'FAIL'} {name}: {detail}")


def keepout_box(core, settings):
    side = settings["keepout_fraction"] * (core[2] - core[0])
    return (core[2] - side, core[3] - side, core[2], core[3])


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, left, bottom, right, top):
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def pad_name(inst):
    master = inst.getMaster().getName()
    if master in SUPPLY_MASTERS:
        return SUPPLY_MASTERS[master]
    term = inst.findITerm("pad")
    if term is None or term.getNet() is None:
        return "?" + inst.getName()
    ports = term.getNet().getBTerms()
    return ports[0].getName() if ports else "?" + inst.getName()


def run_checks(block, settings, pad_map, report):
    scale = block.getDbUnitsPerMicron()
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    side = core[2] - core[0]

    # Outline
    report.check("core square", abs((core[3] - core[1]) - side) < 0.01,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    report.check("core side", abs(side - settings["core_side"]) < TOLERANCE_UM,
                 f"{side:.2f} um against {settings['core_side']:.2f} um frozen")
    ring_depth = settings["io_bondpad_size"] + settings["io_sealring_offset"] + settings["io_pad_length"]
    minimum_die = 2 * ring_depth + settings["io_pads_per_side"] * (settings["io_pad_width"] + settings["io_min_gap"])
    report.check("die holds the pads", die[2] - die[0] >= minimum_die,
                 f"die {die[2] - die[0]:.2f} um, at least {minimum_die:.2f} um")

    # Keep-out
    keep = keepout_box(core, settings)
    placement = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    # The blockage must also hold the cells' layer overhang off the keep-out
    wide = grow(keep, settings["cell_overhang_x"], settings["cell_overhang_y"], 0, 0)
    covering = [box for box in placement if box[0] <= wide[0] + 0.001 and box[1] <= wide[1] + 0.001
                and box[2] >= wide[2] - 0.001 and box[3] >= wide[3] - 0.001]
    report.check("keep-out placement blockage", bool(covering),
                 f"square {keep[2] - keep[0]:.2f} um at ({keep[0]:.2f}, {keep[1]:.2f}), blockage from "
                 + (f"({covering[0][0]:.2f}, {covering[0][1]:.2f})" if covering else "none that covers the overhang"))
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if all(abs(p - k) < 0.01 for p, k in zip(box_um(block, box), keep)):
            blocked.add(box.getTechLayer().getName())
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4"}
    report.check("keep-out routing blockages", wanted <= blocked and not blocked & {"Metal5", "TopMetal1", "TopMetal2"},
                 f"layers {', '.join(sorted(blocked)) or 'none'}")
    rows_inside = [row.getName() for row in block.getRows() if overlaps(box_um(block, row.getBBox()), keep)]
    report.check("no rows in the keep-out", not rows_inside, f"{len(rows_inside)} rows inside")
    rails_inside = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in wanted and \
                        overlaps(box_um(block, shape), keep):
                    rails_inside += 1
    report.check("no grid below TopMetal1 in the keep-out", rails_inside == 0, f"{rails_inside} shapes inside")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    history = [m for m in macros if m.getMaster().getName() == settings["history_master"]]
    fifo = [m for m in macros if m.getMaster().getName() == settings["fifo_master"]]
    report.check("macro count", len(history) == 8 and len(fifo) == 2 and len(macros) == 10,
                 f"{len(history)} history, {len(fifo)} FIFO, {len(macros)} in all")
    boxes = {}
    halos = {}
    for macro in macros:
        boxes[macro.getName()] = box_um(block, macro.getBBox())
        halo = macro.getHalo()
        halos[macro.getName()] = box_um(block, halo) if halo else (0.0, 0.0, 0.0, 0.0)
    clashes = []
    for name, box in boxes.items():
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            clashes.append(f"{name} leaves the core")
        if overlaps(grow(box, *halos[name]), keep):
            clashes.append(f"{name} reaches the keep-out")
        for other, other_box in boxes.items():
            if other != name and overlaps(box, grow(other_box, *halos[other])):
                clashes.append(f"{name} inside the halo of {other}")
    report.check("macros clear of halos and keep-out", not clashes and all(h[0] > 0 for h in halos.values()),
                 "; ".join(clashes[:4]) or f"halos {min(h[0] for h in halos.values()) if halos else 0:.1f} um")

    # History block
    if len(history) == 8:
        channel_of = {}
        for macro in history:
            match = re.search(r"gen_channel\\?\[(\d+)\\?\]", macro.getName())
            channel_of[macro.getName()] = int(match.group(1)) if match else -1
        tops = sorted({round(boxes[m.getName()][3], 2) for m in history}, reverse=True)
        report.check("history rows", len(tops) == 4, f"{len(tops)} rows")
        wrong = []
        for macro in history:
            box = boxes[macro.getName()]
            channel = channel_of[macro.getName()]
            row = tops.index(round(box[3], 2)) + 1 if round(box[3], 2) in tops else 0
            column = 0 if box[0] < core[0] + side / 4 else 1
            orientation = macro.getOrient()
            expected_orientation = "R0" if row % 2 else "MX"
            if channel < 0 or channel // 4 != column or 4 - channel % 4 != row:
                wrong.append(f"channel {channel} at row {row}, column {column}")
            if orientation != expected_orientation:
                wrong.append(f"channel {channel} is {orientation}, not {expected_orientation}")
        report.check("history order and orientation", not wrong, "; ".join(wrong[:4]) or
                     "bus A west, bus B east, channels 0 and 4 south, pins into the channels")
        west = min(boxes[m.getName()][0] for m in history) - core[0]
        report.check("history west clearance", abs(west - settings["history_edge_clearance"]) < TOLERANCE_UM,
                     f"{west:.2f} um from the west core edge")
        bottoms = sorted({round(boxes[m.getName()][1], 2) for m in history}, reverse=True)
        if len(tops) == 4 and len(bottoms) == 4:
            for upper, lower in ((0, 1), (2, 3)):
                width = bottoms[upper] - tops[lower]
                report.check(f"history channel of rows {upper + 1} and {upper + 2}",
                             abs(width - settings["pin_channel_width"]) < TOLERANCE_UM,
                             f"{width:.2f} um, planned {settings['pin_channel_width']:.0f} um")
        north = core[3] - max(boxes[m.getName()][3] for m in history)
        report.check("history in the northwest", north < settings["history_edge_clearance"] + TOLERANCE_UM,
                     f"{north:.2f} um below the north core edge")

    # Event FIFO pair
    if len(fifo) == 2 and len(history) == 8:
        upper, lower = sorted(fifo, key=lambda m: -boxes[m.getName()][1])
        width = boxes[upper.getName()][1] - boxes[lower.getName()][3]
        report.check("FIFO channel", abs(width - settings["pin_channel_width"]) < TOLERANCE_UM,
                     f"{width:.2f} um, planned {settings['pin_channel_width']:.0f} um")
        report.check("FIFO orientation", upper.getOrient() == "R0" and lower.getOrient() == "MX",
                     f"upper {upper.getOrient()}, lower {lower.getOrient()}")
        east = core[2] - max(boxes[m.getName()][2] for m in fifo)
        report.check("FIFO on the east edge", east < settings["fifo_edge_clearance"] + TOLERANCE_UM,
                     f"{east:.2f} um from the east core edge")
        history_floor = min(boxes[m.getName()][1] for m in history)
        fifo_top = max(boxes[m.getName()][3] for m in fifo)
        report.check("FIFO south of the history band", fifo_top <= history_floor,
                     f"FIFO top {fifo_top:.2f} um, history bottom {history_floor:.2f} um")

    # Pads
    pads = [inst for inst in block.getInsts()
            if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
    found = {side: [] for side in SIDES}
    for pad in pads:
        box = box_um(block, pad.getBBox())
        if box[2] <= core[0]:
            found["west"].append((box[1], pad))
        elif box[0] >= core[2]:
            found["east"].append((box[1], pad))
        elif box[3] <= core[1]:
            found["south"].append((box[0], pad))
        else:
            found["north"].append((box[0], pad))
    for pad_side in SIDES:
        placed = [pad_name(pad) for _, pad in sorted(found[pad_side], key=lambda item: item[0])]
        expected = pad_map[pad_side]
        first = next((i for i, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
        detail = f"{len(placed)} pads in order" if placed == expected else \
            f"{len(placed)} pads; position {first + 1 if first is not None else len(expected) + 1} holds " \
            f"{placed[first] if first is not None and first < len(placed) else '-'}, " \
            f"map says {expected[first] if first is not None else '-'}"
        report.check(f"{pad_side} pads", placed == expected, detail)

    # Gaps between pads
    fillers = [box_um(block, inst.getBBox()) for inst in block.getInsts()
               if inst.getMaster().getType() == "PAD_SPACER" and inst.getMaster().getWidth() < inst.getMaster().getHeight()]
    corners = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["io_corner_master"]]
    report.check("corner cells", len(corners) == 4, f"{len(corners)} corners")
    tight = []
    for pad_side in SIDES:
        ordered = sorted(found[pad_side], key=lambda item: item[0])
        for (_, first), (_, second) in zip(ordered, ordered[1:]):
            a = box_um(block, first.getBBox())
            b = box_um(block, second.getBBox())
            gap = (b[1] - a[3]) if pad_side in ("west", "east") else (b[0] - a[2])
            between = (a[0], a[3], a[2], b[1]) if pad_side in ("west", "east") else (a[2], a[1], b[0], a[3])
            filled = sum((min(f[2], between[2]) - max(f[0], between[0])) * (min(f[3], between[3]) - max(f[1], between[1]))
                         for f in fillers if overlaps(f, between))
            area = (between[2] - between[0]) * (between[3] - between[1])
            if gap < settings["io_min_gap"] or abs(filled - area) > 0.01:
                tight.append(f"{first.getName()} to {second.getName()} gap {gap:.2f} um")
    report.check("filler between every two pads", not tight, "; ".join(tight[:3]) or "all gaps filled")
    bond = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["io_bondpad_master"]]
    report.check("bond pads", len(bond) == len(pads), f"{len(bond)} bond pads for {len(pads)} pads")

    # Utilization
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cell_area += master.getWidth() * master.getHeight() / scale / scale
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    usable = side * side - (keep[2] - keep[0]) * (keep[3] - keep[1])
    utilization = (cell_area + macro_area) / usable
    target = settings["target_utilization"]
    report.check("utilization", utilization <= target + 0.005,
                 f"{100 * utilization:.1f} % against {100 * target:.0f} % "
                 f"(cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2)")

    # TopMetal2 wide spacing
    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    shapes.append((net.getName(), box_um(block, shape)))
    violations = []
    for i, (net_a, a) in enumerate(shapes):
        for net_b, b in shapes[i + 1:]:
            wide = min(a[2] - a[0], a[3] - a[1]) >= TM2_WIDE_UM or min(b[2] - b[0], b[3] - b[1]) >= TM2_WIDE_UM
            if not wide:
                continue
            if overlaps(a, b) or a[0] == b[2] or b[0] == a[2] or a[1] == b[3] or b[1] == a[3]:
                if net_a != net_b and overlaps(a, b):
                    violations.append(f"{net_a} overlaps {net_b} at ({a[0]:.1f}, {a[1]:.1f})")
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > TM2_RUN_UM and run_y < 0 and -run_y < TM2_WIDE_SPACING_UM:
                violations.append(f"{net_a}/{net_b} {-run_y:.2f} um apart at ({max(a[0], b[0]):.1f}, {a[1]:.1f})")
            if run_y > TM2_RUN_UM and run_x < 0 and -run_x < TM2_WIDE_SPACING_UM:
                violations.append(f"{net_a}/{net_b} {-run_x:.2f} um apart at ({a[0]:.1f}, {max(a[1], b[1]):.1f})")
    report.check("TopMetal2 wide-line spacing", not violations and shapes,
                 "; ".join(violations[:3]) or f"{len(shapes)} shapes")


def self_test(def_path, settings, pad_map):
    # Each bad floorplan below must fail the check named with it
    cases = [
        ("macros clear of halos and keep-out", "shift an SRAM into its neighbour's halo"),
        ("history order and orientation", "turn a history SRAM the wrong way"),
        ("west pads", "swap two west pads"),
        ("FIFO on the east edge", "pull the FIFO pair off the east edge"),
        ("macros clear of halos and keep-out", "push a FIFO SRAM into the keep-out"),
        ("keep-out placement blockage", "shrink the blockage to the keep-out itself"),
        ("FIFO south of the history band", "place the FIFO pair below an 833 x 480 um history block"),
    ]
    failures = 0
    for index, (expected, action) in enumerate(cases):
        block = load(def_path, settings)
        scale = block.getDbUnitsPerMicron()
        history = sorted((i for i in block.getInsts() if i.getMaster().getName() == settings["history_master"]),
                         key=lambda i: i.getName())
        fifo = sorted((i for i in block.getInsts() if i.getMaster().getName() == settings["fifo_master"]),
                      key=lambda i: i.getName())
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().isPad():
                inst.setPlacementStatus("PLACED")
        if index == 0:
            x, y = history[0].getLocation()
            neighbour = [h for h in history if h.getBBox().yMin() == history[0].getBBox().yMin() and h != history[0]][0]
            step = neighbour.getBBox().xMin() - history[0].getBBox().xMax() - 5 * scale
            history[0].setLocation(x + step if neighbour.getBBox().xMin() > x else x - step, y)
        elif index == 1:
            history[0].setOrient("R0" if history[0].getOrient() == "MX" else "MX")
        elif index == 2:
            west = sorted((i for i in block.getInsts() if i.getMaster().isPad() and i.getMaster().getType() != "PAD_SPACER"
                           and i.getBBox().xMax() <= block.getCoreArea().xMin()), key=lambda i: i.getBBox().yMin())
            first, second = west[2], west[3]
            a, b = first.getLocation(), second.getLocation()
            first.setLocation(*b)
            second.setLocation(*a)
        elif index == 3:
            for inst in fifo:
                x, y = inst.getLocation()
                inst.setLocation(x - 100 * scale, y)
        elif index == 4:
            x, y = fifo[0].getLocation()
            inst = fifo[0]
            inst.setLocation(x, block.getCoreArea().yMax() - inst.getBBox().getDY() - 30 * scale)
        elif index == 6:
            # The band under a history block of 480 um, with the stage's edge clearance and band gap
            top = block.getCoreArea().yMax() - round((settings["history_edge_clearance"] + 480.0
                                                      + settings["fifo_band_gap"]) * scale)
            for inst in fifo:
                height = inst.getBBox().getDY()
                lower = "u_sram_high" in inst.getName()
                y = top - height - (round(settings["pin_channel_width"] * scale) + height if lower else 0)
                inst.setLocation(inst.getLocation()[0], y)
        else:
            import odb
            keep = keepout_box(box_um(block, block.getCoreArea()), settings)
            for blockage in list(block.getBlockages()):
                odb.dbBlockage_destroy(blockage)
            odb.dbBlockage_create(block, *[round(value * scale) for value in keep])
        report = Report(quiet=True)
        run_checks(block, settings, pad_map, report)
        caught = expected in report.failures
        failures += 0 if caught else 1
        print(f"self-test: {'PASS' if caught else 'FAIL'} {action}: "
              f"{'fails ' + expected if caught else 'not caught, failed ' + (', '.join(report.failures) or 'nothing')}")
    return failures, len(cases)


def main():
    parser = argparse.ArgumentParser(description="Check a floorplan DEF against the floorplan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--self-test", action="store_true", help="also check that bad floorplans fail")
    args = parser.parse_args()

    settings = read_settings(os.path.join(PROJECT_DIR, "flow", "floorplan_settings.tcl"))
    pad_map = read_pad_map(os.path.join(PROJECT_DIR, "doc", "pads.rst"))
    report = Report()
    run_checks(load(args.def_file, settings), settings, pad_map, report)
    failed = len(report.failures)
    passed = report.passes
    if args.self_test:
        missed, cases = self_test(args.def_file, settings, pad_map)
        failed += missed
        passed += cases - missed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
