#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py
# Four-state reset check of fxu_top in Icarus
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
TESTBENCH = "scripts/fxu_xcheck_tb.sv"
TOP = "fxu_xcheck_tb"

CONTROL_OUTPUTS = [
    "rx_ready", "tx_valid", "probe_ready", "probe_frontier_done", "probe_mode_dense",
    "kill_slots", "kill_closed", "parent_valid", "apb_ready", "apb_slverr",
]

# ============================================================================
# Tool output
# ============================================================================

# Icarus lines that are known and harmless. The sensitivity note means a
# process wakes on every bit of a vector, which costs time, not accuracy.
COMPILE_NOTES = [
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '[^']+'\)\.$"),
    re.compile(r"^\S+:\d+: warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$"),
]

COMPILER_SITE = re.compile(r"^(?P<file>[^:\s]+):(?P<line>\d+): (?P<text>.*)$")
CONSTANT_INDEX = re.compile(r"A reference to a net or variable \(`(?P<name>\w+)'\) is not allowed in a constant expression\.")

SIM_LINES = {
    "info": re.compile(r"^XCHECK INFO (?P<text>.*)$"),
    "count": re.compile(r"^XCHECK COUNT (?P<name>\w+) (?P<value>\d+)$"),
    "x": re.compile(r"^XCHECK X (?P<window>reset|run) (?P<time>\d+) cycle (?P<cycle>\d+) (?P<name>.+?) = (?P<value>\S+)$"),
    "total": re.compile(r"^XCHECK XTOTAL (?P<count>\d+) (?P<name>.+)$"),
    "fail": re.compile(r"^XCHECK FAIL (?P<time>\d+) (?P<text>.*)$"),
    "pass": re.compile(r"^XCHECK PASS$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
    "assertion": re.compile(r"^ERROR: (?P<file>\S+):(?P<line>\d+): ?(?P<text>.*)$"),
    "scope": re.compile(r"^\s+Time: (?P<time>\d+)\s+Scope: (?P<scope>\S+)$"),
}

WIDTHS = {
    "rx_ready": 1, "tx_valid": 1, "probe_ready": 1, "probe_frontier_done": 1, "probe_mode_dense": 1,
    "kill_slots": 64, "kill_closed": 64, "parent_valid": 8, "apb_ready": 1, "apb_slverr": 1,
}

REQUIRED_COUNTS = [
    "core_cycles", "apb_cycles", "tx_beats", "parent_beats", "kill_slots_pulses",
    "kill_closed_pulses", "frontier_done_cycles", "apb_accesses", "apb_errors", "x_events",
]


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    print("run:", " ".join(str(part) for part in command), flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"tool not found: {command[0]} ({error})")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {timeout} s")
    seconds = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    print(f"     exit {result.returncode} after {seconds:.1f} s, output in {log}", flush=True)
    return result.returncode, (result.stdout + result.stderr).splitlines()


# ============================================================================
# Inputs
# ============================================================================

def design_files(design_path):
    if not design_path.is_file():
        raise CheckError(f"missing design file {design_path}")
    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{design_path} could not be read ({error})")
    if design.get("top") != "fxu_top":
        raise CheckError(f"{design_path}: top is {design.get('top')!r}, expected 'fxu_top'")
    base = design_path.parent
    files = [(base / name).resolve() for name in design.get("files", [])]
    if not files:
        raise CheckError(f"{design_path}: empty file list")
    return files


def require_files(files):
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing input files: " + ", ".join(missing))


# ============================================================================
# Diagnosis of constructs that Icarus rejects
# ============================================================================

def packed_declaration(source_lines, name):
    pattern = re.compile(r"^\s*(?:input|output)?\s*logic\s+((?:\[[^\]]+\]\s*){2,})" + re.escape(name) + r"\b")
    for number, text in enumerate(source_lines, 1):
        found = pattern.search(text)
        if found:
            return number, "logic " + re.sub(r"\s+", "", found.group(1))
    return None, None


def diagnose_constant_index(path, line_number, variable):
    """Name the array that a loop variable indexes in an outer packed dimension."""
    try:
        source_lines = path.read_text().splitlines()
    except OSError:
        return None
    if not 0 < line_number <= len(source_lines):
        return None
    text = source_lines[line_number - 1]
    index = re.compile(r"(\w+)\s*\[[^\[\]]*\b" + re.escape(variable) + r"\b[^\[\]]*\]\s*\[")
    for found in index.finditer(text):
        name = found.group(1)
        declared_at, declaration = packed_declaration(source_lines, name)
        if declaration:
            return name, declared_at, declaration
    return None


def display_path(text):
    path = Path(text)
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return text


# Errors that Icarus adds at a site it has already rejected, and the empty
# process left behind in that file
FOLLOW_ON = [
    "Array index expressions must be constant here.",
    "Concatenation/replication may not have zero width in this context.",
    "Unable to elaborate condition expression.",
]
NO_SENSITIVITY = "always_comb process has no sensitivities."
ERROR_TOTAL = re.compile(r"^\d+ error\(s\) during elaboration\.$")


def report_compile_failure(lines):
    sites = {}
    for text in lines:
        found = COMPILER_SITE.match(text)
        constant = CONSTANT_INDEX.search(text)
        if not (found and constant):
            continue
        path = Path(found.group("file"))
        line_number = int(found.group("line"))
        diagnosis = diagnose_constant_index(path if path.is_absolute() else ROOT / path,
                                            line_number, constant.group("name"))
        if diagnosis:
            sites[(display_path(found.group("file")), line_number)] = (constant.group("name"),) + diagnosis

    site_files = {site[0] for site in sites}
    unexplained = []
    for text in lines:
        if not text.strip() or any(note.match(text) for note in COMPILE_NOTES) or ERROR_TOTAL.match(text):
            continue
        found = COMPILER_SITE.match(text)
        if found:
            site = (display_path(found.group("file")), int(found.group("line")))
            message = found.group("text")
            if site in sites and (CONSTANT_INDEX.search(message) or any(item in message for item in FOLLOW_ON)):
                continue
            if site[0] in site_files and message.endswith(NO_SENSITIVITY):
                continue
            text = f"{site[0]}:{site[1]}: {message}"
        if text not in unexplained:
            unexplained.append(text)

    if sites:
        print()
        print("Icarus rejects a variable index into an outer dimension of a multi-dimensional packed")
        print("array when a further select follows, as in x[i][j] or x[i][a +: w] on logic [A][B] x.")
        print()
        print(f"{'Site':<28} {'Index':<15} {'Array':<19} Declaration")
        for (file_name, line_number), (variable, name, declared_at, declaration) in sorted(sites.items()):
            site = f"{file_name}:{line_number}"
            print(f"{site:<28} {variable:<15} {name:<19} {declaration}, line {declared_at}")
        print(f"{len(sites)} sites in {len(site_files)} files")
    if unexplained:
        print()
        print("Other compiler messages:")
        for text in unexplained[:40]:
            print("  " + text)
        if len(unexplained) > 40:
            print(f"  ... {len(unexplained) - 40} more")
    return sites, unexplained


def check_compile_output(lines):
    unknown = [text for text in lines if text.strip() and not any(note.match(text) for note in COMPILE_NOTES)]
    if unknown:
        for text in unknown[:20]:
            print("  unexpected compiler message: " + text)
        raise CheckError(f"{len(unknown)} compiler messages not recognised as harmless")


# ============================================================================
# Front ends
# ============================================================================

def elaborate(files, work, timeout):
    """Elaborate the RTL with the synthesis frontend into a netlist of processes."""
    netlist = work / "fxu_top_elaborated.v"
    models = " ".join(str(ROOT / model) for model in MODELS)
    script = "; ".join([
        f"read_verilog -sv -lib {models}",
        "read_slang --keep-hierarchy --top fxu_top " + " ".join(str(path) for path in files),
        "hierarchy -check -top fxu_top",
        "proc",
        "opt_clean",
        "check -assert",
        f"write_verilog -noattr {netlist}",
    ])
    code, lines = run(["yosys", "-q", "-p", script], work / "elaborate.log", timeout)
    if code != 0:
        for text in lines[-20:]:
            print("  " + text)
        raise CheckError("yosys elaboration failed")
    if not netlist.is_file():
        raise CheckError(f"yosys wrote no {netlist}")
    return [netlist]


# ============================================================================
# Simulation output
# ============================================================================

def trim(value, width):
    """Hex of a zero-extended vector, cut to the output's own width."""
    digits = (width + 3) // 4
    if width > 1 and len(value) > digits:
        return value[-digits:]
    return value


def judge_simulation(lines):
    counts = {}
    x_samples = []
    totals = {}
    untallied = []
    failures = []
    assertions = []
    passed = False
    unparsed = []
    for text in lines:
        kind = next((name for name, pattern in SIM_LINES.items() if pattern.match(text)), None)
        if kind is None:
            unparsed.append(text)
            continue
        found = SIM_LINES[kind].match(text)
        if kind == "info":
            print("  " + found.group("text"))
        elif kind == "count":
            counts[found.group("name")] = int(found.group("value"))
        elif kind == "x":
            x_samples.append(found.groupdict())
        elif kind == "total":
            totals[found.group("name")] = int(found.group("count"))
        elif kind == "fail":
            failures.append(found.group("text"))
        elif kind == "assertion":
            assertions.append([f"{found.group('file')}:{found.group('line')}", "", ""])
        elif kind == "scope" and assertions:
            assertions[-1][1:] = [found.group("time"), found.group("scope")]
        elif kind == "pass":
            passed = True

    if counts:
        print()
        print(f"{'Figure':<24} {'Value':>8}")
        for name in REQUIRED_COUNTS:
            if name in counts:
                print(f"{name:<24} {counts[name]:>8}")

    if x_samples:
        print()
        print(f"{'Output':<22} {'Samples':>8}  {'First':<6} {'Cycle':>6} {'Time ps':>9}  Value")
        for name, count in totals.items():
            first = next((sample for sample in x_samples if sample["name"] == name), None)
            if first is None:
                print(f"{name:<22} {count:>8}  (no sample printed)")
                continue
            print(f"{name:<22} {count:>8}  {first['window']:<6} {first['cycle']:>6} {first['time']:>9}  "
                  f"{trim(first['value'], WIDTHS.get(name.split()[0], 0))}")
        for name in sorted({sample["name"] for sample in x_samples} - set(totals)):
            untallied.append(name)

    problems = list(failures)
    if assertions:
        print()
        print(f"{'Failed assertion or error':<40} {'Time ps':>9}  Scope")
        for site, time_ps, scope in assertions[:20]:
            print(f"{display_path(site.split(':')[0]) + ':' + site.split(':')[1]:<40} {time_ps:>9}  {scope}")
        problems.append(f"{len(assertions)} assertions failed")
    if untallied:
        problems.append("unknown samples without a total: " + ", ".join(untallied))
    if unparsed:
        for text in unparsed[:20]:
            print("  unparsed line: " + text)
        problems.append(f"{len(unparsed)} simulator lines not understood")
    missing = [name for name in REQUIRED_COUNTS if name not in counts]
    if missing:
        problems.append("simulation ended without its summary (" + ", ".join(missing) + ")")
    if not passed and not problems:
        problems.append("simulation ended without XCHECK PASS")
    if passed and (x_samples or failures or assertions):
        problems.append("XCHECK PASS printed alongside failures")
    return problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of fxu_top")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--frontend", choices=["rtl", "elaborated"], default="rtl",
                        help="rtl: Icarus compiles the RTL; elaborated: Yosys-slang elaborates it first")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--idle-cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = args.work / args.frontend
    try:
        files = design_files(args.design.resolve())
        models = [ROOT / model for model in MODELS]
        testbench = ROOT / TESTBENCH
        require_files(files + models + [testbench])
        for tool in ("iverilog", "vvp") + (("yosys",) if args.frontend == "elaborated" else ()):
            if shutil.which(tool) is None:
                raise CheckError(f"tool not found on PATH: {tool}")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        print(f"design file: {args.design}")
        print(f"front end:   {args.frontend}")
        print("read:")
        for path in files + models + [testbench]:
            print(f"  {path}")
        print("checked outputs: " + ", ".join(CONTROL_OUTPUTS))
        print("data outputs, checked while their valid is high: tx_data, tx_source, tx_index, tx_parity,")
        print("  tx_sparse, tx_last, parent_child, parent_vertex, parent_found (per lane), apb_rdata")
        print("not checked: scan_out (chain data)")
        print()

        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
        print("simulator: " + (version[0] if version else "iverilog, version unknown"))

        design_sources = elaborate(files, work, args.timeout) if args.frontend == "elaborated" else files
        image = work / "fxu_xcheck.vvp"
        command = ["iverilog", "-g2012", "-o", image, "-s", TOP, testbench] + design_sources + models
        code, lines = run(command, work / "compile.log", args.timeout)
        if code != 0:
            sites, unexplained = report_compile_failure(lines)
            if sites:
                raise CheckError(f"Icarus cannot compile the design: {len(sites)} sites of an unsupported construct"
                                 + (f" and {len(unexplained)} other messages" if unexplained else ""))
            raise CheckError("Icarus cannot compile the design")
        check_compile_output(lines)

        code, lines = run(["vvp", "-n", image, f"+idle_cycles={args.idle_cycles}"],
                          work / "simulate.log", args.timeout)
        problems = judge_simulation(lines)
        if code != 0:
            problems.append(f"vvp exited with {code}")
        if problems:
            raise CheckError("; ".join(problems))
    except CheckError as error:
        print()
        print(f"XCHECK FAIL: {error}")
        return 1

    print()
    print("XCHECK PASS: no checked output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
