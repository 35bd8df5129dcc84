#!/usr/bin/env python3
# Output switching current on the I/O supply pads

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

import em_report
from em_report import CheckError, finish_table

LABEL = "io-supply"
SCOPE = ("probe_top", "bench", "dut")
OUTPUT_CELL = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)\d+mA")
SUPPLY_CELLS = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
RING_CELL = "sg13g2_Filler200"
PAD_ROW = re.compile(r"^(West|South|East|North)\s+(\d+)\s+(``\S+``|\S+)\s+``(\w+)``\s+``(\S+)``\s+([\d.]+)\s+([\d.]+)\s*$")


def read_pads(path):
    if not Path(path).is_file():
        raise CheckError(f"no pad table {path}")
    pads = []
    for line in Path(path).read_text().splitlines():
        match = PAD_ROW.match(line)
        if match:
            side, position, net, cell, instance, x, y = match.groups()
            pads.append({"side": side, "position": int(position), "net": net.strip("`"), "cell": cell,
                         "instance": instance, "x": float(x), "y": float(y)})
    if not pads:
        raise CheckError(f"{path} lists no pad")
    outputs = [pad for pad in pads if OUTPUT_CELL.fullmatch(pad["cell"])]
    if not outputs:
        raise CheckError(f"{path} lists no output pad")
    for net, cell in SUPPLY_CELLS.items():
        if not any(pad["cell"] == cell for pad in pads):
            raise CheckError(f"{path} lists no {net} pad")
    return pads, outputs


def ring_position(pad, low, high):
    """Distance along the bond pad ring, anticlockwise from the southwest corner."""
    side = high - low
    if pad["side"] == "South":
        return pad["x"] - low
    if pad["side"] == "East":
        return side + pad["y"] - low
    if pad["side"] == "North":
        return 2 * side + high - pad["x"]
    return 3 * side + high - pad["y"]


def read_load(path):
    if not Path(path).is_file():
        raise CheckError(f"no constraints {path}")
    match = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", Path(path).read_text(), re.M)
    if not match:
        raise CheckError(f"{path} sets no load on the outputs")
    return float(match.group(1))


def read_host_period(path):
    if not Path(path).is_file():
        raise CheckError(f"no design description {path}")
    for clock in json.loads(Path(path).read_text()).get("clocks", []):
        if clock.get("port") == "clk_host":
            return float(clock["period_ns"])
    raise CheckError(f"{path} has no clk_host")


def read_io_library(path):
    """IOVDD in volts and the capacitance unit in farads."""
    if not Path(path).is_file():
        raise CheckError(f"no I/O Liberty {path}")
    text = Path(path).read_text(errors="replace")
    volts = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([\d.]+)\s*\)", text)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not volts or not unit:
        raise CheckError(f"{path} gives no IOVDD voltage or capacitance unit")
    return float(volts.group(1)), float(unit.group(1)) * (1e-12 if unit.group(2).lower() == "pf" else 1e-15)


def read_rail(io_lef, limits):
    """DC current limit of each I/O supply rail's cross-section through the ring."""
    if not Path(io_lef).is_file():
        raise CheckError(f"no I/O LEF {io_lef}")
    text = Path(io_lef).read_text(errors="replace")
    macro = re.search(rf"^MACRO {RING_CELL}\s*$(.*?)^END {RING_CELL}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{io_lef} has no {RING_CELL}")
    rails = {}
    for net, pin in (("IOVDD", "iovdd"), ("IOVSS", "iovss")):
        body = re.search(rf"^\s*PIN {pin}\s*$(.*?)^\s*END {pin}\s*$", macro.group(1), re.M | re.S)
        if not body:
            raise CheckError(f"{RING_CELL} has no pin {pin}")
        spans = {}
        for layer, rects in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)+)", body.group(1)):
            for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", rects):
                spans.setdefault(layer, []).append((float(rect[1]), float(rect[3])))
        milliamps = 0.0
        widths = []
        for layer, parts in sorted(spans.items()):
            limit = limits.get(layer, {}).get("limit")
            if limit is None:
                raise CheckError(f"the technology LEF gives no DC current limit for {layer}")
            width = 0.0
            reach = None
            for low, high in sorted(parts):
                if reach is None or low > reach:
                    width += high - low
                    reach = high
                elif high > reach:
                    width += high - reach
                    reach = high
            milliamps += width * limit
            widths.append(f"{layer} {width:g} um")
        if not widths:
            raise CheckError(f"{RING_CELL} pin {pin} has no shape")
        rails[net] = (milliamps, widths)
    return rails


def count_transitions(path, ports, scope=SCOPE):
    """Rising and falling edges of each output port, and the dump's span in seconds."""
    if not Path(path).is_file():
        raise CheckError(f"no activity dump {path}")
    wanted = {}
    bases = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        bases[port] = (match.group(1), int(match.group(2))) if match else (port, None)
    codes = {}
    stack = []
    scale = None
    first = last = None
    with open(path, "rb") as dump:
        for raw in dump:
            line = raw.strip()
            if line.startswith(b"$enddefinitions"):
                break
            if line.startswith(b"$timescale"):
                if not line.endswith(b"$end"):
                    line += b" " + dump.readline().strip()
                match = re.search(rb"(\d+)\s*(s|ms|us|ns|ps|fs)\b", line)
                if match:
                    scale = int(match.group(1)) * {b"s": 1, b"ms": 1e-3, b"us": 1e-6, b"ns": 1e-9,
                                                   b"ps": 1e-12, b"fs": 1e-15}[match.group(2)]
            elif line.startswith(b"$scope"):
                stack.append(line.split()[2].decode())
            elif line.startswith(b"$upscope"):
                if not stack:
                    raise CheckError(f"{path} closes a scope it never opened")
                stack.pop()
            elif line.startswith(b"$var") and tuple(stack) == scope:
                words = line.decode().split()
                name, code, width = words[4], words[3], int(words[2])
                low = 0
                if len(words) > 6 and re.fullmatch(r"\[\d+:\d+\]", words[5]):
                    low = int(words[5][1:-1].split(":")[1])
                codes.setdefault(code, []).append((name, width, low))
        else:
            raise CheckError(f"{path} has no $enddefinitions")
        if scale is None:
            raise CheckError(f"{path} has no timescale")
        for port, (base, bit) in bases.items():
            for code, entries in codes.items():
                for name, width, low in entries:
                    if name == base and (bit is None and width == 1 or bit is not None and low <= bit < low + width):
                        wanted.setdefault(code.encode(), []).append((port, 0 if bit is None else bit - low, width))
        found = {port for entries in wanted.values() for port, _, _ in entries}
        if found != set(ports):
            raise CheckError(f"{path} has no signal for {', '.join(sorted(set(ports) - found))}")

        state = {port: None for port in ports}
        edges = {port: [0, 0] for port in ports}
        for raw in dump:
            head = raw[:1]
            if head == b"#":
                stamp = int(raw[1:])
                first = stamp if first is None else first
                last = stamp
                continue
            if head == b"b":
                value, _, code = raw[1:].strip().partition(b" ")
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                value, code = raw[:1], raw[1:].strip()
            else:
                continue
            entries = wanted.get(code)
            if not entries:
                continue
            for port, bit, width in entries:
                text = value.decode().lower().rjust(width, "x" if value[:1] in b"xXzZ" else "0")
                level = text[width - 1 - bit]
                before = state[port]
                if before == "0" and level == "1":
                    edges[port][0] += 1
                elif before == "1" and level == "0":
                    edges[port][1] += 1
                state[port] = level
    if first is None or last is None or last <= first:
        raise CheckError(f"{path} spans no time")
    return edges, (last - first) * scale


def neighbours(position, supplies, perimeter):
    """The nearest supply pad on each side along the ring, with the share of current each feeds."""
    behind = min(supplies, key=lambda pad: (position - pad["ring"]) % perimeter)
    ahead = min(supplies, key=lambda pad: (pad["ring"] - position) % perimeter)
    back = (position - behind["ring"]) % perimeter
    front = (ahead["ring"] - position) % perimeter
    if back + front == 0:
        return [(behind, 1.0, position, 0.0)]
    return [(behind, front / (back + front), behind["ring"], back),
            (ahead, back / (back + front), position, front)]


def analyze(args):
    pads, outputs = read_pads(args.pads)
    load_pf = read_load(args.constraints)
    period_ns = read_host_period(args.design)
    iovdd, unit = read_io_library(args.io_lib)
    _, limits = em_report.read_limits(args.tech_lef)
    rails = read_rail(args.io_lef, limits)
    edges, span = count_transitions(args.vcd, [pad["net"] for pad in outputs])
    capacitance = load_pf * unit
    host_hz = 1e9 / period_ns

    low = min(min(pad["x"], pad["y"]) for pad in pads)
    high = max(max(pad["x"], pad["y"]) for pad in pads)
    perimeter = 4 * (high - low)
    for pad in pads:
        pad["ring"] = ring_position(pad, low, high)

    # Split each output's charge between the nearest supply pads on either side
    # The ring rail is taken as uniform and the supply pads as ideal, so an output draws only
    # from the two supply pads around it, in inverse proportion to their distance.
    worst_amps = capacitance * iovdd * host_hz / 2
    supplies = {net: [pad for pad in pads if pad["cell"] == cell] for net, cell in SUPPLY_CELLS.items()}
    share = {pad["instance"]: {"workload": 0.0, "worst": 0.0} for net in supplies for pad in supplies[net]}
    flows = {net: [] for net in supplies}
    rows = []
    for pad in outputs:
        rising, falling = edges[pad["net"]]
        currents = {"IOVDD": capacitance * iovdd * rising / span, "IOVSS": capacitance * iovdd * falling / span}
        rows.append(f"{pad['net']:<20} {pad['side']:<5} {pad['position']:>3}  {rising:>7} {falling:>7}  "
                    f"{1e3 * currents['IOVDD']:>13.4f}  {1e3 * worst_amps:>12.4f}")
        for net in supplies:
            for supply, fraction, start, length in neighbours(pad["ring"], supplies[net], perimeter):
                share[supply["instance"]]["workload"] += fraction * currents[net]
                share[supply["instance"]]["worst"] += fraction * worst_amps
                flows[net].append((start, length, fraction * worst_amps))

    # Largest current along each rail, summing every flow that passes a point
    rail_rows = []
    misses = []
    for net, net_flows in flows.items():
        points = sorted({position % perimeter for start, length, _ in net_flows for position in (start, start + length)})
        worst_ring = 0.0
        for start, end in zip(points, points[1:] + [points[0] + perimeter]):
            middle = ((start + end) / 2) % perimeter
            total = sum(amps for begin, length, amps in net_flows if (middle - begin) % perimeter < length)
            worst_ring = max(worst_ring, total)
        capacity, widths = rails[net]
        ratio = 1e3 * worst_ring / capacity
        rail_rows.append(f"{net:<5}  {1e3 * worst_ring:>16.4f}  {capacity:>12.1f}  {ratio:>7.4f}  {', '.join(widths)}")
        if ratio > 1.0:
            misses.append(f"the {net} ring rail carries {1e3 * worst_ring:.3f} mA, over its {capacity:.1f} mA")

    lines = [f"Output switching current at IOVDD {iovdd:g} V, {load_pf:g} pF on each output, clk_host {host_hz / 1e6:g} MHz",
             f"Workload activity over {1e6 * span:.3f} us of {args.vcd}",
             "",
             "Output               Side  Pos   Rises   Falls  Workload (mA)  Worst (mA)"] + rows
    lines += ["",
              "Pair  Net    Instance                       Side  Pos  Workload (mA)  Worst (mA)  Limit"]
    for net in supplies:
        for pad in sorted(supplies[net], key=lambda pad: pad["instance"]):
            pair = re.search(r"\[(\d+)\]", pad["instance"])
            limit = "none given"
            if args.pad_limit_ma is not None:
                limit = f"{args.pad_limit_ma:g} mA"
                if 1e3 * share[pad["instance"]]["worst"] > args.pad_limit_ma:
                    misses.append(f"{pad['instance']} carries {1e3 * share[pad['instance']]['worst']:.3f} mA, "
                                  f"over {args.pad_limit_ma:g} mA")
            lines.append(f"{pair.group(1) if pair else '-':<5} {net:<6} {pad['instance']:<30} {pad['side']:<5} "
                         f"{pad['position']:>3}  {1e3 * share[pad['instance']]['workload']:>13.4f}  "
                         f"{1e3 * share[pad['instance']]['worst']:>10.4f}  {limit}")
    total_workload = sum(capacitance * iovdd * edges[pad["net"]][0] / span for pad in outputs)
    lines += [f"All outputs: {1e3 * total_workload:.4f} mA in the workload, {1e3 * worst_amps * len(outputs):.4f} mA "
              f"with every output toggling on every clk_host edge",
              "",
              "Rail   Worst along (mA)  Limit (mA)  Ratio    Cross-section through the ring",
              *rail_rows,
              "",
              "Average current is C * V * f, with f the rate of rising edges for IOVDD and of falling edges for IOVSS.",
              "Each output is fed by the nearest supply pad on either side along the ring, in inverse",
              "proportion to their distance. The pads' own internal current is not counted.",
              "No current per supply pad or per I/O cell is given by the kit's I/O documentation, so the",
              "pads are not analysed against a limit unless one is given."]
    return "\n".join(lines) + "\n", misses


def self_test(args):
    """Each broken input must stop the calculation, and a tiny pad limit must fail it."""
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    pads_text = Path(args.pads).read_text()
    (work / "no_iovdd.rst").write_text("\n".join(line for line in pads_text.splitlines()
                                                 if "sg13g2_IOPadIOVdd" not in line))
    (work / "no_load.tcl").write_text(re.sub(r"^\s*set_load.*$", "", Path(args.constraints).read_text(), flags=re.M))
    cases = [("no activity dump", {"vcd": str(work / "missing.vcd")}, "no activity dump"),
             ("no IOVDD pad", {"pads": str(work / "no_iovdd.rst")}, "no IOVDD pad"),
             ("no output load", {"constraints": str(work / "no_load.tcl")}, "sets no load"),
             ("a pad limit of 1 uA", {"pad_limit_ma": 0.001}, "over")]
    failures = 0
    for name, changes, expected in cases:
        case = argparse.Namespace(**{**vars(args), **changes})
        try:
            _, misses = analyze(case)
            outcome = f"{len(misses)} over their limit" if misses else "pass"
            caught = expected == "over" and bool(misses)
        except CheckError as error:
            outcome = f"cannot run: {error}"
            caught = expected != "over" and expected in str(error)
        print(f"{LABEL}: self-test: {name}: {outcome} ({'as expected' if caught else 'NOT as expected'})", flush=True)
        failures += 0 if caught else 1
    return failures, len(cases)


def main():
    parser = argparse.ArgumentParser(description="Switching current of the output pads on each I/O supply pad.")
    parser.add_argument("--pads", required=True, help="generated pad table of the part")
    parser.add_argument("--design", required=True, help="design description with the clocks")
    parser.add_argument("--constraints", required=True, help="constraints that set the output load")
    parser.add_argument("--io-lib", required=True, help="I/O Liberty of the corner")
    parser.add_argument("--vcd", required=True, help="full-load activity dump")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC current limits")
    parser.add_argument("--io-lef", required=True, help="I/O cell LEF")
    parser.add_argument("--pad-limit-ma", type=float, help="current limit per supply pad, if one is known")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--self-test", action="store_true", help="expect broken inputs and a tiny limit to fail")
    parser.add_argument("--work", help="scratch folder for the self-test")
    args = parser.parse_args()

    if args.self_test:
        if not args.work:
            parser.error("--self-test needs --work")
        try:
            failures, count = self_test(args)
        except (CheckError, OSError) as error:
            print(f"{LABEL}: self-test FAIL, cannot run: {error}")
            sys.exit(1)
        print(f"{LABEL}: self-test {'PASS' if failures == 0 else 'FAIL'}, {count - failures} of {count} cases as expected")
        sys.exit(1 if failures else 0)

    try:
        print(f"{LABEL}: counting output edges in {args.vcd}", flush=True)
        table, misses = analyze(args)
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    finish_table(LABEL, table, args.out, misses)


if __name__ == "__main__":
    main()
