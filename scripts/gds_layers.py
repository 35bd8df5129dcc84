#!/usr/bin/env python3
# Layer compare of two GDS files

import argparse
import os
import sys
import tempfile
import time

import pya

# Routing masks of SG13G2, which a metal-only change may alter
ROUTING_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}
BASE_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 46: "PWell",
    44: "ThickGateOx", 28: "SalBlock", 32: "nBuLay", 9: "Passiv", 189: "prBoundary",
}

start = time.time()


def progress(message):
    print(f"gds_layers: {message} ({time.time() - start:.0f} s)", flush=True)


def layer_name(number, datatype):
    name = ROUTING_LAYERS.get(number) or BASE_NAMES.get(number) or "layer"
    return f"{name} {number}/{datatype}"


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"gds_layers: no file {path}")
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layers: {path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def xor_area(first, second, key, threads):
    """Area in um2 of the XOR of one layer, worked flat in tiles."""
    processor = pya.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    for name, (layout, top, layers) in (("a", first), ("b", second)):
        processor.input(name, layout, top.cell_index(), layers[key])
    difference = pya.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    difference.merge()
    return difference.area() * first[0].dbu ** 2, difference.count()


def compare(base_path, changed_path, threads):
    """Return (rows, failures): one row per layer that differs or is missing."""
    first = read(base_path)
    second = read(changed_path)
    progress(f"read {base_path} and {changed_path}")
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        return [], [f"database units differ: {first[0].dbu} and {second[0].dbu}"]

    rows = []
    failures = []
    keys = sorted(set(first[2]) | set(second[2]))
    for key in keys:
        routing = key[0] in ROUTING_LAYERS
        kind = "routing" if routing else "base"
        missing = [label for label, (_, _, layers) in (("base", first), ("changed", second)) if key not in layers]
        if missing:
            rows.append((key, kind, None, None, f"missing in the {missing[0]} file"))
            failures.append(f"{layer_name(*key)} is missing in the {missing[0]} file")
            continue
        area, count = xor_area(first, second, key, threads)
        if count == 0:
            continue
        rows.append((key, kind, area, count, "differs"))
        if not routing:
            failures.append(f"base layer {layer_name(*key)} differs by {area:.4f} um2")
    progress(f"{len(keys)} layers compared")
    return rows, failures


def report(rows, failures):
    print(f"{'layer':<24} {'kind':<8} {'XOR area (um2)':>16} {'polygons':>9}  result")
    for key, kind, area, count, result in rows:
        area_text = "-" if area is None else f"{area:.4f}"
        count_text = "-" if count is None else str(count)
        print(f"{layer_name(*key):<24} {kind:<8} {area_text:>16} {count_text:>9}  {result}")
    changed = sorted({ROUTING_LAYERS[key[0]] for key, kind, _, _, _ in rows if kind == "routing"},
                     key=lambda name: list(ROUTING_LAYERS.values()).index(name))
    print(f"gds_layers: routing masks changed: {', '.join(changed) if changed else 'none'}")
    for failure in failures:
        print(f"gds_layers: FAIL: {failure}")
    if failures:
        print(f"gds_layers: FAILED, {len(failures)} faults")
        return 1
    print("gds_layers: passed, every base layer is identical")
    return 0


def write_test_layout(path, moves=(), dropped=()):
    """Write a small chip: base shapes, two wires and a via, with some shapes moved or layers dropped."""
    layout = pya.Layout()
    layout.dbu = 0.001
    cell_layout = layout.create_cell("cell")
    top = layout.create_cell("top")
    shapes = {
        (1, 0): [pya.Box(0, 0, 2000, 1000)],
        (5, 0): [pya.Box(900, -200, 1100, 1200)],
        (8, 0): [pya.Box(0, 2000, 5000, 2200)],
        (19, 0): [pya.Box(4800, 2000, 5000, 2200)],
        (10, 0): [pya.Box(4800, 2000, 5000, 8000)],
        (1, 22): [pya.Box(20000, 20000, 22000, 22000)],
    }
    for (number, datatype), boxes in shapes.items():
        if (number, datatype) in dropped:
            continue
        index = layout.layer(number, datatype)
        target = cell_layout if (number, datatype) in ((1, 0), (5, 0)) else top
        for box in boxes:
            if (number, datatype) in moves:
                box = box.moved(480, 0)
            target.shapes(index).insert(box)
    for x in (0, 10000):
        top.insert(pya.CellInstArray(cell_layout.cell_index(), pya.Trans(x, 0)))
    layout.write(path)


def self_test(threads):
    cases = [
        ("identical", {}, 0),
        ("wire and via moved", {"moves": [(10, 0), (19, 0)]}, 0),
        ("Activ moved", {"moves": [(1, 0)]}, 1),
        ("Activ fill moved", {"moves": [(1, 22)]}, 1),
        ("Metal1 missing", {"dropped": [(8, 0)]}, 1),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "base.gds")
        write_test_layout(base)
        for name, change, expected in cases:
            changed = os.path.join(folder, "changed.gds")
            write_test_layout(changed, **change)
            print(f"gds_layers self-test: {name}")
            result = report(*compare(base, changed, threads))
            ok = result == expected
            failed += not ok
            print(f"gds_layers self-test: {name}: exit {result}, expected {expected}: {'pass' if ok else 'FAIL'}")
    print(f"gds_layers self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base", nargs="?")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.threads)
    if not args.base or not args.changed:
        parser.error("two GDS files are needed")
    return report(*compare(args.base, args.changed, args.threads))


if __name__ == "__main__":
    sys.exit(main())
