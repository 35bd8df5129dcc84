#!/usr/bin/env python3
# Core grid current density against the technology limits

import argparse
import csv
import math
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

LABEL = "em"
NETS = ("VDD", "VSS")
EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
             "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MIN_ANNOTATED_PCT = 95.0
BUCKET = 10.0
TOLERANCE = 0.002


class CheckError(Exception):
    pass


def read_limits(lef):
    """Return the layer order and each routing and cut layer's type and DC average limit."""
    path = Path(lef)
    if not path.is_file():
        raise CheckError(f"no technology LEF {lef}")
    layers = {}
    order = []
    current = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
            layers[current] = {"type": None, "limit": None}
        elif words[0] == "END" and current is not None and words[1:2] == [current]:
            if layers[current]["type"] in ("ROUTING", "CUT"):
                order.append(current)
            current = None
        elif current is not None and words[0] == "TYPE" and len(words) >= 2:
            layers[current]["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise CheckError(f"{lef}:{number}: cannot read '{line.strip()}'")
            layers[current]["limit"] = float(match.group(1))
    if not order:
        raise CheckError(f"{lef} holds no routing or cut layer")
    return order, layers


def read_shapes(path):
    """Index the wire shapes by layer and bucket, grid shapes apart from cell pins, and list the vias."""
    if not path.is_file():
        raise CheckError(f"no shape list {path}")
    wires = {"grid": defaultdict(list), "pin": defaultdict(list)}
    vias = defaultdict(list)
    count = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            try:
                if words[0] == "wire":
                    box = tuple(float(value) for value in words[2:6])
                    kind = "pin" if words[6] == "pin" else "grid"
                    add_box(wires[kind], words[1], box, box)
                elif words[0] == "via":
                    box = tuple(float(value) for value in words[3:7])
                    add_box(vias, words[1], box, (box, int(words[2]), words[7]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            count += 1
    if count == 0:
        raise CheckError(f"{path} lists no shape")
    return wires, vias


def add_box(index, layer, box, item):
    for ix in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
        for iy in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
            index[(layer, ix, iy)].append(item)


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def candidates(index, layer, x, y):
    return index.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def wire_width(wires, layer, x0, y0, x1, y1):
    """Narrowest width along the piece, where the width at a point is that of the widest shape there."""
    if abs(x1 - x0) > TOLERANCE and abs(y1 - y0) > TOLERANCE:
        raise CheckError(f"the {layer} piece from ({x0}, {y0}) to ({x1}, {y1}) runs along no axis")
    along = 0 if abs(x1 - x0) >= abs(y1 - y0) else 1
    ends = sorted(((x0, y0)[along], (x1, y1)[along]))
    line = (y0, x0)[along]
    for kinds in (("grid",), ("grid", "pin")):
        spans = set()
        for kind in kinds:
            for point in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                spans.update(candidates(wires[kind], layer, *point))
            spans.update(box for box in covering(wires[kind], layer, along, line, ends))
        spans = [box for box in spans
                 if box[1 - along] - TOLERANCE <= line <= box[3 - along] + TOLERANCE
                 and box[along] - TOLERANCE <= ends[1] and box[along + 2] + TOLERANCE >= ends[0]]
        if not spans:
            continue
        cuts = sorted({ends[0], ends[1]} | {edge for box in spans for edge in (box[along], box[along + 2])
                                             if ends[0] < edge < ends[1]})
        points = [(low + high) / 2 for low, high in zip(cuts, cuts[1:])] or [ends[0]]
        narrowest = None
        for point in points:
            widths = [box[3 - along] - box[1 - along] if ends[1] > ends[0] else min(box[2] - box[0], box[3] - box[1])
                      for box in spans if box[along] - TOLERANCE <= point <= box[along + 2] + TOLERANCE]
            if not widths:
                narrowest = None
                break
            narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
        if narrowest is not None:
            return narrowest
    return None


def covering(index, layer, along, line, ends):
    """Shapes in the buckets that the piece passes."""
    found = []
    for step in range(math.floor(ends[0] / BUCKET), math.floor(ends[1] / BUCKET) + 1):
        key = (layer, step, math.floor(line / BUCKET)) if along == 0 else (layer, math.floor(line / BUCKET), step)
        found.extend(index.get(key, []))
    return found


def find_via(vias, cut, x0, y0, x1, y1):
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = [via for via in candidates(vias, cut, *middle)
             if inside(via[0], x0, y0) and inside(via[0], x1, y1)]
    if not found:
        found = [via for point in ((x0, y0), (x1, y1), middle) for via in candidates(vias, cut, *point)
                 if inside(via[0], *point)]
    if not found:
        return None
    return min(found, key=lambda via: math.dist(middle, ((via[0][0] + via[0][2]) / 2, (via[0][1] + via[0][3]) / 2)))


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"no current file {path}")
    rows = []
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != EM_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]),
                          float(row[5]), float(row[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows.append(values)
    if not rows:
        raise CheckError(f"{path} holds no current")
    return rows


def read_drops(path, net, volts):
    """Worst and average drop over the cell pins of the net, in volts."""
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    worst = 0.0
    total = 0.0
    count = 0
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != VOLTAGE_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row[5])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{','.join(row)}'")
            drop = volts - voltage if net == "VDD" else voltage
            worst = max(worst, drop)
            total += drop
            count += 1
    if count == 0:
        raise CheckError(f"{path} holds no pin voltage")
    return worst, total / count, count


def read_power(path):
    if not path.is_file():
        raise CheckError(f"no power file {path}")
    power = {"groups": {}, "srams": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "group":
                power["groups"][words[1]] = float(words[2])
            elif words[0] == "sram":
                power["srams"].append((words[1], words[2], float(words[3])))
            elif words[0] in ("corner", "volts", "pads_left_out"):
                power[words[0]] = words[1]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "volts", "pads_left_out"):
        if key not in power:
            raise CheckError(f"{path} gives no {key}")
    for group in ("total", "pad", "macro"):
        if group not in power["groups"]:
            raise CheckError(f"{path} gives no {group} power")
    return power


def read_annotation(path):
    if not path.is_file():
        raise CheckError(f"no activity report {path}")
    text = path.read_text()
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"{path}: no activity annotation")
    pins = int(annotated.group(1)) + int(missing.group(1))
    return 100.0 * int(annotated.group(1)) / pins if pins else 0.0


def analyze_net(run, net, order, layers):
    """Worst ratio of each layer and via layer of one net."""
    wires, vias = read_shapes(run / f"{net}.shapes.txt")
    rows = read_currents(run / f"{net}.em.csv")
    worst = {}
    pieces = defaultdict(int)
    through_via = defaultdict(float)
    via_of = {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise CheckError(f"{net}: no routing layer {layer} in the LEF")
        amps = abs(current)
        if layer0 == layer1:
            width = wire_width(wires, layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                raise CheckError(f"{net}: no {layer0} shape holds the piece from ({x0}, {y0}) to ({x1}, {y1})")
            limit = layers[layer0]["limit"]
            if limit is None:
                raise CheckError(f"the LEF gives no DC current limit for {layer0}")
            ratio = 1e3 * amps / width / limit
            place = ((x0 + x1) / 2, (y0 + y1) / 2)
            pieces[layer0] += 1
            if layer0 not in worst or ratio > worst[layer0]["ratio"]:
                worst[layer0] = {"ratio": ratio, "amps": amps, "size": f"{width:.2f} um", "place": place,
                                 "limit": f"{limit:g} mA/um"}
            continue

        # Resistors inside one via array run side by side, so their currents add up
        first, second = sorted((order.index(layer0), order.index(layer1)))
        if second - first != 2:
            raise CheckError(f"{net}: {layer0} and {layer1} are not one via layer apart")
        cut = order[first + 1]
        via = find_via(vias, cut, x0, y0, x1, y1)
        if via is None:
            raise CheckError(f"{net}: no {cut} via holds the resistor from ({x0}, {y0}) to ({x1}, {y1})")
        key = (cut, via[0])
        through_via[key] += amps
        via_of[key] = via
        pieces[cut] += 1
    for (cut, box), amps in through_via.items():
        limit = layers[cut]["limit"]
        if limit is None:
            raise CheckError(f"the LEF gives no DC current limit for {cut}")
        cuts = via_of[(cut, box)][1]
        if cuts < 1:
            raise CheckError(f"{net}: the {cut} via at {box} has no cut")
        ratio = 1e3 * amps / cuts / limit
        if cut not in worst or ratio > worst[cut]["ratio"]:
            worst[cut] = {"ratio": ratio, "amps": amps, "size": f"{cuts} cuts",
                          "place": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), "limit": f"{limit:g} mA/cut"}
    return worst, pieces, len(rows)


def analyze(run, lef):
    """Return the table and the list of layers over their limit."""
    run = Path(run)
    order, layers = read_limits(lef)
    power = read_power(run / "power.txt")
    volts = float(power["volts"])
    share = read_annotation(run / "activity.txt")
    if share < MIN_ANNOTATED_PCT:
        raise CheckError(f"only {share:.1f}% of pins have activity from the dump")
    misses = []
    results = {}
    drops = {}
    sources = {}
    for net in NETS:
        vsrc = run / f"{net}.vsrc"
        if not vsrc.is_file():
            raise CheckError(f"no source file {vsrc}")
        sources[net] = len([line for line in vsrc.read_text().splitlines() if line.strip()])
        results[net] = analyze_net(run, net, order, layers)
        drops[net] = read_drops(run / f"{net}.voltage.csv", net, volts)
        print(f"{LABEL}: {net}: {results[net][2]} resistors read", flush=True)

    grid_watts = power["groups"]["total"] - power["groups"]["pad"]
    sram_watts = sum(watts for _, _, watts in power["srams"])
    lines = [f"Core grid current density at the {power['corner']} corner, VDD {volts:.2f} V",
             f"Power on the grid {1e3 * grid_watts:.3f} mW ({1e3 * grid_watts / volts:.2f} mA), "
             f"of which {len(power['srams'])} SRAMs {1e3 * sram_watts:.3f} mW; "
             f"{power['pads_left_out']} pad cells left out ({1e3 * power['groups']['pad']:.3f} mW)",
             f"Activity annotated on {share:.1f}% of pins",
             f"Sources: VDD at {sources['VDD']} pads, VSS at {sources['VSS']} pads",
             "",
             "Layer       Net  Pieces  Worst current (mA)  Width or cuts  Limit         Ratio   x (um)    y (um)"]
    for layer in order:
        for net in NETS:
            worst, pieces, _ = results[net]
            if layer not in worst:
                continue
            entry = worst[layer]
            lines.append(f"{layer:<11} {net:<4} {pieces[layer]:>6}  {1e3 * entry['amps']:>18.4f}  "
                         f"{entry['size']:>13}  {entry['limit']:<12} {entry['ratio']:>6.3f}  "
                         f"{entry['place'][0]:>8.2f}  {entry['place'][1]:>8.2f}")
            if entry["ratio"] > 1.0:
                misses.append(f"{net} {layer} at ({entry['place'][0]:.2f}, {entry['place'][1]:.2f}) um carries "
                              f"{1e3 * entry['amps']:.3f} mA over {entry['size']}, {entry['ratio']:.2f} times "
                              f"its limit of {entry['limit']}")
    lines += ["", "Net  Worst drop (mV)  Average drop (mV)  Worst (% of VDD)  Pins"]
    for net in NETS:
        worst_drop, average_drop, count = drops[net]
        lines.append(f"{net:<4} {1e3 * worst_drop:>15.3f}  {1e3 * average_drop:>17.3f}  "
                     f"{100 * worst_drop / volts:>16.3f}  {count:>6}")
    lines += ["",
              "A wire piece is judged on the width of the widest shape that holds it, across the piece.",
              "A via array is judged on the sum of its resistors' currents over its cuts.",
              "Drops are over the cell pins of the net, from the same analysis."]
    return "\n".join(lines) + "\n", misses


def self_test(run, lef, work):
    """Each spoiled input must fail for its own reason, and the unchanged inputs must pass."""
    work = Path(work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    text = Path(lef).read_text(errors="replace")
    scaled, count = re.subn(r"(DCCURRENTDENSITY\s+AVERAGE\s+)([0-9.eE+-]+)",
                            lambda match: f"{match.group(1)}{float(match.group(2)) / 100:g}", text)
    if count == 0:
        raise CheckError(f"{lef} has no DC current limit to scale")
    (work / "scaled.lef").write_text(scaled)
    dropped, count = re.subn(r"(LAYER TopMetal1\b.*?)\n\s*DCCURRENTDENSITY[^\n]*", r"\1", text, count=1, flags=re.S)
    if count == 0:
        raise CheckError(f"{lef} has no TopMetal1 limit to remove")
    (work / "no_limit.lef").write_text(dropped)

    # A run folder whose current file has a broken line, and one without its current file
    broken = work / "broken"
    missing = work / "missing"
    for folder in (broken, missing):
        folder.mkdir()
        for path in Path(run).iterdir():
            if path.is_file():
                (folder / path.name).symlink_to(path.resolve())
    (broken / "VDD.em.csv").unlink()
    lines = (Path(run) / "VDD.em.csv").read_text().splitlines(True)
    if len(lines) < 3:
        raise CheckError(f"{run}/VDD.em.csv is too short to spoil")
    lines[2] = lines[2].replace(",", ";", 2)
    (broken / "VDD.em.csv").write_text("".join(lines))
    (missing / "VSS.em.csv").unlink()

    cases = [("limits divided by 100", run, work / "scaled.lef", "over"),
             ("no TopMetal1 limit", run, work / "no_limit.lef", "no DC current limit for TopMetal1"),
             ("a broken current line", broken, lef, "cannot read"),
             ("no VSS current file", missing, lef, "no current file"),
             ("unchanged inputs", run, lef, "pass")]
    failures = 0
    for name, folder, limits, expected in cases:
        try:
            _, misses = analyze(folder, limits)
            outcome = f"{len(misses)} over their limit" if misses else "pass"
            caught = (expected == "over" and misses) or (expected == "pass" and not misses)
        except CheckError as error:
            outcome = f"cannot run: {error}"
            caught = expected not in ("over", "pass") and expected in str(error)
        print(f"{LABEL}: self-test: {name}: {outcome} ({'as expected' if caught else 'NOT as expected'})", flush=True)
        failures += 0 if caught else 1
    return failures


def finish_table(label, table, out, misses, fail_text="", pass_text=""):
    """Print and write the table, then end on its misses."""
    print(table, end="")
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(table)
        print(f"{label}: table written to {out}")
    for miss in misses:
        print(f"{label}: over: {miss}")
    if misses:
        print(f"{label}: FAIL{fail_text}")
        sys.exit(1)
    print(f"{label}: PASS{pass_text}")


def main():
    parser = argparse.ArgumentParser(description="Judge the core grid's currents against the LEF's DC limits.")
    parser.add_argument("--run", required=True, help="folder written by scripts/em_grid.tcl")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY per layer")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--self-test", action="store_true",
                        help="expect scaled and missing limits and broken currents to fail, and the run to pass")
    parser.add_argument("--work", help="scratch folder for the self-test")
    args = parser.parse_args()

    if args.self_test:
        if not args.work:
            parser.error("--self-test needs --work")
        try:
            failures = self_test(args.run, args.lef, args.work)
        except CheckError as error:
            print(f"{LABEL}: self-test FAIL, cannot run: {error}")
            sys.exit(1)
        print(f"{LABEL}: self-test {'PASS' if failures == 0 else 'FAIL'}, {5 - failures} of 5 cases as expected")
        sys.exit(1 if failures else 0)

    try:
        table, misses = analyze(args.run, args.lef)
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    if args.title:
        table = args.title + "\n" + table
    finish_table(LABEL, table, args.out, misses, f", {len(misses)} layers over their limit",
                 ", every layer and via layer within its limit")


if __name__ == "__main__":
    main()
