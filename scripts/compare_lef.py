#!/usr/bin/env python3
"""Compare two LEF views of one block, with their pins in any order."""

import hashlib
import re
import sys


def blocks(path):
    """Return the header and the PIN and OBS blocks of a LEF, pins sorted by name."""
    try:
        text = open(path).read()
    except OSError:
        raise SystemExit(f"lef: {path} is missing")
    text = "\n".join(line for line in text.split("\n") if not line.startswith("#"))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    if not pins:
        raise SystemExit(f"lef: {path} has no pin")
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return rest, dict(pins)


first_rest, first_pins = blocks(sys.argv[1])
second_rest, second_pins = blocks(sys.argv[2])
faults = []
if first_rest != second_rest:
    faults.append("the macro's header or blockages differ")
for name in sorted(set(first_pins) | set(second_pins)):
    if first_pins.get(name) != second_pins.get(name):
        faults.append(f"pin {name} differs")
if faults:
    for fault in faults[:10]:
        print(f"lef: {sys.argv[1]} against {sys.argv[2]}: {fault}")
    sys.exit(1)
digest = hashlib.sha256(("".join(first_pins[name] for name in sorted(first_pins)) + first_rest).encode()).hexdigest()
print(f"lef: {sys.argv[1]} equals {sys.argv[2]}: {len(first_pins)} pins and the blockages, pins in any order (sha256 {digest[:16]})")
