#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import DesignError, fan_in, open_text, read_lef_directions, read_verilog  # noqa: E402

# March C- as the BIST controller steps it, one tuple per element: direction and operations
MARCH_C_MINUS = [("up", "w0"), ("up", "r0 w1"), ("up", "r1 w0"), ("down", "r0 w1"), ("down", "r1 w0"), ("up", "r0")]

# the bench counts from the end of the APB start write to the first status read that returns done, so
# its figure carries the done synchronizer and status register (3 pclk), one polling read (2 pclk) and
# one pclk of polling phase, and loses the acknowledge crossing of the start (about 3 pclk). At 4.5 clk
# cycles a pclk, it may read up to 27 cycles above the run and 14 below it.
BENCH_ABOVE = 27
BENCH_BELOW = 14

FIELDS = ["macro", "slice", "instance", "memory", "macro_type", "collar", "register", "offset", "bit",
          "march_pass", "first_access", "last_access"]


def read(path):
    with open_text(path) as file:
        return file.read()


def search(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise DesignError(f"cannot find {what}")
    return match


# register map and sizes, from the RTL package, the register file and the interface document
def read_register_map(rtl, interface):
    package = read(os.path.join(rtl, "spmv_pkg.sv"))
    parameters = {}
    for name in ("SLICES", "SLICE_MACROS"):
        parameters[name] = int(search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package, f"{name} in spmv_pkg").group(1))
    parameters["MACROS"] = parameters["SLICES"] * parameters["SLICE_MACROS"]
    offsets = {}
    for register in ("BIST_FAIL0", "BIST_FAIL1"):
        value = search(rf"REG_{register}\s*=\s*12'h([0-9A-Fa-f]+)\s*;", package, f"REG_{register} in spmv_pkg").group(1)
        offsets[register] = int(value, 16)

    apb = read(os.path.join(rtl, "spmv_apb.sv"))
    fields = {}
    for register in offsets:
        expression = search(rf"REG_{register}\s*:\s*read_data\s*=\s*([^;]+);", apb, f"the {register} read in spmv_apb").group(1)
        parts = [part.strip() for part in expression.strip().strip("{}").split(",")]
        field = re.fullmatch(r"bist_fail_q\[([^:\]]+):([^\]]+)\]", parts[-1])
        if not field:
            raise DesignError(f"{register} does not read bist_fail_q in its low bits: {expression.strip()}")
        high, low = (int(eval(bound, {}, parameters)) for bound in field.groups())
        fields[register] = (low, high)

    document = read(interface)
    for register, offset in offsets.items():
        row = search(rf"\*\s+-\s+0x([0-9A-Fa-f]+)\s*\n\s*-\s+{register}\b", document, f"the {register} row in {interface}")
        if int(row.group(1), 16) != offset:
            raise DesignError(f"{interface} puts {register} at 0x{row.group(1)}, the RTL at 0x{offset:03X}")
    numbering = search(r"Macro m of slice s is macro number\s+(\d+)\s+s\s+\+\s+m,\s+with\s+m\s+=\s+(.+?)\.", document,
                       "the macro numbering in the interface document", re.S)
    if int(numbering.group(1)) != parameters["SLICE_MACROS"]:
        raise DesignError(f"{interface} numbers {numbering.group(1)} macros a slice, the RTL has {parameters['SLICE_MACROS']}")
    order = {}
    for index, memory in re.findall(r"(\d+)\s+(?:for\s+)?(\w+)", " ".join(numbering.group(2).split())):
        order[memory] = int(index)
    return parameters, offsets, fields, order


# collars of the slice RTL and the fail bit each drives
def read_collars(rtl):
    source = read(os.path.join(rtl, "spmv_slice.sv"))
    collars = {}
    for name, body in re.findall(r"spmv_bist_collar\s*#\s*\([^;]*?\)\s*u_(\w+)\s*\((.*?)\);", source, re.S):
        bit = search(r"\.fail\s*\(\s*fail\[(\d+)\]\s*\)", body, f"the fail output of collar u_{name}").group(1)
        collars[name] = int(bit)
    if not collars:
        raise DesignError("no spmv_bist_collar in spmv_slice.sv")
    return collars


# length of a run, from the controller
def read_run(rtl):
    source = read(os.path.join(rtl, "spmv_bist_ctrl.sv"))
    settle = int(search(r"SETTLE_CYCLES\s*=\s*(\d+)", source, "SETTLE_CYCLES in spmv_bist_ctrl").group(1))
    drain = int(search(r"DRAIN_CYCLES\s*=\s*(\d+)", source, "DRAIN_CYCLES in spmv_bist_ctrl").group(1))
    address_bits = int(search(r"logic\s*\[(\d+):0\]\s*address\s*;", source, "the address register in spmv_bist_ctrl").group(1)) + 1
    last = int(search(r"element\s*==\s*3'd(\d+)\)\s*begin\s*state\s*<=\s*DRAIN", source, "the last March element", re.S).group(1))
    if last + 1 != len(MARCH_C_MINUS):
        raise DesignError(f"the controller runs {last + 1} March elements, March C- has {len(MARCH_C_MINUS)}")
    words = 2 ** address_bits
    operations = sum(len(operations.split()) for _, operations in MARCH_C_MINUS)
    return {"settle": settle, "drain": drain, "words": words, "operations": operations,
            "accesses": operations * words, "cycles": settle + operations * words + drain}


def numbered_flops(design, pattern, count, what):
    found = {}
    for name in design.masters:
        match = re.match(pattern, name)
        if match:
            found.setdefault(int(match.group(1)), []).append(name)
    for number in range(count):
        if len(found.get(number, [])) != 1:
            raise DesignError(f"{what} {number}: {len(found.get(number, []))} flops match {pattern}")
    return {number: names[0] for number, names in found.items()}


def data_cone(design, instance):
    return fan_in(design, design.pin_net[(instance, "D")])


# each collar present, on its own macro, and on its own fail pin
def check_slice(design, collars, order):
    macros = {}
    for memory, bit in sorted(collars.items(), key=lambda item: item[1]):
        if order.get(memory) != bit:
            raise DesignError(f"collar u_{memory} drives fail bit {bit}, the interface document numbers it {order.get(memory)}")
        macro = f"u_{memory}.g_sram.u_sram.u_macro"
        if macro not in design.masters:
            raise DesignError(f"macro {macro} is not in the slice netlist")
        macro_type = design.masters[macro]

        fail = [name for name in design.masters if name.startswith(f"u_{memory}.fail")]
        check = [name for name in design.masters if name.startswith(f"u_{memory}.check")]
        if len(fail) != 1 or len(check) != 1:
            raise DesignError(f"collar u_{memory} is missing from the slice netlist: {len(fail)} fail and {len(check)} "
                              "compare-enable flops")
        cone = data_cone(design, fail[0])
        if not any(source == macro for source, _ in cone) or not any(source == check[0] for source, _ in cone):
            raise DesignError(f"the fail flag of collar u_{memory} does not compare the read data of {macro}")

        select = fan_in(design, design.pin_net[(macro, "ce_in")])
        if not any(re.match(r"bist_en_q\b", source) for source, _ in select):
            raise DesignError(f"the chip enable of {macro} has no BIST select")

        port = f"bist_fail[{bit}]"
        registers = [source for source, _ in fan_in(design, design.port_net[port]) if source != "PIN"]
        if len(registers) != 1:
            raise DesignError(f"slice port {port} is driven by {len(registers)} registers")
        reached = {source for source, _ in data_cone(design, registers[0])}
        others = [name for name in reached if re.match(r"u_\w+\.fail\b", name) and name != fail[0]]
        if fail[0] not in reached or others:
            raise DesignError(f"slice port {port} does not carry the fail flag of collar u_{memory}")
        macros[bit] = (memory, macro, macro_type, f"u_{memory}")
    return macros


# each APB fail bit from its own slice pin
def check_engine(design, parameters):
    slices = sorted((int(re.fullmatch(r"u_slice(\d+)", name).group(1)), name)
                    for name, master in design.masters.items() if master == "spmv_slice")
    if [index for index, _ in slices] != list(range(parameters["SLICES"])):
        raise DesignError(f"the engine netlist holds slices {[name for _, name in slices]}")
    registers = numbered_flops(design, r"u_apb\.bist_fail_q\[(\d+)\]", parameters["MACROS"], "APB fail bit")
    results = numbered_flops(design, r"u_ctrl\.bist_result\[(\d+)\]", parameters["MACROS"], "core copy of fail bit")
    sources = {}
    for number in range(parameters["MACROS"]):
        register = registers[number]
        result = results[number]
        if result not in {source for source, _ in data_cone(design, register)}:
            raise DesignError(f"{register} is not loaded from {result}")
        pins = [(source, pin) for source, pin in data_cone(design, result) if design.masters.get(source) == "spmv_slice"]
        if len(pins) != 1 or not re.fullmatch(r"bist_fail\[\d+\]", pins[0][1]):
            raise DesignError(f"{result} is loaded from {pins}, expected one slice fail pin")
        instance, pin = pins[0]
        slice_index = int(instance[len("u_slice"):])
        bit = int(pin[len("bist_fail["):-1])
        if slice_index * parameters["SLICE_MACROS"] + bit != number:
            raise DesignError(f"fail bit {number} comes from {instance} {pin}")
        sources[number] = (slice_index, instance, bit)
    return sources


def report_figures(path):
    with open_text(path) as file:
        figures = json.load(file).get("figures", {})
    if isinstance(figures, list):
        figures = {entry.get("name"): entry.get("value") for entry in figures}
    return figures


def bench_figure(args):
    if args.report:
        figure = report_figures(args.report).get("bench_bist_cycles")
        figures = [] if figure is None else [figure]
        source = args.report
    elif args.bench_log:
        figures = re.findall(r"^FIGURE bist_cycles (\d+)\s*$", read(args.bench_log), re.M)
        source = args.bench_log
    else:
        figures = [row["value"] for row in csv.DictReader(open_text(args.recorded))
                   if row.get("name") == "spmv_engine" and row.get("figure") == "bench_bist_cycles"]
        source = args.recorded
    if len(figures) != 1:
        raise DesignError(f"{len(figures)} BIST cycle figures in {source}, expected one")
    return int(float(figures[0])), source


def main():
    parser = argparse.ArgumentParser(description="BIST map of the engine's 40 macros from its netlists and register map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--interface", default="doc/interface.rst")
    figure = parser.add_mutually_exclusive_group(required=True)
    figure.add_argument("--report")
    figure.add_argument("--bench-log")
    figure.add_argument("--recorded")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        parameters, offsets, fields, order = read_register_map(args.rtl, args.interface)
        collars = read_collars(args.rtl)
        if len(collars) != parameters["SLICE_MACROS"]:
            raise DesignError(f"the slice RTL has {len(collars)} collars, the package {parameters['SLICE_MACROS']}")
        run = read_run(args.rtl)
        bench, bench_source = bench_figure(args)
        if not run["cycles"] - BENCH_BELOW <= bench <= run["cycles"] + BENCH_ABOVE:
            raise DesignError(f"the bench's {bench} cycles ({bench_source}) do not agree with the run of "
                              f"{run['cycles']} cycles")

        directions = read_lef_directions(args.lef)
        macros = check_slice(read_verilog(args.slice_netlist, "spmv_slice", directions), collars, order)
        sources = check_engine(read_verilog(args.engine_netlist, "spmv_engine", directions), parameters)
    except (DesignError, OSError, KeyError, ValueError) as error:
        print(f"bist map: {error}", file=sys.stderr)
        return 1

    first = run["settle"] + 1
    last = run["settle"] + run["accesses"]
    rows = []
    for number, (slice_index, instance, bit) in sorted(sources.items()):
        memory, macro, macro_type, collar = macros[bit]
        register = next(name for name, (low, high) in fields.items() if low <= number <= high)
        rows.append({"macro": number, "slice": slice_index, "instance": f"{instance}.{macro}", "memory": memory,
                     "macro_type": macro_type, "collar": f"{instance}.{collar}", "register": register,
                     "offset": f"0x{offsets[register]:03X}", "bit": number - fields[register][0],
                     "march_pass": "1 of 1, all macros together", "first_access": first, "last_access": last})
    with open(args.output, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    elements = ", ".join(f"{direction} ({operations.replace(' ', ', ')})" for direction, operations in MARCH_C_MINUS)
    print(f"March C-: {elements}")
    print(f"{len(rows)} macros in one parallel pass: {run['settle']} settle, {run['operations']} x {run['words']} = "
          f"{run['accesses']} accesses, {run['drain']} drain, {run['cycles']} cycles from start to done")
    print(f"bench: {bench} cycles from the APB start to the done read ({bench_source}), "
          f"{bench - run['cycles']:+d} against the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
