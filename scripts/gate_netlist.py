#!/usr/bin/env python3
"""Scan chains of a truss_lse gate netlist, and faulty copies of it for the gate-level benches."""
import argparse
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_*_bist.v")
CHAINS = 16
# Spare flops of release 1.3 on purpose sit on no chain.
SPARE_PREFIX = "spare_"

# Cells that pass a chain's data on unchanged, or inverted
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|dlygate4sd\d)_\d+$")
INVERTING_CELLS = re.compile(r"sg13g2_inv_\d+$")

STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)


class NetlistError(Exception):
    pass


def output_pins():
    """Output pins of every kit cell and SRAM, read from the kit's own models."""
    outputs = {}
    files = CELL_MODELS + sorted(glob.glob(SRAM_MODELS))
    if len(files) < 2 or not all(os.path.exists(path) for path in files):
        raise NetlistError(f"kit models missing under {KIT}")
    for path in files:
        module = None
        for line in open(path, errors="replace"):
            if match := re.match(r"\s*module\s+(\w+)", line):
                module = match[1]
                outputs.setdefault(module, set())
            elif module and (match := re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)):
                outputs[module].update(name.strip() for name in match[1].split(",") if name.strip())
    return outputs


def net_name(text):
    # Escaped names keep their backslash, so that the scalar \a[0] never meets bit 0 of a bus a.
    return text.strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}       # instance -> (cell, {pin: net}, span in the text)
        self.drivers = {}     # net -> (instance, pin) or ("PORT", name)
        self.loads = {}       # net -> [(instance, pin)] or ("PORT", name)
        self.aliases = {}
        self.parse()

    def parse(self):
        outputs = output_pins()
        body = re.search(r"\bmodule\s+truss_lse\b.*?\bendmodule\b", self.text, re.S)
        if not body:
            raise NetlistError(f"{self.path}: no module truss_lse")
        position = body.start()
        ports_in, ports_out = [], []
        for statement in re.finditer(r"[^;]*;", body[0]):
            text = statement[0]
            start = position + statement.start()
            stripped = text.strip().rstrip(";")
            keyword = stripped.split(None, 1)[0] if stripped else ""
            if keyword in ("module", "wire", "reg", ""):
                continue
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", stripped)
                names = [match[5]] if not match[2] else [
                    f"{match[5]}[{bit}]" for bit in range(int(match[4]), int(match[3]) + 1)]
                (ports_in if keyword == "input" else ports_out).extend(names)
                continue
            if keyword == "assign":
                match = ASSIGN.match(stripped)
                if not match:
                    raise NetlistError(f"{self.path}: assignment not understood: {stripped[:120]}")
                self.aliases[net_name(match[1])] = net_name(match[2])
                continue
            if keyword == "endmodule":
                continue
            match = STATEMENT.match(stripped)
            if not match:
                raise NetlistError(f"{self.path}: statement not understood: {stripped[:120]}")
            cell, instance, pins = match[1], net_name(match[2]), match[3]
            if cell not in outputs:
                raise NetlistError(f"{self.path}: {instance} is a {cell}, which has no kit model")
            connections = {}
            for pin in PIN.finditer(pins):
                if pin[2] and not pin[2].startswith("{"):
                    connections[pin[1]] = net_name(pin[2])
            self.cells[instance] = (cell, connections, (start, start + len(text)))
            for pin, net in connections.items():
                if pin in outputs[cell]:
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in ports_in:
            self.drivers[port] = ("PORT", port)
        for port in ports_out:
            self.loads.setdefault(self.resolve(port), []).append(("PORT", port))
        for alias, net in self.aliases.items():
            self.loads.setdefault(self.resolve(net), []).extend(self.loads.pop(alias, []))
        if not self.cells:
            raise NetlistError(f"{self.path}: no cells")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def scan_flops(self):
        return sorted(name for name, (cell, pins, _) in self.cells.items() if "SCD" in pins or cell.startswith("sg13g2_sdf"))

    def reach(self, net):
        """Loads reached from a net through buffers and inverters, with the inversion parity."""
        found = []
        stack = [(self.resolve(net), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PORT":
                    found.append(("PORT", pin, inverted))
                    continue
                cell, pins, _ = self.cells[instance]
                if PASS_CELLS.match(cell) and pin == "A":
                    stack.append((self.resolve(pins.get("X", "")), inverted))
                elif INVERTING_CELLS.match(cell) and pin == "A":
                    stack.append((self.resolve(pins.get("Y", "")), inverted ^ 1))
                elif pin == "SCD":
                    found.append((instance, pin, inverted))
        return found

    def chain(self, index):
        """Flops of one chain in shift order, and the chain's inversion parity."""
        order = []
        parity = 0
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        while True:
            reached = self.reach(net)
            flops = [(name, inverted) for name, pin, inverted in reached if pin == "SCD"]
            ports = [(pin, inverted) for name, pin, inverted in reached if name == "PORT" and pin.startswith("scan_out")]
            if len(flops) + len(ports) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                names = [name for name, _ in flops] + [port for port, _ in ports]
                raise NetlistError(f"chain {index}: after {where} the chain reaches {names or 'nothing'}")
            if ports:
                if ports[0][0] != end:
                    raise NetlistError(f"chain {index} ends on {ports[0][0]}")
                return order, parity ^ ports[0][1]
            name, inverted = flops[0]
            if name in order:
                raise NetlistError(f"chain {index} loops at {name}")
            order.append(name)
            parity ^= inverted
            net = self.cells[name][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no Q net")

    def driver_flop(self, port):
        """The flop behind an output port, through buffers and inverters."""
        net = self.resolve(port)
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PORT":
                raise NetlistError(f"{port}: no cell drives it")
            instance, pin = driver
            cell, pins, _ = self.cells[instance]
            if PASS_CELLS.match(cell) or INVERTING_CELLS.match(cell):
                net = self.resolve(pins["A"])
            elif "RESET_B" in pins:
                return instance
            else:
                raise NetlistError(f"{port} is driven by {instance} ({cell}), not a flop with a reset")

    def reconnect(self, edits):
        """A copy of the text with pins of some instances moved to other nets."""
        text = self.text
        for instance, pin, net in sorted(edits, key=lambda edit: -self.cells[edit[0]][2][0]):
            start, end = self.cells[instance][2]
            statement = text[start:end]
            written = f"{net} " if net.startswith("\\") else net
            changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^()\s]*)\s*\)" % pin,
                                     lambda match: f".{pin}({written})", statement)
            if count != 1:
                raise NetlistError(f"{instance}: pin {pin} not found once")
            text = text[:start] + changed + text[end:]
        return text


def write_chains(netlist, plusargs, report):
    spares = [name for name in netlist.scan_flops() if name.lstrip("\\").startswith(SPARE_PREFIX)]
    flops = sorted(set(netlist.scan_flops()) - set(spares))
    chains = [netlist.chain(index) for index in range(CHAINS)]
    on_chains = [name for order, _ in chains for name in order]
    chained_spares = sorted(set(spares) & set(on_chains))
    if chained_spares:
        raise NetlistError(f"{len(chained_spares)} spare flops are on a chain, {chained_spares[0]} first")
    missing = sorted(set(flops) - set(on_chains))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops besides the spares are on no chain, {missing[0]} first")
    if len(on_chains) != len(set(on_chains)):
        raise NetlistError("a flop is on two chains")
    with open(plusargs, "w") as out:
        for index, (order, parity) in enumerate(chains):
            out.write(f"+chain_length_{index}={len(order)}\n+chain_inverted_{index}={parity}\n")
    with open(report, "w") as out:
        out.write(f"netlist {netlist.path}\nscan flops {len(flops)}\nspare flops {len(spares)}\n")
        for index, (order, parity) in enumerate(chains):
            out.write(f"chain {index} length {len(order)} inverted {parity} first {order[0]} last {order[-1]}\n")
        for index, (order, _) in enumerate(chains):
            for position, name in enumerate(order):
                out.write(f"{index} {position} {name}\n")
    for index, (order, parity) in enumerate(chains):
        print(f"chain {index:2d}: {len(order)} flops" + (", inverted" if parity else ""))
    print(f"scan flops: {len(flops)}, all on chains, and {len(spares)} spare flops set apart")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", nargs=2, metavar=("PLUSARGS", "REPORT"),
                        help="trace the 16 chains and write their lengths as plusargs")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="copy with the middle flop of CHAIN taking its shift data from a tie cell")
    parser.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                        help="copy with the shift inputs of two flops on two chains exchanged")
    parser.add_argument("--unchain", type=int, metavar="CHAIN",
                        help="copy with the middle flop of CHAIN taken off it: the next flop takes its shift data "
                             "and its own SCD takes its Q")
    parser.add_argument("--unreset", metavar="PORT",
                        help="copy with the reset pin of the flop behind PORT tied inactive")
    parser.add_argument("--out", help="the faulty copy")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        edits = []
        if args.chains:
            write_chains(netlist, *args.chains)
        if args.cut is not None:
            order, _ = netlist.chain(args.cut)
            victim = order[len(order) // 2]
            ties = [pins["L_HI"] for cell, pins, _ in netlist.cells.values() if cell == "sg13g2_tiehi" and "L_HI" in pins]
            if not ties:
                raise NetlistError("no tie-high cell to take the cut input")
            edits.append((victim, "SCD", ties[0]))
            print(f"fault: chain {args.cut} cut before {victim} (position {len(order) // 2}), SCD tied high")
        if args.swap:
            first, second = (netlist.chain(index)[0] for index in args.swap)
            a, b = first[len(first) // 3], second[2 * len(second) // 3]
            a_net, b_net = netlist.cells[a][1]["SCD"], netlist.cells[b][1]["SCD"]
            edits += [(a, "SCD", b_net), (b, "SCD", a_net)]
            print(f"fault: shift inputs of {a} (chain {args.swap[0]}, position {len(first) // 3}) and "
                  f"{b} (chain {args.swap[1]}, position {2 * len(second) // 3}) exchanged")
        if args.unchain is not None:
            order, _ = netlist.chain(args.unchain)
            position = len(order) // 2
            victim, follower = order[position], order[position + 1]
            victim_pins = netlist.cells[victim][1]
            if "Q" not in victim_pins:
                raise NetlistError(f"{victim} has no Q net")
            edits += [(follower, "SCD", victim_pins["SCD"]), (victim, "SCD", victim_pins["Q"])]
            print(f"fault: {victim} (chain {args.unchain}, position {position}) taken off its chain, "
                  f"{follower} takes its shift data and its SCD takes its own Q")
        if args.unreset:
            victim = netlist.driver_flop(args.unreset)
            ties = [pins["L_HI"] for cell, pins, _ in netlist.cells.values() if cell == "sg13g2_tiehi" and "L_HI" in pins]
            if not ties:
                raise NetlistError("no tie-high cell to hold the reset pin")
            edits.append((victim, "RESET_B", ties[0]))
            print(f"fault: RESET_B of {victim}, which drives {args.unreset}, tied high")
        if edits:
            if not args.out:
                raise NetlistError("a faulty copy needs --out")
            with open(args.out, "w") as out:
                out.write(netlist.reconnect(edits))
            print(f"faulty copy: {args.out}")
        elif not args.chains:
            parser.error("nothing to do")
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
