#!/usr/bin/env python3
# Scan chain description traced from the routed netlists

import argparse
import re
import sys

from handoff_views import liberty_directions, read_verilog

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
CLOCK_GATE = re.compile(r"sg13g2_slgcp\w*")


class Level:
    """One module's nets, with the instance names prefixed as in the flat block."""

    def __init__(self, module, directions, prefix=""):
        self.module = module
        self.directions = directions
        self.prefix = prefix
        self.loads = {}
        self.driver = {}
        for bit, direction in module.port_bits().items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            else:
                self.loads.setdefault(bit, []).append(("<port>", bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("<assign>", left))
            self.driver[left] = ("<assign>", right)
        for name, (cell, pins) in module.instances.items():
            cell_pins = directions.get(cell, {})
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    direction = cell_pins.get(pin_bit) or cell_pins.get(pin)
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def cell(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        cell, pins = self.module.instances[name]
        if pin in pins:
            return pins[pin][0]
        bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
        nets = pins[bus]
        return nets[len(nets) - 1 - int(bit)]


def next_stops(level, net):
    """Scan inputs, lane scan pins and scan outputs reached from a net through buffers."""
    stops = []
    inverted = {net: False}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for name, pin in level.loads.get(current, []):
            if name == "<port>":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, inverted[current]))
                continue
            if name == "<assign>":
                if pin not in inverted:
                    inverted[pin] = inverted[current]
                    frontier.append(pin)
                continue
            cell = level.cell(name)
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                stops.append(("flop", name, inverted[current]))
            elif cell == "prx_fft_lane" and pin.startswith("scan_in["):
                stops.append(("lane", (name, pin), inverted[current]))
            elif PASS_THROUGH.fullmatch(cell) and pin == "A":
                output = level.net(name, "Y" if "_inv_" in cell else "X")
                if output not in inverted:
                    inverted[output] = inverted[current] != ("_inv_" in cell)
                    frontier.append(output)
    return stops


def clock_root(level, net, memo):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    path = []
    while net not in memo:
        path.append(net)
        name, pin = level.driver.get(net, (None, None))
        if name == "<port>":
            memo[net] = pin
            break
        if name == "<assign>":
            net = pin
            continue
        cell = level.cell(name) if name else ""
        if PASS_THROUGH.fullmatch(cell):
            net = level.net(name, "A")
        elif CLOCK_GATE.fullmatch(cell):
            net = level.net(name, "CLK")
        else:
            memo[net] = None
            break
    root = memo[net]
    for visited in path:
        memo[visited] = root
    return root


def trace(level, start, lanes, lane_level, chain):
    """Flops of one chain, from a top scan input to a top scan output."""
    flops = []
    net = start
    here = level
    lane_name = None
    while True:
        stops = next_stops(here, net)
        if len(stops) != 1:
            where = f"{lane_name}/" if lane_name else ""
            found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ValueError(f"chain {chain}: net {where}{net} reaches {found}, not exactly one scan input")
        kind, target, inverted = stops[0]
        if kind == "flop":
            flops.append((here.prefix + target, here, target, inverted))
            net = here.net(target, "Q")
        elif kind == "lane":
            lane_name, pin = target
            here = lanes.setdefault(lane_name, Level(lane_level.module, lane_level.directions, lane_name + "/"))
            here.parent_pin = pin
            net = pin
        elif here is level:
            return flops, target
        else:
            out_pin = target
            if out_pin.replace("out", "in") != here.parent_pin:
                raise ValueError(f"chain {chain}: enters {lane_name} at {here.parent_pin} and leaves at {out_pin}")
            net = level.net(lane_name, out_pin)
            here = level
            lane_name = None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the routed block.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"handoff_scan: reading {args.netlist} and {args.lane_netlist}")
    directions = liberty_directions(args.liberty)
    top = read_verilog(args.netlist)["paroquet_rx"]
    lane = read_verilog(args.lane_netlist)["prx_fft_lane"]
    directions["prx_fft_lane"] = dict(lane.port_bits())
    level = Level(top, directions)
    lane_level = Level(lane, directions)
    lanes = {}

    chains = []
    for chain in range(args.chains):
        flops, end = trace(level, f"scan_in[{chain}]", lanes, lane_level, chain)
        if end != f"scan_out[{chain}]":
            raise ValueError(f"chain {chain}: starts at scan_in[{chain}] and ends at {end}")
        clocks = set()
        memos = {}
        for flat, here, name, inverted in flops:
            clock = clock_root(here, here.net(name, "CLK"), memos.setdefault(id(here), {}))
            if here is not level and clock is not None:
                clock = clock_root(level, level.net(here.prefix[:-1], clock), memos.setdefault(id(level), {}))
            clocks.add(clock)
        if len(clocks) != 1 or None in clocks:
            raise ValueError(f"chain {chain}: clocked by {sorted(map(str, clocks))}, not by one clock port")
        chains.append((chain, flops, clocks.pop()))
        print(f"handoff_scan: chain {chain}: {len(flops)} flops on {chains[-1][2]}")

    # Every scan flop of the block must be on exactly one chain
    placed = {}
    for chain, flops, clock in chains:
        for flat, *_ in flops:
            if flat in placed:
                raise ValueError(f"{flat} is on chains {placed[flat]} and {chain}")
            placed[flat] = chain
    every = [name for name, (cell, pins) in top.instances.items() if SCAN_FLOP.fullmatch(cell)]
    for name, (cell, pins) in top.instances.items():
        if cell == "prx_fft_lane":
            every += [f"{name}/{flop}" for flop, (kind, pins) in lane.instances.items() if SCAN_FLOP.fullmatch(kind)]
    missing = sorted(set(every) - set(placed))
    if missing:
        raise ValueError(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    unscanned = sorted(name for name, (cell, pins) in top.instances.items()
                       if re.fullmatch(r"sg13g2_(df\w+|dl[hl]\w+|sdf\w+)", cell) and not SCAN_FLOP.fullmatch(cell))
    if unscanned:
        raise ValueError(f"{len(unscanned)} flops or latches are no scan flops, first {unscanned[0]}")

    with open(args.out, "w") as out:
        out.write("# Scan chains of paroquet_rx, traced from the routed netlist\n")
        out.write("# Shift with scan_en and scan_mode at 1. Each chain lists its flops from scan_in to scan_out;\n")
        out.write("# 'inverted' marks a flop whose scan data passes an odd number of inverters.\n")
        for chain, flops, clock in chains:
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] clock {clock} length {len(flops)}\n")
            for position, (flat, here, name, inverted) in enumerate(flops, 1):
                out.write(f"  {position} {flat}{' inverted' if inverted else ''}\n")
    total = sum(len(flops) for chain, flops, clock in chains)
    print(f"handoff_scan: {len(chains)} chains, {total} flops, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"handoff_scan: FAIL {error}")
        sys.exit(1)
