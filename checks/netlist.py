# =============================================================================
# netlist.py  Structural Verilog, LEF and DEF readers for the checks
# =============================================================================

import glob
import gzip
import json
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Cell kinds by name
FLOP      = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
GATE      = re.compile(r"^ICG")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    def direction(self, pin):
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))

    @property
    def physical(self):
        kind = self.kind or ""
        return kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("ENDCAP")

    @property
    def block(self):
        return (self.kind or "").startswith("BLOCK")


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not lefs:
        raise NetlistError(f"no standard cell LEF in {lef_dir}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = json.load(handle).get("macros", [])
    for macro in macros:
        path = os.path.join(lef_dir, macro + ".lef")
        if not os.path.isfile(path):
            raise NetlistError(f"no LEF for macro {macro} in {lef_dir}")
        lefs.append(path)
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            depth = []
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    depth = []
                elif master is None:
                    continue
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    depth.append("PIN")
                elif keyword in ("OBS", "PORT"):
                    depth.append(keyword)
                elif keyword == "END":
                    name = words[1] if len(words) > 1 else None
                    if name == master.name:
                        master = None
                        pin = None
                        depth = []
                    elif depth:
                        if depth.pop() == "PIN":
                            pin = None
                elif keyword == "CLASS" and not depth:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and not depth and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "DIRECTION" and pin is not None and depth[-1:] == ["PIN"]:
                    master.directions[re.sub(r"\[\d+\]$", "", pin)] = words[1].upper()
    if not masters:
        raise NetlistError("no MACRO found in " + ", ".join(paths))
    return masters


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SKIPPED = ("space", "line_comment", "block_comment", "attribute", "directive")


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        value = match.group()
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = value.replace(" ", "")
        tokens.append((kind, value, match.start()))
    return tokens


def constant_bits(value):
    if "'" not in value:
        number = int(value)
        return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in range(31, -1, -1)]
    size, rest = value.split("'")
    rest = rest.lstrip("sS")
    radix = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(radix)
    bits = []
    if per_digit is None:
        number = int(digits)
        bits = ["1" if (number >> bit) & 1 else "0" for bit in range(width - 1, -1, -1)]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([pad] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.tokens = tokenize(text, path)
        self.path = path
        self.position = 0

    def where(self):
        index = min(self.position, len(self.tokens) - 1)
        offset = self.tokens[index][2] if self.tokens else 0
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.where()}: unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}' near token {self.position}, found '{value}'")
        self.position += 1
        return value

    def name(self):
        kind, value, _ = self.tokens[self.position]
        if kind != "name":
            raise NetlistError(f"{self.where()}: expected a name, found '{value}'")
        self.position += 1
        return value

    def modules(self):
        modules = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.where()}: expected 'module', found '{keyword}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            if self.peek() == ")":
                self.take(")")
            else:
                while True:
                    module.port_order.append(self.name())
                    if self.separator(")"):
                        break
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.where()}: assign of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.separator(";"):
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            elif direction in ("supply0", "supply1"):
                module.assigns.append((name, "1'b0" if direction == "supply0" else "1'b1"))
            if self.separator(";"):
                return

    def separator(self, end):
        token = self.take()
        if token == end:
            return True
        if token != ",":
            raise NetlistError(f"{self.where()}: expected ',' or '{end}', found '{token}'")
        return False

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.separator("}"):
                    return bits
        kind, value, _ = self.tokens[self.position]
        if kind == "number":
            self.position += 1
            return constant_bits(value)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.where()}: parameterised instance of {master}")
        instance = Instance(self.name(), master)
        self.take("(")
        if self.peek() == ")":
            self.take(")")
        else:
            while True:
                if self.peek() != ".":
                    raise NetlistError(f"{self.where()}: positional connection on {instance.name}")
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if pin in instance.pins:
                    raise NetlistError(f"{self.where()}: pin {pin} of {instance.name} connected twice")
                instance.pins[pin] = bits
                if self.separator(")"):
                    break
        self.take(";")
        module.instances.append(instance)


def read_verilog(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    parser = Parser(text, path)
    try:
        modules = parser.modules()
    except (IndexError, ValueError) as error:
        raise NetlistError(f"{parser.where()}: cannot parse ({error})")
    if not modules:
        raise NetlistError(f"{path}: no module")
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: {len(tops)} top modules ({', '.join(tops)})")
    if len(modules) > 1:
        raise NetlistError(f"{path}: hierarchical netlist ({len(modules)} modules); flatten it first")
    return modules[tops[0]]


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Design:
    """A flat netlist with its nets resolved through assigns, and its pins
    given directions by the LEF."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        unknown = sorted({instance.master for instance in module.instances if instance.master not in masters})
        if unknown:
            raise NetlistError(f"cells without a LEF master: {', '.join(unknown[:10])}")

        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            master = masters[instance.master]
            for pin, bits in instance.pins.items():
                direction = master.direction(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: pin {pin} is not on {instance.master}")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append(("pin", instance, pin))
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append(("pin", instance, pin))
                    else:
                        self.drivers.setdefault(net, []).append(("pin", instance, pin))
                        self.loads.setdefault(net, []).append(("pin", instance, pin))
        for port, direction in module.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit, None))
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", bit, None))

    def port_bits(self, port):
        if port in self.module.ranges:
            msb, lsb = self.module.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # A constant stays the representative, so a tied net reads as one.
        if left.startswith("1'b"):
            left, right = right, left
        self.parent[left] = right

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits")
        return self.find(bits[0])


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise NetlistError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: cannot read component '{' '.join(words[:4])}'")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise NetlistError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# -----------------------------------------------------------------------------
# Macro model
# -----------------------------------------------------------------------------

# Icarus rejects the edge-sensitive path statement in the macro model's
# specify block, which holds only zero timing placeholders. The block is
# dropped in a copy under the build folder and the rest is read unchanged.
def macro_model(destination):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x128.v")
    with open(source) as handle:
        lines = handle.read().split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"\s*specify\b", line)]
    ends = [i for i, line in enumerate(lines) if re.match(r"\s*endspecify\b", line)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise NetlistError(f"expected one specify block in {source}")
    with open(destination, "w") as handle:
        handle.write("\n".join(lines[:starts[0]] + lines[ends[0] + 1:]))
    return source, starts[0] + 1, ends[0] + 1
