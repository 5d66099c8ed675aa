#!/usr/bin/env python3
# Timing model against the routed block's own timing

import argparse
import json
import re
import sys

from handoff_views import bus_of, read_liberty_cell

NS = 1e9
PF = 1e12


def read_reports(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    records = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        record, at = decoder.raw_decode(text, at)
        records.append(record)
    if not records or "periods" not in records[0]:
        raise ValueError(f"{path}: no clock periods at the head")
    return records[0]["periods"], records[1:]


def point(points, pin):
    for item in points:
        if item.get("pin") == pin and not item.get("instance"):
            return item
    raise ValueError(f"no point at pin {pin}")


def clock_pin(points):
    """Name, arrival and slew of the clock port that starts a clock path."""
    if not points or points[0].get("instance"):
        raise ValueError("the clock path does not start at a clock port")
    return points[0]["pin"], points[0]["arrival"], points[0]["slew"]


def from_sta(record, periods, uncertainty):
    """The port's figure from the block's own path, with the clock taken at its pin and no uncertainty."""
    checks = record["report"]["checks"]
    if not checks:
        return None
    check = min(checks, key=lambda item: item["slack"])
    port = record["port"]
    precise = record.get("precise")
    if precise is None or precise["end"] != check["endpoint"]:
        raise ValueError(f"{port}: the precise path and the report end at different pins")
    slack = precise["slack"]
    if check["type"] == "path_delay":
        return {"kind": "max_delay", "slack": slack, "endpoint": check["endpoint"]}
    if record["direction"] == "input":
        if check["type"] != "check" or precise["start"] != port:
            raise ValueError(f"{port}: a path of type {check['type']} from {precise['start']}")
        pin = point(check["source_path"], port)
        clock, arrival, slew = clock_pin(check["target_clock_path"])
        arrival *= NS
        clock_name = check["target_clock"]
        if record["side"] == "max":
            value = periods[clock_name] + arrival - (precise["start_arrival"] + slack) - uncertainty[(clock_name, "setup")]
        else:
            value = precise["start_arrival"] - slack - uncertainty[(clock_name, "hold")] - arrival
        return {"kind": "setup" if record["side"] == "max" else "hold", "value": value,
                "clock": clock, "clock_edge": check["target_clock_edge"],
                "clock_slew": slew * NS, "pin_slew": pin["slew"] * NS, "endpoint": check["endpoint"]}
    if check["type"] != "output_delay" or precise["end"] != port:
        raise ValueError(f"{port}: a path of type {check['type']} to {precise['end']}")
    clock, arrival, slew = clock_pin(check["source_clock_path"])
    return {"kind": "output_max" if record["side"] == "max" else "output_min",
            "value": precise["end_arrival"] - arrival * NS, "clock": clock,
            "clock_edge": check["source_clock_edge"], "clock_slew": slew * NS,
            "load": record["load"] * PF, "startpoint": check["startpoint"]}


def read_constraints(path):
    """Clock uncertainty and delay derates, from the constraints as the sign-off timer wrote them."""
    uncertainty = {}
    derates = {}
    for line in open(path):
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(?:\[get_clocks\s+\{?)?(\w+)", line)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        match = re.match(r"set_timing_derate\s+-(early|late)\s+(?:-cell_delay\s+)?(\S+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if not uncertainty or set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: no clock uncertainty or no early and late derate")
    return uncertainty, derates


def from_model(cell, port, edge, sta, derates):
    """The same figure read from the model's tables at the pin's slew and load.

    The model's delay arcs are nominal, and the chip derates them as it
    derates its own cells, so they are derated here as the block was timed.
    Its setup and hold arcs carry the block's derates already.
    """
    clock_edge = "rising" if sta["clock_edge"] == "rise" else "falling"
    wanted = {"setup": f"setup_{clock_edge}", "hold": f"hold_{clock_edge}",
              "output_max": f"{clock_edge}_edge", "output_min": f"{clock_edge}_edge"}[sta["kind"]]
    groups = [arc for arc in cell.arcs(port)
              if arc.attrs.get("related_pin") == sta["clock"] and arc.attrs.get("timing_type") == wanted]
    if sta["kind"] == "output_min":
        groups = [arc for arc in groups if "sdf_cond" in arc.attrs]
    elif sta["kind"] == "output_max":
        groups = [arc for arc in groups if "sdf_cond" not in arc.attrs]
    if len(groups) != 1:
        return None
    if sta["kind"] in ("setup", "hold"):
        tables = groups[0].find(f"{edge}_constraint")
        if len(tables) != 1:
            return None
        return cell.table(tables[0]).lookup(related_pin_transition=sta["clock_slew"],
                                           constrained_pin_transition=sta["pin_slew"])
    tables = groups[0].find(f"cell_{edge}")
    if len(tables) != 1:
        return None

    # Count the pin's own capacitance into the load, as the timer does
    pin = cell.pins[port].attrs
    own = float(pin.get(f"{edge}_capacitance", pin.get("capacitance", 0.0)))
    nominal = cell.table(tables[0]).lookup(input_net_transition=sta["clock_slew"],
                                           total_output_net_capacitance=own + sta["load"])
    return nominal * derates["late" if sta["kind"] == "output_max" else "early"]


def clocked_kinds(cell, port):
    kinds = set()
    for arc in cell.arcs(port):
        kind = arc.attrs.get("timing_type", "")
        if kind.startswith("setup"):
            kinds.add("setup")
        elif kind.startswith("hold"):
            kinds.add("hold")
        elif kind.endswith("_edge"):
            kinds.add("output_min" if "sdf_cond" in arc.attrs else "output_max")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Hold a timing model to the block's own port timing.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="port paths written by flow/handoff/port_timing.tcl")
    parser.add_argument("--sdc", required=True, help="the constraints as the sign-off run wrote them")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000.0

    print(f"handoff_model: {args.corner}: {args.liberty} against {args.ports}")
    cell = read_liberty_cell(args.liberty, "paroquet_rx")
    periods, records = read_reports(args.ports)
    uncertainty, derates = read_constraints(args.sdc)
    rows = []
    failures = []
    covered = {}
    for record in records:
        port, edge = record["port"], record["edge"]
        if port not in cell.pins:
            failures.append(f"{port}: not in the model")
            continue
        sta = from_sta(record, periods, uncertainty)
        if sta is None:
            continue
        if sta["kind"] == "max_delay":
            rows.append((port, edge, "max_delay", None, None, None, "bounded by set_max_delay, not compared"))
            covered.setdefault(port, set()).add("max_delay")
            continue
        covered.setdefault(port, set()).add(sta["kind"])
        model = from_model(cell, port, edge, sta, derates)
        if model is None:
            failures.append(f"{port} {edge} {sta['kind']}: timed in the block, no arc in the model")
            rows.append((port, edge, sta["kind"], sta["value"], None, None, "no arc"))
            continue
        delta = model - sta["value"]
        optimistic = delta < 0 if sta["kind"] in ("setup", "hold", "output_max") else delta > 0
        note = ""
        if abs(delta) > tolerance:
            note = "optimistic" if optimistic else "pessimistic"
            failures.append(f"{port} {edge} {sta['kind']}: model {model:.4f} ns, block {sta['value']:.4f} ns, "
                            f"{note} by {abs(delta) * 1000:.1f} ps")
        rows.append((port, edge, sta["kind"], sta["value"], model, delta, note))

    # Arcs of the model that the block does not time
    for port in cell.pins:
        if cell.direction(port) in ("input", "output"):
            extra = clocked_kinds(cell, port) - covered.get(port, set())
            if "max_delay" in covered.get(port, set()):
                extra -= {"setup", "hold"}
            for kind in sorted(extra):
                failures.append(f"{port}: the model has a {kind} arc where the block times no path")

    # Worst figure and largest difference of each port group
    # The worst figure is the largest setup, hold and late clock-to-output,
    # and the smallest early clock-to-output, since that one bounds hold at
    # the neighbour.
    groups = {}
    for port, edge, kind, value, model, delta, note in rows:
        if delta is None:
            continue
        entry = groups.setdefault((bus_of(port), kind), {"ports": set(), "worst": None, "delta": 0.0})
        entry["ports"].add(port)
        worse = entry["worst"] is None or (value < entry["worst"][1] if kind == "output_min" else value > entry["worst"][1])
        if worse:
            entry["worst"] = (port, value, model)
        entry["delta"] = max(entry["delta"], abs(delta))

    with open(args.out, "w") as out:
        out.write(f"Timing model check, {args.corner} corner, tolerance {args.tolerance_ps:g} ps\n")
        out.write(f"model {args.liberty}\nblock paths {args.ports}\n")
        out.write("clock uncertainty taken off the block's figures: "
                  + ", ".join(f"{clock} {side} {value:.3f}" for (clock, side), value in sorted(uncertainty.items())) + " ns\n")
        out.write(f"delay arcs of the model derated as the chip derates cells: late {derates['late']:g}, early {derates['early']:g}\n\n")
        out.write("Worst figure of each port group and its largest difference (ns; model minus block)\n\n")
        out.write(f"{'group':<16} {'figure':<11} {'bits':>4} {'worst port':<18} {'block':>8} {'model':>8} {'|delta|':>8}\n")
        for (bus, kind), entry in sorted(groups.items()):
            port, value, model = entry["worst"]
            out.write(f"{bus:<16} {kind:<11} {len(entry['ports']):>4} {port:<18} {value:8.4f} {model:8.4f} {entry['delta']:8.4f}\n")
        out.write("\nEvery port (ns)\n\n")
        for port, edge, kind, value, model, delta, note in rows:
            value_text = f"{value:8.4f}" if value is not None else f"{'':8}"
            model_text = f"{model:8.4f}" if model is not None else f"{'':8}"
            delta_text = f"{delta:8.4f}" if delta is not None else f"{'':8}"
            out.write(f"{port:<18} {edge:<5} {kind:<11} {value_text} {model_text} {delta_text} {note}\n")
        out.write(f"\n{len(failures)} failures\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")

    # Show the figures that bound hold at the chip on their own
    hold_rows = [row for row in rows if row[5] is not None and row[2] in ("hold", "output_min")]
    optimism = max([-row[5] if row[2] == "hold" else row[5] for row in hold_rows], default=0.0)
    print(f"handoff_model: {args.corner}: hold and early clock-to-output, {len(hold_rows)} figures, "
          f"model at most {max(optimism, 0.0) * 1000:.1f} ps optimistic")

    compared = sum(1 for row in rows if row[5] is not None)
    worst = max((abs(row[5]) for row in rows if row[5] is not None), default=0.0)
    print(f"handoff_model: {args.corner}: {compared} figures compared, worst difference {worst * 1000:.1f} ps, "
          f"{len(failures)} failures; table in {args.out}")
    for failure in failures[:20]:
        print(f"handoff_model: FAIL {failure}")
    if not compared:
        print("handoff_model: FAIL nothing was compared")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print(f"handoff_model: FAIL {error}")
        sys.exit(1)
