import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_flat.py"

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"

SDC = """create_clock -name core_clk -period 673.4 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk -max 100 [get_ports din]
set_input_delay -clock core_clk -min 50 [get_ports din]
set_output_delay -clock core_clk 0 [get_ports dout]
"""

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

# The top's register drives the first copy and the head of a buffer chain, whose tail drives the second copy. Each
# boundary net has 2 fF and 200 ohm on each side.
TOP_SPEF = SPEF_HEADER.format(design="top") + """*D_NET a 0.006
*CONN
*I ra:QN O
*I u_b0:d I
*I data_head:A I
*CAP
1 ra:QN 0.002
2 u_b0:d 0.002
3 data_head:A 0.002
*RES
1 ra:QN u_b0:d 200
2 ra:QN data_head:A 200
*END

*D_NET a1 0.002
*CONN
*I data_tail:Y O
*I u_b1:d I
*CAP
1 u_b1:d 0.002
*RES
1 data_tail:Y u_b1:d 200
*END

"""

BLOCK_SPEF = SPEF_HEADER.format(design="blk") + """*PORTS
clk I
d I
q O

*D_NET d 0.002
*CONN
*P d I
*I r:D I
*CAP
1 r:D 0.002
*RES
1 d r:D 200
*END

"""


def chain(source, end, count, prefix):
    """count buffers from net source to net end, the first named PREFIX_head and the last PREFIX_tail"""
    lines = []
    for index in range(count):
        into = source if index == 0 else f"{prefix}_{index}"
        out = end if index == count - 1 else f"{prefix}_{index + 1}"
        if out != end:
            lines.append(f" wire {out};")
        name = {0: f"{prefix}_head", count - 1: f"{prefix}_tail"}.get(index, f"{prefix}_buffer_{index}")
        lines.append(f" {BUFFER} {name} (.A({into}), .Y({out}));")
    return lines


def netlists(data_buffers=2, clock_buffers=0):
    block = [
        "module blk (clk, d, q);",
        " input clk;", " input d;", " output q;", " wire clock;", " wire n1;",
        *chain("clk", "clock", clock_buffers, "clock"),
        f" {FLOP} r (.CLK({'clock' if clock_buffers else 'clk'}), .D(d), .QN(n1));",
        f" {BUFFER} ob (.A(n1), .Y(q));",
        "endmodule",
    ]
    top = [
        "module top (clk, din, dout);",
        " input clk;", " input din;", " output dout;",
        " wire a;", " wire a1;", " wire b0;", " wire b1;", " wire c;", " wire o;",
        f" {FLOP} ra (.CLK(clk), .D(din), .QN(a));",
        *chain("a", "a1", data_buffers, "data"),
        " blk u_b0 (.clk(clk), .d(a), .q(b0));",
        " blk u_b1 (.clk(clk), .d(a1), .q(b1));",
        " AND2x2_ASAP7_75t_R g (.A(b0), .B(b1), .Y(c));",
        f" {FLOP} rb (.CLK(clk), .D(c), .QN(o));",
        f" {BUFFER} ob (.A(o), .Y(dout));",
        "endmodule",
    ]
    return "\n".join(block) + "\n", "\n".join(top) + "\n"


def session(tmp_path, **design):
    block, top = netlists(**design)
    files = {"blk.v": block, "top.v": top, "top.spef": TOP_SPEF, "blk.spef": BLOCK_SPEF, "func.sdc": SDC}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    out = tmp_path / "ss_func.txt"
    command = ["make", "-s", "flat-session", "FLAT_CORNER=ss", "FLAT_MODE=func", f"FLAT_SDC={tmp_path / 'func.sdc'}",
               f"FLAT_NETLISTS={tmp_path / 'blk.v'} {tmp_path / 'top.v'}", f"FLAT_SPEF={tmp_path / 'top.spef'}",
               f"FLAT_BLOCK_SPEFS=u_b0 {tmp_path / 'blk.spef'} u_b1 {tmp_path / 'blk.spef'}", "FLAT_TOP=top",
               f"FLAT_OUT={out}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = tmp_path / "ss_func.log"
    assert result.returncode == 0, result.stdout + result.stderr + (log.read_text()[-3000:] if log.exists() else "")
    return out


def check(kind, results, pending=None):
    command = [sys.executable, str(CHECK), kind, str(results), "--corners", "ss", "--modes", "func",
               "--blocks", "u_b0,u_b1"]
    if pending:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_short_design_passes(tmp_path):
    results = session(tmp_path)
    text = results.read_text()
    assert " partial 0 " in text, text
    assert "u_b0 registers 1 srams 0" in text and "top registers 2 srams 0" in text, text
    code, output = check("timing", results)
    assert code == 0, output
    assert "ss func top into u_b1 setup" in output and "ss func u_b0 into top hold" in output
    code, output = check("clock", results)
    assert code == 0, output


def test_long_path_into_one_block_fails(tmp_path):
    # Eighty buffers between the top's register and the second copy's input take the path past the period.
    results = session(tmp_path, data_buffers=80)
    code, output = check("timing", results)
    assert code == 1, output
    assert "FAIL  ss func top into u_b1 setup" in output and "(flat_setup_ss_func)" in output
    assert "ok    ss func top into u_b0 setup" in output

    pending = tmp_path / "pending"
    pending.write_text("flat_setup_ss_func  the second copy's input path is too long\n")
    code, output = check("timing", results, pending)
    assert code == 0, output
    assert "listed as flat_setup_ss_func" in output


def test_late_block_clock_fails(tmp_path):
    # Forty buffers in the block's own clock put its registers far behind the top's.
    results = session(tmp_path, clock_buffers=40)
    code, output = check("clock", results)
    assert code == 1, output
    assert "FAIL  ss func: insertion" in output and "FAIL  ss func: skew" in output
