#!/usr/bin/env python3
import argparse
import sys

from floorplan_targets import Report
from timing_results import ResultError, grade_name, read_results, session

# the view may read a slice port group at most this much better than flat timing does
TOLERANCE = 3.0
SIDES = {"SS": ("max", "min"), "FF": ("min",)}
CHECKS = {"max": "setup", "min": "hold"}


def slacks(path, mode, corner, period):
    entries = session(read_results(path), path, period, mode)
    if entries.get("session", [[]])[0][-2:] != [mode, corner]:
        raise ResultError(f"{path} is not a session of {mode} at {corner}")
    # max paths at SS, min paths at SS and FF, each read on its own
    found = {side: {} for side in SIDES[corner]}
    for fields in entries.get("slack", []):
        if len(fields) < 5 or fields[3] not in found:
            raise ResultError(f"{path}: cannot read {fields}")
        slice_name, group, direction, side, value = fields[:5]
        found[side][(slice_name, group, direction)] = (float(value), fields[5] if len(fields) > 5 else "")
    for fields in entries.get("unconstrained", []):
        if len(fields) < 4 or fields[3] not in found:
            raise ResultError(f"{path}: cannot read {fields}")
        found[fields[3]][tuple(fields[:3])] = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", nargs=4, metavar=("MODE", "CORNER", "VIEW", "FLAT"),
                        required=True)
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    grade = grade_name(args.period)
    print(f"{'grade':<8} {'mode':<6} {'corner':<6} {'check':<6} {'slice':<9} {'group':<10} {'dir':<6} {'view ps':>9} "
          f"{'flat ps':>9} {'view-flat':>9}")
    for mode, corner, view_path, flat_path in args.session:
        if corner not in SIDES:
            report.line(f"{grade} views {mode} {corner}", False, f"no corner {corner}")
            continue
        try:
            view_sides = slacks(view_path, mode, corner, args.period)
            flat_sides = slacks(flat_path, mode, corner, args.period)
        except (OSError, ResultError) as error:
            report.line(f"{grade} views {mode} {corner}", False, str(error))
            continue
        for side in SIDES[corner]:
            check = CHECKS[side]
            name = f"{grade} views {mode} {corner} {check}"
            view, flat = view_sides[side], flat_sides[side]
            if not view:
                report.line(name, False, f"no port group timed for {check} in {view_path}")
                continue
            worst = None
            for key in sorted(set(view) | set(flat)):
                if key not in view or key not in flat:
                    report.line(name, False, f"{' '.join(key)} is timed in one session only")
                    continue
                if view[key] is None or flat[key] is None:
                    if view[key] is not flat[key]:
                        report.line(name, False, f"{' '.join(key)} is unconstrained in one session only")
                    continue
                difference = view[key][0] - flat[key][0]
                print(f"{grade:<8} {mode:<6} {corner:<6} {check:<6} {key[0]:<9} {key[1]:<10} {key[2]:<6} "
                      f"{view[key][0]:9.2f} {flat[key][0]:9.2f} {difference:9.2f}")
                if worst is None or difference > worst[0]:
                    worst = (difference, key)
            if worst is not None:
                report.line(name, worst[0] <= TOLERANCE,
                            f"view at most {worst[0]:+.2f} ps against flat ({' '.join(worst[1])}), "
                            f"tolerance {TOLERANCE:g} ps")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
