# Summarizes the per-endpoint worst paths written by sta_top.sh.
import collections
import re
import sys


def unit(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_bank\[\d+\]\.u_resolve|g_lane\[\d+\]\.\w+|u_\w+)", name)
    if match:
        return re.sub(r"g_bank\[(\d+)\]\.u_resolve", r"bank\1", match.group(1))
    return "top"


paths = []
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) != 4:
        continue
    paths.append((float(fields[0]), int(fields[1]), fields[2], fields[3]))
if not paths:
    sys.exit("no paths")

# SLACK
print(f"\nendpoints: {len(paths)}")
print(f"worst slack: {min(p[0] for p in paths):.0f} ps")
print(f"deepest path: {max(p[1] for p in paths)} cells")
edges = [-1000, -500, -200, 0, 100, 200, 300, 400, 600, 10**6]
print("\nslack histogram (ps)")
for low, high in zip(edges, edges[1:]):
    count = sum(1 for p in paths if low <= p[0] < high)
    print(f"  {low:>6} .. {high if high < 10**6 else 'inf':>6}: {count}")

# DEPTH
print("\nlogic depth histogram (cells other than buffers between flops, worst path per endpoint)")
depths = collections.Counter(p[1] for p in paths)
for depth in sorted(depths):
    print(f"  {depth:>3}: {depths[depth]}")

# UNITS
print("\nworst slack by start unit -> end unit")
groups = {}
for slack, depth, start, end in paths:
    key = (unit(start), unit(end))
    if key not in groups or slack < groups[key][0]:
        groups[key] = (slack, depth, start, end)
for key, (slack, depth, start, end) in sorted(groups.items(), key=lambda item: item[1][0])[:40]:
    print(f"  {slack:7.0f} {depth:3d}  {key[0]} -> {key[1]}  ({start} -> {end})")

# CROSSINGS
# Paths between units cross the floorplan, so each should start at a flop and pass only a few cells.
crossings = [p for p in paths if unit(p[2]) != unit(p[3])]
deep = [p for p in crossings if p[1] > 4]
print(f"\nendpoints reached from another unit: {len(crossings)}, over more than 4 cells: {len(deep)}")
kinds = {}
for slack, depth, start, end in crossings:
    key = (re.sub(r"\d+$", "", unit(start)), re.sub(r"\d+$", "", unit(end)))
    if key not in kinds or depth > kinds[key][1]:
        kinds[key] = (slack, depth, start, end)
for key, (slack, depth, start, end) in sorted(kinds.items(), key=lambda item: -item[1][1]):
    print(f"  {slack:7.0f} {depth:3d}  {key[0]} -> {key[1]}  ({start} -> {end})")
