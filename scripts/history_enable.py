#!/usr/bin/env python3
# History SRAM enable duty

import argparse
import re
import sys
from pathlib import Path

import bench_probe
from bench_probe import CheckError

LABEL = "history enable"
CHANNELS = 8
LIMIT_PCT = 10.0


def probe_body(netlist):
    enables = ",\n                     ".join(bench_probe.history_enable(channel, netlist)
                                            for channel in reversed(range(CHANNELS)))
    return f"""    logic [{CHANNELS - 1}:0] enable;
    assign enable = {{{enables}}};

    bit     started = 1'b0;
    longint run_cycles = 0;
    longint window_cycles = 0;
    longint run_high [{CHANNELS}] = '{{default: 0}};
    longint window_high [{CHANNELS}] = '{{default: 0}};
    longint unknown [{CHANNELS}] = '{{default: 0}};

    always @(posedge bench.rst_n) started = 1'b1;

    // Sample at the falling edge. In a zero-delay netlist the enable can change in the same
    // time step as the rising edge that registers it.
    always @(negedge bench.clk_core) begin
        if (started) begin
            run_cycles++;
            if (bench.window_open)
                window_cycles++;
            for (int c = 0; c < {CHANNELS}; c++) begin
                if (enable[c] === 1'b1) begin
                    run_high[c]++;
                    if (bench.window_open)
                        window_high[c]++;
                end else if (enable[c] !== 1'b0) begin
                    unknown[c]++;
                end
            end
        end
    end

    final begin
        $display("PROBE cycles %0d %0d", run_cycles, window_cycles);
        for (int c = 0; c < {CHANNELS}; c++)
            $display("PROBE enable %0d %0d %0d %0d", c, run_high[c], window_high[c], unknown[c]);
    end
"""


def measure(simulator, work, sources, netlist, test):
    lines = bench_probe.run(simulator, work, test, sources, probe_body(netlist), [f"+test={test}"], LABEL)
    cycles = bench_probe.probe_values(lines, "cycles")
    rows = bench_probe.probe_values(lines, "enable")
    if len(cycles) != 1 or len(rows) != CHANNELS:
        raise CheckError(f"{test}: the probe printed {len(cycles)} cycle lines and {len(rows)} enable lines")
    try:
        run_cycles, window_cycles = (int(value) for value in cycles[0])
        counts = {int(row[0]): [int(value) for value in row[1:]] for row in rows}
    except ValueError:
        raise CheckError(f"{test}: cannot read the probe lines {cycles} {rows}")
    if sorted(counts) != list(range(CHANNELS)) or window_cycles <= 0:
        raise CheckError(f"{test}: no measurement window or channels missing")
    return run_cycles, window_cycles, counts


def check(simulator, work, sources, netlist):
    misses = []
    table = ["run          channel  run high  window high  window cycles  duty %  unknown"]

    # Run both workloads
    for test in ("workload", "idle"):
        run_cycles, window_cycles, counts = measure(simulator, work, sources, netlist, test)
        for channel in range(CHANNELS):
            run_high, window_high, unknown = counts[channel]
            duty = 100.0 * window_high / window_cycles
            table.append(f"{test:<12} {channel:>7}  {run_high:>8}  {window_high:>11}  {window_cycles:>13}  "
                         f"{duty:>6.2f}  {unknown:>7}")
            if unknown:
                misses.append(f"{test}: channel {channel} enable unknown on {unknown} cycles")
            if test == "workload" and duty >= LIMIT_PCT:
                misses.append(f"workload: channel {channel} enabled on {duty:.2f}% of cycles, limit {LIMIT_PCT}%")
            if test == "workload" and window_high == 0:
                misses.append(f"workload: channel {channel} never enabled, so the probe sees the wrong pin")
            if test == "idle" and run_high:
                misses.append(f"idle: channel {channel} enabled on {run_high} of {run_cycles} cycles")
    print("\n".join(table), flush=True)
    return misses


def tie_enables(sources, work):
    """Copy the sources with every history SRAM enable tied high."""
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    tied = 0
    # The part's history SRAM is the first macro of its design file
    macro = bench_probe.design()["macros"][0]
    for source in sources:
        text = source.read_text()
        if macro in text:
            def tie(instance):
                return re.sub(r"\.A_MEN\s*\([^()]*\)", ".A_MEN(1'b1)", instance.group(0))
            text, count = re.subn(rf"\b{macro}\s[^;]*;", tie, text)
            tied += count
        copy = work / source.name
        copy.write_text(text)
        copies.append(copy)
    if tied == 0:
        raise CheckError(f"self-test: no {macro} instance found to tie")
    print(f"{LABEL}: self-test, enables tied high in {tied} macro instances", flush=True)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Measure each history SRAM's enable duty in the bench runs.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", help="flat gate netlist to simulate instead of the RTL")
    parser.add_argument("--work", default=str(bench_probe.ROOT / "build" / "targets" / "history_enable"))
    parser.add_argument("--self-test", action="store_true",
                        help="tie the enables high in a copy and pass only if the check then fails")
    args = parser.parse_args()
    work = Path(args.work)

    try:
        sources = bench_probe.design_sources(args.netlist)
        if args.self_test:
            sources = tie_enables(sources, work / "selftest")
            work = work / "selftest"
        print(f"{LABEL}: {args.netlist or 'RTL'}", flush=True)
        misses = check(args.simulator, work, sources, bool(args.netlist))
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)

    bench_probe.finish(LABEL, misses, args.self_test, "the tied enables")


if __name__ == "__main__":
    main()
