#!/usr/bin/env python3
# Timing-annotated netlist runs

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import bench_probe
import power_ratios
from bench_probe import ROOT, CheckError

LABEL = "timed"

# Each corner's SDF carries min and max delays of its own Liberty. The slow corner runs on its
# max delays and the fast corner on its min delays, as in the setup and hold views.
DELAYS = {"slow": "max", "typ": "typ", "fast": "min"}

TIMEOUT_S = 4 * 3600

# The event outputs may change up to the time at which they must be valid after their clock
# edge at the pads (integration notes, Pin timing). The bench allows no delay unless told.
OUTPUT_VALID_NS = 12.0

# Cells without a timing arc, which the SDF leaves out
ARCLESS = re.compile(r"^sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+|Filler\d+|Corner|IOPad(Vdd|Vss|IOVdd|IOVss))$")

# Violations that the design expects, each with the reason that it is harmless. A violation that
# matches none of these fails the run.
# The front-end and link reset synchronizers take the clk_core pulse into their first stage as
# data, so that stage samples another clock domain too; the datapath's, on clk_core, does not.
SYNCHRONIZER = re.compile(r"((?<!reset)_sync|\.u_core\.u_(frontend|link)_reset_sync)\.stage1(\[\d+\])?\$")
RESET_SYNCHRONIZER = re.compile(r"_reset_sync\.stage[12]\$")
EXPECTED = {
    "synchronizer": "first stage of a two-flop synchronizer, which samples another clock domain at any phase",
    "reset release": "recovery or removal at a reset synchronizer, which takes an asynchronous reset release",
    "in reset": "a flop, a clock gate or an SRAM access whose resets were all asserted, which reach it at any phase",
}


def use_design(name):
    # bench_probe reads the grade's clocks and the part's macros from DESIGN_JSON
    if not (ROOT / name).is_file():
        raise CheckError(f"no design description {ROOT / name}")
    os.environ["DESIGN_JSON"] = name
    return bench_probe.design()


# Netlist

def write_netlist(final, out):
    out.parent.mkdir(parents=True, exist_ok=True)
    power_ratios.copy_logic(final, out)


def netlist_instances(path):
    cells = {}
    text = Path(path).read_text()
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        cells[name.lstrip("\\")] = master
    return cells


# Checks of the mode

# The timer writes each SRAM check bit by bit and under the Liberty's conditions, while the kit's
# model checks each bus as one vector under conditions of its own. Each bus keeps the largest
# limit of its bits, and the conditions are left to the model, so that every check is applied.
SRAM_CHECK = re.compile(r"^(\s*)\((SETUP|HOLD) (.*) \((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)\)$")
CONDITION = re.compile(r"\(COND \w+ (\((?:pos|neg)edge \w+(?:\[\d+\])?\))\)")

# The kit's models check every data pin of a scan flop or clock gate at all times, which the timer
# does only for the pin that the mode selects. The checks of the other pins are left out, so that
# they keep the model's zero limits: the scan data and enable pins and the lockup latches in
# functional mode, the functional data and gate enable pins in shift mode.
UNSELECTED = {
    "functional": re.compile(r"^\s*\((SETUP|HOLD) \((pos|neg)edge (SCD|SCE)\)"),
    "shift": re.compile(r"^\s*\((SETUP|HOLD) \((pos|neg)edge (D|GATE)\)"),
}
LOCKUP = re.compile(r'^  \(CELLTYPE "sg13g2_dllrq_\d+"\)')


def mode_sdf(raw, out, mode):
    folded = 0
    kept = 0
    dropped = 0
    with open(raw) as source, open(out, "w") as target:
        in_sram = False
        in_lockup = False
        limits = {}
        order = []
        for line in source:
            if line.startswith("  (CELLTYPE "):
                in_sram = line.startswith('  (CELLTYPE "RM_IHPSG13_')
                in_lockup = bool(LOCKUP.match(line))
            if in_sram:
                match = SRAM_CHECK.match(line)
                if match:
                    indent, kind, events, *values = match.groups()
                    events = re.sub(r"\[\d+\]", "", CONDITION.sub(r"\1", events))
                    key = (indent, kind, events)
                    if key not in limits:
                        order.append(key)
                        limits[key] = [float(value) for value in values]
                    else:
                        limits[key] = [max(old, float(new)) for old, new in zip(limits[key], values)]
                    folded += 1
                    continue
            elif in_lockup and mode == "functional" and re.match(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) ", line):
                dropped += 1
                continue
            elif not in_lockup and UNSELECTED[mode].match(line):
                dropped += 1
                continue
            if order:
                for indent, kind, events in order:
                    values = ":".join(f"{value:.4f}" for value in limits[(indent, kind, events)])
                    target.write(f"{indent}({kind} {events} ({values}))\n")
                    kept += 1
                limits = {}
                order = []
            target.write(line)
    if folded == 0 or dropped == 0:
        raise CheckError(f"{raw} has no SRAM checks to fold or no {mode} checks to leave out")
    print(f"{LABEL}: {out}: {folded} SRAM bit checks folded into {kept} bus checks, "
          f"{dropped} checks of pins that {mode} mode does not select left out", flush=True)


# Reset sources

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w+)_\d+$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Connectivity:
    """Instances and nets of a flat netlist, enough to find the reset that each cell waits on."""

    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            name = name.lstrip("\\")
            self.master[name] = master
            pins = {}
            for pin, nets in CONNECTION.findall(body):
                names = [net.strip() for net in nets.strip("{}").split(",")] if nets.startswith("{") else [nets.strip()]
                pins[pin] = names
                for net in names:
                    if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def source(self, net):
        # Walk back through buffers, inverters and delay cells to the cell that drives the tree
        inverted = False
        for _ in range(64):
            found = self.driver.get(net)
            if not found:
                return None
            name, _ = found
            master = self.master[name]
            if not PASSING.match(master):
                return (name, found[1], inverted)
            inverted ^= "_inv_" in master
            net = self.pins[name]["A"][0]
        return None

    def reset_of(self, name):
        nets = self.pins.get(name, {}).get("RESET_B")
        if not nets:
            return set()
        found = self.source(nets[0])
        return {found} if found and not self.master[found[0]].startswith("sg13g2_tie") else set()

    def clocked_flops(self, name):
        # Follow a clock gate's output through the clock buffers to the flops that it clocks
        flops = set()
        queue = list(self.pins[name].get("GCLK", []))
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                master = self.master[load]
                if PASSING.match(master) or master.startswith("sg13g2_slgcp"):
                    queue += [output for key in ("X", "Y", "GCLK") for output in self.pins[load].get(key, [])]
                elif pin == "CLK":
                    flops.add(load)
        return flops

    def input_flops(self, name, depth=8):
        # The flops in an SRAM's input cone, a few cells deep
        flops = set()
        frontier = [net for pin, nets in self.pins[name].items()
                    if pin.startswith(("A_", "B_")) and "BIST" not in pin and "CLK" not in pin and "DOUT" not in pin
                    for net in nets]
        seen = set()
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                cell, _ = self.driver[net]
                if "RESET_B" in self.pins[cell]:
                    flops.add(cell)
                elif self.master[cell].startswith("sg13g2_") and not self.master[cell].startswith("sg13g2_tie"):
                    following += [net for pin, nets in self.pins[cell].items()
                                  if pin not in OUTPUT_PINS for net in nets]
            frontier = following
        return flops

    def resets(self, name):
        """Return the reset sources that must all be asserted for the cell's violations to be harmless."""
        master = self.master.get(name, "")
        if master.startswith("sg13g2_slgcp"):
            cells = self.clocked_flops(name)
        elif master.startswith("RM_IHPSG13_"):
            cells = self.input_flops(name)
        else:
            cells = {name}
        sources = set()
        for cell in cells:
            found = self.reset_of(cell)
            if not found:
                return set()
            sources |= found
        return sources


def reset_probe(connectivity, scope):
    """Return the probe text that reports every reset source of the netlist."""
    sources = {}
    for name, pins in connectivity.pins.items():
        if "RESET_B" in pins:
            for source in connectivity.reset_of(name):
                sources[source[:2]] = True
    if not sources:
        raise CheckError("no reset source found in the netlist")
    lines = ["\n    // Report each reset source of the netlist\n"]
    for name, pin in sorted(sources):
        path = f"{scope}.\\{name} .{pin}"
        lines.append(f"    always @({path})\n        $display(\"PROBE reset {name} %b %0.3f\", {path}, $realtime);\n")
    return "".join(lines)


def reset_history(lines):
    history = {}
    for words in bench_probe.probe_values(lines, "reset"):
        if len(words) != 3:
            raise CheckError(f"cannot read the reset report {' '.join(words)}")
        history.setdefault(words[0], []).append((float(words[2]), words[1]))
    return history


def asserted(history, source, time_ns):
    name, _, inverted = source
    value = "x"
    for when, level in history.get(name, []):
        if when > time_ns:
            break
        value = level
    if value == "x":
        return True
    return (value == "1") == inverted


# SDF coverage

def sdf_instances(path):
    """Return the instances with a CELL entry and the number of entries of each kind."""
    instances = set()
    counts = {"IOPATH": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0}
    checks = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD)\s")
    with open(path) as sdf:
        for line in sdf:
            match = re.match(r"^\s*\(INSTANCE\s+([^)]*)\)", line)
            if match:
                instances.add(match.group(1).replace("\\", ""))
            elif "(IOPATH" in line:
                counts["IOPATH"] += 1
            elif "(INTERCONNECT" in line:
                counts["INTERCONNECT"] += 1
            elif checks.match(line):
                counts["TIMINGCHECK"] += 1
    return instances, counts


def check_sdf(sdf, netlist):
    """Every cell with a timing arc has its entry, and the wires have theirs."""
    instances, counts = sdf_instances(sdf)
    cells = netlist_instances(netlist)
    missing = {}
    arcless = 0
    for name, master in cells.items():
        if name in instances:
            continue
        if ARCLESS.match(master):
            arcless += 1
        else:
            missing.setdefault(master, []).append(name)
    print(f"{LABEL}: {sdf}: {len(instances)} cells of {len(cells)} in the netlist, {arcless} without arcs left out; "
          f"{counts['IOPATH']} IOPATH, {counts['INTERCONNECT']} INTERCONNECT, {counts['TIMINGCHECK']} timing checks",
          flush=True)
    problems = [f"{len(names)} {master} cells have no entry, such as {names[0]}" for master, names in sorted(missing.items())]
    for kind, count in counts.items():
        if count == 0:
            problems.append(f"no {kind} entries")
    return problems


def sdf_self_test(sdf, netlist, work):
    # Drop the first flop's cell entry and every wire in a copy, which must fail
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "broken.sdf"
    text = Path(sdf).read_text()
    match = re.search(r"\n \(CELL\n  \(CELLTYPE \"sg13g2_sdfrbp\w*\"\)\n.*?\n \)", text, re.S)
    if not match:
        raise CheckError(f"{sdf} has no scan flop entry to drop")
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"^\s*\(INTERCONNECT .*\n", "", text, flags=re.M)
    broken.write_text(text)
    problems = check_sdf(broken, netlist)
    for problem in problems:
        print(f"{LABEL}: self-test caught: {problem}")
    if len(problems) < 2:
        print(f"{LABEL}: sdf self-test FAIL, the dropped flop or the dropped wires passed")
        return False
    print(f"{LABEL}: sdf self-test PASS")
    return True


# Simulator reports

ANNOTATION = re.compile(r"^SDF annotation: cells (\d+) of (\d+), missing (\d+), other type (\d+); paths (\d+) of (\d+); "
                        r"wires (\d+) of (\d+), unresolved (\d+); checks (\d+) of (\d+); parse errors (\d+); "
                        r"entries left out (\d+)$")


def annotation(lines):
    """Return the hook's annotation summary and the problems in it."""
    summary = [line for line in lines if line.startswith("SDF annotation: ")]
    if len(summary) != 1:
        return None, [f"{len(summary)} SDF annotation summaries in the log, expected one"]
    match = ANNOTATION.match(summary[0])
    if not match:
        return summary[0], [f"cannot read the annotation summary: {summary[0]}"]
    (cells, cell_total, missing, other, paths, path_total, wires, wire_total, unresolved, checks, check_total,
     errors, left_out) = (int(value) for value in match.groups())
    problems = []
    if missing or other or cells != cell_total:
        problems.append(f"{cell_total - cells} of {cell_total} SDF cells not matched in the netlist")
    if paths != path_total or wires != wire_total or unresolved:
        problems.append(f"{path_total - paths} paths and {wire_total - wires} wires not applied")
    if checks != check_total:
        problems.append(f"{check_total - checks} timing checks not applied")
    if errors or left_out:
        problems.append(f"{errors} SDF parse errors, {left_out} entries left out")
    if paths == 0 or wires == 0:
        problems.append("no path or no wire delay applied")
    return summary[0], problems


def classify(fields, scope, connectivity, history):
    time_ps, instance, cell, check = fields[:4]
    if check in ("$setup", "$hold") and SYNCHRONIZER.search(instance):
        return "synchronizer"
    if check in ("$recovery", "$removal") and RESET_SYNCHRONIZER.search(instance):
        return "reset release"
    if connectivity and history and instance.startswith(scope + "."):
        sources = connectivity.resets(instance[len(scope) + 1:])
        if sources and all(asserted(history, source, int(time_ps) / 1000) for source in sources):
            return "in reset"
    return None


def violations(report, scope, connectivity, history):
    """Split the timing check table into expected and unexpected rows."""
    path = Path(report)
    if not path.is_file():
        raise CheckError(f"no timing check table {report}")
    rows = path.read_text().splitlines()
    if not rows or not rows[0].startswith("# time_ps\tinstance"):
        raise CheckError(f"{report} has no header")
    expected = {}
    unexpected = []
    for row in rows[1:]:
        if not row.strip():
            continue
        fields = row.split("\t")
        if len(fields) != 8:
            raise CheckError(f"cannot read timing check row: {row}")
        reason = classify(fields, scope, connectivity, history)
        if reason:
            expected[reason] = expected.get(reason, 0) + 1
        else:
            unexpected.append(fields)
    return expected, unexpected


def describe(fields):
    time_ps, instance, cell, check, reference, event, limit, short = fields
    return f"{check} at {int(time_ps) / 1000:.3f} ns in {instance} ({cell}), limit {limit} ps, short by {short} ps"


# Runs

def judge(result, lines, report, scope, connectivity):
    summary, problems = annotation(lines)
    result["annotation"] = summary
    result["problems"] += problems
    history = reset_history(lines) if connectivity else {}
    if connectivity and not history:
        result["problems"].append("the probe reported no reset source")
    expected, unexpected = violations(report, scope, connectivity, history)
    result["expected_violations"] = expected
    result["violations"] = len(unexpected)
    for reason, count in expected.items():
        print(f"{LABEL}: {result['run']}: {count} expected violations, {EXPECTED[reason]}", flush=True)
    for fields in unexpected[:20]:
        print(f"{LABEL}: {result['run']}: violation: {describe(fields)}", flush=True)
    if unexpected:
        result["problems"].append(f"{len(unexpected)} timing check violations, the first {describe(unexpected[0])}")


def finish_run(result, out, started):
    result["seconds"] = round(time.time() - started)
    result["passed"] = not result["problems"]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(result, indent=1) + "\n")
    verdict = "PASS" if result["passed"] else "FAIL"
    print(f"{LABEL}: {result['run']}: {verdict} in {result['seconds']} s", flush=True)
    for problem in result["problems"]:
        print(f"{LABEL}: {result['run']}: {problem}", flush=True)
    return result["passed"]


def simulator_environment(sdf, scope, corner, report):
    os.environ.update(SDF_FILE=str(Path(sdf).resolve()), SDF_SCOPE=scope, SDF_DELAYS=DELAYS[corner],
                      TIMING_REPORT=str(Path(report).resolve()))
    Path(report).unlink(missing_ok=True)


def bench_plusargs(design, case):
    for line in design["bench"]["plusargs"]:
        words = line.split()
        if words and words[0] == f"+test={case}":
            return words
    raise CheckError(f"no plusarg line of the bench names +test={case}")


def run_bench(args):
    design = use_design(args.design)
    work = Path(args.work)
    name = f"{args.corner}_{args.grade}_{args.case}"
    result = {"run": name, "part": os.environ.get("PART", "dpp_chip"), "corner": args.corner, "grade": args.grade,
              "case": args.case, "problems": []}
    started = time.time()
    report = work / f"{args.case}.violations.tsv"
    scope = f"{bench_probe.PROBE_TOP}.bench.dut"
    simulator_environment(args.sdf, scope, args.corner, report)
    plusargs = bench_plusargs(design, args.case) + [f"+output_delay_ns={OUTPUT_VALID_NS}"]
    result["plusargs"] = " ".join(plusargs)
    connectivity = Connectivity(args.netlist)
    body = reset_probe(connectivity, "bench.dut")
    vcd = None
    if args.vcd:
        vcd = (work / f"{args.case}.vcd").resolve()
        vcd.unlink(missing_ok=True)
        vcd.with_suffix(".vcd.gz").unlink(missing_ok=True)
        plusargs = plusargs + [f"+vcd_file={vcd}"]
        body = power_ratios.PROBE_BODY + body
    try:
        lines = bench_probe.run(args.simulator, work, args.case, [Path(args.netlist).resolve()], body, plusargs, LABEL,
                                timeout=TIMEOUT_S)
        if vcd:
            result["window"], result["vcd_mb"], result["vcd_gz_mb"] = dump_window(lines, vcd)
        judge(result, lines, report, scope, connectivity)
    except CheckError as error:
        result["problems"].append(str(error).splitlines()[0])
        log_path = work / f"{args.case}.log"
        lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
        for line in [line for line in lines if line.startswith("ERROR")][:5]:
            print(f"{LABEL}: {name}: {line}", flush=True)
        if report.is_file():
            try:
                judge(result, lines, report, scope, connectivity)
            except CheckError as problem:
                result["problems"].append(str(problem))
    return finish_run(result, Path(args.result), started)


def dump_window(lines, vcd):
    # The dump must cover the bench's measurement window, as the power check takes it
    start, end = power_ratios.window_dump(lines, vcd, vcd.stem)
    size = vcd.stat().st_size
    print(f"{LABEL}: window {start:.3f} to {end:.3f} ns dumped to {vcd}, {size >> 20} MB", flush=True)

    # Compress the dump, which the timer's read_vcd takes as it is
    packed = vcd.with_suffix(".vcd.gz")
    packed.unlink(missing_ok=True)
    if subprocess.run(["gzip", "-1", str(vcd)]).returncode != 0 or not packed.is_file():
        raise CheckError(f"cannot compress {vcd}")
    print(f"{LABEL}: compressed to {packed}, {packed.stat().st_size >> 20} MB", flush=True)
    return [start, end], size >> 20, packed.stat().st_size >> 20


# Refit load bench on the netlist

# The bench watches five registers inside the datapath by their RTL path. A shell named dpp_chip
# holds the renamed netlist and gives those paths from the registers' outputs.
TAPS = {
    "history": {"start_onehot": 8, "start_count": 8},
    "baseline": {"bank_enable": 8, "last": 0},
}
DIVIDER_TAPS = {"result_onehot": 8}


def shell_source(netlist_text, ports, words, netlist_scope, probe):
    def flop(path, bit):
        index = f"[{bit}]" if bit is not None else ""
        name = f"u_core.u_datapath.{path}{index}$_DFF_PN0_"
        if f"\\{name} " not in netlist_text:
            raise CheckError(f"the netlist has no register {name} for the refit bench")
        return f"{netlist_scope}.\\{name} .Q"

    def taps(unit, signals, extra=""):
        lines = [f"module refit_taps_{unit};\n", extra]
        for signal, width in signals.items():
            path = f"{'u_baseline.u_divider' if signal in DIVIDER_TAPS else 'u_' + unit}.{signal}"
            if width:
                lines.append(f"    logic [{width - 1}:0] {signal};\n")
                lines += [f"    assign {signal}[{bit}] = {flop(path, bit)};\n" for bit in range(width)]
            else:
                lines.append(f"    logic {signal};\n    assign {signal} = {flop(path, None)};\n")
        lines.append("endmodule\n\n")
        return "".join(lines)

    names = ", ".join(name for _, _, name in ports)
    declarations = "".join(f"    {direction} {width}{name};\n" for direction, width, name in ports)
    return ("// Generated by timed_sim.py: the final netlist under the name dpp_chip, with refit taps\n"
            "`timescale 1ns / 1ps\n\n"
            f"module dpp_chip ({names});\n{declarations}\n"
            "    dpp_chip_final netlist (.*);\n    refit_taps_core u_core ();\n"
            f"{probe}\nendmodule\n\n"
            "module refit_taps_core;\n    refit_taps_datapath u_datapath ();\nendmodule\n\n"
            "module refit_taps_datapath;\n    refit_taps_history u_history ();\n"
            "    refit_taps_baseline u_baseline ();\nendmodule\n\n"
            + taps("history", TAPS["history"], f"    localparam int WORDS = {words};\n")
            + taps("baseline", dict(TAPS["baseline"], **DIVIDER_TAPS)))


def read_ports(netlist_text):
    header = re.search(r"^module dpp_chip \((.*?)\);", netlist_text, re.S | re.M)
    if not header:
        raise CheckError("the netlist has no module dpp_chip")
    names = sorted(name.strip() for name in header.group(1).split(","))
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", netlist_text, re.M)
    if sorted(name for _, _, name in ports) != names:
        raise CheckError("the netlist's port declarations do not match its header")
    return [(direction, width, name) for direction, width, name in ports]


def run_refit_load(args):
    design = use_design(args.design)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    name = f"{args.corner}_{args.grade}_refit_load"
    result = {"run": name, "part": os.environ.get("PART", "dpp_chip"), "corner": args.corner, "grade": args.grade,
              "case": "refit_load", "problems": []}
    started = time.time()

    # Rename the netlist and write the shell
    text = Path(args.netlist).read_text()
    ports = read_ports(text)
    renamed = work / "netlist_final.v"
    renamed.write_text(re.sub(r"^module dpp_chip \(", "module dpp_chip_final (", text, count=1, flags=re.M))
    words = int(re.search(r"_1P_(\d+)x", design["macros"][0]).group(1))
    shell = work / "refit_shell.sv"
    connectivity = Connectivity(args.netlist)
    shell.write_text(shell_source(text, ports, words, "refit_load_tb.dut.netlist", reset_probe(connectivity, "netlist")))

    defines = [f"+define+{key}={value}" for key, value in design.get("defines", {}).items()]
    period = design["clocks"][0]["period_ns"]
    files = defines + [str(path) for path in bench_probe.model_files()] + [str(renamed), str(shell),
                                                                           str(ROOT / "tests" / "refit_load_tb.sv")]
    files.append(f"+period_ns={period}")
    file_list = work / "refit_load.f"
    file_list.write_text("".join(f"{entry}\n" for entry in files))
    report = work / "refit_load.violations.tsv"
    simulator_environment(args.sdf, "refit_load_tb.dut.netlist", args.corner, report)
    log_path = work / "refit_load.log"
    print(f"{LABEL}: simulating refit_load at {period} ns", flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(args.simulator.split() + [str(file_list), "refit_load_tb"], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = None
        result["problems"].append(f"ran over {TIMEOUT_S} s")
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("refit_load: ") and ("worst" in line or "refits" in line):
            print(f"{LABEL}: {line}", flush=True)
    if status is not None and (status != 0 or "TEST PASS" not in lines):
        result["problems"].append(f"the bench did not pass (exit {status}), see {log_path}")
        for line in [line for line in lines if line.startswith("ERROR")][:5]:
            print(f"{LABEL}: {name}: {line}", flush=True)
    try:
        judge(result, lines, report, "refit_load_tb.dut.netlist", connectivity)
    except CheckError as error:
        result["problems"].append(str(error))
    return finish_run(result, Path(args.result), started)


# Scan shift

def run_scan(args):
    work = Path(args.work)
    name = f"{args.corner}_scan_shift"
    result = {"run": name, "part": os.environ.get("PART", "dpp_chip"), "corner": args.corner, "grade": "20 MHz",
              "case": "scan_shift", "problems": []}
    started = time.time()
    report = work / "scan_shift.violations.tsv"
    work.mkdir(parents=True, exist_ok=True)
    simulator_environment(args.sdf, "scan_shift_tb.dut", args.corner, report)
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift_check.py"), "--netlist", args.netlist,
               "--chains", args.chains, "--work", str(work), "--simulator", args.simulator]
    status = subprocess.run(command, cwd=ROOT, timeout=TIMEOUT_S).returncode
    if status != 0:
        result["problems"].append(f"the scan shift check failed (exit {status})")
    log_path = work / "simulation.log"
    lines = log_path.read_text(errors="replace").splitlines() if log_path.is_file() else []
    try:
        judge(result, lines, report, "scan_shift_tb.dut", None)
    except CheckError as error:
        result["problems"].append(str(error))
    return finish_run(result, Path(args.result), started)


# Self-test

def slow_history(sdf, out, delay):
    """Copy the SDF with every history SRAM's clock-to-output set to delay ns."""
    changed = 0
    instances = set()
    with open(sdf) as source, open(out, "w") as target:
        instance = ""
        for line in source:
            match = re.match(r"^\s*\(INSTANCE\s+([^)]*)\)", line)
            if match:
                instance = match.group(1).replace("\\", "")
            if re.search(r"u_history\..*u_sram\.u_macro$", instance) and "(IOPATH A_CLK A_DOUT" in line:
                line = re.sub(r"\(-?[\d.]+:-?[\d.]+:-?[\d.]+\)", f"({delay:.4f}:{delay:.4f}:{delay:.4f})", line)
                changed += 1
                instances.add(instance)
            target.write(line)
    if changed == 0:
        raise CheckError(f"{sdf} has no history SRAM clock-to-output to change")
    print(f"{LABEL}: self-test, {changed} clock-to-output paths of {len(instances)} history SRAMs set to {delay:.3f} ns",
          flush=True)


def run_selftest(args):
    design = use_design(args.design)
    period = design["clocks"][0]["period_ns"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    slow = work / "slow_history.sdf"
    slow_history(args.sdf, slow, 2 * period + 1.0)
    args.sdf = str(slow)
    args.vcd = False
    if run_bench(args):
        print(f"{LABEL}: self-test FAIL, the history SRAMs read past two core periods passed")
        return False

    # Only a bench failure or a violation counts, not a run that could not be judged
    result = json.loads(Path(args.result).read_text())
    caught = [problem for problem in result["problems"]
              if "did not pass" in problem or "timing check violations" in problem]
    if not caught or not result.get("annotation"):
        print(f"{LABEL}: self-test FAIL, the run failed for another reason: {'; '.join(result['problems'])}")
        return False
    print(f"{LABEL}: self-test PASS, the slow history SRAMs were caught: {caught[0]}")
    return True


def judge_self_test(log, report, netlist, work):
    """A clean run must pass, and the same run with an unapplied check or a stray violation must fail."""
    work.mkdir(parents=True, exist_ok=True)
    lines = Path(log).read_text(errors="replace").splitlines()
    rows = Path(report).read_text().splitlines()
    connectivity = Connectivity(netlist)
    scope = f"{bench_probe.PROBE_TOP}.bench.dut"
    flop = next(name for name, master in sorted(connectivity.master.items()) if master.startswith("sg13g2_sdfrbp")
                and "sync" not in name)
    end = max(float(words[2]) for words in bench_probe.probe_values(lines, "reset"))
    stray = f"{int(end * 1000) + 1000}\t{scope}.{flop}\tsg13g2_sdfrbp_1\t$setup\t0\t0\t300\t10"
    summary = next(line for line in lines if line.startswith("SDF annotation: "))
    unapplied = re.sub(r"checks (\d+) of", lambda match: f"checks {int(match.group(1)) - 1} of", summary)
    cases = {
        "clean": (lines, rows, True),
        "unapplied check": ([unapplied if line == summary else line for line in lines], rows, False),
        "stray violation": (lines, rows + [stray], False),
    }
    passed = True
    for name, (case_lines, case_rows, clean) in cases.items():
        table = work / f"{name.replace(' ', '_')}.tsv"
        table.write_text("\n".join(case_rows) + "\n")
        result = {"run": f"self-test {name}", "problems": []}
        judge(result, case_lines, table, scope, connectivity)
        if bool(result["problems"]) == clean:
            print(f"{LABEL}: judge self-test FAIL, the {name} case gave {result['problems'] or 'no problem'}")
            passed = False
        else:
            print(f"{LABEL}: judge self-test: the {name} case {'passed' if clean else 'was caught'}")
    print(f"{LABEL}: judge self-test {'PASS' if passed else 'FAIL'}")
    return passed


# Summary

def write_summary(args):
    rows = []
    for path in sorted(Path(args.results).glob("*.json")):
        rows.append(json.loads(path.read_text()))
    if not rows:
        raise CheckError(f"no run results in {args.results}")
    order = {"typ": 0, "slow": 1, "fast": 2}
    rows.sort(key=lambda row: (row["part"], order.get(row["corner"], 9), str(row["grade"]), row["case"]))
    table = [f"{'Part':<11} {'Corner':<6} {'Clocks':<7} {'Case':<13} {'Wall (s)':>8}  {'Result':<6} "
             f"{'Violations':>10}  Notes"]
    failed = 0
    for row in rows:
        notes = "; ".join(row["problems"])
        expected = ", ".join(f"{count} {reason}" for reason, count in sorted(row.get("expected_violations", {}).items()))
        if expected:
            notes = (notes + "; " if notes else "") + f"expected: {expected}"
        if "window" in row:
            notes = (notes + "; " if notes else "") + \
                f"window {row['window'][0]:.0f}-{row['window'][1]:.0f} ns, VCD {row['vcd_mb']} MB ({row['vcd_gz_mb']} MB packed)"
        failed += not row["passed"]
        grade = f"{row['grade']} MHz" if str(row["grade"]).isdigit() else row["grade"]
        table.append(f"{row['part']:<11} {row['corner']:<6} {grade:<7} {row['case']:<13} {row['seconds']:>8}  "
                     f"{'pass' if row['passed'] else 'FAIL':<6} {row.get('violations', '-'):>10}  {notes}")
    table.append("")
    table.append(f"{len(rows) - failed} passed, {failed} failed")
    text = "\n".join(table) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Bench runs on the final netlist with SDF delays and timing checks.")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy the final netlist without its physical-only cells")
    netlist.add_argument("--final", required=True)
    netlist.add_argument("--out", required=True)

    mode = commands.add_parser("mode-sdf", help="fit the timer's checks to the kit's models in one mode")
    mode.add_argument("--raw", required=True)
    mode.add_argument("--out", required=True)
    mode.add_argument("--mode", required=True, choices=sorted(UNSELECTED))

    sdf = commands.add_parser("check-sdf", help="check that an SDF covers the netlist's cells and wires")
    sdf.add_argument("--sdf", required=True)
    sdf.add_argument("--netlist", required=True)
    sdf.add_argument("--self-test", action="store_true", help="drop a flop and the wires in a copy, which must fail")
    sdf.add_argument("--work", default=str(ROOT / "build" / "timed" / "selftest"))

    for command in ("bench", "refit-load", "scan", "selftest"):
        run = commands.add_parser(command)
        run.add_argument("--corner", required=True, choices=sorted(DELAYS))
        run.add_argument("--sdf", required=True)
        run.add_argument("--netlist", required=True)
        run.add_argument("--work", required=True)
        run.add_argument("--result", required=True, help="JSON file of the run's result")
        run.add_argument("--simulator", required=True,
                         help="simulator command with SDF, given FILE_LIST TOP and SDF_FILE, SDF_SCOPE, SDF_DELAYS "
                              "and TIMING_REPORT in the environment")
        if command == "scan":
            run.add_argument("--chains", required=True)
        else:
            run.add_argument("--grade", required=True, choices=["120", "150"])
            run.add_argument("--design", required=True, help="design description of the part and grade")
        if command in ("bench", "selftest"):
            run.add_argument("--case", required=True)
            run.add_argument("--vcd", action="store_true", help="dump the chip over the measurement window")

    judged = commands.add_parser("judge-selftest", help="a clean run's log and table with a fault added must fail")
    judged.add_argument("--log", required=True)
    judged.add_argument("--report", required=True)
    judged.add_argument("--netlist", required=True)
    judged.add_argument("--work", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--results", required=True)
    summary.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "netlist":
            write_netlist(Path(args.final), Path(args.out))
            passed = True
        elif args.command == "mode-sdf":
            mode_sdf(args.raw, args.out, args.mode)
            passed = True
        elif args.command == "check-sdf":
            if args.self_test:
                passed = sdf_self_test(args.sdf, args.netlist, Path(args.work))
            else:
                problems = check_sdf(args.sdf, args.netlist)
                for problem in problems:
                    print(f"{LABEL}: {problem}")
                passed = not problems
                print(f"{LABEL}: SDF coverage {'PASS' if passed else 'FAIL'}")
        elif args.command == "bench":
            passed = run_bench(args)
        elif args.command == "refit-load":
            passed = run_refit_load(args)
        elif args.command == "scan":
            passed = run_scan(args)
        elif args.command == "selftest":
            passed = run_selftest(args)
        elif args.command == "judge-selftest":
            passed = judge_self_test(args.log, args.report, args.netlist, Path(args.work))
        else:
            passed = write_summary(args)
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
