#!/usr/bin/env python3
# Known host outputs after reset

import argparse
import re
import sys
from pathlib import Path

import bench_probe
from bench_probe import CheckError

LABEL = "output states"

PROBE_BODY = """    bit     started = 1'b0;
    longint checked = 0;
    longint unknown = 0;

    always @(posedge bench.rst_n) started = 1'b1;

    // Sample mid-cycle, where the bench's host also reads the link
    always @(negedge bench.clk_host) begin
        if (started) begin
            checked++;
            if ($isunknown(bench.host_evt_valid)
                || (bench.host_evt_valid === 1'b1 && $isunknown(bench.host_evt_data))) begin
                unknown++;
                if (unknown <= 5)
                    $display("PROBE unknown %0.1f ns host_evt_valid %b host_evt_data %b", $realtime,
                             bench.host_evt_valid, bench.host_evt_data);
            end
        end
    end

    final $display("PROBE outputs %0d %0d", checked, unknown);
"""


def measure(simulator, work, name, sources, test):
    lines = bench_probe.run(simulator, work, name, sources, PROBE_BODY, [f"+test={test}"], LABEL,
                           require_pass=False)
    totals = bench_probe.probe_values(lines, "outputs")
    if len(totals) != 1 or len(totals[0]) != 2 or not all(word.isdigit() for word in totals[0]):
        raise CheckError(f"{name}: the probe printed no readable totals")
    checked, unknown = (int(word) for word in totals[0])
    if checked == 0:
        raise CheckError(f"{name}: no host cycle was checked")
    for words in bench_probe.probe_values(lines, "unknown"):
        print(f"{LABEL}: {name}: unknown at {' '.join(words)}", flush=True)
    print(f"{LABEL}: {name}: {unknown} of {checked} host cycles with an unknown output", flush=True)
    return unknown


def remove_link_resets(netlist, work):
    """Copy the netlist with the asynchronous resets of the link serializer tied off."""
    text = Path(netlist).read_text()
    pattern = r"(sg13g2_\w+\s+\\u_core\.u_host_tx\.\S+\s*\([^;]*?\.RESET_B\s*\()([^()]*)(\))"
    text, count = re.subn(pattern, r"\g<1>1'b1\g<3>", text)
    if count == 0:
        raise CheckError("self-test: no reset of u_core.u_host_tx found in the netlist")
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "no_link_reset.v"
    broken.write_text(text)
    print(f"{LABEL}: self-test, {count} link flops without reset in {broken}", flush=True)
    return broken


def main():
    parser = argparse.ArgumentParser(description="Four-state bench run of the RTL and a netlist, watching the host outputs.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--test", default="registers", help="bench run")
    parser.add_argument("--work", default=str(bench_probe.ROOT / "build" / "targets" / "output_states"))
    parser.add_argument("--self-test", action="store_true",
                        help="remove the link resets in a copy and pass only if the check then fails")
    args = parser.parse_args()
    work = Path(args.work)

    try:
        if args.self_test:
            broken = remove_link_resets(args.netlist, work / "selftest")
            runs = [("netlist_no_reset", bench_probe.design_sources(str(broken)))]
        else:
            runs = [("rtl", bench_probe.design_sources(None)),
                    ("netlist", bench_probe.design_sources(args.netlist))]
        failed = [name for name, sources in runs if measure(args.simulator, work, name, sources, args.test)]
    except CheckError as error:
        if args.self_test:
            print(f"{LABEL}: {error}")
            print(f"{LABEL}: self-test FAIL, the run without link resets did not complete")
        else:
            print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)

    if args.self_test:
        if failed:
            print(f"{LABEL}: self-test PASS, the missing link reset was caught")
            sys.exit(0)
        print(f"{LABEL}: self-test FAIL, the netlist without link resets passed")
        sys.exit(1)
    if failed:
        print(f"{LABEL}: FAIL in {', '.join(failed)}")
        sys.exit(1)
    print(f"{LABEL}: PASS")


if __name__ == "__main__":
    main()
