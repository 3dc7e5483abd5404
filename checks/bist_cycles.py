#!/usr/bin/env python3
import argparse
import os
import re
import sys

from floorplan_targets import Report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--limit", type=int, default=16000)
    args = parser.parse_args()

    report = Report()
    try:
        if not os.path.isfile(args.log):
            raise ValueError(f"missing {args.log}")
        with open(args.log, errors="replace") as file:
            text = file.read()
        figures = re.findall(r"^FIGURE bist_cycles (\S+)\s*$", text, re.M)
        if len(figures) != 1 or not figures[0].isdigit():
            raise ValueError(f"{len(figures)} readable 'FIGURE bist_cycles' lines in {args.log}, expected one")
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
            raise ValueError(f"the BIST run did not pass, see {args.log}")
    except (OSError, ValueError) as error:
        report.line("bist cycles", False, str(error))
        return 1
    cycles = int(figures[0])
    report.line("bist cycles", cycles <= args.limit, f"{cycles} cycles for all 40 macros, limit {args.limit}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
