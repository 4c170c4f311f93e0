#!/usr/bin/env python3
"""Register ports for the gating proof"""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^  (\S+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIBERTY_DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
BRACE = re.compile(r"[{}]")
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$|^\d+$")


class Failure(Exception):
    pass


def pin_direction(text, position):
    depth = 1
    start = position
    while depth:
        brace = BRACE.search(text, position)
        if brace is None:
            raise Failure("a library group is left open")
        if depth == 1:
            match = LIBERTY_DIRECTION.search(text, start, brace.start())
            if match:
                return match.group(1)
        depth += 1 if brace.group() == "{" else -1
        position = start = brace.end()
    return None


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = directions.setdefault(cell, {})
            for match in LIBERTY_PIN.finditer(text, start, end):
                pins[match.group(1)] = pin_direction(text, match.end())
    if not directions:
        raise Failure("no cell in the libraries")
    return directions


def net_bits(expression):
    expression = expression.strip()
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for item in items:
        item = re.sub(r"\s+\[", "[", item.strip())
        if item and not CONSTANT.match(item):
            bits.append(item)
    return bits


class Netlist:
    def __init__(self, path, register_cells, gate_cells, box_cells):
        self.path = path
        self.text = open(path).read()
        self.header = re.search(r"^module (\w+)\((.*?)\);\n", self.text, re.M | re.S)
        if not self.header:
            raise Failure(f"{path}: no module header")
        if len(re.findall(r"^module ", self.text, re.M)) != 1:
            raise Failure(f"{path}: expected one flat module")
        self.cells = {}
        self.registers = {}
        self.gates = {}
        self.boxes = set()
        for match in INSTANCE.finditer(self.text, self.header.end()):
            cell, instance, body = match.groups()
            instance = instance.strip().lstrip("\\")
            pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(body))
            self.cells[instance] = (cell, pins)
            if gate_cells.fullmatch(cell):
                self.gates[instance] = pins
            if box_cells.fullmatch(cell):
                self.boxes.add(instance)
            if not register_cells.fullmatch(cell):
                continue
            name = REGISTER_SUFFIX.sub("", instance)
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if len(outputs) != 1 or "CLK" not in pins:
                raise Failure(f"{path}: register {instance} has output pins {outputs}")
            if name in self.registers:
                raise Failure(f"{path}: two registers are named {name}")
            self.registers[name] = {"instance": instance, "pin": outputs[0], "net": pins[outputs[0]],
                                    "clock": pins["CLK"], "span": match.span()}
        if not self.registers:
            raise Failure(f"{path}: no cell matches {register_cells.pattern}")
        self.words = set(re.findall(r"[A-Za-z_]\w*", self.text))

    def connect(self, directions):
        self.drivers = {}
        self.inputs = {}
        for instance, (cell, pins) in self.cells.items():
            if cell not in directions:
                raise Failure(f"{self.path}: cell {cell} of {instance} is in no library")
            self.inputs[instance] = []
            for pin, expression in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Failure(f"{self.path}: cell {cell} has no pin {pin}")
                for bit in net_bits(expression):
                    if direction == "output":
                        self.drivers[bit] = instance
                    else:
                        self.inputs[instance].append(bit)
        self.register_of = {register["instance"]: name for name, register in self.registers.items()}

    def feeding(self, names):
        found = set()
        nets = [bit for name in names for bit in self.inputs[self.registers[name]["instance"]]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            instance = self.drivers.get(net)
            if instance is None:
                continue
            name = self.register_of.get(instance)
            if name is not None:
                found.add(name)
            elif instance not in self.boxes:
                nets.extend(self.inputs[instance])
        return found

    def gated_registers(self, gate_names):
        clocks = {}
        for instance, pins in self.gates.items():
            for gate in gate_names:
                if re.search(rf"(^|\.){re.escape(gate)}\.", instance):
                    clocks[pins.get("GCLK", "")] = gate
        missing = sorted(set(gate_names) - set(clocks.values()))
        if missing:
            raise Failure(f"{self.path}: no clock gate {missing[0]}")
        return {name for name, register in self.registers.items() if register["clock"] in clocks}

    def write(self, path, outputs, inputs, ports, holds):
        clash = sorted(ports[name] for name in outputs + inputs if ports[name] in self.words)
        if clash:
            raise Failure(f"{self.path}: port names already in use, such as {clash[0]}")
        missing = sorted(set(holds) - set(self.registers))
        if missing:
            raise Failure(f"{self.path}: no register {missing[0]} to hold")
        text = self.text

        # Take out the registers that become inputs or constants, from the last one back
        removed = [name for name in inputs if name in self.registers] + list(holds)
        for start, end in sorted((self.registers[name]["span"] for name in removed), reverse=True):
            text = text[:start] + text[end:]

        # Add the ports, their declarations and the nets they read or drive
        declarations = "".join(f"  output {ports[name]};\n" for name in outputs)
        declarations += "".join(f"  input {ports[name]};\n" for name in inputs)
        drivers = ""
        for name in outputs:
            if self.registers[name]["net"] == "":
                raise Failure(f"{self.path}: register {name} drives nothing")
            drivers += f"  assign {ports[name]} = {self.registers[name]['net']};\n"
        for name in inputs:
            if name in self.registers and self.registers[name]["net"] != "":
                drivers += f"  assign {self.registers[name]['net']} = {ports[name]};\n"
        for name, value in holds.items():
            register = self.registers[name]
            if register["net"] != "":
                drivers += f"  assign {register['net']} = 1'b{int(value) ^ (register['pin'] == 'QN')};\n"
        port_list = self.header.group(2).rstrip() + "".join(f",\n    {ports[name]}" for name in outputs + inputs)
        tail = text.rindex("endmodule")
        text = (text[:self.header.start()] + f"module {self.header.group(1)}({port_list});\n" + declarations
                + text[self.header.end():tail] + drivers + text[tail:])
        open(path, "w").write(text)


def port_name(prefix, name):
    return prefix + re.sub(r"\W", "_", name.replace("][", "_").replace(".", "__"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--golden-out", required=True)
    parser.add_argument("--candidate-out", required=True)
    parser.add_argument("--list", required=True, help="the registers and what became of them")
    parser.add_argument("--inputs-behind", nargs="+", metavar="GATE",
                        help="make inputs of the registers behind these gates")
    parser.add_argument("--own-inputs", action="store_true", help="make inputs of the candidate's own registers")
    parser.add_argument("--hold", nargs="*", default=[], metavar="REGISTER=VALUE",
                        help="registers replaced by a constant in both designs")
    parser.add_argument("--around", nargs="+", metavar="GATE",
                        help="bring out the registers behind these gates and those that feed them, "
                             "and make inputs of the others")
    parser.add_argument("--only", metavar="PATTERN", help="take only these registers of those behind --around")
    parser.add_argument("--beside", nargs="*", default=[], metavar="GATE",
                        help="gates whose registers are made inputs, though they feed those of --around")
    parser.add_argument("--depth", type=int, default=2, help="levels of registers that feed the gated ones")
    parser.add_argument("--keep", nargs="*", default=[], metavar="PATTERN", help="registers brought out by name")
    parser.add_argument("--liberty", nargs="*", default=[], help="libraries that give the pin directions")
    parser.add_argument("--register-cells", default=r"(DFF|SDF|ASYNC_DFF)\w*")
    parser.add_argument("--gate-cells", default=r"ICG\w*")
    parser.add_argument("--box-cells", default=r"fakeram\w*")
    args = parser.parse_args()
    cells = [re.compile(pattern) for pattern in (args.register_cells, args.gate_cells, args.box_cells)]

    try:
        golden = Netlist(args.golden, *cells)
        candidate = Netlist(args.candidate, *cells)
        print(f"register ports: {len(golden.registers)} registers in the golden, "
              f"{len(candidate.registers)} in the candidate")
        golden_only = sorted(set(golden.registers) - set(candidate.registers))
        candidate_only = set(candidate.registers) - set(golden.registers)
        common = set(golden.registers) & set(candidate.registers)
        if golden_only:
            raise Failure(f"{len(golden_only)} registers of the golden have no partner of their name, "
                          f"such as {golden_only[0]}")
        flipped = sorted(name for name in common if golden.registers[name]["pin"] != candidate.registers[name]["pin"])
        if flipped:
            raise Failure(f"{len(flipped)} registers are read from unlike pins, such as {flipped[0]}")
        holds = dict(hold.split("=", 1) for hold in args.hold)

        # Choose what each register becomes
        roles = {}
        if args.around:
            golden.connect(read_directions(args.liberty))
            candidate.connect(read_directions(args.liberty))
            behind = candidate.gated_registers(args.around)
            beside = candidate.gated_registers(args.beside) if args.beside else set()
            if args.only:
                behind = {name for name in behind if re.search(args.only, name)}
                if not behind:
                    raise Failure(f"no register behind {', '.join(args.around)} matches {args.only}")
            beside = (beside | candidate.gated_registers(args.around)) - behind
            feeding = set()
            level = behind | candidate_only
            for _ in range(args.depth):
                level = (candidate.feeding(level & set(candidate.registers))
                         | golden.feeding(level & set(golden.registers))) - feeding - behind - beside
                feeding |= level
            named = {name for name in common if any(re.search(pattern, name) for pattern in args.keep)}
            outputs = sorted((behind | feeding | named) & common)
            inputs = sorted(common - set(outputs))
            for name in outputs:
                roles[name] = "behind" if name in behind else "feeding" if name in feeding else "named"
            print(f"register ports: {len(behind)} behind {', '.join(args.around)}"
                  f"{' matching ' + args.only if args.only else ''}, {len(feeding & common)} "
                  f"feeding them over {args.depth} levels, {len(named - behind - feeding)} named")
        elif args.inputs_behind or args.own_inputs:
            behind = candidate.gated_registers(args.inputs_behind) if args.inputs_behind else set()
            outputs = []
            inputs = sorted(behind | (candidate_only if args.own_inputs else set()))
            roles = {name: "behind" for name in behind}
        else:
            outputs, inputs = sorted(common), []
        outputs = [name for name in outputs if name not in holds]
        inputs = [name for name in inputs if name not in holds]
        ports = {name: port_name("register__", name) for name in outputs}
        ports.update({name: port_name("cut__", name) for name in inputs})
        if len(set(ports.values())) != len(ports):
            raise Failure("two register names give one port name")

        # Write both copies and the list
        golden.write(args.golden_out, outputs, inputs, ports, holds)
        candidate.write(args.candidate_out, outputs, inputs, ports, holds)
        with open(args.list, "w") as listing:
            for name in sorted(common | candidate_only):
                place = "output" if name in outputs else "input" if name in inputs else \
                    "held" if name in holds else "register"
                side = "both" if name in common else "candidate"
                listing.write(f"{name}\t{side}\t{place}\t{roles.get(name, '-')}\n")
    except (Failure, OSError, ValueError) as error:
        print(f"register ports: FAIL, {error}")
        return 1

    print(f"register ports: {len(outputs)} pairs brought out, {len(common & set(inputs))} made common inputs, "
          f"{len(common) - len(outputs) - len(common & set(inputs))} left as registers")
    print(f"register ports: {len(candidate_only)} registers of the candidate alone"
          + (", made inputs" if candidate_only & set(inputs) else ""))
    for name in sorted(candidate_only):
        print(f"  candidate alone: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
