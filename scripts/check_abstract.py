#!/usr/bin/env python3
"""Checks that a block's abstract obstructs every wire of its layout on the given layers."""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--tech", required=True, help="the technology LEF, for the wire widths")
parser.add_argument("--layer", action="append", required=True, help="a layer to check")
parser.add_argument("--step", type=float, default=0.02, help="sample spacing along a shape, um")
args = parser.parse_args()

# ABSTRACT
# Obstruction rectangles and pin rectangles of each layer, in um.
try:
    lef = open(args.lef).read()
except OSError as error:
    fail(str(error))
covering = collections.defaultdict(list)
layer = None
for line in lef.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if len(words) < 6 or words[-1] != ";":
            fail(f"unparsed LEF line: {line.strip()}")
        covering[layer].append(tuple(float(value) for value in words[1:5]))
for name in args.layer:
    if not covering[name]:
        fail(f"no {name} rectangles in {args.lef}")

# LAYOUT
# Routed segments of the regular and special nets, widened by half the wire width, in um.
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail("no UNITS in the DEF")
dbu = float(units.group(1))
try:
    tech = open(args.tech).read()
except OSError as error:
    fail(str(error))
widths = {}
for name in args.layer:
    match = re.search(rf"\nLAYER {name}\s*\n(.*?)\nEND {name}", tech, re.S)
    width = match and re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", match.group(1))
    if not width:
        fail(f"no width of {name} in {args.tech}")
    widths[name] = float(width.group(1))

shapes = collections.defaultdict(list)
point = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"


# A regular wire runs half its width past its end points, a special wire stops at them.
def add_segment(layer_name, width, start, end, extended):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    along = half if extended else 0
    if y0 == y1:
        shapes[layer_name].append((min(x0, x1) - along, y0 - half, max(x0, x1) + along, y0 + half))
    else:
        shapes[layer_name].append((x0 - half, min(y0, y1) - along, x0 + half, max(y0, y1) + along))


for section, body in re.findall(r"\n(NETS|SPECIALNETS) \d+ ;(.*?)\nEND \1", text, re.S):
    for statement in body.split(";"):
        for match in re.finditer(rf"(?:ROUTED|NEW)\s+(\S+)\s+(\d+\s+)?(?:\+\s+SHAPE\s+\S+\s+)?{point}\s*(?:{point})?",
                                 statement):
            name = match.group(1)
            if name not in args.layer:
                continue
            x0, y0 = float(match.group(3)), float(match.group(4))
            if match.group(5) is None:
                continue
            x1 = x0 if match.group(5) == "*" else float(match.group(5))
            y1 = y0 if match.group(6) == "*" else float(match.group(6))
            if section == "SPECIALNETS":
                if match.group(2) is None:
                    fail(f"special wire without a width: {match.group(0)}")
                width = float(match.group(2)) / dbu
            else:
                width = widths[name]
            add_segment(name, width, (x0 / dbu, y0 / dbu), (x1 / dbu, y1 / dbu), section == "NETS")
for name in args.layer:
    if not shapes[name]:
        fail(f"no {name} wires in {args.def_file}")

# COVERAGE
# Each wire's corners and points along it at the sample spacing must lie inside an obstruction or a pin.
status = 0
for name in args.layer:
    buckets = collections.defaultdict(list)
    for rect in covering[name]:
        for bucket in range(int(rect[1]), int(rect[3]) + 1):
            buckets[bucket].append(rect)
    uncovered = 0
    for x0, y0, x1, y1 in shapes[name]:
        samples = []
        count_x = max(1, int((x1 - x0) / args.step))
        count_y = max(1, int((y1 - y0) / args.step))
        for i in range(count_x + 1):
            for y in (y0, y1):
                samples.append((x0 + (x1 - x0) * i / count_x, y))
        for j in range(count_y + 1):
            for x in (x0, x1):
                samples.append((x, y0 + (y1 - y0) * j / count_y))
        for x, y in samples:
            if not any(r[0] - 1e-4 <= x <= r[2] + 1e-4 and r[1] - 1e-4 <= y <= r[3] + 1e-4 for r in buckets[int(y)]):
                uncovered += 1
                if uncovered <= 5:
                    print(f"  {name} wire ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) not obstructed at ({x:.3f}, {y:.3f})")
                break
    print(f"{name}: {len(shapes[name])} wires, {len(covering[name])} obstructions and pins, {uncovered} wires not covered")
    if uncovered:
        status = 1
print("ABSTRACT PASS" if status == 0 else "ABSTRACT FAIL")
sys.exit(status)
