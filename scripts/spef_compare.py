#!/usr/bin/env python3
# Parasitics of two extractions compared

import argparse
import heapq
import math
import re
import statistics
import sys
from pathlib import Path

import numpy

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FIT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIT_CUTS = ["Via1", "Via2", "Via3", "Via4"]
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


def note(text):
    print(f"spef_compare: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.pins = []
        self.length = {}
        self.vias = {}

    def total_length(self):
        return sum(self.length.values())

    def main_layer(self):
        if not self.length:
            return None, 0.0
        layer = max(self.length, key=self.length.get)
        return layer, self.length[layer] / self.total_length()


def cut_of(via, via_layers):
    if via in via_layers:
        return via_layers[via]
    match = re.match(r"(?i)(top)?via(\d)", via)
    if not match:
        raise InputError(f"via {via} names no cut layer")
    return ("TopVia" if match[1] else "Via") + match[2]


def read_def(path):
    """Routed length by layer and vias by cut of every net, in um."""
    note(f"reading the layout {path}")
    scale = None
    via_layers = {}
    nets = {}
    section = None
    statement = []
    ended = False
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    ended = True
                    break
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "VIAS" and "LAYERS" in statement:
                position = statement.index("LAYERS")
                via_layers[statement[1]] = statement[position + 2]
            elif section == "NETS":
                net = parse_net(statement, via_layers, scale)
                nets[net.name] = net
            statement = []
    if scale is None or not ended:
        raise InputError(f"{path}: no UNITS line or no END NETS, so the layout is cut short")
    note(f"{len(nets)} nets in the layout")
    return nets


def parse_net(words, via_layers, scale):
    net = Net(plain(words[1]), "SIGNAL")
    position = 2
    while position < len(words) and words[position] == "(":
        net.pins.append((words[position + 1], words[position + 2]))
        position += 4
    layer = None
    last = None
    while position < len(words):
        word = words[position]
        if word == "USE":
            net.use = words[position + 1]
        elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[position + 1]
            last = None
            position += 1
        elif word == "(":
            x = last[0] if words[position + 1] == "*" else int(words[position + 1])
            y = last[1] if words[position + 2] == "*" else int(words[position + 2])
            if last is not None and layer is not None:
                net.length[layer] = net.length.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            position = words.index(")", position)
        elif word == "RECT":
            position = words.index(")", position)
        elif word in ("TAPER", "+", ";", "SHIELD", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "TAPERRULE", "MASK", "STYLE",
                      "VIRTUAL", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP"):
            if word in ("NONDEFAULTRULE", "TAPERRULE", "MASK", "STYLE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP"):
                position += 1
        elif last is not None:
            cut = cut_of(word, via_layers)
            net.vias[cut] = net.vias.get(cut, 0) + 1
        position += 1
    return net


class Parasitics:
    def __init__(self):
        self.capacitance = {}
        self.resistance = {}
        self.path_resistance = {}


def read_spef(path, wanted):
    """Total capacitance (fF) and resistance (ohm) of every net, with the driver-to-load path resistance of the wanted nets."""
    note(f"reading the parasitics {path}")
    result = Parasitics()
    units = {}
    names = {}
    net = None
    section = None
    edges = []
    driver = None
    loads = []
    last = ""
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            last = words[0]
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if net is not None:
                    raise InputError(f"{path}: net {net} has no *END")
                if len(units) < 2:
                    raise InputError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                net = plain(names.get(words[1], words[1]))
                result.capacitance[net] = float(words[2]) * units["*C_UNIT"]
                result.resistance[net] = 0.0
                section = "net"
                edges, driver, loads = [], None, []
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net is None:
                    raise InputError(f"{path}: *END outside a net")
                if net in wanted:
                    result.path_resistance[net] = path_resistance(edges, driver, loads)
                net = None
                section = None
            elif section == "map" and head[1:].isdigit():
                names[head] = words[1]
            elif section == "*CONN" and head in ("*I", "*P"):
                drives = "O" if head == "*I" else "I"
                if words[2] == drives:
                    driver = words[1]
                else:
                    loads.append(words[1])
            elif section == "*RES":
                ohms = float(words[3]) * units["*R_UNIT"]
                result.resistance[net] += ohms
                if net in wanted:
                    edges.append((words[1], words[2], ohms))
    if net is not None or last != "*END":
        raise InputError(f"{path}: the file ends inside a net, so it is cut short")
    if not result.capacitance:
        raise InputError(f"{path}: no net")
    note(f"{len(result.capacitance)} nets, capacitance unit {units['*C_UNIT']:g} fF")
    return result


def path_resistance(edges, driver, loads):
    """Largest resistance from the driver to a load, over the resistor network."""
    if driver is None or not loads or not edges:
        return 0.0
    graph = {}
    for first, second, ohms in edges:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance.get(node, math.inf):
            continue
        for neighbour, ohms in graph.get(node, []):
            if reached + ohms < distance.get(neighbour, math.inf):
                distance[neighbour] = reached + ohms
                heapq.heappush(queue, (reached + ohms, neighbour))
    return max(distance.get(load, 0.0) for load in loads)


def spaced(items, count):
    """count items at evenly spaced ranks, both ends included."""
    if len(items) <= count:
        return list(items)
    return [items[round(index * (len(items) - 1) / (count - 1))] for index in range(count)]


def choose(nets, per_layer, clock_count, share):
    """Clock trunk and leaf nets, and short and long data nets mostly on each routing layer."""
    sample = []
    routed = [net for net in nets.values() if net.length]
    clocks = sorted((net for net in routed if net.use == "CLOCK"), key=Net.total_length)
    trunk = [net for net in clocks if net.name.startswith("clock_")]
    leaves = [net for net in clocks if any(pin == "CLK" for _, pin in net.pins) and net not in trunk]
    sample += [("clock trunk", net) for net in spaced(trunk, clock_count)]
    sample += [("clock leaf", net) for net in spaced(leaves, clock_count)]
    for layer in ROUTING_LAYERS:
        mostly = sorted((net for net in routed if net.use == "SIGNAL" and net.main_layer()[0] == layer
                         and net.main_layer()[1] >= share), key=Net.total_length)
        half = len(mostly) // 2
        sample += [(f"{layer} short", net) for net in spaced(mostly[:half], per_layer)]
        sample += [(f"{layer} long", net) for net in mostly[max(half, len(mostly) - per_layer):]]
    return sample


def fit(nets, parasitics, names):
    """Resistance over layers and cuts, and capacitance over layers and pins, by least squares over the routed nets."""
    terms = FIT_LAYERS + FIT_CUTS + ["pins"]
    rows, ohms, farads = [], [], []
    for name in names:
        net = nets[name]
        if any(layer not in FIT_LAYERS for layer in net.length) or any(cut not in FIT_CUTS for cut in net.vias):
            continue
        rows.append([net.length.get(term, 0.0) for term in FIT_LAYERS] + [net.vias.get(term, 0) for term in FIT_CUTS]
                    + [len(net.pins)])
        ohms.append(parasitics.resistance[name])
        farads.append(parasitics.capacitance[name])
    matrix = numpy.array(rows)
    used = [index for index in range(len(terms)) if len(rows) and numpy.count_nonzero(matrix[:, index]) >= 10]
    if len(rows) < 4 * max(len(used), 1) or not used:
        return None
    values = {}
    for target, wanted in ((ohms, FIT_LAYERS + FIT_CUTS), (farads, FIT_LAYERS + ["pins"])):
        columns = [index for index in used if terms[index] in wanted]
        solved = numpy.linalg.lstsq(matrix[:, columns], numpy.array(target), rcond=None)[0]
        for index, value in zip(columns, solved):
            values.setdefault(terms[index], [math.nan, math.nan])[0 if target is ohms else 1] = value
    return len(rows), values


def ratio(new, old):
    return new / old if old > 0 else math.nan


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of one routed layout")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="routed layout the files were extracted from")
    parser.add_argument("--first", required=True, type=Path, help="the SPEF file to compare (the flow's)")
    parser.add_argument("--second", required=True, type=Path, help="the reference SPEF file (sign-off's)")
    parser.add_argument("--names", default="flow,sign-off", help="labels of the two files")
    parser.add_argument("--per-layer", type=int, default=6, help="short and long nets of each routing layer")
    parser.add_argument("--clocks", type=int, default=8, help="trunk and leaf nets of the clock")
    parser.add_argument("--share", type=float, default=0.8, help="least share of a net's length on its main layer")
    parser.add_argument("--tolerance", type=float, help="largest departure of a layer's median ratio from 1, in percent")
    parser.add_argument("--fit", action="store_true", help="fit per-layer and per-cut values over every routed net")
    parser.add_argument("--table", type=Path, help="also write the net table here, tab-separated")
    args = parser.parse_args()
    first_name, second_name = args.names.split(",")

    try:
        nets = read_def(args.layout)
        sample = choose(nets, args.per_layer, args.clocks, args.share)
        wanted = {net.name for _, net in sample}
        first = read_spef(args.first, wanted)
        second = read_spef(args.second, wanted)
        missing = [name for name in wanted if name not in first.capacitance or name not in second.capacitance]
        if missing:
            raise InputError(f"{len(missing)} chosen nets are missing from a file, the first {missing[0]}")
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spef_compare: {error}")
        return 1
    if len(sample) < 4:
        print(f"FAIL spef_compare: only {len(sample)} nets could be chosen")
        return 1

    # Print each chosen net
    header = ["class", "net", "length_um", "main_share", "vias",
              f"c_{first_name}_ff", f"c_{second_name}_ff", "c_ratio",
              f"r_{first_name}_ohm", f"r_{second_name}_ohm", "r_ratio", "path_r_ratio"]
    rows = []
    for kind, net in sample:
        name = net.name
        rows.append([kind, name, f"{net.total_length():.1f}", f"{net.main_layer()[1]:.2f}", str(sum(net.vias.values())),
                     f"{first.capacitance[name]:.3f}", f"{second.capacitance[name]:.3f}",
                     f"{ratio(second.capacitance[name], first.capacitance[name]):.3f}",
                     f"{first.resistance[name]:.1f}", f"{second.resistance[name]:.1f}",
                     f"{ratio(second.resistance[name], first.resistance[name]):.3f}",
                     f"{ratio(second.path_resistance[name], first.path_resistance[name]):.3f}"])
    note(f"{len(rows)} nets, ratios are {second_name} over {first_name}")
    print("  ".join(header))
    for row in rows:
        print("  ".join(row))
    if args.table:
        args.table.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")

    # Summarize each class of nets
    failures = []
    note("class            nets  c_ratio median (range)     r_ratio median (range)")
    for kind in dict.fromkeys(kind for kind, _ in sample):
        members = [row for row in rows if row[0] == kind]
        c_ratios = [float(row[7]) for row in members if not math.isnan(float(row[7]))]
        r_ratios = [float(row[10]) for row in members if not math.isnan(float(row[10]))]
        if not c_ratios or not r_ratios:
            failures.append(f"{kind}: no net with both readings")
            continue
        c_median, r_median = statistics.median(c_ratios), statistics.median(r_ratios)
        note(f"{kind:<16} {len(members):>4}  {c_median:.3f} ({min(c_ratios):.3f} to {max(c_ratios):.3f})"
             f"     {r_median:.3f} ({min(r_ratios):.3f} to {max(r_ratios):.3f})")
        if args.tolerance is not None:
            for what, median in (("capacitance", c_median), ("resistance", r_median)):
                if abs(median - 1) * 100 > args.tolerance:
                    failures.append(f"{kind}: {what} ratio {median:.3f} is over {args.tolerance}% from 1")

    # Sum every routed net that both files hold, by kind
    common = [name for name in nets if nets[name].length and name in first.capacitance and name in second.capacitance]
    note("kind      nets   length_um   c_ratio  r_ratio  " + "  ".join(f"{label} fF/um ohm/um" for label in (first_name, second_name)))
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name in common if nets[name].use == kind]
        length = sum(nets[name].total_length() for name in names)
        if not names or length <= 0:
            failures.append(f"no routed {kind.lower()} net in both files")
            continue
        sums = [(sum(parasitics.capacitance[name] for name in names), sum(parasitics.resistance[name] for name in names))
                for parasitics in (first, second)]
        note(f"{kind.lower():<8} {len(names):>6} {length:>11.0f}   {ratio(sums[1][0], sums[0][0]):.3f}    {ratio(sums[1][1], sums[0][1]):.3f}  "
             + "  ".join(f"{farads / length:.4f} {ohms / length:.4f}" for farads, ohms in sums))

    # Fit per-layer values over every net that both files hold
    if args.fit:
        for label, parasitics in ((first_name, first), (second_name, second)):
            result = fit(nets, parasitics, common)
            if result is None:
                failures.append(f"fit of {label}: too few routed nets")
                continue
            count, values = result
            note(f"fit of {label} over {count} nets, resistance over layers and cuts, capacitance over layers and pins:")
            for term, (ohms, farads) in values.items():
                unit = "um" if term in FIT_LAYERS else "pin" if term == "pins" else "cut"
                readings = [f"{ohms:9.4f} ohm/{unit}" if not math.isnan(ohms) else "",
                            f"{farads:9.5f} fF/{unit}" if not math.isnan(farads) else ""]
                note(f"  {term:<7} " + "  ".join(reading for reading in readings if reading))

    for failure in failures:
        print(f"FAIL spef_compare: {failure}")
    if failures:
        return 1
    note(f"PASS {len(rows)} nets compared" + (f" within {args.tolerance}%" if args.tolerance is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
