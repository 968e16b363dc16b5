#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Graph, content_sum, read_kit_pins, read_netlist, rvt_name  # noqa: E402

SHIFT_NS = 10.0
FLUSH_BITS = 160                 # bits checked at the output of each chain beyond its length
CLOCK_PORTS = ("clk", "pclk")


def model_pins(paths):
    """{module: {pin: direction}} of the macros' behavioural models."""
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            pins = {}
            for direction, name in re.findall(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                pins[name] = direction
            found[match.group(1)] = pins
    return found


def scan_config(config_path):
    """{clock port: [chain numbers]} from SCAN_CHAINS, such as 'clk {0 1 2 3} pclk {4}'."""
    text = Path(config_path).read_text()
    match = re.search(r"^export SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not match:
        raise SystemExit(f"scan chains: no SCAN_CHAINS in {config_path}")
    return {clock: [int(number) for number in chains.split()]
            for clock, chains in re.findall(r"(\w+)\s*\{([^}]*)\}", match.group(1))}


def split_sizes(total, count):
    return [(index + 1) * total // count - index * total // count for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=FOLDER of a level already walked")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # NETLIST AND CELL VIEWS
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise SystemExit(f"scan chains: {args.netlist} has no module {args.level}")
    top = modules[args.level]
    kit = read_kit_pins(args.cells)
    macros = model_pins(args.models)
    blocks = {}
    for entry in args.block:
        name, folder = entry.split("=", 1)
        blocks[name] = json.loads((Path(folder) / "chains.json").read_text())

    def directions_of(master):
        if rvt_name(master) in kit:
            return kit[rvt_name(master)]
        if master in macros:
            return macros[master]
        if master in blocks:
            return blocks[master]["ports"]
        if master in modules:
            return modules[master].directions
        raise SystemExit(f"scan chains: no view of cell {master}")

    graph = Graph(top, directions_of)

    def cell(instance):
        return rvt_name(top.instances[instance][0])

    # CLOCK ROOT OF EACH SCAN FLOP
    # The clock pin is traced back through buffers, inverters and clock gates to a port.
    def clock_root(net, depth=0):
        driver = graph.driver.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "port":
            return pin
        master = cell(instance)
        for source in ("CLK", "A"):
            if source in directions_of(master) and (master.startswith(("BUF", "INV", "CKINV", "HB", "ICG"))):
                return clock_root(graph.pin_net(instance, source), depth + 1)
        return None

    flops = sorted(name for name, (master, _) in top.instances.items() if rvt_name(master).startswith("SDF"))
    domains = defaultdict(list)
    for flop in flops:
        domains[clock_root(graph.pin_net(flop, "CLK"))].append(flop)

    # EXPECTED LENGTHS
    # The stitch cuts each domain into chains of equal count. A block's chain of the same number is
    # spliced into the level's chain wherever the RTL joins it, so its length adds on.
    chains_of = scan_config(args.config)
    expected = {}
    for clock, numbers in chains_of.items():
        for number, size in zip(numbers, split_sizes(len(domains.get(clock, [])), len(numbers))):
            expected[number] = size
    for clock, members in domains.items():
        if clock not in chains_of:
            problems.append(f"{len(members)} scan flops on clock {clock}, which has no chain")
    block_instances = {name: master for name, (master, _) in top.instances.items() if master in blocks}
    for instance, master in sorted(block_instances.items()):
        for number, chain in blocks[master]["chains"].items():
            if int(number) in expected:
                expected[int(number)] += chain["expected"]

    # WALK
    # From each scan input the chain is followed through buffers and inverters to the one scan pin that the
    # net reaches: a flop's SI, a block's scan input or the level's scan output.
    def next_stage(net):
        reached, seen, front = [], set(), [(net, 0)]
        while front:
            net, inverted = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in graph.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, inverted))
                    continue
                master = cell(instance) if instance not in block_instances else block_instances[instance]
                if instance in block_instances:
                    if pin.startswith("scan_in["):
                        reached.append((instance, pin, inverted))
                elif master.startswith("SDF") and pin == "SI":
                    reached.append((instance, pin, inverted))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    front.append((graph.pin_net(instance, "Y"), inverted))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    front.append((graph.pin_net(instance, "Y"), inverted ^ 1))
        return reached

    # Each stage's parity is that of the inversions from the scan input to the stage's own scan input.
    chains = {}
    visited = {}
    for number in sorted(expected):
        port = f"scan_in[{number}]"
        net = graph.net(port)
        length, inversions, buffers, path, ended = 0, 0, 0, [], None
        parity, block_chains = [], {}
        while True:
            reached = next_stage(net)
            if len(reached) != 1:
                where = path[-1] if path else port
                problems.append(f"chain {number}: after {where} the chain reaches {len(reached)} scan pins "
                                f"({', '.join(f'{r[0]}/{r[1]}' for r in reached[:4])})")
                break
            instance, pin, inverted = reached[0]
            inversions += inverted
            if instance == "port":
                ended = pin
                break
            # A block is passed once a chain, a flop once in all.
            key = f"{instance}/{pin}" if instance in block_instances else instance
            if key in visited:
                problems.append(f"chain {number}: {key} is reached again, after {path[-1] if path else port}")
                break
            visited[key] = number
            if instance in block_instances:
                inner = blocks[block_instances[instance]]["chains"].get(pin[len("scan_in["):-1])
                if inner is None:
                    problems.append(f"chain {number}: {instance}/{pin} starts no chain of {block_instances[instance]}")
                    break
                length += inner["walked"]
                parity.append(inversions % 2)
                inversions += inner["inversions"]
                path.append(instance)
                block_chains[instance] = {"block": block_instances[instance], "chain": int(pin[len("scan_in["):-1]),
                                          "walked": inner["walked"], "inversions": inner["inversions"]}
                net = graph.pin_net(instance, "scan_out" + pin[len("scan_in"):])
            else:
                length += 1
                parity.append(inversions % 2)
                inversions += 1
                path.append(instance)
                net = graph.pin_net(instance, "QN")
            if net is None:
                problems.append(f"chain {number}: the output of {instance} is open")
                break
        if ended is not None and ended != f"scan_out[{number}]":
            problems.append(f"chain {number}: ends at {ended}")
        clock = next((clock for clock, numbers in chains_of.items() if number in numbers), None)
        chains[str(number)] = {"expected": expected[number], "walked": length, "inversions": inversions % 2,
                               "first": path[0] if path else None, "last": path[-1] if path else None,
                               "ends": ended, "flops": sum(1 for item in path if item not in block_instances), "order": path,
                               "clock": clock, "parity": parity, "block_chains": block_chains}
        if length != expected[number]:
            problems.append(f"chain {number}: walked {length} flops from {port}, expected {expected[number]}")

    missed = [flop for flop in flops if flop not in visited]
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")

    # CELL ALIASES
    # The kit has Verilog for its RVT cells only. Every LVT and SLVT cell gets a wrapper of the same function.
    aliases = ["`timescale 1ns/10ps\n"]
    for rvt in sorted(kit):
        if not rvt.endswith("_ASAP7_75t_R"):
            continue
        pins = kit[rvt]
        ports = ", ".join(pins)
        declarations = "".join(f"  {direction} {pin};\n" for pin, direction in pins.items())
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        for threshold in ("L", "SL"):
            master = rvt[:-1] + threshold
            aliases.append(f"module {master} ({ports});\n{declarations}  {rvt} u_cell ({connections});\nendmodule\n")
    (out / "cell_aliases.v").write_text("".join(aliases))

    # TESTBENCH
    (out / "shift_tb.sv").write_text(bench(args.level, top, chains))

    ports = {port: top.directions.get(port, "") for port in top.ports}
    # The sums tie the walk to the netlist that it read, and to those that the blocks' walks read.
    walked_blocks = {name: {"walk": str(Path(folder) / "chains.json"), "content_sha256": blocks[name].get("content_sha256")}
                     for name, folder in (entry.split("=", 1) for entry in args.block)}
    report = {"level": args.level, "netlist": args.netlist,
              "netlist_sha256": hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest(),
              "content_sha256": content_sum(args.netlist), "blocks": walked_blocks, "ports": ports, "flops": len(flops),
              "domains": {str(clock): len(members) for clock, members in domains.items()},
              "chains": chains, "problems": problems}
    (out / "chains.json").write_text(json.dumps(report, indent=1) + "\n")
    for number, chain in chains.items():
        print(f"scan chains: {args.level} chain {number}: {chain['walked']} flops walked, {chain['expected']} expected, "
              f"{'inverting' if chain['inversions'] else 'not inverting'}")
    for problem in problems:
        print(f"scan chains: FAIL {args.level}: {problem}")
    return 1 if problems else 0


def bench(level, module, chains):
    """A testbench that shifts a pseudo-random stream through every chain at once, with scan_en held at 1."""
    numbers = sorted(int(number) for number in chains)
    width = max(numbers) + 1
    lengths = [chains.get(str(number), {}).get("expected", 0) for number in range(width)]
    inverts = [chains.get(str(number), {}).get("inversions", 0) for number in range(width)]
    cycles = max(lengths) + FLUSH_BITS
    lines = [f"module shift_tb;",
             f"  timeunit 1ns;",
             f"  timeprecision 1ps;",
             f"",
             f"  localparam int CHAINS = {width};",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
             f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
             f""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        bits = module.ranges.get(port)
        declared = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
            continue
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        else:
            lines.append(f"  logic {declared}{port};")
        connections.append(f"    .{port} ({port})")
    lines += [f"  logic [CHAINS-1:0] scan_in;",
              f"  wire [CHAINS-1:0] scan_out;",
              f"",
              f"  {level} dut (",
              ",\n".join(connections),
              f"  );",
              f""]
    held = [port for port in module.ports if module.directions.get(port) == "input"
            and port not in CLOCK_PORTS and port != "scan_in"]
    lines += ["  // CLOCKS AND HELD INPUTS",
              "  // Both clocks shift at the tester's 100 MHz. Resets are held inactive and test_mode high, as a tester",
              "  // holds them; with scan_en at 1 no other input reaches a flop.",
              "  initial begin"]
    for port in held:
        value = "'1" if port in ("scan_en", "test_mode", "rst_n", "presetn") else "'0"
        lines.append(f"    {port} = {value};")
    lines += ["    scan_in = '0;"]
    lines += [f"    {port} = 1'b0;" for port in CLOCK_PORTS if port in module.ports]
    lines += ["  end", ""]
    for port in CLOCK_PORTS:
        if port in module.ports:
            lines.append(f"  always #({SHIFT_NS / 2}) {port} = !{port};")
    lines += ["",
              "  // SHIFT",
              "  // A bit goes in at each falling edge, and the output is read just before. The bit read at cycle t",
              "  // must be the one sent at cycle t - LENGTH, inverted where the chain inverts.",
              "  bit sent [CHAINS][CYCLES];",
              "  logic seen [CHAINS][CYCLES];",
              "  int errors [CHAINS];",
              "  int unknown [CHAINS];",
              "  int first_error [CHAINS];",
              "  bit [31:0] lfsr [CHAINS];",
              "",
              "  initial begin",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      lfsr[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));",
              "      errors[chain] = 0;",
              "      unknown[chain] = 0;",
              "      first_error[chain] = -1;",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clk);",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        seen[chain][cycle] = scan_out[chain];",
              "        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin",
              "          if ($isunknown(scan_out[chain])) unknown[chain]++;",
              "          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin",
              "            errors[chain]++;",
              "            if (first_error[chain] < 0) first_error[chain] = cycle;",
              "          end",
              "        end",
              "        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
              "        sent[chain][cycle] = lfsr[chain][0];",
              "        scan_in[chain] = lfsr[chain][0];",
              "      end",
              "    end",
              "    report();",
              "  end",
              "",
              "  // REPORT",
              "  // On a mismatch the delay that the chain does show, if any, is sought over the last bits.",
              "  function automatic int delay_seen(int chain, output bit inverted);",
              "    for (int delay = 0; delay < CYCLES - 32; delay++) begin",
              "      for (int polarity = 0; polarity < 2; polarity++) begin",
              "        bit good = 1;",
              "        for (int cycle = CYCLES - 32; cycle < CYCLES && good; cycle++) begin",
              "          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) good = 0;",
              "        end",
              "        if (good) begin",
              "          inverted = polarity[0];",
              "          return delay;",
              "        end",
              "      end",
              "    end",
              "    return -1;",
              "  endfunction",
              "",
              "  task automatic report();",
              "    int failed = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      bit inverted;",
              "      int delay;",
              "      if (LENGTH[chain] == 0) continue;",
              "      if (errors[chain] == 0) begin",
              f"        $display(\"scan shift: {level} chain %0d: %0d bits out after %0d cycles%s, pass\", chain,",
              "                 CYCLES - LENGTH[chain], LENGTH[chain], INVERT[chain] ? \" inverted\" : \"\");",
              "        continue;",
              "      end",
              "      failed++;",
              "      delay = delay_seen(chain, inverted);",
              f"      $display(\"scan shift: {level} chain %0d: FAIL, %0d of %0d bits wrong (%0d unknown), first at cycle %0d\",",
              "               chain, errors[chain], CYCLES - LENGTH[chain], unknown[chain], first_error[chain]);",
              "      if (delay >= 0)",
              "        $display(\"scan shift:   the chain shows a delay of %0d cycles%s, against %0d%s\", delay,",
              "                 inverted ? \" inverted\" : \"\", LENGTH[chain], INVERT[chain] ? \" inverted\" : \"\");",
              "      else",
              "        $display(\"scan shift:   no delay up to %0d cycles fits the last 32 bits\", CYCLES - 32);",
              "    end",
              "    if (failed) $fatal(1, \"scan shift: %0d chains of " + level + " failed\", failed);",
              "    $display(\"scan shift: " + level + " PASS\");",
              "    $finish;",
              "  endtask",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
