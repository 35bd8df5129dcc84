#!/usr/bin/env python3
# Classes of the paths through clear arcs

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["launch", "source", "delay", "slack", "startpoint", "clear_flop", "endpoint", "kind",
           "endpoint_resets", "startpoint_clock", "endpoint_clock"]
DOMAINS = ("frontend", "datapath", "link")
RST_N_FAMILY = ("rst_n", "core", "adc", "host")
JUDGED_KINDS = ("flop", "gate", "sram", "reset")
SCAN_KINDS = ("scan", "lockup")
OUTPUT_KINDS = ("port", "open")
WORST_PATHS = 5
LEGEND = [
    "Each row is the worst path to one endpoint from a reset source through a clear or preset arc of a",
    "flop that the source resets. Paths from the rst_n pad are grouped apart and timed against the",
    "constraints' one-period bound of rst_n; the others start at a clock, at a reset synchronizer's",
    "output. Class A: the endpoint's own reset asserts on every event that asserts the",
    "path's reset (rst_n for the rst_n pad and the per-domain synchronizers, the domain reset pulse for",
    "front end, datapath and link), so it is held in reset. Class B: it does not. B sync: the first",
    "stage of a data synchronizer. scan: scan data pins and lockup latches, which functional mode does",
    "not use. output: output ports and pins where the timing graph ends without a check.",
    "A class B endpoint fails with negative slack, or from another clock domain at any slack.",
    "B multicycle: a class B path inside one clock that an exception of the rules file gives more",
    "cycles, on an assertion that the bench runs; its setup slack is judged with those cycles added.",
    "A clock gate that feeds an SRAM counts it as held in reset by the events that the rules file says",
    "discard the SRAM's words.",
]

# Rules and exceptions, from the rules file
RULES = {"sram": [], "multicycle": []}


class CheckError(Exception):
    pass


def domain_of(source):
    """Merge a synchronizer's input gate into its output: both are that domain's reset."""
    name = source.removesuffix(" request")
    if name not in DOMAINS + RST_N_FAMILY:
        raise CheckError(f"unknown reset source '{source}'")
    return name


def load_rules(path):
    """Read the SRAM rules and the multicycle exceptions, and find each exception's assertions."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no rules file {path}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}") from None
    unknown = set(data) - set(RULES)
    if unknown:
        raise CheckError(f"{path}: unknown tables {sorted(unknown)}")
    srams = []
    for entry in data.get("sram", []):
        if set(entry) != {"cells", "discarded_by", "reason", "proof"}:
            raise CheckError(f"{path}: an sram entry needs cells, discarded_by, reason and proof: {sorted(entry)}")
        for event in entry["discarded_by"]:
            if event not in ("rst_n",) + DOMAINS:
                raise CheckError(f"{path}: unknown event '{event}' in an sram entry")
        srams.append(entry)
    exceptions = []
    for entry in data.get("multicycle", []):
        if set(entry) != {"source", "endpoints", "cycles", "reason", "assertions"}:
            raise CheckError(f"{path}: a multicycle entry needs source, endpoints, cycles, reason and assertions: {sorted(entry)}")
        domain_of(entry["source"])
        if not isinstance(entry["cycles"], int) or entry["cycles"] < 2:
            raise CheckError(f"{path}: cycles must be an integer of 2 or more, not {entry['cycles']!r}")
        proof = entry["assertions"]
        source_file = Path(proof.get("file", ""))
        if not source_file.is_file():
            raise CheckError(f"{path}: no assertion file '{source_file}'")
        text = source_file.read_text()
        for name in proof.get("names", []):
            if not re.search(rf"^\s*{re.escape(name)}\s*:\s*assert\s+property\b", text, re.MULTILINE):
                raise CheckError(f"{path}: no assertion {name} in {source_file}")
        if not proof.get("names"):
            raise CheckError(f"{path}: a multicycle entry names no assertion")
        exceptions.append(entry)
    RULES["sram"] = srams
    RULES["multicycle"] = exceptions


def sram_events(cell):
    for entry in RULES["sram"]:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in entry["cells"]):
            return set(entry["discarded_by"])
    return set()


def events_of(source):
    """Return the events that assert a reset source."""
    if source == "none":
        return set()
    if source.startswith("sram="):
        return sram_events(source.removeprefix("sram="))
    name = domain_of(source)
    return {"rst_n"} if name in RST_N_FAMILY else {"rst_n", name}


def held_by(resets):
    """Return the events on which every reset of an endpoint asserts."""
    held = None
    for source in resets.split(","):
        events = events_of(source)
        held = events if held is None else held & events
    return held or set()


def is_synchronizer_input(endpoint):
    # First stage of a two-flop data synchronizer, not of a reset synchronizer
    cell = endpoint.rsplit("/", 1)[0]
    if any(cell.startswith(f"u_core.u_{name}_reset_sync.") for name in DOMAINS + RST_N_FAMILY):
        return False
    return ".stage1" in cell and endpoint.endswith("/D")


def classify(row):
    """Return the row's group (the reset source, or the rst_n pad) and class."""
    if row["launch"] == "rst_n":
        group, launched = "rst_n pad", {"rst_n"}
    elif row["launch"] == "clock":
        group = domain_of(row["source"])
        launched = {"rst_n"} if group in RST_N_FAMILY else {group}
    else:
        raise CheckError(f"unknown launch '{row['launch']}'")
    if row["kind"] in SCAN_KINDS:
        return group, "scan"
    if row["kind"] in OUTPUT_KINDS:
        return group, "output"
    if row["kind"] not in JUDGED_KINDS:
        raise CheckError(f"unknown endpoint kind '{row['kind']}'")
    if launched <= held_by(row["endpoint_resets"]):
        return group, "A"
    if is_synchronizer_input(row["endpoint"]):
        return group, "B sync"
    if multicycle_of(row, group):
        return group, "B multicycle"
    return group, "B"


def multicycle_of(row, group):
    """Return the exception that covers a class B path inside one clock, if any."""
    if row["startpoint_clock"] in ("none", "") or row["startpoint_clock"] != row["endpoint_clock"]:
        return None
    for entry in RULES["multicycle"]:
        if entry["source"] == group and any(fnmatch.fnmatchcase(row["endpoint"], pattern)
                                            for pattern in entry["endpoints"]):
            entry["used"] = True
            return entry
    return None


def read_rows(path):
    """Read one session's rows; a missing, cut or unparsed file fails."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no rows file {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# corner ") or not lines[-1].startswith("# rows "):
        raise CheckError(f"{path} is cut or has no title and count lines")
    words = lines[0].split()
    if len(words) != 9 or words[3] != "constraints" or words[5] != "clear_arcs" or words[7] != "clocks":
        raise CheckError(f"{path}: cannot read the title line '{lines[0]}'")
    session = {"corner": words[2], "sdc": words[4], "clear_arcs": words[6], "clocks": words[8], "periods": {}}
    for item in words[8].split(","):
        name, _, period = item.partition("=")
        try:
            session["periods"][name] = float(period)
        except ValueError:
            raise CheckError(f"{path}: cannot read the clock period '{item}'") from None
    if lines[1].split("\t") != COLUMNS:
        raise CheckError(f"{path}: unexpected columns '{lines[1]}'")
    rows = []
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            raise CheckError(f"{path} line {number}: slack '{row['slack']}' is not a number") from None
        if row["delay"] not in ("max", "min"):
            raise CheckError(f"{path} line {number}: delay '{row['delay']}'")
        row["group"], row["class"] = classify(row)
        row["allowance"] = 0.0
        if row["class"] == "B multicycle":
            if row["endpoint_clock"] not in session["periods"]:
                raise CheckError(f"{path} line {number}: no period for clock '{row['endpoint_clock']}'")
            cycles = multicycle_of(row, row["group"])["cycles"]
            row["allowance"] = (cycles - 1) * session["periods"][row["endpoint_clock"]] if row["delay"] == "max" else 0.0
        rows.append(row)
    if int(lines[-1].split()[2]) != len(rows):
        raise CheckError(f"{path}: the count line says {lines[-1].split()[2]} rows, the file has {len(rows)}")
    if not rows:
        raise CheckError(f"{path}: no paths through clear or preset arcs "
                         f"(clear arcs {'on' if session['clear_arcs'] == '1' else 'off'})")
    return session, rows


def session_name(path):
    return Path(path).stem


def load(paths):
    runs = {}
    for path in paths:
        session, rows = read_rows(path)
        if session["clear_arcs"] != "1":
            raise CheckError(f"{path} was run with the clear arcs off")
        for row in rows:
            row["session"] = session_name(path)
        runs[session_name(path)] = (session, rows)
    return runs


def worst_by_endpoint(rows):
    worst = {}
    for row in rows:
        key = row["endpoint"]
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    return sorted(worst.values(), key=lambda row: row["slack"])


def slack_text(row):
    return "-" if row is None else f"{row['slack']:8.3f} {row['session']}"


def crossing(row):
    return row["startpoint_clock"] != "none" and row["startpoint_clock"] != row["endpoint_clock"]


def failing(row):
    """A class B path fails on negative slack, and on any slack where it crosses clock domains,
    because its bound there holds the arrival to a period but not to the capture edge's phase.
    A multicycle path fails on negative slack once its extra cycles are added."""
    if row["class"] == "B multicycle":
        return row["slack"] + row["allowance"] < 0
    return row["class"] == "B" and (row["slack"] < 0 or crossing(row))


def failures(runs):
    rows = [row for _, run_rows in runs.values() for row in run_rows if failing(row)]
    return worst_by_endpoint(rows)


def report(runs, title):
    rows = [row for _, run_rows in runs.values() for row in run_rows]
    lines = [title, "", *LEGEND, ""]
    lines.append("Session     Constraints                          Rows")
    for name, (session, run_rows) in sorted(runs.items()):
        lines.append(f"{name:<11} {session['sdc']:<36} {len(run_rows)}")
    lines.append("")

    classes = ("A", "B", "B multicycle", "B sync", "scan", "output")
    groups = sorted({row["group"] for row in rows})
    lines.append("Rules")
    for entry in RULES["sram"]:
        lines.append(f"  SRAM {', '.join(entry['cells'])}: words discarded by {', '.join(entry['discarded_by'])}")
        lines.append(f"       {entry['reason']}; {entry['proof']}")
    for entry in RULES["multicycle"]:
        proof = entry["assertions"]
        lines.append(f"  Multicycle {entry['cycles']} from {entry['source']} into {', '.join(entry['endpoints'])}")
        lines.append(f"       {entry['reason']}; assertions {', '.join(proof['names'])} in {proof['file']}")
    lines.append("")

    lines.append(f"{'Class':<12} {'Source':<10} {'Endpoints':>9} {'Failing':>7}  {'Worst setup (ns)':<24} "
                 f"{'Worst hold (ns)':<24}")
    for kind in classes:
        for group in groups:
            selected = [row for row in rows if row["class"] == kind and row["group"] == group]
            if not selected:
                continue
            setup = worst_by_endpoint([row for row in selected if row["delay"] == "max"])
            hold = worst_by_endpoint([row for row in selected if row["delay"] == "min"])
            count = len({row["endpoint"] for row in selected})
            failed = len({row["endpoint"] for row in selected if failing(row)})
            lines.append(f"{kind:<12} {group:<10} {count:>9} {failed:>7}  {slack_text(setup[0] if setup else None):<24} "
                         f"{slack_text(hold[0] if hold else None):<24}")
    lines.append("")

    for kind in classes:
        for group in groups:
            selected = [row for row in rows if row["class"] == kind and row["group"] == group]
            for delay, label in (("max", "setup"), ("min", "hold")):
                worst = worst_by_endpoint([row for row in selected if row["delay"] == delay])[:WORST_PATHS]
                if not worst:
                    continue
                lines.append(f"Class {kind}, {group}, worst {label} paths")
                for row in worst:
                    allowed = f" (+{row['allowance']:.3f} allowed)" if row["allowance"] else ""
                    lines.append(f"  {row['slack']:8.3f} {row['session']:<9} {row['endpoint']}{allowed} "
                                 f"({row['kind']}, reset by {row['endpoint_resets']}, {row['endpoint_clock']})")
                    lines.append(f"           from {row['startpoint']} ({row['startpoint_clock']}) through the clear arc "
                                 f"of {row['clear_flop']}")
                lines.append("")

    failed = failures(runs)
    lines.append(f"Class B endpoints with negative slack or a clock domain crossing: {len(failed)}")
    for row in failed:
        lines.append(f"  {row['slack']:8.3f} {row['delay']} {row['session']:<9} {row['group']:<10} {row['endpoint']} "
                     f"({row['startpoint_clock']} to {row['endpoint_clock']}, reset by {row['endpoint_resets']}, "
                     f"clear arc of {row['clear_flop']})")
    return "\n".join(lines) + "\n", failed


def run_check(paths, out, title):
    for entry in RULES["multicycle"]:
        entry["used"] = False
    runs = load(paths)
    for entry in RULES["multicycle"]:
        if not entry["used"]:
            raise CheckError(f"the multicycle exception for {entry['source']} into {', '.join(entry['endpoints'])} "
                             f"matches no path")
    text, failed = report(runs, title)
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
        print(f"reset paths: wrote {out}")
    return failed


def write_rows(path, session, rows):
    with open(path, "w") as file:
        file.write(f"# corner {session['corner']} constraints {session['sdc']} clear_arcs {session['clear_arcs']} "
                   f"clocks {session['clocks']}\n")
        file.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            file.write("\t".join(f"{row[column]:.3f}" if column == "slack" else row[column] for column in COLUMNS) + "\n")
        file.write(f"# rows {len(rows)}\n")


def expect_failure(label, action):
    try:
        failed = action()
    except CheckError as error:
        print(f"reset paths self-test: {label} fails as it must: {error}")
        return
    if failed:
        print(f"reset paths self-test: {label} fails as it must: {len(failed)} class B endpoints fail, "
              f"first {failed[0]['endpoint']}")
        return
    raise CheckError(f"{label} passed")


def self_test(paths, no_arcs, work, rules):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)

    # Run with the clear arcs left off
    expect_failure("the run without clear arcs", lambda: read_rows(no_arcs) and [])

    # Keep only rows that pass, which must pass
    session, rows = read_rows(paths[0])
    kept = [row for row in rows if not failing(row)]
    passing = work / "passing.tsv"
    write_rows(passing, session, kept)
    if run_check([passing], None, ""):
        raise CheckError("the rows without class B failures still fail")
    print(f"reset paths self-test: {len(kept)} rows without class B failures pass")

    # Relabel the worst domain reset endpoint of class A as reset by rst_n alone
    candidates = [row for row in kept if row["class"] == "A" and row["launch"] == "clock"
                  and row["group"] in DOMAINS and row["slack"] < 0 and row["kind"] == "flop"]
    if not candidates:
        raise CheckError("no class A endpoint of a domain reset with negative slack to relabel")
    target = min(candidates, key=lambda row: row["slack"])
    relabelled = [dict(row, endpoint_resets="core") if row is target else row for row in kept]
    path = work / "relabelled.tsv"
    write_rows(path, session, relabelled)
    print(f"reset paths self-test: {target['endpoint']} relabelled as reset by core alone")
    expect_failure("the relabelled endpoint", lambda: run_check([path], None, ""))

    # Cut the file before its count line
    cut = work / "cut.tsv"
    cut.write_text("".join(passing.read_text().splitlines(keepends=True)[:-5]))
    expect_failure("the cut file", lambda: run_check([cut], None, ""))

    # Break one slack
    lines = passing.read_text().splitlines(keepends=True)
    fields = lines[2].split("\t")
    fields[3] = "unknown"
    lines[2] = "\t".join(fields)
    broken = work / "broken.tsv"
    broken.write_text("".join(lines))
    expect_failure("the unparsed slack", lambda: run_check([broken], None, ""))

    # Leave one run out
    expect_failure("a missing run", lambda: run_check([*paths, work / "missing.tsv"], None, ""))

    # An excepted path whose slack lies past its extra cycles must fail
    saved = RULES["multicycle"]
    excepted = [row for row in rows if row["class"] == "B multicycle" and row["delay"] == "max"]
    if not excepted:
        raise CheckError("no path takes a multicycle exception to test")
    target = min(excepted, key=lambda row: row["slack"])
    beyond = [dict(row, slack=-row["allowance"] - 0.001) if row is target else row for row in rows]
    path = work / "beyond_allowance.tsv"
    write_rows(path, session, beyond)
    expect_failure(f"{target['endpoint']} past its extra cycles", lambda: run_check([path], None, ""))

    # Without the multicycle exceptions, the rows must fail where an excepted path misses one cycle
    if target["slack"] < 0:
        RULES["multicycle"] = []
        try:
            expect_failure("the rows without the multicycle exceptions", lambda: run_check(paths[:1], None, ""))
        finally:
            RULES["multicycle"] = saved
    else:
        print(f"reset paths self-test: every excepted path meets one cycle here (worst {target['slack']:.3f} ns), "
              f"so the run without the exceptions is not a bad input on this layout")

    # Without the SRAM rules, a clock gate that feeds only SRAMs and flops of its reset must fail
    saved_srams = RULES["sram"]
    RULES["sram"] = []
    try:
        expect_failure("the rows without the SRAM rules", lambda: run_check(paths[:1], None, ""))
    finally:
        RULES["sram"] = saved_srams

    # An exception whose assertion is not in its file, and one that matches no path
    good = Path(rules).read_text()
    name = saved[0]["assertions"]["names"][0]
    missing = work / "missing_assertion.toml"
    missing.write_text(good.replace(f'"{name}"', f'"{name}_gone"'))
    expect_failure("an exception whose assertion is missing", lambda: load_rules(missing) or [])
    load_rules(rules)
    others = [row for row in rows if row["group"] != saved[0]["source"]]
    unmatched = work / "unmatched.tsv"
    write_rows(unmatched, session, others)
    expect_failure("an exception that matches no path", lambda: run_check([unmatched], None, ""))
    print("reset paths self-test: passed, every bad input failed")


def main():
    parser = argparse.ArgumentParser(description="Classify the paths through clear and preset arcs that reset_paths.tcl writes")
    parser.add_argument("rows", nargs="+", help="rows files of reset_paths.tcl, one per corner and grade")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--title", default="Paths through clear and preset arcs")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--no-arcs", help="rows file of a run with the clear arcs off, for the self-test")
    parser.add_argument("--work", default="build/targets/reset_paths/selftest")
    parser.add_argument("--rules", default="constraints/reset_paths.toml", help="SRAM rules and multicycle exceptions")
    args = parser.parse_args()
    try:
        load_rules(args.rules)
        if args.self_test:
            if not args.no_arcs:
                raise CheckError("the self-test needs --no-arcs")
            self_test(args.rows, args.no_arcs, args.work, args.rules)
            return 0
        failed = run_check(args.rows, args.out, args.title)
    except CheckError as error:
        print(f"reset paths: FAILED, {error}")
        return 1
    if failed:
        print(f"reset paths: FAILED, {len(failed)} class B endpoints with negative slack or a clock domain crossing:")
        for row in failed[:20]:
            print(f"  {row['slack']:8.3f} {row['delay']} {row['session']} {row['group']} {row['endpoint']} "
                  f"({row['startpoint_clock']} to {row['endpoint_clock']})")
        if len(failed) > 20:
            print(f"  and {len(failed) - 20} more in {args.out}")
        return 1
    print("reset paths: passed, no class B endpoint with negative slack or a clock domain crossing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
