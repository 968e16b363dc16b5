#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Graph, Module, read_kit_pins, read_netlist, rvt_name  # noqa: E402
from scan_chains import model_pins  # noqa: E402

# KINDS OF ADDED CELLS
# Cells that the layout tool adds are told apart by the prefix of their instance name. A name that is not
# in the synthesized netlist and matches none of these is counted as other and listed by its prefix.
KINDS = (
    ("hold buffer", r"hold\d+$"),
    ("setup repair", r"(rebuffer|split|clone|remap|gate_clone)\d+$"),
    ("electrical repair", r"(load_slew|max_cap|max_length|wire|fanout)\d+$"),
    ("clock tree", r"(clkbuf|clkload|clkinv|cts|delaybuf)_.*"),
    ("port buffer", r"(input\d+|output\d+|.*_input\d*|scan_out_buffer_\d+)"),
    ("tap", r"(TAP_|PHY_EDGE_ROW_).*$"),
    ("tie", r"(tie|TIE).*$"),
)
FILL_MASTERS = ("FILLER", "DECAP", "FILLERxp5")
TAP_MASTERS = ("TAPCELL",)
BUFFER_MASTERS = ("BUF", "HB", "CKBUF")
CLOCK_PORTS = ("clk", "pclk")
CLASSES = ("port input", "scan input", "SRAM pin", "partition pin", "port output", "internal")

# SETUP REPAIR AND PORT BUFFERS BY KIND
# Rebuffering inserts buffers and inverter pairs under one prefix, so the master tells them apart. The flow
# names its port buffers inputN and outputN, and the inputs buffered after placement get the port's name.
SETUP_KINDS = (
    ("rebuffer buffers", r"rebuffer\d+", BUFFER_MASTERS),
    ("rebuffer inverters", r"rebuffer\d+", ("INV", "CKINV")),
    ("rebuffer other", r"rebuffer\d+", None),
    ("load split", r"split\d+", None),
    ("gate clone", r"(gate_)?clone\d+", None),
    ("remapped gate", r"remap\d+", None),
)
PORT_KINDS = (
    ("input", r"input\d+"),
    ("input after placement", r".*_input\d*"),
    ("output", r"output\d+"),
    ("scan out", r"scan_out_buffer_\d+"),
)
LISTED = 20


class BitDirections(dict):
    """Pin directions that also answer for a single bit of a bus pin, as a DEF names it."""

    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return super().get(re.sub(r"\[\d+\]$", "", pin), default)


def fail(message):
    print(f"hold buffers: FAIL, {message}")
    sys.exit(1)


def is_fill(master):
    return master.startswith(FILL_MASTERS)


def is_tap(master):
    return master.startswith(TAP_MASTERS)


def kind_of(name, master):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return None


def setup_kind(name, master):
    for kind, pattern, masters in SETUP_KINDS:
        if re.fullmatch(pattern, name) and (masters is None or rvt_name(master).startswith(masters)):
            return kind
    return "other"


def port_kind(name):
    for kind, pattern in PORT_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return "other"


def cell_size(master):
    """(function, drive, threshold) of a kit cell name such as NAND2x1p5_ASAP7_75t_SL."""
    match = re.fullmatch(r"(.*?)(x\d+\w*?)?_ASAP7_75t_(R|L|SL)", master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2) or "", match.group(3)


# DEF READER
# Only the components, pins and net connections are read; routing is skipped.
def _unescape(name):
    return name.replace("\\", "")


def read_def(path):
    module = None
    section = None
    statement = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("DESIGN ") and module is None:
                    module = Module(text.split()[1].rstrip(";"))
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                    statement = []
                continue
            if text.startswith("END "):
                section = None
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if not statement or not (text.endswith(";") or (section == "NETS" and "+" in text)):
                continue
            body = " ".join(statement)
            statement = [] if text.endswith(";") else None
            if module is None:
                fail(f"{path}: line {number} comes before the DESIGN statement")
            if section == "COMPONENTS":
                fields = body.split()
                if len(fields) < 3:
                    fail(f"{path}: line {number} is not a component: {body[:60]!r}")
                module.instances[_unescape(fields[1])] = (fields[2], {})
            elif section == "PINS":
                match = re.match(r"-\s+(\S+).*\+\s*DIRECTION\s+(\w+)", body)
                if not match:
                    fail(f"{path}: line {number} is not a pin with a direction: {body[:60]!r}")
                port = _unescape(match.group(1))
                module.ports.append(port)
                module.directions[port] = match.group(2).lower()
            elif section == "NETS":
                head = body.split("+", 1)[0]
                match = re.match(r"-\s+(\S+)\s*(.*)$", head)
                if not match:
                    fail(f"{path}: line {number} is not a net: {body[:60]!r}")
                net = _unescape(match.group(1))
                rest = match.group(2)
                terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                if rest.strip() and not terminals:
                    fail(f"{path}: line {number} has connections that cannot be read: {rest[:60]!r}")
                for instance, pin in terminals:
                    if instance == "PIN":
                        port = _unescape(pin)
                        if port != net:
                            module.aliases.append((port, net))
                        continue
                    instance = _unescape(instance)
                    if instance not in module.instances:
                        fail(f"{path}: net {net} names instance {instance}, which is not a component")
                    module.instances[instance][1][_unescape(pin)] = [net]
            if statement is None:
                # the rest of a routed net, up to its semicolon, is skipped
                statement = []
                for line in lines:
                    if line.rstrip().endswith(";"):
                        break
    if module is None or not module.instances:
        fail(f"{path}: no design or no components")
    return module


def read_level(path, level):
    if not Path(path).is_file():
        fail(f"missing {path}")
    if path.endswith(".def"):
        module = read_def(path)
        if module.name != level:
            fail(f"{path} holds design {module.name}, not {level}")
        return module
    modules = read_netlist(path)
    if level not in modules:
        fail(f"{path} has no module {level}")
    return modules[level]


# ENDPOINT CLASS
# A buffer is followed forward through buffers to the pins it finally drives, and back through buffers to
# the pin or port that drives the chain.
class Tracer:
    def __init__(self, module, directions_of, blocks):
        self.module = module
        self.directions_of = directions_of
        self.graph = Graph(module, directions_of)
        self.blocks = blocks
        self.masters = {name: master for name, (master, _) in module.instances.items()}
        self.pins_of = {}
        for name, (master, pins) in module.instances.items():
            self.pins_of[name] = pins

    def is_buffer(self, instance):
        master = rvt_name(self.masters.get(instance, ""))
        return master.startswith(BUFFER_MASTERS)

    def input_net(self, instance):
        for pin in ("A", "I"):
            net = self.graph.pin_net(instance, pin)
            if net is not None:
                return net
        return None

    def output_net(self, instance):
        for pin in ("Y", "Z"):
            net = self.graph.pin_net(instance, pin)
            if net is not None:
                return net
        return None

    def root(self, instance):
        seen = set()
        while instance not in seen:
            seen.add(instance)
            net = self.input_net(instance)
            driver = self.graph.driver.get(net) if net is not None else None
            if driver is None:
                return ("open", None)
            source, pin = driver
            if source == "port":
                return ("port", pin)
            if not self.is_buffer(source):
                return ("cell", source)
            instance = source
        return ("loop", instance)

    def sinks(self, instance):
        found, stack, seen = [], [instance], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net(current)
            for load, pin in self.graph.loads.get(net, []) if net is not None else []:
                if load != "port" and self.is_buffer(load):
                    stack.append(load)
                else:
                    found.append((load, pin))
        return found

    def port_of(self, instance):
        """The port that a port buffer serves, through buffers before or after it."""
        kind, where = self.root(instance)
        if kind == "port":
            return where
        for load, pin in self.sinks(instance):
            if load == "port":
                return pin
        return None

    def is_endpoint(self, instance):
        """Registers, clock gates, latches, macros and partitions end a timing path at their inputs."""
        if instance == "port":
            return True
        master = self.masters[instance]
        if master.startswith("fake") or master in self.blocks:
            return True
        return "CLK" in self.directions_of(master)

    def live_nets(self):
        """Nets from which some timing endpoint can be reached through combinational cells."""
        inputs = defaultdict(list)
        for name, (master, pins) in self.module.instances.items():
            directions = self.directions_of(master)
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    continue
                inputs[name].extend(self.graph.net(bit) for bit in bits if bit is not None)
        live = set()
        stack = [net for net, loads in self.graph.loads.items() if any(self.is_endpoint(load) for load, _ in loads)]
        while stack:
            net = stack.pop()
            if net in live:
                continue
            live.add(net)
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "port" or self.is_endpoint(driver[0]):
                continue
            stack.extend(inputs[driver[0]])
        return live

    def output_nets(self, instance):
        master, pins = self.module.instances[instance]
        directions = self.directions_of(master)
        return [self.graph.net(bit) for pin, bits in pins.items() if directions.get(pin) == "output"
                for bit in bits if bit is not None]

    def classify(self, instance):
        sinks = self.sinks(instance)
        kind, where = self.root(instance)
        masters = [(rvt_name(self.masters[load]) if load != "port" else "port", pin) for load, pin in sinks]
        if any(master.startswith("SDF") and pin == "SI" for master, pin in masters):
            return "scan input", None
        if kind == "port" and not where.startswith(CLOCK_PORTS):
            return "port input", port_group(where)
        if any(master.startswith("fake") for master, _ in masters):
            return "SRAM pin", None
        if any(load != "port" and self.masters[load] in self.blocks for load, _ in sinks):
            return "partition pin", None
        if any(master == "port" for master, _ in masters):
            return "port output", None
        return "internal", None


def port_group(port):
    """The interface of a port bit: link0_vector[5] gives link0, link_vector[5] gives link."""
    stem = re.sub(r"\[\d+\]$", "", port)
    match = re.match(r"[a-z]+\d?", stem)
    return match.group(0) if match else stem


# REPORT
def count_stage(level, label, module, synthesized, tracer):
    placed = {name: master for name, (master, _) in module.instances.items() if not is_fill(master)}
    kinds = Counter()
    classes = defaultdict(Counter)
    groups = Counter()
    others = Counter()
    for name, master in placed.items():
        if name in synthesized:
            continue
        kind = kind_of(name, master)
        if kind is None:
            kind = "other"
            others[re.sub(r"[\d_]+$", "", name) or name] += 1
        kinds[kind] += 1
        if kind in ("hold buffer", "setup repair", "electrical repair") and tracer.is_buffer(name):
            endpoint, group = tracer.classify(name)
            classes[kind][endpoint] += 1
            if kind == "hold buffer" and group:
                groups[group] += 1
    removed = sum(1 for name in synthesized if name not in placed)
    taps = sum(1 for master in placed.values() if is_tap(master))
    hard = sum(1 for master in placed.values() if master.startswith("fake") or master in tracer.blocks)
    counted = len(placed) - taps - hard
    lines = [f"hold buffers: {level} {label}: {counted} cells without macros, taps and fill, {taps} taps, "
             f"{sum(kinds.values()) - kinds['tap']} added and {removed} removed since synthesis"]
    for kind in [kind for kind, _ in KINDS] + ["other"]:
        if kind == "tap" or not kinds[kind]:
            continue
        split = ", ".join(f"{endpoint} {classes[kind][endpoint]}" for endpoint in CLASSES if classes[kind][endpoint])
        lines.append(f"hold buffers: {level} {label}:   {kind:18} {kinds[kind]:7d}" + (f"   ({split})" if split else ""))
    if groups:
        lines.append(f"hold buffers: {level} {label}:   hold buffers on port inputs by interface: "
                     + ", ".join(f"{group} {count}" for group, count in groups.most_common()))
    if others:
        lines.append(f"hold buffers: {level} {label}:   other by prefix: "
                     + ", ".join(f"{prefix} {count}" for prefix, count in others.most_common(10)))
    kind_lines, idle = count_kinds(f"hold buffers: {level} {label}:  ", placed, synthesized, tracer)
    return lines + kind_lines, idle


def count_kinds(head, placed, synthesized, tracer):
    setup = Counter()
    ports = defaultdict(Counter)
    delay_cells = Counter()
    for name, master in placed.items():
        if name in synthesized:
            continue
        kind = kind_of(name, master)
        if kind == "setup repair":
            setup[setup_kind(name, master)] += 1
        elif kind == "port buffer":
            port = tracer.port_of(name)
            ports[port_kind(name)][port_group(port) if port else "no port"] += 1
            if rvt_name(master).startswith("HB"):
                delay_cells[port_group(port) if port else "no port"] += 1
    lines = []
    if setup:
        lines.append(f"{head} setup repair by kind: "
                     + "; ".join(f"{kind} {setup[kind]}" for kind, _, _ in SETUP_KINDS + (("other", 0, 0),)
                                 if setup[kind]))

    # SIZING
    # Repair also changes the master of cells that synthesis made, which adds no cell.
    resized = Counter()
    for name, master in synthesized.items():
        if name not in placed or placed[name] == master:
            continue
        before, after = cell_size(master), cell_size(placed[name])
        if before[0].startswith("DFF") and after[0].startswith("SDF"):
            resized["scan flop"] += 1
        elif before[0] != after[0]:
            resized["function"] += 1
        elif before[1] != after[1] and before[2] != after[2]:
            resized["drive and threshold"] += 1
        elif before[1] != after[1]:
            resized["drive"] += 1
        else:
            resized["threshold"] += 1
    lines.append(f"{head} resized since synthesis: {sum(resized.values())}"
                 + (" (" + ", ".join(f"{kind} {count}" for kind, count in resized.most_common()) + ")" if resized else ""))

    if ports:
        lines.append(f"{head} port buffers by kind: " + "; ".join(
            f"{kind} {sum(ports[kind].values())} (" + ", ".join(f"{group} {count}" for group, count in
                                                          sorted(ports[kind].items())) + ")"
            for kind, _ in PORT_KINDS + (("other", ""),) if ports[kind]))
        lines.append(f"{head} port buffers that are delay cells: {sum(delay_cells.values())}"
                     + (" (" + ", ".join(f"{group} {count}" for group, count in sorted(delay_cells.items())) + ")"
                        if delay_cells else ""))

    # NO PATH
    # An added cell whose outputs reach no register, clock gate, macro, partition or output port serves
    # no timing path.
    live = tracer.live_nets()
    idle = []
    for name, master in sorted(placed.items()):
        if name in synthesized or is_tap(master) or master.startswith(("TIEHI", "TIELO")):
            continue
        nets = tracer.output_nets(name)
        if nets and any(net in live for net in nets):
            continue
        loads = [load for net in nets for load in tracer.graph.loads.get(net, [])]
        if not nets:
            reason = "output not connected"
        elif not loads:
            reason = "output net has no load"
        else:
            reason = "loads reach no endpoint, such as " + "/".join(loads[0])
        port = tracer.port_of(name) if kind_of(name, master) == "port buffer" else None
        idle.append((name, master, kind_of(name, master) or "other", port, reason))
    lines.append(f"{head} added cells that serve no path: {len(idle)}"
                 + (" (" + ", ".join(f"{kind} {count}" for kind, count in
                                     Counter(kind for _, _, kind, _, _ in idle).most_common()) + ")" if idle else ""))
    for name, master, kind, port, reason in idle[:LISTED]:
        lines.append(f"{head}   no path: {name} ({master}, {kind}" + (f", port {port}" if port else "")
                     + f"): {reason}")
    if len(idle) > LISTED:
        lines.append(f"{head}   no path: {len(idle) - LISTED} more not listed")
    return lines, len(idle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], help="LABEL=FILE, a netlist (.v) or DEF of a stage")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--block", action="append", default=[], help="netlist of a partition that the level places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.stage:
        fail("no stage to count")

    kit = read_kit_pins(args.cells)
    macros = model_pins(args.models)
    blocks = {}
    for path in args.block:
        if not Path(path).is_file():
            fail(f"missing {path}")
        for name, module in read_netlist(path).items():
            blocks[name] = module.directions

    views = {}

    def directions_of(master):
        if master not in views:
            if rvt_name(master) in kit:
                views[master] = BitDirections(kit[rvt_name(master)])
            elif master in macros:
                views[master] = BitDirections(macros[master])
            elif master in blocks:
                views[master] = BitDirections(blocks[master])
            elif is_fill(master) or is_tap(master):
                views[master] = BitDirections()
            else:
                fail(f"no view of cell {master}")
        return views[master]

    synthesized = {name: master for name, (master, _) in read_level(args.synth, args.level).instances.items()}
    lines = [f"hold buffers: {args.level} synthesis: {len(synthesized)} cells ({args.synth})"]
    failures = []
    for entry in args.stage:
        label, path = entry.split("=", 1)
        module = read_level(path, args.level)
        tracer = Tracer(module, directions_of, set(blocks))
        stage_lines, idle = count_stage(args.level, f"{label}", module, synthesized, tracer)
        lines.extend(stage_lines)
        lines.append(f"hold buffers: {args.level} {label}: read {path}")
        if idle:
            failures.append(f"hold buffers: FAIL, {idle} added cells of {args.level} {label} serve no path")
    lines.extend(failures)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
