#!/usr/bin/env python3
# Give both sides of a miter one power-up state, and optionally judge a single reset episode

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("aiger")
parser.add_argument("map")
parser.add_argument("output")
parser.add_argument("--episode", type=int, default=0)
parser.add_argument("--reset", default="in_reset")
arguments = parser.parse_args()


def fail(message):
    print(f"power-up: FAIL, {message}")
    sys.exit(1)


# Read the ASCII AIGER and its map
with open(arguments.aiger) as source:
    header = source.readline().split()
    if header[0] != "aag":
        fail("the miter is not ASCII AIGER")
    highest, input_count, latch_count, output_count, and_count = map(int, header[1:6])
    inputs = [int(source.readline()) for _ in range(input_count)]
    latches = [list(map(int, source.readline().split())) for _ in range(latch_count)]
    outputs = [int(source.readline()) for _ in range(output_count)]
    gates = [list(map(int, source.readline().split())) for _ in range(and_count)]
if output_count != 1:
    fail(f"the miter has {output_count} outputs, not one")
if any(len(latch) > 2 and latch[2] != 0 for latch in latches):
    fail("a latch of the miter does not start at zero")

names = {"init": {}, "latch": {}, "input": {}}
for line in open(arguments.map):
    fields = line.split()
    if len(fields) == 4 and fields[0] in names:
        names[fields[0]].setdefault(int(fields[1]), set()).add((fields[3], int(fields[2])))


# Pair each gold index with the gate index that shares one of its names
def pairs(kind):
    sides = {"gold.": {}, "gate.": {}}
    for index, aliases in names[kind].items():
        for name, bit in aliases:
            for prefix, table in sides.items():
                if name.startswith(prefix):
                    table.setdefault((name[len(prefix):], bit), set()).add(index)
    found = {}
    for key, gate_indices in sides["gate."].items():
        for gate_index in gate_indices:
            for gold_index in sides["gold."].get(key, ()):
                if found.setdefault(gate_index, gold_index) != gold_index:
                    fail(f"{kind} {gate_index} of the mutant matches two of the original")
    gold_indices = {index for table in sides["gold."].values() for index in table}
    gate_indices = {index for table in sides["gate."].values() for index in table}
    if set(found) != gate_indices or set(found.values()) != gold_indices or len(set(found.values())) != len(found):
        fail(f"the {kind} bits of the original and the mutant do not pair one to one")
    return found


# Start each register of the mutant where the same register of the original starts
replace = {}
for gate_index, gold_index in pairs("init").items():
    replace[inputs[gate_index]] = inputs[gold_index]
print(f"power-up: {len(replace)} register bits of the mutant start as the original's")


def new_variable():
    global highest
    highest += 1
    return 2 * highest


# Force the reset in the first cycle of an episode
if arguments.episode > 0:
    reset_index = [index for index, aliases in names["input"].items() if (arguments.reset, 0) in aliases]
    if len(reset_index) != 1:
        fail(f"no input named {arguments.reset}")
    reset_literal = inputs[reset_index[0]]
    steps = [new_variable() for _ in range(arguments.episode + 1)]
    forced = new_variable()
    replace[reset_literal] = forced ^ 1


def mapped(literal):
    return replace.get(literal & ~1, literal & ~1) ^ (literal & 1)


latches = [[latch[0], mapped(latch[1])] + latch[2:] for latch in latches]
outputs = [mapped(literal) for literal in outputs]
gates = [[gate[0], mapped(gate[1]), mapped(gate[2])] for gate in gates]


def conjunction(left, right):
    result = new_variable()
    gates.append([result, left, right])
    return result


def disjunction(left, right):
    return conjunction(left ^ 1, right ^ 1) ^ 1


# Judge the outputs for the episode's cycles and every register pair at its end
if arguments.episode > 0:
    previous = 1
    for step in steps:
        latches.append([step, previous, 0])
        previous = step
    first = steps[0] ^ 1
    gates.append([forced, reset_literal ^ 1, first ^ 1])
    judged = steps[-1] ^ 1
    last = conjunction(steps[-2], steps[-1] ^ 1)
    latch_pairs = pairs("latch")
    differences = [disjunction(conjunction(latches[gate_index][0], latches[gold_index][0] ^ 1),
                               conjunction(latches[gate_index][0] ^ 1, latches[gold_index][0]))
                   for gate_index, gold_index in latch_pairs.items()]
    while len(differences) > 1:
        differences = [disjunction(*differences[i:i + 2]) if i + 1 < len(differences) else differences[i]
                       for i in range(0, len(differences), 2)]
    differ = differences[0] if differences else 0
    outputs = [disjunction(conjunction(outputs[0], judged), conjunction(differ, last))]
    print(f"power-up: reset forced in the first cycle, outputs judged in cycles 0 to {arguments.episode}, "
          f"{len(latch_pairs)} register pairs compared in cycle {arguments.episode}")

# Number the inputs, the latches and then the gates in order of their inputs, as binary AIGER wants
number = {0: 0}
count = 0
for literal in inputs:
    count += 1
    number[literal] = 2 * count
for latch in latches:
    count += 1
    number[latch[0]] = 2 * count
definition = {gate[0]: gate for gate in gates}
ordered = []
state = {}
for gate in gates:
    stack = [gate[0]]
    while stack:
        variable = stack[-1]
        if state.get(variable) == 2:
            stack.pop()
            continue
        state[variable] = 1
        waiting = [operand & ~1 for operand in definition[variable][1:]
                   if operand & ~1 in definition and state.get(operand & ~1) != 2]
        if any(state.get(operand) == 1 for operand in waiting):
            fail("the miter has a combinational loop")
        if waiting:
            stack.extend(waiting)
            continue
        state[variable] = 2
        stack.pop()
        ordered.append(definition[variable])
for gate in ordered:
    count += 1
    number[gate[0]] = 2 * count


def renumbered(literal):
    if literal & ~1 not in number:
        fail(f"literal {literal} is used and never defined")
    return number[literal & ~1] ^ (literal & 1)


def varint(value):
    encoded = bytearray()
    while value >= 0x80:
        encoded.append((value & 0x7F) | 0x80)
        value >>= 7
    encoded.append(value)
    return bytes(encoded)


with open(arguments.output, "wb") as target:
    target.write(f"aig {count} {len(inputs)} {len(latches)} {len(outputs)} {len(ordered)}\n".encode())
    for latch in latches:
        target.write(f"{renumbered(latch[1])}\n".encode())
    for literal in outputs:
        target.write(f"{renumbered(literal)}\n".encode())
    for gate in ordered:
        left = renumbered(gate[0])
        first_operand, second_operand = sorted((renumbered(gate[1]), renumbered(gate[2])), reverse=True)
        target.write(varint(left - first_operand) + varint(first_operand - second_operand))
print(f"power-up: {len(inputs)} inputs, {len(latches)} latches, {len(ordered)} gates written")
