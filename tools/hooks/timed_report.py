#!/usr/bin/env python3
# SDF annotation and timing check report of one simulation

import argparse
import re
import sys
from pathlib import Path

SUMMARY = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "paths": r"IOPATH (\d+) \((\d+) applied\)",
    "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "parse": r"parse errors (\d+)",
}
TABLE_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
OUT_HEADER = "# time_ps\tinstance\tcell\tcheck\treference_ps\tevent_ps\tlimit_ps\tshort_ps"


def annotation(log):
    # Restate the simulator's annotation summary in the project's words
    lines = Path(log).read_text(errors="replace").splitlines()
    summaries = [line for line in lines if line.startswith("[sdf] ")]
    left_out = sum(int(match.group(1)) for line in lines
                   for match in [re.search(r"warning: .*: (\d+) entries were not applied", line)] if match)
    if len(summaries) != 1:
        return f"SDF annotation: unread, {len(summaries)} summaries"
    values = {}
    for key, pattern in SUMMARY.items():
        match = re.search(pattern, summaries[0])
        if not match:
            return f"SDF annotation: unread, no {key}"
        values[key] = [int(group) for group in match.groups()]
    cells, paths, wires, checks = values["cells"], values["paths"], values["wires"], values["checks"]
    return (f"SDF annotation: cells {cells[0]} of {cells[1]}, missing {cells[2]}, other type {cells[3]}; "
            f"paths {paths[1]} of {paths[0]}; wires {wires[1]} of {wires[0]}, unresolved {wires[2]}; "
            f"checks {checks[1]} of {checks[0]}; parse errors {values['parse'][0]}; entries left out {left_out}")


def table(raw, out):
    # Keep every violation row under the project's header
    path = Path(raw)
    if not path.is_file():
        return f"no timing check table {raw}"
    rows = path.read_text().splitlines()
    if not rows or rows[0] != TABLE_HEADER:
        return f"timing check table {raw} has an unknown header"
    Path(out).write_text("\n".join([OUT_HEADER] + rows[1:]) + "\n")
    return None


def main():
    parser = argparse.ArgumentParser(description="Restate a simulation's SDF annotation and timing check table.")
    parser.add_argument("--log", required=True, help="the simulator's output")
    parser.add_argument("--table", required=True, help="the simulator's timing check table")
    parser.add_argument("--out", required=True, help="the timing check table to write")
    args = parser.parse_args()
    print(annotation(args.log))
    problem = table(args.table, args.out)
    if problem:
        print(f"timing checks: {problem}")
        sys.exit(1)
    print(f"timing checks: table written to {args.out}")


if __name__ == "__main__":
    main()
