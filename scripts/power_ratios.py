#!/usr/bin/env python3
# Workload power ratios

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_probe
import power_breakdown
from bench_probe import ROOT, CheckError

LABEL = "power"
# Liberty corners of standard cells, pads and SRAMs, as the layout's timing views pair them
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
JUDGED_CORNER = "typ"
CORNER = CORNERS[JUDGED_CORNER][0]
SCOPE = f"{bench_probe.PROBE_TOP}/bench/dut"
FULL_LOAD = "workload"
LIMITS_PCT = {"idle": 15.0, "two_channel": 35.0}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
COLUMNS = ("internal", "switching", "leakage", "total")
WORKLOADS = (FULL_LOAD, "two_channel", "idle")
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


def corner_libraries(corner):
    cells, pads, macros = CORNERS[corner]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    sram = bench_probe.kit_dir() / "sg13g2_sram" / "lib"
    libraries = [platform / f"sg13g2_stdcell_{cells}.lib", platform / f"sg13g2_io_{pads}.lib"]
    libraries += [sram / f"{macro}_{macros}.lib" for macro in bench_probe.design()["macros"]]
    for path in libraries:
        if not path.is_file():
            raise CheckError(f"missing {corner} Liberty {path}")
    return libraries


def corner_spef(args, corner):
    """Return the corner's parasitics, from a --spef path that holds {corner} when several corners are run."""
    if not args.spef:
        return None
    if "{corner}" not in args.spef and len(args.corners) > 1:
        raise CheckError(f"--spef {args.spef} names no {{corner}}, so it cannot serve {', '.join(args.corners)}")
    path = Path(args.spef.replace("{corner}", corner))
    if not path.is_file():
        raise CheckError(f"missing {corner} SPEF {path}")
    return path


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


def window_dump(lines, vcd, name):
    """Check that the probe dumped the bench's measurement window, cut the dump there, return the window."""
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
    return start, end


def read_report(text, name):
    """Return each group's internal, switching, leakage and total power in mW, and the share of annotated pins."""
    power = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not match:
            raise CheckError(f"{name}: no {group} row in the power report")
        try:
            power[group] = dict(zip(COLUMNS, (float(match.group(index)) * 1e3 for index in range(1, 5))))
        except ValueError:
            raise CheckError(f"{name}: cannot read the {group} row")

    # A group that the report adds and this script does not know would drop out of the sums
    parts = sum(power[group]["total"] for group in GROUPS if group != "Total")
    if abs(parts - power["Total"]["total"]) > 1e-4 * max(abs(power["Total"]["total"]), 1e-3):
        raise CheckError(f"{name}: the groups add up to {parts:.6f} mW, the Total row says "
                         f"{power['Total']['total']:.6f} mW")

    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        raise CheckError(f"{name}: no activity annotation in the power report")
    pins = int(annotated.group(1)) + int(missing.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < MIN_ANNOTATED_PCT:
        raise CheckError(f"{name}: only {share:.1f}% of pins have activity from the dump")
    return power, share


def say(text):
    # One write a line, so that lines from parallel workloads do not run together
    sys.stdout.write(f"{text}\n")
    sys.stdout.flush()


def open_dump(path):
    return gzip.open(path, "rb") if path.suffix == ".gz" else open(path, "rb")


def dump_window(path):
    """Return a dump's first and last time in ns, and the offset of a $dumpoff that ends it, if any."""
    scales = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    keep = 64 * 1024 * 1024
    header = []
    first = None
    with open_dump(path) as vcd:
        for line in vcd:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
            if len(header) < 64:
                header.append(line)

        # A packed dump cannot seek from its end, so it is read through for its last blocks
        if path.suffix == ".gz":
            size, blocks, held = vcd.tell(), [], 0
            while block := vcd.read(16 * 1024 * 1024):
                size += len(block)
                blocks.append(block)
                held += len(block)
                while held - len(blocks[0]) >= keep:
                    held -= len(blocks.pop(0))
            tail = b"".join(blocks)
        else:
            size = vcd.seek(0, os.SEEK_END)
            vcd.seek(size - min(size, keep))
            tail = vcd.read()
    timescale = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", b" ".join(header))
    if not timescale or first is None:
        raise CheckError(f"{path} has no timescale or no time")
    cut = tail.rfind(b"$dumpoff")
    body = tail if cut < 0 else tail[:cut]
    position = body.rfind(b"\n#")
    last = re.fullmatch(rb"#(\d+)\s*", body[position + 1:].split(b"\n", 1)[0]) if position >= 0 else None
    if not last:
        raise CheckError(f"{path} has no time before its end")
    scale = int(timescale.group(1)) * scales[timescale.group(2).decode()]
    return first * scale, int(last.group(1)) * scale, None if cut < 0 else size - len(tail) + cut


def given_dump(folder, work, name):
    """Take a dump made elsewhere, plain or packed, copied up to its $dumpoff if it has one, and read its window."""
    plain, packed = folder / f"{name}.vcd", folder / f"{name}.vcd.gz"
    source = plain if plain.is_file() else packed
    if not source.is_file():
        raise CheckError(f"{name}: no dump {plain} or {packed}")
    start, end, cut = dump_window(source)
    say(f"{LABEL}: {name}: dump {source}, {start:.0f}-{end:.0f} ns")
    if cut is None:
        return source.resolve(), (start, end), False

    # Copy rather than cut the file in place, which belongs to another run
    copy = (work / f"{name}.vcd").resolve()
    if copy == source.resolve():
        raise CheckError(f"{name}: {source} ends in $dumpoff and cannot be copied onto itself")
    with open_dump(source) as original, open(copy, "wb") as out:
        left = cut
        while left > 0:
            block = original.read(min(left, 16 * 1024 * 1024))
            if not block:
                raise CheckError(f"{name}: {source} ended while copying")
            out.write(block)
            left -= len(block)
    return copy, (start, end), True


def simulate(args, work, name, test):
    sources = bench_probe.design_sources(args.netlist)
    vcd = (work / f"{name}.vcd").resolve()
    vcd.unlink(missing_ok=True)
    lines = bench_probe.run(args.simulator, work, name, sources, PROBE_BODY,
                            [f"+test={test}", f"+vcd_file={vcd}"], LABEL)

    return vcd, window_dump(lines, vcd, name), True


def report(args, work, name, vcd, corner, tag, libraries=None):
    """Report the power of one dump at one corner, from the corner's views or the LIBRARIES given."""
    title = f"{name} at {corner}" if tag else name
    say(f"{LABEL}: {title}: reading {vcd.stat().st_size >> 20} MB of activity")
    spef = corner_spef(args, corner)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(path) for path in libraries or corner_libraries(corner)),
                       POWER_NETLIST=str(Path(args.netlist).resolve()),
                       POWER_TOP=bench_probe.design()["top"],
                       POWER_SDC=str(Path(args.sdc).resolve()),
                       POWER_SPEF=str(spef.resolve()) if spef else "",
                       POWER_SCOPE=args.scope,
                       POWER_VCD=str(vcd),
                       POWER_CLOCK_PIN=CLOCK_PIN,
                       POWER_BREAKDOWN=str((work / f"{name}{tag}").resolve()) if args.breakdown else "")
    log_path = work / f"{name}{tag}.power.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                     str(bench_probe.SCRIPTS / "power_report.tcl")],
                                    cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except OSError as error:
        raise CheckError(f"cannot start sta: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{title}: power report ran over {args.timeout} s, see {log_path}")
    text = log_path.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CheckError(f"{title}: the power report failed (exit {result.returncode}), see {log_path}")
    # An instance whose cell has no Liberty view is linked as a black box and adds no power
    black_boxes = re.findall(r"module (\S+) not found\. Creating black box for (.+?)\s*\.?\s*$", text, re.M)
    if black_boxes:
        masters = sorted({master for master, _ in black_boxes})
        raise CheckError(f"{title}: {len(black_boxes)} instances have no Liberty view ({', '.join(masters)}; "
                         f"first {black_boxes[0][1]}), see {log_path}")
    power, share = read_report(text, f"{title} ({log_path})")
    standard = sum(power[group]["total"] for group in STANDARD_GROUPS)
    say(f"{LABEL}: {title}: standard cells {standard:.3f} mW, {share:.1f}% of pins annotated")
    return {"groups": power, "standard": standard, "macro": power["Macro"]["total"], "pad": power["Pad"]["total"],
            "share": share}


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


def legacy_table(args, runs, windows, results):
    full = results[FULL_LOAD]["standard"]
    if full <= 0:
        raise CheckError("full-load standard-cell power is not positive")
    rows = ["Workload      Window (ns)          Std cells (mW)  SRAM (mW)  Pads (mW)  Ratio  Limit"]
    misses = []
    for test in runs:
        result = results[test]
        ratio = 100.0 * result["standard"] / full
        limit = LIMITS_PCT.get(test)
        rows.append(f"{test:<13} {windows[test][0]:>8.0f}-{windows[test][1]:<9.0f}  "
                    f"{result['standard']:>14.3f}  {result['macro']:>9.3f}  {result['pad']:>9.3f}  "
                    f"{ratio:>4.1f}%  {f'{limit:.0f}%' if limit else '-':>5}")
        if limit is not None and ratio > limit:
            misses.append(f"{test} at {ratio:.1f}% of full load, limit {limit:.0f}%")
    parasitics = f"parasitics from {args.spef}" if args.spef else "no parasitics"
    rows += ["",
             f"Netlist {args.netlist_name}, with activity from its bench runs over each window.",
             f"Every figure is an estimate: {CORNER} corner only, {parasitics}, and SRAM and pad power",
             "from their Liberty views. The ratio is standard-cell power against the full load."]
    return "\n".join(rows) + "\n", misses


def ratios(runs, results, corner):
    full = results[(FULL_LOAD, corner)]["standard"]
    if full <= 0:
        raise CheckError(f"full-load standard-cell power at {corner} is not positive")
    return {name: 100.0 * results[(name, corner)]["standard"] / full for name in runs}


def standard_split(power):
    return {column: sum(power[group][column] for group in STANDARD_GROUPS) for column in COLUMNS}


def group_rows(power):
    """Name and figures of each row of a workload's power table, in mW."""
    return [(group, power[group]) for group in STANDARD_GROUPS] + [
        ("Standard cells", standard_split(power)), ("SRAM", power["Macro"]), ("Pads", power["Pad"]),
        ("Total", power["Total"])]


def corner_table(args, runs, windows, results):
    """Tabulate every workload at every corner, with the ratios judged at the typical corner."""
    rows = ["Corner  Workload      Std cells (mW)  SRAM (mW)  Pads (mW)  Total (mW)  Ratio  Limit  Annotated"]
    misses, findings = [], []
    for corner in args.corners:
        shares = ratios(runs, results, corner)
        for name in runs:
            result = results[(name, corner)]
            limit = LIMITS_PCT.get(name)
            rows.append(f"{corner:<7} {name:<13} {result['standard']:>14.3f}  {result['macro']:>9.3f}  "
                        f"{result['pad']:>9.3f}  {result['groups']['Total']['total']:>10.3f}  "
                        f"{shares[name]:>5.1f}%  {f'{limit:.0f}%' if limit else '-':>5}  {result['share']:>8.1f}%")
            if limit is not None and shares[name] > limit:
                text = f"{name} at {shares[name]:.1f}% of full load at the {corner} corner, limit {limit:.0f}%"
                (misses if corner == JUDGED_CORNER else findings).append(text)

    # The largest draw of the run, for current-density work
    name, corner = max(results, key=lambda key: results[key]["groups"]["Total"]["total"])
    highest = results[(name, corner)]
    rows += ["", f"Highest total: {name} at the {corner} corner, {highest['groups']['Total']['total']:.3f} mW "
             f"(standard cells {highest['standard']:.3f}, SRAMs {highest['macro']:.3f}, pads {highest['pad']:.3f})."]
    if findings:
        rows += ["Ratios over their limit outside the typical corner, where the specification does not judge them:"]
        rows += [f"  {text}" for text in findings]

    # Each corner's split by kind of power and by group
    for corner in args.corners:
        cells, pads, macros = CORNERS[corner]
        spef = corner_spef(args, corner)
        rows += ["", f"{corner} corner: cells {cells}, pads {pads}, SRAMs {macros}, "
                 f"{f'parasitics from {spef}' if spef else 'no parasitics'}",
                 "Workload      Group             Internal  Switching    Leakage      Total (mW)"]
        for name in runs:
            for index, (group, figures) in enumerate(group_rows(results[(name, corner)]["groups"])):
                rows.append(f"{name if index == 0 else '':<13} {group:<15}"
                            + "".join(f" {figures[column]:>10.4f}" for column in COLUMNS))

    rows += ["", "Windows (ns): " + ", ".join(f"{name} {windows[name][0]:.0f}-{windows[name][1]:.0f}" for name in runs),
             f"Netlist {args.netlist_name}, activity "
             + (f"from the dumps in {args.vcd_dir}." if args.vcd_dir else "from its zero-delay bench runs over each window."),
             "Every figure is an estimate. SRAM and pad power come from their Liberty views, and the ratio",
             "is standard-cell power against the full load at the same corner."]
    return "\n".join(rows) + "\n", misses, findings


def read_reference(folder, runs):
    """Read the typical-corner reports and bench windows of an earlier run."""
    reference = {}
    for name in runs:
        log_path = folder / f"{name}.{JUDGED_CORNER}.power.log"
        bench_log = folder / f"{name}.log"
        if not log_path.is_file() or not bench_log.is_file():
            raise CheckError(f"no reference report {log_path} or bench log {bench_log}")
        power, share = read_report(log_path.read_text(errors="replace"), f"reference {name} ({log_path})")
        figures = bench_probe.figures(bench_log.read_text(errors="replace").splitlines())
        if "window_start_ns" not in figures or "window_end_ns" not in figures:
            raise CheckError(f"{bench_log} gives no measurement window")
        reference[name] = {"groups": power, "standard": sum(power[group]["total"] for group in STANDARD_GROUPS),
                           "window": (figures["window_start_ns"], figures["window_end_ns"])}
    return reference


def comparison_table(args, runs, windows, results):
    """Set the dumps' power beside the zero-delay reference, per workload and group."""
    reference = read_reference(Path(args.against), runs)
    for name in runs:
        start, end = reference[name]["window"]
        # Power is an average over the window, so a shift of under 1% of its length is let through
        if max(abs(windows[name][0] - start), abs(windows[name][1] - end)) > 0.01 * (end - start):
            raise CheckError(f"{name}: dump window {windows[name][0]:.0f}-{windows[name][1]:.0f} ns against "
                             f"the reference's {start:.0f}-{end:.0f} ns")
    rows = ["", f"Dumps of {args.vcd_dir} against the zero-delay run in {args.against}, {JUDGED_CORNER} corner",
            "Workload      Group                      Zero-delay (mW)   Dumps (mW)   Change (mW)   Change"]
    for name in runs:
        ours = group_rows(results[(name, JUDGED_CORNER)]["groups"])
        theirs = dict(group_rows(reference[name]["groups"]))
        lines = []
        for group, figures in ours:
            keys = ["total"] if group != "Standard cells" else ["internal", "switching", "leakage", "total"]
            for key in keys:
                label = group if key == "total" else f"{group}, {key}"
                lines.append((label, theirs[group][key], figures[key]))
        for index, (label, before, after) in enumerate(lines):
            change = f"{100.0 * (after - before) / before:+.1f}%" if before > 0 else "-"
            rows.append(f"{name if index == 0 else '':<13} {label:<26} {before:>15.3f}  {after:>11.3f}  "
                        f"{after - before:>+12.3f}  {change:>7}")
    before = {name: 100.0 * reference[name]["standard"] / reference[FULL_LOAD]["standard"] for name in runs}
    after = ratios(runs, results, JUDGED_CORNER)
    rows += ["", "Workload      Ratio, zero-delay  Ratio, dumps  Limit"]
    for name in runs:
        limit = LIMITS_PCT.get(name)
        rows.append(f"{name:<13} {before[name]:>17.1f}%  {after[name]:>11.1f}%  {f'{limit:.0f}%' if limit else '-':>5}")
    return "\n".join(rows) + "\n"


def check(args, work, runs):
    # Keep one copy of the netlist for the simulations and the reports
    work.mkdir(parents=True, exist_ok=True)
    snapshot = work / "netlist.v"
    if Path(args.netlist).resolve() != snapshot.resolve():
        copy_logic(Path(args.netlist), snapshot)
    args.netlist_name = args.netlist_name if hasattr(args, "netlist_name") else args.netlist
    args.netlist = str(snapshot)
    tags = {corner: f".{corner}" if args.corner_tables else "" for corner in args.corners}
    pool = ThreadPoolExecutor(max_workers=args.jobs)
    try:
        # Simulate each workload once, or take its dump from elsewhere
        if args.vcd_dir:
            started = {name: pool.submit(given_dump, Path(args.vcd_dir), work, name) for name in runs}
        else:
            started = {name: pool.submit(simulate, args, work, name, test) for name, test in runs.items()}
        dumps = {name: future.result() for name, future in started.items()}

        # Report every dump at every corner, the full load first
        started = {(name, corner): pool.submit(report, args, work, name, dumps[name][0], corner, tags[corner])
                   for name in runs for corner in args.corners}
        results = {key: future.result() for key, future in started.items()}
    except BaseException:
        pool.shutdown(wait=True, cancel_futures=True)
        raise
    pool.shutdown()
    for vcd, _, own in dumps.values():
        if own and not args.keep_vcd:
            vcd.unlink(missing_ok=True)

    # Tabulate against the full load
    windows = {name: dumps[name][1] for name in runs}
    findings = []
    if args.corner_tables:
        table, misses, findings = corner_table(args, runs, windows, results)
    else:
        table, misses = legacy_table(args, runs, windows, {name: results[(name, JUDGED_CORNER)] for name in runs})
    if args.against:
        table += comparison_table(args, runs, windows, results)
    if args.breakdown:
        for corner in args.corners:
            heading = f"\n{corner} corner, by unit and clock-tree part (mW)\n" if args.corner_tables else "\n"
            table += heading + power_breakdown.table({name: str(work / f"{name}{tags[corner]}") for name in runs})
    print(table, end="", flush=True)
    for text in findings:
        print(f"{LABEL}: finding: {text}")
    return table, misses


def bad_dump(source, target):
    """Write a copy of a dump with every second net renamed, so that half the pins find no activity."""
    renamed = 0
    with open_dump(source) as original, open(target, "wb") as out:
        for line in original:
            words = line.split()
            if len(words) >= 5 and words[0] == b"$var":
                renamed += 1
                if renamed % 2:
                    words[4] = b"absent_%d" % renamed
                    line = b" ".join(words) + b"\n"
            out.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        shutil.copyfileobj(original, out, 16 * 1024 * 1024)
    if renamed < 2:
        raise CheckError(f"{source} declares no nets to rename")
def input_self_test(args):
    """Feed the corner reports a bad input of each kind, and pass only if every one is refused."""
    work = Path(args.work) / "input_selftest"
    work.mkdir(parents=True, exist_ok=True)
    snapshot = work / "netlist.v"
    copy_logic(Path(args.netlist), snapshot)
    args.netlist = str(snapshot)
    results = []

    def expect_refusal(case, action):
        try:
            action()
        except CheckError as error:
            print(f"{LABEL}: input self-test: {case}: refused as expected: {error}", flush=True)
            results.append(True)
            return
        print(f"{LABEL}: input self-test: {case}: FAILED, the bad input was taken", flush=True)
        results.append(False)

    # Report rows that cannot be read
    good = "\n".join(["vcd 98", "unannotated 2"]
                     + [f"{group} 1.0e-03 2.0e-03 1.0e-06 {3.001e-3 * (5 if group == 'Total' else 1):.6e} 20.0%"
                        for group in GROUPS]) + "\n"
    try:
        power, share = read_report(good, "good report")
        print(f"{LABEL}: input self-test: good report read, total {power['Total']['total']:.3f} mW, "
              f"{share:.1f}% annotated", flush=True)
        results.append(True)
    except CheckError as error:
        print(f"{LABEL}: input self-test: good report FAILED: {error}", flush=True)
        results.append(False)
    expect_refusal("no Clock row", lambda: read_report(re.sub(r"(?m)^Clock .*\n", "", good), "bad report"))
    expect_refusal("a figure that is no number",
                   lambda: read_report(good.replace("Combinational 1.0e-03", "Combinational 1.0e-O3"), "bad report"))
    expect_refusal("groups that miss the total",
                   lambda: read_report(re.sub(r"(?m)^Pad .*\n", "Pad 0 0 0 0 0.0%\n", good), "bad report"))
    expect_refusal("94% of pins annotated",
                   lambda: read_report(good.replace("vcd 98", "vcd 94").replace("unannotated 2", "unannotated 6"),
                                       "bad report"))

    # A corner whose Liberty or SPEF is missing
    flow_home = os.environ.get("FLOW_HOME")
    with tempfile.TemporaryDirectory() as folder:
        os.environ["FLOW_HOME"] = folder
        expect_refusal("Liberty missing at the slow corner", lambda: corner_libraries("slow"))
        if flow_home is None:
            del os.environ["FLOW_HOME"]
        else:
            os.environ["FLOW_HOME"] = flow_home
        typical = Path(folder) / "final_typ.spef"
        typical.write_text("")
        spef_args = argparse.Namespace(spef=str(Path(folder) / "final_{corner}.spef"), corners=list(CORNERS))
        expect_refusal("SPEF missing at the fast corner", lambda: corner_spef(spef_args, "fast"))
        one_file = argparse.Namespace(spef=str(typical), corners=list(CORNERS))
        expect_refusal("one SPEF for three corners", lambda: corner_spef(one_file, "slow"))

        # A folder without the dump, and a dump that holds no time
        expect_refusal("no dump in the folder", lambda: given_dump(Path(folder), work, "idle"))
        (Path(folder) / "idle.vcd").write_text("$timescale 1ps $end\n$enddefinitions $end\n")
        expect_refusal("a dump without a time", lambda: given_dump(Path(folder), work, "idle"))

    # A real dump, then the same dump with half its nets renamed
    if args.vcd_dir:
        vcd, _, _ = given_dump(Path(args.vcd_dir), work, "idle")
    else:
        vcd, _, _ = simulate(args, work, "idle", "idle")
    try:
        report(args, work, "idle", vcd, JUDGED_CORNER, f".{JUDGED_CORNER}")
        results.append(True)
    except CheckError as error:
        print(f"{LABEL}: input self-test: the good dump FAILED: {error}", flush=True)
        results.append(False)
    broken = work / "idle_half.vcd"
    bad_dump(vcd, broken)
    expect_refusal("half the nets missing from the dump",
                   lambda: report(args, work, "idle_half", broken, JUDGED_CORNER, f".{JUDGED_CORNER}"))
    broken.unlink()

    # The same dump with one SRAM's Liberty view left out, so that its instances are black boxes
    libraries = corner_libraries(JUDGED_CORNER)
    expect_refusal("an SRAM without its Liberty view",
                   lambda: report(args, work, "idle_no_sram", vcd, JUDGED_CORNER, f".{JUDGED_CORNER}",
                                  libraries=[path for path in libraries if path != libraries[-1]]))

    failed = results.count(False)
    print(f"{LABEL}: input self-test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Power of the full-load, two-channel and idle runs, with the ratios "
                                                 "of standard-cell power against full load, at one or more corners.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "synth" / "dpp_chip.synth.v"),
                        help="flat gate netlist, synthesized or final")
    parser.add_argument("--spef", help="parasitics of the final netlist, with {corner} in the path for several corners")
    parser.add_argument("--sdc", default=str(ROOT / bench_probe.design()["flow"]["sdc"][0]),
                        help="functional constraints")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS),
                        help="report each dump at these corners, in the corner tables (typical only and the "
                             "original table without it)")
    parser.add_argument("--vcd-dir", help="take workload.vcd, two_channel.vcd and idle.vcd, or the same packed "
                                          "(.vcd.gz), from this folder instead of simulating")
    parser.add_argument("--scope", default=SCOPE, help="the chip's scope in the dumps")
    parser.add_argument("--against", help="folder of a zero-delay corner run to compare with at the typical corner")
    parser.add_argument("--work", default=str(ROOT / "build" / "targets" / "power"))
    parser.add_argument("--out", default=str(ROOT / "build" / "targets" / "power.txt"))
    parser.add_argument("--jobs", type=int, default=2, help="simulations or power reports at once")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each power report")
    parser.add_argument("--breakdown", action="store_true", help="add power by unit and clock-tree part")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the activity dumps")
    parser.add_argument("--self-test", action="store_true",
                        help="measure the two-channel run as idle against the idle run as full load, "
                             "and pass only if that misses")
    parser.add_argument("--input-self-test", action="store_true",
                        help="pass only if unreadable report rows, missing Liberty or SPEF, and a dump that "
                             "annotates half the pins are each refused")
    args = parser.parse_args()
    args.corner_tables = args.corners is not None
    args.corners = list(dict.fromkeys(args.corners or [JUDGED_CORNER]))

    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"netlist {args.netlist} does not exist")
        if args.input_self_test:
            sys.exit(input_self_test(args))
        for corner in args.corners:
            corner_libraries(corner)
            corner_spef(args, corner)
        if args.against and JUDGED_CORNER not in args.corners:
            raise CheckError(f"--against compares at the {JUDGED_CORNER} corner, which --corners leaves out")
        if args.self_test and args.vcd_dir:
            raise CheckError("the self-test simulates its swapped runs and takes no dumps")
        if args.self_test:
            print(f"{LABEL}: self-test, the two-channel run stands in for idle and idle for full load", flush=True)
            table, misses = check(args, Path(args.work) / "selftest", {FULL_LOAD: "idle", "idle": "two_channel"})
        else:
            corners = f", {' '.join(args.corners)} corners" if args.corner_tables else ""
            print(f"{LABEL}: {args.netlist}{corners}", flush=True)
            table, misses = check(args, Path(args.work), {name: name for name in WORKLOADS})
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(table)
            print(f"{LABEL}: table written to {args.out}")
    except (CheckError, power_breakdown.BreakdownError) as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)

    bench_probe.finish(LABEL, misses, args.self_test, "the swapped runs")


if __name__ == "__main__":
    main()
