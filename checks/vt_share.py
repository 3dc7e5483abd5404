#!/usr/bin/env python3
import argparse
import os
import re
import sys

from floorplan_targets import Report

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count(path, top):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    flavours = {}
    for master, _ in INSTANCE.findall(match.group(1)):
        if master in ("module", "input", "output", "inout", "wire", "assign") or PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            flavours[flavour.group(1)] = flavours.get(flavour.group(1), 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("TOP", "NETLIST"), required=True)
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    # fill and tap cells carry no logic and are left out of the count
    report = Report()
    for top, path in args.level:
        try:
            if not os.path.isfile(path):
                raise ValueError(f"missing {path}")
            flavours = count(path, top)
            total = sum(flavours.values())
            if not total:
                raise ValueError(f"no standard cells in {top} of {path}")
        except (OSError, ValueError) as error:
            report.line(f"slvt {top}", False, str(error))
            continue
        share = flavours.get("SL", 0) / total
        report.line(f"slvt {top}", share <= args.limit,
                    f"{share:.1%} ({flavours.get('SL', 0)} of {total} cells, "
                    f"{flavours.get('L', 0)} LVT, {flavours.get('R', 0)} RVT), limit {args.limit:.0%}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
