#!/usr/bin/env python3
import argparse
import json
import os
import sys

TOLERANCE_PS = 1.0
CHECKS = (("setup", "SS"), ("hold", "SS"), ("hold", "FF"))


class ResultError(Exception):
    pass


def session_slack(path, check):
    if not os.path.isfile(path):
        raise ResultError(f"no results in {path}")
    entries = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 and fields[0] != "done":
                raise ResultError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            entries.setdefault(fields[0], fields[1:])
    for key in ("missing", "refused"):
        if key in entries:
            raise ResultError(f"{key} {entries[key][0]}")
    if "done" not in entries:
        raise ResultError(f"the session stopped early, see {os.path.splitext(path)[0]}.log")
    try:
        return float(entries[check][0])
    except (KeyError, ValueError):
        raise ResultError(f"no {check} slack in {path}")


def signoff_slack(figures, check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    try:
        return float(figures[key]) * 1000.0
    except (KeyError, TypeError, ValueError):
        raise ResultError(f"no figure {key} in the sign-off report")


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints timed alone against the sign-off's figures")
    parser.add_argument("--run", action="append", nargs=3, metavar=("LEVEL", "GRADE", "REPORT"), required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0
    print(f"{'level':<12} {'grade':<7} {'mode':<6} {'check':<10} {'alone':>9} {'sign-off':>9} {'apart':>7}")
    for level, grade, report in args.run:
        try:
            with open(report) as file:
                figures = json.load(file)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{level} {grade}: cannot read the sign-off report {report}: {error}")
            failures += 1
            continue
        for mode in args.modes:
            for check, corner in CHECKS:
                name = f"{level:<12} {grade:<7} {mode:<6} {check + ' ' + corner:<10}"
                try:
                    alone = session_slack(os.path.join(args.dir, f"{level}.{grade}.{mode}.{corner}.tsv"), check)
                    signed = signoff_slack(figures, check, mode, corner)
                except ResultError as error:
                    print(f"{name} FAIL {error}")
                    failures += 1
                    continue
                apart = alone - signed
                verdict = "ok" if abs(apart) <= TOLERANCE_PS else "FAIL"
                failures += verdict != "ok"
                print(f"{name} {alone:9.1f} {signed:9.1f} {apart:+7.2f} {verdict}")
    print(f"slack in ps; each must be within {TOLERANCE_PS:g} ps of the sign-off's")
    print("hand-off constraints: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
