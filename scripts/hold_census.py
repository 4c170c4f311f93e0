#!/usr/bin/env python3
"""Hold buffer census"""

import argparse
import collections
import os
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")
FLOP_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")
BUFFER_BOTTOM = 80.0
BUFFER_TOP = 255.0
BAND_MACRO = "fakeram7_256x256"
REASON_DEPTH = 4
DIRECT_ORDER = ("SRAM", "functional D", "scan input", "output port")
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "WEIGHT", "REGION", "PROPERTY",
                      "EEQMASTER", "ROUTEHALO", "MASKSHIFT", "GENERATE", "FOREIGN"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
                "PROPERTY", "SHIELD", "TAPER", "TAPERRULE", "STYLE", "VOLTAGE", "NOWIREEXTENSIONATPIN", "MUSTJOIN"}
COUNTING_RULE = (
    "Every hold buffer is counted once. Its endpoints are the first pins past it that are no hold buffer input. "
    "Endpoints on a flip-flop, an SRAM or an output port come before endpoints on other cells, because a path "
    "through another cell has more logic of its own. Among those the class with the most endpoints is taken, "
    "ties in the order SRAM, functional D, scan input, output port. A buffer that reaches other cells only takes "
    "the class with the most endpoints, ties by name.")


class Failure(Exception):
    pass


def read_lefs(paths):
    """Area, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"cannot read LEF {path}")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"width": None, "height": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if masters[name]["width"] is None:
                            raise Failure(f"{path}: {name} has no SIZE")
                        name = None
    if not masters:
        raise Failure("the LEF files hold no macro")
    return masters


def sections(path):
    """Yield (section, line number, statement words) of COMPONENTS, PINS and NETS, and the UNITS and ROW lines."""
    continuations = {"COMPONENTS": ("+",), "PINS": ("+",), "NETS": ("+", "NEW", "(")}
    section = None
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                first = stripped.split(" ", 1)[0]
                if first in continuations:
                    parts = stripped.split()
                    if len(parts) != 3 or parts[2] != ";" or not parts[1].isdigit():
                        raise Failure(f"{path}:{number}: cannot read the section line: {stripped[:80]}")
                    section = first
                    yield section, number, ["COUNT", int(parts[1])]
                elif first in ("UNITS", "ROW"):
                    yield None, number, stripped.split()
                continue
            if stripped == f"END {section}":
                if words:
                    raise Failure(f"{path}:{start}: statement in {section} not ended by ';'")
                yield section, number, ["END"]
                section = None
                continue
            if not stripped:
                continue
            tokens = stripped.split()
            if tokens[0] == "-":
                if words:
                    raise Failure(f"{path}:{start}: statement in {section} not ended by ';'")
                start = number
            elif not words or tokens[0] not in continuations[section]:
                raise Failure(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            words.extend(tokens)
            if words[-1] == ";":
                yield section, start, words
                words = []
    if section is not None:
        raise Failure(f"{path}: {section} has no END")


def read_component(path, number, words):
    if len(words) < 4 or words[0] != "-":
        raise Failure(f"{path}:{number}: unparsed component: {' '.join(words[:8])}")
    entry = {"master": words[2], "x": None, "y": None}
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or words[index + 1] not in COMPONENT_KEYWORDS:
            raise Failure(f"{path}:{number}: unparsed component: {' '.join(words[:12])}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index] != "(" or words[index + 3] != ")":
                    raise ValueError
                entry["x"] = int(words[index + 1])
                entry["y"] = int(words[index + 2])
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed placement: {' '.join(words[:12])}")
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    return words[1], entry


def read_net(path, number, words):
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{path}:{number}: unparsed net: {' '.join(words[:8])}")
    pairs = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words):
            raise Failure(f"{path}:{number}: unparsed connection in {words[1]}")
        closing = index + 3
        if words[closing] == "+" and words[closing + 1] == "SYNTHESIZED":
            closing += 2
        if words[closing] != ")":
            raise Failure(f"{path}:{number}: unparsed connection in {words[1]}: {' '.join(words[index:index + 4])}")
        pairs.append((words[index + 1], words[index + 2]))
        index = closing + 1
    if index < len(words) - 1 and (words[index] != "+" or words[index + 1] not in NET_KEYWORDS):
        raise Failure(f"{path}:{number}: unparsed net {words[1]} at '{' '.join(words[index:index + 3])}'")
    if words[-1] != ";":
        raise Failure(f"{path}:{number}: net {words[1]} not ended by ';'")
    return words[1], pairs


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read DEF {path}")
    design = {"dbu": None, "row_y": [], "components": {}, "pins": {}, "nets": {}}
    declared = {}
    counted = collections.Counter()
    ended = set()
    for section, number, words in sections(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = float(words[3])
            elif words[:1] == ["ROW"]:
                design["row_y"].append(int(words[4]))
            continue
        if words[0] == "COUNT":
            declared[section] = words[1]
        elif words[0] == "END":
            ended.add(section)
        elif section == "COMPONENTS":
            name, entry = read_component(path, number, words)
            design["components"][name] = entry
            counted[section] += 1
        elif section == "PINS":
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}:{number}: unparsed pin: {' '.join(words[:8])}")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            design["pins"][words[1]] = direction
            counted[section] += 1
        else:
            name, pairs = read_net(path, number, words)
            design["nets"][name] = pairs
            counted[section] += 1
    for section in ("COMPONENTS", "NETS"):
        if section not in declared or section not in ended:
            raise Failure(f"{path} has no {section} section")
    for section, count in declared.items():
        if counted[section] != count:
            raise Failure(f"{path}: {section} declares {count} statements and holds {counted[section]}")
    if design["dbu"] is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    if not design["row_y"]:
        raise Failure(f"{path} has no rows, so the core offset is unknown")
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def pin_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Census:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.pin_net = {}
        for net, pairs in design["nets"].items():
            for pair in pairs:
                self.pin_net[pair] = net
        self.holds = sorted((name for name in self.components if HOLD_NAME.match(name)),
                            key=lambda name: int(name[4:]))
        self.hold_set = set(self.holds)
        for name in self.holds:
            if self.components[name]["master"] not in masters:
                raise Failure(f"hold buffer {name} is a {self.components[name]['master']}, which no LEF gives")
        unknown = sorted({entry["master"] for entry in self.components.values()} - set(masters))
        if unknown:
            raise Failure(f"{len(unknown)} masters have no LEF, such as {unknown[0]}")

    def master(self, instance):
        return self.masters[self.components[instance]["master"]]

    def pins_of(self, instance, direction):
        return [pin for pin, kind in self.master(instance)["pins"].items() if kind == direction]

    def output_of(self, instance):
        outputs = self.pins_of(instance, "OUTPUT")
        if len(outputs) != 1:
            raise Failure(f"{instance} ({self.components[instance]['master']}) has {len(outputs)} outputs")
        return outputs[0]

    def sinks(self, instance, pin):
        """Input pins on the net that an output pin drives."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return None, []
        found = []
        for other, other_pin in self.design["nets"][net]:
            if (other, other_pin) == (instance, pin):
                continue
            if other == "PIN":
                if self.design["pins"].get(other_pin) != "OUTPUT":
                    raise Failure(f"{instance}/{pin} drives the port {other_pin}, which is no output")
                found.append((other, other_pin))
                continue
            if other not in self.components:
                raise Failure(f"net {net} names {other}, which is no component")
            direction = self.master(other)["pins"].get(other_pin)
            if direction is None:
                raise Failure(f"net {net} names {other}/{other_pin}, which its LEF does not give")
            if direction == "OUTPUT":
                raise Failure(f"net {net} is driven by {instance}/{pin} and {other}/{other_pin}")
            found.append((other, other_pin))
        return net, found

    def endpoint_class(self, instance, pin):
        """Class of a timing endpoint pin, or None for a pin of combinational logic."""
        if instance == "PIN":
            return "output port"
        master = self.components[instance]["master"]
        if self.master(instance)["class"].startswith("BLOCK"):
            return f"SRAM {pin_group(pin)} {master}"
        if FLOP_MASTER.match(master):
            if pin == "SI" and master.startswith("SDF"):
                return "scan input"
            if pin == "D":
                return "functional D"
            return f"flop {pin}"
        return None

    def reason(self, instance):
        """Name what a cell past the hold buffers lies ahead of, by the nearest endpoints."""
        master = short(self.components[instance]["master"])
        if master.startswith("INV"):
            kind = "inverter"
        elif master.startswith(("BUF", "HB")):
            kind = "buffer"
        else:
            kind = "logic"
        frontier = [instance]
        seen = set()
        for _ in range(REASON_DEPTH):
            found = collections.Counter()
            following = []
            for cell in frontier:
                if cell in seen:
                    continue
                seen.add(cell)
                for output in self.pins_of(cell, "OUTPUT"):
                    for other, other_pin in self.sinks(cell, output)[1]:
                        target = self.endpoint_class(other, other_pin)
                        if target:
                            found[target] += 1
                        else:
                            following.append(other)
            if found:
                return f"other: {kind} ahead of {ranked(found)[0]}"
            frontier = following
            if not frontier:
                return f"other: {kind} that reaches no endpoint"
        return f"other: {kind} ahead of more than {REASON_DEPTH} cells of logic"

    def source(self, name):
        """What drives the first hold buffer of the chain that holds this one."""
        current = name
        for _ in range(len(self.holds) + 1):
            input_pins = self.pins_of(current, "INPUT")
            net = self.pin_net.get((current, input_pins[0])) if len(input_pins) == 1 else None
            if net is None:
                return "nothing"
            drivers = [(other, pin) for other, pin in self.design["nets"][net]
                       if other == "PIN" or (other in self.components and
                                             self.master(other)["pins"].get(pin) == "OUTPUT")]
            if len(drivers) != 1:
                return "nothing" if not drivers else "several drivers"
            other, pin = drivers[0]
            if other == "PIN":
                return "input port"
            if other not in self.hold_set:
                master = self.components[other]["master"]
                if self.master(other)["class"].startswith("BLOCK"):
                    return "SRAM"
                if FLOP_MASTER.match(master):
                    return "flip-flop"
                return "logic"
            current = other
        raise Failure(f"the hold buffers ahead of {name} form a loop")

    def follow(self, name):
        """Endpoints of one hold buffer, through the hold buffers that follow it."""
        endpoints = []
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                raise Failure(f"the hold buffers after {name} form a loop")
            seen.add(current)
            net, found = self.sinks(current, self.output_of(current))
            if net is None:
                raise Failure(f"hold buffer {current} drives no net")
            if not found:
                raise Failure(f"hold buffer {current} drives {net}, which reaches no pin")
            for other, pin in found:
                if other in self.hold_set and self.master(other)["pins"].get(pin) == "INPUT":
                    pending.append(other)
                else:
                    endpoints.append((other, pin))
        return endpoints


def ranked(counts):
    """Classes by endpoint count, ties in the order of DIRECT_ORDER and then by name."""
    def order(name):
        for index, prefix in enumerate(DIRECT_ORDER):
            if name.startswith(prefix):
                return index
        return len(DIRECT_ORDER)
    return sorted(counts, key=lambda name: (-counts[name], order(name), name))


def choose(classes):
    direct = collections.Counter({name: count for name, count in classes.items() if not name.startswith("other")})
    return ranked(direct or classes)[0]


def band_of(y, bottom, top):
    if y < bottom:
        return "ingress"
    if y < top:
        return "buffer"
    return "egress"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the census")
    parser.add_argument("--max-buffers", type=int, help="fail when the census counts more hold buffers")
    parser.add_argument("--settings", help="the flow's config.mk, for the buffer band bounds")
    options = parser.parse_args()
    try:
        return run(options)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error!r}")
        return 1


def run(options):
    bottom, top = BUFFER_BOTTOM, BUFFER_TOP
    if options.settings:
        if not os.path.isfile(options.settings):
            raise Failure(f"cannot read {options.settings}")
        settings = read_settings(options.settings)
        if "FLOOR_BUFFER_BOTTOM" not in settings or "FLOOR_BUFFER_TOP" not in settings:
            raise Failure(f"{options.settings} gives no FLOOR_BUFFER_BOTTOM and FLOOR_BUFFER_TOP")
        bottom, top = float(settings["FLOOR_BUFFER_BOTTOM"]), float(settings["FLOOR_BUFFER_TOP"])

    # Read the views and the layout
    print(f"census: reading {len(options.lef)} LEF files")
    masters = read_lefs(options.lef)
    print(f"census: reading {options.def_file}")
    design = read_def(options.def_file)
    scale = 1.0 / design["dbu"]
    core_y = min(design["row_y"]) * scale
    census = Census(design, masters)
    print(f"census: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(census.holds)} hold buffers")

    # Check the bands against the beam buffer macros
    for name, entry in design["components"].items():
        if entry["master"] == BAND_MACRO:
            low = entry["y"] * scale - core_y
            high = low + masters[BAND_MACRO]["height"]
            if low < bottom - 0.5 or high > top + 0.5:
                raise Failure(f"{name} spans {low:.2f} to {high:.2f} um above the core, outside the buffer band "
                              f"{bottom:g} to {top:g} um")

    # Count the placed cells, tie cells included
    placed = 0
    placed_area = 0.0
    for entry in design["components"].values():
        view = masters[entry["master"]]
        if view["class"].startswith("CORE") and not view["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
            placed += 1
            placed_area += view["width"] * view["height"]

    # Follow and classify every hold buffer
    rows = []
    links = []
    several = collections.Counter()
    for name in census.holds:
        endpoints = census.follow(name)
        classes = collections.Counter()
        for instance, pin in endpoints:
            target = census.endpoint_class(instance, pin) or census.reason(instance)
            classes[target] += 1
            links.append((name, instance.replace("\\", ""), pin, target))
        chosen = choose(classes)
        if len(classes) > 1:
            several[" + ".join(sorted(classes))] += 1
        entry = design["components"][name]
        view = census.master(name)
        if entry["y"] is None:
            raise Failure(f"hold buffer {name} is not placed")
        y = entry["y"] * scale + view["height"] / 2 - core_y
        rows.append({"buffer": name, "master": short(entry["master"]), "area": view["width"] * view["height"],
                     "x": entry["x"] * scale, "y": y, "band": band_of(y, bottom, top), "class": chosen,
                     "endpoints": len(endpoints), "classes": len(classes), "source": census.source(name)})
    chosen_of = {row["buffer"]: row["class"] for row in rows}
    links = [link + (chosen_of[link[0]],) for link in links]

    # Sum up by class
    os.makedirs(options.out, exist_ok=True)
    master_names = sorted({row["master"] for row in rows})
    bands = ("ingress", "buffer", "egress")
    summary = collections.OrderedDict()
    for row in rows:
        line = summary.setdefault(row["class"], {"buffers": 0, "area": 0.0, "masters": collections.Counter(),
                                                  "bands": collections.Counter(), "sources": collections.Counter()})
        line["buffers"] += 1
        line["area"] += row["area"]
        line["masters"][row["master"]] += 1
        line["bands"][row["band"]] += 1
        line["sources"][row["source"]] += 1
    order = sorted(summary, key=lambda name: (name.startswith("other"), -summary[name]["buffers"], name))
    total = {"buffers": len(rows), "area": sum(row["area"] for row in rows),
             "masters": collections.Counter(row["master"] for row in rows),
             "bands": collections.Counter(row["band"] for row in rows),
             "sources": collections.Counter(row["source"] for row in rows)}

    with open(os.path.join(options.out, "census.tsv"), "w") as stream:
        stream.write("\t".join(["class", "buffers"] + master_names + ["area_um2"] + list(bands)) + "\n")
        for name, line in [(name, summary[name]) for name in order] + [("total", total)]:
            stream.write("\t".join([name, str(line["buffers"])] + [str(line["masters"][master]) for master in master_names]
                                   + [f"{line['area']:.3f}"] + [str(line["bands"][band]) for band in bands]) + "\n")
    with open(os.path.join(options.out, "buffers.tsv"), "w") as stream:
        stream.write("buffer\tmaster\tarea_um2\tx_um\ty_um\tband\tclass\tendpoints\tclasses\tsource\n")
        for row in rows:
            stream.write(f"{row['buffer']}\t{row['master']}\t{row['area']:.5f}\t{row['x']:.3f}\t{row['y']:.3f}\t"
                         f"{row['band']}\t{row['class']}\t{row['endpoints']}\t{row['classes']}\t{row['source']}\n")
    with open(os.path.join(options.out, "endpoints.tsv"), "w") as stream:
        stream.write("buffer\tinstance\tpin\tendpoint_class\tbuffer_class\n")
        for link in links:
            stream.write("\t".join(link) + "\n")

    # Write the report
    width = max([len(name) for name in order] + [5])
    text = [f"Hold buffer census of {options.def_file}", ""]
    text.append(f"{'class':{width}}  {'buffers':>7}  " + "  ".join(f"{master:>8}" for master in master_names)
                + f"  {'um2':>7}  {'ingress':>7}  {'buffer':>7}  {'egress':>7}")
    for name, line in [(name, summary[name]) for name in order] + [("total", total)]:
        text.append(f"{name:{width}}  {line['buffers']:7d}  "
                    + "  ".join(f"{line['masters'][master]:8d}" for master in master_names)
                    + f"  {line['area']:7.1f}  " + "  ".join(f"{line['bands'][band]:7d}" for band in bands))
    text.append("")
    text.append(f"Bands by the cell's centre above the core edge at y = {core_y:.2f} um: ingress below {bottom:g} um, "
                f"buffer {bottom:g} to {top:g} um, egress above {top:g} um.")
    text.append(f"Placed cells (without taps, fillers, caps and macros): {placed}, {placed_area:.1f} um2. "
                f"Hold buffers are {100 * len(rows) / placed:.1f} % of them and {100 * total['area'] / placed_area:.1f} % "
                f"of their area.")
    text.append("")
    text.append(COUNTING_RULE)
    text.append(f"Buffers that serve endpoints of several classes: {sum(several.values())}")
    for combination, count in several.most_common():
        text.append(f"  {count:5d}  {combination}")
    text.append("")
    text.append("Drivers ahead of each class's chains:")
    for name, line in [(name, summary[name]) for name in order] + [("total", total)]:
        text.append(f"  {name}: " + ", ".join(f"{source} {count}" for source, count in line["sources"].most_common()))
    text.append("")
    verdict = 0
    if options.max_buffers is not None:
        if len(rows) > options.max_buffers:
            text.append(f"FAIL {len(rows)} hold buffers, more than {options.max_buffers}")
            verdict = 1
        else:
            text.append(f"PASS {len(rows)} hold buffers, at most {options.max_buffers}")
    report = "\n".join(text) + "\n"
    with open(os.path.join(options.out, "census.txt"), "w") as stream:
        stream.write(report)
    print(report, end="")
    print(f"census: written to {options.out}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
