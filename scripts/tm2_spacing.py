#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

LABEL = "tm2 spacing"
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


class CheckError(Exception):
    pass


def read_top(gds):
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def violations(gds):
    layout, top = read_top(gds)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise CheckError(f"{gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    dbu = layout.dbu

    # Merge TopMetal2 over the whole hierarchy
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        raise CheckError(f"{gds} has no TopMetal2 shapes")

    # Keep the parts wider than the rule width. A line of exactly that width closes up.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Measure every line against the wide parts, over runs longer than the limit. Shielding is
    # off because each wide part lies on its own line, whose edge would otherwise hide it.
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                                   round(RUN_UM / dbu) + 1, None, False)
    print(f"{LABEL}: {gds}: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um",
          flush=True)

    # Count each place once, as two wide lines are found from both sides
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = (box.center().x * dbu, box.center().y * dbu,
                                                             pair.distance() * dbu)
    return sorted(found.values())


def report(gds):
    found = violations(gds)
    for x, y, distance in found[:20]:
        print(f"{LABEL}: {distance:.3f} um apart at ({x:.1f}, {y:.1f}) um")
    if len(found) > 20:
        print(f"{LABEL}: {len(found) - 20} more")
    print(f"{LABEL}: places under {SPACE_UM} um with a run over {RUN_UM} um: {len(found)}", flush=True)
    return len(found)


def self_test():
    # Draw pairs of lines (left width, right width, gap, run), of which two break the rule
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOPMETAL2)
    cases = ((10, 10, 4.0, 100.0), (10, 3, 4.0, 100.0), (10, 10, 6.0, 100.0), (10, 10, 4.0, 40.0),
             (3, 3, 4.0, 100.0), (5, 5, 4.0, 100.0))
    for number, (left_width, right_width, gap, run) in enumerate(cases):
        x = 200 * number
        top.shapes(layer).insert(db.DBox(x, 0, x + left_width, run))
        top.shapes(layer).insert(db.DBox(x + left_width + gap, 0, x + left_width + gap + right_width, run))
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "tm2_case.gds"
        layout.write(str(path))
        count = report(path)
    if count != 2:
        print(f"{LABEL}: self-test FAIL, {count} places found where 2 were drawn")
        return False
    print(f"{LABEL}: self-test PASS, the two close pairs were caught and the others passed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Spacing of wide TopMetal2 lines over long parallel runs.")
    parser.add_argument("gds", nargs="?", help="GDS of the chip")
    parser.add_argument("--self-test", action="store_true",
                        help="check a drawn case with one narrow pair, which must be found")
    args = parser.parse_args()

    try:
        if args.self_test:
            sys.exit(0 if self_test() else 1)
        if not args.gds or not Path(args.gds).is_file():
            raise CheckError(f"no GDS at {args.gds}")
        count = report(args.gds)
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    print(f"{LABEL}: {'FAIL' if count else 'PASS'}")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
