#!/usr/bin/env python3
"""Clock skew and insertion delay by corner and mode, and the lead of the SRAM clock pins on the registers."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM_DIR = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# Limits (Truss-LSE requirements, Targets)
SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 3.0

# Corners as sign-off names them. The kit's SRAM views have no -40 C corner, so the fast
# corner takes their -55 C view.
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
    "typ_1p20V_25C": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
}
MODES = ["func", "shift", "mbist"]
CLOCKS = ["clk_core", "clk_pix"]
BUFFERS = "sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*"
SESSION_SECONDS = 1800
BACKSLASH = "\\"


def run_session(args, corner, mode, spef, sdc):
    std_lib, sram_corner = CORNERS[corner]
    out_file = os.path.join(args.out, f"{corner}.{mode}.tsv")
    log_file = os.path.join(args.out, f"{corner}.{mode}.log")
    if os.path.exists(out_file):
        os.remove(out_file)
    lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{SRAM_DIR}/lef/{name}.lef" for name in SRAMS]
    libs = [f"{PLATFORM}/lib/{std_lib}"] + [f"{SRAM_DIR}/lib/{name}_{sram_corner}.lib" for name in SRAMS]
    for path in lefs + libs + [args.def_file, sdc]:
        if not os.path.isfile(path):
            return corner, mode, None, f"missing input {path}"
    env = dict(os.environ, CLOCK_LEFS=" ".join(lefs), CLOCK_LIBS=" ".join(libs), CLOCK_DEF=os.path.abspath(args.def_file),
               CLOCK_ROOT=ROOT, CLOCK_SPEF=spef, CLOCK_RC=f"{PLATFORM}/setRC.tcl", CLOCK_CORNER=corner,
               CLOCK_MODE=mode, CLOCK_SDC=sdc, CLOCK_OUT=os.path.abspath(out_file), CLOCK_BUFFERS=BUFFERS)
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts/clock_tree.tcl")]
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return corner, mode, None, f"timing session timed out after {SESSION_SECONDS} s ({log_file})"
    except OSError as error:
        return corner, mode, None, f"timing session did not start: {error}"
    text = open(log_file).read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        return corner, mode, None, f"timing session failed with exit {result.returncode} ({log_file})"
    if not os.path.isfile(out_file):
        return corner, mode, None, f"timing session wrote no sinks ({log_file})"
    lines = open(out_file).read().splitlines()
    if not lines or lines[-1] != "# end":
        return corner, mode, None, f"sink list {out_file} is cut short"
    return corner, mode, lines[1:-1], None


def parse_sinks(lines, where):
    sinks = []
    for number, line in enumerate(lines, 2):
        fields = line.split("\t")
        if len(fields) != 11:
            raise ValueError(f"{where} line {number}: {len(fields)} fields, not 11")
        clock, kind, pin, late, early, x, y, inversions, master, path, gate = fields
        if path not in ("on", "off", "-") or gate not in ("open", "gated", "off", "-"):
            raise ValueError(f"{where} line {number}: path {path!r} and gate {gate!r} are no known states")
        sinks.append({
            "clock": clock, "kind": kind, "pin": pin, "master": master,
            "late": None if late == "none" else float(late), "early": None if early == "none" else float(early),
            "x": float(x), "y": float(y), "inversions": int(inversions), "path": path, "gate": gate,
        })
    return sinks


def macro_clock_pins():
    pins = {}
    for name in SRAMS:
        text = open(f"{SRAM_DIR}/lef/{name}.lef").read()
        pins[name] = sorted(set(re.findall(r"^\s*PIN\s+(\S*CLK)\s*$", text, re.M)))
    return pins


def layout_macros(def_file):
    macros = {}
    with open(def_file) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*- (\S+) (RM_IHPSG13\S+)", line)):
                macros[match[1]] = match[2]
    return macros


def judge(sinks, corner, mode, expected_macro_pins, failures, figures, report):
    for sink in sinks:
        if sink["kind"] == "unreached":
            failures.append(f"{corner} {mode}: register clock pin {sink['pin']} is not reached from a clock port")
        elif sink["kind"] == "other":
            failures.append(f"{corner} {mode}: clock {sink['clock']} reaches {sink['pin']} ({sink['master']}), "
                            "which is no register, clock gate or SRAM clock pin")
        elif sink["path"] == "on" and sink["late"] is None:
            failures.append(f"{corner} {mode}: no clock arrival at {sink['pin']}")
        elif sink["path"] == "off" and sink["late"] is not None:
            failures.append(f"{corner} {mode}: clock arrives at {sink['pin']}, whose path the case analysis holds off")
    found_macro_pins = {sink["pin"] for sink in sinks if sink["kind"] == "macro"}
    missing = sorted(expected_macro_pins - found_macro_pins)
    if missing:
        failures.append(f"{corner} {mode}: {len(missing)} SRAM clock pins get no clock, such as {missing[0]}")

    for clock in CLOCKS:
        own = [s for s in sinks if s["clock"] == clock]
        timed = [s for s in own if s["kind"] in ("register", "gate", "macro") and s["path"] == "on"
                 and s["late"] is not None]
        registers = [s for s in timed if s["kind"] == "register"]
        if not registers:
            failures.append(f"{corner} {mode}: clock {clock} reaches no register")
            continue
        leaves = [s for s in timed if s["kind"] != "gate"]
        macros = [s for s in timed if s["kind"] == "macro"]
        latest = max(timed, key=lambda s: s["late"])
        first_leaf = min(leaves, key=lambda s: s["late"])
        last_leaf = max(leaves, key=lambda s: s["late"])
        skew = last_leaf["late"] - first_leaf["late"]
        mean = sum(s["late"] for s in registers) / len(registers)
        last_register = max(s["late"] for s in registers)
        earliest_macro = min(macros, key=lambda s: s["late"], default=None)
        gates = [s for s in own if s["kind"] == "gate"]
        row = {"corner": corner, "mode": mode, "clock": clock, "sinks": len(timed),
               "off": sum(1 for s in own if s["path"] == "off"),
               "register": len(registers), "macro": len(macros),
               "open": sum(1 for s in gates if s["gate"] == "open"),
               "gated": sum(1 for s in gates if s["gate"] == "gated"),
               "gate_off": sum(1 for s in gates if s["gate"] == "off"),
               "insertion": latest["late"], "skew": skew,
               "register_skew": last_register - min(s["late"] for s in registers),
               "all_skew": latest["late"] - min(s["late"] for s in timed), "mean": mean,
               "lead": None if earliest_macro is None else mean - earliest_macro["late"],
               "lead_room": SKEW_LIMIT_NS - (last_register - mean),
               "ocv_spread": latest["late"] - min(s["early"] for s in timed)}
        figures.append(row)

        if latest["late"] >= INSERTION_LIMIT_NS:
            failures.append(f"{corner} {mode} {clock}: insertion delay {latest['late']:.3f} ns at {latest['pin']}, "
                            f"limit {INSERTION_LIMIT_NS} ns")
        # The skew limit holds over the leaves: register and SRAM clock pins. A clock gate's clock
        # pin is a node inside the tree, reached early on purpose so that the registers behind it
        # line up with the rest, so it is reported but not judged. The SRAM pins' lead on the
        # register mean is designed useful skew, so it counts here and nowhere else.
        if skew >= SKEW_LIMIT_NS:
            failures.append(f"{corner} {mode} {clock}: skew {skew:.3f} ns over registers and SRAM pins "
                            f"({first_leaf['pin']} to {last_leaf['pin']}), limit {SKEW_LIMIT_NS} ns")

        ranked = sorted(timed, key=lambda s: s["late"])
        groups = [("latest", ranked[:-6:-1]), ("earliest", ranked[:5]),
                  ("sram", sorted(macros, key=lambda s: s["late"])[:4])]
        report.append(f"{corner} {mode} {clock}, register mean {mean:.3f} ns")
        for label, group in groups:
            for sink in group:
                report.append(f"  {label:8s} {sink['late']:8.3f} ns  {sink['kind']:8s} {sink['pin']} "
                              f"at ({sink['x']:.0f}, {sink['y']:.0f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder, for parasitics/CORNER.spef")
    parser.add_argument("--out", required=True, help="folder for the sink lists and logs")
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "constraints"),
                        help="folder of the mode SDCs (MODE.sdc) that the release signs off with")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"], choices=sorted(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--estimate", action="store_true",
                        help="estimate wires from placement instead of the SPEF, for an unrouted layout")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Inputs
    if not os.path.isfile(args.def_file):
        print(f"FAIL cannot read the layout {args.def_file}")
        print("check_clock_tree: FAIL (missing input)")
        return 1
    sdcs = {mode: os.path.abspath(os.path.join(args.sdc_dir, f"{mode}.sdc")) for mode in args.modes}
    for mode, sdc in sdcs.items():
        if not os.path.isfile(sdc):
            failures.append(f"no constraints for {mode}: {sdc} is missing")
    if not args.estimate and not failures:
        try:
            inputs = json.load(open(os.path.join(args.signoff, "report.json")))["inputs"]
            digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
            if digest not in inputs.values():
                failures.append(f"the sign-off run in {args.signoff} judged another layout than {args.def_file}")
            for mode, sdc in sdcs.items():
                if hashlib.sha256(open(sdc, "rb").read()).hexdigest() not in inputs.values():
                    failures.append(f"the sign-off run in {args.signoff} timed {mode} with another SDC than {sdc}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"cannot read the sign-off run's report: {error!r}")
    spefs = {}
    for corner in args.corners:
        if args.estimate:
            spefs[corner] = "estimate"
            continue
        spef = os.path.abspath(os.path.join(args.signoff, "parasitics", f"{corner}.spef"))
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            failures.append(f"no parasitics for {corner}: {spef} is missing or empty")
        spefs[corner] = spef
    if failures:
        for failure in failures:
            print("FAIL", failure)
        print("check_clock_tree: FAIL (missing or mismatched input)")
        return 1
    expected_pins = macro_clock_pins()
    macros = layout_macros(args.def_file)
    if len(macros) != 23:
        failures.append(f"the layout holds {len(macros)} SRAMs, not 23")
    # Timing names carry no DEF escapes
    expected_macro_pins = {f"{name.replace(BACKSLASH, '')}/{pin}"
                           for name, master in macros.items() for pin in expected_pins.get(master, [])}

    # Timing sessions
    figures, report = [], []
    jobs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        results = list(pool.map(lambda job: run_session(args, job[0], job[1], spefs[job[0]], sdcs[job[1]]), jobs))
    for corner, mode, lines, error in results:
        if error:
            failures.append(f"{corner} {mode}: {error}")
            continue
        try:
            sinks = parse_sinks(lines, f"{corner}.{mode}.tsv")
        except ValueError as error:
            failures.append(str(error))
            continue
        judge(sinks, corner, mode, expected_macro_pins, failures, figures, report)

    # Figures
    print("clock arrivals in ns over the sinks that the mode's case analysis leaves on: insertion (latest sink),")
    print("skew over register and SRAM clock pins (judged), over registers alone and over all sinks with the clock")
    print("gates, the earliest SRAM pin's lead on the register mean (a figure), the lead at which the skew would reach")
    print(f"{SKEW_LIMIT_NS} ns, and latest late against earliest early arrival; gates open, gated or off in the mode")
    print(f"{'corner':16s} {'mode':6s} {'clock':9s} {'sinks':>6s} {'off':>4s} {'macro':>5s} {'open':>4s} {'gated':>5s} "
          f"{'insert':>7s} {'skew':>6s} {'reg':>6s} {'all':>6s} {'lead':>6s} {'room':>6s} {'ocv':>6s}")
    for row in figures:
        lead = "-" if row["lead"] is None else f"{row['lead']:.3f}"
        print(f"{row['corner']:16s} {row['mode']:6s} {row['clock']:9s} {row['sinks']:6d} {row['off']:4d} "
              f"{row['macro']:5d} {row['open']:4d} {row['gated']:5d} {row['insertion']:7.3f} {row['skew']:6.3f} "
              f"{row['register_skew']:6.3f} {row['all_skew']:6.3f} {lead:>6s} {row['lead_room']:6.3f} "
              f"{row['ocv_spread']:6.3f}")
    with open(os.path.join(args.out, "figures.tsv"), "w") as table:
        keys = ["corner", "mode", "clock", "sinks", "off", "register", "macro", "open", "gated", "gate_off",
                "insertion", "skew", "register_skew", "all_skew", "mean", "lead", "lead_room", "ocv_spread"]
        table.write("\t".join(keys) + "\n")
        for row in figures:
            table.write("\t".join(f"{row[key]:.4f}" if isinstance(row[key], float) else
                                  "-" if row[key] is None else str(row[key]) for key in keys) + "\n")
    with open(os.path.join(args.out, "worst_sinks.txt"), "w") as text:
        text.write("\n".join(report) + "\n")
    for line in report[:15]:
        print(line)
    print(f"worst sinks of every case: {os.path.join(args.out, 'worst_sinks.txt')}")
    if args.estimate:
        print("note: wires estimated from placement, not the sign-off parasitics")

    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_clock_tree: {verdict} ({len(failures)} misses over {len(jobs)} corner and mode cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
