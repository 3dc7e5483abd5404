#!/usr/bin/env python3
import argparse
import os
import re
import sys

from floorplan_targets import Report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    report = Report()
    if not os.path.isfile(args.log):
        report.line("four-state controls", False, f"missing {args.log}")
        return 1
    with open(args.log, errors="replace") as file:
        text = file.read()
    summary = re.search(r"^\S*\s*FOUR STATE (PASS|FAIL) (.*)$", text, re.M)
    if not summary:
        report.line("four-state controls", False, f"the simulation ended early (exit {args.status}), see {args.log}")
        return 1
    passed = summary.group(1) == "PASS" and args.status == 0
    figure = summary.group(2).strip()
    if summary.group(1) == "PASS" and args.status != 0:
        figure += f", but the simulator exited with {args.status}, see {args.log}"
    report.line("four-state controls", passed, figure)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
