# ============================================================================
# test_flat_timing.py
# Flat timing check on a two-slice sample design
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.py"

# ----------------------------------------------------------------------------
# Sample design, written at test time
# ----------------------------------------------------------------------------

SLICE_NETLIST = """\
module mini_slice(clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire q;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d_in), .QN(q));
  BUFx2_ASAP7_75t_R b (.A(q), .Y(q_out));
endmodule
"""

TOP_NETLIST = """\
module mini_top(clk, a, y);
  input clk;
  input a;
  output y;
  wire s;
  wire q0;
  wire q1;
  wire m;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(a), .QN(s));
  mini_slice u_slice_0 (.clk(clk), .d_in(s), .q_out(q0));
  mini_slice u_slice_1 (.clk(clk), .d_in(s), .q_out(q1));
  AND2x2_ASAP7_75t_R g (.A(q0), .B(q1), .Y(m));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(m), .QN(y));
endmodule
"""

SPEF_HEADER = """\
*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "sample"
*VENDOR "sample"
*PROGRAM "sample"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

"""


def spef_net(name, capacitance, driver, loads):
    """One net as a star from its driver, half the wire capacitance at each end."""
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {capacitance}", "*CONN"]
    for index, node in enumerate(nodes):
        kind = "*P" if ":" not in node else "*I"
        direction = "I" if (index == 0) == (kind == "*P") else "O"
        lines.append(f"{kind} {node} {direction}")
    lines.append("*CAP")
    lines.append(f"1 {driver} {capacitance / 2}")
    for index, load in enumerate(loads, 2):
        lines.append(f"{index} {load} {capacitance / 2 / len(loads)}")
    lines.append("*RES")
    for index, load in enumerate(loads, 1):
        lines.append(f"{index} {driver} {load} 0.1")
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def slice_spef(nets=None):
    nets = nets or {
        "clk": ("clk", ["r:CLK"]),
        "d_in": ("d_in", ["r:D"]),
        "q": ("r:QN", ["b:A"]),
        "q_out": ("b:Y", ["q_out"]),
    }
    text = SPEF_HEADER.format(design="mini_slice") + "*PORTS\nclk I\nd_in I\nq_out O\n\n"
    for name, (driver, loads) in nets.items():
        text += spef_net(name, 1.0, driver, loads)
    return text


TOP_NETS = {
    "clk": ("clk", ["r_in:CLK", "r_out:CLK", "u_slice_0:clk", "u_slice_1:clk"]),
    "a": ("a", ["r_in:D"]),
    "s": ("r_in:QN", ["u_slice_0:d_in", "u_slice_1:d_in"]),
    "q0": ("u_slice_0:q_out", ["g:A"]),
    "q1": ("u_slice_1:q_out", ["g:B"]),
    "m": ("g:Y", ["r_out:D"]),
    "y": ("r_out:QN", ["y"]),
}


def top_spef():
    text = SPEF_HEADER.format(design="mini_top") + "*PORTS\nclk I\na I\ny O\n\n"
    for name, (driver, loads) in TOP_NETS.items():
        text += spef_net(name, 2.0, driver, loads)
    return text


def constraints(period):
    return (
        "set_cmd_units -time ps -capacitance fF\n"
        f"create_clock -name clk -period {period} [get_ports clk]\n"
        "set_input_delay -clock clk -max 20 [get_ports a]\n"
        "set_input_delay -clock clk -min 40 [get_ports a]\n"
        "set_output_delay -clock clk 20 [get_ports y]\n"
    )


@pytest.fixture
def sample(tmp_path):
    files = {
        "top.v": TOP_NETLIST,
        "slice.v": SLICE_NETLIST,
        "top.spef": top_spef(),
        "slice.spef": slice_spef(),
        "good.sdc": constraints(300),
        "fast_clock.sdc": constraints(100),
    }
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return tmp_path


def run_check(folder, *extra, slice_spef_name="slice.spef", sdc="good.sdc", slices="2", corners=("slow", "fast")):
    assert shutil.which("sta"), "sta is not on PATH, so the flat timing check cannot run"
    command = [sys.executable, str(SCRIPT),
               "--top-netlist", str(folder / "top.v"), "--slice-netlist", str(folder / "slice.v"),
               "--sdc", str(folder / sdc), "--top-design", "mini_top", "--slice-master", "mini_slice",
               "--slices", slices, "--paths", "3", "--work", str(folder / "work"), "--corners", *corners]
    if "--no-parasitics" not in extra:
        command += ["--top-spef", str(folder / "top.spef"), "--slice-spef", str(folder / slice_spef_name)]
    command += list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_sample_passes_with_every_net_annotated(sample):
    code, output = run_check(sample)
    assert code == 0, output
    assert "FLAT TIMING PASS" in output
    assert "unannotated drivers 0 (0 of them drive no load), partially annotated drivers 0" in output
    assert "read spef" in output and "path u_slice_1" in output
    assert "r_in/QN -> u_slice_0/r/D" in output


def test_negative_setup_slack_fails(sample):
    code, output = run_check(sample, sdc="fast_clock.sdc", corners=("slow",))
    assert code == 1, output
    assert "slow: negative setup slack" in output
    assert "FLAT TIMING FAIL" in output


def test_slice_net_missing_from_spef_fails(sample):
    nets = {
        "clk": ("clk", ["r:CLK"]),
        "d_in": ("d_in", ["r:D"]),
        "q_out": ("b:Y", ["q_out"]),
    }
    (sample / "partial.spef").write_text(slice_spef(nets))
    code, output = run_check(sample, slice_spef_name="partial.spef", corners=("slow",))
    assert code == 1, output
    assert "slow: 2 drivers with loads and without parasitics" in output


def test_driver_without_loads_needs_no_parasitics(sample):
    # A buffer whose output net has no load, as a clock tree leaf left
    # empty, is absent from the SPEF. The check names it and passes.
    text = SLICE_NETLIST.replace("endmodule", "  wire idle;\n  BUFx2_ASAP7_75t_R spare (.A(q), .Y(idle));\nendmodule")
    (sample / "slice.v").write_text(text)
    nets = {
        "clk": ("clk", ["r:CLK"]),
        "d_in": ("d_in", ["r:D"]),
        "q": ("r:QN", ["b:A", "spare:A"]),
        "q_out": ("b:Y", ["q_out"]),
    }
    (sample / "spare.spef").write_text(slice_spef(nets))
    code, output = run_check(sample, slice_spef_name="spare.spef", corners=("slow",))
    assert code == 0, output
    assert "unannotated drivers 2 (2 of them drive no load)" in output


def test_tap_cell_without_liberty_is_counted(sample):
    text = TOP_NETLIST.replace("endmodule", "  TAPCELL_ASAP7_75t_R tap ();\nendmodule")
    (sample / "top.v").write_text(text)
    code, output = run_check(sample, corners=("slow",))
    assert code == 0, output
    assert "1 filler and tap masters read as black boxes" in output


def test_unknown_cell_without_liberty_fails(sample):
    text = TOP_NETLIST.replace("endmodule", "  MYSTERY_ASAP7_75t_R odd ();\nendmodule")
    (sample / "top.v").write_text(text)
    code, output = run_check(sample, corners=("slow",))
    assert code == 1, output
    assert "module MYSTERY_ASAP7_75t_R not found" in output


def test_unknown_net_in_spef_fails(sample):
    text = slice_spef().replace("*D_NET q 1.0", "*D_NET q_renamed 1.0")
    (sample / "renamed.spef").write_text(text)
    code, output = run_check(sample, slice_spef_name="renamed.spef", corners=("slow",))
    assert code == 1, output
    assert "net q_renamed not found" in output


def test_missing_spef_fails(sample):
    code, output = run_check(sample, slice_spef_name="absent.spef")
    assert code == 1, output
    assert "missing input files" in output and "absent.spef" in output


def test_wrong_slice_count_fails(sample):
    code, output = run_check(sample, slices="8", corners=("slow",))
    assert code == 1, output
    assert "2 instances of mini_slice, expected 8" in output


def test_no_spef_needs_to_be_asked_for(sample):
    command = [sys.executable, str(SCRIPT), "--top-netlist", str(sample / "top.v"),
               "--slice-netlist", str(sample / "slice.v"), "--sdc", str(sample / "good.sdc")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "--no-parasitics" in result.stdout


def test_trial_without_parasitics_says_so(sample):
    code, output = run_check(sample, "--no-parasitics", corners=("slow",))
    assert code == 0, output
    assert "NO PARASITICS READ" in output
