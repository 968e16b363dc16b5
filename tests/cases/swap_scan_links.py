#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import read_netlist  # noqa: E402

netlist, chains, level, chain, output = sys.argv[1:6]
first_step, second_step = 100, 500

module = read_netlist(netlist)[level]
scan_input = {name: pins["SI"][0] for name, (master, pins) in module.instances.items() if master.startswith("SDF")}
order = json.loads(Path(chains).read_text())["chains"][chain]["order"]
early, late = order[first_step], order[second_step]


def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name


def net_text(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


text = Path(netlist).read_text()
for flop, new in ((early, scan_input[late]), (late, scan_input[early])):
    start = text.index(escaped(flop) + " (")
    end = text.index(";", start)
    statement = re.sub(r"\.SI\((.*?)\)\)?", lambda match: f".SI({net_text(new)})" + (")" if match.group(0).endswith("))") else ""),
                       text[start:end], count=1)
    text = text[:start] + statement + text[end:]
Path(output).write_text(text)
print(f"swap: SI of {early} (link {first_step}) and {late} (link {second_step}) on chain {chain} of {level} exchanged")
