#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import content_sum  # noqa: E402

CORNERS = [("SS", "WC", "slow"), ("TT", "TC", "typical"), ("FF", "BC", "fast")]
MODES = ["func", "shift"]
# Values in shift, capture and function of the ports that put a level into test
SCAN_CONTROLS = {"scan_en": ("1", "0", "0"), "test_mode": ("1", "1", "0")}
CLOCK_COLUMNS = ["level", "clock", "mode", "corner", "reference register", "early (ps)", "late (ps)", "mean (ps)",
                 "sign-off mean (ps)", "earliest (ps)", "latest (ps)"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand_vars(path, table):
    """A configuration path with each $name or ${name} of the [vars] table put in; an unknown name stays."""
    if path is None:
        return None
    return re.sub(r"\$\{(\w+)\}|\$(\w+)",
                  lambda found: str(table.get(found.group(1) or found.group(2), found.group(0))), path)


def read_stamp(path):
    sums = {}
    with open(path) as stamp:
        for line in stamp:
            fields = line.split()
            if len(fields) == 2 and len(fields[0]) == 64:
                sums[fields[1]] = fields[0]
    return sums


class Level:
    def __init__(self, text):
        fields = text.split(",")
        if len(fields) != 5:
            raise SystemExit(f"handoff: --level wants NAME,CONFIG,RUN,FOLDER,CONSTRAINTS, not {text}")
        self.name, self.config_path, self.run, self.folder, self.constraints = fields
        self.views = os.path.join(self.folder, "views")
        self.view_stamp = os.path.join(self.folder, "stamps", "views.sha")
        self.config = None
        self.report = None


class Handoff:
    def __init__(self, arguments):
        self.arguments = arguments
        self.problems = []
        self.sums = {}
        self.levels = [Level(text) for text in arguments.level]
        self.top = next((level for level in self.levels if level.name == arguments.top), None)
        if self.top is None:
            raise SystemExit(f"handoff: the top {arguments.top} is not among the levels")

    def fail(self, text):
        self.problems.append(text)

    def sum(self, path):
        if path not in self.sums:
            self.sums[path] = sha256(path)
        return self.sums[path]

    def exists(self, path, what):
        if not os.path.isfile(path):
            self.fail(f"missing {what}: {path}")
            return False
        return True

    # INPUTS
    def load(self):
        for level in self.levels:
            if self.exists(level.config_path, f"sign-off configuration of {level.name}"):
                with open(level.config_path, "rb") as config:
                    level.config = tomllib.load(config)
            report = os.path.join(level.run, "report.json")
            if self.exists(report, f"sign-off run of {level.name}"):
                with open(report) as stream:
                    level.report = json.load(stream)
        return not self.problems

    def files(self, level):
        found = {
            "gds": level.config["files"]["gds"],
            "lef": os.path.join(level.views, f"{level.name}.lef"),
            "v": os.path.join(level.run, "layout", "final.v"),
        }
        for corner, view_corner, _ in CORNERS:
            found[f"{corner}.lib"] = os.path.join(level.views, f"{level.name}_{view_corner}.lib")
            found[f"{corner}.spef"] = os.path.join(level.run, "parasitics", f"{corner}.spef")
        for mode in MODES:
            found[f"{mode}.sdc"] = os.path.join(level.constraints, f"{level.name}_{mode}_SS.sdc")
        found["scan.txt"] = os.path.join(level.constraints, f"{level.name}_scan.txt")
        return found

    def clock_tables(self, level):
        return [os.path.join(level.constraints, f"{level.name}_{mode}_{corner}_clocks.tsv")
                for mode in MODES for corner, _, _ in CORNERS]

    def arrival_tables(self, level):
        return [os.path.join(level.constraints, f"{level.name}_{mode}_{corner}_arrivals.tsv")
                for mode in MODES for corner, _, _ in CORNERS]

    # CHECKS
    def check_run(self, level):
        inputs = level.report.get("inputs", {})
        for kind in ("def", "gds"):
            path = level.config["files"][kind]
            if not self.exists(path, f"{kind} of {level.name}"):
                continue
            if inputs.get(path) != self.sum(path):
                self.fail(f"{level.run} did not read this {path}")

    def check_views(self, level, files):
        if not self.exists(level.view_stamp, f"stamp of the views of {level.name}"):
            return
        stamped = read_stamp(level.view_stamp)
        layout = level.config["files"]["def"]
        if stamped.get(layout) != self.sum(layout):
            self.fail(f"the views in {level.views} were not written from this {layout} ({level.view_stamp})")
        for corner, _, _ in CORNERS:
            spef = files[f"{corner}.spef"]
            if stamped.get(spef) != self.sum(spef):
                self.fail(f"the views in {level.views} were not timed on this {spef} ({level.view_stamp})")

    def check_macros(self, files_by_level):
        inputs = self.top.report.get("inputs", {})
        macros = {macro["name"]: macro for macro in self.top.config.get("macro", [])}
        for level in self.levels:
            if level is self.top:
                continue
            macro = macros.get(level.name)
            if macro is None:
                self.fail(f"{self.top.config_path} has no [[macro]] {level.name}")
                continue
            files = files_by_level[level.name]
            named = {"gds": macro.get("gds"), "lef": macro.get("lef")}
            for corner, _, role in CORNERS:
                named[f"{corner}.lib"] = macro.get("lib", {}).get(role)
            # A path may name a variable of the configuration's [vars] table ($name), as the top's
            # partition views do; it is read with the table's value, which a sign-off run keeps unless
            # told otherwise. A run told otherwise read other files, which the sums below refuse.
            named = {kind: expand_vars(path, self.top.config.get("vars", {})) for kind, path in named.items()}
            for kind, path in named.items():
                if path != files[kind]:
                    self.fail(f"the top was signed off with {path} as the {kind} of {level.name}, not {files[kind]}")
                elif inputs.get(path) != self.sum(path):
                    self.fail(f"{path} is not the file that {self.top.run} read")

    def check_constraints(self, level, files):
        for mode in MODES:
            with open(files[f"{mode}.sdc"]) as sdc:
                for number, line in enumerate(sdc, 1):
                    if line.startswith("set_driving_cell") and " -library " in line:
                        self.fail(f"{files[f'{mode}.sdc']}:{number} names the library of its driving cell")
                    if re.match(r"\s*source\b", line) or "SDC_MODE" in line:
                        self.fail(f"{files[f'{mode}.sdc']}:{number} needs more than the file itself")

    def check_scan(self, level, files):
        path = files["scan.txt"]
        fields = {}
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["chain"]:
                    break
                if words and words[0] in ("level", "revision", "netlist"):
                    fields[words[0]] = words[1:]
        if fields.get("level") != [level.name] or fields.get("revision") != [self.arguments.revision]:
            self.fail(f"{path} is not the scan chain file of {level.name} in revision {self.arguments.revision}")
        netlist = fields.get("netlist", [])
        if len(netlist) < 3 or netlist[1] != "sha256" or netlist[2] != self.sum(files["v"]):
            self.fail(f"{path} was not written from this {files['v']}")

    def read_clocks(self, level):
        rows = []
        for path in self.clock_tables(level):
            with open(path) as table:
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != len(CLOCK_COLUMNS):
                        self.fail(f"{path}: a row of {len(fields)} fields, not {len(CLOCK_COLUMNS)}")
                        continue
                    rows.append(fields)
        return rows

    # REFERENCE REGISTERS
    # A chip times one SDC of a mode at every corner, while sign-off takes at each corner the register
    # nearest that corner's mean arrival. The hand-off's SDC, written at SS, names for each clock the
    # register whose early and late arrivals lie nearest those of sign-off's register at each corner, since
    # hold counts from the early arrival and setup from the late one (run HO6: SS's register stood 5.3 ps
    # off at FF; run HO9: a register 2.2 ps off the mean stood 5.0 ps off in early arrival at TT).
    def references(self, level, mode, clock_rows):
        arrivals = {}
        for corner, _, _ in CORNERS:
            path = os.path.join(level.constraints, f"{level.name}_{mode}_{corner}_arrivals.tsv")
            with open(path) as table:
                for number, line in enumerate(table, 1):
                    fields = line.rstrip("\n").split("\t")
                    try:
                        clock, pin, early, late = fields
                        times = (float(early), float(late))
                    except ValueError:
                        self.fail(f"{path}:{number} is no arrival row")
                        continue
                    arrivals.setdefault(clock, {}).setdefault(pin, {})[corner] = times
        chosen = {}
        for clock, pins in sorted(arrivals.items()):
            signoff = {}
            for corner, _, _ in CORNERS:
                rows = [row for row in clock_rows if row[:4] == [level.name, clock, mode, corner]]
                if len(rows) != 1:
                    self.fail(f"{level.name} {mode}: no reference register of {clock} at {corner}")
                    break
                try:
                    signoff[corner] = (float(rows[0][5]), float(rows[0][6]))
                except ValueError:
                    self.fail(f"{level.name} {mode}: unreadable arrivals of {clock} at {corner}")
                    break
            else:
                complete = [(max(abs(times[corner][side] - signoff[corner][side]) for corner in signoff for side in (0, 1)), pin)
                            for pin, times in pins.items() if len(times) == len(CORNERS)]
                if not complete:
                    self.fail(f"{level.name} {mode}: no register of {clock} timed at every corner")
                    continue
                off, pin = min(complete)
                ss = [row[4] for row in clock_rows if row[:4] == [level.name, clock, mode, "SS"]]
                chosen[clock] = (ss[0], pin, off)
        return chosen

    def retarget(self, level, mode, text, chosen):
        for clock, (old, new, _) in sorted(chosen.items()):
            before = f"-reference_pin [get_pins {{{old}}}]"
            if before not in text:
                self.fail(f"{level.name} {mode}: the SDC has no budget of {clock} from {old}")
                continue
            text = text.replace(before, f"-reference_pin [get_pins {{{new}}}]")
        return text

    # OUTPUT
    def origin(self, level, kind):
        layout = level.config["files"]["def"]
        if kind == "gds":
            return f"GDS of {layout}, read by {level.run}"
        if kind == "lef":
            return f"abstract of {layout}"
        if kind == "v":
            return f"netlist written by {level.run} from {layout}"
        stem = kind.split(".")[0]
        if kind.endswith(".lib"):
            return f"timing model of {layout} on {level.run}/parasitics/{stem}.spef"
        if kind.endswith(".spef"):
            return f"extracted by {level.run} from {layout}"
        if kind == "scan.txt":
            return f"scan chains of the netlist written by {level.run}, from the walk named in the file"
        return (f"constraints/{level.name}.sdc in mode {stem}, as read at SS on {layout} with the parasitics of {level.run}, "
                f"its budgets from the register nearest sign-off's reference register of each clock at every corner")

    def header(self, level, mode, chosen):
        lines = [f"# {level.name} in mode {mode}: constraints/{level.name}.sdc as sign-off reads it at SS, written by",
                 f"# scripts/handoff_sdc.tcl on {level.config['files']['def']} with the parasitics of {level.run}.",
                 "# The budgets of each clock count from the register whose early and late arrivals lie nearest those",
                 "# of sign-off's reference register at SS, TT and FF:"]
        lines += [f"# {clock} from {pin}, at most {off:.1f} ps off" for clock, (_, pin, off) in sorted(chosen.items())]
        lines.append("# Times in ps, capacitances in fF.")
        return "\n".join(lines) + "\n"

    def assemble(self):
        if not self.load():
            return
        files_by_level = {}
        for level in self.levels:
            files = self.files(level)
            files_by_level[level.name] = files
            for kind, path in files.items():
                self.exists(path, f"{kind} of {level.name}")
            for path in self.clock_tables(level):
                self.exists(path, f"clock arrivals of {level.name}")
            for path in self.arrival_tables(level):
                self.exists(path, f"register arrivals of {level.name}")
        if self.problems:
            return
        for level in self.levels:
            self.check_run(level)
            self.check_views(level, files_by_level[level.name])
            self.check_constraints(level, files_by_level[level.name])
            self.check_scan(level, files_by_level[level.name])
        self.check_macros(files_by_level)
        clocks = [row for level in self.levels for row in self.read_clocks(level)]
        chosen = {(level.name, mode): self.references(level, mode, clocks) for level in self.levels for mode in MODES}
        if self.problems:
            return
        constraints = {}
        for level in self.levels:
            for mode in MODES:
                with open(files_by_level[level.name][f"{mode}.sdc"]) as text:
                    body = self.retarget(level, mode, text.read(), chosen[(level.name, mode)])
                constraints[(level.name, mode)] = self.header(level, mode, chosen[(level.name, mode)]) + body
        if self.problems:
            return

        out = self.arguments.out
        if os.path.isdir(out):
            shutil.rmtree(out)
        rows = []
        for level in self.levels:
            folder = os.path.join(out, level.name)
            os.makedirs(folder)
            for kind, source in files_by_level[level.name].items():
                name = f"{level.name}.{kind}" if kind in ("gds", "lef", "v") else f"{level.name}_{kind}"
                target = os.path.join(folder, name)
                if kind.endswith(".sdc"):
                    with open(target, "w") as copy:
                        copy.write(constraints[(level.name, kind.split(".")[0])])
                    digest = self.sum(target)
                else:
                    shutil.copyfile(source, target)
                    digest = self.sum(source)
                rows.append((f"{level.name}/{name}", digest, source, self.origin(level, kind)))

        with open(os.path.join(out, "manifest.tsv"), "w") as manifest:
            manifest.write(f"# revision {self.arguments.revision}\n")
            for level in self.levels:
                manifest.write(f"# {level.name}: sign-off run {level.run} ({level.config_path}), "
                               f"verdict {level.report.get('verdict', 'none')}\n")
            manifest.write("file\tsha256\tcopied from\twritten from\n")
            for row in rows:
                manifest.write("\t".join(row) + "\n")
        with open(os.path.join(out, "clocks.tsv"), "w") as table:
            table.write("\t".join(CLOCK_COLUMNS) + "\n")
            for row in sorted(clocks, key=lambda row: (row[0], row[1], row[2], [c for c, _, _ in CORNERS].index(row[3]))):
                table.write("\t".join(row) + "\n")
        for level in self.levels:
            print(f"handoff {self.arguments.revision}: {level.name} from {level.run}, "
                  f"verdict {level.report.get('verdict', 'none')}")
        print(f"handoff {self.arguments.revision}: {len(rows)} files in {out}")


def run_read(arguments):
    report = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report):
        print(f"handoff: FAIL, no sign-off run in {arguments.run}")
        return 1
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    status = 0
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f"handoff: FAIL, missing {path}")
            status = 1
        elif inputs.get(path) != sha256(path):
            print(f"handoff: FAIL, {arguments.run} did not read this {path}")
            status = 1
    return status


# SCAN CHAINS
def scan_text(arguments, walk, netlist_sum, content):
    level = arguments.level
    lines = [f"# Scan chains of {level} in hand-off revision {arguments.revision}, written by scripts/handoff.py scan.",
             "# Format: Elblag-PRS integration notes, section Scan chains.",
             f"# walk {arguments.walk} (make {arguments.source}), of {walk['netlist']}",
             f"level {level}",
             f"revision {arguments.revision}",
             f"netlist {level}.v sha256 {netlist_sum} content {content}"]
    for block, sums in sorted(walk["blocks"].items()):
        lines.append(f"partition {block} {block}.v content {sums['content_sha256']}")
    for port, values in SCAN_CONTROLS.items():
        if walk["ports"].get(port) == "input":
            lines.append(f"control {port} shift {values[0]} capture {values[1]} function {values[2]}")
    for number in sorted(walk["chains"], key=int):
        chain = walk["chains"][number]
        lines += ["", f"chain {number} clock {chain['clock']} in scan_in[{number}] out {chain['ends']} "
                      f"length {chain['walked']} parity {chain['inversions']}"]
        position = 1
        for stage, parity in zip(chain["order"], chain["parity"]):
            inner = chain["block_chains"].get(stage)
            if inner is None:
                lines.append(f"cell {position} {parity} {stage}")
                position += 1
            else:
                lines.append(f"segment {position} {parity} {stage} {inner['block']} {inner['chain']} {inner['walked']}")
                position += inner["walked"]
    return "\n".join(lines) + "\n"


def scan_problems(arguments, walk):
    found = walk.get("problems", [])
    problems = [f"the walk found: {problem}" for problem in found[:5]]
    if len(found) > 5:
        problems.append(f"the walk found {len(found) - 5} more problems")
    if walk.get("level") != arguments.level:
        problems.append(f"the walk is of {walk.get('level')}, not {arguments.level}")
    if "scan_en" not in walk.get("ports", {}):
        problems.append("the level has no scan_en port")
    for number, chain in walk.get("chains", {}).items():
        if any(key not in chain for key in ("clock", "parity", "block_chains")):
            problems.append(f"chain {number} of the walk has no clock, parities or partition chains; walk it again")
        elif chain["clock"] is None or len(chain["parity"]) != len(chain["order"]):
            problems.append(f"chain {number} of the walk has no clock or a parity short of its order")
        elif chain["ends"] != f"scan_out[{number}]" or chain["walked"] != chain["expected"]:
            problems.append(f"chain {number} of the walk ends at {chain['ends']} after {chain['walked']} of "
                            f"{chain['expected']} cells")
    if not walk.get("chains"):
        problems.append("the walk has no chain")
    return problems


def scan(arguments):
    name = f"handoff scan {arguments.revision} {arguments.level}"
    # A file of an earlier run must not outlive a failure.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    if not os.path.isfile(arguments.walk):
        print(f"{name}: FAIL, no walk {arguments.walk}, run make {arguments.source}")
        return 1
    with open(arguments.walk) as stream:
        walk = json.load(stream)
    problems = scan_problems(arguments, walk)

    # The walk's netlist and the delivered one may be two writes of one design, so their contents are compared.
    netlists = {arguments.level: arguments.netlist}
    for entry in arguments.block:
        block, path = entry.split("=", 1)
        netlists[block] = path
    walked = {arguments.level: walk.get("content_sha256")}
    walked.update({block: sums.get("content_sha256") for block, sums in walk.get("blocks", {}).items()})
    used = {inner["block"] for chain in walk.get("chains", {}).values()
            for inner in chain.get("block_chains", {}).values()}
    if used - set(walk.get("blocks", {})):
        problems.append(f"the walk passes {', '.join(sorted(used - set(walk.get('blocks', {}))))} without its walk")
    content = {}
    for level, recorded in sorted(walked.items()):
        if level not in netlists:
            problems.append(f"no delivered netlist of {level} given (--block)")
        elif not os.path.isfile(netlists[level]):
            problems.append(f"missing netlist {netlists[level]}")
        elif recorded is None:
            problems.append(f"the walk of {level} records no sum of the netlist that it read; walk it again")
        else:
            content[level] = content_sum(netlists[level])
            if content[level] != recorded:
                problems.append(f"the walk of {level} read another netlist than {netlists[level]} "
                                f"(content {recorded[:12]}, delivered {content[level][:12]})")
    if problems:
        for problem in problems:
            print(f"{name}: FAIL, {problem}")
        return 1

    text = scan_text(arguments, walk, sha256(arguments.netlist), content[arguments.level])
    with open(arguments.out + ".new", "w") as out:
        out.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    for number in sorted(walk["chains"], key=int):
        chain = walk["chains"][number]
        print(f"{name}: chain {number} on {chain['clock']}, {chain['walked']} cells, parity {chain['inversions']}")
    print(f"{name}: pass, {arguments.out} from {arguments.walk}")
    return 0


def read_manifest(path, problems):
    sums = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            if line.startswith("#") or line.startswith("file\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or len(fields[1]) != 64:
                problems.append(f"{path}:{number} cannot be read")
                continue
            sums[fields[0]] = fields[1]
    return sums


def listed(arguments):
    manifest = os.path.join(arguments.folder, "manifest.tsv")
    if not os.path.isfile(manifest):
        print(f"{arguments.name}: FAIL, no {manifest}")
        return 1
    problems = []
    sums = read_manifest(manifest, problems)
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif name not in sums:
            problems.append(f"{name} is not in {manifest}")
        elif sums[name] != sha256(path):
            problems.append(f"{path} is not the file that {manifest} lists")
    for problem in problems:
        print(f"{arguments.name}: FAIL, {problem}")
    if not problems:
        print(f"{arguments.name}: pass, {' '.join(arguments.files)} as {manifest} lists them")
    return 1 if problems else 0


# RESERVED BANDS
def lef_rectangles(path, layer):
    found = []
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] in ("PIN", "PORT", "OBS", "END"):
                current = None
            elif words[0] in ("RECT", "POLYGON") and current == layer:
                if words[1] == "MASK":
                    words = words[2:]
                if words[0] == "POLYGON":
                    raise SystemExit(f"handoff bands: {path} has a {layer} polygon, which this check does not read")
                found.append([float(word) for word in words[1:5]])
    return found


def bands(arguments):
    name = f"handoff bands {arguments.lef}"
    if not os.path.isfile(arguments.lef):
        print(f"{name}: FAIL, missing {arguments.lef}")
        return 1
    rectangles = lef_rectangles(arguments.lef, arguments.layer)
    reserved = [(arguments.x0 + band * arguments.pitch, arguments.x0 + band * arguments.pitch + arguments.width)
                for band in range(arguments.count)]
    covered = [(rectangle, band) for rectangle in rectangles for band in reserved
               if min(rectangle[0], rectangle[2]) < band[1] and max(rectangle[0], rectangle[2]) > band[0]]
    if not rectangles:
        print(f"{name}: FAIL, no {arguments.layer} shape, so the abstract cannot be judged")
        return 1
    if covered:
        rectangle, band = covered[0]
        print(f"{name}: FAIL, {len(covered)} {arguments.layer} shapes lie in reserved bands, the first "
              f"x {rectangle[0]:.2f} to {rectangle[2]:.2f} in the band x {band[0]:.2f} to {band[1]:.2f}")
        return 1
    print(f"{name}: pass, {len(rectangles)} {arguments.layer} shapes, none in the {arguments.count} reserved bands")
    return 0


# PORT SLACKS
def read_slacks(path, problems):
    figures = {}
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return figures
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("setup", "hold", "untimed"):
                problems.append(f"{path}:{number} cannot be read")
                continue
            figures[(fields[0], fields[1])] = float(fields[2])
    if not any(kind != "untimed" for kind, _ in figures):
        problems.append(f"no port slack in {path}")
    return figures


# Sign-off's table gives each endpoint's worst slack with the start of that path. A port's figure there is
# the worst over the endpoints whose worst path starts or ends at it, which can exceed the port's own worst
# slack, so the netlist session writes the same table and both are read alike.
def read_signoff(path, problems):
    found = {}
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return found
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                problems.append(f"{path}: a slack row of {len(fields)} fields")
                continue
            kind = "setup" if fields[1] == "max" else "hold"
            slack = float(fields[4]) * 1000
            for pin in (fields[5], fields[6]):
                if "/" not in pin:
                    key = (kind, pin)
                    found[key] = min(slack, found.get(key, slack))
    if not found:
        problems.append(f"{path} names no port")
    return found


def compare(arguments):
    problems = []
    netlist = read_slacks(arguments.netlist, problems)
    view = read_slacks(arguments.view, problems)
    constraints = read_slacks(arguments.constraints, problems)
    signoff = read_signoff(arguments.signoff, problems)
    reproduced = read_signoff(arguments.netlist_ends, problems)
    bounded = set(arguments.bounded.split(",")) if arguments.bounded else set()
    lines = []

    # The netlist session's table against sign-off's
    only_signoff = sorted(set(signoff) - set(reproduced))
    only_reproduced = sorted(set(reproduced) - set(signoff))
    if only_signoff:
        problems.append(f"{len(only_signoff)} port slacks only in sign-off's table, such as "
                        f"{only_signoff[0][0]} of {only_signoff[0][1]}")
    if only_reproduced:
        problems.append(f"{len(only_reproduced)} port slacks only in the netlist session's table, such as "
                        f"{only_reproduced[0][0]} of {only_reproduced[0][1]}")
    worst_match = (0.0, "every port equal")
    for key in sorted(set(signoff) & set(reproduced)):
        difference = reproduced[key] - signoff[key]
        if abs(difference) > abs(worst_match[0]):
            worst_match = (difference, f"{key[0]} {key[1]}")
    if abs(worst_match[0]) > arguments.match:
        problems.append(f"the netlist session's table differs from sign-off's by {worst_match[0]:+.2f} ps "
                        f"({worst_match[1]}), more than {arguments.match:g}")

    # View and constraints against the netlist
    summary = {}
    for label, figures in (("view", view), ("constraints", constraints)):
        left_out = bounded if label == "view" else set()
        only_netlist = sorted(key for key in set(netlist) - set(figures) if key[1] not in left_out)
        only_here = sorted(key for key in set(figures) - set(netlist) if key[1] not in left_out)
        for key in only_netlist[:5]:
            problems.append(f"{key[0]} {key[1]} only in the netlist session, not in the {label} session")
        for key in only_here[:5]:
            problems.append(f"{key[0]} {key[1]} only in the {label} session")
        if len(only_netlist) + len(only_here) > 10:
            problems.append(f"{len(only_netlist)} figures only in the netlist session, {len(only_here)} only in the {label} session")
        worst = (0.0, "every port equal")
        for key in sorted(set(netlist) & set(figures)):
            if key[0] == "untimed":
                continue
            difference = figures[key] - netlist[key]
            compared = key[1] not in left_out
            lines.append(f"{label}\t{key[0]}\t{key[1]}\t{netlist[key]:.2f}\t{figures[key]:.2f}\t{difference:+.2f}"
                         + ("" if compared else "\tnot compared"))
            if compared and abs(difference) > abs(worst[0]):
                worst = (difference, f"{key[0]} {key[1]}")
        if abs(worst[0]) > arguments.tolerance:
            over = sum(1 for key in set(netlist) & set(figures) if key[0] != "untimed" and key[1] not in left_out
                       and abs(figures[key] - netlist[key]) > arguments.tolerance)
            problems.append(f"the {label} session differs by {worst[0]:+.1f} ps ({worst[1]}), "
                            f"{over} port slacks by more than {arguments.tolerance:g}")
        summary[label] = worst

    untimed = sorted(name for kind, name in netlist if kind == "untimed")
    verdict = "FAIL" if problems else "pass"
    text = (f"{arguments.name}: view {summary['view'][0]:+.1f} ps ({summary['view'][1]}), "
            f"constraints {summary['constraints'][0]:+.1f} ps ({summary['constraints'][1]}), "
            f"at most {arguments.tolerance:g}; netlist against sign-off {worst_match[0]:+.2f} ps on "
            f"{len(set(signoff) & set(reproduced))} port slacks")
    if bounded:
        text += f"; not compared in the view: {' '.join(sorted(bounded))}"
    text += f"; {verdict}"
    with open(arguments.out, "w") as out:
        out.write(text + "\n")
        for problem in problems:
            out.write(f"  {problem}\n")
        if untimed:
            out.write(f"  untimed in every session: {' '.join(untimed)}\n")
        out.write("session\tcheck\tport\tnetlist (ps)\tsession (ps)\tdifference (ps)\n")
        out.write("\n".join(lines) + "\n")
    print(text)
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views of one revision.")
    commands = parser.add_subparsers(dest="command", required=True)
    assemble = commands.add_parser("assemble", help="check and copy every file of a revision")
    assemble.add_argument("--revision", required=True)
    assemble.add_argument("--top", required=True)
    assemble.add_argument("--level", action="append", required=True, help="NAME,CONFIG,RUN,FOLDER,CONSTRAINTS")
    assemble.add_argument("--out", required=True)
    read = commands.add_parser("run-read", help="fail unless a sign-off run read these files as they are")
    read.add_argument("--run", required=True)
    read.add_argument("files", nargs="+")
    check = commands.add_parser("compare", help="port slacks of the view and constraints sessions against the netlist's")
    check.add_argument("--name", required=True)
    check.add_argument("--signoff", required=True, help="sign-off's timing table of the mode and corner")
    check.add_argument("--netlist", required=True)
    check.add_argument("--netlist-ends", required=True, help="the netlist session's table, in sign-off's rows")
    check.add_argument("--bounded", default="", help="PORT,PORT whose bound a timing model does not carry")
    check.add_argument("--view", required=True)
    check.add_argument("--constraints", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--match", type=float, required=True, help="ps, netlist session against sign-off's table")
    check.add_argument("--out", required=True)
    chains = commands.add_parser("scan", help="the scan chain file of a level from a walk of its delivered netlist")
    chains.add_argument("--level", required=True)
    chains.add_argument("--revision", required=True)
    chains.add_argument("--walk", required=True, help="chains.json of scripts/scan_chains.py")
    chains.add_argument("--source", choices=("scan-sim", "eco-scan-sim"), required=True, help="the target that made the walk")
    chains.add_argument("--netlist", required=True, help="the level's delivered netlist")
    chains.add_argument("--block", action="append", default=[], help="PARTITION=NETLIST, the partition's delivered netlist")
    chains.add_argument("--out", required=True)
    present = commands.add_parser("listed", help="fail unless each file is in the hand-off with the manifest's sum")
    present.add_argument("--name", required=True)
    present.add_argument("--folder", required=True, help="the revision's hand-off folder")
    present.add_argument("files", nargs="+", help="paths inside the folder")
    reserved = commands.add_parser("bands", help="fail if an abstract has shapes of a layer in its reserved bands")
    reserved.add_argument("--lef", required=True)
    reserved.add_argument("--layer", required=True)
    reserved.add_argument("--x0", type=float, required=True, help="um, west edge of the first band")
    reserved.add_argument("--width", type=float, required=True, help="um")
    reserved.add_argument("--pitch", type=float, required=True, help="um")
    reserved.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "bands":
        return bands(arguments)
    if arguments.command == "run-read":
        return run_read(arguments)
    if arguments.command == "compare":
        return compare(arguments)
    if arguments.command == "scan":
        return scan(arguments)
    if arguments.command == "listed":
        return listed(arguments)

    handoff = Handoff(arguments)
    handoff.assemble()
    for problem in handoff.problems:
        print(f"handoff {arguments.revision}: FAIL, {problem}")
    return 1 if handoff.problems else 0


if __name__ == "__main__":
    sys.exit(main())
