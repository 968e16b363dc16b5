import hashlib
import re
from collections import defaultdict

KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # names in header order
        self.directions = {}             # port name: input or output
        self.ranges = {}                 # bus name: (msb, lsb), ports and wires
        self.instances = {}              # name: (master, {pin bit: net})
        self.aliases = []                # (left net, right net) of assign statements

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _clean(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def _identifier(text, at):
    """The identifier at text[at:], and the index after it. An escaped name runs to the next blank."""
    if text[at] == "\\":
        end = at
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[at + 1:end], end
    match = re.compile(r"[A-Za-z_][\w$]*(\[\d+(?::\d+)?\])?").match(text, at)
    if not match:
        raise ValueError(f"no identifier at: {text[at:at + 40]!r}")
    return match.group(0), match.end()


def _expression(module, text):
    """Net bits of a connection, most significant first. None stands for an open pin or a constant bit."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in _split_top(text[1:text.rindex("}")]):
            bits.extend(_expression(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bBhHdD]([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        return [None] * int(constant.group(1))
    if text.startswith("\\"):
        name, end = _identifier(text, 0)
        rest = text[end:].strip()
        select = re.fullmatch(r"\[(\d+)\]", rest)
        return [f"{name}[{select.group(1)}]" if select else name]
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", text)
    if part:
        msb, lsb = int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", text) and text in module.ranges:
        return module.port_bits(text)
    return [text]


def _split_top(text):
    """Items of a comma list, ignoring commas inside braces and escaped names."""
    items, depth, start, at = [], 0, 0, 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            while at < len(text) and not text[at].isspace():
                at += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:at])
            start = at + 1
        at += 1
    items.append(text[start:at])
    return [item for item in items if item.strip()]


def _connections(module, text):
    """{pin: [net bits, most significant first]} of an instance's port list."""
    pins, at = {}, 0
    while True:
        at = text.find(".", at)
        if at < 0:
            return pins
        pin, end = _identifier(text, at + 1)
        open_at = text.index("(", end)
        depth, close = 0, open_at
        while True:
            char = text[close]
            if char == "\\":
                while not text[close].isspace():
                    close += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        pins[pin] = _expression(module, text[open_at + 1:close])
        at = close + 1


def _statements(text):
    """Statements split at semicolons outside escaped names."""
    start, at = 0, 0
    while at < len(text):
        if text[at] == "\\":
            while at < len(text) and not text[at].isspace():
                at += 1
            continue
        if text[at] == ";":
            yield text[start:at].strip()
            start = at + 1
        elif text.startswith("endmodule", at) and text[start:at].strip() == "":
            yield "endmodule"
            start = at + len("endmodule")
            at = start
            continue
        at += 1


def read_netlist(path):
    modules = {}
    module = None
    for statement in _statements(_clean(open(path).read())):
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            header = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not header:
                header = re.match(r"module\s+(\S+)\s*$", statement, re.S)
            module = Module(header.group(1))
            if header.lastindex == 2:
                module.ports = [name.strip().lstrip("\\") for name in header.group(2).split(",") if name.strip()]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in _split_top(declaration.group(5)):
                name = name.strip().lstrip("\\").strip()
                if declaration.group(2):
                    module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(_expression(module, left), _expression(module, right)):
                module.aliases.append((target, source))
        else:
            if module is None:
                raise ValueError(f"{path}: statement outside a module: {statement[:60]!r}")
            master, rest = statement.split(None, 1)
            name, end = _identifier(rest, 0)
            body = rest[end:].strip()
            if not body.startswith("(") or not body.endswith(")"):
                raise ValueError(f"{path}: cannot read instance {name} of {master}")
            module.instances[name] = (master, _connections(module, body[1:-1]))
    return modules


DECLARATIONS = ("input", "output", "inout", "wire", "assign")


def _sorted_pins(statement):
    """An instance statement with its connections in pin order; other statements as they are."""
    keyword = statement.split(None, 1)[0]
    if keyword in DECLARATIONS:
        return statement
    master, rest = statement.split(None, 1)
    name, end = _identifier(rest, 0)
    body = rest[end:].strip()
    if not body.startswith("(") or not body.endswith(")"):
        raise ValueError(f"cannot read instance {name} of {master}")
    pins = sorted(item.strip() for item in _split_top(body[1:-1]))
    return f"{master} {rest[:end]} ({', '.join(pins)})"


def content_sum(path):
    """sha256 of a netlist's content: each module's header, then its statements sorted, with every
    instance's connections sorted by pin. Two writes of one design that order their declarations or
    an instance's pins differently give the same sum."""
    modules = []
    body = None
    for statement in _statements(_clean(open(path).read())):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            body = []
            modules.append((statement, body))
        elif statement == "endmodule":
            body = None
        elif body is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]!r}")
        else:
            body.append(_sorted_pins(statement))
    if not modules:
        raise ValueError(f"{path}: no module")
    digest = hashlib.sha256()
    for header, statements in sorted(modules):
        digest.update((header + ";\n").encode())
        for statement in sorted(statements):
            digest.update((statement + ";\n").encode())
        digest.update(b"endmodule\n")
    return digest.hexdigest()


def read_kit_pins(folder):
    """{cell: {pin: direction}} of the kit's RVT models."""
    cells = {}
    for file in KIT_FILES:
        text = _clean(open(f"{folder}/{file}").read())
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            cells[match.group(1)] = pins
    return cells


def rvt_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions_of):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        self.canonical = {}
        for target, source in module.aliases:
            if target is not None and source is not None:
                self.canonical[target] = source
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.directions.get(port) == "input":
                    self.driver[self.net(bit)] = ("port", bit)
                else:
                    self.loads[self.net(bit)].append(("port", bit))
        for name, (master, pins) in module.instances.items():
            directions = directions_of(master)
            for pin, bits in pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if directions.get(pin) == "output":
                        self.driver[self.net(bit)] = (name, pin_bit)
                    else:
                        self.loads[self.net(bit)].append((name, pin_bit))

    def net(self, bit):
        seen = 0
        while bit in self.canonical and seen < 100:
            bit = self.canonical[bit]
            seen += 1
        return bit

    def pin_net(self, instance, pin_bit):
        master, pins = self.module.instances[instance]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return self.net(bits[0]) if bits and bits[0] is not None else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
            if 0 <= index < len(bits) and bits[index] is not None:
                return self.net(bits[index])
        return None
