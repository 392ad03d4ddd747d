#!/usr/bin/env python3
"""Static IR drop per rail and at every clock-tree cell, scaled to 1.25 times the virus power."""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STD_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

# Limits (Truss-LSE requirements, Targets; architecture, Budgets)
# Static drop scales with current, so the figures at sign-off's power are multiplied by 1.25.
POWER_SCALE = 1.25
RAIL_LIMIT = 0.02
CLOCK_CELL_LIMIT = 0.015

# Our worst drop and sign-off's own must agree this closely, or one of the two read the files wrongly.
AGREEMENT_MV = 0.05

# Cells that pass a clock on: buffers, inverters, delay cells and clock gates
CLOCK_PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)\w*")


def read_lef_pins(path):
    pins = {}
    master = pin = None
    for line in open(path):
        if match := re.match(r"\s*MACRO\s+(\S+)", line):
            master = match[1]
            pins[master] = {}
        elif master and (match := re.match(r"\s*PIN\s+(\S+)", line)):
            pin = match[1]
        elif master and pin and (match := re.match(r"\s*DIRECTION\s+(\w+)", line)):
            pins[master][pin] = match[1]
    return pins


def read_def(path):
    layout = {"components": {}, "nets": {}, "clock_nets": set(), "rails": {}}
    section = None
    net = None
    connected = False
    with open(path) as text:
        for line in text:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if line.startswith("END DESIGN"):
                    layout["complete"] = True
                section = None
                continue
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                layout["units"] = int(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                layout["die"] = [int(value) / layout["units"] for value in match.groups()]
            elif section == "COMPONENTS" and (match := re.match(r"\s*- (\S+) (\S+)", line)):
                layout["components"][match[1]] = match[2]
            elif section == "SPECIALNETS" and (match := re.match(r"\s*- (\S+) .*\+ USE (POWER|GROUND)", line)):
                layout["rails"][match[1]] = match[2]
            elif section == "NETS":
                if match := re.match(r"\s*- (\S+)", line):
                    net = match[1]
                    layout["nets"][net] = []
                    connected = True
                if net and connected:
                    head = line.split("+")[0]
                    layout["nets"][net].extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    if "+" in line or ";" in line:
                        connected = False
                if net and "+ USE CLOCK" in line:
                    layout["clock_nets"].add(net)
    if not layout.get("complete") or "die" not in layout or not layout["components"] or not layout["nets"]:
        raise ValueError(f"{path} lacks its die area, components or nets, or ends early")
    return layout


def clock_ports():
    text = open(os.path.join(ROOT, "constraints/common.tcl")).read()
    return re.findall(r"create_clock\b.*\[get_ports (\S+)\]", text)


def clock_cells(layout, lef_pins):
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    ports = clock_ports()
    starts = [net for net, connections in layout["nets"].items()
              if any(inst == "PIN" and pin in ports for inst, pin in connections)]
    cells = {}
    pending = list(starts) + sorted(layout["clock_nets"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["nets"].get(net, []):
            master = layout["components"].get(inst)
            if master is None or lef_pins.get(master, {}).get(pin) != "INPUT" or not CLOCK_PASSING.fullmatch(master):
                continue
            if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")) and pin != "CLK":
                continue
            cells[inst] = master
            for output, direction in lef_pins[master].items():
                if direction == "OUTPUT" and (inst, output) in net_of:
                    pending.append(net_of[(inst, output)])
    return cells, len(starts)


def read_voltages(path):
    voltages = {}
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f"{path} line {number}: {len(row)} fields, not 6")
            voltages.setdefault(row[0], []).append((float(row[3]), float(row[4]), float(row[5])))
    if not voltages:
        raise ValueError(f"{path} holds no pins")
    return voltages


def read_log(path):
    text = open(path).read()
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    if not supply or not worst or "SCRIPT FINISHED" not in text:
        raise ValueError(f"{path} lacks the supply or worst drop, or did not finish")
    return float(supply[1]), float(worst[1])


def check_layout(signoff, def_file, report):
    """Fails unless the sign-off run judged this DEF."""
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if digest in report["inputs"].values():
        return
    # A run with --only lists no layout among its inputs. Its export script names the DEF that
    # it read, which must be this file, unchanged since the run.
    export = open(os.path.join(signoff, "layout", "export.tcl")).read()
    named = re.search(r'set ::so::def "([^"]*)"', export)
    if (not named or not named[1] or os.path.realpath(named[1]) != os.path.realpath(def_file)
            or os.path.getmtime(def_file) > os.path.getmtime(os.path.join(signoff, "report.json"))):
        raise ValueError(f"the sign-off run in {signoff} judged another layout than {def_file}")


def signoff_power(signoff, report, nets):
    """The virus power in mW: the power check's figure, or the total in the IR logs of a run without it."""
    if "power" in report["checks"]:
        return report["checks"]["power"]["figures"]["power_mw"]["value"]
    totals = set()
    for net in nets:
        total = re.search(r"Total power\s*:\s*(\S+) W", open(os.path.join(signoff, "ir", f"{net}.log")).read())
        if not total:
            raise ValueError(f"{net}.log gives no total power")
        totals.add(float(total[1]))
    if len(totals) != 1:
        raise ValueError(f"the IR logs give different powers: {sorted(totals)}")
    return 1000 * totals.pop()


def hot_spots(use, supply, pins, count, apart):
    """The worst places of a rail, each the worst pin at least apart um from those before it."""
    ranked = sorted(((supply - volts if use == "POWER" else volts, inst, x, y)
                     for inst, entries in pins.items() for x, y, volts in entries), reverse=True)
    spots = []
    for drop, inst, x, y in ranked:
        if all(abs(x - other[2]) + abs(y - other[3]) >= apart for other in spots):
            spots.append((drop, inst, x, y))
            if len(spots) == count:
                break
    return spots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder that holds the ir check")
    parser.add_argument("--worst", type=int, default=5, help="clock cells and hot spots of each rail to list")
    parser.add_argument("--apart", type=float, default=100.0, help="least distance between hot spots, um")
    args = parser.parse_args()

    # Inputs
    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        check_layout(args.signoff, args.def_file, report)
        signoff_ir = report["checks"]["ir"]
        layout = read_def(args.def_file)
        power = signoff_power(args.signoff, report, layout["rails"])
        lef_pins = read_lef_pins(STD_LEF)
        if set(layout["rails"].values()) != {"POWER", "GROUND"}:
            raise ValueError(f"the layout's supply nets are {layout['rails']}, not one power and one ground net")
        rails = {}
        for net, use in layout["rails"].items():
            supply, worst = read_log(os.path.join(args.signoff, "ir", f"{net}.log"))
            rails[net] = {"use": use, "supply": supply, "worst_log": worst,
                          "pins": read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"))}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read an input: {error!r}")
        print("check_ir: FAIL (unreadable input)")
        return 1
    failures = []
    supply = max(rail["supply"] for rail in rails.values())

    # Worst drop per rail
    # A power rail drops below the supply and a ground rail rises above 0 V.
    print(f"layout {args.def_file}, sign-off power {power:.2f} mW, supply {supply:.3f} V, "
          f"figures at {POWER_SCALE} times that power")
    for net, rail in rails.items():
        worst = None
        for inst, pins in rail["pins"].items():
            for x, y, volts in pins:
                drop = rail["supply"] - volts if rail["use"] == "POWER" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, inst, x, y)
        rail["drop"] = {inst: max(rail["supply"] - v if rail["use"] == "POWER" else v for _, _, v in pins)
                        for inst, pins in rail["pins"].items()}
        drop, inst, x, y = worst
        scaled = POWER_SCALE * drop
        word = "drop" if rail["use"] == "POWER" else "rise"
        print(f"{net} worst {word} {1000 * drop:.2f} mV at sign-off's power, {1000 * scaled:.2f} mV "
              f"({100 * scaled / supply:.3f}%) scaled, at {inst} ({x:.1f}, {y:.1f}) um, "
              f"limit {1000 * RAIL_LIMIT * supply:.1f} mV ({100 * RAIL_LIMIT:.0f}%)")
        if abs(drop - rail["worst_log"]) * 1000 > AGREEMENT_MV:
            failures.append(f"{net}: worst {word} {1000 * drop:.3f} mV from the pins, but the analysis log gives "
                            f"{1000 * rail['worst_log']:.3f} mV")
        if scaled > RAIL_LIMIT * supply:
            failures.append(f"{net} {word} {100 * scaled / supply:.3f}% at 1.25 times the power, limit {100 * RAIL_LIMIT:.0f}%")
        for spot_drop, spot_inst, spot_x, spot_y in hot_spots(rail["use"], rail["supply"], rail["pins"], args.worst, args.apart):
            print(f"  {1000 * POWER_SCALE * spot_drop:6.2f} mV  {spot_inst} at ({spot_x:.0f}, {spot_y:.0f})")
    item_text = " ".join(item.get("text", "") for item in signoff_ir["items"])
    print(f"sign-off's ir check: {signoff_ir['status']}, {item_text[:160]}")

    # Clock-tree cells
    cells, ports = clock_cells(layout, lef_pins)
    if not cells:
        failures.append("no clock-tree cell found from the clock ports")
    power_rail = next(net for net, rail in rails.items() if rail["use"] == "POWER")
    ground_rail = next(net for net, rail in rails.items() if rail["use"] == "GROUND")
    totals = []
    missing = []
    for inst, master in cells.items():
        if inst not in rails[power_rail]["drop"] or inst not in rails[ground_rail]["drop"]:
            missing.append(inst)
            continue
        total = POWER_SCALE * (rails[power_rail]["drop"][inst] + rails[ground_rail]["drop"][inst])
        x, y, _ = rails[power_rail]["pins"][inst][0]
        totals.append((total, inst, master, x, y))
    if missing:
        failures.append(f"{len(missing)} clock-tree cells have no supply pin in the IR files, such as {missing[0]}")
    totals.sort(reverse=True)
    kinds = {}
    for _, master in cells.items():
        kind = re.match(r"sg13g2_([a-z]+)", master)[1]
        kinds[kind] = kinds.get(kind, 0) + 1
    over = [entry for entry in totals if entry[0] > CLOCK_CELL_LIMIT * supply]
    print(f"clock-tree cells from {ports} clock ports: {len(cells)} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    if totals:
        print(f"worst {power_rail} drop plus {ground_rail} rise at a clock-tree cell, scaled: {1000 * totals[0][0]:.2f} mV "
              f"({100 * totals[0][0] / supply:.3f}%), limit {1000 * CLOCK_CELL_LIMIT * supply:.1f} mV "
              f"({100 * CLOCK_CELL_LIMIT:.1f}%), {len(over)} cells over it")
    for total, inst, master, x, y in totals[:args.worst]:
        print(f"  {1000 * total:6.2f} mV  {inst} {master} at ({x:.0f}, {y:.0f})")
    if over:
        failures.append(f"{len(over)} clock-tree cells see over {100 * CLOCK_CELL_LIMIT:.1f}% at 1.25 times the power, "
                        f"worst {100 * over[0][0] / supply:.3f}% at {over[0][1]}")

    for failure in failures:
        print("FAIL", failure)
    print(f"check_ir: {'FAIL' if failures else 'PASS'} ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
