#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="one line on the database and the sign-off run behind a level's views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--configuration", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--database", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        verdict = report["verdict"]
        name = report["name"]
        database = digest(args.database)
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff: cannot read the sign-off run of {args.level} at {args.grade}: {error}", file=sys.stderr)
        return 1

    # both grades judge the same DEF, so only the configuration's name tells their runs apart
    if name != args.configuration:
        print(f"handoff: the run in {os.path.dirname(args.report)} is of {name}, not of {args.configuration}, "
              f"which judges {args.level} at {args.grade}", file=sys.stderr)
        return 1
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    print(f"{args.level} {args.grade}: database {args.database} (sha256 {database}), sign-off run "
          f"{os.path.dirname(args.report)} of {name}, verdict {verdict}, views made at commit {commit or 'unknown'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
