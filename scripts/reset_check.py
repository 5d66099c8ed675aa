#!/usr/bin/env python3
# Four-state reset check of a routed netlist

import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL reset_check: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--sequences", nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()

    # Check the inputs
    sources = [args.netlist]
    if args.level == "top":
        if args.lane_netlist is None:
            fail("the top needs --lane-netlist")
        sources.insert(0, args.lane_netlist)
    for path in sources + [args.bench]:
        if not path.is_file():
            fail(f"no {path}")
    for model in args.models:
        if not model.startswith("+") and not Path(model).is_file():
            fail(f"no cell model at {model}")
    for path in sources:
        print(f"reset_check: {args.level} reads {path}")

    # Run each reset sequence from an unknown start
    args.work.mkdir(parents=True, exist_ok=True)
    failed = []
    for sequence in args.sequences:
        command = shlex.split(args.sim) + args.models + [str(path) for path in sources] \
            + [str(args.bench), f"+sequence={sequence}"]
        log_path = args.work / f"reset_{sequence.replace(',', '_')}.log"
        print(f"reset_check: sequence {sequence}, log in {log_path}")
        passed = False
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("reset:", "PASS", "FAIL", "ERROR")):
                    print(line, end="")
                if line.startswith(f"PASS reset: sequence {sequence},"):
                    passed = True
            status = process.wait()
        if status != 0 or not passed:
            failed.append(sequence)

    if failed:
        fail(f"{args.level}: control outputs unknown or no result in {' '.join(failed)}")
    print(f"PASS reset_check: {args.level}, no control output unknown after {' '.join(args.sequences)}")


if __name__ == "__main__":
    main()
