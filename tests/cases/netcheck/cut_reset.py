#!/usr/bin/env python3
# Netlist copy with one output flop left out of reset

import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_reset.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    text = open(netlist).read()

    # Index every instance by the nets that its outputs drive
    drivers = {}
    for match in STATEMENT.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        for name in ("X", "Y", "Q"):
            if name in pins:
                drivers[pins[name]] = (match, pins)

    # Walk back from the port through buffers to its flop
    net = port
    for _ in range(64):
        if net not in drivers:
            sys.exit(f"cut_reset: nothing drives {net}")
        match, pins = drivers[net]
        if "RESET_B" in pins:
            statement = match.group(0)
            cut = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
            text = text[:match.start()] + cut + text[match.end():]
            open(output, "w").write(text)
            print(f"cut_reset: {match.group(2)} ({match.group(1)}) drives {port} and is no longer reset")
            return
        if "A" not in pins:
            sys.exit(f"cut_reset: {match.group(2)} ({match.group(1)}) drives {net} and is no buffer")
        net = pins["A"]
    sys.exit(f"cut_reset: no flop found behind {port}")


if __name__ == "__main__":
    main()
