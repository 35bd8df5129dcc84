#!/usr/bin/env python3
# Full-load activity dump

import argparse
import sys
from pathlib import Path

import bench_probe
import power_ratios
from bench_probe import CheckError

LABEL = "full-load-vcd"


def main():
    parser = argparse.ArgumentParser(description="Dump the final netlist's activity over the full-load bench window.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given FILE_LIST TOP")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--out", required=True, help="VCD to write")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"netlist {args.netlist} does not exist")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        vcd = Path(args.out).resolve()
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)

        # Simulate the netlist without the cells that have no model
        netlist = work / "netlist.v"
        power_ratios.copy_logic(Path(args.netlist), netlist)
        period = bench_probe.design()["clocks"][0]["period_ns"]
        print(f"{LABEL}: {args.netlist}, clk_core at {period} ns", flush=True)
        lines = bench_probe.run(args.simulator, work, power_ratios.FULL_LOAD, [netlist], power_ratios.PROBE_BODY,
                                [f"+test={power_ratios.FULL_LOAD}", f"+vcd_file={vcd}"], LABEL,
                                timeout=args.timeout)

        # Check that the dump covers the bench window
        start, end = power_ratios.window_dump(lines, vcd, power_ratios.FULL_LOAD)
    except CheckError as error:
        print(f"{LABEL}: FAIL, {error}")
        sys.exit(1)

    print(f"{LABEL}: window {start:.0f} to {end:.0f} ns, {vcd.stat().st_size >> 20} MB written to {vcd}")


if __name__ == "__main__":
    main()
