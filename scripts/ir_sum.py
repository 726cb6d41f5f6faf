#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
DROP = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [^)]*\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")


class CannotRun(Exception):
    pass


def report_path(signoff, name):
    given = Path(name)
    if given.suffix == ".json":
        return given
    return Path(signoff) / name / "report.json"


def drops(path):
    """Each rail's worst drop at the workload's power, as signoff's ir check gives it."""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} is not a report: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise CannotRun(f"{path} has no checks")
    if "ir" in report.get("not_run", []) or "ir" not in checks:
        raise CannotRun(f"{path}: signoff did not run the check ir")

    rails = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        if item.get("status") == "error":
            raise CannotRun(f"{path}: {name} could not be measured: {text}")
        match = DROP.match(text)
        if not match:
            raise CannotRun(f"{path}: cannot read {name}: {text!r}")
        rails[name[len("drop/"):]] = (float(match["pct"]), float(match["mv"]), match["where"])
    if not rails:
        raise CannotRun(f"{path}: the check ir gives no drop per rail")
    # The run's figures hold plain numbers; a check's figures hold {"value": ...}.
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    if not isinstance(power, (int, float)):
        raise CannotRun(f"{path}: no power_mw figure")
    return report.get("top"), power, rails


def main():
    parser = argparse.ArgumentParser(
        description=f"Sum the tile's and the top's static IR drop per rail at a given multiple of each "
                    f"workload's power, against {LIMIT_PCT}% of the supply.")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the signoff runs")
    parser.add_argument("--workload", nargs=4, action="append", metavar=("LABEL", "SCALE", "TILE", "TOP"),
                        help="a workload, the multiple of its power to judge at, and the signoff run names "
                             "(or report.json paths) of its tile and top")
    arguments = parser.parse_args()
    workloads = arguments.workload or [["func", "1.25", "rpu_tile", "rpu"],
                                       ["shift", "1.0", "rpu_tile-shift", "rpu_shift"]]

    # Static drop is linear in the current, and signoff draws the workload's power at a fixed supply,
    # so the drop at a multiple of the power is that multiple of the drop that it reports.
    print(f"{'workload':10} {'rail':6} {'tile %':>8} {'top %':>8} {'sum %':>8} {'scale':>6} {'scaled %':>8} "
          f"{'scaled mV':>9}")
    failed = False
    for label, scale_text, tile_name, top_name in workloads:
        try:
            try:
                scale = float(scale_text)
            except ValueError:
                raise CannotRun(f"{label}: the power scale {scale_text!r} is not a number")
            if scale < 1.0:
                raise CannotRun(f"{label}: the power scale {scale} is below the workload's own power")
            tile_top, tile_power, tile = drops(report_path(arguments.signoff, tile_name))
            top_top, top_power, top = drops(report_path(arguments.signoff, top_name))
            if tile_top == top_top:
                raise CannotRun(f"{label}: {tile_name} and {top_name} are runs of the same design {tile_top}")
            if tile.keys() != top.keys():
                raise CannotRun(f"{label}: the tile's rails {sorted(tile)} differ from the top's {sorted(top)}")
        except CannotRun as error:
            print(f"ir_sum: {error}", file=sys.stderr)
            print("IR SUM FAIL")
            return 2

        for rail in sorted(tile):
            tile_pct, tile_mv, tile_where = tile[rail]
            top_pct, top_mv, top_where = top[rail]
            total = tile_pct + top_pct
            scaled = scale * total
            verdict = "ok"
            if scaled > LIMIT_PCT:
                verdict = f"over {LIMIT_PCT}%"
                failed = True
            print(f"{label:10} {rail:6} {tile_pct:8.3f} {top_pct:8.3f} {total:8.3f} {scale:6.2f} {scaled:8.3f} "
                  f"{scale * (tile_mv + top_mv):9.2f}  {verdict}")
            print(f"{'':17} tile at {tile_where}; top at {top_where}")
        print(f"{'':17} power at 1.0x: tile {tile_power} mW ({tile_top}), top {top_power} mW ({top_top})")

    if failed:
        print("IR SUM FAIL")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
