#!/usr/bin/env python3
"""Compare two LEF abstracts, taking the PIN blocks in any order."""
import re
import sys


def split(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        if match.group(1) in pins:
            sys.exit(f"lef_equal: {path} has pin {match.group(1)} twice")
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    if not pins:
        sys.exit(f"lef_equal: no pins in {path}")
    return pins, rest


first_pins, first_rest = split(sys.argv[1])
second_pins, second_rest = split(sys.argv[2])
differences = sorted(name for name in first_pins.keys() | second_pins.keys()
                     if first_pins.get(name) != second_pins.get(name))
for name in differences[:20]:
    print(f"lef_equal: pin {name} differs")
if first_rest != second_rest:
    print("lef_equal: the text outside the pins differs")
if differences or first_rest != second_rest:
    sys.exit(f"lef_equal: FAIL {sys.argv[1]} and {sys.argv[2]}")
print(f"lef_equal: pass, {len(first_pins)} pins")
