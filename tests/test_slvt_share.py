# ============================================================================
# test_slvt_share.py
# SLVT share check on sample netlists and databases
# ============================================================================

import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "slvt_share.py"
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

# A core cell of no known flavour, for the unreadable case
ODD_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO ODDCELL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
END ODDCELL
END LIBRARY
"""


def netlist(cells):
    lines = ["module sample(a);", "  input a;"]
    for index, master in enumerate(cells):
        if master.startswith("TAPCELL"):
            lines.append(f"  {master} tap_{index} ();")
        else:
            lines.append(f"  {master} cell_{index} (.A(a));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_check(folder, cells, extra_lefs=()):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH, so the SLVT share check cannot run"
    path = folder / "sample.v"
    path.write_text(netlist(cells))
    command = [openroad, "-python", "-exit", str(SCRIPT), "--netlist", str(path), "--top", "sample"]
    for lef in [str(PLATFORM / name) for name in LEFS] + list(extra_lefs):
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_high_share_fails(tmp_path):
    cells = ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
    code, output = run_check(tmp_path, cells)
    assert code == 1, output
    assert "SLVT SHARE FAIL: 66.7% of cells, limit 35%" in output
    assert "Not counted: 1 tap cells" in output


def test_share_at_a_third_passes(tmp_path):
    cells = ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "TAPCELL_ASAP7_75t_R"]
    code, output = run_check(tmp_path, cells)
    assert code == 0, output
    assert "SLVT SHARE PASS: 33.3% of cells" in output


def test_cell_of_no_flavour_fails(tmp_path):
    (tmp_path / "odd.lef").write_text(ODD_LEF)
    cells = ["BUFx2_ASAP7_75t_R", "ODDCELL"]
    code, output = run_check(tmp_path, cells, extra_lefs=[str(tmp_path / "odd.lef")])
    assert code == 1, output
    assert "masters of no known flavour: ODDCELL (1)" in output


def test_missing_database_fails(tmp_path):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH, so the SLVT share check cannot run"
    result = subprocess.run([openroad, "-python", "-exit", str(SCRIPT), "--odb", str(tmp_path / "absent.odb")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "SLVT SHARE FAIL: missing database" in result.stdout


# ----------------------------------------------------------------------------
# Unit of eight slices and the top
# ----------------------------------------------------------------------------

def database(folder, netlist, top):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH, so the SLVT share check cannot run"
    path = folder / f"{netlist.stem}.odb"
    script = folder / f"{netlist.stem}.tcl"
    lines = [f"read_lef {PLATFORM / name}" for name in LEFS]
    lines += [f"read_verilog {netlist}", f"link_design {top}", f"write_db {path}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run([openroad, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and path.is_file(), result.stdout + result.stderr
    return path


def run_unit(folder, slice_netlist, slice_copies):
    slice_db = database(folder, CASES / slice_netlist, "slvt_slice")
    top_db = database(folder, CASES / "slvt_top.v", "slvt_top")
    command = [shutil.which("openroad"), "-python", "-exit", str(SCRIPT),
               "--level", str(slice_db), str(slice_copies), "--level", str(top_db), "1"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# The slice's share counts eight times: one SLVT cell in two is 10 of 26
# cells in the unit, against 3 of 12 if the slice counted once.
def test_unit_share_above_limit_fails(tmp_path):
    code, output = run_unit(tmp_path, "slvt_slice_high.v", 8)
    assert code == 1, output
    assert "SLVT SHARE FAIL: slvt_slice 50.0% of cells, limit 35%" in output
    assert "SLVT SHARE PASS: slvt_top 20.0% of cells, limit 35%" in output
    assert "SLVT SHARE FAIL: unit 38.5% of cells, limit 35%" in output
    assert "Not counted: 1 tap cells, 0 fill and decap cells, 1 macros (fakeram_256x64 1)" in output


def test_unit_share_passes(tmp_path):
    code, output = run_unit(tmp_path, "slvt_slice.v", 8)
    assert code == 0, output
    assert "SLVT SHARE PASS: slvt_slice 33.3% of cells, limit 35%" in output
    assert "SLVT SHARE PASS: unit 29.4% of cells, limit 35%" in output
    assert "8 x slvt_slice" in output


def test_unit_copies_must_be_positive(tmp_path):
    code, output = run_unit(tmp_path, "slvt_slice.v", 0)
    assert code == 1, output
    assert "SLVT SHARE FAIL: copies of" in output
