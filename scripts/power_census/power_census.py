#!/usr/bin/env python3
"""Power census by register group"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from hold_census import Failure, read_def, read_lefs

FLOP_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
GATE_MASTER = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
TREE_MASTER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]")
LAST_INDEX = re.compile(r"(.*)\[(\d+)\]$")
RANGE = re.compile(r"\[(\d+):(\d+)\]$")
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_PORT = "clk"
MACRO_GROUP = "SRAM clock pins"
KINDS = ("sequential", "clock", "combinational", "macro")
FIGURES = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
           "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
TOLERANCE = 0.01
SMALL_MW = 0.01


def group_of(instance):
    return INDEX.sub("", FLOP_SUFFIX.sub("", instance))


def plain(name):
    return name.replace("\\", "")


class ClockTree:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.pin_net = {}
        for net, pairs in design["nets"].items():
            for pair in pairs:
                self.pin_net[pair] = net
        self.root_of_net = {}

    def master(self, instance):
        return self.components[instance]["master"]

    def driver(self, net):
        drivers = []
        for instance, pin in self.design["nets"][net]:
            if instance == "PIN":
                if self.design["pins"].get(pin) == "INPUT":
                    drivers.append((instance, pin))
            elif instance in self.components:
                if self.masters[self.master(instance)]["pins"].get(pin) == "OUTPUT":
                    drivers.append((instance, pin))
        if len(drivers) != 1:
            raise Failure(f"clock net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def trace(self, instance, pin):
        """Tree cells from a clock pin up to its root, and the root (the clock port or a clock gate)."""
        cells = []
        seen = set()
        current, current_pin = instance, pin
        while True:
            net = self.pin_net.get((current, current_pin))
            if net is None:
                raise Failure(f"clock pin {plain(current)}/{current_pin} is on no net, so the clock root of "
                              f"{plain(instance)} cannot be traced")
            source, source_pin = self.driver(net)
            if source == "PIN":
                if source_pin != CLOCK_PORT:
                    raise Failure(f"the clock of {plain(instance)} comes from the port {source_pin}")
                return cells, CLOCK_PORT
            master = self.master(source)
            if GATE_MASTER.match(master):
                return cells, source
            if not TREE_MASTER.match(master):
                raise Failure(f"the clock of {plain(instance)} passes {plain(source)} ({master}), "
                              f"which is no buffer, inverter or clock gate")
            if source in seen:
                raise Failure(f"the clock tree above {plain(instance)} forms a loop at {plain(source)}")
            seen.add(source)
            cells.append(source)
            inputs = [name for name, kind in self.masters[master]["pins"].items() if kind == "INPUT"]
            if len(inputs) != 1:
                raise Failure(f"tree cell {plain(source)} ({master}) has {len(inputs)} inputs")
            current, current_pin = source, inputs[0]


def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read the power table {path}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: the header is {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(columns)}: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed power: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power that is no finite number: {line.strip()[:80]}")
            table[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                "leakage": values[2], "total": values[3]}
    if not table:
        raise Failure(f"{path} holds no instance")
    return table


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read the sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"] + list(FIGURES.values())
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} gives no figure {', '.join(missing)}")
    return report


class Dump:
    """Loads of each register group and open cycles of each clock gate, from a value change dump."""

    def __init__(self, path, scope):
        if not os.path.isfile(path):
            raise Failure(f"cannot read the dump {path}")
        self.path = path
        self.scope = scope
        self.names = collections.defaultdict(set)
        self.variables = {}
        self.clock = None
        self.header_lines = 0

    def read_header(self, handle):
        scopes = []
        for line in handle:
            self.header_lines += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    raise Failure(f"{self.path}:{self.header_lines}: unparsed variable: {line.strip()}")
                path = ".".join(scopes + [words[4]])
                if path == f"{self.scope}.{CLOCK_PORT}":
                    self.clock = words[3]
                if path.startswith(self.scope + "."):
                    self.names[INDEX.sub("", path[len(self.scope) + 1:])].add(words[3])
                    bounds = RANGE.match(words[5])
                    width = int(words[2])
                    self.variables[path[len(self.scope) + 1:]] = (words[3], width, int(bounds.group(2)) if bounds else 0)
            elif words[0] == "$enddefinitions":
                break
        else:
            raise Failure(f"{self.path} has no $enddefinitions")
        if self.clock is None:
            raise Failure(f"{self.path} has no {self.scope}.{CLOCK_PORT}")

    def locate(self, flop):
        """Dump variable and bit offset of one flip-flop, by its name without the cell suffix."""
        match = LAST_INDEX.match(flop)
        if match and match.group(1) in self.variables:
            code, width, low = self.variables[match.group(1)]
            offset = int(match.group(2)) - low
            if 0 <= offset < width:
                return code, width, offset
        if flop in self.variables and self.variables[flop][1] == 1:
            return self.variables[flop][0], 1, 0
        raise Failure(f"flip-flop {flop} of a group split by clock root has no bit in the dump {self.path}")

    def read(self, groups, gates, split_bits):
        """Count the edges after which each group changed, and the edges at which each gate was open.

        Groups split by clock root are counted apart, bit by bit, as split_bits lists them."""
        with open(self.path) as handle:
            self.read_header(handle)
            bit_owners = collections.defaultdict(list)
            for key, names in split_bits.items():
                for name in names:
                    code, width, offset = self.locate(name)
                    bit_owners[code].append((key, width, offset))
            split_change = {key: 0 for key in split_bits}
            split_loads = collections.Counter()
            owners = collections.defaultdict(list)
            for number, name in enumerate(groups):
                codes = self.names.get(name)
                if not codes:
                    raise Failure(f"register group {name} has no signal in the dump {self.path}")
                for code in codes:
                    owners[code].append(number)
            enables = {}
            for gate in gates:
                codes = [sorted(self.names.get(f"{gate}.{pin}", ())) for pin in ("ENA", "SE")]
                if not all(codes):
                    raise Failure(f"clock gate {gate} has no ENA and SE in the dump {self.path}")
                enables[gate] = (codes[0][0], codes[1][0])
            enable_codes = {code for pair in enables.values() for code in pair}
            values = {}
            last_change = [0] * len(groups)
            loads = [0] * len(groups)
            opened = collections.Counter()
            edges = 0
            clock_value = None
            block = []
            time = None

            def settle():
                nonlocal edges, clock_value
                rising = False
                for code, value in block:
                    if code == self.clock:
                        rising = value == "1" and clock_value == "0"
                        clock_value = value
                if rising:
                    edges += 1
                    for gate, (enable, scan) in enables.items():
                        if values.get(enable) == "1" or values.get(scan) == "1":
                            opened[gate] += 1
                for code, value in block:
                    previous = values.get(code)
                    values[code] = value
                    if previous is None or previous == value or edges == 0:
                        continue
                    for number in owners.get(code, ()):
                        if last_change[number] != edges:
                            last_change[number] = edges
                            loads[number] += 1
                    for key, width, offset in bit_owners.get(code, ()):
                        if split_change[key] != edges and bit(previous, width, offset) != bit(value, width, offset):
                            split_change[key] = edges
                            split_loads[key] += 1

            wanted = set(owners) | set(bit_owners) | enable_codes | {self.clock}
            for number, line in enumerate(handle, self.header_lines + 1):
                first = line[:1]
                if first == "#":
                    settle()
                    block = []
                    time = int(line[1:])
                elif first == "b" or first == "r":
                    parts = line.split()
                    if len(parts) != 2:
                        raise Failure(f"{self.path}:{number}: unparsed change: {line.strip()[:80]}")
                    if parts[1] in wanted:
                        block.append((parts[1], parts[0][1:].lstrip("0") or "0"))
                elif first in "01xzXZ" and first:
                    code = line[1:].rstrip("\n")
                    if code in wanted:
                        block.append((code, first))
                elif first == "$":
                    continue
                elif line.strip():
                    raise Failure(f"{self.path}:{number}: unparsed line: {line.strip()[:80]}")
            settle()
        if edges == 0:
            raise Failure(f"{self.path} holds no rising edge of {CLOCK_PORT}")
        self.edges = edges
        self.end_time = time
        return loads, opened, split_loads


def bit(value, width, offset):
    return value.rjust(width, "0")[width - 1 - offset]


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--dump", required=True, help="value change dump of the workload run")
    parser.add_argument("--scope", default="kumquat_bsel_tb.dut", help="the design's scope in the dump")
    parser.add_argument("--out", required=True, help="folder for the census")
    options = parser.parse_args()
    try:
        return run(options)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, IndexError, KeyError, UnicodeDecodeError) as error:
        print(f"FAIL cannot read the inputs: {error!r}")
        return 1


def run(options):
    # Read sign-off's power and figures
    power_path = os.path.join(options.signoff, "power", "instances.tsv")
    report_path = os.path.join(options.signoff, "report.json")
    print(f"power census: reading {power_path}")
    table = read_power(power_path)
    report = read_report(report_path)
    figures = report["figures"]
    if not os.path.isfile(options.dump):
        raise Failure(f"cannot read the dump {options.dump}")

    # Read the layout
    print(f"power census: reading {len(options.lef)} LEF files and {options.def_file}")
    masters = read_lefs(options.lef)
    design = read_def(options.def_file)
    unknown = sorted({entry["master"] for entry in design["components"].values()} - set(masters))
    if unknown:
        raise Failure(f"{len(unknown)} masters have no LEF, such as {unknown[0]}")
    tree = ClockTree(design, masters)
    flops = sorted(name for name, entry in design["components"].items() if FLOP_MASTER.match(entry["master"]))
    gates = sorted(name for name, entry in design["components"].items() if GATE_MASTER.match(entry["master"]))
    macros = sorted(name for name, entry in design["components"].items()
                    if masters[entry["master"]]["class"].startswith("BLOCK"))
    print(f"power census: {len(design['components'])} components, {len(flops)} flip-flops, "
          f"{len(gates)} clock gates, {len(macros)} macros")

    # Check that every cell of the census has its power
    missing = [name for name in flops + gates + macros if plain(name) not in table]
    if missing:
        raise Failure(f"the power table lacks {len(missing)} of the layout's flip-flops, clock gates and macros, "
                      f"such as {plain(missing[0])}")

    # Trace every clock pin to its root
    sinks = collections.Counter()
    downstream = collections.defaultdict(collections.Counter)
    gate_sinks = collections.defaultdict(collections.Counter)
    gate_root = {}
    gate_cells = {}
    for gate in gates:
        gate_cells[gate], gate_root[gate] = tree.trace(gate, "CLK")
        if gate_root[gate] != CLOCK_PORT:
            raise Failure(f"clock gate {plain(gate)} is clocked by another gate, {plain(gate_root[gate])}")
    flop_key = {}
    for flop in flops:
        cells, root = tree.trace(flop, "CLK")
        key = (group_of(plain(flop)), CLOCK_PORT if root == CLOCK_PORT else plain(root))
        flop_key[flop] = key
        sinks[key] += 1
        for cell in cells:
            downstream[cell][key] += 1
        if root != CLOCK_PORT:
            gate_sinks[root][key] += 1
            for cell in gate_cells[root]:
                downstream[cell][key] += 1
    macro_pins = 0
    for macro in macros:
        pins = [pin for pin in masters[design["components"][macro]["master"]]["pins"] if pin.lower() == "clk"]
        if len(pins) != 1:
            raise Failure(f"macro {plain(macro)} has {len(pins)} clock pins")
        cells, root = tree.trace(macro, pins[0])
        if root != CLOCK_PORT:
            raise Failure(f"macro {plain(macro)} is clocked through the gate {plain(root)}")
        key = (MACRO_GROUP, CLOCK_PORT)
        macro_pins += 1
        for cell in cells:
            downstream[cell][key] += 1
    missing = [cell for cell in downstream if plain(cell) not in table]
    if missing:
        raise Failure(f"{len(missing)} clock tree cells are missing from the power table, such as {plain(missing[0])}")
    print(f"power census: {len(downstream)} clock tree cells above {len(flops)} flip-flops and {macro_pins} macro "
          f"clock pins")

    # Share out the power of the gates and the tree
    group_power = collections.defaultdict(lambda: {"sequential": 0.0, "clock": 0.0, "gate": 0.0, "tree": 0.0})
    for flop in flops:
        group_power[flop_key[flop]]["sequential"] += table[plain(flop)]["total"]
    for gate, counts in gate_sinks.items():
        whole = sum(counts.values())
        for key, count in counts.items():
            group_power[key]["gate"] += table[plain(gate)]["total"] * count / whole
    unused_gates = [gate for gate in gates if gate not in gate_sinks]
    for cell, counts in downstream.items():
        whole = sum(counts.values())
        for key, count in counts.items():
            group_power[key]["tree"] += table[plain(cell)]["total"] * count / whole
    for key, line in group_power.items():
        line["clock"] = line["gate"] + line["tree"]

    # Sort every instance into sign-off's kinds
    clock_cells = {plain(name) for name in list(downstream) + gates}
    flop_names = {plain(name) for name in flops}
    kind_of = {}
    for name, row in table.items():
        if name in clock_cells:
            kind_of[name] = "clock"
        elif name in flop_names:
            kind_of[name] = "sequential"
        elif row["cell"].startswith("fakeram"):
            kind_of[name] = "macro"
        else:
            kind_of[name] = "combinational"
    sums = {kind: collections.Counter() for kind in KINDS}
    for name, row in table.items():
        for field in ("internal", "switching", "leakage", "total"):
            sums[kind_of[name]][field] += row[field]
    unused_power = sum(table[plain(gate)]["total"] for gate in unused_gates)

    # Read the workload's loads and open gates
    groups = sorted({key[0] for key in sinks})
    gate_names = sorted(plain(gate) for gate in gates)
    print(f"power census: reading {options.dump} for {len(groups)} groups and {len(gate_names)} gates")
    roots_of = collections.defaultdict(set)
    for group, root in sinks:
        roots_of[group].add(root)
    split_bits = collections.defaultdict(list)
    for flop in flops:
        if len(roots_of[flop_key[flop][0]]) > 1:
            split_bits[flop_key[flop]].append(FLOP_SUFFIX.sub("", plain(flop)))
    dump = Dump(options.dump, options.scope)
    loads, opened, split_loads = dump.read(groups, gate_names, split_bits)
    load_of = dict(zip(groups, loads))
    key_loads = {key: split_loads[key] if key in split_bits else load_of[key[0]] for key in sinks}
    print(f"power census: {dump.edges} rising edges of {CLOCK_PORT} in {dump.end_time} time units")

    # Lay out the rows, largest first
    rows = []
    for key in list(sinks) + [(MACRO_GROUP, CLOCK_PORT)]:
        group, root = key
        line = group_power[key]
        is_macro = group == MACRO_GROUP
        rows.append({"group": group, "root": root, "flops": 0 if is_macro else sinks[key],
                     "pins": macro_pins if is_macro else sinks[key],
                     "load": None if is_macro else percent(key_loads[key], dump.edges),
                     "open": None if root == CLOCK_PORT else percent(opened[root], dump.edges),
                     "sequential": line["sequential"] * 1e3, "gate": line["gate"] * 1e3,
                     "tree": line["tree"] * 1e3, "clock": line["clock"] * 1e3,
                     "total": (line["sequential"] + line["clock"]) * 1e3})
    rows.sort(key=lambda row: (-row["total"], row["group"], row["root"]))

    # Estimate the power of unchanged data from the ungated flip-flops that never load
    masters_of = collections.defaultdict(list)
    for flop in flops:
        masters_of[flop_key[flop]].append(design["components"][flop]["master"])
    idle_samples = collections.defaultdict(list)
    for flop in flops:
        if flop_key[flop][1] == CLOCK_PORT and key_loads[flop_key[flop]] == 0:
            idle_samples[design["components"][flop]["master"]].append(table[plain(flop)]["total"])
    idle = {master: sum(values) / len(values) for master, values in idle_samples.items()}
    for row in rows:
        row["idle"] = None
        key = (row["group"], row["root"])
        if row["root"] == CLOCK_PORT and key in masters_of and all(master in idle for master in masters_of[key]):
            row["idle"] = min(row["sequential"], sum(idle[master] for master in masters_of[key]) * 1e3)
    split = collections.Counter(row["group"] for row in rows)

    # Reconcile with sign-off's split
    checks = []
    census_mw = {kind: sums[kind]["total"] * 1e3 for kind in KINDS}
    for kind in KINDS:
        checks.append((f"{kind} power", census_mw[kind], figures[FIGURES[kind]]))
    checks.append(("sequential power of the groups", sum(row["sequential"] for row in rows),
                   figures["sequential_power_mw"]))
    checks.append(("clock power of the groups", sum(row["clock"] for row in rows) + unused_power * 1e3,
                   figures["clock_power_mw"]))
    checks.append(("total power", sum(census_mw.values()), figures["power_mw"]))
    for field in ("internal", "switching", "leakage"):
        checks.append((f"{field} power", sum(sums[kind][field] for kind in KINDS) * 1e3,
                       figures[f"{field}_power_mw"]))

    # Sum the leakage by threshold voltage
    leakage = collections.Counter()
    cells_by_vt = collections.Counter()
    for row in table.values():
        cell = row["cell"]
        if cell.startswith("fakeram"):
            vt = "macro"
        elif cell.endswith("_SL"):
            vt = "SLVT"
        elif cell.endswith("_L"):
            vt = "LVT"
        elif cell.endswith("_R"):
            vt = "RVT"
        else:
            vt = "other"
        leakage[vt] += row["leakage"] * 1e3
        if not PHYSICAL_MASTER.match(cell):
            cells_by_vt[vt] += 1
    leakage_total = sum(leakage.values())
    cell_leakage = leakage_total - leakage["macro"]

    # Write the table
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "census.tsv"), "w") as stream:
        stream.write("group\tclock_root\tflops\tclock_pins\tload_pct\tgate_open_pct\tsequential_mw\tgate_mw\t"
                     "tree_mw\tclock_mw\ttotal_mw\tunchanged_data_mw\n")
        for row in rows:
            load = "" if row["load"] is None else f"{row['load']:.3f}"
            opening = "" if row["open"] is None else f"{row['open']:.3f}"
            unchanged = "" if row["idle"] is None else f"{row['idle']:.5f}"
            stream.write(f"{row['group']}\t{row['root']}\t{row['flops']}\t{row['pins']}\t{load}\t{opening}\t"
                         f"{row['sequential']:.5f}\t{row['gate']:.5f}\t{row['tree']:.5f}\t{row['clock']:.5f}\t"
                         f"{row['total']:.5f}\t{unchanged}\n")
        stream.write(f"total\t\t{len(flops)}\t{len(flops) + macro_pins}\t\t\t"
                     f"{sum(row['sequential'] for row in rows):.5f}\t{sum(row['gate'] for row in rows):.5f}\t"
                     f"{sum(row['tree'] for row in rows):.5f}\t{sum(row['clock'] for row in rows):.5f}\t"
                     f"{sum(row['total'] for row in rows):.5f}\t\n")
    with open(os.path.join(options.out, "leakage.tsv"), "w") as stream:
        stream.write("vt\tcells\tleakage_mw\tshare_pct\tshare_of_cells_pct\n")
        for vt in ("SLVT", "LVT", "RVT", "other", "macro"):
            share = "" if vt == "macro" else f"{percent(leakage[vt], cell_leakage):.2f}"
            stream.write(f"{vt}\t{cells_by_vt[vt]}\t{leakage[vt]:.5f}\t{percent(leakage[vt], leakage_total):.2f}\t"
                         f"{share}\n")

    # Write the report
    width = max(len(row["group"]) for row in rows)
    root_width = max(len(row["root"]) for row in rows)
    text = [f"Power census of {options.def_file}", f"Power from {power_path}", f"Loads from {options.dump}", ""]
    text.append(f"{'group':{width}}  {'clock root':{root_width}}  {'flops':>5}  {'load %':>6}  {'open %':>6}  "
                f"{'seq mW':>7}  {'clock mW':>8}  {'total mW':>8}")
    for row in rows:
        load = "" if row["load"] is None else f"{row['load']:.1f}"
        opening = "" if row["open"] is None else f"{row['open']:.1f}"
        flops_text = f"{row['pins']} pins" if row["group"] == MACRO_GROUP else str(row["flops"])
        text.append(f"{row['group']:{width}}  {row['root']:{root_width}}  {flops_text:>5}  {load:>6}  {opening:>6}  "
                    f"{row['sequential']:7.4f}  {row['clock']:8.4f}  {row['total']:8.4f}")
    text.append(f"{'total':{width}}  {'':{root_width}}  {len(flops):5d}  {'':>6}  {'':>6}  "
                f"{sum(row['sequential'] for row in rows):7.4f}  {sum(row['clock'] for row in rows):8.4f}  "
                f"{sum(row['total'] for row in rows):8.4f}")
    text.append("")
    text.append(f"Groups split by clock root: {', '.join(sorted(name for name, count in split.items() if count > 1)) or 'none'}")
    if unused_gates:
        text.append(f"Clock gates that clock no flip-flop: {', '.join(plain(gate) for gate in unused_gates)}")
    text.append(f"Rising edges of {CLOCK_PORT} in the dump: {dump.edges}")
    text.append("Power of a flip-flop with unchanged data, from the ungated flip-flops that never load: "
                + ", ".join(f"{master} {value * 1e6:.3f} uW ({len(idle_samples[master])})"
                            for master, value in sorted(idle.items())))
    sparse = [row for row in rows if row["load"] is not None and row["load"] < 50.0]
    sparse_idle = [row for row in sparse if row["idle"] is not None]
    sequential = sum(row["sequential"] for row in sparse)
    text.append(f"Groups that load in fewer than half the cycles: {len(sparse)} of {len(rows) - 1}, "
                f"{sum(row['flops'] for row in sparse)} flip-flops, sequential {sequential:.4f} mW, "
                f"clock {sum(row['clock'] for row in sparse):.4f} mW")
    text.append(f"Of the sequential power of the ungated ones, {sum(row['idle'] for row in sparse_idle):.4f} mW of "
                f"{sum(row['sequential'] for row in sparse_idle):.4f} mW is drawn with unchanged data")
    text.append("")
    text.append("Leakage by threshold voltage:")
    for vt in ("SLVT", "LVT", "RVT", "other", "macro"):
        text.append(f"  {vt:6} {cells_by_vt[vt]:7d} cells  {leakage[vt]:8.4f} mW  "
                    f"{percent(leakage[vt], leakage_total):5.1f} % of all"
                    + ("" if vt == "macro" else f"  {percent(leakage[vt], cell_leakage):5.1f} % of the cells'"))
    text.append("")
    verdict = 0
    for name, census_value, signoff_value in checks:
        difference = census_value - signoff_value
        within = abs(difference) <= TOLERANCE * abs(signoff_value) or abs(difference) < 1e-6
        word = "PASS" if within else "FAIL"
        if not within:
            verdict = 1
        text.append(f"{word} {name}: census {census_value:.4f} mW, sign-off {signoff_value:.4f} mW, "
                    f"{percent(difference, signoff_value):+.3f} %")
    report_text = "\n".join(text) + "\n"
    with open(os.path.join(options.out, "census.txt"), "w") as stream:
        stream.write(report_text)
    print(report_text, end="")
    print(f"power census: written to {options.out}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
