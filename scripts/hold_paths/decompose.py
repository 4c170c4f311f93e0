#!/usr/bin/env python3
"""Hold path decomposition"""

import argparse
import collections
import math
import os
import re
import statistics
import sys

HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_MARGIN = 10.0
TOLERANCE = 0.01
PIN_LINE = re.compile(r"^([v^])\s+(\S+)\s+\((\S+)\)$")
STEP_WORDS = {"clock source latency", "input external delay", "output external delay", "clock uncertainty",
              "clock reconvergence pessimism", "library hold time"}


class Failure(Exception):
    pass


def numbers_and_text(line):
    """Split a report line into its leading numbers and its description."""
    words = line.split()
    numbers = []
    for index, word in enumerate(words):
        try:
            numbers.append(float(word))
        except ValueError:
            return numbers, " ".join(words[index:])
    return numbers, ""


def split_paths(text, path):
    blocks = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            current = {"start_line": number, "lines": []}
            blocks.append(current)
        if current is not None:
            current["lines"].append((number, line))
    if not blocks:
        raise Failure(f"{path} holds no path")
    return blocks


def parse_path(block, path):
    """Read one min path of a full_clock_expanded report with input pins, slews, caps and fanouts."""
    lines = block["lines"]
    header = {}
    index = 0
    while index < len(lines) and not lines[index][1].startswith("Fanout"):
        number, line = lines[index]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", line)
        if match:
            header[match.group(1)] = match.group(2)
        elif line.strip() and not re.match(r"^\s+\(", line):
            raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
        index += 1
    if header.get("Path Type") != "min" or "Startpoint" not in header or "Endpoint" not in header:
        raise Failure(f"{path}:{block['start_line']}: not a min path")
    index += 2
    parts = {"launch": [], "capture": []}
    part = "launch"
    figures = {"arrival": None, "required": None, "slack": None}
    for number, line in lines[index:]:
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"}:
            continue
        values, text = numbers_and_text(stripped)
        if text == "data arrival time" and values:
            if part == "launch":
                figures["arrival"] = values[-1]
                part = "capture"
            continue
        if text == "data required time" and values:
            if figures["required"] is None:
                figures["required"] = values[-1]
                part = "summary"
            continue
        if text.startswith("slack (") and len(values) == 1:
            figures["slack"] = values[0]
            continue
        if part == "summary":
            raise Failure(f"{path}:{number}: cannot parse '{stripped}'")
        text = re.sub(r"^[v^] (?=input external delay|output external delay)", "", text)
        match = PIN_LINE.match(text)
        if match and len(values) in (3, 5):
            edge, pin, cell = match.groups()
            parts[part].append({"kind": "driver" if len(values) == 5 else "load", "pin": pin, "cell": cell,
                                "delay": values[-2], "time": values[-1], "line": number})
        elif (text in STEP_WORDS or text.startswith("clock ") and text.endswith("edge)")) and len(values) == 2:
            parts[part].append({"kind": text, "pin": "", "cell": "", "delay": values[0], "time": values[1],
                                "line": number})
        else:
            raise Failure(f"{path}:{number}: cannot parse '{stripped}'")
    if None in figures.values():
        raise Failure(f"{path}:{block['start_line']}: the path has no arrival, required time or slack")
    return header, parts, figures


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def decompose(header, parts, figures, path, latency):
    """Split a hold path into the terms of its slack."""
    start = header["Startpoint"]
    end = header["Endpoint"]
    launch = parts["launch"]
    capture = parts["capture"]
    result = {"startpoint": start, "endpoint": end}

    # Find where the launch clock ends
    external = [index for index, step in enumerate(launch) if step["kind"] == "input external delay"]
    if external:
        first = external[0]
        references = [step for step in launch[:first] if step["kind"] == "load"]
        if not references:
            raise Failure(f"{path}: no reference clock pin ahead of the input delay of {start}")
        result["launch_pin"] = references[-1]["pin"]
        result["launch_clock"] = launch[first]["time"] - launch[first]["delay"]
        result["launch_leaf"] = "port"
        result["launch_delay"] = launch[first]["delay"] + launch[first + 1]["delay"]
        data = launch[first + 2:]
    else:
        clock_pins = [index for index, step in enumerate(launch)
                      if step["kind"] == "load" and instance_of(step["pin"]) == start]
        if not clock_pins or clock_pins[0] + 1 >= len(launch):
            raise Failure(f"{path}: no launch clock pin of {start}")
        first = clock_pins[0]
        result["launch_pin"] = launch[first]["pin"]
        result["launch_clock"] = launch[first]["time"]
        result["launch_leaf"] = leaf(launch[:first])
        if launch[first + 1]["kind"] != "driver" or instance_of(launch[first + 1]["pin"]) != start:
            raise Failure(f"{path}:{launch[first + 1]['line']}: no clock-to-output step after {start}")
        result["launch_delay"] = launch[first + 1]["delay"]
        data = launch[first + 2:]

    # Sum the data path
    wire = logic = hold = 0.0
    holds = set()
    for step in data:
        if step["kind"] == "load":
            wire += step["delay"]
        elif step["kind"] == "driver":
            instance = instance_of(step["pin"])
            if HOLD_NAME.match(instance):
                hold += step["delay"]
                holds.add(instance)
            else:
                logic += step["delay"]
        else:
            raise Failure(f"{path}:{step['line']}: unexpected '{step['kind']}' in the data path")
    result.update({"wire": wire, "logic": logic, "hold_delay": hold, "holds": len(holds)})

    # Read the capture side
    checks = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0, "library hold time": 0.0,
              "output external delay": 0.0}
    clock_end = None
    for position, step in enumerate(capture):
        if step["kind"] in checks:
            checks[step["kind"]] += step["delay"]
            if clock_end is None:
                clock_end = position
    if clock_end is None or clock_end == 0:
        raise Failure(f"{path}: the capture side of {end} has no clock arrival")
    if capture[clock_end - 1]["kind"] != "load":
        raise Failure(f"{path}: the capture clock of {end} ends at no pin")
    result["capture_pin"] = capture[clock_end - 1]["pin"]
    result["capture_clock"] = capture[clock_end - 1]["time"]
    kinds = [step["kind"] for step in capture]
    result["capture_leaf"] = "port" if "output external delay" in kinds else leaf(capture[:clock_end - 1])
    result["uncertainty"] = checks["clock uncertainty"]
    result["crpr"] = checks["clock reconvergence pessimism"]
    result["hold_time"] = checks["library hold time"] + checks["output external delay"]
    result["skew"] = result["capture_clock"] - result["launch_clock"]
    for side in ("launch", "capture"):
        if result[f"{side}_pin"] not in latency:
            raise Failure(f"{path}: no clock latency of {result[side + '_pin']}")
    result["nominal_skew"] = latency[result["capture_pin"]] - latency[result["launch_pin"]]
    result["derate_skew"] = result["skew"] - result["nominal_skew"]
    result["slack"] = figures["slack"]
    result["same_leaf"] = result["launch_leaf"] == result["capture_leaf"]

    # Check that the terms add up
    arrival = result["launch_clock"] + result["launch_delay"] + wire + logic + hold
    required = result["capture_clock"] + result["uncertainty"] + result["crpr"] + result["hold_time"]
    for name, total, reported in (("arrival", arrival, figures["arrival"]), ("required", required, figures["required"]),
                                  ("slack", arrival - required, figures["slack"])):
        if abs(total - reported) > TOLERANCE:
            raise Failure(f"{path}: the terms of the path to {end} give {name} {total:.4f}, "
                          f"the report {reported:.4f}")

    # Find the need and the margin
    result["need"] = max(0.0, hold - figures["slack"])
    result["margin"] = hold - result["need"]
    return result


def leaf(steps):
    drivers = [step for step in steps if step["kind"] == "driver"]
    if not drivers:
        return "none"
    cell = re.sub(r"_ASAP7_75t_\w+$", "", drivers[-1]["cell"])
    return f"{instance_of(drivers[-1]['pin'])} ({cell})"


def read_tsv(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"cannot read {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_signoff(pairs):
    """Worst hold slack of each register pin and output port by mode, in ps, from the sign-off command's timing facts."""
    slacks = {}
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if mode not in ("func", "shift") or not path:
            raise Failure(f"--signoff takes MODE=FILE with the mode func or shift, not {pair}")
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
        count = 0
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) != 7:
                    raise Failure(f"{path}:{number}: cannot parse the slack line")
                slacks[(mode, fields[5])] = float(fields[4]) * 1000
                count += 1
        if count == 0:
            raise Failure(f"{path} holds no hold slack")
    return slacks


def clock_pin(name, latency):
    """Clock pin of the register or SRAM that owns a pin, or None."""
    if "/" not in name:
        return None
    instance = name.rsplit("/", 1)[0]
    for pin in ("CLK", "clk"):
        if f"{instance}/{pin}" in latency:
            return f"{instance}/{pin}"
    return None


def summary_line(name, line, skews):
    margin = 100 * (1 - line["need 0"] / line["delay"]) if line["delay"] else 0.0
    beyond = 100 * (1 - line[f"need {REPAIR_MARGIN:g}"] / line["delay"]) if line["delay"] else 0.0
    skew = f"{statistics.median(skews):5.1f}" if skews else f"{'-':>5}"
    return (f"  {name:55} {line['ends']:5d} {line['ports']:5d} {line['same']:4d} {skew} {line['holds']:5d} "
            f"{line['delay']:8.1f} {line['need 0']:7.1f} {line[f'need {REPAIR_MARGIN:g}']:7.1f} "
            f"{line['buffers 0']:6d} {line[f'buffers {REPAIR_MARGIN:g}']:7d} {margin:5.1f}% {beyond:5.1f}%")


def spread(values):
    if not values:
        return "-"
    return f"{statistics.median(values):6.1f} ({min(values):.1f} to {max(values):.1f})"


def shorten(name, width):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="output folder of the hold path script")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="MODE=FILE",
                        help="the sign-off command's timing facts of a mode at FF, to compare with")
    options = parser.parse_args()
    try:
        return run(options)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the hold path reports: {error!r}")
        return 1


def run(options):
    folder = options.folder
    chosen = []
    candidates = []
    for mode in ("func", "shift"):
        chosen += [dict(row, mode=mode) for row in read_tsv(os.path.join(folder, f"chosen_{mode}.tsv"))]
        candidates += [dict(row, mode=mode) for row in read_tsv(os.path.join(folder, f"candidates_{mode}.tsv"))]
    signoff = read_signoff(options.signoff) if options.signoff else {}
    latency = {mode: {row["pin"]: float(row["middle_ps"]) for row in read_tsv(os.path.join(folder, f"latency_{mode}.tsv"))}
               for mode in ("func", "shift")}

    # Parse every report
    reports = {}
    for name in sorted({row["report"] for row in chosen}):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"the report {path} is missing or empty")
        reports[name] = split_paths(open(path).read(), path)
    results = collections.OrderedDict()
    for row in chosen:
        blocks = reports[row["report"]]
        index = int(row["index"]) - 1
        if index >= len(blocks):
            raise Failure(f"{row['report']} holds {len(blocks)} paths, fewer than the {index + 1} listed")
        path = os.path.join(folder, row["report"])
        header, parts, figures = parse_path(blocks[index], path)
        result = decompose(header, parts, figures, path, latency[row["mode"]])
        if abs(result["slack"] - float(row["slack_ps"])) > TOLERANCE:
            raise Failure(f"{path}: path {index + 1} has slack {result['slack']:.4f}, the list {row['slack_ps']}")
        result.update(mode=row["mode"], pin=row["endpoint"], through=row["through"])
        result["signoff"] = signoff.get((row["mode"], row["endpoint"])) if not row["through"] else None
        results.setdefault(row["class"], []).append(result)
    for name, blocks in reports.items():
        listed = sum(1 for row in chosen if row["report"] == name)
        if len(blocks) != listed:
            raise Failure(f"{name} holds {len(blocks)} paths, the list names {listed}")

    # Write every path
    columns = ["class", "mode", "pin", "through", "startpoint", "holds", "launch_pin", "launch_clock", "capture_pin",
               "capture_clock", "skew", "nominal_skew", "derate_skew", "crpr", "launch_delay", "wire", "logic",
               "hold_delay", "hold_time", "uncertainty", "slack", "need", "margin", "launch_leaf", "capture_leaf",
               "same_leaf", "signoff"]
    with open(os.path.join(folder, "paths.tsv"), "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for name, rows in results.items():
            for row in rows:
                values = [name] + [row[column] for column in columns[1:]]
                stream.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in values)
                             + "\n")

    # Print a table per class
    text = []
    order = sorted(results, key=lambda name: (name.startswith("other"), name))
    for name in order:
        rows = results[name]
        text.append(f"{name} ({rows[0]['mode']}), the {len(rows)} endpoints whose worst path has the most hold buffers")
        text.append(f"  {'endpoint':40} {'bufs':>4} {'launch':>6} {'capture':>7} {'skew':>5} {'nomin':>5} {'crpr':>5} "
                    f"{'c-q':>5} {'wire':>5} {'cells':>5} {'bufdly':>6} {'hold':>5} {'slack':>5} {'need':>5} "
                    f"{'margin':>6} {'signoff':>7}  leaves")
        for row in rows:
            signed = f"{row['signoff']:7.1f}" if row["signoff"] is not None else f"{'-':>7}"
            leaves = "same " + row["capture_leaf"] if row["same_leaf"] else \
                f"{row['launch_leaf']} / {row['capture_leaf']}"
            text.append(f"  {shorten(row['pin'], 40):40} {row['holds']:4d} {row['launch_clock']:6.1f} "
                        f"{row['capture_clock']:7.1f} {row['skew']:5.1f} {row['nominal_skew']:5.1f} {row['crpr']:5.1f} "
                        f"{row['launch_delay']:5.1f} {row['wire']:5.1f} {row['logic']:5.1f} {row['hold_delay']:6.1f} "
                        f"{row['hold_time']:5.1f} {row['slack']:5.1f} {row['need']:5.1f} {row['margin']:6.1f} "
                        f"{signed}  {leaves}")
        text.append("")

    # Print a summary per class
    text.append("Summary per class, median (range) in ps. The need is skew + uncertainty + CRPR + hold time")
    text.append("- clock-to-output - wire - other cells, or zero; the margin is the hold buffer delay beyond it.")
    terms = (("skew", "skew", 1), ("nominal skew", "nominal_skew", 0), ("uncertainty", "uncertainty", 1),
             ("CRPR", "crpr", 1), ("hold time", "hold_time", 1), ("clock-to-output", "launch_delay", -1),
             ("wire", "wire", -1), ("other cells", "logic", -1), ("hold buffers", "hold_delay", 0),
             ("need", "need", 0), ("margin", "margin", 0))
    summary = open(os.path.join(folder, "summary.tsv"), "w")
    summary.write("class\tmode\tpaths\tsame_leaf\tterm\tmedian_ps\tlow_ps\thigh_ps\n")
    for name in order:
        rows = results[name]
        same = sum(row["same_leaf"] for row in rows)
        for label, key, _ in terms:
            values = [row[key] for row in rows]
            summary.write(f"{name}\t{rows[0]['mode']}\t{len(rows)}\t{same}\t{label}\t{statistics.median(values):.2f}\t"
                          f"{min(values):.2f}\t{max(values):.2f}\n")
        text.append(f"{name}: {len(rows)} paths, {same} with one clock leaf at both ends")
        for label, key, _ in terms:
            text.append(f"  {label:16} {spread([row[key] for row in rows])}")
        parts = [(label, sign * statistics.median(row[key] for row in rows)) for label, key, sign in terms if sign]
        largest = max(parts, key=lambda part: part[1])
        text.append(f"  largest term of the need: {largest[0]} ({largest[1]:+.1f} ps)")
    summary.close()
    text.append("")

    # Sum the need and margin over every endpoint of each class
    text.append("Every endpoint whose worst path holds hold buffers. The need is counted at zero slack and at the repair's")
    text.append(f"{REPAIR_MARGIN:g} ps, and turned into buffers by the path's mean delay per buffer, rounded up. A buffer "
                f"on the worst paths of several endpoints counts on each.")
    text.append("Ports counts the paths launched at an input port, same those with one clock leaf at both ends, skew the")
    text.append("median nominal skew (capture less launch, midway between early and late, a port launched at the mean")
    text.append(f"latency), margin the share of the hold buffer delay beyond the need at zero slack and beyond that at "
                f"{REPAIR_MARGIN:g} ps.")
    text.append(f"  {'class':55} {'ends':>5} {'ports':>5} {'same':>4} {'skew':>5} {'bufs':>5} {'delay ps':>8} "
                f"{'need 0':>7} {'need 10':>7} {'bufs 0':>6} {'bufs 10':>7} {'margin':>6} {'beyond':>6}")
    by_class = collections.OrderedDict()
    skews = collections.defaultdict(list)
    mean_latency = {mode: statistics.mean(values.values()) for mode, values in latency.items()}
    for row in candidates:
        holds = int(row["holds"])
        if holds == 0:
            continue
        delay = float(row["hold_delay_ps"])
        slack = float(row["slack_ps"])
        each = delay / holds
        launched = "from registers" if "/" in row["startpoint"] else "from ports"
        capture = latency[row["mode"]].get(clock_pin(row["endpoint"], latency[row["mode"]]))
        launch = latency[row["mode"]].get(clock_pin(row["startpoint"], latency[row["mode"]]), mean_latency[row["mode"]]) \
            if "/" in row["startpoint"] else mean_latency[row["mode"]]
        for key in (row["class"], (row["class"], launched)):
            line = by_class.setdefault(key, collections.Counter())
            line["ends"] += 1
            line["same"] += row["launch_leaf"] == row["capture_leaf"]
            line["ports"] += launched == "from ports"
            line["holds"] += holds
            line["delay"] += delay
            for margin in (0.0, REPAIR_MARGIN):
                need = min(delay, max(0.0, delay - slack + margin))
                line[f"need {margin:g}"] += need
                line[f"buffers {margin:g}"] += min(holds, math.ceil(need / each - 1e-9)) if each > 0 else 0
            if capture is not None:
                skews[key].append(capture - launch)
    total = collections.Counter()
    classes = [key for key in by_class if isinstance(key, str)]
    for name in sorted(classes, key=lambda name: (name.startswith("other"), name)):
        total.update(by_class[name])
        text.append(summary_line(name, by_class[name], skews[name]))
        parts = [(name, launched) for launched in ("from ports", "from registers") if (name, launched) in by_class]
        if len(parts) > 1:
            for key in parts:
                text.append(summary_line("  " + key[1], by_class[key], skews[key]))
    text.append(summary_line("total", total, [value for name in classes for value in skews[name]]))
    text.append("")

    # Compare with the sign-off command's slacks
    if signoff:
        compared = [(name, row) for name, rows in results.items() for row in rows if row["signoff"] is not None]
        apart = [(name, row) for name, row in compared if abs(row["slack"] - row["signoff"]) > 1.0]
        text.append(f"Sign-off slack found for {len(compared)} of {sum(len(rows) for rows in results.values())} paths, "
                    f"{len(compared) - len(apart)} within 1 ps")
        for name, row in apart:
            text.append(f"  {row['pin']}: {row['slack']:.2f} ps here, {row['signoff']:.2f} ps at sign-off ({name})")
        text.append("")

    report = "\n".join(text) + "\n"
    with open(os.path.join(folder, "hold_paths.txt"), "w") as stream:
        stream.write(report)
    print(report, end="")
    print(f"hold paths: {sum(len(rows) for rows in results.values())} paths of {len(results)} classes decomposed, "
          f"written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
