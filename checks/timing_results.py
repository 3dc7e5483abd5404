#!/usr/bin/env python3
import argparse
import os
import sys

from floorplan_targets import Report

INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
SRAM_SLACK_LIMIT = 60.0
STREAM_HOLD_MARGIN = 5.0
READINGS = (("all", "every register"), ("top", "the top's own registers"), ("port", "the port registers"))
SLICES = 8
MACROS = 5


class ResultError(Exception):
    pass


def read_results(path):
    if not os.path.isfile(path):
        raise ResultError(f"no results in {path}")
    entries = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                raise ResultError(f"{path}:{number}: empty line")
            entries.setdefault(fields[0], []).append(fields[1:])
    if "done" not in entries and "missing" in entries:
        raise ResultError("missing " + ", ".join(fields[0] for fields in entries["missing"]))
    if "done" not in entries:
        raise ResultError(f"the session stopped early, see {os.path.splitext(path)[0]}.log")
    return entries


def number(entries, key, path):
    try:
        return float(entries[key][0][0])
    except (KeyError, IndexError, ValueError):
        raise ResultError(f"no {key} in {path}")


def grade_name(period):
    return f"{1000.0 / period:.1f} GHz"


def session(entries, path, period, mode):
    # the session must have timed the grade that it is filed under; clk runs at the grade's period in every
    # mode but scan shift
    try:
        grade, clock = (float(value) for value in entries["grade"][0][:2])
    except (KeyError, ValueError):
        raise ResultError(f"no grade in {path}")
    if abs(grade - period) > 0.5:
        raise ResultError(f"{path} was timed at the {grade_name(grade)} grade, expected {grade_name(period)}")
    if mode != "shift" and abs(clock - period) > 0.5:
        raise ResultError(f"clk period {clock:g} ps in {path}, expected {period:g} ps")
    return entries


def reading(directory, mode, corner, timer, period):
    path = os.path.join(directory, f"{mode}_{corner}.{timer}.tsv")
    return path, session(read_results(path), path, period, mode)


def slack_figures(entries, check, path):
    return number(entries, f"{check}_wns", path), number(entries, f"{check}_tns", path)


def flat(args, report):
    grade = grade_name(args.period)

    # both levels read, every slice copy with its own parasitics
    first = os.path.join(args.dir, f"{args.modes[0]}_SS.sta.tsv")
    try:
        if os.path.isfile(first):
            with open(first) as file:
                missing = [line.split("\t")[1].strip() for line in file if line.startswith("missing\t")]
            if missing:
                raise ResultError("missing " + ", ".join(missing))
        entries = read_results(first)
        slices = int(number(entries, "slices", first))
        spef_slices = int(number(entries, "spef_slices", first))
        problems = []
        if slices != SLICES or spef_slices != SLICES:
            problems.append(f"{slices} slices linked, {spef_slices} slice SPEFs read, expected {SLICES}")
        if "spef_top" not in entries:
            problems.append("no top SPEF")
        netlist = entries["netlist"][0][0] if "netlist" in entries else "unknown"
        report.line(f"{grade} flat inputs", not problems, "; ".join(problems) or
                    f"top {netlist}, {SLICES} slices, SPEF of both levels")
    except ResultError as error:
        report.line(f"{grade} flat inputs", False, str(error))

    # setup at the slow corner and hold at both, for every mode; OpenSTA's reading decides, and the layout
    # tool's, which counts inputs on one net as switching together, stands beside it
    for corner, check in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
        for mode in args.modes:
            name = f"{grade} {check} {mode} {corner}"
            try:
                path, entries = reading(args.dir, mode, corner, "sta", args.period)
                wns, tns = slack_figures(entries, check, path)
            except ResultError as error:
                report.line(name, False, str(error))
                continue
            try:
                path, entries = reading(args.dir, mode, corner, "layout", args.period)
                layout_wns, layout_tns = slack_figures(entries, check, path)
            except ResultError as error:
                report.line(name, False, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps; layout tool: {error}")
                continue
            report.line(name, wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps; "
                        f"layout tool WNS {layout_wns:.1f} ps, TNS {layout_tns:.1f} ps")

    # hold of the stream outputs at both corners under each reading of the clock reference
    for corner, mode in ((corner, mode) for corner in ("SS", "FF") for mode in args.modes):
        readings = {}
        for timer in ("sta", "layout"):
            try:
                path, entries = reading(args.dir, mode, corner, timer, args.period)
                readings[timer] = stream_hold(entries, path)
            except (ResultError, IndexError, ValueError) as error:
                readings[timer] = str(error)
        if isinstance(readings["sta"], str):
            report.line(f"{grade} stream hold {mode} {corner}", False, readings["sta"])
            continue
        for key, label in READINGS:
            name = f"{grade} stream hold {mode} {corner} {key}"
            if key not in readings["sta"]:
                report.line(name, False, f"no mean over {label} in {mode}_{corner}.sta.tsv")
                continue
            slack, text = readings["sta"][key]
            layout = readings["layout"]
            if isinstance(layout, str) or key not in layout:
                problem = layout if isinstance(layout, str) else f"no mean over {label}"
                report.line(name, False, f"{text}; layout tool: {problem}")
                continue
            report.line(name, slack >= STREAM_HOLD_MARGIN,
                        f"{text}, margin {STREAM_HOLD_MARGIN:g} ps; layout tool {layout[key][0]:.1f} ps")

    # clock insertion and skew over every flop of both levels
    try:
        path, entries = reading(args.dir, "func", "SS", "sta", args.period)
        sinks = int(number(entries, "clock_sinks", path))
        if sinks == 0:
            raise ResultError("no clk flop reached")
        latest, latest_pin = float(entries["insertion_max"][0][0]), entries["insertion_max"][0][1]
        earliest, earliest_pin = float(entries["insertion_min"][0][0]), entries["insertion_min"][0][1]
        unreached = entries.get("clock_unreached", [])
        report.line(f"{grade} clock insertion", latest <= INSERTION_LIMIT and not unreached,
                    f"{latest:.1f} ps at {latest_pin} over {sinks} flops, limit {INSERTION_LIMIT:g} ps"
                    + (f", {len(unreached)} flops unreached" if unreached else ""))
        skew = latest - earliest
        report.line(f"{grade} clock skew", skew <= SKEW_LIMIT and not unreached,
                    f"{skew:.1f} ps, earliest {earliest:.1f} ps at {earliest_pin}, limit {SKEW_LIMIT:g} ps")
    except (ResultError, KeyError, IndexError, ValueError) as error:
        report.line(f"{grade} clock insertion", False, str(error))
        report.line(f"{grade} clock skew", False, str(error))


def stream_hold(entries, path):
    # slack of the worst stream output under each mean, timed against the reference pin
    if "reference" not in entries:
        raise ResultError(f"no clk reference pin in the constraints of {path}")
    reference = float(entries["reference"][0][1])
    if "output_hold" not in entries:
        raise ResultError(f"no stream output hold in {path}")
    timed, port = float(entries["output_hold"][0][0]), entries["output_hold"][0][1]
    unclocked = int(number(entries, "unclocked_registers", path))
    if unclocked:
        raise ResultError(f"{unclocked} clk registers without a clock arrival in {path}")
    found = {}
    for fields in entries.get("reading", []):
        key, mean, count = fields[0], float(fields[1]), int(fields[2])
        label = dict(READINGS).get(key, key)
        slack = timed - (mean - reference)
        found[key] = (slack, f"{slack:.1f} ps at {port}, mean over {label} ({count}) {mean:.1f} ps, "
                             f"timed {timed:.1f} ps against the reference pin at {reference:.1f} ps")
    return found


def sram_reading(path, period):
    # worst address or read slack over every macro, with the read path's end, and the worst capture outside
    # the collars
    entries = session(read_results(path), path, period, "func")
    count = int(number(entries, "macros", path))
    if count != MACROS:
        raise ResultError(f"{count} SRAM macros in the slice, expected {MACROS}")
    worst = None
    for kind in ("address", "data"):
        if len(entries.get(kind, [])) != MACROS:
            raise ResultError(f"{kind} slack missing for some macros in {path}")
        for fields in entries[kind]:
            if len(fields) < 3 or not fields[1]:
                raise ResultError(f"no {kind} slack of {fields[0]} in {path}")
            if worst is None or float(fields[1]) < worst[0]:
                worst = (float(fields[1]), fields[2], fields[3] if len(fields) > 3 else "")
    captures = [float(fields[1]) for fields in entries.get("capture", []) if len(fields) > 1 and fields[1]]
    return worst, min(captures) if len(captures) == MACROS else None


def sram(args, report):
    # OpenSTA's reading decides, and the layout tool's stands beside it
    name = f"{grade_name(args.period)} sram read paths"
    try:
        (slack, pin, end), capture = sram_reading(os.path.join(args.dir, "func_SS.sta.tsv"), args.period)
    except (ResultError, ValueError) as error:
        report.line(name, False, str(error))
        return
    text = f"{slack:.1f} ps at {pin}" + (f" to {end}" if end else "") + f", limit {SRAM_SLACK_LIMIT:g} ps"
    if capture is not None:
        text += f", capture outside the collars {capture:.1f} ps"
    text += " (estimate, typical SRAM view derated 10%)"
    try:
        (layout, _, _), _ = sram_reading(os.path.join(args.dir, "func_SS.layout.tsv"), args.period)
    except (ResultError, ValueError) as error:
        report.line(name, False, f"{text}; layout tool: {error}")
        return
    report.line(name, slack >= SRAM_SLACK_LIMIT, f"{text}; layout tool {layout:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flat_parser = commands.add_parser("flat")
    flat_parser.add_argument("--dir", required=True)
    flat_parser.add_argument("--modes", nargs="+", required=True)
    flat_parser.add_argument("--period", type=float, required=True)
    sram_parser = commands.add_parser("sram")
    sram_parser.add_argument("--dir", required=True)
    sram_parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    {"flat": flat, "sram": sram}[args.command](args, report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
