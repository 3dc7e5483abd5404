#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
# flops with an asynchronous set or clear are the reset synchronizers and stay off the chains
RESET_SYNC = re.compile(r"^(DFFASR|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")
        if not passed:
            self.failures += 1


def read_settings(path):
    script = ("source [lindex $argv 0]\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name] || $name in {argv argv0 argc env tcl_interactive}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def statements(text):
    return [part.split() for part in re.split(r"\s;\s", text) if part.strip()]


def read_lefs(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if match.group(2) == "ROUTING" and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins}
    if not layers or not macros:
        raise CheckError("no routing layers or cells in the LEFs")
    return layers, macros, sites


def section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"no {name} section in the DEF")
        return ""
    return match.group(1)


def transform(rect, orientation, origin):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, macros, sites):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError("no ROW statements in the DEF")
    spans = []
    for site, x, y, count_x, count_y in rows:
        width, height = (round(v * units) for v in sites[site])
        spans.append((int(x), int(y), int(x) + int(count_x) * width, int(y) + int(count_y) * height))
    core = [min(s[0] for s in spans), min(s[1] for s in spans), max(s[2] for s in spans), max(s[3] for s in spans)]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", " ".join(words))
        if master not in macros:
            raise CheckError(f"cell {master} of {name} is in no LEF")
        entry = {"master": master, "status": place.group(1) if place else "UNPLACED", "pins": {}}
        if place:
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            width = round(macros[master]["width"] * units)
            height = round(macros[master]["height"] * units)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            entry.update(orient=orient, box=(x, y, x + width, y + height))
        if halo:
            entry["halo"] = tuple(int(v) for v in halo.groups())
        components[name] = entry

    ports = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        joined = " ".join(words)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", joined)
        use = re.search(r"\+\s+USE\s+(\w+)", joined)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", joined)
        entry = {"direction": direction.group(1) if direction else "INPUT",
                 "use": use.group(1) if use else "SIGNAL", "net": None}
        if layer and place:
            rect = tuple(int(v) for v in layer.groups()[1:])
            origin = (int(place.group(1)), int(place.group(2)))
            entry.update(layer=layer.group(1), box=transform(rect, place.group(3), origin))
        ports[words[1]] = entry

    nets = {}
    wire_layers = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = words[1]
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                ports.setdefault(pin, {"direction": "INPUT", "use": "SIGNAL"})["net"] = name
            elif owner in components:
                components[owner]["pins"][pin] = name
            pins.append((owner, pin))
            index += 4
        nets[name] = pins
        for position, word in enumerate(words[:-1]):
            if word == "NEW" or word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[position - 1] == "+":
                layer = words[position + 1]
                wire_layers[layer] = wire_layers.get(layer, 0) + 1
    return {"units": units, "die": die, "core": core, "components": components, "ports": ports,
            "nets": nets, "wire_layers": wire_layers}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def layer_range(text):
    match = re.fullmatch(r"(\S+)-(\S+)", text.strip())
    if not match:
        raise CheckError(f"cannot read the layer range '{text}'")
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro", action="append", default=[], help="instance pattern=orientation")
    parser.add_argument("--macro-count", type=int)
    parser.add_argument("--macro-grid", help="columns x rows")
    parser.add_argument("--flush", choices=["south"])
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--channel-rule", choices=["empty", "all"], default="empty")
    parser.add_argument("--pins", action="append", default=[], help="side:pattern,pattern")
    parser.add_argument("--corner-reach", type=float, default=5.0)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
        layers, cells, sites = read_lefs(args.lef)
        design = read_def(args.def_file, cells, sites)
    except (OSError, CheckError, AttributeError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.line("inputs", False, str(error))
        return 1

    units = design["units"]
    core = design["core"]
    components = design["components"]
    blocks = {name: c for name, c in components.items() if cells[c["master"]]["class"].startswith("BLOCK")}
    standard = {name: c for name, c in components.items()
                if cells[c["master"]]["class"].startswith("CORE") and "SPACER" not in cells[c["master"]]["class"]}
    logic = {name: c for name, c in standard.items() if cells[c["master"]]["class"] == "CORE"}

    def setting(name, convert=float):
        if name not in settings:
            raise CheckError(f"no {name} in {args.settings}")
        return convert(settings[name])

    def um(value):
        return value / units

    def halo_box(block):
        if "halo" in block:
            left, bottom, right, top = block["halo"]
        else:
            left = bottom = right = top = round(setting("macro_halo") * units)
        box = block["box"]
        return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)

    # utilization
    try:
        routed = any(layer in layers for layer in design["wire_layers"])
        limit_name = "utilization_limit" if routed else "place_utilization_limit"
        limit = setting(limit_name)
        unplaced = [name for name, c in standard.items() if "box" not in c]
        if unplaced:
            raise CheckError(f"{len(unplaced)} standard cells unplaced, such as {unplaced[0]}")
        cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in standard.values())
        blocked = union_area([clip(halo_box(b), core) for b in blocks.values() if "box" in b])
        free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
        utilization = cell_area / free
        report.line("utilization", utilization <= limit,
                    f"{utilization:.1%} ({um(um(cell_area)):.0f} of {um(um(free)):.0f} um2, "
                    f"{'routed' if routed else 'placed'} limit {limit:.0%})")
    except CheckError as error:
        report.line("utilization", False, str(error))

    # macro placement
    expected = []
    for rule in args.macro:
        pattern, _, orientation = rule.partition("=")
        expected.append((pattern, orientation))
    claimed = {}
    for pattern, orientation in expected:
        found = [name for name in blocks if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            report.line("macro " + pattern, False, "no macro matches")
        for name in found:
            claimed[name] = orientation
    if args.macro_count is not None and len(blocks) != args.macro_count:
        report.line("macro count", False, f"{len(blocks)} macros, expected {args.macro_count}")
    stray = sorted(set(blocks) - set(claimed))
    if stray:
        report.line("macro rules", False, f"{len(stray)} macros match no rule, such as {stray[0]}")

    # a macro stacked over another one counts as flush through the one below it
    stacked = set()
    for name, block in blocks.items():
        for other in blocks.values():
            if other is not block and "box" in block and "box" in other \
                    and other["box"][3] <= block["box"][1] \
                    and other["box"][0] < block["box"][2] and block["box"][0] < other["box"][2]:
                stacked.add(name)

    for name in sorted(claimed):
        block = blocks[name]
        problems = []
        if "box" not in block:
            report.line("macro " + name, False, "unplaced")
            continue
        orientation = ORIENTATIONS.get(block["orient"], block["orient"])
        if orientation != claimed[name]:
            problems.append(f"orientation {orientation}, expected {claimed[name]}")
        if block["status"] != "FIXED":
            problems.append(f"status {block['status']}")
        box = block["box"]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("outside the core")
        if args.flush == "south" and name not in stacked and box[1] != core[1]:
            problems.append(f"{um(box[1] - core[1]):.3f} um above the south edge")
        figure = f"{orientation} {block['status']} at ({um(box[0]):.3f}, {um(box[1]):.3f})"
        report.line("macro " + name.split(".")[0], not problems, "; ".join(problems) or figure)

    if args.macro_grid:
        columns, rows = (int(v) for v in args.macro_grid.lower().split("x"))
        placed = [b["box"] for b in blocks.values() if "box" in b]
        row_ys = sorted({box[1] for box in placed})
        counts = [sum(1 for box in placed if box[1] == y) for y in row_ys]
        report.line("macro grid", len(row_ys) == rows and all(count == columns for count in counts),
                    f"{len(row_ys)} rows of {counts}, expected {rows} of {columns}")

    # keep-outs
    try:
        intruders = []
        for name, block in blocks.items():
            if "box" not in block:
                continue
            keepout = halo_box(block)
            for cell_name, cell in standard.items():
                if "box" in cell and overlap(cell["box"], keepout):
                    intruders.append((cell_name, name))
        figure = f"cells inside macro halos: {len(intruders)}"
        if intruders:
            figure += f", such as {intruders[0][0]} beside {intruders[0][1].split('.')[0]}"
        report.line("keep-outs", not intruders, figure)
    except CheckError as error:
        report.line("keep-outs", False, str(error))

    # gaps between macros
    boxes = {name: b["box"] for name, b in blocks.items() if "box" in b}
    widest = 0.0
    failed = []
    for axis in (0, 1):
        other = 1 - axis
        for first, a in boxes.items():
            for second, b in boxes.items():
                if b[axis] < a[axis + 2]:
                    continue
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = a[axis + 2], b[axis]
                gap[other], gap[other + 2] = low, high
                if any(overlap(gap, c) for name, c in boxes.items() if name not in (first, second)):
                    continue
                width = um(b[axis] - a[axis + 2])
                if width == 0:
                    continue
                holds_logic = args.channel_rule == "empty" and any(
                    gap[0] <= (c["box"][0] + c["box"][2]) / 2 <= gap[2] and gap[1] <= (c["box"][1] + c["box"][3]) / 2 <= gap[3]
                    for c in logic.values() if "box" in c)
                if holds_logic:
                    continue
                widest = max(widest, width)
                if width > args.channel_limit:
                    failed.append(f"{first.split('.')[0]}-{second.split('.')[0]} {width:.3f} um")
    kind = "empty gap" if args.channel_rule == "empty" else "gap"
    figure = f"widest {kind} {widest:.3f} um" if widest else f"no {kind} between macros"
    report.line("channels", not failed, ", ".join(failed) or f"{figure}, limit {args.channel_limit:g} um")

    # pin sides
    die = design["die"]
    reach = args.corner_reach * units

    def side_of(box):
        sides = []
        if box[1] <= die[1]:
            sides.append("south")
        if box[3] >= die[3]:
            sides.append("north")
        if box[0] <= die[0]:
            sides.append("west")
        if box[2] >= die[2]:
            sides.append("east")
        if ("west" in sides and box[1] - die[1] <= reach) or ("south" in sides and box[0] - die[0] <= reach):
            sides.append("southwest")
        return sides

    rules = []
    for rule in args.pins:
        side, _, patterns = rule.partition(":")
        rules.append((side, patterns.split(",")))
    misplaced = []
    counts = {}
    for name, port in sorted(design["ports"].items()):
        if port["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, patterns in rules if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if side is None:
            misplaced.append(f"{name} has no rule")
        elif "box" not in port:
            misplaced.append(f"{name} unplaced")
        elif side not in side_of(port["box"]):
            misplaced.append(f"{name} on {'/'.join(side_of(port['box'])) or 'no edge'}, expected {side}")
        else:
            counts[side] = counts.get(side, 0) + 1
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.line("pin sides", not misplaced and bool(counts),
                f"{len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else summary or "no pins")

    # routing layers
    try:
        top_layer = limits["routing"]["top_layer"]
        if top_layer not in layers:
            raise CheckError(f"top layer {top_layer} is no routing layer")
        ceiling = layers.index(top_layer)
        ranges = {name: layer_range(value)[1] for name, value in settings.items()
                  if name.endswith("_layers") and "-" in value}
        if not ranges:
            raise CheckError(f"no layer range in {args.settings}")
        flow_top = max(ranges.values(), key=layers.index)
        above = sorted({layer for layer in design["wire_layers"] if layer in layers and layers.index(layer) > ceiling}
                       | {port["layer"] for port in design["ports"].values()
                          if port.get("use") not in ("POWER", "GROUND") and "layer" in port
                          and layers.index(port["layer"]) > ceiling})
        wires = sum(count for layer, count in design["wire_layers"].items() if layer in layers)
        passed = layers.index(flow_top) <= ceiling and not above
        figure = f"settings up to {flow_top}, {wires} wire segments, pins and wires above {top_layer}: {' '.join(above) or 'none'}"
        report.line("routing layers", passed, figure)
    except (CheckError, KeyError, ValueError) as error:
        report.line("routing layers", False, str(error))

    # scan
    try:
        # a level with synchronizers names the first stage, which must not end a chain
        sync_first_stage = settings.get("sync_first_stage")
        check_scan(design, cells, blocks, setting("scan_chain_limit", int), report, sync_first_stage)
    except (CheckError, KeyError) as error:
        report.line("scan", False, str(error))

    return 1 if report.failures else 0


def check_scan(design, cells, blocks, chain_limit, report, sync_first_stage=None):
    components = design["components"]
    nets = design["nets"]
    ports = design["ports"]

    flops = {name for name, c in components.items() if SEQUENTIAL.match(c["master"])}
    scan = {name for name in flops if SCAN_FLOP.match(components[name]["master"])}
    plain = sorted(name for name in flops - scan if not RESET_SYNC.match(components[name]["master"]))
    report.line("scan flops", not plain and bool(scan),
                f"{len(plain)} flops without scan, such as {plain[0]}" if plain
                else f"{len(scan)} scan flops, {len(flops) - len(scan)} reset synchronizer flops")

    def loads(net, seen=None):
        seen = set() if seen is None else seen
        found = []
        if net is None or net in seen:
            return found
        seen.add(net)
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if ports[pin]["direction"] == "OUTPUT" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[owner]["master"]
            if cells[master]["pins"].get(pin) != "INPUT":
                continue
            if owner in scan and pin == "SI":
                found.append((owner, pin))
            elif owner in blocks and pin.startswith("scan_in"):
                found.append((owner, pin))
            elif REPEATER.match(master):
                for out, direction in cells[master]["pins"].items():
                    if direction == "OUTPUT":
                        found += loads(components[owner]["pins"].get(out), seen)
        return found

    def clock_port(flop):
        net = components[flop]["pins"].get("CLK")
        for _ in range(32):
            if net is None:
                break
            driver = None
            for owner, pin in nets.get(net, []):
                if owner == "PIN" and ports[pin]["direction"] == "INPUT":
                    return pin
                if owner != "PIN" and cells[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                    driver = owner
            if driver is None:
                break
            pins = components[driver]["pins"]
            inputs = [p for p, d in cells[components[driver]["master"]]["pins"].items() if d == "INPUT" and p in pins]
            net = pins["CLK"] if "CLK" in inputs else pins[inputs[0]] if len(inputs) == 1 else None
        return None

    scan_inputs = sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)),
                         key=lambda n: int(re.search(r"\d+", n).group()))
    scan_outputs = [name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name)]
    if not scan_inputs:
        raise CheckError("no scan_in ports")
    on_chain = set()
    problems = []
    longest = 0
    domains_seen = set()
    for port in scan_inputs:
        index = re.search(r"\d+", port).group()
        net = ports[port]["net"]
        members = []
        through_block = []
        end = None
        while True:
            found = loads(net)
            if len(found) != 1:
                end = f"{len(found)} scan loads"
                break
            owner, pin = found[0]
            if owner == "PIN":
                end = pin
                break
            if owner in blocks:
                through_block.append(owner)
                net = components[owner]["pins"].get(pin.replace("scan_in", "scan_out"))
                continue
            if owner in on_chain or owner in members:
                end = f"loop at {owner}"
                break
            members.append(owner)
            qn = components[owner]["pins"].get("QN") or components[owner]["pins"].get("Q")
            net = qn
        on_chain.update(members)
        longest = max(longest, len(members))
        domains = {clock_port(flop) for flop in members}
        domains_seen |= domains
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if len(members) > chain_limit:
            problems.append(f"chain {index} holds {len(members)} flops")
        if sync_first_stage and members and re.search(sync_first_stage, members[-1].replace("\\", "")):
            problems.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        if len(domains) > 1 or None in domains:
            problems.append(f"chain {index} has clocks {sorted(str(d) for d in domains)}")
        if through_block and (members or len(through_block) > 1):
            problems.append(f"chain {index} crosses {', '.join(through_block)}")
    if len(scan_outputs) != len(scan_inputs):
        problems.append(f"{len(scan_inputs)} scan_in ports but {len(scan_outputs)} scan_out ports")
    off_chain = sorted(scan - on_chain)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops off every chain, such as {off_chain[0]}")
    report.line("scan chains", not problems,
                "; ".join(problems[:4]) if problems else
                f"{len(scan_inputs)} chains from {len(scan_inputs)} scan_in ports, longest {longest} of "
                f"{chain_limit}, clocks {' '.join(sorted(domains_seen)) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
