#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
from collections import defaultdict, deque

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2")
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.alias = {}
        with open(path) as stream:
            text = stream.read()
        body = text.split("endmodule")[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "//")):
                continue
            found = ASSIGN.match(statement)
            if found:
                self.join(plain(found.group(1)), plain(found.group(2)))
                continue
            found = INSTANCE.match(statement)
            if not found:
                continue
            master, name = found.group(1), plain(found.group(2))
            self.cells[name] = master
            for pin, net in PIN.findall(found.group(3)):
                if net.strip():
                    self.pins[name][pin] = plain(net)
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                self.loads[self.root(net)].append((name, pin))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[first] = second

    def net(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        return None if net is None else self.root(net)

    def high_in_shift(self):
        """Nets that carry scan_en through buffers and inverter pairs"""
        high = set()
        queue = deque([(self.root("scan_en"), 0)])
        seen = set()
        while queue:
            net, parity = queue.popleft()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if parity == 0:
                high.add(net)
            for instance, pin in self.loads[net]:
                master = self.cells[instance]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.net(instance, "Y")
                    if output:
                        queue.append((output, parity ^ bool(INVERTER.match(master))))
        return high

    def follow(self, start, reached, high):
        """Walk from a net through buffers, inverters and enabled AND gates"""
        queue = deque([(start, 0, 0)])
        seen = {start}
        while queue:
            net, inverters, cells = queue.popleft()
            if reached(None, None, net):
                return inverters, cells
            for instance, pin in self.loads[net]:
                if reached(instance, pin, net):
                    return inverters, cells
                master = self.cells[instance]
                output = None
                inverting = 0
                if pin == "A" and BUFFER.match(master):
                    output = self.net(instance, "Y")
                elif pin == "A" and INVERTER.match(master):
                    output = self.net(instance, "Y")
                    inverting = 1
                elif pin in ("A", "B") and AND_GATE.match(master):
                    other = self.net(instance, "B" if pin == "A" else "A")
                    if other in high:
                        output = self.net(instance, "Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inverters + inverting, cells + 1))
        return None


def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and len(words) > 1:
                current = {"name": words[1], "flops": [], "start": None, "stop": None}
                chains[words[1]] = current
            elif current and words[:3] == ["+", "START", "PIN"]:
                current["start"] = plain(words[3])
            elif current and words[:3] == ["+", "STOP", "PIN"]:
                current["stop"] = plain(words[3])
                current = None
            elif current and len(words) >= 2 and words[1] == "(" and words[0] != "+":
                current["flops"].append(plain(words[0]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    # Read both inputs
    netlist = Netlist(options.netlist)
    chains = read_chains(options.scan_def)
    scan_flops = {name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)}
    print(f"scan trace: {len(netlist.cells)} cells, {len(scan_flops)} scan flip-flops, "
          f"{len(chains)} chains in the scan definition")
    high = netlist.high_in_shift()
    print(f"scan trace: scan_en reaches {len(high)} nets without inversion")

    # Trace each chain in the order of the scan definition
    faults = 0
    rows = []
    listed = defaultdict(int)
    for index in range(options.chains):
        chain = chains.get(f"chain{index}")
        if chain is None:
            print(f"scan trace: FAIL, chain{index} is not in the scan definition")
            faults += 1
            rows.append((index, 0, 0, 0, "missing"))
            continue
        start = f"scan_in[{index}]"
        stop = f"scan_out[{index}]"
        if chain["start"] != start or chain["stop"] != stop:
            print(f"scan trace: FAIL, chain{index} runs from {chain['start']} to {chain['stop']}")
            faults += 1
        inverters = 0
        broken = None
        source = netlist.root(start)
        for flop in chain["flops"]:
            listed[flop] += 1
        for flop in chain["flops"]:
            if flop not in scan_flops:
                broken = f"{flop} is not a scan flip-flop of the netlist"
                break
            found = netlist.follow(source, lambda instance, pin, net, flop=flop: instance == flop and pin == "SI", high)
            if found is None:
                broken = f"SI of {flop} is not reached"
                break
            inverters += found[0]
            source = netlist.net(flop, "QN")
        if broken is None:
            target = netlist.root(stop)
            found = netlist.follow(source, lambda instance, pin, net: instance is None and net == target, high)
            if found is None:
                broken = f"{stop} is not reached from the last flip-flop"
            else:
                inverters += found[0]
        length = len(chain["flops"])
        inversion = (length + inverters) % 2
        if broken:
            print(f"scan trace: FAIL, chain {index} is broken: {broken}")
            faults += 1
            rows.append((index, length, inverters, length % 2, "broken"))
            continue
        print(f"scan trace: chain {index:2d}, {length} flip-flops, {inverters} inverters, "
              f"{'inverted' if inversion else 'not inverted'}")
        rows.append((index, length, inverters, inversion, "traced"))

    # Every scan flip-flop on exactly one chain
    unlisted = scan_flops - set(listed)
    repeated = [flop for flop, count in listed.items() if count > 1]
    if unlisted or repeated:
        print(f"scan trace: FAIL, {len(unlisted)} scan flip-flops on no chain, {len(repeated)} on more than one")
        faults += 1

    # Write the expected lengths and polarities
    with open(options.table, "w") as stream:
        stream.write("chain\tlength\tinverters\tinversion\ttrace\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    with open(options.plusargs, "w") as stream:
        for index, length, _, inversion, _ in rows:
            stream.write(f"+length{index}={length} +invert{index}={inversion}\n")
    print(f"scan trace: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
