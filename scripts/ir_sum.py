#!/usr/bin/env python3
# Static IR drop of the top and the lane added per rail

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def fail(message):
    print(f"FAIL ir_sum: {message}")
    sys.exit(1)


def share(limits_file):
    """The level's own drop limit in percent, from its limits file."""
    path = Path(limits_file)
    if not path.is_file():
        fail(f"no limits file {path}")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"{path} gives no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def drops(report_file, design):
    """Drop in percent of the supply for each rail of one level."""
    path = Path(report_file)
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable: {error}")
    if report.get("top") != design:
        fail(f"{path} is the report of {report.get('top')}, not of {design}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no IR drop check")

    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: no drop measured on {name[5:]} ({item.get('text', '')})")
        rails[name[5:]] = float(match.group(1))
    if not rails:
        fail(f"{path}: the IR check measured no rail ({check.get('status')})")
    print(f"ir_sum: {design} from {path}, verdict {report.get('verdict')}, "
          + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items())))
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--lane", required=True, help="the lane's report.json")
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--lane-limits", required=True)
    parser.add_argument("--total", type=float, required=True, help="limit per rail in percent")
    args = parser.parse_args()

    # Read both levels
    top_share = share(args.top_limits)
    lane_share = share(args.lane_limits)
    top = drops(args.top, "paroquet_rx")
    lane = drops(args.lane, "prx_fft_lane")
    if set(top) != set(lane):
        fail(f"the levels have different rails: top {sorted(top)}, lane {sorted(lane)}")

    # Add the drops rail by rail
    faults = 0
    print(f"ir_sum: {'rail':6} {'top %':>8} {'lane %':>8} {'sum %':>8}   limits {top_share} + {lane_share}, {args.total}")
    for rail in sorted(top):
        total = top[rail] + lane[rail]
        marks = []
        if top[rail] > top_share:
            marks.append(f"top over {top_share}%")
        if lane[rail] > lane_share:
            marks.append(f"lane over {lane_share}%")
        if total > args.total:
            marks.append(f"sum over {args.total}%")
        faults += len(marks)
        print(f"ir_sum: {rail:6} {top[rail]:8.3f} {lane[rail]:8.3f} {total:8.3f}   {', '.join(marks) or 'within'}")

    if faults:
        fail(f"{faults} limits exceeded")
    print(f"PASS ir_sum: every rail within {args.total}% with each level within its share")


if __name__ == "__main__":
    main()
