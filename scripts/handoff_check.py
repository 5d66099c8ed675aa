#!/usr/bin/env python3
# Consistency of the hand-off views

import argparse
import os
import re
import subprocess
import sys

from handoff_views import expand_bus, read_lef, read_liberty_cell, read_verilog

TOP = "paroquet_rx"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
# GDS layers of TopVia2 and TopMetal2 in the kit's layer map
CHIP_GDS_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
ECO_GATES = re.compile(r"(.+\.u_sat)/eco_(nor_high|nor_low|nand_clear|nand_range|lift)")
REPAIR_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*")
# Setup repair may also split a net with inverters (in an even number on
# every path, which the equivalence proof holds); those carry the repair's
# own instance names.
REPAIR_INVERTERS = re.compile(r"sg13g2_inv\w*")
REPAIR_NAMES = re.compile(r"(rebuffer|split|fanout|load_slew|max_cap|wire|hold)\d+")


class Findings:
    def __init__(self, label):
        self.label = label
        self.failures = []
        self.lines = []

    def step(self, text):
        print(f"handoff_check: {self.label}: {text}")
        self.lines.append(text)

    def fail(self, text):
        print(f"handoff_check: {self.label}: FAIL {text}")
        self.failures.append(text)
        self.lines.append(f"FAIL {text}")

    def expect(self, condition, text):
        if not condition:
            self.fail(text)
        return condition


def widths(bits):
    found = {}
    for bit in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if match:
            found.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            found.setdefault(bit, set())
    return found


def compare_pins(findings, views):
    """Every view names the same signal pins, with the same directions and bus widths."""
    names = list(views)
    reference = names[0]
    for name in names[1:]:
        missing = sorted(set(views[reference]) - set(views[name]))
        extra = sorted(set(views[name]) - set(views[reference]))
        findings.expect(not missing, f"{name} lacks {len(missing)} pins of {reference}, first {missing[:3]}")
        findings.expect(not extra, f"{name} has {len(extra)} pins that {reference} lacks, first {extra[:3]}")
        for bit in sorted(set(views[reference]) & set(views[name])):
            first, second = views[reference][bit], views[name][bit]
            if first is not None and second is not None and first != second:
                findings.fail(f"{bit} is {first} in {reference} and {second} in {name}")
        for bus, bits in widths(views[reference]).items():
            other = widths(views[name]).get(bus)
            if other is not None and other != bits:
                findings.fail(f"bus {bus} has bits {min(bits)}..{max(bits)} ({len(bits)}) in {reference} "
                              f"and {min(other, default=0)}..{max(other, default=0)} ({len(other)}) in {name}")
    findings.step(f"{len(views[reference])} signal pins compared across {', '.join(names)}")


def lef_pins(findings, macro):
    pins = {}
    for name, pin in macro.pins.items():
        if name in SUPPLIES:
            continue
        pins[name] = (pin["direction"] or "").lower()
    return pins


def check_lef(findings, macro, die):
    findings.expect(macro.size is not None and abs(macro.size[0] - die[0]) < 0.005 and abs(macro.size[1] - die[1]) < 0.005,
                    f"LEF size {macro.size} is not the outline {die}")
    width, height = macro.size
    for supply, use in SUPPLIES.items():
        pin = macro.pins.get(supply)
        if not findings.expect(pin is not None, f"LEF has no supply pin {supply}"):
            continue
        findings.expect(pin["use"] == use, f"LEF pin {supply} is USE {pin['use']}, not {use}")
        layers = {layer for layer, box in pin["shapes"]}
        findings.expect(layers == {"TopMetal1"}, f"LEF pin {supply} is on {sorted(layers)}, not on TopMetal1 alone")
    for layer in ROUTING:
        boxes = macro.obstructions.get(layer, [])
        covered = any(box[0] <= 0.001 and box[1] <= 0.001 and box[2] >= width - 0.001 and box[3] >= height - 0.001
                      for box in boxes)
        findings.expect(covered, f"LEF does not obstruct {layer} over the whole block")
    straps = [box for supply in SUPPLIES for layer, box in macro.pins.get(supply, {"shapes": []})["shapes"]
              if layer == "TopMetal1"]
    overlaps = [box for box in macro.obstructions.get("TopMetal1", [])
                if any(box[0] < strap[2] and strap[0] < box[2] and box[1] < strap[3] and strap[1] < box[3] for strap in straps)]
    findings.expect(not overlaps, f"{len(overlaps)} TopMetal1 obstructions cover supply straps")
    findings.expect(bool(macro.obstructions.get("TopMetal1")), "LEF leaves TopMetal1 between the straps open")
    for layer in CHIP_LAYERS:
        used = layer in macro.obstructions or any(shape_layer == layer for pin in macro.pins.values()
                                                  for shape_layer, box in pin["shapes"])
        findings.expect(not used, f"LEF uses {layer}, which belongs to the chip")
    findings.step(f"LEF outline {width} x {height} um, Metal1 to Metal5 obstructed, supplies on TopMetal1, "
                  f"{len(straps)} strap shapes, no TopMetal2")


def liberty_pins(findings, cell):
    pins = {}
    for name in cell.pins:
        pins[name] = cell.direction(name)
    for bus, (first, last, direction) in cell.buses.items():
        declared = set(range(min(first, last), max(first, last) + 1))
        present = {int(re.search(r"\[(\d+)\]", name).group(1)) for name in cell.pins if name.startswith(bus + "[")}
        findings.expect(declared == present, f"Liberty bus {bus} declares {first}..{last} but has bits {sorted(present)[:4]}...")
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        findings.expect(cell.pg_pins.get(supply) == kind, f"Liberty has no {kind} pin {supply}")
    return pins


def netlist_pins(findings, path, with_supplies):
    modules = read_verilog(path)
    if not findings.expect(TOP in modules, f"{path} has no module {TOP}"):
        return {}
    pins = dict(modules[TOP].port_bits())
    for supply in SUPPLIES:
        if with_supplies:
            findings.expect(pins.get(supply) == "inout", f"{path} has no supply port {supply}")
        else:
            findings.expect(supply not in pins, f"{path} has the supply port {supply}")
        pins.pop(supply, None)
    return pins


def pin_order_lists(path):
    """The pin order file's lists, evaluated by tclsh."""
    script = ("source {" + path + "}\n"
              'foreach key [lsort [array names pin_order]] { puts "$key [join $pin_order($key) { }]" }\n')
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines() if line.strip()}


def doc_pin_table(path):
    """Edge, order and span of each row of the pin order table in the integration notes."""
    text = open(path).read()
    rows = {}
    for edge, order, span in re.findall(r"^   \* - (north|south|west)\n     - (.+?)\n     - (.+?)$", text, re.M):
        rows[edge] = (order, span)
    return rows, text


def write_pin_table(path, macro, die):
    """Each signal pin with its edge, layer and centre, edge by edge in the neighbours' order."""
    width, height = die
    rows = []
    for name, pin in macro.pins.items():
        if name in SUPPLIES or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = min((("west", x), ("east", width - x), ("south", y), ("north", height - y)), key=lambda item: item[1])[0]
        along = x if edge in ("north", "south") else y
        rows.append((edge, along, name, (pin["direction"] or "").lower(), layer, x, y))
    rows.sort(key=lambda row: (["north", "south", "west", "east"].index(row[0]), row[1]))
    with open(path, "w") as out:
        out.write(f"# Pins of {TOP}: north and south from west to east, west from south to north; centres in um\n")
        out.write(f"# {'edge':<6} {'pin':<18} {'direction':<9} {'layer':<7} {'x':>9} {'y':>9}\n")
        for edge, along, name, direction, layer, x, y in rows:
            out.write(f"{edge:<8} {name:<18} {direction:<9} {layer:<7} {x:9.3f} {y:9.3f}\n")


def check_pin_order(findings, macro, doc, pin_order, die):
    rows, text = doc_pin_table(doc)
    if not findings.expect(set(rows) == {"north", "south", "west"}, f"{doc}: no pin order table with north, south and west"):
        return set()
    lists = pin_order_lists(pin_order)
    centre = {}
    for name, pin in macro.pins.items():
        if name in SUPPLIES or not pin["shapes"]:
            continue
        box = pin["shapes"][0][1]
        centre[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    width, height = die
    named = set()
    for edge in ("north", "south"):
        order, span = rows[edge]
        listed = [bit for item in re.findall(r"``([^`]+)``", order) for bit in expand_bus(item)]
        named.update(listed)
        findings.expect(listed == lists.get(edge), f"{edge} order in the notes differs from the pin order file")
        placed = [name for name in listed if name in centre]
        findings.expect(len(placed) == len(listed), f"{edge}: {len(listed) - len(placed)} pins of the notes are not in the LEF")
        edge_y = height if edge == "north" else 0.0
        off_edge = [name for name in placed if abs(centre[name][1] - edge_y) > 1.0]
        findings.expect(not off_edge, f"{edge}: {len(off_edge)} pins are not on the {edge} edge, first {off_edge[:3]}")
        xs = [centre[name][0] for name in placed]
        findings.expect(xs == sorted(xs), f"{edge}: pins are not in the notes' order from west to east")
        match = re.search(r"x ([\d.]+) to ([\d.]+)", span)
        if findings.expect(match is not None, f"{edge}: the notes give no span"):
            low, high = float(match.group(1)), float(match.group(2))
            outside = [name for name in placed if not low - 0.5 <= centre[name][0] <= high + 0.5]
            findings.expect(not outside, f"{edge}: {len(outside)} pins lie outside x {low} to {high}, first {outside[:3]}")
    west = lists.get("west_ahb", []) + lists.get("west_clock", []) + lists.get("west_scan", [])
    named.update(west)
    order, span = rows["west"]
    mentioned = re.findall(r"``([^`]+)``", order)
    positions = [west.index(name) for name in mentioned if name in west]
    findings.expect(len(positions) == len(mentioned) and positions == sorted(positions),
                    "the notes name west pins in another order than the pin order file")
    placed = [name for name in west if name in centre]
    findings.expect(len(placed) == len(west), f"west: {len(west) - len(placed)} pins of the pin order file are not in the LEF")
    off_edge = [name for name in placed if centre[name][0] > 1.0]
    findings.expect(not off_edge, f"west: {len(off_edge)} pins are not on the west edge, first {off_edge[:3]}")
    ys = [centre[name][1] for name in placed]
    findings.expect(ys == sorted(ys), "west: pins are not in the pin order file's order from south to north")
    findings.step(f"pin order of the notes and {os.path.basename(pin_order)} holds in the LEF on all three edges")
    return {name: None for name in named}


def check_scan(findings, path, chains, pins):
    text = open(path).read()
    found = re.findall(r"^chain (\d+) (\S+) (\S+) clock (\S+) length (\d+)$", text, re.M)
    findings.expect(len(found) == chains, f"scan description has {len(found)} chains, not {chains}")
    total = 0
    for number, scan_in, scan_out, clock, length in found:
        findings.expect(scan_in == f"scan_in[{number}]" and scan_out == f"scan_out[{number}]",
                        f"chain {number} runs from {scan_in} to {scan_out}")
        findings.expect(pins.get(scan_in) == "input" and pins.get(scan_out) == "output",
                        f"chain {number}: {scan_in} or {scan_out} is no port of the right direction")
        listed = re.search(rf"^chain {number} .*\n((?:  \d+ .*\n)*)", text, re.M).group(1).count("\n")
        findings.expect(listed == int(length), f"chain {number} gives length {length} and lists {listed} flops")
        total += int(length)
    findings.step(f"{len(found)} scan chains, {total} flops, each from its scan_in to its scan_out")


def check_gds(findings, path, die):
    try:
        import klayout.db as db
    except ImportError:
        findings.fail("the klayout Python module is missing, so the GDS is unchecked")
        return
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not findings.expect(len(tops) == 1 and tops[0].name == TOP, f"GDS top cells are {[cell.name for cell in tops]}"):
        return
    box = tops[0].bbox()
    size = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    findings.expect(box.left == 0 and box.bottom == 0 and size == die, f"GDS extent {size} is not the outline {die}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in CHIP_GDS_LAYERS and not tops[0].bbox(index).empty():
            findings.fail(f"GDS has shapes on {CHIP_GDS_LAYERS[info.layer]} ({info.layer}/{info.datatype})")
    findings.step(f"GDS top cell {TOP}, extent {size[0]} x {size[1]} um, nothing on TopVia2 or TopMetal2")


def check_loads(findings, committed, resolved):
    """The resolved constraints load the ports as the committed ones do, in the same unit."""
    stated = {round(float(value), 6) for value in re.findall(r"^set_load\s+(\S+)", open(committed).read(), re.M)}
    for path in resolved:
        loads = {round(float(value), 6) for value in re.findall(r"^set_load\s+-pin_load\s+(\S+)", open(path).read(), re.M)}
        findings.expect(loads and loads <= stated,
                        f"{os.path.basename(path)} loads the ports with {sorted(loads)}, the constraints with {sorted(stated)}")
    findings.step(f"{len(resolved)} resolved constraint files load the ports with {sorted(stated)} pF as committed")


def check_revision(args):
    findings = Findings(args.label)
    match = re.search(r"The die is ([\d.]+) by ([\d.]+) um", open(args.doc).read())
    if not findings.expect(match is not None, f"{args.doc} gives no outline"):
        return findings
    die = (float(match.group(1)), float(match.group(2)))
    macro = read_lef(args.lef).get(TOP)
    if not findings.expect(macro is not None, f"{args.lef} has no macro {TOP}"):
        return findings
    check_lef(findings, macro, die)
    views = {"LEF": lef_pins(findings, macro)}
    for path in args.liberty:
        views[os.path.basename(path)] = liberty_pins(findings, read_liberty_cell(path, TOP))
    views[os.path.basename(args.netlist)] = netlist_pins(findings, args.netlist, False)
    views[os.path.basename(args.pg_netlist)] = netlist_pins(findings, args.pg_netlist, True)
    views["pin order"] = check_pin_order(findings, macro, args.doc, args.pin_order, die)
    if args.pin_table:
        write_pin_table(args.pin_table, macro, die)
    compare_pins(findings, views)
    if args.scan:
        check_scan(findings, args.scan, args.chains, views["LEF"])
    if args.gds:
        check_gds(findings, args.gds, die)
    if args.resolved_sdc:
        check_loads(findings, args.sdc, args.resolved_sdc)
    return findings


def antenna_figures(path):
    """Each pin's antenna lines as written."""
    figures = {}
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            figures[pin] = []
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words and words[0].startswith("ANTENNA"):
            figures[pin].append(line.strip())
    return figures


def instances(path):
    module = read_verilog(path)[TOP]
    return {name: (cell, {pin: tuple(nets) for pin, nets in pins.items()}) for name, (cell, pins) in module.instances.items()}


def compare_revisions(args):
    """The ECO revision differs from the base only by the ECO's gates and their repair."""
    findings = Findings("eco against base")
    for name in ("paroquet_rx.scan", "paroquet_rx.sdc"):
        same = open(os.path.join(args.base, name)).read() == open(os.path.join(args.eco, name)).read()
        findings.expect(same, f"{name} differs between the revisions")

    # Hold the abstract's geometry to the base's
    # Antenna figures follow the wires behind a pin, which the ECO's repair
    # may route again, so they are listed and not held.
    abstracts = [read_lef(os.path.join(folder, "paroquet_rx.lef")).get(TOP) for folder in (args.base, args.eco)]
    if findings.expect(None not in abstracts, "an abstract has no macro paroquet_rx"):
        base_lef, eco_lef = abstracts
        findings.expect(base_lef.size == eco_lef.size, f"outline {eco_lef.size} is not the base's {base_lef.size}")
        findings.expect(base_lef.obstructions == eco_lef.obstructions, "obstructions differ between the revisions")
        moved = sorted(name for name in set(base_lef.pins) | set(eco_lef.pins) if base_lef.pins.get(name) != eco_lef.pins.get(name))
        findings.expect(not moved, f"{len(moved)} pins differ in direction, use or shape, first {moved[:3]}")
        antenna = [antenna_figures(os.path.join(folder, "paroquet_rx.lef")) for folder in (args.base, args.eco)]
        changed = sorted(name for name in antenna[0] if antenna[0][name] != antenna[1].get(name))
        findings.step(f"abstract, scan chains and constraints are the same in both revisions; antenna figures "
                      f"differ at {len(changed)} pins{': ' + ', '.join(changed[:8]) if changed else ''}")
    for corner in ("slow", "fast"):
        base = read_liberty_cell(os.path.join(args.base, f"paroquet_rx_{corner}.lib"), TOP)
        eco = read_liberty_cell(os.path.join(args.eco, f"paroquet_rx_{corner}.lib"), TOP)
        compare_pins(findings, {f"base {corner} model": {name: base.direction(name) for name in base.pins},
                                f"ECO {corner} model": {name: eco.direction(name) for name in eco.pins}})

    base = instances(os.path.join(args.base, "paroquet_rx.v"))
    eco = instances(os.path.join(args.eco, "paroquet_rx.v"))
    removed = sorted(set(base) - set(eco))
    findings.expect(not removed, f"the ECO revision lacks {len(removed)} base cells, first {removed[:3]}")
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    findings.expect(not resized, f"{len(resized)} base cells changed their cell, first {resized[:3]}")
    added = sorted(set(eco) - set(base))
    gates = {}
    repair = []
    for name in added:
        match = ECO_GATES.fullmatch(name)
        if match:
            gates.setdefault(match.group(1), []).append(name)
        elif REPAIR_CELLS.fullmatch(eco[name][0]):
            repair.append(name)
        elif REPAIR_INVERTERS.fullmatch(eco[name][0]) and REPAIR_NAMES.fullmatch(name):
            repair.append(name)
        else:
            findings.fail(f"added cell {name} ({eco[name][0]}) is neither an ECO gate nor a repair buffer")
    findings.expect(len(gates) == args.eco_instances, f"ECO gates at {len(gates)} saturations, not {args.eco_instances}")
    uneven = [site for site, names in gates.items() if len(names) != 5]
    findings.expect(not uneven, f"{len(uneven)} saturations have other than five ECO gates, first {uneven[:2]}")
    reported = 0
    for path in args.eco_report:
        counts = re.findall(r"cells added:? (\d+)", open(path).read())
        findings.expect(len(counts) == 1, f"{path} gives {len(counts)} counts of added cells, not one")
        reported += sum(int(count) for count in counts)
    findings.expect(len(added) == reported, f"{len(added)} cells added, where the ECO's reports give {reported}")

    # A base cell may change its wiring only onto a net that an added cell drives or reads
    touched = {net for name in added for nets in eco[name][1].values() for net in nets}
    rewired = []
    for name in set(base) & set(eco):
        for pin, nets in base[name][1].items():
            now = eco[name][1].get(pin)
            if now != nets and not set(now or ()) & touched:
                rewired.append(f"{name}/{pin}")
    findings.expect(not rewired, f"{len(rewired)} base pins are rewired away from the ECO's cells, first {rewired[:3]}")
    changed = sum(1 for name in set(base) & set(eco) if base[name][1] != eco[name][1])
    findings.step(f"netlists: {len(base)} base cells, {len(added)} added "
                  f"({sum(len(names) for names in gates.values())} ECO gates at {len(gates)} saturations, "
                  f"{len(repair)} repair buffers), {changed} base cells rewired onto the ECO's nets")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree.")
    sub = parser.add_subparsers(dest="command", required=True)
    revision = sub.add_parser("revision")
    revision.add_argument("--label", required=True)
    revision.add_argument("--lef", required=True)
    revision.add_argument("--liberty", action="append", required=True)
    revision.add_argument("--netlist", required=True)
    revision.add_argument("--pg-netlist", required=True)
    revision.add_argument("--doc", required=True)
    revision.add_argument("--pin-order", required=True)
    revision.add_argument("--scan")
    revision.add_argument("--chains", type=int, default=32)
    revision.add_argument("--gds")
    revision.add_argument("--pin-table", help="where to write the pin table for the neighbours")
    revision.add_argument("--sdc", help="the committed constraints")
    revision.add_argument("--resolved-sdc", action="append", default=[], help="constraints as the sign-off run read them")
    revision.add_argument("--out", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("--base", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--eco-instances", type=int, required=True)
    compare.add_argument("--eco-report", action="append", required=True, help="a report of the ECO or its repair")
    compare.add_argument("--out", required=True)
    args = parser.parse_args()

    findings = check_revision(args) if args.command == "revision" else compare_revisions(args)
    with open(args.out, "w") as out:
        out.write("\n".join(findings.lines) + f"\n{len(findings.failures)} failures\n")
    if findings.failures:
        print(f"handoff_check: {findings.label}: {len(findings.failures)} failures; see {args.out}")
        return 1
    print(f"handoff_check: {findings.label}: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_check: FAIL {error}")
        sys.exit(1)
