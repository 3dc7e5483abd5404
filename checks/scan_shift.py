#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from floorplan_targets import CheckError, Report, read_def, read_lefs

REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CHAINS = 126


def port_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def scan_loads(design, cells, net, inversions=0, seen=None):
    seen = set() if seen is None else seen
    found = []
    if net is None or net in seen:
        return found
    seen.add(net)
    components = design["components"]
    for owner, pin in design["nets"].get(net, []):
        if owner == "PIN":
            if design["ports"][pin]["direction"] == "OUTPUT" and pin.startswith("scan_out"):
                found.append((owner, pin, inversions))
            continue
        master = components[owner]["master"]
        if cells[master]["pins"].get(pin) != "INPUT":
            continue
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((owner, pin, inversions))
        elif cells[master]["class"].startswith("BLOCK") and pin.startswith("scan_in"):
            found.append((owner, pin, inversions))
        elif REPEATER.match(master):
            flip = 1 if INVERTER.match(master) else 0
            for output, direction in cells[master]["pins"].items():
                if direction == "OUTPUT":
                    found += scan_loads(design, cells, components[owner]["pins"].get(output), inversions + flip, seen)
    return found


def trace(design, cells, block_chains=None):
    chains = {}
    components = design["components"]
    for port in design["ports"]:
        if not re.fullmatch(r"scan_in\[\d+\]", port):
            continue
        net = design["ports"][port]["net"]
        flops = 0
        inversions = 0
        blocks = []
        while True:
            found = scan_loads(design, cells, net)
            if len(found) != 1:
                raise CheckError(f"{port}: {len(found)} scan loads after {flops} flops")
            owner, pin, flipped = found[0]
            inversions += flipped
            if owner == "PIN":
                if port_index(pin) != port_index(port):
                    raise CheckError(f"{port} ends at {pin}")
                break
            if pin == "SI":
                flops += 1
                inversions += 1
                net = components[owner]["pins"].get("QN")
                if flops > 4096:
                    raise CheckError(f"{port} does not end")
                continue
            if block_chains is None:
                raise CheckError(f"{port} enters {owner} at {pin}")
            length, polarity, _ = block_chains[port_index(pin)]
            blocks.append(owner)
            flops += length
            inversions += polarity
            net = components[owner]["pins"].get(pin.replace("scan_in", "scan_out"))
        chains[port_index(port)] = (flops, inversions % 2, blocks)
    if not chains:
        raise CheckError("no scan_in ports")
    return chains


def cell_models(libraries, netlists, work):
    models = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path};" for path in libraries)
    with open(os.path.join(work, "cells.log"), "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"cell models from Liberty failed, see {work}/cells.log")

    # fill and tap cells have no function and no Liberty entry
    masters = set()
    for path in netlists:
        with open(path) as file:
            masters |= set(re.findall(r"^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s", file.read(), re.M))
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as file:
        file.write("".join(f"module {name};\nendmodule\n" for name in sorted(masters)))
    return [models, stubs]


def prepare(args, report):
    inputs = [args.top_netlist, args.slice_netlist, args.top_def, args.slice_def, args.slice_lef, args.testbench] \
        + args.lef + args.liberty + args.models
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        report.line("scan trace", False, "missing " + ", ".join(missing))
        return
    os.makedirs(args.work, exist_ok=True)

    # chain lengths and polarity from both layouts
    try:
        _, cells, sites = read_lefs(args.lef + [args.slice_lef])
        slice_chains = trace(read_def(args.slice_def, cells, sites), cells)
        top_chains = trace(read_def(args.top_def, cells, sites), cells, slice_chains)
        if sorted(top_chains) != list(range(CHAINS)):
            raise CheckError(f"{len(top_chains)} chains at the top, expected {CHAINS}")
    except (OSError, CheckError, AttributeError, KeyError, ValueError) as error:
        report.line("scan trace", False, str(error))
        return
    with open(os.path.join(args.work, "lengths.hex"), "w") as file:
        file.write("".join(f"{top_chains[index][0]:x}\n" for index in range(CHAINS)))
    with open(os.path.join(args.work, "polarity.hex"), "w") as file:
        file.write("".join(f"{top_chains[index][1]:x}\n" for index in range(CHAINS)))
    with open(os.path.join(args.work, "slice_chains.txt"), "w") as file:
        file.write("".join(f"{index}\n" for index in range(CHAINS) if top_chains[index][2]))

    # gate-level models of the kit's cells and the list of files to simulate
    try:
        models = cell_models(args.liberty, [args.top_netlist, args.slice_netlist], args.work)
    except (OSError, CheckError) as error:
        report.line("scan trace", False, str(error))
        return
    with open(os.path.join(args.work, "files.f"), "w") as file:
        file.write("\n".join(models + args.models + [args.slice_netlist, args.top_netlist, args.testbench]) + "\n")
    report.line("scan trace", True, f"{len(top_chains)} chains, {len(slice_chains)} in each slice, "
                f"longest {max(chain[0] for chain in top_chains.values())} flops")


def judge(args, report):
    try:
        with open(args.log, errors="replace") as file:
            text = file.read()
        with open(os.path.join(args.work, "slice_chains.txt")) as file:
            through_slices = {int(line) for line in file if line.strip()}
    except OSError as error:
        report.line("scan shift", False, str(error))
        return
    results = {int(index): passed == "PASS" for index, passed in re.findall(r"^CHAIN (\d+) (PASS|FAIL)", text, re.M)}
    summary = re.search(r"^SCAN SHIFT (PASS|FAIL) (.*)$", text, re.M)
    if not summary or sorted(results) != list(range(CHAINS)):
        report.line("scan shift", False, f"the simulation ended early (exit {args.status}), see {args.log}")
        return
    own = [index for index in range(CHAINS) if index not in through_slices]
    for name, indices in (("scan shift slices", sorted(through_slices)), ("scan shift top", own)):
        bad = [index for index in indices if not results[index]]
        report.line(name, not bad and args.status == 0,
                    f"{len(indices) - len(bad)} of {len(indices)} chains shift intact"
                    + (f", scan_in[{bad[0]}] and {len(bad) - 1} more fail" if bad else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top-netlist", required=True)
    setup.add_argument("--slice-netlist", required=True)
    setup.add_argument("--top-def", required=True)
    setup.add_argument("--slice-def", required=True)
    setup.add_argument("--lef", nargs="+", required=True)
    setup.add_argument("--slice-lef", required=True)
    setup.add_argument("--liberty", nargs="+", required=True)
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--testbench", required=True)
    setup.add_argument("--work", required=True)
    result = commands.add_parser("judge")
    result.add_argument("--work", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    report = Report()
    {"prepare": prepare, "judge": judge}[args.command](args, report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
