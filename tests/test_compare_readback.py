import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
COMPARE = ROOT / "scripts" / "compare_readback.py"
TOP = ROOT / "scripts" / "readback_top.py"

GROUPS = [(group, direction) for group in ("win_", "mb_", "cmd_", "res_") for direction in ("in", "out")]


def figures(corner="ss", shift=0.0, credit=10.0, drop=None):
    lines = []
    for group, direction in GROUPS:
        if (group, direction) == drop:
            continue
        lines.append(f"{corner} flat {group} {direction} setup 50.00 crpr {credit:.2f} hold 20.00 crpr {-credit:.2f}")
        lines.append(f"{corner} top {group} {direction} setup {40.0 + shift:.2f} crpr 0.00 hold 11.00 crpr 0.00")
    lines.append(f"{corner} flat reference reg/CLK early 250.0 late 290.0")
    return "\n".join(lines) + "\n"


def compare(tmp_path, text, corners="ss"):
    path = tmp_path / "ss.txt"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(COMPARE), str(path), "--corners", corners], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_agreeing_top_passes(tmp_path):
    code, output = compare(tmp_path, figures())
    assert code == 0, output
    assert "win_ in setup: top 40.00 ps, flat 50.00 ps with 10.00 ps of reconvergence credit, +0.00 ps" in output
    assert "win_ in hold: top 11.00 ps, flat 20.00 ps with 10.00 ps of reconvergence credit, +1.00 ps" in output


@pytest.mark.parametrize("text, corners", [
    (figures(shift=4.5), "ss"),
    (figures(credit=0.0), "ss"),
    (figures(drop=("res_", "out")), "ss"),
    (figures(), "ss,ff"),
    (figures() + "ss top win_ in setup 40.00\n", "ss"),
    (figures() + figures(), "ss"),
])
def test_disagreeing_top_fails(tmp_path, text, corners):
    code, output = compare(tmp_path, text, corners)
    assert code == 1, output
    assert "FAIL" in output


SDC = """current_design hoolock_fme
create_clock -name core_clk -period 673.400 [get_ports {clk}]
set_clock_uncertainty -setup 20.000 core_clk
set_input_delay 370.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {reg/CLK}] [get_ports {din}]
set_output_delay 240.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {reg/CLK}] [get_ports {dout}]
set_timing_derate -early 0.950
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram/fakeram}]
"""

NETLIST = "module hoolock_fme (clk, din, dout);\n input clk;\n input [3:0] din;\n output dout;\nendmodule\n"


def top(tmp_path, sdc=SDC):
    (tmp_path / "block.v").write_text(NETLIST)
    (tmp_path / "block.sdc").write_text(sdc)
    (tmp_path / "ss.txt").write_text(figures())
    command = [sys.executable, str(TOP), "--netlist", str(tmp_path / "block.v"), "--sdc", str(tmp_path / "block.sdc"),
               "--reference", str(tmp_path / "ss.txt"), "--corner", "ss", "--out-verilog", str(tmp_path / "top.v"),
               "--out-sdc", str(tmp_path / "top.sdc")]
    return subprocess.run(command, capture_output=True, text=True)


def test_top_constraints(tmp_path):
    result = top(tmp_path)
    assert result.returncode == 0, result.stdout
    sdc = (tmp_path / "top.sdc").read_text()
    assert "set_clock_latency -source -late 290.000 [get_clocks {core_clk_outside}]" in sdc
    assert "-clock [get_clocks {core_clk_outside}] -max -add_delay [get_ports {din}]" in sdc
    assert "reference_pin" not in sdc and "fakeram" not in sdc
    assert "input [3:0] din" in (tmp_path / "top.v").read_text()


@pytest.mark.parametrize("sdc", [SDC.replace("{reg/CLK}] [get_ports {dout}]", "{other/CLK}] [get_ports {dout}]"),
                                 SDC + "set_multicycle_path 2 -to [get_ports dout]\n",
                                 SDC.replace("{reg/CLK}", "{other/CLK}")])
def test_top_constraints_refused(tmp_path, sdc):
    result = top(tmp_path, sdc)
    assert result.returncode == 1, result.stdout
