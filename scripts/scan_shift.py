#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation of every scan chain of a netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
WARM_UP = 2
PROBE = 64


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Shift a distinct pattern through every scan chain and check scan_out.")
    parser.add_argument("--netlist", action="append", required=True, help="the level first, then its partitions")
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", default=str(ROOT / "tb" / "models"))
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--margin", type=int, default=100, help="cycles shifted past the longest chain")
    parser.add_argument("--timeout", type=int, default=3000)
    return parser.parse_args()


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{what} {path} cannot be read ({error})")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    for line in read_text(path, "chain report").splitlines():
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) < 3 or not fields[2].isdigit():
            raise Failure(f"chain report {path}: line '{line.strip()}' has no length")
        index = int(fields[0])
        if index in chains:
            raise Failure(f"chain report {path}: chain {index} is listed twice")
        chains[index] = {"clock": fields[1], "length": int(fields[2])}
    if not chains:
        raise Failure(f"chain report {path} lists no chains")
    return chains


def read_netlist(path):
    """Modules of a written netlist: ports and (master, empty port list) per instance."""
    modules = {}
    current = None
    for number, line in enumerate(read_text(path, "netlist").splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("module "):
            name = stripped.split()[1].split("(")[0]
            current = modules.setdefault(name, {"ports": {}, "instances": []})
            continue
        if current is None:
            continue
        if stripped == "endmodule":
            current = None
            continue
        port = PORT.match(line)
        if port:
            direction, high, low, name = port.groups()
            current["ports"][name] = (direction, int(high) - int(low) + 1 if high is not None else 0)
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            current["instances"].append((instance.group(1), instance.group(3).strip().startswith(")")))
    if not modules:
        raise Failure(f"netlist {path} holds no module")
    return modules


def count_scan_flops(modules, name, cache=None):
    cache = {} if cache is None else cache
    if name not in cache:
        total = 0
        for master, _ in modules[name]["instances"]:
            if SCAN_MASTER.match(master):
                total += 1
            elif master in modules:
                total += count_scan_flops(modules, master, cache)
        cache[name] = total
    return cache[name]


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def cell_models(options, work, modules):
    """Kit cells as Verilog from the Liberty functions, with stubs for physical-only cells."""
    yosys = shutil.which("yosys")
    if yosys is None:
        raise Failure("yosys is not on PATH")
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted(Path(options.liberty_dir).glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise Failure(f"no {group} {flavour} Liberty in {options.liberty_dir}")
            libraries.append(found[-1])
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {work / 'cells.v'}\n"
    (work / "cells.ys").write_text(script)
    result = subprocess.run([yosys, "-q", "-s", str(work / "cells.ys")], capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        raise Failure(f"yosys could not turn the Liberty into models: {result.stderr.strip()[-400:]}")

    models = Path(options.models).resolve()
    sources = [work / "cells.v"] + sorted(models.glob("*.sv")) + sorted(models.glob("*.v"))
    defined = set(modules)
    for source in sources:
        defined.update(re.findall(r"^\s*module\s+([\w$]+)", read_text(source, "model"), re.M))

    stubs = []
    for module in modules.values():
        for master, empty in module["instances"]:
            if master in defined:
                continue
            if not empty:
                raise Failure(f"no simulation model for {master}")
            stubs.append(f"module {master}();\nendmodule\n")
            defined.add(master)
    (work / "stubs.v").write_text("".join(stubs))
    return sources + [work / "stubs.v"]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def patterns(chains, width, cycles):
    """One pseudo-random stream per chain, seeded by the chain index."""
    streams = {}
    for index in range(width):
        generator = random.Random(f"scan chain {index}")
        streams[index] = "".join(generator.choice("01") for _ in range(cycles)) if index in chains else "0" * cycles
    return streams


def testbench(top, ports, clocks, width, cycles):
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in_drive)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out_seen)")
        elif direction == "input":
            connections.append(f".{name}({max(size, 1)}'b0)")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in_drive = {width}'b0;",
        f"  wire [{width - 1}:0] scan_out_seen;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    log = $fopen("response.txt", "w");',
        f"    repeat ({WARM_UP}) begin",
        "      #5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5;",
        '      $fdisplay(log, "%b", scan_out_seen);',
        "      scan_in_drive = stimulus[cycle];",
        "      #5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(options, work, sources, top, ports, chains, width, cycles, streams):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    clocks = {chain["clock"] for chain in chains.values()}
    missing = sorted(clock for clock in clocks if ports.get(clock, ("",))[0] != "input")
    if missing:
        raise Failure(f"chain clock {', '.join(missing)} is not an input of {top}")
    (work / "scan_shift_tb.v").write_text(testbench(top, ports, clocks, width, cycles))
    rows = ["".join(streams[index][cycle] for index in reversed(range(width))) for cycle in range(cycles)]
    (work / "stimulus.mem").write_text("\n".join(rows) + "\n")

    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       *map(str, sources), str(work / "scan_shift_tb.v")]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=options.timeout, cwd=work)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"iverilog failed, see {work / 'compile.log'}: {result.stderr.strip()[-400:]}")
    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True,
                            timeout=options.timeout, cwd=work)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"vvp failed, see {work / 'simulation.log'}")

    lines = read_text(work / "response.txt", "simulation response").split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise Failure(f"the simulation wrote {len(lines)} responses, expected {cycles} of {width} bits")
    return {index: "".join(line[width - 1 - index] for line in lines) for index in range(width)}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def explain(index, length, response, streams, cycles):
    """What the tail of one scan_out carries: which scan_in, how late, inverted or not."""
    probe = response[cycles - PROBE:]
    if any(bit not in "01" for bit in probe):
        return "is unknown or floating at the end of the shift (broken chain)"
    found = []
    for source, stream in streams.items():
        for inverted, target in ((False, probe), (True, invert(probe))):
            start = stream.find(target)
            while start >= 0:
                found.append((source, cycles - PROBE - start, inverted))
                start = stream.find(target, start + 1)
    if not found:
        return "carries no scan_in pattern (broken or driven by logic)"
    source, delay, inverted = found[0]
    state = "inverted" if inverted else "true"
    if source != index:
        return f"carries the pattern of scan_in[{source}] after {delay} cycles, {state} (swapped or shorted chains)"
    if delay < length:
        return f"follows scan_in[{index}] after {delay} cycles, {state} (short chain)"
    if delay > length:
        return f"follows scan_in[{index}] after {delay} cycles, {state} (long chain)"
    return f"follows scan_in[{index}] after {delay} cycles, {state} (wrong inversion)"


def compare(chains, streams, responses, cycles):
    failures = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        expected = streams[index][:cycles - length]
        if length % 2:
            expected = invert(expected)
        seen = responses[index][length:]
        if seen == expected:
            print(f"PASS chain {index} ({chain['clock']}): {length} flip-flops, scan_out[{index}] follows "
                  f"scan_in[{index}] after {length} cycles, {'inverted' if length % 2 else 'true'}")
            continue
        wrong = sum(1 for a, b in zip(seen, expected) if a != b)
        story = explain(index, length, responses[index], streams, cycles)
        failures.append(index)
        print(f"FAIL chain {index} ({chain['clock']}): expected {length} flip-flops, {wrong} of {len(expected)} "
              f"bits wrong, scan_out[{index}] {story}")
    return failures


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        chains = read_report(options.report)
        netlists = [read_netlist(path) for path in options.netlist]
        modules = {}
        for netlist in netlists:
            modules.update(netlist)
        top = next(iter(netlists[0]))
        ports = modules[top]["ports"]

        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise Failure(f"{top} has no port {name}")
        width = ports["scan_in"][1] or 1
        if ports["scan_out"][1] != ports["scan_in"][1]:
            raise Failure(f"{top} has {width} scan_in bits and {ports['scan_out'][1] or 1} scan_out bits")
        missing = sorted(set(range(width)) - set(chains))
        if missing:
            raise Failure(f"no chain in the report for scan port {', '.join(map(str, missing))}")
        extra = sorted(set(chains) - set(range(width)))
        if extra:
            raise Failure(f"chain {', '.join(map(str, extra))} of the report has no scan port in {top}")

        flops = count_scan_flops(modules, top)
        listed = sum(chain["length"] for chain in chains.values())
        if listed != flops:
            raise Failure(f"the report puts {listed} flip-flops on chains, the netlist holds {flops}")

        sources = cell_models(options, work, modules) + [Path(path).resolve() for path in options.netlist]
        cycles = max(chain["length"] for chain in chains.values()) + options.margin
        streams = patterns(chains, width, cycles)
        responses = simulate(options, work, sources, top, ports, chains, width, cycles, streams)
        failures = compare(chains, streams, responses, cycles)
    except Failure as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL: {error.cmd[0]} ran past {error.timeout} s")
        sys.exit(1)

    seconds = time.monotonic() - started
    lengths = [chain["length"] for chain in chains.values()]
    if failures:
        print(f"scan_shift: FAIL, {len(failures)} of {len(chains)} chains ({seconds:.0f} s)")
        sys.exit(1)
    print(f"scan_shift: PASS, {len(chains)} chains, {flops} flip-flops, lengths {min(lengths)} to "
          f"{max(lengths)}, {cycles} shift cycles ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
