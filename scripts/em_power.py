#!/usr/bin/env python3
# Power of each instance at full load, for the core grid's current analysis

import argparse
import sys
from pathlib import Path

import power_ratios
from bench_probe import CheckError

LABEL = "em-power"


def main():
    parser = argparse.ArgumentParser(description="Each instance's power from a full-load dump at one corner, "
                                                 "as the power reports compute it, for the grid's currents.")
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--vcd", required=True, help="full-load dump over the bench window")
    parser.add_argument("--corner", required=True, choices=list(power_ratios.CORNERS))
    parser.add_argument("--spef", required=True, help="the corner's parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    parser.add_argument("--work", required=True, help="folder for the report")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the power report")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.vcd, args.spef, args.sdc):
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        netlist = work / "netlist.v"
        power_ratios.copy_logic(Path(args.netlist), netlist)
        options = argparse.Namespace(netlist=str(netlist), sdc=args.sdc, spef=args.spef, corners=[args.corner],
                                     scope=power_ratios.SCOPE, timeout=args.timeout, breakdown=True)
        result = power_ratios.report(options, work, "full_load", Path(args.vcd).resolve(), args.corner,
                                     f".{args.corner}")
        if result["share"] < power_ratios.MIN_ANNOTATED_PCT:
            raise CheckError(f"only {result['share']:.1f}% of pins have activity from {args.vcd}")
        instances = work / f"full_load.{args.corner}.instances"
        if not instances.is_file() or instances.stat().st_size == 0:
            raise CheckError(f"the report wrote no instance power to {instances}")
    except CheckError as error:
        print(f"{LABEL}: FAIL, cannot run: {error}")
        sys.exit(1)

    print(f"{LABEL}: {args.corner} corner, standard cells {result['standard']:.3f} mW, SRAMs {result['macro']:.3f} mW, "
          f"pads {result['pad']:.3f} mW; instance power in {instances}")


if __name__ == "__main__":
    main()
