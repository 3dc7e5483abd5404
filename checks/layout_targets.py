#!/usr/bin/env python3
import argparse
import os
import re
import sys

from floorplan_targets import Report

LINE = re.compile(r"^(PASS|FAIL)  (.{22}) (.*)$")


def read_report(path):
    lines = {}
    with open(path) as file:
        for text in file:
            text = text.rstrip("\n")
            match = LINE.match(text + " " if len(text) <= 28 else text)
            if not match:
                raise ValueError(f"{path}: cannot read '{text}'")
            lines[match.group(2).strip()] = (match.group(1) == "PASS", match.group(3).strip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "DEF", "REPORT", "LINES"), required=True,
                        help="level name, routed DEF, floorplan check report, comma-separated line names")
    args = parser.parse_args()

    report = Report()
    for level, layout, path, names in args.level:
        wanted = names.split(",")
        if not os.path.isfile(layout):
            for name in wanted:
                report.line(f"{name} {level}", False, f"missing {layout}")
            continue
        try:
            if not os.path.isfile(path):
                raise ValueError(f"the floorplan check wrote no report {path}")
            lines = read_report(path)
        except (OSError, ValueError) as error:
            for name in wanted:
                report.line(f"{name} {level}", False, str(error))
            continue
        if "inputs" in lines:
            for name in wanted:
                report.line(f"{name} {level}", False, lines["inputs"][1])
            continue
        for name in wanted:
            passed, figure = lines.get(name, (False, f"no '{name}' line in {path}"))
            report.line(f"{name} {level}", passed, figure)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
