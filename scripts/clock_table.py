#!/usr/bin/env python3
# Clock tree table over corners

import argparse
import csv
import math
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
FIGURES = ["insertion_min_ns", "insertion_max_ns", "insertion_mean_ns", "skew_ns", "register_skew_ns"]
COUNTS = ["register_sinks", "macro_sinks"]
HEADINGS = ["Clock", "Corner", "Registers", "Macros", "Min (ns)", "Max (ns)", "Mean (ns)", "Skew (ns)",
            "Register skew (ns)", "Max from pad (ns)", "Worst enable slack (ns)"]


class TableError(Exception):
    pass


def read_corner(folder, corner):
    path = Path(folder) / f"clock_{corner}.csv"
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    with path.open(newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise TableError(f"{path} holds no clock")
    needed = ["corner", "clock", "pad_arrival_ns", "worst_gate_enable_slack_ns"] + COUNTS + FIGURES
    missing = [name for name in needed if name not in rows[0]]
    if missing:
        raise TableError(f"{path} lacks the columns {', '.join(missing)}")
    clocks = {}
    for row in rows:
        if row["corner"] != corner:
            raise TableError(f"{path} has a row of corner '{row['corner']}'")
        # Check every figure, leaving out the register skew of a clock with no registers
        for name in COUNTS + FIGURES + ["pad_arrival_ns"]:
            if name == "register_skew_ns" and row[name] == "" and row["register_sinks"] == "0":
                continue
            try:
                finite = math.isfinite(float(row[name]))
            except (TypeError, ValueError):
                finite = False
            if not finite:
                raise TableError(f"{path}: {row['clock']} has '{row[name]}' as {name}")
        clocks[row["clock"]] = row
    return clocks


def merge(folder, corners):
    tables = {corner: read_corner(folder, corner) for corner in corners}
    first = tables[corners[0]]
    for corner in corners[1:]:
        if set(tables[corner]) != set(first):
            raise TableError(f"the clocks at {corner} ({', '.join(sorted(tables[corner]))}) differ from "
                             f"those at {corners[0]} ({', '.join(sorted(first))})")
    rows = []
    for clock in first:
        for corner in corners:
            row = tables[corner][clock]
            from_pad = float(row["insertion_max_ns"]) - float(row["pad_arrival_ns"])
            rows.append([clock, corner] + [row[name] for name in COUNTS + FIGURES] + [f"{from_pad:.3f}"]
                        + [row["worst_gate_enable_slack_ns"] or "none"])
    return rst_table(HEADINGS, rows)


def rst_table(headings, rows):
    widths = [max(len(str(line[column])) for line in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule]) + "\n"


def write_sample(folder, name, **changes):
    row = {"corner": name, "clock": "clk_core", "period_ns": "8.333", "sinks": "12", "register_sinks": "10",
           "macro_sinks": "2", "insertion_min_ns": "4.400", "insertion_max_ns": "5.100",
           "insertion_mean_ns": "4.750", "skew_ns": "0.700", "register_skew_ns": "0.650",
           "pad_arrival_ns": "2.369", "clock_gates": "3", "worst_gate_enable_slack_ns": "2.856",
           "earliest_sink": "a/CLK", "latest_sink": "b/CLK"}
    row.update(changes)
    with (Path(folder) / f"clock_{name}.csv").open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(row))
        writer.writeheader()
        writer.writerow(row)


def self_test():
    cases = [
        ("three good corners", None, True),
        ("a missing corner", lambda folder: (Path(folder) / "clock_typ.csv").unlink(), False),
        ("an empty file", lambda folder: (Path(folder) / "clock_fast.csv").write_text(""), False),
        ("a header alone", lambda folder: (Path(folder) / "clock_slow.csv").write_text(
            (Path(folder) / "clock_slow.csv").read_text().splitlines()[0] + "\n"), False),
        ("an unread skew", lambda folder: write_sample(folder, "typ", skew_ns="nan"), False),
        ("an untimed sink", lambda folder: write_sample(folder, "slow", insertion_max_ns="INF"), False),
        ("a row of another corner", lambda folder: write_sample(folder, "fast", corner="slow"), False),
        ("a clock missing at one corner", lambda folder: write_sample(folder, "fast", clock="clk_adc"), False),
    ]
    failed = 0
    for name, spoil, should_pass in cases:
        with tempfile.TemporaryDirectory() as folder:
            for corner in CORNERS:
                write_sample(folder, corner)
            if spoil:
                spoil(folder)
            try:
                merge(folder, CORNERS)
                passed, reason = True, ""
            except TableError as error:
                passed, reason = False, str(error)
        if passed == should_pass:
            print(f"self-test: {name}: {'merged' if passed else 'refused'} as expected {reason}".rstrip())
        else:
            failed += 1
            print(f"self-test: {name}: {'merged' if passed else 'refused'}, which is wrong {reason}".rstrip())
    print(f"self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Join the clock tree figures of each corner into one RST table.")
    parser.add_argument("--dir", default="build/clock", help="folder of the clock_CORNER.csv files")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--out", help="file for the table, else standard output")
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs are refused")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    try:
        table = merge(args.dir, args.corners)
    except TableError as error:
        print(f"clock table: FAILED, {error}", file=sys.stderr)
        return 1
    if args.out:
        Path(args.out).write_text(".. Generated by scripts/clock_table.py (make clock-report) from build/clock/*.csv.\n\n"
                                  + table)
        print(f"clock table: wrote {args.out} for {', '.join(args.corners)}")
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
