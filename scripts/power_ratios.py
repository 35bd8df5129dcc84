#!/usr/bin/env python3
# Workload power ratios

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_probe
import power_breakdown
from bench_probe import ROOT, CheckError

LABEL = "power"
CORNER = "typ_1p20V_25C"
SCOPE = f"{bench_probe.PROBE_TOP}/bench/dut"
FULL_LOAD = "workload"
LIMITS_PCT = {"idle": 15.0, "two_channel": 35.0}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED_PCT = 95.0
CLOCK_PIN = "u_pad_clk_core/p2c"

PROBE_BODY = """    string vcd_file;

    // Dump the chip over the bench's measurement window only
    initial begin
        if (!$value$plusargs("vcd_file=%s", vcd_file))
            $fatal(1, "no +vcd_file given");
        wait (bench.window_open);
        $dumpfile(vcd_file);
        $dumpvars(2, bench.dut);
        $display("PROBE dump_start %0.3f", $realtime);
        wait (!bench.window_open);
        $dumpoff;
        $dumpflush;
        $display("PROBE dump_end %0.3f", $realtime);
    end
"""


def typical_libraries():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    sram = bench_probe.kit_dir() / "sg13g2_sram" / "lib"
    libraries = [platform / f"sg13g2_stdcell_{CORNER}.lib", platform / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [sram / f"{macro}_{CORNER}.lib" for macro in bench_probe.design()["macros"]]
    for path in libraries:
        if not path.is_file():
            raise CheckError(f"missing Liberty {path}")
    return libraries


def trim_vcd(path):
    """Cut the dump at the $dumpoff of the window end, which marks every signal unknown."""
    size = path.stat().st_size
    chunk = min(size, 256 * 1024 * 1024)
    with open(path, "rb") as vcd:
        vcd.seek(size - chunk)
        tail = vcd.read()
    position = tail.rfind(b"$dumpoff")
    if position < 0:
        raise CheckError(f"{path} has no $dumpoff at the window end")
    os.truncate(path, size - chunk + position)


def read_report(text, name):
    """Return the power per group in mW and the share of annotated pins."""
    power = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            raise CheckError(f"{name}: no {group} row in the power report")
        try:
            power[group] = float(match.group(4)) * 1e3
        except ValueError:
            raise CheckError(f"{name}: cannot read the {group} row")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"{name}: no activity annotation in the power report")
    pins = int(annotated.group(1)) + int(missing.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    return power, share


def measure(args, work, name, test):
    sources = bench_probe.design_sources(args.netlist)
    vcd = (work / f"{name}.vcd").resolve()
    vcd.unlink(missing_ok=True)
    lines = bench_probe.run(args.simulator, work, name, sources, PROBE_BODY,
                            [f"+test={test}", f"+vcd_file={vcd}"], LABEL)

    # Match the dump to the window that the bench reports
    figures = bench_probe.figures(lines)
    dump = {key: bench_probe.probe_values(lines, key) for key in ("dump_start", "dump_end")}
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise CheckError(f"{name}: the bench printed no measurement window")
    if any(len(value) != 1 for value in dump.values()) or not vcd.is_file():
        raise CheckError(f"{name}: the probe did not dump the window")
    start, end = (float(dump[key][0][0]) for key in ("dump_start", "dump_end"))
    if abs(start - figures["window_start_ns"]) > 1 or abs(end - figures["window_end_ns"]) > 1:
        raise CheckError(f"{name}: dump {start}-{end} ns against window "
                         f"{figures['window_start_ns']}-{figures['window_end_ns']} ns")
    trim_vcd(vcd)

    # Report power over the window
    print(f"{LABEL}: {name}: reading {vcd.stat().st_size >> 20} MB of activity", flush=True)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(path) for path in typical_libraries()),
                       POWER_NETLIST=str(Path(args.netlist).resolve()),
                       POWER_TOP=bench_probe.design()["top"],
                       POWER_SDC=str(Path(args.sdc).resolve()),
                       POWER_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                       POWER_SCOPE=SCOPE,
                       POWER_VCD=str(vcd),
                       POWER_CLOCK_PIN=CLOCK_PIN,
                       POWER_BREAKDOWN=str((work / name).resolve()) if args.breakdown else "")
    log_path = work / f"{name}.power.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                     str(bench_probe.SCRIPTS / "power_report.tcl")],
                                    cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except OSError as error:
        raise CheckError(f"cannot start sta: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: power report ran over {args.timeout} s, see {log_path}")
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"{name}: the power report failed (exit {result.returncode}), see {log_path}")
    power, share = read_report(text, name)
    if share < MIN_ANNOTATED_PCT:
        raise CheckError(f"{name}: only {share:.1f}% of pins have activity from the dump, see {log_path}")
    if not args.keep_vcd:
        vcd.unlink()
    standard = power["Sequential"] + power["Combinational"] + power["Clock"]
    print(f"{LABEL}: {name}: standard cells {standard:.3f} mW, {share:.1f}% of pins annotated", flush=True)
    return {"window": (start, end), "standard": standard, "macro": power["Macro"], "pad": power["Pad"]}


def copy_logic(source, target):
    # Drop bond pads, pad fillers and corners, which have no model and no logic
    physical = re.compile(r"^\s*(bondpad_\w+|sg13g2_Filler\w*|sg13g2_Corner)\s")
    dropped = 0
    with open(source) as text, open(target, "w") as out:
        skipping = False
        for line in text:
            if not skipping and physical.match(line):
                skipping = True
                dropped += 1
            if not skipping:
                out.write(line)
            elif line.rstrip().endswith(");"):
                skipping = False
    print(f"{LABEL}: netlist {source}, {dropped} physical-only instances left out", flush=True)


def check(args, work, runs):
    # Keep one copy of the netlist for the simulations and the reports
    work.mkdir(parents=True, exist_ok=True)
    snapshot = work / "netlist.v"
    if Path(args.netlist).resolve() != snapshot.resolve():
        copy_logic(Path(args.netlist), snapshot)
    args.netlist_name = args.netlist_name if hasattr(args, "netlist_name") else args.netlist
    args.netlist = str(snapshot)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(measure, args, work, name, test) for name, test in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    # Tabulate against the full load
    full = results[FULL_LOAD]["standard"]
    if full <= 0:
        raise CheckError("full-load standard-cell power is not positive")
    rows = ["Workload      Window (ns)          Std cells (mW)  SRAM (mW)  Pads (mW)  Ratio  Limit"]
    misses = []
    for test in runs:
        result = results[test]
        ratio = 100.0 * result["standard"] / full
        limit = LIMITS_PCT.get(test)
        rows.append(f"{test:<13} {result['window'][0]:>8.0f}-{result['window'][1]:<9.0f}  "
                    f"{result['standard']:>14.3f}  {result['macro']:>9.3f}  {result['pad']:>9.3f}  "
                    f"{ratio:>4.1f}%  {f'{limit:.0f}%' if limit else '-':>5}")
        if limit is not None and ratio > limit:
            misses.append(f"{test} at {ratio:.1f}% of full load, limit {limit:.0f}%")
    parasitics = f"parasitics from {args.spef}" if args.spef else "no parasitics"
    rows += ["",
             f"Netlist {args.netlist_name}, with activity from its bench runs over each window.",
             f"Every figure is an estimate: {CORNER} corner only, {parasitics}, and SRAM and pad power",
             "from their Liberty views. The ratio is standard-cell power against the full load."]
    table = "\n".join(rows) + "\n"
    if args.breakdown:
        table += "\n" + power_breakdown.table({name: str(work / name) for name in runs})
    print(table, end="", flush=True)
    return table, misses


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and two-channel runs against full load.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "synth" / "dpp_chip.synth.v"),
                        help="flat gate netlist, synthesized or final")
    parser.add_argument("--spef", help="parasitics of the final netlist at the typical corner")
    parser.add_argument("--sdc", default=str(ROOT / bench_probe.design()["flow"]["sdc"][0]),
                        help="functional constraints")
    parser.add_argument("--work", default=str(ROOT / "build" / "targets" / "power"))
    parser.add_argument("--out", default=str(ROOT / "build" / "targets" / "power.txt"))
    parser.add_argument("--jobs", type=int, default=2, help="workloads measured at once")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each power report")
    parser.add_argument("--breakdown", action="store_true", help="add power by unit and clock-tree part")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the activity dumps")
    parser.add_argument("--self-test", action="store_true",
                        help="measure the two-channel run as idle against the idle run as full load, "
                             "and pass only if that misses")
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"netlist {args.netlist} does not exist")
        if args.spef and not Path(args.spef).is_file():
            raise CheckError(f"SPEF {args.spef} does not exist")
        if args.self_test:
            print(f"{LABEL}: self-test, the two-channel run stands in for idle and idle for full load", flush=True)
            table, misses = check(args, Path(args.work) / "selftest", {FULL_LOAD: "idle", "idle": "two_channel"})
        else:
            print(f"{LABEL}: {args.netlist}", flush=True)
            table, misses = check(args, Path(args.work), {name: name for name in (FULL_LOAD, "two_channel", "idle")})
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(table)
            print(f"{LABEL}: table written to {args.out}")
    except (CheckError, power_breakdown.BreakdownError) as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)

    bench_probe.finish(LABEL, misses, args.self_test, "the swapped runs")


if __name__ == "__main__":
    main()
