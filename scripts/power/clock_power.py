#!/usr/bin/env python3
# ============================================================================
# clock_power.py
# Clock-network and group power of one level
# ============================================================================

import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

# The table carries no slews, so clock-pin energy is read at one slew. At
# 15 ps the inferred register clock-pin power of both levels came within 0.2%
# of the timer's own, and the ASAP7 tables move by about 3% from 5 to 40 ps.
CLOCK_SLEW_PS = 15.0

TREE_FAMILIES = ("clkbuf_passthru", "clkbuf_macro", "clkbuf_port", "clkbuf",
                 "clkload", "delaybuf", "cts")

LEAF_LABELS = (("register", "registers"), ("sram", "SRAMs"), ("partition", "partitions"))


def fail(message):
    sys.exit(f"clock_power: {message}")


def opened(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# ============================================================================
# Sign-off outputs
# ============================================================================

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    rows = {}
    with opened(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != TABLE_HEADER:
            fail(f"{path}:1: not sign-off's instance power table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            # A line cut inside a number still parses, but no longer adds up
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if match is None:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match[1])
            activity[name] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def library_paths(script):
    with opened(script) as stream:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if match is None:
        fail(f"{script}: no list of libraries")
    return re.findall(r'"([^"]+)"', match[1])


def read_figures(path):
    with opened(path) as stream:
        figures = json.load(stream).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path}: no power_mw figure")
    return figures


def read_configuration(root, level):
    path = root / "signoff" / f"{level}.toml"
    with opened(path) as stream:
        configuration = tomllib.loads(stream.read())
    macro_mw = dict(configuration.get("power", {}).get("macro_mw", {}))
    if "include" in configuration:
        with opened(root / configuration["include"]) as stream:
            macro_mw |= tomllib.loads(stream.read()).get("power", {}).get("macro_mw", {})
    with opened(root / configuration["design"]) as stream:
        clocks = [clock["port"] for clock in json.load(stream).get("clocks", [])]
    if not clocks:
        fail(f"{configuration['design']}: no clock port")
    return clocks, macro_mw


# ============================================================================
# Liberty
# ============================================================================

class Library:
    def __init__(self, paths):
        self.texts = []
        self.where = {}
        for path in paths:
            with opened(path) as stream:
                text = stream.read()
            self.texts.append((text, self.units(path, text)))
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
                self.where.setdefault(match[1], (len(self.texts) - 1, match.start()))
        self.cells = {}

    @staticmethod
    def units(path, text):
        # joules per energy unit, picoseconds per time unit
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(m?)[vV]"?', text)
        time = re.search(r'time_unit\s*:\s*"?([\d.]+)(ps|ns)"?', text)
        if capacitance is None or voltage is None or time is None:
            fail(f"{path}: no capacitive_load_unit, voltage_unit or time_unit")
        farads = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[2].lower()]
        volts = float(voltage[1]) * (1e-3 if voltage[2] else 1.0)
        return farads * volts * volts, float(time[1]) * (1e3 if time[2] == "ns" else 1.0)

    def __contains__(self, name):
        return name in self.where

    def cell(self, name):
        if name not in self.cells:
            if name not in self.where:
                fail(f"no Liberty for {name}")
            index, start = self.where[name]
            text, units = self.texts[index]
            group, _ = parse_group(tokenize(text, start), 0)
            self.cells[name] = Cell(name, group, *units)
        return self.cells[name]


def tokenize(text, start):
    tokens = []
    depth = 0
    pattern = re.compile(r'/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)
    for match in pattern.finditer(text, start):
        token = match[0]
        if token.startswith("/*") or token == "\\\n" or token == "\\":
            continue
        tokens.append(token)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return tokens
    fail("a Liberty cell does not end")


def parse_group(tokens, at):
    # kind, arguments, attributes, subgroups
    kind = tokens[at]
    arguments, at = parse_arguments(tokens, at + 1)
    if tokens[at] != "{":
        fail(f"Liberty group {kind} has no body")
    attributes, groups = {}, []
    at += 1
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            attributes[name] = tokens[at + 2].strip('"')
            at += 3
        elif tokens[at + 1] == "(":
            values, after = parse_arguments(tokens, at + 1)
            if tokens[after] == "{":
                group, at = parse_group(tokens, at)
                groups.append(group)
                continue
            attributes[name] = values
            at = after
        else:
            fail(f"Liberty statement at {name} {tokens[at + 1]} not understood")
        if tokens[at] == ";":
            at += 1
    return (kind, arguments, attributes, groups), at + 1


def parse_arguments(tokens, at):
    if tokens[at] != "(":
        fail(f"Liberty arguments expected at {tokens[at]}")
    end = tokens.index(")", at)
    return [token.strip('"') for token in tokens[at + 1:end] if token != ","], end + 1


class Cell:
    def __init__(self, name, group, scale, time_ps):
        _, _, attributes, groups = group
        self.name = name
        self.scale = scale
        self.time_ps = time_ps
        self.pins = {}
        for kind, arguments, pin_attributes, pin_groups in groups:
            if kind in ("pin", "bus", "bundle"):
                for pin in arguments:
                    self.pins[pin] = (pin_attributes, pin_groups)
        self.inputs = {pin for pin, (found, _) in self.pins.items() if found.get("direction") == "input"}
        self.outputs = {pin for pin, (found, _) in self.pins.items() if found.get("direction") in ("output", "inout")}
        self.clocks = {pin for pin, (found, _) in self.pins.items() if found.get("clock") == "true"}
        kinds = {kind for kind, *_ in groups}
        if "clock_gating_integrated_cell" in attributes:
            self.kind = "gate"
            self.gate_in = {pin for pin, (found, _) in self.pins.items() if found.get("clock_gate_clock_pin") == "true"}
        elif kinds & {"ff", "latch", "ff_bank", "latch_bank"}:
            self.kind = "register"
        elif self.clocks:
            self.kind = "macro"
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            source = next(iter(self.inputs))
            function = self.pins[next(iter(self.outputs))][0].get("function", "").replace(" ", "").strip("()")
            self.kind = {source: "buffer", f"!{source}": "inverter", f"{source}'": "inverter"}.get(function, "logic")
        else:
            self.kind = "logic"

    def clock_pin_energy(self, pin, duty_of):
        # joules per transition, each when weighted by its probability
        energy = 0.0
        for kind, _, attributes, groups in self.pins[pin][1]:
            if kind != "internal_power" or "related_pin" in attributes:
                continue
            tables = [table_value(group, CLOCK_SLEW_PS / self.time_ps, self.name) for group in groups
                      if group[0] in ("rise_power", "fall_power", "power")]
            if not tables:
                continue
            weight = probability(attributes["when"], duty_of) if "when" in attributes else 1.0
            energy += weight * sum(tables) / len(tables)
        return energy * self.scale


def table_value(group, slew, cell):
    _, _, attributes, _ = group
    values = [float(value) for text in attributes.get("values", []) for value in text.split(",")]
    index = [float(value) for text in attributes.get("index_1", []) for value in text.split(",")]
    if not values:
        fail(f"{cell}: a power table without values")
    if len(set(values)) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f"{cell}: a clock-pin power table that is not indexed by slew alone")
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            fraction = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + fraction * (values[left + 1] - values[left])


def probability(expression, duty_of):
    # inputs taken as independent
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression) + ["end"]
    at = 0

    def either():
        nonlocal at
        value = exclusive()
        while tokens[at] in ("+", "|"):
            at += 1
            other = exclusive()
            value = value + other - value * other
        return value

    def exclusive():
        nonlocal at
        value = both()
        while tokens[at] == "^":
            at += 1
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both():
        nonlocal at
        value = negated()
        while tokens[at] not in ("+", "|", "^", ")", "end"):
            if tokens[at] in ("*", "&"):
                at += 1
            value *= negated()
        return value

    def negated():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            return 1 - negated()
        if token == "(":
            value = either()
            if tokens[at] != ")":
                fail(f"when expression not understood: {expression}")
            at += 1
        elif token in ("0", "1"):
            value = float(token)
        elif re.match(r"[A-Za-z_]", token):
            value = duty_of(token)
        else:
            fail(f"when expression not understood: {expression}")
        while tokens[at] == "'":
            at += 1
            value = 1 - value
        return value

    value = either()
    if tokens[at] != "end":
        fail(f"when expression not understood: {expression}")
    return value


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with opened(path) as stream:
        text = stream.read()
    name = r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+"
    statements = re.split(r";\s*\n", text)
    instances, nets = {}, collections.defaultdict(list)
    for statement in statements:
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = re.match(rf"\s*(\S+)\s+({name})\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            fail(f"{path}: statement not understood: {statement.strip()[:80]}")
        instance = plain(match[2])
        connections = {}
        for pin, connected in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", match[3]):
            members = [plain(member) for member in re.findall(name, connected)]
            connections[pin] = members
            for member in members:
                nets[member].append((instance, pin))
        instances[instance] = (match[1], connections)
    if not instances:
        fail(f"{path}: no instance")
    return instances, nets


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


# ============================================================================
# Clock network
# ============================================================================

def trace(instances, nets, library, clocks, levels):
    # roles of the cells that carry a clock, and the clock pins that end it
    roles, leaves, strays = {}, [], []
    frontier = [port for port in clocks if port in nets]
    if len(frontier) != len(clocks):
        fail(f"clock port not in the netlist: {sorted(set(clocks) - set(frontier))}")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in nets[net]:
            master, connections = instances[instance]
            cell = library.cell(master)
            if pin not in cell.inputs:
                continue
            if cell.kind in ("buffer", "inverter", "logic"):
                roles[instance] = "tree" if cell.kind != "logic" else "logic"
                follow = cell.outputs
            elif cell.kind == "gate" and pin in cell.gate_in:
                roles[instance] = "gate"
                follow = cell.outputs
            elif pin in cell.clocks:
                kind = "partition" if master in levels else "sram" if cell.kind == "macro" else "register"
                leaves.append((instance, pin, kind))
                continue
            else:
                strays.append((instance, pin))
                continue
            for output in follow:
                for member in connections.get(output, []):
                    if member not in seen:
                        seen.add(member)
                        frontier.append(member)
    return roles, leaves, strays


def family(instance):
    return next((prefix for prefix in TREE_FAMILIES if instance.startswith(prefix)), "other names")


# ============================================================================
# Groups
# ============================================================================

def clock_pin_power(leaves, instances, library, activity):
    power = collections.Counter()
    for instance, pin, kind in leaves:
        if kind == "partition":
            continue
        cell = library.cell(instances[instance][0])

        def duty_of(name):
            key = f"{instance}.{name}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        key = f"{instance}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        power[instance] += cell.clock_pin_energy(pin, duty_of) * activity[key][0]
    return power


def classify(table, instances, roles, library, levels):
    groups = {}
    for instance, (master, *_) in table.items():
        # Taps and fillers have no Liberty and are left out of the netlist
        if master not in library:
            groups[instance] = "physical cells"
        elif instance not in instances:
            fail(f"{instance} of the power table is not in the netlist")
        elif master in levels:
            groups[instance] = "partitions"
        elif instance in roles:
            groups[instance] = {"tree": "clock tree", "gate": "clock gates", "logic": "clock logic"}[roles[instance]]
        else:
            kind = library.cell(master).kind
            if kind == "register":
                groups[instance] = "registers"
            elif kind == "macro":
                groups[instance] = "SRAMs"
            elif instance.startswith("hold"):
                groups[instance] = "hold cells"
            elif kind == "buffer":
                groups[instance] = "buffers"
            else:
                groups[instance] = "logic"
    return groups


# ============================================================================
# Report
# ============================================================================

class Sheet:
    def __init__(self, title):
        print(title)
        print(f"  {'Group':44} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}")
        self.total = 0.0

    def row(self, label, cells, internal=None, switching=None, leakage=None, total=None):
        parts = [internal, switching, leakage]
        total = sum(part or 0.0 for part in parts) if total is None else total
        shown = " ".join(f"{1e3 * part:9.3f}" if part is not None else f"{'':9}" for part in parts)
        print(f"  {label:44} {cells:>7} {shown} {1e3 * total:9.3f}")
        self.total += total

    def sum(self, label, watts=None):
        print(f"  {label:44} {'':7} {'':29} {1e3 * (self.total if watts is None else watts):9.3f}")


def main():
    parser = argparse.ArgumentParser(description="Clock-network and group power of one level from sign-off's outputs")
    parser.add_argument("level", help="bsr_part or bsr_top")
    parser.add_argument("--groups", action="store_true", help="every instance by group, summed to sign-off's power")
    parser.add_argument("--root", default=".", help="the repository")
    parser.add_argument("--build", help="build folder (default ROOT/build)")
    parser.add_argument("--table", help="instance power table (default sign-off's)")
    parser.add_argument("--netlist", help="final netlist (default BUILD/LEVEL/6_final.v)")
    args = parser.parse_args()

    # Inputs
    root = Path(args.root)
    build = Path(args.build) if args.build else root / "build"
    signoff = build / "signoff" / args.level
    clocks, macro_mw = read_configuration(root, args.level)
    table = read_table(args.table or signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    library = Library(library_paths(signoff / "power" / "power.tcl"))
    instances, nets = read_netlist(args.netlist or build / args.level / "6_final.v")
    levels = {path.parent.name: read_figures(path)["power_mw"]
              for path in (build / "signoff").glob("*/report.json") if path.parent.name != args.level}
    if missing := sorted(set(instances) - set(table)):
        fail(f"{len(missing)} instances of the netlist are not in the power table, {missing[0]} first")

    # Clock network
    roles, leaves, strays = trace(instances, nets, library, clocks, levels)
    groups = classify(table, instances, roles, library, levels)
    by_group = collections.defaultdict(list)
    for instance, group in groups.items():
        by_group[group].append(instance)
    ended = collections.defaultdict(set)
    for instance, _, kind in leaves:
        ended[kind].add(instance)
    print(f"{args.level}: clocks {', '.join(clocks)}; {len(roles)} cells carry a clock to "
          + ", ".join(f"{len(ended[kind])} {label}" for kind, label in LEAF_LABELS if ended[kind]))
    for instance, pin in strays:
        print(f"  clock net reaches a data pin: {instance}/{pin}")
    for label, unclocked in (("registers", set(by_group["registers"]) - ended["register"]),
                             ("SRAMs", set(by_group["SRAMs"]) - ended["sram"])):
        if unclocked:
            fail(f"{len(unclocked)} {label} are not reached by the clocks, {sorted(unclocked)[0]} first")
    named = [instance for instance in table if family(instance) != "other names" and instance not in roles]
    if named:
        print(f"  {len(named)} cells named like the tree but off the clock network, {named[0]} first")
    required = ["clock tree", "clock gates", "registers", "logic", "buffers", "hold cells"]
    if any(library.cell(row[0]).kind == "macro" for row in table.values() if row[0] in library and row[0] not in levels):
        required.append("SRAMs")
    for group in required:
        if not by_group[group]:
            fail(f"{args.level}: the group {group} is empty")
    pins = clock_pin_power(leaves, instances, library, activity)

    def summed(members):
        rows = [table[instance] for instance in members]
        return [sum(row[column] for row in rows) for column in (1, 2, 3)]

    # Clock table
    if not args.groups:
        sheet = Sheet(f"{args.level}: clock network at the virus workload, mW")
        tree = by_group["clock tree"]
        for name in TREE_FAMILIES + ("other names",):
            members = [instance for instance in tree if family(instance) == name]
            if members:
                sheet.row(f"tree cells, {name}", len(members), *summed(members))
        sheet.row("clock gates", len(by_group["clock gates"]), *summed(by_group["clock gates"]))
        if by_group["clock logic"]:
            sheet.row("logic on the clock path", len(by_group["clock logic"]), *summed(by_group["clock logic"]))
        sheet.row("register clock pins (inferred)", len(ended["register"]), sum(pins[i] for i in ended["register"]))
        if ended["sram"]:
            sheet.row("SRAM clock pins (inferred)", len(ended["sram"]), sum(pins[i] for i in ended["sram"]))
        sheet.sum("clock network")
        log = signoff / "power" / "clocks.log"
        with opened(log) as stream:
            cells = set(re.findall(r"^GROUP clock (\S+)$", stream.read(), re.M)) & set(table)
        print(f"  sign-off's clock group holds {len(cells)} cells ({1e3 * sum(summed(cells)):.3f} mW): "
              f"{len(cells - set(roles))} of them not traced, {len(set(roles) - cells)} traced cells not in it")
        return 0

    # Group table
    sheet = Sheet(f"{args.level}: power at the virus workload by group, mW")
    for group in ("hold cells", "clock tree", "clock gates", "clock logic", "buffers", "logic"):
        if by_group[group]:
            sheet.row(group, len(by_group[group]), *summed(by_group[group]))
    for label, group in (("registers", "registers"), ("SRAMs, Liberty", "SRAMs")):
        if not by_group[group]:
            continue
        internal, switching, leakage = summed(by_group[group])
        clocked = sum(pins[instance] for instance in by_group[group])
        sheet.row(f"{label}, clock pins (inferred)", len(by_group[group]), clocked)
        sheet.row(f"{label}, the rest", "", internal - clocked, switching, leakage)
    if any(summed(by_group["physical cells"])):
        fail("physical cells draw power in the table")
    sheet.row("physical cells", len(by_group["physical cells"]), 0.0, 0.0, 0.0)
    # Sign-off adds power.macro_mw to the Liberty power of every copy
    for master, milliwatts in sorted(macro_mw.items()):
        copies = [instance for instance, row in table.items() if row[0] == master]
        if not copies:
            fail(f"power.macro_mw names {master}, which the level does not hold")
        sheet.row(f"{master}, {milliwatts} mW each added", len(copies), total=1e-3 * milliwatts * len(copies))
    if by_group["partitions"]:
        sheet.sum("own power")
        for instance in sorted(by_group["partitions"]):
            master = table[instance][0]
            sheet.row(f"{instance}, {master}'s own run", 1, total=1e-3 * levels[master])
    sheet.sum("whole level")
    reported = read_figures(signoff / "report.json")["power_mw"]
    sheet.sum("sign-off's power_mw", 1e-3 * reported)
    if abs(1e3 * sheet.total - reported) > 0.001:
        fail(f"the groups sum to {1e3 * sheet.total:.3f} mW, not sign-off's {reported:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
