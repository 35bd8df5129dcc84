#!/usr/bin/env python3
# Scan target check

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

CHAINS = 8
BALANCE = 0.10
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"lgcp")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")


def plain(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"scan targets: no COMPONENTS section in {path}")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[plain(words[1])] = words[2]

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"scan targets: no NETS section in {path}")
    for statement in re.split(r";\s*$", section.group(1), flags=re.M):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in pins]
    return masters, nets


class Design:
    def __init__(self, masters, nets, directions):
        self.masters = masters
        self.nets = nets
        self.directions = directions
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net
        unknown = sorted({master for master in masters.values() if master not in directions})
        if unknown:
            raise SystemExit(f"scan targets: no LEF for {', '.join(unknown[:5])}")

        # Sort each net's pins into drivers and loads once
        self.drivers = {}
        self.net_loads = {}
        for net, pins in nets.items():
            kinds = [(pin, self.direction(*pin)) for pin in pins]
            self.drivers[net] = [pin for pin, kind in kinds if kind in ("OUTPUT", "PORT")]
            self.net_loads[net] = [pin for pin, kind in kinds if kind == "INPUT"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.directions[self.masters[inst]].get(pin, "")

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return self.net_loads.get(net, [])

    def source(self, inst, pin, through_gates=False):
        # Walk back through buffers, inverters and optionally clock gates to the first other driver
        inverted = False
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None, inverted
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inverted
            inst, pin = driver
            master = self.masters[inst]
            if BUFFER.match(master):
                pin = "A"
            elif INVERTER.match(master):
                pin = "A"
                inverted = not inverted
            elif through_gates and CLOCK_GATE.search(master):
                pin = "CLK"
            else:
                return driver, inverted
        return None, inverted

    def scan_targets(self, net):
        # Follow a net through buffers to the scan inputs that it reaches
        targets = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.masters[inst]
                if BUFFER.match(master) or INVERTER.match(master):
                    output = [p for p, d in self.directions[master].items() if d == "OUTPUT"]
                    next_net = self.net_of.get((inst, output[0])) if output else None
                    if next_net:
                        pending.append((next_net, inverted != bool(INVERTER.match(master))))
                elif (SCAN_FLOP.match(master) and pin == "SCD") or (LATCH.match(master) and pin == "D") \
                        or (pin == "A1" and "u_scan_out" in inst):
                    targets.append((inst, pin, inverted))
        return targets


def is_sync_first_stage(name):
    leaf = name.split(".")[-1]
    leaf = re.sub(r"\$.*$", "", leaf)
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    leaf = re.sub(r"_reg$", "", leaf)
    return leaf == "stage1"


def check(def_path, lef_paths):
    failures = []
    design = Design(*read_def(def_path), read_lef_directions(lef_paths))
    masters = design.masters
    print(f"scan targets: {def_path}, {len(masters)} components")

    # Every flop must be a scan flop with its enable on the scan_en pad
    flops = sorted(inst for inst, master in masters.items() if FLOP.match(master))
    plain_flops = [inst for inst in flops if not SCAN_FLOP.match(masters[inst])]
    for inst in plain_flops[:10]:
        failures.append(f"{inst} ({masters[inst]}) is not a scan flop")
    if len(plain_flops) > 10:
        failures.append(f"{len(plain_flops) - 10} more flops are not scan flops")
    scan_flops = [inst for inst in flops if SCAN_FLOP.match(masters[inst])]
    print(f"scan targets: {len(flops)} flops, {len(scan_flops)} of them scan flops")

    wrong_enable = []
    for inst in scan_flops:
        driver, inverted = design.source(inst, "SCE")
        if driver != ("u_pad_scan_en", "p2c") or inverted:
            wrong_enable.append(inst)
    if wrong_enable:
        failures.append(f"{len(wrong_enable)} scan flops have SCE off the scan_en pad, such as {wrong_enable[0]}")

    # Trace each chain from its input pad to its output mux
    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        pad = f"gen_adc_a[{chain}].u_pad" if chain < 4 else f"gen_adc_b[{chain - 4}].u_pad"
        net = design.net_of.get((pad, "p2c"))
        if net is None:
            failures.append(f"chain {chain}: scan input pad {pad} drives no net")
            lengths.append(0)
            continue

        flops_in_chain = []
        latches = 0
        ended = None
        previous_tree = None
        latch_since_previous = False
        while True:
            targets = design.scan_targets(net)
            if len(targets) != 1:
                failures.append(f"chain {chain}: after {len(flops_in_chain)} flops the scan path reaches "
                                f"{len(targets)} scan inputs ({net})")
                break
            inst, pin, inverted = targets[0]
            if inverted:
                failures.append(f"chain {chain}: scan data inverted before {inst}")
            if pin == "A1":
                ended = inst
                break
            if pin == "D":
                latches += 1
                latch_since_previous = True
                net = design.net_of.get((inst, "Q"))
                continue
            if inst in on_chain:
                failures.append(f"chain {chain}: {inst} is reached twice")
                break
            on_chain.add(inst)
            flops_in_chain.append(inst)
            tree = design.source(inst, "CLK", through_gates=True)
            if previous_tree is not None and tree != previous_tree and not latch_since_previous:
                failures.append(f"chain {chain}: no lockup latch between {flops_in_chain[-2]} and {inst}, "
                                f"which are on different clock trees")
            previous_tree = tree
            latch_since_previous = False
            net = design.net_of.get((inst, "Q"))
            if net is None:
                failures.append(f"chain {chain}: {inst}/Q is not connected")
                break

        expected = f"gen_scan_out[{chain}]."
        if ended is not None and expected not in ended:
            failures.append(f"chain {chain}: ends on {ended}, not on the mux of {expected[:-1]}")
        if ended is not None:
            output_pad = f"gen_host_evt_data[{chain}].u_pad"
            source, inverted = design.source(output_pad, "c2p")
            if source != (ended, "X") or inverted:
                failures.append(f"chain {chain}: {output_pad} is not driven by {ended}")
            select, inverted = design.source(ended, "S")
            if select != ("u_pad_test_mode", "p2c") or inverted:
                failures.append(f"chain {chain}: {ended}/S is not on the test_mode pad")
        if flops_in_chain and is_sync_first_stage(flops_in_chain[-1]):
            failures.append(f"chain {chain}: ends on the synchronizer first stage {flops_in_chain[-1]}")
        if not flops_in_chain:
            failures.append(f"chain {chain}: no flops")

        lengths.append(len(flops_in_chain))
        first = flops_in_chain[0] if flops_in_chain else "-"
        last = flops_in_chain[-1] if flops_in_chain else "-"
        print(f"scan targets: chain {chain}: {len(flops_in_chain)} flops, {latches} lockup latches, "
              f"{first} .. {last}")

    # Balance and coverage
    if lengths and max(lengths) > 0 and max(lengths) - min(lengths) > BALANCE * max(lengths):
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than 10%")
    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    for failure in failures:
        print(f"scan targets: FAIL {failure}")
    if failures:
        print(f"scan targets: FAIL, {len(failures)} found")
        return False
    print(f"scan targets: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
    return True


def break_chain(def_path, broken):
    # Drop one SCD connection from the middle of the nets
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    pins = list(re.finditer(r"\(\s*\S+\s+SCD\s*\)", text[start:]))
    if not pins:
        raise SystemExit("scan targets: the DEF has no SCD connections to break")
    pin = pins[len(pins) // 2]
    broken.write_text(text[:start + pin.start()] + text[start + pin.end():])
    print(f"scan targets: self-test, removed {pin.group(0)}")


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    default_lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
                    kit / "sg13g2_io" / "lef" / "sg13g2_io.lef",
                    platform / "bondpad_70x70.lef",
                    *sorted((kit / "sg13g2_sram" / "lef").glob("*.lef"))]
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's cells, pads, bond pad and SRAMs)")
    parser.add_argument("--self-test", action="store_true",
                        help="break one chain and pass only if the check then fails")
    args = parser.parse_args()
    lefs = args.lef or default_lefs
    if not Path(args.def_file).is_file():
        raise SystemExit(f"scan targets: missing DEF {args.def_file}")
    for lef in lefs:
        if not Path(lef).is_file():
            raise SystemExit(f"scan targets: missing LEF {lef}")

    if not args.self_test:
        sys.exit(0 if check(args.def_file, lefs) else 1)

    with tempfile.TemporaryDirectory() as folder:
        broken = Path(folder) / "broken.def"
        break_chain(args.def_file, broken)
        if check(broken, lefs):
            print("scan targets: self-test FAIL, a broken chain passed")
            sys.exit(1)
    print("scan targets: self-test PASS, the broken chain was caught")


if __name__ == "__main__":
    main()
