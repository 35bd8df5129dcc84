#!/usr/bin/env python3
# Placement picture

import argparse
import os
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from part import history_master  # noqa: E402

LABEL = "placement picture"

# Legend order, label and colour of every unit
UNITS = [
    ("adc_rx", "adc_rx", 0x8C564B),
    ("sequencer", "sequencer", 0xB5A0D8),
    ("differentiator", "differentiator", 0x6A3D9A),
    ("reset_detector", "reset_detector", 0xF08CA0),
    ("baseline", "baseline", 0x2CA02C),
    ("divider", "divider", 0x9EDC7A),
    ("history", "history", 0x1F77B4),
    ("shaper", "shaper poles", 0xFF7F0E),
    ("peak", "peak", 0xD62728),
    ("event_builder", "event_builder", 0xE377C2),
    ("event_fifo", "event_fifo", 0x17BECF),
    ("host_tx", "host_tx", 0x0B5563),
    ("cmd_rx", "cmd_rx", 0xBCBD22),
    ("regs", "regs", 0x6B6B00),
    ("timestamp", "timestamp", 0xFFC04D),
    ("cdc_fifo", "cdc fifos", 0xC49C94),
    ("top", "core top, resets, scan", 0x7F7F7F),
    ("clock", "clock tree", 0x000000),
    ("repair", "repair cells, diodes", 0xA8A8A8),
    ("spare", "spare cells", 0xE6194B),
    ("other", "other", 0xFF00FF),
]
UNIT_KEYS = [key for key, _, _ in UNITS]

# Hierarchy levels and the unit they stand for; the deepest known level wins
HIERARCHY = {
    "u_adc_rx": "adc_rx",
    "u_sequencer": "sequencer",
    "u_differentiator": "differentiator",
    "u_reset_detector": "reset_detector",
    "u_baseline": "baseline",
    "u_divider": "divider",
    "u_history": "history",
    "u_shaper": "shaper",
    "u_pole": "shaper",
    "u_peak": "peak",
    "u_event_builder": "event_builder",
    "u_event_fifo": "event_fifo",
    "u_host_tx": "host_tx",
    "u_cmd_rx": "cmd_rx",
    "u_regs": "regs",
    "u_timestamp": "timestamp",
    "u_input_fifo": "cdc_fifo",
    "u_command_fifo": "cdc_fifo",
}

# Top-level glue counts only for cells directly in these levels
GLUE_LEVELS = {"u_core", "u_datapath"}
GLUE_BLOCK = re.compile(r"u_\w+_(reset_sync|clock_mux)|u_scan_out")

# Cells the layout tool adds at the top level
FLAT_PREFIXES = [
    (re.compile(r"spare_"), "spare"),
    (re.compile(r"(clkbuf|clkload|cts)_|clkbal\d"), "clock"),
    (re.compile(r"(rebuffer|remap|hold|fanout|load_slew|max_cap|max_length|split|wire|ANTENNA_)|\w+_(tree\d+|invert)$"),
     "repair"),
    (re.compile(r"scan_lockup_"), "top"),
]
FILL_MASTER = re.compile(r"fill|decap|tap", re.IGNORECASE)
SPARE_CLUSTER = re.compile(r"spare_([bd]\d{4})_\w+")
# Spare clusters are framed this far out from their cells, so that they show at the scale of the die
SPARE_FRAME_UM = 12

# Drawing layers besides the units
DIE, CORE, KEEPOUT, MACRO, PAD, PAD_SPACER, BOND_PAD, TEXT, SPARE_MARK = range(100, 109)
SWAPPED = {"E", "W", "FE", "FW"}


class PictureError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = f"{flow_home}/platforms/ihp-sg13g2/lef"
    sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef",
            f"{platform}/bondpad_70x70.lef", f"{sram}/{history_master()}.lef",
            f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise PictureError(f"no LEF at {path}")
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": None}
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif kind and words[0] == "SIZE" and "BY" in words:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif kind == "MACRO" and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return macros, sites


def rects_in(words):
    rects = []
    for index, word in enumerate(words):
        if word == "RECT":
            x1, y1, x2, y2 = (int(float(words[index + offset])) for offset in (2, 3, 6, 7))
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def read_def(path):
    if not Path(path).is_file():
        raise PictureError(f"no DEF at {path}")
    design = {"name": Path(path).stem, "dbu": 1000, "die": None, "rows": [], "components": [], "unplaced": 0,
              "placement_blockages": [], "routing_blockages": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # Skip the sections that are not drawn
            if section == "skip":
                if words[0] == "END" and len(words) == 2 and words[1] == skipped:
                    section = None
                continue

            if section in ("COMPONENTS", "BLOCKAGES"):
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    add_component(design, statement)
                else:
                    add_blockage(design, statement)
                statement = []
                continue

            key = words[0]
            if key == "DESIGN" and len(words) >= 2:
                design["name"] = words[1]
            elif key == "UNITS" and len(words) >= 4:
                design["dbu"] = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(float(word)) for word in words if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                design["rows"].append(words)
            elif key in ("COMPONENTS", "BLOCKAGES"):
                section = key
            elif key in ("VIAS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                         "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
                section, skipped = "skip", key
    if design["die"] is None:
        raise PictureError(f"{path} has no DIEAREA")
    return design


def add_component(design, words):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            design["components"].append((name.replace("\\", ""), master, x, y, orient))
            return
    design["unplaced"] += 1


def add_blockage(design, words):
    if words[1] == "PLACEMENT":
        design["placement_blockages"].extend(rects_in(words))
    elif words[1] == "LAYER":
        for rect in rects_in(words):
            design["routing_blockages"].setdefault(rect, []).append(words[2])


def unit_of(name):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        for pattern, unit in FLAT_PREFIXES:
            if pattern.match(name):
                return unit
        return "other"
    levels = [re.sub(r"\[\d+\]$", "", part) for part in parts[:-1]]
    for level in reversed(levels):
        if level in HIERARCHY:
            return HIERARCHY[level]
    if levels[-1] in GLUE_LEVELS or GLUE_BLOCK.fullmatch(levels[-1]):
        return "top"
    return "other"


def macro_label(name):
    parts = re.split(r"[./]", name)
    unit = unit_of(name)
    for part in parts:
        indexed = re.fullmatch(r"gen_\w+\[(\d+)\]", part)
        if indexed:
            return f"{unit} {indexed.group(1)}"
        if part.startswith("u_sram_"):
            return f"{unit.split('_')[0]} {part[len('u_sram_'):]}"
    return parts[-2].removeprefix("u_") if len(parts) > 1 else name


def classify(design, macros):
    dbu = design["dbu"]

    # Stop on masters that no LEF sizes
    missing = sorted({master for _, master, *_ in design["components"] if master not in macros
                      or macros[master]["size"] is None})
    if missing:
        raise PictureError(f"{len(missing)} masters have no size in the LEFs: {', '.join(missing[:10])}")

    # Sort the components into macros, pad ring, fill and cells
    placed = {"cells": [], "fill": 0, "macros": [], "pads": [], "spares": {}}
    for name, master, x, y, orient in design["components"]:
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        cell_class = macros[master]["class"]
        if cell_class.startswith("BLOCK") or cell_class.startswith("RING"):
            placed["macros"].append((name, master, box))
        elif cell_class.startswith("PAD") or cell_class.startswith("COVER"):
            if cell_class.startswith("COVER"):
                layer = BOND_PAD
            elif "SPACER" in cell_class:
                layer = PAD_SPACER
            else:
                layer = PAD
            placed["pads"].append((layer, box))
        elif FILL_MASTER.search(master) or name.startswith("FILLER_"):
            placed["fill"] += 1
        else:
            placed["cells"].append((unit_of(name), box))
            if name.startswith("spare_"):
                match = SPARE_CLUSTER.fullmatch(name)
                if not match:
                    raise PictureError(f"the spare cell {name} names no cluster")
                placed["spares"].setdefault(match.group(1), []).append(box)
    return placed


def core_box(design, sites):
    boxes = []
    for words in design["rows"]:
        site, x, y = words[2], int(words[3]), int(words[4])
        count_x, count_y = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
        step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
        site_width, site_height = sites.get(site, (0.0, 0.0))
        width = (count_x - 1) * step_x + round(site_width * design["dbu"])
        height = (count_y - 1) * step_y + round(site_height * design["dbu"])
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def add_text(cell, layer, text, x_um, y_um, height_um, dbu, centred=False):
    # KLayout's font draws capitals 0.7 um high at magnification 1
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height_um / 0.7)
    box = region.bbox()
    if centred:
        shift = db.Vector(round(x_um / dbu) - box.center().x, round(y_um / dbu) - box.center().y)
    else:
        shift = db.Vector(round(x_um / dbu), round(y_um / dbu))
    cell.shapes(layer).insert(region.moved(shift))


def build_layout(design, placed, core, def_name):
    dbu_um = 1.0 / design["dbu"]
    layout = db.Layout()
    layout.dbu = dbu_um
    top = layout.create_cell("picture")
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(UNIT_KEYS)}
    for number in (DIE, CORE, KEEPOUT, MACRO, PAD, PAD_SPACER, BOND_PAD, TEXT, SPARE_MARK):
        layers[number] = layout.layer(number, 0)

    # Draw outlines, pads and cells
    top.shapes(layers[DIE]).insert(db.Box(*design["die"]))
    if core:
        top.shapes(layers[CORE]).insert(db.Box(*core))
    for layer, box in placed["pads"]:
        top.shapes(layers[layer]).insert(db.Box(*box))
    counts = Counter()
    for unit, box in placed["cells"]:
        top.shapes(layers[unit]).insert(db.Box(*box))
        counts[unit] += 1

    # Frame each spare cluster
    frame = round(SPARE_FRAME_UM * design["dbu"])
    for boxes in placed["spares"].values():
        top.shapes(layers[SPARE_MARK]).insert(db.Box(min(b[0] for b in boxes) - frame, min(b[1] for b in boxes) - frame,
                                                     max(b[2] for b in boxes) + frame, max(b[3] for b in boxes) + frame))

    # Label the macros and the keep-out
    for name, _, box in placed["macros"]:
        top.shapes(layers[MACRO]).insert(db.Box(*box))
        centre_x, centre_y = (box[0] + box[2]) / 2 * dbu_um, (box[1] + box[3]) / 2 * dbu_um
        add_text(top, layers[TEXT], macro_label(name), centre_x, centre_y, 30, dbu_um, centred=True)
    for box in design["placement_blockages"]:
        top.shapes(layers[KEEPOUT]).insert(db.Box(*box))
        blocked = design["routing_blockages"].get(box, [])
        centre_x, centre_y = (box[0] + box[2]) / 2 * dbu_um, (box[1] + box[3]) / 2 * dbu_um
        add_text(top, layers[TEXT], "keep-out", centre_x, centre_y + 45, 36, dbu_um, centred=True)
        add_text(top, layers[TEXT], "no cells", centre_x, centre_y - 10, 22, dbu_um, centred=True)
        if blocked:
            detail = f"{blocked[0]}-{blocked[-1]}" if len(blocked) > 1 else blocked[0]
            add_text(top, layers[TEXT], f"{detail} blocked", centre_x, centre_y - 50, 22, dbu_um, centred=True)

    # Lay out the legend to the right of the die
    die_right, die_top = design["die"][2] * dbu_um, design["die"][3] * dbu_um
    left = die_right + 120
    y = die_top - 50
    total = sum(counts.values())
    add_text(top, layers[TEXT], f"{design['name']}, {def_name}", left, y, 44, dbu_um)
    y -= 60
    add_text(top, layers[TEXT], f"{total:,} cells drawn, {placed['fill']:,} fill cells left out", left, y, 28, dbu_um)
    y -= 90
    for key, label, _ in UNITS:
        if not counts[key] and key == "other":
            continue
        if key == "spare" and not counts[key]:
            continue
        layer = layers[SPARE_MARK] if key == "spare" else layers[key]
        top.shapes(layer).insert(db.DBox(left, y, left + 70, y + 40).to_itype(dbu_um))
        if key == "spare":
            label = f"spares, {len(placed['spares'])} clusters"
        add_text(top, layers[TEXT], f"{label:<23}{counts[key]:>6,}", left + 100, y + 2, 36, dbu_um)
        y -= 66
    y -= 20
    for layer, label in ((MACRO, f"SRAM ({len(placed['macros'])})"), (KEEPOUT, "keep-out"),
                         (PAD, "pad"), (BOND_PAD, "bond pad"), (CORE, "core outline")):
        top.shapes(layers[layer]).insert(db.DBox(left, y, left + 70, y + 40).to_itype(dbu_um))
        add_text(top, layers[TEXT], label, left + 100, y + 2, 36, dbu_um)
        y -= 66
    return layout


def layer_style(number, colour, frame=None, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    return properties


def render(layout, out, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()

    # Stack outlines and text above the cells. KLayout paints the last layer in the list on top.
    styles = [layer_style(number + 1, colour) for number, (_, _, colour) in enumerate(UNITS)]
    styles += [
        layer_style(PAD_SPACER, 0xF4F0E6, frame=0xF4F0E6, pattern=0, width=0),
        layer_style(PAD, 0xE8D9B0, frame=0x8A6500, pattern=0, width=1),
        layer_style(BOND_PAD, 0xD4A017, frame=0x8A6500, pattern=1, width=1),
        layer_style(MACRO, 0xEEEEEE, frame=0x303030, pattern=0, width=2),
        layer_style(KEEPOUT, 0xE04040, frame=0xB00000, pattern=9, width=2),
        layer_style(CORE, 0x555555, pattern=1, width=2),
        layer_style(DIE, 0x000000, pattern=1, width=2),
        layer_style(SPARE_MARK, 0xE6194B, pattern=1, width=3),
        layer_style(TEXT, 0x000000),
    ]
    view.clear_layers()
    for style in styles:
        view.insert_layer(view.end_layers(), style)

    # Fit the die and the legend
    bbox = layout.top_cell().dbbox()
    target = db.DBox(bbox.left - 40, bbox.bottom - 40, bbox.right + 100, bbox.top + 40)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(str(out), width, height, 0, 2, 0, target, False)
    return width, height


def report(design, placed, core):
    dbu = design["dbu"]
    counts = Counter(unit for unit, _ in placed["cells"])
    area = Counter()
    for unit, box in placed["cells"]:
        area[unit] += (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
    die = design["die"]
    print(f"{LABEL}: die {die[2] / dbu - die[0] / dbu:.2f} x {die[3] / dbu - die[1] / dbu:.2f} um", flush=True)
    if core:
        print(f"{LABEL}: core {core[0] / dbu:.2f},{core[1] / dbu:.2f} to {core[2] / dbu:.2f},{core[3] / dbu:.2f} um")
    else:
        print(f"{LABEL}: no rows, so no core outline is drawn")
    print(f"{LABEL}: {len(design['components'])} placed components, {design['unplaced']} unplaced")
    print(f"{LABEL}: {len(placed['macros'])} macros, {len(placed['pads'])} pad ring cells, "
          f"{placed['fill']} fill cells (not drawn)")
    for box in design["placement_blockages"]:
        layers = design["routing_blockages"].get(box, [])
        print(f"{LABEL}: placement blockage {box[0] / dbu:.2f},{box[1] / dbu:.2f} to "
              f"{box[2] / dbu:.2f},{box[3] / dbu:.2f} um, routing blocked on {' '.join(layers) or 'no layer'}")
    if not design["placement_blockages"]:
        print(f"{LABEL}: no placement blockage in the DEF")
    for name, master, box in placed["macros"]:
        print(f"{LABEL}: macro {macro_label(name):<12} {master} at {box[0] / dbu:.2f},{box[1] / dbu:.2f} um")
    print(f"{LABEL}: {'unit':<24}{'cells':>8}{'area um2':>12}")
    for key, label, _ in UNITS:
        print(f"{LABEL}: {label:<24}{counts[key]:>8}{area[key]:>12.0f}")
    print(f"{LABEL}: {'total':<24}{sum(counts.values()):>8}{sum(area.values()):>12.0f}")
    print(f"{LABEL}: {counts['spare']} spare cells in {len(placed['spares'])} clusters")
    return counts


def run(def_path, lef_paths, out, width, max_other_pct):
    print(f"{LABEL}: reading {def_path}", flush=True)
    design = read_def(def_path)
    if not design["components"]:
        raise PictureError(f"{def_path} holds no placed components")
    macros, sites = read_lefs(lef_paths)
    placed = classify(design, macros)
    if not placed["cells"]:
        raise PictureError(f"{def_path} holds no standard cells besides fill")
    core = core_box(design, sites)
    counts = report(design, placed, core)

    # Stop on names that map to no unit
    other_pct = 100.0 * counts["other"] / len(placed["cells"])
    print(f"{LABEL}: {counts['other']} cells in no unit ({other_pct:.2f}%, limit {max_other_pct:.2f}%)")
    if other_pct > max_other_pct:
        names = [name for name, master, *_ in design["components"] if unit_of(name) == "other"
                 and macros[master]["class"].startswith("CORE") and not FILL_MASTER.search(master)]
        raise PictureError(f"too many cells in no unit, for example {', '.join(names[:8])}")

    layout = build_layout(design, placed, core, Path(def_path).name)
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    size = render(layout, out, width)
    if not Path(out).is_file():
        raise PictureError(f"no image written to {out}")
    print(f"{LABEL}: wrote {out} ({size[0]} x {size[1]} px)")


def self_test():
    lef = """SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO cell_a
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END cell_a
MACRO fill_2
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
END fill_2
MACRO pad_in
  CLASS PAD INPUT ;
  SIZE 20 BY 40 ;
END pad_in
MACRO sram
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
END sram
"""
    good = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 50000 50000 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 50000 53780 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_core.u_datapath.u_history.gen_channel\\[0\\].u_sram.u_macro sram + FIXED ( 60000 100000 ) N ;
    - spare_b0000_inv_1_0 cell_a + PLACED ( 60000 53780 ) FS ;
    - spare_b0000_tie0 cell_a + PLACED ( 62000 53780 ) FS ;
    - u_core.u_datapath.u_history._12_ cell_a + PLACED ( 50000 50000 ) N ;
    - u_core.u_datapath.u_baseline.u_divider._3_ cell_a + PLACED ( 52000 50000 ) N ;
    - u_core.u_regs.value\\[1\\]$_DFF_PNN_ cell_a + PLACED ( 54000 53780 ) FS ;
    - clkbuf_0_clk cell_a + PLACED ( 56000 50000 ) N ;
    - FILLER_0_0 fill_2 + PLACED ( 58000 50000 ) N ;
    - u_pad_clk pad_in + FIXED ( 0 80000 ) E ;
END COMPONENTS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 120000 120000 ) ( 150000 150000 ) ;
    - PLACEMENT RECT ( 120000 120000 ) ( 150000 150000 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
"""
    cases = [
        ("good DEF", good, 0),
        ("missing DEF", None, 1),
        ("no components", re.sub(r"COMPONENTS 9 ;.*END COMPONENTS\n", "COMPONENTS 0 ;\nEND COMPONENTS\n",
                                 good, flags=re.S), 1),
        ("name in no unit", good.replace("u_core.u_regs.", "u_core.u_mystery.").replace("clkbuf_0", "stray"), 1),
        ("master not in LEF", good.replace("clkbuf_0_clk cell_a", "clkbuf_0_clk cell_b"), 1),
        ("spare cell in no cluster", good.replace("spare_b0000_tie0", "spare_tie0"), 1),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        lef_path = Path(folder) / "tiny.lef"
        lef_path.write_text(lef)
        for title, text, expected in cases:
            def_path = Path(folder) / f"{title.replace(' ', '_')}.def"
            png = Path(folder) / f"{title.replace(' ', '_')}.png"
            if text is not None:
                def_path.write_text(text)
            print(f"{LABEL}: self-test case '{title}', expecting exit {expected}", flush=True)
            code = main(["--def", str(def_path), "--lef", str(lef_path), "--out", str(png), "--width", "400"])
            ok = code == expected
            if ok and expected == 0:
                ok = png.is_file() and png.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
            print(f"{LABEL}: self-test case '{title}': exit {code}, {'PASS' if ok else 'FAIL'}")
            passed += ok
            failed += not ok
    print(f"self-test: {passed} passed, {failed} failed")
    return failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw the placed design from its DEF, without fill.")
    parser.add_argument("--def", dest="def_path", default="build/finish/final.def", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with the sizes of the masters (repeat); "
                        "the kit's technology, cell, pad, bond pad and SRAM LEFs by default")
    parser.add_argument("--out", default="doc/layout.png", help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="image width in pixels")
    parser.add_argument("--max-other", type=float, default=0.5,
                        help="largest share of standard cells in no unit, in percent")
    parser.add_argument("--self-test", action="store_true", help="run on made-up DEFs, good and bad")
    args = parser.parse_args(argv)
    if args.self_test:
        return 0 if self_test() else 1
    try:
        run(args.def_path, args.lef or default_lefs(), args.out, args.width, args.max_other)
    except PictureError as error:
        print(f"{LABEL}: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
