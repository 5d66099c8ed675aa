#!/usr/bin/env python3
# Scan shift simulation of a routed netlist

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TRACE = re.compile(r"^scan: scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (\d+) inverters")
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s", re.M)
LANE_INSTANCE = re.compile(r"^\s*prx_fft_lane\s+(\S+)\s*\(", re.M)
TOP_CHAINS = 32
LANE_CHAINS = 2


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def need(path, what):
    if not path.is_file():
        fail(f"no {what} at {path}")
    return path


def traced_chains(log_dir, netlist):
    """Return {chain: (flops, inverters)} from the last trace in the flow's logs."""
    if not log_dir.is_dir():
        fail(f"no flow logs at {log_dir}")
    chains = {}
    for log in sorted(log_dir.glob("*.log")):
        found = False
        for line in log.read_text(errors="replace").splitlines():
            match = TRACE.match(line)
            if match and match.group(1) == match.group(2):
                chains[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
                found = True
        # A trace written after the netlist belongs to a run still in progress
        if found and log.stat().st_mtime > netlist.stat().st_mtime:
            fail(f"the chain trace in {log} is newer than {netlist}, so the flow is being run again")
    if not chains:
        fail(f"no chain trace in the logs of {log_dir}")
    return chains


def scan_flops(netlist):
    return len(SCAN_FLOP.findall(netlist.read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--lane-logs", type=Path)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--wrapper", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sim", required=True)
    args = parser.parse_args()

    # Check the inputs
    netlist = need(args.netlist, "netlist")
    sources = [netlist]
    for model in args.models:
        if not model.startswith("+") and not Path(model).is_file():
            fail(f"no cell model at {model}")
    print(f"scan_shift: {args.level} netlist {netlist}")

    # Collect the expected length of every chain
    own = traced_chains(args.logs, netlist)
    expected = {}
    flops = scan_flops(netlist)
    if args.level == "lane":
        for chain in range(LANE_CHAINS):
            if chain not in own:
                fail(f"no trace of lane chain {chain} in {args.logs}")
            expected[chain] = own[chain]
        chain_flops = flops
    else:
        if args.lane_netlist is None or args.lane_logs is None:
            fail("the top needs --lane-netlist and --lane-logs")
        lane_netlist = need(args.lane_netlist, "lane netlist")
        sources.append(lane_netlist)
        print(f"scan_shift: lane netlist {lane_netlist}")
        lane = traced_chains(args.lane_logs, lane_netlist)
        lanes = len(LANE_INSTANCE.findall(netlist.read_text()))
        if lanes == 0:
            fail("no prx_fft_lane instance in the top netlist")
        # Lane k chain j is top chain 2k + j, the top's own chains are those
        # that its stitching traced, and every other output is tied low.
        for chain in range(TOP_CHAINS):
            if chain < LANE_CHAINS * lanes:
                if chain in own:
                    fail(f"top chain {chain} is stitched in the top but belongs to a lane")
                expected[chain] = lane[chain % LANE_CHAINS]
            else:
                expected[chain] = own.get(chain, (0, 0))
        chain_flops = flops + lanes * scan_flops(lane_netlist)
        print(f"scan_shift: {lanes} lanes, {flops} scan flops in the top itself")

    # Every scan flop must lie on a chain
    on_chains = sum(length for length, _ in expected.values())
    print(f"scan_shift: {len(expected)} chains hold {on_chains} flops, the netlists {chain_flops}")
    if on_chains != chain_flops:
        fail(f"the chains hold {on_chains} flops but the netlists have {chain_flops} scan flops")

    # Write the lengths for the bench
    args.work.mkdir(parents=True, exist_ok=True)
    length_file = args.work / "lengths.hex"
    with open(length_file, "w") as out:
        for chain in range(TOP_CHAINS):
            if chain in expected:
                length, inverters = expected[chain]
                out.write(f"{(inverters % 2) << 31 | length:08x}\n")
            else:
                out.write("xxxxxxxx\n")

    # Shift the patterns through
    command = shlex.split(args.sim) + args.models + [str(path) for path in sources] \
        + [str(args.wrapper), str(args.bench), f"+lengths={length_file}"]
    log_path = args.work / "scan_shift.log"
    print(f"scan_shift: simulating, log in {log_path}")
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "PASS", "FAIL", "ERROR")):
                print(line, end="")
            if line.startswith(f"PASS scan: {len(expected)} chains"):
                passed = True
        status = process.wait()
    if status != 0 or not passed:
        fail(f"{args.level} chains did not all shift (simulator exit {status})")
    print(f"PASS scan_shift: {args.level}, {len(expected)} chains, {on_chains} flops")


if __name__ == "__main__":
    main()
