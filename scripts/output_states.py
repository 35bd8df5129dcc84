#!/usr/bin/env python3
# Known outputs after the power-up reset

import argparse
import re
import sys
from pathlib import Path

import bench_probe
from bench_probe import CheckError

LABEL = "output states"

# Outputs of the chip's top, watched from the first rst_n release on. A control output must
# be known in every host cycle, a data output only while the control output beside it is 1.
CONTROL_OUTPUTS = ["host_evt_valid"]
DATA_OUTPUTS = {"host_evt_data": "host_evt_valid"}


def top_outputs():
    top = bench_probe.design()["top"]
    for name in bench_probe.design()["files"]:
        text = (bench_probe.ROOT / name).read_text()
        header = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.M | re.S)
        if header:
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    raise CheckError(f"no module {top} in the design's files")


def check_output_lists():
    outputs = top_outputs()
    if not outputs:
        raise CheckError("no output port found in the top module")
    watched = CONTROL_OUTPUTS + list(DATA_OUTPUTS)
    unwatched = [name for name in outputs if name not in watched]
    stale = [name for name in watched if name not in outputs]
    if unwatched:
        raise CheckError(f"outputs neither control nor data here: {', '.join(unwatched)}")
    if stale:
        raise CheckError(f"watched outputs that the top does not have: {', '.join(stale)}")
    print(f"{LABEL}: control outputs {', '.join(CONTROL_OUTPUTS)}, data outputs "
          f"{', '.join(f'{data} (while {valid})' for data, valid in DATA_OUTPUTS.items())}", flush=True)


def probe_body():
    unknown_terms = [f"$isunknown(bench.{name})" for name in CONTROL_OUTPUTS]
    unknown_terms += [f"(bench.{valid} === 1'b1 && $isunknown(bench.{data}))" for data, valid in DATA_OUTPUTS.items()]
    shown = CONTROL_OUTPUTS + list(DATA_OUTPUTS)
    lines = [
        "    bit      started = 1'b0;",
        "    realtime release_ns = -1.0;",
        "    longint  checked = 0;",
        "    longint  unknown = 0;",
        "",
        "    // Start at the first rst_n release, after the power-up reset",
        "    always @(posedge bench.rst_n) begin",
        "        if ($realtime > 0 && !started) begin",
        "            started = 1'b1;",
        "            release_ns = $realtime;",
        "        end",
        "    end",
    ]
    for name in shown:
        lines += [
            "",
            f"    // Time from which {name} has stayed known",
            f"    realtime known_{name} = -1.0;",
            f"    always @(bench.{name}) begin",
            f"        if ($isunknown(bench.{name}))",
            f"            known_{name} = -1.0;",
            f"        else if (known_{name} < 0)",
            f"            known_{name} = $realtime;",
            "    end",
        ]
    lines += [
        "",
        "    // Sample mid-cycle, where the bench's host also reads the link",
        "    always @(negedge bench.clk_host) begin",
        "        if (started) begin",
        "            checked++;",
        "            if (" + "\n                || ".join(unknown_terms) + ") begin",
        "                unknown++;",
        "                if (unknown <= 5)",
        '                    $display("PROBE unknown %0.1f ns' + "".join(f" {name} %b" for name in shown) + '", $realtime,',
        "                             " + ", ".join(f"bench.{name}" for name in shown) + ");",
        "            end",
        "        end",
        "    end",
        "",
        "    final begin",
        '        $display("PROBE release %0.1f", release_ns);',
    ]
    lines += [f'        $display("PROBE known {name} %0.1f", known_{name});' for name in shown]
    lines += [
        '        $display("PROBE outputs %0d %0d", checked, unknown);',
        "    end",
    ]
    return "\n".join(lines) + "\n"


def probe_time(lines, key, name, output=None):
    values = [words[-1] for words in bench_probe.probe_values(lines, key)
              if len(words) == (2 if output else 1) and (output is None or words[0] == output)]
    try:
        (value,) = values
        return float(value)
    except ValueError:
        raise CheckError(f"{name}: the probe printed no readable {key} time {output or ''}")


def measure(simulator, work, name, sources, test):
    lines = bench_probe.run(simulator, work, name, sources, probe_body(),
                            [f"+test={test}", "+power_up=functional"], LABEL, require_pass=False)
    totals = bench_probe.probe_values(lines, "outputs")
    if len(totals) != 1 or len(totals[0]) != 2 or not all(word.isdigit() for word in totals[0]):
        raise CheckError(f"{name}: the probe printed no readable totals")
    checked, unknown = (int(word) for word in totals[0])
    if checked == 0:
        raise CheckError(f"{name}: no host cycle was checked")
    release = probe_time(lines, "release", name)
    if release <= 0:
        raise CheckError(f"{name}: rst_n was never released")
    print(f"{LABEL}: {name}: rst_n released at {release:.1f} ns", flush=True)

    # Report when each output became known for good, against the release
    for output in CONTROL_OUTPUTS + list(DATA_OUTPUTS):
        known = probe_time(lines, "known", name, output)
        if known < 0:
            print(f"{LABEL}: {name}: {output} unknown at the end of the run", flush=True)
            if output in CONTROL_OUTPUTS:
                unknown = max(unknown, 1)
        else:
            offset = known - release
            side = "before" if offset <= 0 else "after"
            print(f"{LABEL}: {name}: {output} known from {known:.1f} ns, "
                  f"{abs(offset):.1f} ns {side} the release", flush=True)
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
    parser = argparse.ArgumentParser(description="Four-state bench run of the RTL and a netlist, watching the outputs after a functional power-up.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--test", default="registers", help="bench run")
    parser.add_argument("--work", default=str(bench_probe.ROOT / "build" / "targets" / "output_states"))
    parser.add_argument("--self-test", action="store_true",
                        help="remove the link resets in a copy and pass only if the check then fails")
    args = parser.parse_args()
    work = Path(args.work)

    try:
        check_output_lists()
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
