#!/usr/bin/env python3
# Power by unit and clock-tree part

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LABEL = "power-breakdown"
ROW = re.compile(r"^\s*(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(-?[0-9.e+-]+)\s+(\S+)\s*$")
GATE_MASTER = re.compile(r"^sg13g2_(s?lgcp)_")
FLOP_MASTER = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfrbp|sdfbbp|dll|dlh)")
REPAIR = re.compile(r"^(rebuffer|remap|hold|load_slew|fanout|max_cap|split|wire)\d*")
SPARE = re.compile(r"^spare_[bd]\d{4}_")
SPARES = "spare cells"
# Spare inputs are tied, so any internal or switching power above rounding means a spare toggles.
SPARE_DYNAMIC_LIMIT_MW = 1e-9


class BreakdownError(Exception):
    pass


def unit_of(name):
    """Name the unit that holds an instance, from its hierarchical or clock-net name."""
    if SPARE.match(name):
        return SPARES
    match = re.match(r"^u_core\.(?:u_datapath\.)?u_(\w+?)[.\[]", name)
    if match:
        return match.group(1)
    if re.match(r"^(\\?gen_\w+\[\d+\]\.)?u_pad", name) or ".u_pad" in name:
        return "pads"
    match = re.match(r"^clk(?:buf|load)\w*?_u_core_(?:u_datapath_)?u_([a-z]+(?:_[a-z]+)*?)_(?:_|gen|u_)", name)
    if match:
        return f"clock tree, {match.group(1)}"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree, other"
    if REPAIR.match(name):
        return "repair cells"
    if name.startswith(("ANTENNA", "FILLER", "TAP", "PHY")):
        return "physical"
    if name.startswith("scan_lockup"):
        return "scan lockups"
    return "other"


def read_instances(path):
    """Return each instance's total, leakage and internal plus switching power, in mW."""
    power = {}
    for line in path.read_text(errors="replace").splitlines():
        match = ROW.match(line)
        if match:
            internal, switching, leakage, total = (float(match.group(index)) * 1e3 for index in range(1, 5))
            power[match.group(5).replace("\\", "")] = (total, leakage, internal + switching)
    if not power:
        raise BreakdownError(f"{path}: no instance rows")
    return power


def read_root(path):
    buffers, sinks = set(), {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("buffer", "sink"):
            raise BreakdownError(f"{path}: cannot read '{line}'")
        name = fields[1].replace("\\", "")
        if fields[0] == "buffer":
            buffers.add(name)
        else:
            sinks[name] = fields[2]
    if not buffers or not sinks:
        raise BreakdownError(f"{path}: the core clock root has no buffers or no sinks")
    return buffers, sinks


def breakdown(prefix):
    power = read_instances(Path(f"{prefix}.instances"))
    buffers, sinks = read_root(Path(f"{prefix}.root"))
    groups = defaultdict(float)
    spares = {"cells": 0, "leakage": 0.0, "dynamic": 0.0}
    for name, (value, leakage, dynamic) in power.items():
        if SPARE.match(name):
            spares["cells"] += 1
            spares["leakage"] += leakage
            spares["dynamic"] += dynamic
        if name in buffers:
            group = "clock root: buffers"
        elif name in sinks and GATE_MASTER.match(sinks[name]):
            group = "clock root: gates"
        elif name in sinks and FLOP_MASTER.match(sinks[name]):
            group = "clock root: flops"
        elif name.endswith(".u_macro"):
            group = "SRAM"
        else:
            group = unit_of(name)
        groups[group] += value
    if spares["dynamic"] > SPARE_DYNAMIC_LIMIT_MW:
        raise BreakdownError(f"{prefix}: the spare cells draw {spares['dynamic']:.3e} mW of internal and switching "
                             f"power, so some spare toggles")
    counts = {
        "spares": spares,
        "buffers": len(buffers),
        "gates": sum(1 for master in sinks.values() if GATE_MASTER.match(master)),
        "flops": sum(1 for master in sinks.values() if FLOP_MASTER.match(master)),
        "other sinks": sum(1 for master in sinks.values() if not (GATE_MASTER.match(master) or FLOP_MASTER.match(master))),
    }
    return groups, counts


def table(workloads):
    """Format the breakdown of several workloads side by side, in mW."""
    results = {name: breakdown(prefix) for name, prefix in workloads.items()}
    names = list(workloads)
    groups = sorted({group for groups, _ in results.values() for group in groups},
                    key=lambda group: (not group.startswith("clock root"), group))
    width = max(len(group) for group in groups + ["Standard cells"]) + 2
    lines = [f"{'Group':<{width}}" + "".join(f"{name:>14}" for name in names)]
    for group in groups:
        lines.append(f"{group:<{width}}" + "".join(f"{results[name][0].get(group, 0.0):>14.3f}" for name in names))
    standard = {name: sum(value for group, value in results[name][0].items() if group not in ("SRAM", "pads"))
                for name in names}
    lines.append(f"{'Standard cells':<{width}}" + "".join(f"{standard[name]:>14.3f}" for name in names))
    counts = dict(results[names[0]][1])
    spares = counts.pop("spares")
    lines += ["", "Sinks of the free-running core clock root: "
              + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + "."]
    if spares["cells"]:
        lines += [f"Leakage of the {spares['cells']} spare cells and their ties (uW): "
                  + ", ".join(f"{name} {results[name][1]['spares']['leakage'] * 1e3:.3f}" for name in names) + "."]
    else:
        lines += ["No spare cells."]
    return "\n".join(lines) + "\n"


def self_test():
    """A good report must give its spare leakage, and each bad one must be refused."""
    import tempfile
    refused = 0
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good"
        Path(f"{good}.instances").write_text(" 1e-3 0 1e-9 1.000001e-3 clkbuf_0\n 0 0 2e-9 2e-9 spare_b0102_inv_1_0\n"
                                             " 0 0 3e-9 3e-9 spare_b0102_tie0\n")
        Path(f"{good}.root").write_text("buffer clkbuf_0 sg13g2_buf_16\nsink u_core.u_x.g sg13g2_slgcp_1\n")
        groups, counts = breakdown(good)
        leakage = counts["spares"]["leakage"]
        if counts["spares"]["cells"] != 2 or abs(leakage - 5e-6) > 1e-12 or abs(groups[SPARES] - 5e-6) > 1e-12:
            print(f"{LABEL}: self-test FAILED, the good report gave {counts['spares']} and {dict(groups)}")
            return 1
        print(f"{LABEL}: self-test: good report read, spare leakage {leakage * 1e3:.3f} uW")

        prefix = Path(folder) / "bad"
        root = "buffer clkbuf_0 sg13g2_buf_16\nsink u_core.u_x.g sg13g2_slgcp_1\n"
        bad_inputs = [
            ("no rows here\n", root),
            (" 1e-3 0 0 1e-3 clkbuf_0\n", "buffer clkbuf_0 sg13g2_buf_16\n"),
            (" 1e-3 0 0 1e-3 clkbuf_0\n 1e-6 2e-7 2e-9 1.202e-6 spare_d0903_or2_1_1\n", root),
        ]
        for instances, roots in bad_inputs:
            Path(f"{prefix}.instances").write_text(instances)
            Path(f"{prefix}.root").write_text(roots)
            try:
                breakdown(prefix)
            except BreakdownError as error:
                print(f"{LABEL}: self-test: refused as expected: {error}")
                refused += 1
    if refused != len(bad_inputs):
        print(f"{LABEL}: self-test FAILED, a bad input was read")
        return 1
    print(f"{LABEL}: self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by unit and clock-tree part, in mW.")
    parser.add_argument("workloads", nargs="*", help="NAME=PREFIX, where PREFIX.instances and PREFIX.root exist")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    try:
        if not args.workloads:
            raise BreakdownError("no workloads given")
        workloads = dict(item.split("=", 1) for item in args.workloads)
        text = table(workloads)
    except (BreakdownError, OSError, ValueError) as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
        print(f"{LABEL}: table written to {args.out}")


if __name__ == "__main__":
    main()
