# ============================================================================
# test_bench_runs.py
# Bench runs for SRAM power-up content and spread rate
# ============================================================================

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BUILD = Path(os.environ.get("BUILD", ROOT / "build")) / "bench_runs"
THREADS = os.environ.get("THREADS", "4")
SEEDS = (1, 2, 3)


def build(name, sram_model):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on PATH, so the bench cannot be built"
    design = json.loads((ROOT / "design.json").read_text())
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / path) for path in design["files"]]
    files += [str(sram_model), str(ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"), str(ROOT / "tb" / "fxu_tb.sv")]
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "fxu_tb", "-j", THREADS,
               "-Mdir", str(folder), "-o", "fxu_tb", *files]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return folder / "fxu_tb"


def run(binary, *plusargs):
    command = [str(binary), *plusargs, "+period_ns=0.888"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    return lines[-1] if lines else "", result.stdout


@pytest.fixture(scope="module")
def bench():
    return build("bench", ROOT / "tb" / "models" / "fakeram_256x64.sv")


@pytest.fixture(scope="module")
def bench_sweep_lost():
    return build("sweep_lost", CASES / "fakeram_sweep_lost.sv")


# Tests that share a build folder are kept on one worker under pytest-xdist
# (--dist loadgroup), because two workers would build into it at once.
ON_BENCH = pytest.mark.xdist_group("bench")
ON_SWEEP_LOST = pytest.mark.xdist_group("sweep_lost")


# ----------------------------------------------------------------------------
# Reset sweep of random power-up content
# ----------------------------------------------------------------------------

@ON_BENCH
@pytest.mark.parametrize("seed", SEEDS)
def test_reset_sweeps_random_content(bench, seed):
    last, output = run(bench, "+test=reset_core", f"+sram_seed={seed}")
    assert last == "BENCH PASS", output[-4000:]


@ON_SWEEP_LOST
def test_lost_sweep_gives_false_parents(bench_sweep_lost):
    last, output = run(bench_sweep_lost, "+test=reset_core", f"+sram_seed={SEEDS[0]}")
    assert last.startswith("BENCH FAIL"), output[-4000:]
    assert "found 0, seen" in output and "found 1" in output, output[-4000:]


# ----------------------------------------------------------------------------
# Probe rate without bank conflicts
# ----------------------------------------------------------------------------

# Bundles without bank conflicts are taken one a cycle, as the three
# lane-buffer credits allow
@ON_BENCH
def test_spread_rate(bench):
    last, output = run(bench, "+test=spread")
    figures = [line for line in output.splitlines() if line.startswith("FIGURE spread_probes_per_cycle")]
    assert figures, output[-4000:]
    assert last == "BENCH PASS", "\n".join(figures) + "\n" + output[-4000:]
