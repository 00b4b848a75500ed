# ============================================================================
# test_scan_shift.py
# Shift check passes good chains and catches faulty ones
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tests"))

from scan_corrupt import MODES, corrupt, faulty_chains  # noqa: E402

# A built level can stand in for the small case: the level's netlist first,
# then those of its partitions, separated by colons.
NETLISTS = [Path(path) for path in os.environ.get("SCAN_SHIFT_NETLISTS", "").split(":") if path] \
    or [CASES / "scan_shift_small.v"]
REPORT = Path(os.environ.get("SCAN_SHIFT_REPORT", CASES / "scan_shift_small.rpt"))


def shift(work, netlists, report=REPORT):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--report", str(report), "--work", str(work)]
    for netlist in netlists:
        command += ["--netlist", str(netlist)]
    return subprocess.run(command, capture_output=True, text=True, timeout=3600)


def test_good_chains_pass(tmp_path):
    result = shift(tmp_path, NETLISTS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift: PASS" in result.stdout


EXPECTED = {
    "swap": lambda one, two: [f"FAIL chain {one[0]} ", f"carries the pattern of scan_in[{two[0]}]",
                              f"FAIL chain {two[0]} ", f"carries the pattern of scan_in[{one[0]}]"],
    "break": lambda one, two: [f"FAIL chain {one[0]} ", "broken"],
    "short": lambda one, two: [f"FAIL chain {one[0]} ", f"carries the pattern of scan_in[{two[0]}]"],
    "skip": lambda one, two: [f"follows scan_in[{one[0]}] after {one[1] - 1} cycles", "(short chain)"],
    "move": lambda one, two: [f"follows scan_in[{one[0]}] after {one[1] - 1} cycles",
                              f"follows scan_in[{two[0]}] after {two[1] + 1} cycles", "(long chain)"],
}


@pytest.mark.parametrize("mode", MODES)
def test_fault_fails(tmp_path, mode):
    good = NETLISTS[0].read_text()
    bad = tmp_path / f"{mode}.v"
    bad.write_text(corrupt(good, mode))
    result = shift(tmp_path / "work", [bad] + NETLISTS[1:])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "scan_shift: FAIL, " in result.stdout
    for line in EXPECTED[mode](*faulty_chains(good)):
        assert line in result.stdout, result.stdout


def test_kept_swapped_case_fails(tmp_path):
    result = shift(tmp_path, [CASES / "scan_shift_swapped.v"], CASES / "scan_shift_small.rpt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL chain 0 (clk): expected 4 flip-flops" in result.stdout
    assert "scan_out[0] carries the pattern of scan_in[1] after 5 cycles, inverted (swapped or shorted chains)" \
        in result.stdout


# ----------------------------------------------------------------------------
# Inputs that cannot be checked
# ----------------------------------------------------------------------------

def small_report_without(tmp_path, chain):
    lines = (CASES / "scan_shift_small.rpt").read_text().splitlines()
    report = tmp_path / "report.rpt"
    report.write_text("\n".join(line for line in lines if not line.startswith(f"{chain} ")) + "\n")
    return report


def test_missing_netlist_fails(tmp_path):
    result = shift(tmp_path, [tmp_path / "absent.v"], CASES / "scan_shift_small.rpt")
    assert result.returncode == 1
    assert "scan_shift: FAIL: netlist" in result.stdout and "cannot be read" in result.stdout


def test_report_without_chains_fails(tmp_path):
    report = tmp_path / "empty.rpt"
    report.write_text("Scan chains\n")
    result = shift(tmp_path, [CASES / "scan_shift_small.v"], report)
    assert result.returncode == 1
    assert "lists no chains" in result.stdout


def test_missing_chain_fails(tmp_path):
    result = shift(tmp_path, [CASES / "scan_shift_small.v"], small_report_without(tmp_path, 1))
    assert result.returncode == 1
    assert "no chain in the report for scan port 1" in result.stdout


def test_flip_flop_count_fails(tmp_path):
    text = (CASES / "scan_shift_small.rpt").read_text().replace("0      clk      4 ", "0      clk      3 ")
    report = tmp_path / "short.rpt"
    report.write_text(text)
    result = shift(tmp_path, [CASES / "scan_shift_small.v"], report)
    assert result.returncode == 1
    assert "the report puts 11 flip-flops on chains, the netlist holds 12" in result.stdout


def test_unknown_cell_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    netlist.write_text((CASES / "scan_shift_small.v").read_text().replace("INVx1_ASAP7_75t_R", "INVx1_MYSTERY"))
    result = shift(tmp_path / "work", [netlist], CASES / "scan_shift_small.rpt")
    assert result.returncode == 1
    assert "no simulation model for INVx1_MYSTERY" in result.stdout
