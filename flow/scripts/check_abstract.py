#!/usr/bin/env python3
"""Check that a cluster abstract leaves exactly the reserved M7 bands free on M7.

usage: check_abstract.py ABSTRACT.lef BANDS

BANDS is the file that cluster_abstract.tcl writes from the layout's M7 obstructions. A
window of the band plus M7's spacing on each side must be free of every M7 obstruction,
and full-height M7 obstructions must cover the rest of the outline.
"""

import re
import sys

EPSILON = 1e-4


def fail(message):
    sys.exit(f"check_abstract: FAIL {message}")


lef_path, band_path = sys.argv[1], sys.argv[2]

spacing = None
windows = []
for line in open(band_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "spacing" and len(words) == 2:
        spacing = float(words[1])
    elif words[0] == "band" and len(words) == 3 and spacing is not None:
        windows.append((float(words[1]) - spacing, float(words[2]) + spacing))
    else:
        fail(f"unparsed line in {band_path}: {line.strip()}")
if not windows:
    fail(f"no bands in {band_path}")

size = None
rectangles = []
layer = None
in_obs = False
for line in open(lef_path):
    words = line.split()
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
    elif words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"]:
        if len(words) != 6 or words[5] != ";":
            fail(f"unparsed obstruction: {line.strip()}")
        if layer == "M7":
            rectangles.append(tuple(float(word) for word in words[1:5]))
    elif in_obs and words:
        fail(f"unparsed obstruction line: {line.strip()}")
if size is None:
    fail(f"no SIZE in {lef_path}")
if not rectangles:
    fail("no M7 obstruction at all")
width, height = size

# Every window free
blocked = 0
for x0, x1 in windows:
    for rx0, ry0, rx1, ry1 in rectangles:
        if rx0 < x1 - EPSILON and rx1 > x0 + EPSILON:
            blocked += 1
            if blocked <= 5:
                print(f"check_abstract: M7 obstruction {rx0} {ry0} {rx1} {ry1} blocks the band window {x0:.4f} to {x1:.4f}")
            break
if blocked:
    fail(f"{blocked} of {len(windows)} reserved M7 bands are blocked")

# The rest covered by full-height obstructions
covered = sorted((rx0, rx1) for rx0, ry0, rx1, ry1 in rectangles if ry0 <= EPSILON and ry1 >= height - EPSILON)
gaps = []
x = 0.0
for x0, x1 in sorted(windows) + [(width, width)]:
    for rx0, rx1 in covered:
        if rx0 <= x + EPSILON and rx1 > x:
            x = rx1
    if x < x0 - EPSILON:
        gaps.append((x, x0))
    x = max(x, x1)
if gaps:
    for x0, x1 in gaps[:5]:
        print(f"check_abstract: M7 is free from {x0:.4f} to {x1:.4f}, outside the reserved bands")
    fail(f"{len(gaps)} stretches of M7 outside the reserved bands are left free")

print(f"check_abstract: pass, {len(windows)} reserved M7 bands free and the rest of M7 obstructed")
