#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import PASS_THROUGH, DesignError, read_def, read_lef_directions  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
FIELDS = ["chain", "clock", "length", "inverts", "scan_in", "scan_out", "first", "last", "lies_in"]


def port_index(name, stem):
    match = re.fullmatch(re.escape(stem) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# next stage of a chain: the scan input of a flop, a slice's scan input or a scan output port,
# reached through buffers and inverters, with the inverters passed on the way
def next_stage(design, net):
    found = []
    seen = set()
    stack = [(net, 0)]
    start = net
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads(net):
            if instance == "PIN":
                if port_index(pin, "scan_out") is not None:
                    found.append((("port", pin), inversions))
                continue
            master = design.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((("flop", instance), inversions))
            elif master == "spmv_slice" and port_index(pin, "scan_in") is not None:
                found.append((("slice", instance, pin), inversions))
            elif PASS_THROUGH.match(master):
                for output in design.output_pins(instance):
                    stack.append((design.pin_net[(instance, output)], inversions + master.startswith("INV")))
    if len(found) != 1:
        raise DesignError(f"net {start} leads to {len(found)} scan stages, expected one: {found[:4]}")
    return found[0]


# clock port behind a clock pin, through the tree's buffers and clock gates
def clock_port(design, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        if len(path) > 64:
            raise DesignError(f"clock of net {path[0]} not found within 64 stages")
        instance, pin = design.driver(net)
        if instance == "PIN":
            cache[net] = pin
            break
        master = design.masters[instance]
        if master.startswith("ICG"):
            net = design.pin_net[(instance, "CLK")]
        elif PASS_THROUGH.match(master):
            inputs = design.input_pins(instance)
            net = design.pin_net[(instance, inputs[0])]
        else:
            raise DesignError(f"clock net {path[0]} is driven through {master} {instance}")
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def trace_chains(design):
    chains = []
    cache = {}
    ports = sorted((port_index(p, "scan_in"), p) for p in design.port_direction if port_index(p, "scan_in") is not None)
    if not ports:
        raise DesignError("no scan_in ports")
    on_chain = set()
    for index, port in ports:
        net = design.port_net.get(port)
        if net is None:
            raise DesignError(f"port {port} has no net")
        flops = []
        slice_pin = None
        inversions = 0
        while True:
            stage, passed = next_stage(design, net)
            inversions += passed
            if stage[0] == "port":
                end = stage[1]
                break
            if stage[0] == "slice":
                if flops:
                    raise DesignError(f"chain from {port} enters {stage[1]} after {len(flops)} flops of its own")
                slice_pin = (stage[1], stage[2])
                out_pin = "scan_out" + stage[2][len("scan_in"):]
                net = design.pin_net.get((stage[1], out_pin))
                if net is None:
                    raise DesignError(f"{stage[1]} pin {out_pin} is not connected")
                continue
            flop = stage[1]
            if slice_pin:
                raise DesignError(f"chain from {port} leaves {slice_pin[0]} into flop {flop}")
            if flop in on_chain:
                raise DesignError(f"flop {flop} is reached twice")
            on_chain.add(flop)
            flops.append(flop)
            inversions += 1
            net = design.pin_net[(flop, "QN")]
        if port_index(end, "scan_out") != index:
            raise DesignError(f"chain from {port} ends at {end}")
        if slice_pin:
            clocks = {clock_port(design, design.pin_net[(slice_pin[0], "clk")], cache)}
        else:
            clocks = {clock_port(design, design.pin_net[(flop, "CLK")], cache) for flop in flops}
        if len(clocks) != 1:
            raise DesignError(f"chain from {port} mixes clocks {sorted(clocks)}")
        chains.append({"index": index, "scan_in": port, "scan_out": end, "flops": flops, "slice_pin": slice_pin,
                       "clock": clocks.pop(), "inversions": inversions})
    missed = [name for name, master in design.masters.items() if SCAN_FLOP.match(master) and name not in on_chain]
    if missed:
        raise DesignError(f"{len(missed)} scan flops are on no chain, first {missed[0]}")
    return chains


def slice_map(design, level):
    rows = []
    for chain in trace_chains(design):
        if chain["slice_pin"]:
            raise DesignError(f"{level} chain {chain['index']} passes a hardened block")
        if not chain["flops"]:
            raise DesignError(f"{level} chain {chain['index']} holds no flop")
        rows.append({"chain": chain["index"], "clock": chain["clock"], "length": len(chain["flops"]),
                     "inverts": chain["inversions"] % 2, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                     "first": chain["flops"][0], "last": chain["flops"][-1], "lies_in": level})
    return rows


def engine_map(design, slice_rows):
    by_port = {row["scan_in"]: row for row in slice_rows}
    rows = []
    for chain in trace_chains(design):
        if chain["slice_pin"]:
            instance, pin = chain["slice_pin"]
            inner = by_port.get(pin)
            if inner is None:
                raise DesignError(f"{instance} pin {pin} has no chain in the slice map")
            rows.append({"chain": chain["index"], "clock": chain["clock"], "length": inner["length"],
                         "inverts": (chain["inversions"] + int(inner["inverts"])) % 2, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                         "first": f"{instance}.{inner['first']}", "last": f"{instance}.{inner['last']}",
                         "lies_in": f"{instance} chain {inner['chain']}"})
        else:
            rows.append({"chain": chain["index"], "clock": chain["clock"], "length": len(chain["flops"]),
                         "inverts": chain["inversions"] % 2, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                         "first": chain["flops"][0], "last": chain["flops"][-1], "lies_in": "top"})
    return rows


def write_map(rows, path):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="scan map of the slice and the engine from their routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--engine-def")
    parser.add_argument("--slice-map", required=True)
    parser.add_argument("--engine-map")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        slice_rows = slice_map(read_def(args.slice_def, directions), "spmv_slice")
        write_map(slice_rows, args.slice_map)
        print(f"spmv_slice: {len(slice_rows)} chains, {sum(r['length'] for r in slice_rows)} flops, "
              f"longest {max(r['length'] for r in slice_rows)}")
        if args.engine_def:
            engine_rows = engine_map(read_def(args.engine_def, directions), slice_rows)
            write_map(engine_rows, args.engine_map)
            own = [r for r in engine_rows if r["lies_in"] == "top"]
            print(f"spmv_engine: {len(engine_rows)} chains, {len(own)} of them in the top with "
                  f"{sum(r['length'] for r in own)} flops, longest {max(r['length'] for r in engine_rows)}")
    except (DesignError, OSError, KeyError) as error:
        print(f"scan map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
