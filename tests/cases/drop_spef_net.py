#!/usr/bin/env python3
import re
import sys
from pathlib import Path

run, output = Path(sys.argv[1]), Path(sys.argv[2])
corners = sys.argv[3:]


def first_cell_net(text):
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        conn = match.group(0).split("*CAP")[0]
        if re.search(r"^\*I \S+ O", conn, re.M) and re.search(r"^\*I \S+ I", conn, re.M):
            return match.group(1)
    sys.exit(f"drop net: no net from a cell to a cell in {run}")


def net_name(text, key):
    if not key.startswith("*"):
        return key
    found = re.search(rf"^{re.escape(key)} (\S+)$", text, re.M)
    return found.group(1) if found else key


(output / "layout").mkdir(parents=True, exist_ok=True)
(output / "parasitics").mkdir(parents=True, exist_ok=True)
netlist = output / "layout" / "final.v"
netlist.unlink(missing_ok=True)
netlist.symlink_to((run / "layout" / "final.v").resolve())

name = None
for corner in corners:
    text = (run / "parasitics" / f"{corner}.spef").read_text()
    if name is None:
        name = net_name(text, first_cell_net(text))
    keys = [key for key, value in re.findall(r"^(\*\d+) (\S+)$", text, re.M) if value == name] or [name]
    pattern = rf"^\*D_NET {re.escape(keys[0])} .*?^\*END\n\n?"
    text, count = re.subn(pattern, "", text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"drop net: {name} has no net in {run}/parasitics/{corner}.spef")
    (output / "parasitics" / f"{corner}.spef").write_text(text)
print(f"drop net: the parasitics of {name} taken out of {', '.join(corners)}")
