#!/usr/bin/env python3
"""Probes of the 48 SRAM memory-enable pins and their scan_en hold gates, for the gate-level shift-hold bench."""
import argparse
import itertools
import re
import sys

from gate_netlist import INVERTING_CELLS, PASS_CELLS, Netlist, NetlistError

ENABLE_PINS = ("A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN")
MACROS = 23
PINS = 48

# Gates that can hold a pin low, with their output pin and function. The function is written
# so that it reads both as Python and, with the operators swapped, as SystemVerilog.
HOLD_GATES = {
    "sg13g2_a21oi": ("Y", "not ((A1 and A2) or B1)"),
    "sg13g2_nor2": ("Y", "not (A or B)"),
    "sg13g2_nor2b": ("Y", "not (A or not B_N)"),
    "sg13g2_nor3": ("Y", "not (A or B or C)"),
    "sg13g2_and2": ("X", "A and B"),
    "sg13g2_and3": ("X", "A and B and C"),
}


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def scan_enable_tree(netlist):
    """Every net that carries scan_en through buffers and inverters, with its inversion."""
    tree = {}
    stack = [(netlist.resolve("scan_en"), 0)]
    while stack:
        net, inverted = stack.pop()
        if net in tree:
            if tree[net] != inverted:
                raise NetlistError(f"scan_en reaches {net} with both polarities")
            continue
        tree[net] = inverted
        for instance, pin in netlist.loads.get(net, []):
            if instance == "PORT" or pin != "A":
                continue
            cell, pins, _ = netlist.cells[instance]
            if PASS_CELLS.match(cell):
                stack.append((netlist.resolve(pins["X"]), inverted))
            elif INVERTING_CELLS.match(cell):
                stack.append((netlist.resolve(pins["Y"]), inverted ^ 1))
    return tree


def reference(net):
    # An escaped name needs the space that ends it, also inside a hierarchical name.
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def hold_gate(netlist, tree, net):
    """The hold gate behind a pin's net, through buffers, and its enable as an expression."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            return None, f"driven by {driver[1] if driver else 'nothing'}"
        instance, _ = driver
        cell, pins, _ = netlist.cells[instance]
        if PASS_CELLS.match(cell):
            net = netlist.resolve(pins["A"])
            continue
        break

    family = re.sub(r"_\d+$", "", cell)
    if family not in HOLD_GATES:
        return None, f"driven by {instance} ({cell})"
    output, function = HOLD_GATES[family]
    inputs = sorted(pin for pin in pins if pin != output)
    nets = {pin: netlist.resolve(pins[pin]) for pin in inputs}
    tapped = {pin: tree[net] for pin, net in nets.items() if net in tree}
    if not tapped:
        return None, f"driven by {instance} ({cell}), which has no input on the scan_en tree"

    # The gate holds the pin only if scan_en high forces its output low whatever the other
    # inputs do. With scan_en low its function of the other inputs is the enable.
    free = [pin for pin in inputs if pin not in tapped]
    for values in itertools.product((False, True), repeat=len(free)):
        levels = dict(zip(free, values))
        levels.update({pin: not inverted for pin, inverted in tapped.items()})
        if eval(function, {}, levels):
            return None, f"driven by {instance} ({cell}), which scan_en does not hold low"

    written = {pin: ("1'b1" if tapped[pin] else "1'b0") if pin in tapped else reference(nets[pin]) for pin in inputs}
    enable = function.replace("not ", "!").replace(" and ", " & ").replace(" or ", " | ")
    enable = re.sub(r"\b(%s)\b" % "|".join(inputs), lambda match: written[match[1]], enable)
    tap_text = ", ".join(f"{pin} on {'inverted ' if inverted else ''}scan_en" for pin, inverted in tapped.items())
    return (instance, cell, enable), tap_text


def enable_pins(netlist):
    macros = sorted((name for name, (cell, _, _) in netlist.cells.items() if cell.startswith("RM_IHPSG13_")),
                    key=natural_key)
    found = [(macro, pin, netlist.resolve(netlist.cells[macro][1][pin]))
             for macro in macros for pin in ENABLE_PINS if pin in netlist.cells[macro][1]]
    if len(macros) != MACROS or len(found) != PINS:
        raise NetlistError(f"{len(macros)} SRAM macros with {len(found)} enable pins, not {MACROS} with {PINS}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="the bench's include file")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        tree = scan_enable_tree(netlist)
        pins = enable_pins(netlist)
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    names, gates, lines = [], [], []
    held = 0
    for index, (macro, pin, net) in enumerate(pins):
        name = f"{macro.lstrip(chr(92))}/{pin}"
        sharing = [f"{load[0].lstrip(chr(92))}/{load[1]}" for load in netlist.loads.get(net, [])
                   if load[0] != "PORT" and load[1] in ENABLE_PINS and (load[0], load[1]) != (macro, pin)]
        gate, note = hold_gate(netlist, tree, net)
        if gate:
            instance, cell, enable = gate
            held += 1
            gates.append(f"{cell} {instance.lstrip(chr(92))}")
        else:
            enable = reference(net)
            gates.append("none")
        names.append(name)
        lines.append(f"  assign pin_level[{index}] = {reference(net)};\n"
                     f"  assign enable_level[{index}] = {enable};\n")
        shared = f", net shared with {', '.join(sharing)}" if sharing else ""
        print(f"{index:2d} {name}: net {net}, {gates[-1] if gate else 'no hold gate'}, {note}{shared}")

    with open(args.out, "w") as out:
        out.write(f"// Generated by scripts/shift_hold_probes.py from {args.netlist}, not edited by hand\n")
        out.write(f"  localparam int PINS = {PINS};\n")
        out.write("  localparam string PIN_NAMES [PINS] = '{\n")
        out.write(",\n".join(f'    "{name}"' for name in names) + "\n  };\n")
        out.write("  localparam string GATES [PINS] = '{\n")
        out.write(",\n".join(f'    "{gate}"' for gate in gates) + "\n  };\n")
        out.write("  wire [PINS-1:0] pin_level;\n  wire [PINS-1:0] enable_level;\n\n")
        out.writelines(lines)
    print(f"scan_en tree: {len(tree)} nets, {sum(tree.values())} of them inverted")
    print(f"hold gates found at {held} of {PINS} pins; probes in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
