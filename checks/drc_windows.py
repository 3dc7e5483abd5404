#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

# layers that run across the whole die in every window: the outline and the cell rows
WHOLE_DIE = {(235, 0), (19, 0), (20, 0)}


def window_centre(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    smallest = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in WHOLE_DIE:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 100:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if smallest is None or box.area() < smallest.area():
            smallest = box
    if smallest is None:
        raise ValueError(f"{path} holds no layer with 100 shapes or more")
    centre = smallest.center()
    return round(centre.x), round(centre.y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with report.json and drc/")
    args = parser.parse_args()

    # a window clipped from the same place in two runs has the same centre
    seen = {}
    failures = 0
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        try:
            with open(report_path) as file:
                check = json.load(file)["checks"]["drc"]
            markers = check["figures"]["drc_violations"]["value"]
            windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not windows:
                raise ValueError("no windows")
            centres = [window_centre(path) for path in windows]
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"FAIL  {run}: {error}")
            failures += 1
            continue
        new = len(set(centres) - set(seen))
        for centre in centres:
            seen.setdefault(centre, run)
        passed = check.get("status") == "pass" and markers == 0
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {run}: {check.get('status')}, {markers} markers, "
              f"{len(centres)} windows, {new} not checked before")
    print(f"{len(seen)} distinct windows checked in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
