# Layout readers for the project checks

import gzip
import os
import re
import sys


class CheckError(Exception):
    """An input that cannot be read; the check then fails."""


# Standard cells count; fill, decap and taps are physical only
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TAP_CLASSES = ("CORE WELLTAP", "ENDCAP")


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.cls.startswith("BLOCK") or self.cls.startswith("PAD") or self.cls.startswith("RING")

    @property
    def is_fill(self):
        return any(self.cls.startswith(fill) for fill in FILL_CLASSES)

    @property
    def is_tap(self):
        return any(self.cls.startswith(tap) for tap in TAP_CLASSES)

    @property
    def is_standard(self):
        return self.cls.startswith("CORE") and not self.is_fill

    def bus_width(self, base):
        """Bit indices of a bus pin, highest first, or None for a scalar pin."""
        if base in self.pins:
            return None
        indices = []
        for pin in self.pins:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin)
            if match:
                indices.append(int(match.group(1)))
        return sorted(indices, reverse=True) if indices else None


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.cls = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].rstrip(";")
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += sorted(name for name in os.listdir(folder) if name.startswith("fakeram") or name.startswith("fakeregfile"))
    return [os.path.join(folder, name) for name in names]


class Design:
    def __init__(self, name, masters):
        self.name = name
        self.masters = masters
        self.insts = {}
        self.ports = {}
        self.pin_net = {}
        self.net_pins = {}

    def connect(self, inst, pin, net):
        self.pin_net[(inst, pin)] = net
        self.net_pins.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        name = self.insts[inst]
        if name not in self.masters:
            raise CheckError(f"{self.name}: no LEF for {name} (instance {inst})")
        return self.masters[name]

    def direction(self, inst, pin):
        if inst is None:
            # A port drives the design when it is an input
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.master(inst).pins.get(pin, "INOUT")

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, ()):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, ()) if self.direction(inst, pin) == "INPUT"]


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_design(path, masters, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path, masters)
    return read_verilog(path, masters, top)


# Verilog netlists

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


class Tokens:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def kind(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CheckError(f"{self.path}: the netlist ends early")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: '{expected}' expected, '{value}' found near token {self.at}")
        self.at += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass


def constant_bits(text):
    match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d.lower() not in "xz?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d.lower() not in "xz?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(stream, widths):
    """The bits of a connection, highest first."""
    value = stream.peek()
    if value == "{":
        stream.take()
        bits = []
        while True:
            bits += read_expression(stream, widths)
            if stream.take() == "}":
                return bits
    if stream.kind() == "number":
        return constant_bits(stream.take())
    name = stream.take()
    if stream.peek() == "[":
        stream.take()
        first = int(stream.take())
        if stream.peek() == ":":
            stream.take()
            second = int(stream.take())
            stream.take("]")
            return range_bits(name, first, second)
        stream.take("]")
        return [f"{name}[{first}]"]
    if name in widths:
        return range_bits(name, *widths[name])
    return [name]


def flatten_module(modules, name, path, depth=0):
    """The module with every instance of another module of the file inlined.
    Inlined instances and nets take the instance's name and a slash, as the
    layout names them."""
    if depth > 16:
        raise CheckError(f"{path}: modules nest too deep at {name}")
    module = modules[name]
    if not any(master in modules for _, master, _ in module["insts"]):
        return module
    flat = {"name": name, "ports": module["ports"], "widths": module["widths"],
            "assigns": list(module["assigns"]), "insts": []}
    for inst, master, conns in module["insts"]:
        if master not in modules:
            flat["insts"].append((inst, master, conns))
            continue
        inner = flatten_module(modules, master, path, depth + 1)
        prefix = inst + "/"

        def rename(bit):
            return bit if bit.startswith("1'b") or bit in ports_of else prefix + bit

        ports_of = {}
        for port in inner["ports"]:
            bits = range_bits(port, *inner["widths"][port]) if port in inner["widths"] else [port]
            outer = conns.get(port, [])
            if outer and len(outer) != len(bits):
                raise CheckError(f"{path}: {inst} port {port} has {len(outer)} bits, {master} {len(bits)}")
            for index, bit in enumerate(bits):
                ports_of[bit] = outer[index] if outer else None
        renamed = {}
        for bit, outer in ports_of.items():
            renamed[bit] = outer if outer is not None else prefix + bit
        for left, right in inner["assigns"]:
            flat["assigns"].append((renamed.get(left, rename(left)), renamed.get(right, rename(right))))
        for sub, sub_master, sub_conns in inner["insts"]:
            flat["insts"].append((prefix + sub, sub_master,
                                  {pin: [renamed.get(bit, rename(bit)) for bit in bits]
                                   for pin, bits in sub_conns.items()}))
    return flat


def read_verilog(path, masters, top=None):
    stream = Tokens(tokens(open_text(path), path), path)
    modules = {}
    while stream.peek() is not None:
        if stream.take() != "module":
            continue
        name = stream.take()
        module = {"name": name, "ports": {}, "widths": {}, "insts": [], "assigns": []}
        modules[name] = module
        stream.skip_to(";")
        while True:
            word = stream.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bounds = None
                if stream.peek() == "[":
                    stream.take()
                    msb = int(stream.take())
                    stream.take(":")
                    lsb = int(stream.take())
                    stream.take("]")
                    bounds = (msb, lsb)
                while True:
                    item = stream.take()
                    if bounds:
                        module["widths"][item] = bounds
                    if word in ("input", "output", "inout"):
                        module["ports"][item] = word.upper()
                    if stream.take() == ";":
                        break
            elif word == "assign":
                left = read_expression(stream, module["widths"])
                stream.take("=")
                right = read_expression(stream, module["widths"])
                stream.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: an assign of unequal widths in {name}")
                module["assigns"] += list(zip(left, right))
            else:
                master, inst = word, stream.take()
                if inst == "#":
                    depth = 0
                    while True:
                        token = stream.take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                    inst = stream.take()
                stream.take("(")
                conns = {}
                while stream.peek() != ")":
                    stream.take(".")
                    pin = stream.take()
                    stream.take("(")
                    conns[pin] = [] if stream.peek() == ")" else read_expression(stream, module["widths"])
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take()
                stream.take(")")
                stream.take(";")
                module["insts"].append((inst, master, conns))
    if not modules:
        raise CheckError(f"{path}: no module")

    # The level is the module that no other instantiates
    used = {master for module in modules.values() for _, master, _ in module["insts"]}
    if top is None:
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CheckError(f"{path}: cannot tell the top module among {sorted(roots)}")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    module = flatten_module(modules, top, path)

    design = Design(top, masters)
    alias = {}
    for left, right in module["assigns"]:
        alias[left] = right

    def net_of(bit):
        seen = 0
        while bit in alias and seen < 64:
            bit = alias[bit]
            seen += 1
        return bit

    for port, direction in module["ports"].items():
        bits = range_bits(port, *module["widths"][port]) if port in module["widths"] else [port]
        for bit in bits:
            design.ports[bit] = direction
            design.connect(None, bit, net_of(bit))
    for inst, master_name, conns in module["insts"]:
        design.insts[inst] = master_name
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"{path}: no LEF for {master_name} (instance {inst})")
        for pin, bits in conns.items():
            if not bits:
                continue
            indices = master.bus_width(pin)
            if indices is None:
                if len(bits) != 1 or pin not in master.pins:
                    raise CheckError(f"{path}: {inst} pin {pin} does not match {master_name}")
                design.connect(inst, pin, net_of(bits[0]))
            else:
                if len(bits) != len(indices):
                    raise CheckError(f"{path}: {inst} pin {pin} has {len(bits)} bits, {master_name} {len(indices)}")
                for index, bit in zip(indices, bits):
                    design.connect(inst, f"{pin}[{index}]", net_of(bit))
    return design


# DEF

def def_name(text):
    return text.replace("\\", "")


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, masters):
    text = open_text(path)
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no DESIGN line")
    design = Design(match.group(1), masters)

    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if words[2] not in masters:
            raise CheckError(f"{path}: no LEF for {words[2]} (instance {def_name(words[1])})")
        design.insts[def_name(words[1])] = words[2]

    port_of = {}
    for statement in def_section(text, "PINS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = def_name(words[1])
        direction = "INOUT"
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        design.ports[name] = direction
        port_of[name] = name

    for statement in def_section(text, "NETS", path).split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = def_name(words[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst, pin = def_name(inst), def_name(pin)
            if inst == "PIN":
                if pin in port_of:
                    design.connect(None, pin, net)
            elif inst in design.insts:
                design.connect(inst, pin, net)
            else:
                raise CheckError(f"{path}: net {net} names no component {inst}")
    return design


def fail_unreadable(tool, error):
    print(f"{tool}: cannot run: {error}")
    sys.exit(2)
