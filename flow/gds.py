# GDS stream-out, seal ring and fill
import gc
import os
import re
import sys
import time

import pya

start = time.time()


def progress(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


def um(value):
    return int(round(value / layout.dbu))


def flat(*layers):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
srams = [os.environ["HISTORY_MACRO"], "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Read the DEF with full LEF paths
# LEF paths in the technology file count from the DEF's folder, and a GDS streamed from
# elsewhere loses its vias with only a warning.
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram, "lef", name + ".lef") for name in srams]
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
progress(f"reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
placed = {inst.cell.name for inst in top.each_inst()}

# Replace the LEF abstracts by the kit's drawn cells
cell_gds = [os.path.join(platform, "gds", name) for name in
            ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
cell_gds += [os.path.join(sram, "gds", name + ".gds") for name in srams]
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in names:
            cell.clear()
    layout.read(path)
    progress(f"merged {os.path.basename(path)}")

# Drop the library cells that the design does not use
# The I/O library holds its cells under a gallery cell, so the gallery is pruned
# rather than deleted with its children.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every placed cell has a drawing
# The SRAM views hold empty placeholder cells by design.
empty_allowed = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith(empty_allowed))
kept = {inst.cell.name for inst in top.each_inst()}
if empty or kept != placed:
    print(f"gds: cells without a drawing: {', '.join(empty[:10]) or 'none'}")
    print(f"gds: placed cells lost in the merge: {', '.join(sorted(placed - kept)[:10]) or 'none'}")
    sys.exit(1)
progress(f"{len(placed)} cell types placed, all drawn")

# Add the seal ring
# The kit's PCell library is loaded here because batch mode skips its autorun macro.
# Its import asks git for a version and the PCell warns on standard output about every
# box it frees, so both outputs are closed until the ring is placed.
pcell_path = os.path.join(kit, "libs.tech", "klayout", "python")
sys.path += [pcell_path, os.path.join(pcell_path, "pycell4klayout-api", "source", "python")]
sys.stdout.flush()
sys.stderr.flush()
saved_outputs = [os.dup(1), os.dup(2)]
null = os.open(os.devnull, os.O_WRONLY)
os.dup2(null, 1)
os.dup2(null, 2)
try:
    import sg13g2_pycell_lib  # noqa: E402,F401

    library = pya.Library.library_by_name("SG13_dev")
    declaration = library.layout().pcell_declaration("sealring")
    edge_box = 25.0
    die = top.bbox()
    ring_width = die.width() * layout.dbu - 2 * edge_box
    ring_height = die.height() * layout.dbu - 2 * edge_box
    variant = layout.add_pcell_variant(library, declaration.id(),
                                       {"w": f"{ring_width:.3f}u", "l": f"{ring_height:.3f}u"})

    # Find the hole of the ring, which bounds the fill
    # The hole has chamfered corners, so its polygon is kept rather than its box.
    seal = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).is_equivalent(pya.LayerInfo(39, 4)):
            continue
        seal += pya.Region(layout.cell(variant).begin_shapes_rec(index))
    seal.merge()
    holes = sorted((pya.Region(seal.bbox()) - seal).each(), key=lambda polygon: -polygon.area())
    inside = pya.Region(holes[0]).sized(-um(2.0))

    # Place the ring as shapes of the top cell, with no cell above or beside the design
    ring = top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))
    ring.flatten()
    layout.cleanup()
    gc.collect()
finally:
    os.dup2(saved_outputs[0], 1)
    os.dup2(saved_outputs[1], 2)

progress(f"seal ring of {ring_width:.0f} x {ring_height:.0f} um, fill inside {inside.bbox()}")


# Collect the outlines of placed cells
# Pads, bond pads and SRAMs keep every fill out. Standard cells keep out the device
# layers only, because metal fill may pass over them at its spacing.
cells = pya.Region()
blocks = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.lower().startswith("via"):
        continue
    cells.insert(inst.bbox())
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler")):
        blocks.insert(inst.bbox())
cells.merge()
blocks.merge()
progress(f"{cells.count()} cell areas, {blocks.count()} pad and macro areas")


def fill(name, layers, clearance, extra, patterns, spacing):
    """Fill the area inside the seal ring, one pattern after another.

    A pattern is (pitch_x, pitch_y, offset_y, [(layer, box), ...]) in um, with its boxes
    drawn relative to each site of a grid tied to the die origin, and optionally a region
    that this pattern alone keeps out of. A site is kept when its
    outline lies inside the seal ring and clear of the given layers by the clearance, of
    the extra region, and of earlier patterns by the spacing. The die is worked in tiles.
    """
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(200.0, 200.0)
    processor.tile_border(12.0, 12.0)
    processor.threads = threads

    # Hand regions over as layers of a scratch layout
    # Region inputs are sorted lazily, which crashes when several tiles read them at once.
    scratch = pya.Layout()
    scratch.dbu = layout.dbu
    work = scratch.create_cell("work")

    def region_input(input_name, region):
        index = scratch.layer()
        work.shapes(index).insert(region)
        processor.input(input_name, scratch, work.cell_index(), index)

    region_input("room", inside)
    region_input("extra", extra)
    processor.var("clearance", um(clearance))
    processor.var("spacing", um(spacing))
    obstacles = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            obstacles.append(f"layer{len(obstacles)}")
            processor.input(obstacles[-1], layout, top.cell_index(), index)
    script = "var blocked = extra"
    if obstacles:
        script += f" + ({' + '.join(obstacles)}).sized(clearance)"
    script += ";"

    bbox = inside.bbox()
    outputs = []
    for number, (pitch_x, pitch_y, offset_y, shapes, *apart) in enumerate(patterns):
        pitch_x, pitch_y, offset_y = um(pitch_x), um(pitch_y), um(offset_y)
        region_input(f"apart{number}", apart[0] if apart else pya.Region())
        boxes = [(target, pya.Box(um(x1), um(y1), um(x2), um(y2))) for target, (x1, y1, x2, y2) in shapes]
        outline = pya.Box()
        for _, box in boxes:
            outline += box

        # Lay the sites on a grid tied to the die origin
        sites = pya.Region()
        first_x = die.left + ((bbox.left - die.left) // pitch_x) * pitch_x
        first_y = die.bottom + offset_y + ((bbox.bottom - die.bottom - offset_y) // pitch_y) * pitch_y
        for y in range(first_y, bbox.top, pitch_y):
            for x in range(first_x, bbox.right, pitch_x):
                sites.insert(outline.moved(x, y))
        region_input(f"sites{number}", sites)
        kept = pya.Region()
        processor.output(f"kept{number}", kept)
        outputs.append((kept, outline, boxes))
        script += (f"var kept{number}_here = sites{number}.inside(room).not_interacting(blocked + apart{number});"
                   f" _output(kept{number}, kept{number}_here);"
                   f" blocked = blocked + kept{number}_here.sized(spacing);")

    processor.queue(script)
    scratch.update()
    layout.update()
    processor.execute(f"{name} fill")

    # Draw the pattern at each kept site
    # A tile sees the sites in its border too, but judges them on obstacles cut off at the
    # border's outer edge, so every tile keeps only the part of a site inside itself. A
    # site on a tile edge is whole again after the merge, and a part that no neighbour
    # completes is dropped. The sort keeps the output order independent of the threads.
    placed = {}
    for kept, outline, boxes in outputs:
        kept.merge()
        corners = sorted((polygon.bbox().left - outline.left, polygon.bbox().bottom - outline.bottom)
                         for polygon in kept.each()
                         if polygon.is_box() and polygon.bbox().width() == outline.width()
                         and polygon.bbox().height() == outline.height())
        for target, box in boxes:
            index = layout.layer(*target)
            for x, y in corners:
                top.shapes(index).insert(box.moved(x, y))
            placed[target] = placed.get(target, 0) + len(corners) * box.area()
        progress(f"{name}: {len(corners)} sites of {outline.width() * layout.dbu:.2f} um")
    return placed


threads = int(os.environ.get("THREADS", "4"))
die_area = die.area()

# Fill Activ and GatPoly
# Each site holds a GatPoly filler square over a smaller Activ filler square, so one
# outline serves both layers. The GatPoly square extends 0.2 um past the Activ square,
# which meets the 0.18 um end cap that the kit asks of GatPoly filler over Activ filler.
# Cells keep 1.5 um clear, which covers every Activ and GatPoly filler spacing to drawn
# layers.
added = fill("Activ and GatPoly", [(1, 23), (5, 23), (26, 0)], 1.5, cells.sized(um(1.5)), [
    (5.8, 5.8, 0.0, [((5, 22), (0.0, 0.0, 4.9, 4.9)), ((1, 22), (0.2, 0.2, 4.7, 4.7))]),
    (3.0, 3.0, 0.0, [((5, 22), (0.0, 0.0, 2.2, 2.2)), ((1, 22), (0.2, 0.2, 2.0, 2.0))]),
], spacing=0.8)
for target, area in added.items():
    progress(f"filler {target[0]}/{target[1]} adds {100.0 * area / die_area:.1f}% of the die")

# Fill Metal1 to Metal5
# The northeast keep-out holds no cells or wires, so it takes only the first, regular
# pattern. Fill is no routing, and this keeps the density windows over the corner inside
# both bounds: the keep-out alone otherwise drops Metal2 below its minimum, and the finer
# patterns there push Metal5 above its maximum. The keep-out is read from the DEF.
def_text = open(def_file).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
keepout = pya.Region()
for corners in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text):
    x1, y1, x2, y2 = (um(int(value) / def_units) for value in corners)
    keepout.insert(pya.Box(x1, y1, x2, y2))
if keepout.is_empty():
    raise SystemExit("gds: the DEF has no placement blockage for the keep-out")
row_origin = min(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", def_text, re.M)) / def_units
progress(f"keep-out {keepout.bbox()}, rows from {row_origin} um")
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
vertical = ("Metal2", "Metal4")
for name, number in metals.items():
    extra = blocks.sized(um(1.0))
    finer_apart = keepout.sized(um(0.6))
    patterns = [(5.3, 5.3, 0.0, [((number, 22), (0.0, 0.0, 4.5, 4.5))]),
                (2.8, 2.8, 0.0, [((number, 22), (0.0, 0.0, 2.0, 2.0))], finer_apart)]

    # Between the standard-cell rails only a 2 um strip is free, so a Metal1 pattern
    # follows the row pitch of 3.78 um from the lowest row.
    if number == 8:
        patterns.append((4.8, 3.78, row_origin + 0.89, [((number, 22), (0.0, 0.0, 4.0, 2.0))], finer_apart))

    # Keep the finer Metal5 pattern 400 um clear of the keep-out. The pads, ring straps and
    # open band inside the pad ring carry so much Metal5 that the finer pattern pushed the
    # window over the northeast corner past the maximum of 75%, while the regular pattern
    # alone left the middle of the core just under the minimum of 25%.
    if number == 67:
        patterns[1] = patterns[1][:4] + (keepout.sized(um(400.0)),)

    # Add narrow strips along the routing direction, which fit between wires
    elif name in vertical:
        patterns.append((1.6, 4.0, 0.0, [((number, 22), (0.0, 0.0, 1.0, 3.2))], finer_apart))
    else:
        patterns.append((4.0, 1.6, 0.0, [((number, 22), (0.0, 0.0, 3.2, 1.0))], finer_apart))
    added = fill(name, [(number, 0), (number, 2), (number, 23), (160, 0)], 0.6, extra, patterns, spacing=0.8)
    for target, area in added.items():
        progress(f"filler {target[0]}/{target[1]} adds {100.0 * area / die_area:.1f}% of the die")

# Write the GDS without dates, so the same input gives the same file
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_file, options)
progress(f"wrote {gds_file}")
