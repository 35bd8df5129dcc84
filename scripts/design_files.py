#!/usr/bin/env python3
"""Design description of a speed grade: design.json with the grade's clock periods and constraints.

Every other key, the sources and the bench among them, is copied, so that a grade can
never drift from the design it was derived from. --check compares a committed file with
what this script writes and fails on any difference.
"""
import argparse
import json
import sys
from pathlib import Path

# Periods in ns of each speed grade, by clock port
GRADES = {
    "150": {"clk_core": 6.667, "clk_adc": 13.334, "clk_host": 25.0},
}

# Each grade's constraint files take the design's name with the grade appended
SDC_STEM = "constraints/dpp_chip."

HEADER_KEY = "generated"


class GradeError(Exception):
    pass


def derive(design, name):
    periods = GRADES[name]
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != set(periods):
        raise GradeError("clock ports %s do not match the grade's %s"
                         % (sorted(clocks), sorted(periods)))
    grade = json.loads(json.dumps(design))
    grade.pop(HEADER_KEY, None)
    for clock in grade["clocks"]:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
    sdc = grade["flow"]["sdc"]
    if not sdc or not all(path.startswith(SDC_STEM) for path in sdc):
        raise GradeError("constraint files %s do not all start with %s" % (sdc, SDC_STEM))
    grade["flow"]["sdc"] = [path.replace(SDC_STEM, SDC_STEM[:-1] + "_%s." % name) for path in sdc]
    return grade


def text(grade, name):
    ordered = {HEADER_KEY: "by scripts/speed_grade.py --grade %s from design.json; do not edit" % name}
    ordered.update(grade)
    return json.dumps(ordered, indent=2) + "\n"


def self_test():
    design = {"top": "t", "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
                                     {"port": "clk_adc", "period_ns": 16.666, "target_ns": 16.666},
                                     {"port": "clk_host", "period_ns": 25.0, "target_ns": 25.0}],
              "flow": {"sdc": [SDC_STEM + "func.sdc", SDC_STEM + "shift.sdc"]}}
    good = text(derive(design, "150"), "150")
    if "constraints/dpp_chip_150.shift.sdc" not in good:
        raise GradeError("self-test: the grade's constraint files were not named")
    stale = good.replace("6.667", "8.333")
    if stale == good or json.loads(stale) == json.loads(good):
        raise GradeError("self-test: the stale copy did not differ")
    try:
        derive({"clocks": [{"port": "clk", "period_ns": 1, "target_ns": 1}],
                "flow": {"sdc": [SDC_STEM + "func.sdc"]}}, "150")
    except GradeError:
        pass
    else:
        raise GradeError("self-test: a design with other clocks was accepted")
    try:
        derive(dict(design, flow={"sdc": ["other.sdc"]}), "150")
    except GradeError:
        pass
    else:
        raise GradeError("self-test: a constraint file of another name was accepted")
    print("speed_grade: self-test passed, a stale grade, a design with other clocks and a foreign"
          " constraint file were caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", choices=sorted(GRADES))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true", help="compare --out with the derived text")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.grade or not args.out:
        parser.error("give --grade and --out")
    wanted = text(derive(json.load(open(args.design)), args.grade), args.grade)
    out = Path(args.out)
    if args.check:
        if not out.is_file():
            raise GradeError("%s does not exist" % out)
        if out.read_text() != wanted:
            raise GradeError("%s differs from the grade derived from %s: run make design-grades"
                             % (out, args.design))
        print("speed_grade: %s equals the grade %s derived from %s" % (out, args.grade, args.design))
    else:
        out.write_text(wanted)
        print("speed_grade: wrote %s" % out)


if __name__ == "__main__":
    try:
        main()
    except (GradeError, OSError, ValueError, KeyError) as error:
        sys.exit("speed_grade: FAILED, %s" % error)
