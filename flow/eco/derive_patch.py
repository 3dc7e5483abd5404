#!/usr/bin/env python3
"""Gate change of a functional ECO, as layout commands for the routed database.

New registers are those of the resynthesized netlist whose names the released netlist lacks. Each is
copied with its fan-in cone, which is cut where it reaches a released register, a port or a block pin;
those stay as they are and the copy joins their nets. Registers whose next state changes are mended by
a hand-written correction netlist placed in front of their D pins, with a table that names what each of
its ports joins.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
FLOP = re.compile(r"^(DFF|SDF)")


def register_key(name):
    """A register's name without the cell suffix that synthesis gives it."""
    return name.split("$")[0]


def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, _, high, low, names in PORT.findall(body):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--correction", required=True, help="correction netlist")
    parser.add_argument("--connections", required=True, help="what each correction port joins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    _, released = read_netlist(args.released)
    patched_ports, patched = read_netlist(args.patched)
    released_registers = {register_key(name) for name, (master, _) in released.items() if FLOP.match(master)}

    drivers = {}
    for name, (master, pins) in patched.items():
        if master not in outputs and not FLOP.match(master):
            sys.exit(f"derive_patch: no LEF directions for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in patched.items()
                           if FLOP.match(master) and register_key(name) not in released_registers)
    if not new_registers:
        sys.exit("derive_patch: the patched netlist has no new register")

    # cones of the new registers
    copied = set(new_registers)
    cuts = {}
    stack = [net for name in new_registers for pin, net in patched[name][1].items() if pin == "D"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched_ports:
            cuts[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"derive_patch: net {net} of a new register's cone has no driver")
        cell, pin = drivers[net]
        master, pins = patched[cell]
        if FLOP.match(master):
            if cell not in copied:
                if register_key(cell) not in released_registers:
                    sys.exit(f"derive_patch: register {cell} is in neither netlist's register set")
                cuts[net] = ("register", register_key(cell), pin)
            continue
        if master == "spmv_slice" or master.startswith("fakeram"):
            cuts[net] = ("block", cell, pin)
            continue
        copied.add(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # clocks of the new registers come from the patched netlist's clock ports
    domains = {}
    for name in new_registers:
        clock = patched[name][1].get("CLK")
        if clock not in patched_ports:
            sys.exit(f"derive_patch: new register {name} is clocked by {clock}, not by a port")
        domains[name] = clock

    lines = []
    net_names = {}

    def new_net(net):
        if net in cuts:
            kind = cuts[net]
            if kind[0] == "port":
                return f"[eco_port_net {tcl_word(kind[1])}]"
            if kind[0] == "register":
                return f"[eco_register_net {tcl_word(kind[1])} {kind[2]}]"
            return f"[eco_pin_net {tcl_word(kind[1])} {kind[2]}]"
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
            lines.append(f"eco_net {net_names[net]}")
        return f"[eco_find_net {net_names[net]}]"

    cell_names = {}
    for index, name in enumerate(sorted(copied)):
        master, pins = patched[name]
        if name in new_registers:
            cell_names[name] = name
            lines.append(f"eco_register {tcl_word(name)} {master} {domains[name]}")
        else:
            cell_names[name] = f"{args.prefix}c{index}"
            lines.append(f"eco_cell {cell_names[name]} {master}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in new_registers:
                continue
            lines.append(f"eco_connect {tcl_word(cell_names[name])} {pin} {new_net(net)}")

    # correction netlist in front of the changed registers
    _, correction = read_netlist(args.correction)
    joins = {}
    for line in open(args.connections):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        joins[words[0]] = words[1:]
    correction_nets = {}
    for name, (master, pins) in sorted(correction.items()):
        cell = f"{args.prefix}{name}"
        lines.append(f"eco_cell {cell} {master}")
        for pin, net in sorted(pins.items()):
            if net in joins:
                kind, *what = joins[net]
                if kind == "port":
                    target = f"[eco_port_net {tcl_word(what[0])}]"
                elif kind == "qn":
                    target = f"[eco_register_net {tcl_word(what[0])} QN]"
                elif kind == "d":
                    target = f"[eco_register_net {tcl_word(what[0])} D]"
                elif kind == "new_qn":
                    register = [r for r in new_registers if register_key(r) == what[0]]
                    if len(register) != 1:
                        sys.exit(f"derive_patch: no new register {what[0]}")
                    target = f"[eco_register_net {tcl_word(what[0])} QN]"
                elif kind == "to_d":
                    if net not in correction_nets:
                        correction_nets[net] = f"{args.prefix}w_{net.replace('[', '_').replace(']', '')}"
                        lines.append(f"eco_net {correction_nets[net]}")
                    target = f"[eco_find_net {correction_nets[net]}]"
                else:
                    sys.exit(f"derive_patch: unknown join {kind} for {net}")
            else:
                if net not in correction_nets:
                    correction_nets[net] = f"{args.prefix}w_{net.replace('[', '_').replace(']', '')}"
                    lines.append(f"eco_net {correction_nets[net]}")
                target = f"[eco_find_net {correction_nets[net]}]"
            lines.append(f"eco_connect {cell} {pin} {target}")
    # the D pins move to the corrected nets last, once every cell has read the old ones
    for net, (kind, *what) in sorted(joins.items()):
        if kind == "to_d":
            lines.append(f"eco_move_d {tcl_word(what[0])} [eco_find_net {correction_nets[net]}]")
    used = {net for _, pins in correction.values() for net in pins.values()}
    unused = sorted(set(joins) - used)
    if unused:
        sys.exit(f"derive_patch: correction ports joined but unused: {unused}")

    with open(args.output, "w") as output:
        output.write("# generated by flow/eco/derive_patch.py\n")
        output.write("\n".join(lines) + "\n")

    by_master = defaultdict(int)
    for name in copied:
        by_master[patched[name][0]] += 1
    for name, (master, _) in correction.items():
        by_master[master] += 1
    with open(args.report, "w") as report:
        report.write(f"new registers {len(new_registers)}\n")
        for clock in sorted(set(domains.values())):
            report.write(f"  clocked by {clock}: {sum(1 for d in domains.values() if d == clock)}\n")
        report.write(f"cone cells {len(copied) - len(new_registers)}\n")
        report.write(f"correction cells {len(correction)}\n")
        report.write(f"cells added {len(copied) + len(correction)}\n")
        report.write("cuts of the cones\n")
        for net, kind in sorted(cuts.items(), key=lambda item: str(item[1])):
            report.write(f"  {' '.join(kind)}\n")
        report.write("cells by master\n")
        for master, count in sorted(by_master.items()):
            report.write(f"  {master} {count}\n")
        report.write("new registers\n")
        for name in new_registers:
            report.write(f"  {name} {domains[name]}\n")


if __name__ == "__main__":
    main()
