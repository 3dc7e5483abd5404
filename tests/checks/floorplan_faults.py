#!/usr/bin/env python3
"""Runs the floorplan and scan target check on the placed slice and on copies
with one planted fault each; every faulty copy must fail and the clean one pass."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def run_check(command, def_path, settings):
    full = command + ["--def", str(def_path), "--settings", str(settings)]
    result = subprocess.run(full, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [part for part in args.check if part != "--"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    good = Path(args.def_path).read_text()
    settings = Path(args.settings).read_text()

    # planted faults: name, DEF text, settings text, message the check must print
    faults = []
    orient = re.sub(r"(- u_val1\S+ fakeram_256x128 \+ FIXED \( \d+ \d+ \)) N\b", r"\1 FN", good, count=1)
    faults.append(("val1 mirrored", orient, settings, "orientation"))
    status = re.sub(r"(- u_desc\S+ fakeram_256x64 \+) FIXED", r"\1 PLACED", good, count=1)
    faults.append(("desc not fixed", status, settings, "status PLACED"))
    pin = re.search(r"^    - ld_data\[100\] .*?\+ PLACED \( (\d+) (\d+) \) N ;", good, re.M | re.S)
    if pin is None:
        pin = re.search(r"^    - ld_data\[100\] .*?\+ FIXED \( (\d+) (\d+) \) N ;", good, re.M | re.S)
    moved = good.replace(pin.group(0), pin.group(0).replace(f"( {pin.group(1)} {pin.group(2)} ) N", "( 1000 50000 ) E"))
    faults.append(("pin on the west edge", moved, settings, "expected north"))
    no_nets = re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", good, flags=re.M | re.S)
    faults.append(("no NETS section", no_nets, settings, "NETS"))
    tight = settings.replace("place_utilization_limit 0.70", "place_utilization_limit 0.30")
    faults.append(("placement limit 30%", good, tight, "limit"))
    short = settings.replace("scan_chain_limit 400", "scan_chain_limit 100")
    faults.append(("chain limit 100", good, short, "holds"))

    status_ok = True
    code, output = run_check(command, args.def_path, args.settings)
    print(f"{'PASS' if code == 0 else 'FAIL'}  clean slice  exit {code}")
    if code != 0:
        print(output)
        status_ok = False
    for number, (name, def_text, settings_text, message) in enumerate(faults):
        def_path = work / f"fault{number}.def"
        settings_path = work / f"fault{number}.tcl"
        def_path.write_text(def_text)
        settings_path.write_text(settings_text)
        code, output = run_check(command, def_path, settings_path)
        caught = code != 0 and message in output
        print(f"{'PASS' if caught else 'FAIL'}  {name}  exit {code}")
        if not caught:
            print(output)
            status_ok = False
    return 0 if status_ok else 1


if __name__ == "__main__":
    sys.exit(main())
