#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py
# Flat setup and hold of the top across slices
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"

RESULT = re.compile(r"^FLAT (?P<kind>[A-Z]+) ?(?P<rest>.*)$")

# Filler and tap cells have no Liberty view, so the netlist reader makes
# them black boxes. They carry no signal, so only that warning, and only
# for those masters, is counted instead of failing the check.
PHYSICAL_ONLY = re.compile(r"^Warning 198: .* module (?P<master>(FILLER|TAPCELL)\w*_ASAP7_75t_\w+) not found\.")


class CheckError(Exception):
    pass


def parse_number(text):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"not a number: {text!r}")


# ============================================================================
# One corner
# ============================================================================

def run_corner(corner, args, work):
    report = work / f"flat_{corner}.rpt"
    log = work / f"flat_{corner}.log"
    environment = dict(os.environ,
                       CORNER=corner,
                       FLOW_HOME=str(args.flow_home),
                       TOP_DESIGN=args.top_design,
                       SLICE_MASTER=args.slice_master,
                       TOP_NETLIST=str(args.top_netlist),
                       SLICE_NETLIST=str(args.slice_netlist),
                       SDC=str(args.sdc),
                       TOP_SPEF=str(args.top_spef or ""),
                       SLICE_SPEF=str(args.slice_spef or ""),
                       PATH_COUNT=str(args.paths),
                       REPORT=str(report))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL)]
    print(f"run: CORNER={corner} " + " ".join(command), flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"tool not found: {args.sta}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: sta did not finish within {args.timeout} s")
    seconds = time.monotonic() - start
    lines = (result.stdout + result.stderr).splitlines()
    log.write_text("\n".join(lines) + "\n")
    print(f"     exit {result.returncode} after {seconds:.0f} s, log {log}, paths in {report}", flush=True)

    outcome = {"corner": corner, "read": [], "slack": {}, "paths": {"setup": [], "hold": []},
               "annotation": None, "parasitics": True, "derate": False, "done": False, "seconds": seconds,
               "physical_only": 0}
    problems = []
    for text in lines:
        found = RESULT.match(text)
        if not found:
            if PHYSICAL_ONLY.match(text):
                outcome["physical_only"] += 1
            elif re.match(r"^(Warning|Error)\b", text):
                problems.append(f"{corner}: sta {text}")
            elif text.strip():
                problems.append(f"{corner}: unparsed line: {text}")
            continue
        kind, fields = found.group("kind"), found.group("rest").split()
        if kind == "ERROR":
            problems.append(f"{corner}: sta error: " + found.group("rest"))
        elif kind == "CORNER":
            outcome["tag"] = fields[1]
        elif kind == "READ":
            outcome["read"].append(" ".join(fields))
        elif kind == "SLICES":
            outcome["slices"] = fields[1:]
            if int(fields[0]) != args.slices:
                problems.append(f"{corner}: {fields[0]} instances of {args.slice_master}, expected {args.slices}")
        elif kind == "INSTANCES":
            outcome["instances"] = int(fields[0])
        elif kind == "DERATE":
            outcome["derate"] = True
        elif kind == "PARASITICS":
            outcome["parasitics"] = False
        elif kind == "ANNOTATION":
            if len(fields) != 6:
                problems.append(f"{corner}: unparsed line: {text}")
            else:
                outcome["annotation"] = (int(fields[1]), int(fields[3]), int(fields[5]))
        elif kind == "SLACK":
            outcome["slack"][fields[0]] = (parse_number(fields[2]), parse_number(fields[4]))
        elif kind == "BOUNDARY":
            outcome["boundary_pins"] = int(fields[1])
        elif kind == "PATH":
            outcome["paths"][fields[0]].append((parse_number(fields[1]), fields[2], fields[3]))
        elif kind == "PATHS":
            pass
        elif kind == "DONE":
            outcome["done"] = True
        else:
            problems.append(f"{corner}: unparsed line: {text}")

    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")
    if not outcome["done"] and not problems:
        problems.append("sta ended before its last result")
    return outcome, problems


# ============================================================================
# Report
# ============================================================================

def describe(outcome):
    corner = outcome["corner"]
    print()
    print(f"Corner {corner} ({outcome.get('tag', '?')}), {outcome['seconds']:.0f} s")
    for item in outcome["read"]:
        if not item.startswith("liberty"):
            print("  read " + item)
    libraries = [Path(item.split()[1]).name for item in outcome["read"] if item.startswith("liberty")]
    print(f"  read {len(libraries)} Liberty files:")
    for start in range(0, len(libraries), 3):
        print("    " + "  ".join(libraries[start:start + 3]))
    if "instances" in outcome:
        print(f"  {outcome['instances']} instances, slices {' '.join(outcome.get('slices', []))}, "
              f"{outcome.get('boundary_pins', 0)} slice pins")
    if outcome["physical_only"]:
        print(f"  {outcome['physical_only']} filler and tap masters read as black boxes (no Liberty view)")
    if outcome["derate"]:
        print("  SRAM cell delays derated 0.90 early and 1.10 late")
    if not outcome["parasitics"]:
        print("  NO PARASITICS READ: wire delays and wire loads are zero")
    elif outcome["annotation"] is not None:
        unannotated, partial, loadless = outcome["annotation"]
        print(f"  unannotated drivers {unannotated} ({loadless} of them drive no load), "
              f"partially annotated drivers {partial}")

    if outcome["slack"]:
        print()
        print(f"  {'Check':<6} {'Worst slack ps':>15} {'TNS ps':>15}")
        for check in ("setup", "hold"):
            if check in outcome["slack"]:
                worst, total = outcome["slack"][check]
                print(f"  {check:<6} {format_time(worst):>15} {format_time(total):>15}")

    for check in ("setup", "hold"):
        paths = outcome["paths"][check]
        if not paths:
            continue
        print()
        print(f"  Worst {check} paths through slice pins")
        print(f"  {'Slack ps':>10}  Startpoint -> endpoint")
        for slack, start, end in paths:
            print(f"  {format_time(slack):>10}  {start} -> {end}")


def format_time(value):
    return "none" if value is None else f"{value:.2f}"


def judge(outcome):
    problems = []
    for check, (worst, total) in outcome["slack"].items():
        if worst is not None and worst < 0:
            problems.append(f"{outcome['corner']}: negative {check} slack {worst:.2f} ps (TNS {total:.2f} ps)")
    for check in ("setup", "hold"):
        if check not in outcome["slack"]:
            problems.append(f"{outcome['corner']}: no {check} slack reported")
    if outcome["parasitics"]:
        if outcome["annotation"] is None:
            problems.append(f"{outcome['corner']}: no annotation figures")
        else:
            unannotated, partial, loadless = outcome["annotation"]
            if unannotated - loadless or partial:
                problems.append(f"{outcome['corner']}: {unannotated - loadless} drivers with loads "
                                f"and without parasitics, {partial} partially annotated")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top across slice boundaries")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--slice-spef", type=Path)
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF, for netlists that are not routed yet")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "fxu_top.func.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top-design", default="fxu_top")
    parser.add_argument("--slice-master", default="fxu_slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "flat_timing")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    problems = []
    try:
        if args.no_parasitics and (args.top_spef or args.slice_spef):
            raise CheckError("--no-parasitics given together with SPEF files")
        if not args.no_parasitics and not (args.top_spef and args.slice_spef):
            raise CheckError("both a top SPEF and a slice SPEF are needed, or --no-parasitics for a trial")
        inputs = [args.top_netlist, args.slice_netlist, args.sdc, TCL]
        inputs += [path for path in (args.top_spef, args.slice_spef) if path]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise CheckError("missing input files: " + ", ".join(missing))
        if shutil.which(args.sta) is None:
            raise CheckError(f"tool not found on PATH: {args.sta}")
        args.work.mkdir(parents=True, exist_ok=True)

        print(f"top netlist   {args.top_netlist}")
        print(f"slice netlist {args.slice_netlist}, as module {args.slice_master}, {args.slices} instances expected")
        print(f"constraints   {args.sdc}")
        if args.no_parasitics:
            print("parasitics    none (trial without SPEF)")
        else:
            print(f"top SPEF      {args.top_spef}")
            print(f"slice SPEF    {args.slice_spef}, read once for every slice instance")

        outcomes = []
        for corner in args.corners:
            outcome, corner_problems = run_corner(corner, args, args.work)
            describe(outcome)
            problems += corner_problems + judge(outcome)
            outcomes.append(outcome)

        print()
        print(f"{'Corner':<7} {'Setup WNS':>11} {'Setup TNS':>14} {'Hold WNS':>10} {'Hold TNS':>12}  Parasitics")
        for outcome in outcomes:
            setup = outcome["slack"].get("setup", (None, None))
            hold = outcome["slack"].get("hold", (None, None))
            parasitics = "SPEF" if outcome["parasitics"] else "none"
            print(f"{outcome['corner']:<7} {format_time(setup[0]):>11} {format_time(setup[1]):>14} "
                  f"{format_time(hold[0]):>10} {format_time(hold[1]):>12}  {parasitics}")
    except CheckError as error:
        problems.append(str(error))

    print()
    if problems:
        for problem in problems[:40]:
            print("  " + problem)
        if len(problems) > 40:
            print(f"  ... {len(problems) - 40} more")
        print("FLAT TIMING FAIL")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
