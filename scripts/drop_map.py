#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

# Colours from no drop to the level's limit, red above it, grey where no cell pin lies
SCALE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
OVER = (220, 30, 30)
EMPTY = (205, 205, 205)
GAP = (255, 255, 255)

SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$", re.MULTILINE)


class CannotDraw(Exception):
    pass


def limit_pct(path):
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotDraw(f"cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CannotDraw(f"{path} gives no ir_drop_pct")
    return float(value)


def supply_volts(log):
    try:
        match = SUPPLY.search(log.read_text())
    except OSError as error:
        raise CannotDraw(f"cannot read {log}: {error}")
    if not match:
        raise CannotDraw(f"{log} gives no supply voltage")
    return float(match[1])


def pin_voltages(path):
    """Each cell pin's voltage as the sign-off's analysis wrote it."""
    points = []
    try:
        with path.open(newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None:
                raise CannotDraw(f"{path} is empty")
            try:
                columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
            except ValueError:
                raise CannotDraw(f"{path} has no X location, Y location and Voltage columns: {header}")
            for line, row in enumerate(reader, start=2):
                try:
                    points.append(tuple(float(row[column]) for column in columns))
                except (IndexError, ValueError):
                    raise CannotDraw(f"{path}:{line}: cannot read {row}")
    except OSError as error:
        raise CannotDraw(f"cannot read {path}: {error}")
    if not points:
        raise CannotDraw(f"{path} holds no pin")
    return points


def colour(fraction):
    if fraction > 1.0:
        return OVER
    position = max(fraction, 0.0) * (len(SCALE) - 1)
    index = min(int(position), len(SCALE) - 2)
    part = position - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, width, height, rows, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Draw each rail's static IR drop from a sign-off run's ir/NET.voltage.csv, one panel a "
                    "rail side by side, coloured from no drop to the level's limit.")
    parser.add_argument("--run", required=True, help="a sign-off run's folder, such as build/signoff/rpu")
    parser.add_argument("--limits", required=True, help="the level's limits file, for ir_drop_pct")
    parser.add_argument("--out", required=True, help="the PNG to write")
    parser.add_argument("--bins", type=int, default=160, help="bins along the long side of the die")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    limits = Path(arguments.limits)
    out = Path(arguments.out)
    try:
        if not run.is_dir():
            raise CannotDraw(f"{run} is not a folder")
        rails = ["VDD", "VSS"]
        limit = limit_pct(limits)

        # Rails
        # A power rail drops by its supply less the pin voltage, and a ground rail by the pin voltage.
        drops = {}
        reference = 0.0
        for rail in rails:
            volts = supply_volts(run / "ir" / f"{rail}.log")
            reference = max(reference, volts)
            drops[rail] = [(x, y, abs(volts - v)) for x, y, v in pin_voltages(run / "ir" / f"{rail}.voltage.csv")]
        if reference <= 0:
            raise CannotDraw(f"{run}: no rail has a supply above 0 V")
    except CannotDraw as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 2

    # Bins
    width_um = max(x for rail in rails for x, _, _ in drops[rail])
    height_um = max(y for rail in rails for _, y, _ in drops[rail])
    size_um = max(width_um, height_um) / arguments.bins
    columns = max(1, round(width_um / size_um))
    lines = max(1, round(height_um / size_um))
    full_scale = limit / 100.0 * reference
    panels = {}
    for rail in rails:
        worst = [[None] * columns for _ in range(lines)]
        for x, y, drop in drops[rail]:
            row = lines - 1 - min(int(y / size_um), lines - 1)
            column = min(int(x / size_um), columns - 1)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
        panels[rail] = worst
        peak = max(drop for _, _, drop in drops[rail])
        print(f"{rail}: worst {1000 * peak:.2f} mV ({100 * peak / reference:.3f}%), "
              f"scale 0 to {1000 * full_scale:.2f} mV ({limit}%)")

    # Picture
    scale = arguments.scale
    gap = 3 * scale
    rows = []
    for line in range(lines):
        row = []
        for index, rail in enumerate(rails):
            if index:
                row.extend([GAP] * gap)
            for value in panels[rail][line]:
                pixel = EMPTY if value is None else colour(value / full_scale)
                row.extend([pixel] * scale)
        rows.extend([row] * scale)
    sources = " and ".join(f"ir/{rail}.voltage.csv" for rail in rails)
    comment = (f"Written by scripts/drop_map.py from {sources} of the sign-off run {run.name}: "
               f"{' and '.join(rails)} from left to right, "
               f"bins of {size_um:.2f} um, scale 0 to {1000 * full_scale:.2f} mV ({limit}% of {reference} V)")
    out.parent.mkdir(parents=True, exist_ok=True)
    write_png(out, len(rows[0]), len(rows), rows, comment)
    print(f"{out}: {len(rows[0])} x {len(rows)} pixels, bins of {size_um:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
