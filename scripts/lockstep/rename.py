#!/usr/bin/env python3
# Module prefix for an RTL copy

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

# Collect the declared modules and packages
declaration = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.M)
texts = {}
names = set()
for path in arguments.files:
    with open(path) as handle:
        texts[path] = handle.read()
    names.update(match.group(2) for match in declaration.finditer(texts[path]))
if not names:
    sys.exit("rename: FAIL, no module or package declared")

# Accept a name only where it declares, instantiates, imports or ends a unit
# Any other use of the word would be a signal of the same name, which a blind
# replacement would break.
word = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
allowed = [
    re.compile(r"^\s*(module|package|interface)\s+$"),
    re.compile(r"^\s*$"),
    re.compile(r"\bimport\s+$"),
    re.compile(r"\bend\w*\s*:\s*$"),
]
references = 0
failures = []
for path, text in texts.items():
    lines = text.split("\n")
    for number, line in enumerate(lines):
        code = line.split("//")[0]
        for match in word.finditer(code):
            before = code[:match.start()]
            after = code[match.end():]
            if after.startswith("::") or any(pattern.search(before) for pattern in allowed):
                references += 1
            else:
                failures.append(f"{path}:{number + 1}: {line.strip()}")
        lines[number] = word.sub(lambda match: arguments.prefix + match.group(1), code) + line[len(code):]
    texts[path] = "\n".join(lines)

if failures:
    for failure in failures:
        print(f"rename: unexpected use of a unit name at {failure}")
    sys.exit("rename: FAIL, a unit name is also used as another identifier")

# Write the renamed copy in place
for path, text in texts.items():
    with open(path, "w") as handle:
        handle.write(text)
print(f"rename: {len(names)} units in {len(texts)} files prefixed with {arguments.prefix}, {references} references")
