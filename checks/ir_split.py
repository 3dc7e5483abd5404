#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib

from floorplan_targets import Report


def drop(path, period):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    with open(path) as file:
        report = json.load(file)
    if "ir" in report.get("not_run", []):
        raise ValueError(f"the ir check did not run in {path}")
    clock = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(clock, (int, float)):
        raise ValueError(f"no period_clk_ns in {path} to tell its grade")
    if abs(clock * 1000.0 - period) > 0.5:
        raise ValueError(f"{path} judged a period of {clock:g} ns, not the grade's {period / 1000.0:g} ns")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        check = report.get("checks", {}).get("ir", {})
        items = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        cause = f" (ir check {check.get('status')}: {items[0][:120]})" if check and items else ""
        raise ValueError(f"no ir_drop_pct in {path}{cause}")
    return float(figure)


def share(limit):
    try:
        return float(limit)
    except ValueError:
        pass
    with open(limit, "rb") as file:
        value = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError(f"no ir_drop_pct under [limits] in {limit}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "REPORT", "LIMIT"), required=True)
    parser.add_argument("--total", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    # the drops of the levels add, so each keeps its own share of the total, with the margin in hand
    grade = f"{1000.0 / args.period:.1f} GHz"
    report = Report()
    drops = []
    for name, path, limit in args.level:
        try:
            value = drop(path, args.period)
            bound = share(limit)
        except (OSError, ValueError) as error:
            report.line(f"{grade} ir drop {name}", False, str(error))
            continue
        drops.append(value)
        report.line(f"{grade} ir drop {name}", bound - value >= args.margin - 1e-9,
                    f"{value:.4f}%, limit {bound:g}%, {bound - value:.4f} points in hand, at least {args.margin:g}")
    if len(drops) == len(args.level):
        total = sum(drops)
        report.line(f"{grade} ir drop sum", total <= args.total, f"{total:.4f}%, limit {args.total:g}%")
    else:
        report.line(f"{grade} ir drop sum", False, "a level has no figure")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
