#!/usr/bin/env python3
# Gated flop share

import argparse
import os
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

LABEL = "gated flops"
LIMIT_PCT = 85.0


class CheckError(Exception):
    pass


def default_liberty():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    return platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


def read_liberty(path):
    """Return each cell's pin directions, clock pins and kind (flop, latch, gate or logic)."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.split("/*")[0].strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if match:
            cell = {"inputs": [], "outputs": [], "clocks": [], "kind": "logic"}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch)\s*\(", text) and cell["kind"] == "logic":
                cell["kind"] = "flop" if text.startswith("ff") else "latch"
            elif text.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and match.group(1) in ("input", "output"):
                    cell[match.group(1) + "s"].append(pin)
                elif re.match(r"clock\s*:\s*\"?true\"?", text):
                    cell["clocks"].append(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\d+\])?", text):
        raise CheckError(f"cannot read the net {text!r}")
    return text.replace(" ", "")


def read_netlist(path):
    """Return the instances (cell, name, pins) and the assigns of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    assigns = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise CheckError("the netlist holds more than one module, and only flat netlists are read")
            continue
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise CheckError(f"cannot read {statement[:80]!r}")
            right = match.group(2).strip()
            if not re.fullmatch(r"\d+'[bh][01xz]+", right):
                assigns[net_name(match.group(1))] = net_name(right)
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"cannot read {statement[:80]!r}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", match.group(3).strip()):
            value = pin.group(2).strip()
            # Leave out constants and buses, which no clock pin takes
            if not value or value.startswith("{") or re.fullmatch(r"\d+'[bh][01xz]+|\\?\S+\s*\[\d+:\d+\]", value):
                continue
            pins[pin.group(1)] = net_name(value)
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if modules != 1 or not instances:
        raise CheckError(f"no module with instances in {path}")
    return instances, assigns


def count(netlist, liberty):
    cells = read_liberty(liberty)
    instances, assigns = read_netlist(netlist)

    # Map each net to the instance that drives it
    drivers = {}
    for cell, name, pins in instances:
        for pin in cells.get(cell, {}).get("outputs", []):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # Walk back from a clock pin through logic until a clock gate, a port or a register
    memo = {}

    def gated(net, seen=()):
        if net in memo:
            return memo[net]
        if net in seen:
            return False
        seen = seen + (net,)
        if net in assigns:
            result = gated(assigns[net], seen)
        elif net not in drivers or drivers[net][0] not in cells:
            result = False
        else:
            cell, pins = drivers[net]
            kind = cells[cell]["kind"]
            if kind == "gate":
                result = True
            elif kind in ("flop", "latch"):
                result = False
            else:
                result = any(gated(pins[pin], seen) for pin in cells[cell]["inputs"] if pin in pins)
        memo[net] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    flops = []
    for cell, name, pins in instances:
        if cells.get(cell, {}).get("kind") not in ("flop", "latch"):
            continue
        clocks = [pin for pin in cells[cell]["clocks"] if pin in pins]
        if len(clocks) != 1:
            raise CheckError(f"{name} ({cell}) has no single connected clock pin")
        flops.append((name, gated(pins[clocks[0]])))
    if not flops:
        raise CheckError(f"no flops in {netlist}")
    return flops


def report(flops):
    total = len(flops)
    gated = sum(1 for _, is_gated in flops if is_gated)
    share = 100.0 * gated / total
    print(f"{LABEL}: {gated} of {total} flops behind a clock gate ({share:.1f}%, limit {LIMIT_PCT}%)", flush=True)

    # Group the ungated flops by unit
    units = Counter(".".join(name.split(".")[:2]) for name, is_gated in flops if not is_gated)
    for unit, number in units.most_common(12):
        print(f"{LABEL}: ungated {number:>5}  {unit}")
    return gated, total, share >= LIMIT_PCT


SELF_TEST_NETLIST = """module gated_flops_case (clk, enable, d);
  input clk;
  input enable;
  input d;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire q1, q2, q3, q4;
  sg13g2_slgcp_1 gate (.GCLK(gated_clk), .CLK(clk), .GATE(enable), .SCE(1'b0));
  sg13g2_buf_1 buffer (.X(buffered_clk), .A(gated_clk));
  sg13g2_inv_1 inverter (.Y(inverted_clk), .A(clk));
  sg13g2_dfrbpq_1 \\flop_a[0]  (.Q(q1), .CLK(buffered_clk), .D(d), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop_b (.Q(q2), .CLK(gated_clk), .D(q1), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop_c (.Q(q3), .CLK(inverted_clk), .D(q2), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop_d (.Q(q4), .CLK(clk), .D(q3), .RESET_B(1'b1));
endmodule
"""


def self_test(liberty):
    # Two of four flops are gated, so the share is 50% and must miss
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "case.v"
        path.write_text(SELF_TEST_NETLIST)
        gated, total, passed = report(count(path, liberty))
    if (gated, total) != (2, 4) or passed:
        print(f"{LABEL}: self-test FAIL, counted {gated} of {total} and {'passed' if passed else 'missed'}")
        return False
    print(f"{LABEL}: self-test PASS, 2 of 4 counted and the share missed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock comes from a clock gate.")
    parser.add_argument("netlist", nargs="?", help="flat gate netlist")
    parser.add_argument("--liberty", default=str(default_liberty()), help="standard-cell Liberty")
    parser.add_argument("--self-test", action="store_true",
                        help="count a small netlist with half its flops ungated, which must miss")
    args = parser.parse_args()

    try:
        if args.self_test:
            sys.exit(0 if self_test(args.liberty) else 1)
        if not args.netlist:
            raise CheckError("no netlist given")
        print(f"{LABEL}: reading {args.netlist}", flush=True)
        gated, total, passed = report(count(args.netlist, args.liberty))
    except (CheckError, OSError) as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    print(f"{LABEL}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
