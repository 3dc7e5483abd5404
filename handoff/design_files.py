import gzip
import re
from collections import defaultdict


class DesignError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise DesignError(f"cannot read {path}: {error.strerror}")


# pin directions by master, from LEF
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = plain(words[1])
                elif words[0] == "DIRECTION" and master and pin and len(words) > 1:
                    directions[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
                    pin = None
    if not directions:
        raise DesignError("no MACRO read from the LEF files")
    return directions


# flat connectivity of one level
class Design:

    def __init__(self, directions):
        self.directions = directions
        self.masters = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.port_net = {}
        self.net_ports = defaultdict(list)
        self.port_direction = {}

    def connect(self, instance, pin, net):
        self.net_pins[net].append((instance, pin))
        self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.masters[instance]
        pins = self.directions.get(master)
        if pins is None:
            raise DesignError(f"no LEF for master {master} of {instance}")
        if pin not in pins:
            raise DesignError(f"master {master} has no pin {pin} in its LEF")
        return pins[pin]

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                   if self.direction(instance, pin) == "output"]
        drivers += [("PIN", port) for port in self.net_ports.get(net, ())
                    if self.port_direction.get(port) == "input"]
        if len(drivers) != 1:
            raise DesignError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        loads = [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                 if self.direction(instance, pin) == "input"]
        loads += [("PIN", port) for port in self.net_ports.get(net, ())
                  if self.port_direction.get(port) == "output"]
        return loads

    def input_pins(self, instance):
        master = self.masters[instance]
        return [pin for pin, direction in self.directions[master].items()
                if direction == "input" and (instance, pin) in self.pin_net]

    def output_pins(self, instance):
        master = self.masters[instance]
        return [pin for pin, direction in self.directions[master].items()
                if direction == "output" and (instance, pin) in self.pin_net]


# DEF: components, pins and net connections; routing is skipped
def read_def(path, directions):
    design = Design(directions)
    section = None
    statement = []
    routing = False
    with open_text(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                words = stripped.split()
                if len(words) >= 3 and words[0] == "-":
                    design.masters[plain(words[1])] = words[2]
            elif section == "PINS":
                words = stripped.split()
                if len(words) >= 2 and words[0] == "-":
                    current_port = plain(words[1])
                    if "+ NET" in stripped:
                        net = plain(words[words.index("NET") + 1])
                        design.port_net[current_port] = net
                        design.net_ports[net].append(current_port)
                if "DIRECTION" in stripped:
                    words = stripped.split()
                    design.port_direction[current_port] = words[words.index("DIRECTION") + 1].lower()
            elif section == "NETS":
                if stripped.startswith("- "):
                    statement = [stripped]
                    routing = False
                elif not routing:
                    statement.append(stripped)
                if not routing and ("+" in stripped or stripped.endswith(";")):
                    text = " ".join(statement).split("+")[0].rstrip(";")
                    name = plain(text.split()[1])
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if instance == "PIN":
                            continue
                        design.connect(plain(instance), plain(pin), name)
                    routing = not stripped.endswith(";")
                elif routing and stripped.endswith(";"):
                    routing = False
    if not design.masters or not design.net_pins:
        raise DesignError(f"{path} has no components or nets")
    return design


# structural Verilog: one module, its ports, wires, instances and assigns
def read_verilog(path, module, directions):
    with open_text(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise DesignError(f"{path} has no module {module}")
    body = match.group(1)

    design = Design(directions)
    widths = {}
    aliases = {}
    statements = split_statements(body)
    for statement in statements[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            declared = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            high, low = declared.group(2), declared.group(3)
            for name in [n.strip() for n in declared.group(4).split(",") if n.strip()]:
                name = plain(name)
                bits = [f"{name}[{i}]" for i in bit_range(high, low)] if high is not None else [name]
                widths[name] = (int(high), int(low)) if high is not None else None
                if keyword in ("input", "output", "inout"):
                    for bit in bits:
                        design.port_direction[bit] = keyword
                        design.port_net[bit] = bit
                        design.net_ports[bit].append(bit)
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expand(left.strip(), widths)
            right_bits = expand(right.strip(), widths)
            if len(left_bits) != len(right_bits):
                raise DesignError(f"assign widths differ in {path}: {statement[:80]}")
            for target, source in zip(left_bits, right_bits):
                aliases[target] = source
        else:
            instance_match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance_match:
                raise DesignError(f"unread statement in {path}: {statement[:80]}")
            master = instance_match.group(1)
            instance = plain(instance_match.group(2).strip())
            design.masters[instance] = master
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance_match.group(3)):
                expression = expression.strip()
                if not expression:
                    continue
                bits = expand(expression, widths)
                if len(bits) == 1 and pin in directions.get(master, {}):
                    design.connect(instance, pin, bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        design.connect(instance, f"{pin}[{index}]", bit)

    # an assign joins two names of one net; the source name is kept
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    if aliases:
        joined = Design(directions)
        joined.masters = design.masters
        joined.port_direction = design.port_direction
        for net, pins in design.net_pins.items():
            for instance, pin in pins:
                joined.connect(instance, pin, resolve(net))
        for port, net in design.port_net.items():
            joined.port_net[port] = resolve(net)
            joined.net_ports[resolve(net)].append(port)
        design = joined
    if not design.masters:
        raise DesignError(f"module {module} in {path} has no instances")
    return design


def split_statements(body):
    statements = []
    current = []
    for match in re.finditer(r"\\\S*|;|[^\\;]+", body):
        token = match.group(0)
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    return statements


def bit_range(high, low):
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# bits of an expression, most significant first
def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise DesignError(f"unread concatenation {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        return [f"const_{expression}_{i}" for i in range(int(constant.group(1)))]
    name = expression
    select = None
    if not name.startswith("\\"):
        match = re.fullmatch(r"(\S+?)\s*\[(\d+)(?::(\d+))?\]", name)
        if match:
            name, select = match.group(1), (match.group(2), match.group(3))
    else:
        match = re.fullmatch(r"(\\\S+)\s+\[(\d+)(?::(\d+))?\]", name)
        if match:
            name, select = match.group(1), (match.group(2), match.group(3))
    name = plain(name.strip())
    if select:
        high, low = select
        if low is None:
            return [f"{name}[{high}]"]
        return [f"{name}[{i}]" for i in bit_range(high, low)]
    if widths.get(name):
        high, low = widths[name]
        return [f"{name}[{i}]" for i in bit_range(high, low)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|spmv_slice)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


# sequential pins and ports that reach a net through combinational cells
def fan_in(design, net, limit=100000):
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const_"):
            continue
        seen.add(net)
        if len(seen) > limit:
            raise DesignError(f"fan-in cone of {net} exceeds {limit} nets")
        instance, pin = design.driver(net)
        if instance == "PIN":
            sources.add(("PIN", pin))
        elif is_sequential(design.masters[instance]):
            sources.add((instance, pin))
        else:
            for input_pin in design.input_pins(instance):
                stack.append(design.pin_net[(instance, input_pin)])
    return sources
