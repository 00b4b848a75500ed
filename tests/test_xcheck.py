# ============================================================================
# test_xcheck.py
# Four-state reset check catches a missing reset
# ============================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "xcheck.py"

sys.path.insert(0, str(ROOT / "scripts"))

import xcheck  # noqa: E402

# The mode register of the mode controller, whose reset sets sparse mode
MUTATED_FILE = "rtl/fxu_modectl.sv"
REMOVED_LINE = "      probe_mode_dense <= 1'b0;\n"


def run_check(*arguments, timeout=900):
    for tool in ("iverilog", "vvp", "yosys"):
        assert shutil.which(tool), f"{tool} is not on PATH, so the reset check cannot run"
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                            timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def copy_design(folder, change=None):
    design = json.loads((ROOT / "design.json").read_text())
    for name in design["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / name).read_text()
        if change and name in change:
            text = change[name](text)
        target.write_text(text)
    (folder / "design.json").write_text(json.dumps(design))
    return folder / "design.json"


def drop_mode_reset(text):
    assert text.count(REMOVED_LINE) == 1
    return text.replace(REMOVED_LINE, "")


# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

def test_elaborated_design_passes(tmp_path):
    code, output = run_check("--frontend", "elaborated", "--work", str(tmp_path))
    assert code == 0, output
    assert "XCHECK PASS" in output
    for line in ("tx_beats", "parent_beats", "kill_closed_pulses"):
        assert line in output


def test_missing_reset_fails(tmp_path):
    design = copy_design(tmp_path / "design", {MUTATED_FILE: drop_mode_reset})
    code, output = run_check("--frontend", "elaborated", "--design", str(design), "--work", str(tmp_path / "work"))
    assert code == 1, output
    assert "XCHECK FAIL" in output
    rows = [line for line in output.splitlines() if line.startswith("probe_mode_dense ")]
    assert rows, output
    assert " reset " in rows[0] and rows[0].rstrip().endswith(" x")


def test_missing_source_file_fails(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = [str(ROOT / name) for name in design["files"]] + [str(tmp_path / "absent.sv")]
    (tmp_path / "design.json").write_text(json.dumps(design))
    code, output = run_check("--design", str(tmp_path / "design.json"), "--work", str(tmp_path / "work"))
    assert code == 1
    assert "missing input files" in output and "absent.sv" in output


# ----------------------------------------------------------------------------
# Diagnosis and judgement
# ----------------------------------------------------------------------------

OUTER_INDEX = """\
module outer_index (
  input  logic [3:0][7:0] table_in,
  output logic [3:0]      column
);

  logic [3:0][7:0] copy;

  assign copy = table_in;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      column[row] = copy[row][2];
    end
  end

endmodule
"""


def test_outer_packed_index_is_named(tmp_path):
    source = tmp_path / "outer_index.sv"
    source.write_text(OUTER_INDEX)
    result = subprocess.run(["iverilog", "-g2012", "-o", str(tmp_path / "out.vvp"), str(source)],
                            capture_output=True, text=True, timeout=60)
    if result.returncode == 0:
        pytest.fail("this Icarus compiles a variable outer packed index; the diagnosis is out of date")
    sites, unexplained = xcheck.report_compile_failure((result.stdout + result.stderr).splitlines())
    assert len(sites) == 1, (sites, unexplained)
    variable, name, declared_at, declaration = next(iter(sites.values()))
    assert (variable, name, declared_at) == ("row", "copy", 6)
    assert declaration == "logic [3:0][7:0]"


def test_unknown_simulator_line_fails():
    lines = ["XCHECK COUNT " + name + " 1" for name in xcheck.REQUIRED_COUNTS]
    lines += ["XCHECK COUNT x_events 0", "something the bench never prints", "XCHECK PASS"]
    problems = xcheck.judge_simulation(lines)
    assert any("not understood" in problem for problem in problems)


def test_run_without_summary_fails():
    problems = xcheck.judge_simulation(["XCHECK PASS"])
    assert any("without its summary" in problem for problem in problems)


def test_failed_assertion_fails():
    lines = ["XCHECK COUNT " + name + " 0" for name in xcheck.REQUIRED_COUNTS]
    lines += ["ERROR: fxu_top_elaborated.v:1986: ", "       Time: 52836  Scope: fxu_xcheck_tb.dut.u_fwd", "XCHECK PASS"]
    problems = xcheck.judge_simulation(lines)
    assert "1 assertions failed" in problems
    assert "XCHECK PASS printed alongside failures" in problems
