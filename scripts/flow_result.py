#!/usr/bin/env python3
"""Flow result check"""

import argparse
import json
import pathlib
import sys

# Stages whose metrics carry timing, latest first
TIMING_STAGES = ["6_report", "5_2_route", "5_1_grt", "4_1_cts", "3_4_place_resized", "3_3_place_gp"]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def latest_metrics(logs):
    for stage in TIMING_STAGES:
        path = logs / f"{stage}.json"
        if path.exists():
            return stage, json.loads(path.read_text())
    return None, None


def figure(metrics, suffix):
    for key, value in metrics.items():
        if key.endswith(suffix) and isinstance(value, (int, float)):
            return value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="level name, as in the pending keys")
    parser.add_argument("--logs", required=True, type=pathlib.Path, help="the flow's log folder")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--expect-route", action="store_true", help="fail if detailed routing has not run")
    parser.add_argument("--placed-limit", type=float,
                        help="least setup WNS (ns) after detailed placement, before the clock tree")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = []

    # Find the furthest stage with timing
    stage, metrics = latest_metrics(args.logs)
    if metrics is None:
        print(f"flow_result: FAIL {args.level}: no stage metrics in {args.logs}")
        return 1
    print(f"flow_result: {args.level}: timing from stage {stage}")

    # Check setup and hold slack
    for kind in ("setup", "hold"):
        slack = figure(metrics, f"__timing__{kind}__ws")
        if slack is None:
            failures.append((f"{args.level}-flow-{kind}", f"no {kind} slack in {stage}"))
            continue
        print(f"flow_result: {args.level}: {kind} WNS {slack:.3f} ns")
        if slack < 0:
            failures.append((f"{args.level}-flow-{kind}", f"{kind} WNS {slack:.3f} ns at {stage}"))

    # Check setup after detailed placement against its own limit
    if args.placed_limit is not None:
        placed = args.logs / "3_5_place_dp.json"
        slack = None
        if placed.exists():
            slack = figure(json.loads(placed.read_text()), "__timing__setup__ws")
        if slack is None:
            failures.append((f"{args.level}-placed-setup", "no setup slack in 3_5_place_dp"))
        else:
            print(f"flow_result: {args.level}: placed setup WNS {slack:.3f} ns, limit {args.placed_limit:.3f} ns")
            if slack < args.placed_limit:
                failures.append((f"{args.level}-placed-setup",
                                 f"placed setup WNS {slack:.3f} ns below {args.placed_limit:.3f} ns"))

    # Check router violations
    route = args.logs / "5_2_route.json"
    if route.exists():
        errors = json.loads(route.read_text()).get("detailedroute__route__drc_errors")
        if errors is None:
            failures.append((f"{args.level}-flow-drc", "no violation count in 5_2_route"))
        else:
            print(f"flow_result: {args.level}: router violations {errors}")
            if errors:
                failures.append((f"{args.level}-flow-drc", f"{errors} router violations"))
    elif args.expect_route:
        failures.append((f"{args.level}-flow-route", "detailed routing did not run"))

    # Hold each miss to the pending list
    unlisted = 0
    for key, text in failures:
        if key in pending:
            print(f"flow_result: listed {key}: {text} (pending: {pending[key]})")
        else:
            print(f"flow_result: FAIL {key}: {text}")
            unlisted += 1
    verdict = "FAIL" if unlisted else "PASS"
    print(f"flow_result: {verdict} {args.level}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
