#!/usr/bin/env python3
"""Release 1.4 logic change of the pixel FIFO, in gates, on a netlist of release 1.2 or 1.3.

The change is the netlist form of eco/input_reset/rtl.patch, on the synthesized registers of
pix_fifo (prs, stop and settled are held as complements, since they reset to 1):
- the input of the s_pix_tready register's cone that takes mbist_en is tied low (high behind
  an inverter),
- a two-flop synchronizer brings the pixel domain's reset to clk_core (run),
- core_go's D becomes core_go ? D_old | run : !mbist_en & (D_old | stop & settled & run),
- pix_reset_seen's D (its complement) becomes core_go ? D_old | prs_n & run
  : stop & settled & run & !mbist_en,
- the read pointer's step takes prs_n | run where it took core_go, which only enters it
  through the drain term.

'netlist' writes the netlist with new cells. 'plan' writes the connections for the layout, made
with the spare cells of the nearest clusters and the two flops put on a chain, for
flow/truss_lse/input_reset.tcl.
"""

import argparse
import contextlib
import importlib.util
import io
import itertools
import os
import re
import sys

INSTANCE = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|[^\s(]+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\w*)_?\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# New logic: name, cluster group, kind (spare cell kind), pins. Nets in braces are filled in.
NEW_CELLS = [
    ("stopped", 0, "nor2", {"A": "{stop_n}", "B": "{settled_n}", "Y": "{stopped}"}),
    ("restart_n", 0, "nand2", {"A": "{stopped}", "B": "{run}", "Y": "{restart_n}"}),
    ("restart", 0, "nor2", {"A": "{restart_n}", "B": "{mbist}", "Y": "{restart}"}),
    ("old_d_n", 0, "inv", {"A": "{old_d}", "Y": "{old_d_n}"}),
    ("go_flush", 0, "a21oi", {"A1": "{old_d_n}", "A2": "{restart_n}", "B1": "{mbist}", "Y": "{go_flush}"}),
    ("run_n", 0, "inv", {"A": "{run}", "Y": "{run_n}"}),
    ("go_run", 0, "nand2", {"A": "{old_d_n}", "B": "{run_n}", "Y": "{go_run}"}),
    ("go_mux", 0, "mux2", {"A0": "{go_flush}", "A1": "{go_run}", "S": "{go}", "X": "{new_d}"}),
    ("drain_on", 1, "nor2", {"A": "{prs_n}", "B": "{run}", "Y": "{drain_on}"}),
    ("drain_keep", 1, "inv", {"A": "{drain_on}", "Y": "{drain_keep}"}),
    ("seen_hold_n", 1, "a21oi", {"A1": "{prs_n}", "A2": "{run}", "B1": "{old_prs_d}", "Y": "{seen_hold_n}"}),
    ("seen_hold", 1, "inv", {"A": "{seen_hold_n}", "Y": "{seen_hold}"}),
    ("seen_mux", 1, "mux2", {"A0": "{restart}", "A1": "{seen_hold}", "S": "{go}", "X": "{new_prs_d}"}),
]
# The synchronizer goes with group 0
SYNC_FLOPS = [
    ("u_pix_fifo.u_run_sync.stage1$_DFF_PN0_", {"D": "{rst_pix}", "RESET_B": "{keep}", "Q": "{sync1}"}),
    ("u_pix_fifo.u_run_sync.stage2$_DFF_PN0_", {"D": "{sync1}", "RESET_B": "{keep}", "Q": "{run}"}),
]
NETLIST_CELLS = {"inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
                 "a21oi": "sg13g2_a21oi_1", "mux2": "sg13g2_mux2_1"}
FANOUT_LIMIT = 8
NEW_NETS = ["stopped", "restart_n", "restart", "old_d_n", "go_flush", "run_n", "go_run", "new_d", "drain_on",
            "drain_keep", "seen_hold_n", "seen_hold", "new_prs_d", "sync1", "run", "tie", "tie_high"]


def bare(name):
    return name.strip().lstrip("\\")


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", bare(name))


def inverted(name):
    """A register that resets to 1 holds its complement, since every flop of the netlist resets to 0."""
    match = re.search(r"\$_DFFE?_P[PN]([01])", name)
    if not match:
        raise LookupError(f"no reset value in the name of {name}")
    return match[1] == "1"


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name = match[1], bare(match[2])
            pins = {pin: bare(net) for pin, net in PIN.findall(match[3]) if net.strip()}
            self.cells[name] = (cell, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = set()
        for match in re.finditer(r"\boutput\s+(?:\[[^]]*\]\s*)?([^;]+);", text):
            self.outputs |= {bare(name) for name in match[1].split(",")}
        self.by_base = {}
        for name, (cell, _, _) in self.cells.items():
            if "df" in cell:
                self.by_base.setdefault(base(name), []).append(name)

    def register(self, base_name):
        names = self.by_base.get(base_name, [])
        if len(names) != 1:
            raise LookupError(f"{len(names)} registers named {base_name}")
        return names[0]

    def pin_net(self, inst, pin):
        net = self.cells[inst][1].get(pin)
        if not net:
            raise LookupError(f"{inst} has no net on {pin}")
        return net

    def output_net(self, inst):
        pins = self.cells[inst][1]
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                return pins[pin]
        return None

    def endpoints(self, net, seen=None):
        """Register, macro and port pins that a net reaches through logic."""
        seen = set() if seen is None else seen
        found = set()
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst][0]
            if "df" in cell or cell.startswith("RM_") or "lgcp" in cell:
                found.add((inst, pin))
            elif inst not in seen:
                seen.add(inst)
                out = self.output_net(inst)
                if out:
                    found |= self.endpoints(out, seen)
        if re.sub(r"\[\d+\]$", "", net) in self.outputs:
            found.add(("port", net))
        return found

    def exclusive_loads(self, net, wanted, inverted=False):
        """Load pins, through buffers and inverters, whose whole fan-out ends in the wanted
        endpoints, each with the parity of the inverters passed."""
        pins = []
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst][0]
            if "df" in cell or cell.startswith("RM_"):
                continue
            ends = self.endpoints(self.output_net(inst) or "", {inst})
            if ends and ends <= wanted:
                pins.append((inst, pin, inverted))
            elif ends & wanted:
                if TRANSPARENT.match(cell):
                    pins += self.exclusive_loads(self.output_net(inst), wanted, inverted)
                elif INVERTER.match(cell):
                    pins += self.exclusive_loads(self.output_net(inst), wanted, not inverted)
                else:
                    raise LookupError(f"{inst} ({cell}) on {net} feeds both the changed and other logic")
        return pins


def analyse(netlist):
    go = netlist.register("u_pix_fifo.core_go")
    prs = netlist.register("u_pix_fifo.pix_reset_seen")
    stop = netlist.register("u_pix_fifo.u_stop_sync.stage2")
    settled = netlist.register("u_pix_fifo.pix_stop_settled")
    tready = netlist.register("u_pix_fifo.s_pix_tready")
    pix_stop = netlist.register("u_pix_fifo.pix_stop")
    rd_gray = [netlist.register(f"u_pix_fifo.rd_gray[{bit}]") for bit in range(5)]
    for register, complement in ((go, False), (prs, True), (stop, True), (settled, True)):
        if inverted(register) != complement:
            raise LookupError(f"{register} does not hold the polarity that the change is drawn for")
    nets = {
        "go": netlist.pin_net(go, "Q"), "old_d": netlist.pin_net(go, "D"),
        "prs_n": netlist.pin_net(prs, "Q"), "old_prs_d": netlist.pin_net(prs, "D"), "stop_n": netlist.pin_net(stop, "Q"),
        "settled_n": netlist.pin_net(settled, "Q"), "rst_pix": netlist.pin_net(pix_stop, "RESET_B"),
        "keep": netlist.pin_net(settled, "RESET_B"), "clk": netlist.pin_net(go, "CLK"),
    }
    tie_pins = netlist.exclusive_loads("mbist_en", {(tready, "D")})
    drain_pins = netlist.exclusive_loads(nets["go"], {(flop, "D") for flop in rd_gray})
    if any(inverted for _, _, inverted in drain_pins):
        raise LookupError("core_go reaches the read pointer's step through an inverter")
    drain_pins = [(inst, pin) for inst, pin, _ in drain_pins]
    if len(tie_pins) != 1:
        raise LookupError(f"{len(tie_pins)} mbist_en inputs only in the s_pix_tready cone")
    if not drain_pins:
        raise LookupError("no core_go input only in the read pointer's cone")
    # The new logic takes mbist_en where the tied input took it, or from the port behind an inverter
    nets["mbist"] = "mbist_en" if tie_pins[0][2] else netlist.pin_net(*tie_pins[0][:2])
    return {"go": go, "prs": prs, "nets": nets, "tie_pins": tie_pins, "drain_pins": drain_pins}


def write_netlist(netlist, found, path, source):
    nets = dict(found["nets"])
    for name in NEW_NETS:
        nets[name] = f"input_reset_{name}"
    text = netlist.text

    def escaped(net):
        return f"\\{net} " if re.search(r"[^\w]", net) else net

    # Pin changes, last instance in the text first so that earlier spans stay valid
    changes = {}
    for inst, pin, inverted in found["tie_pins"]:
        changes.setdefault(inst, []).append((pin, nets["tie_high"] if inverted else nets["tie"]))
    for inst, pin in found["drain_pins"]:
        changes.setdefault(inst, []).append((pin, nets["drain_keep"]))
    changes.setdefault(found["go"], []).append(("D", nets["new_d"]))
    changes.setdefault(found["prs"], []).append(("D", nets["new_prs_d"]))
    for inst in sorted(changes, key=lambda name: -netlist.cells[name][2][0]):
        start, end = netlist.cells[inst][2]
        statement = text[start:end]
        for pin, net in changes[inst]:
            statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, f".{pin}({escaped(net)})", statement)
            if count != 1:
                raise LookupError(f"{inst}/{pin} found {count} times")
        text = text[:start] + statement + text[end:]

    cells = [f"  sg13g2_tielo input_reset_gate_tie (\n    .L_LO({nets['tie']})\n  );\n",
             f"  sg13g2_tiehi input_reset_gate_tie_high (\n    .L_HI({nets['tie_high']})\n  );\n"]
    for name, _, kind, pins in NEW_CELLS:
        body = ",\n".join(f"    .{pin}({escaped(net.format(**nets))})" for pin, net in pins.items())
        cells.append(f"  {NETLIST_CELLS[kind]} input_reset_gate_{name} (\n{body}\n  );\n")
    for name, pins in SYNC_FLOPS:
        body = ",\n".join(f"    .{pin}({escaped(net.format(**nets))})" for pin, net in pins.items())
        cells.append(f"  sg13g2_dfrbpq_1 {escaped(name)}(\n    .CLK({escaped(nets['clk'])}),\n{body}\n  );\n")
    first_wire = re.search(r"\n\s*wire\s", text)
    last = text.rindex("endmodule")
    if not first_wire or last < first_wire.start():
        raise LookupError("no wire declarations before endmodule")
    text = text[:last] + "".join(cells) + text[last:]
    wires = "".join(f"  wire input_reset_{name};\n" for name in NEW_NETS)
    text = text[:first_wire.start() + 1] + wires + text[first_wire.start() + 1:]
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/input_reset_edit.py from {source}: the release 1.4 pixel FIFO change\n")
        out.write(text)


def load_spare_check():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")
    spec = importlib.util.spec_from_file_location("check_spares", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_components(def_path, names):
    """Centres in um of the named components of a DEF."""
    wanted = set(names)
    places = {}
    units = 1000
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and bare(match[1].replace("\\", "")) in wanted:
                places[bare(match[1].replace("\\", ""))] = (int(match[3]) / units, int(match[4]) / units)
    return places


def read_chains(netlist_path):
    """The clk_core chains (0 to 14) of a layout netlist, each flop's name as the netlist has it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_netlist.py")
    spec = importlib.util.spec_from_file_location("gate_netlist", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    layout = module.Netlist(netlist_path)
    return {index: [bare(name) for name in layout.chain(index)[0]] for index in range(15)}


def write_plan(netlist, found, spares_path, def_path, path, reach, netlist_path, avoid=()):
    clusters = {}
    with open(spares_path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kind = re.sub(r"_\d+$", "", row["cell"].replace("sg13g2_", ""))
            clusters.setdefault(row["cluster"], []).append((row["instance"], kind, float(row["x_um"]), float(row["y_um"])))
    if any(inverted for _, _, inverted in found["tie_pins"]):
        raise LookupError("mbist_en reaches the s_pix_tready cone through an inverter, which no spare tie serves")
    anchors = read_components(def_path, [found["go"]] + [inst for inst, _, _ in found["tie_pins"]])
    go_x, go_y = anchors[found["go"]]
    tie_x, tie_y = anchors[found["tie_pins"][0][0]]

    # Each group of cells goes to a cluster that has them all, the synchronizer's group to one
    # whose flops lie near its gates. The pair nearest to core_go is taken among those that leave
    # every logic cell within reach of a complete cluster, as the spare check judges it.
    candidates = []
    for group in sorted({group for _, group, _, _ in NEW_CELLS}):
        kinds = {}
        for _, cell_group, kind, _ in NEW_CELLS:
            if cell_group == group:
                kinds[kind] = kinds.get(kind, 0) + 1
        if group == 0:
            kinds["sdfrbpq"] = len(SYNC_FLOPS)
            kinds["buf"] = 1
        found_clusters = []
        for number, members in clusters.items():
            if number in avoid:
                continue
            gates = [(x, y) for _, kind, x, y in members if kind not in ("sdfrbpq", "tielo")]
            centre = (sum(x for x, _ in gates) / len(gates), sum(y for _, y in gates) / len(gates))
            flops = [(x, y) for _, kind, x, y in members if kind == "sdfrbpq"]
            if group == 0 and any(abs(x - centre[0]) + abs(y - centre[1]) > reach for x, y in flops):
                continue
            if any(sum(1 for _, k, _, _ in members if k == kind) < count for kind, count in kinds.items()):
                continue
            found_clusters.append((abs(centre[0] - go_x) + abs(centre[1] - go_y), number, members))
        candidates.append(sorted(found_clusters)[:8])
    spare_check = load_spare_check()
    layout = spare_check.Layout(def_path)
    cells = spare_check.read_lef(os.path.expandvars(spare_check.STD_LEF))
    chosen = None
    rejected = []
    for pair in sorted(itertools.product(*candidates), key=lambda pair: sum(entry[0] for entry in pair)):
        numbers = [entry[1] for entry in pair]
        if len(set(numbers)) < len(numbers):
            continue
        taken = {instance for entry in pair for instance, kind, _, _ in entry[2] if kind != "tielo"}
        failures = []
        with contextlib.redirect_stdout(io.StringIO()):
            spare_check.check(layout, cells, None, failures, taken)
        far = [failure for failure in failures if "from a complete cluster" in failure]
        if not far:
            chosen = list(pair)
            break
        rejected.append(f"# clusters {', '.join(numbers)} not taken: {far[0]}")
    if chosen is None:
        raise LookupError("every pair of spare clusters leaves logic cells out of reach")

    # Nearest tie cell to the tied input
    ties = [(abs(x - tie_x) + abs(y - tie_y), instance) for members_all in clusters.values()
            for instance, kind, x, y in members_all if kind == "tielo"]
    tie_distance, tie_cell = min(ties)

    nets = dict(found["nets"])
    for name in NEW_NETS:
        nets[name] = f"input_reset_{name}"
    lines = rejected + [f"# group {group}: cluster {number}, {distance:.1f} um from core_go" for group, (distance, number, _) in enumerate(chosen)]
    lines.append(f"# tie {tie_cell}, {tie_distance:.1f} um from the tied input")
    lines.append(f"tie\t{tie_cell}")
    for inst, pin, _ in found["tie_pins"]:
        lines.append(f"tie_pin\t{inst}\t{pin}\t{nets['mbist']}")
    for inst, pin in found["drain_pins"]:
        lines.append(f"connect\t{inst}\t{pin}\t{nets['drain_keep']}")
    lines.append(f"connect\t{found['go']}\tD\t{nets['new_d']}")
    lines.append(f"connect\t{found['prs']}\tD\t{nets['new_prs_d']}")
    taken = []
    for _, _, members in chosen:
        free = {}
        for instance, kind, _, _ in sorted(members):
            free.setdefault(kind, []).append(instance)
        taken.append(free)
    used = []
    for name, group, kind, pins in NEW_CELLS:
        cell = taken[group][kind].pop(0)
        used.append(cell)
        lines.append(f"cell\t{cell}\t{name}")
        for pin, net in pins.items():
            lines.append(f"connect\t{cell}\t{pin}\t{net.format(**nets)}")
    flops = []
    for name, pins in SYNC_FLOPS:
        cell = taken[0]["sdfrbpq"].pop(0)
        used.append(cell)
        flops.append(cell)
        lines.append(f"rename\t{cell}\t{name}")
        for pin, net in pins.items():
            lines.append(f"connect\t{name}\t{pin}\t{net.format(**nets)}")

    # Scan: the two flops go into a clk_core chain ahead of its scan flop nearest to them, on a
    # chain that stays within the longest chain's length
    chains = read_chains(netlist_path)
    longest = max(len(order) for order in chains.values())
    places = read_components(def_path, [name for order in chains.values() for name in order] + flops)
    centre_x = sum(places[name][0] for name in flops) / len(flops)
    centre_y = sum(places[name][1] for name in flops) / len(flops)
    ahead = min((abs(places[name][0] - centre_x) + abs(places[name][1] - centre_y), index, name)
                for index, order in chains.items() if len(order) + len(SYNC_FLOPS) <= longest for name in order)
    distance, index, follower = ahead
    lines.append(f"# chain {index}: {len(chains[index])} flops, {len(chains[index]) + len(SYNC_FLOPS)} with the synchronizer "
                 f"(longest {longest}), ahead of {follower}, {distance:.1f} um away")
    shift_in = netlist.pin_net(follower, "SCD")

    # The scan enable is the follower's, through group 0's spare buffer, so that its net takes one
    # load more, within the Liberty's fanout limit of 8
    shift_enable = netlist.pin_net(follower, "SCE")
    if len(netlist.loads.get(shift_enable, [])) + 1 > FANOUT_LIMIT:
        raise LookupError(f"the scan enable net {shift_enable} of {follower} has no room for one more load")
    buffer = taken[0]["buf"].pop(0)
    used.append(buffer)
    lines.append(f"# scan enable {shift_enable} of {follower}, {len(netlist.loads[shift_enable])} loads before, through {buffer}")
    lines.append(f"cell\t{buffer}\tscan_enable")
    lines.append(f"connect\t{buffer}\tA\t{shift_enable}")
    lines.append(f"connect\t{buffer}\tX\tinput_reset_scan_enable")
    names = [name for name, _ in SYNC_FLOPS]
    lines.append(f"connect\t{names[0]}\tSCD\t{shift_in}")
    lines.append(f"connect\t{names[1]}\tSCD\t{nets['sync1']}")
    lines.append(f"connect\t{follower}\tSCD\t{nets['run']}")
    for name in names:
        lines.append(f"connect\t{name}\tSCE\tinput_reset_scan_enable")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return [number for _, number, _ in chosen], used


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["netlist", "plan"])
    parser.add_argument("netlist", help="netlist of release 1.2 (synthesized) or 1.3 (layout)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="plan: the spare list of the layout")
    parser.add_argument("--def", dest="def_path", help="plan: the layout's DEF")
    parser.add_argument("--avoid", help="plan: clusters not to take, by number, comma-separated")
    parser.add_argument("--reach", type=float, default=40.0, help="plan: largest distance of a used spare flop from its cluster's gates (um)")
    args = parser.parse_args()
    try:
        netlist = Netlist(open(args.netlist).read())
        found = analyse(netlist)
        print(f"input_reset_edit: tied {' '.join(f'{i}/{p} ' + ('high' if v else 'low') for i, p, v in found['tie_pins'])}; "
              f"drain term at {' '.join(f'{i}/{p}' for i, p in found['drain_pins'])}")
        if args.mode == "netlist":
            write_netlist(netlist, found, args.out, args.netlist)
            print(f"input_reset_edit: {len(NEW_CELLS) + len(SYNC_FLOPS) + 1} cells added, {args.out}")
        else:
            if not args.spares or not args.def_path:
                parser.error("plan needs --spares and --def")
            numbers, used = write_plan(netlist, found, args.spares, args.def_path, args.out, args.reach, args.netlist,
                                       args.avoid.split(",") if args.avoid else ())
            print(f"input_reset_edit: clusters {', '.join(numbers)}, {len(used)} spare cells, {args.out}")
    except (OSError, LookupError, KeyError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
