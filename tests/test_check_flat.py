import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_flat.py"
BLOCKS = ("u_quad_0", "u_quad_1")


def timing_line(corner, mode, whole=(17.6, 4.2), boundary=(120.0, 12.0), drop=None):
    line = f"{corner} {mode} whole setup {whole[0]} hold {whole[1]}"
    for instance in BLOCKS:
        for side in ("into", "from"):
            if (side, instance) != drop:
                line += f" {side}_{instance} setup {boundary[0]} hold {boundary[1]}"
    spef = " ".join(f"{instance} build/checks/spef/hoolock_lane_quad.spef" for instance in BLOCKS)
    return f"{line} unannotated 26 partial 0 spef top build/signoff/hoolock_fme12/parasitics/SS.spef {spef}"


def clock_line(corner, mode, insertion=291.0, skew=32.5, missing=0, quad_registers=8732):
    line = (f"{corner} {mode} clock sinks {23316 + 12 + 2 * quad_registers} insertion {insertion} skew {skew} "
            f"missing {missing} limits 380 60 top registers 23316 srams 12 mean 270.10")
    return line + "".join(f" {instance} registers {quad_registers} srams 0 mean 281.40" for instance in BLOCKS)


def sessions(tmp_path, change=None, corners=("ss", "tt", "ff"), modes=("func", "shift")):
    paths = []
    for corner in corners:
        for mode in modes:
            lines = (change or {}).get((corner, mode), [timing_line(corner, mode), clock_line(corner, mode)])
            path = tmp_path / f"{corner}_{mode}.txt"
            path.write_text("\n".join(lines) + "\n")
            paths.append(path)
    return paths


def check(kind, paths, pending=None, modes="func,shift"):
    command = [sys.executable, str(CHECK), kind, *map(str, paths), "--corners", "ss,tt,ff", "--modes", modes,
               "--blocks", ",".join(BLOCKS)]
    if pending is not None:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_met_timing_passes(tmp_path):
    code, output = check("timing", sessions(tmp_path))
    assert code == 0, output
    assert "ok    ss func top into u_quad_1 setup +120.00 ps" in output
    assert "top from the sign-off run (build/signoff/hoolock_fme12/parasitics/SS.spef)" in output
    assert "u_quad_0 from the flow extraction" in output


def test_negative_slack_fails_unless_listed(tmp_path):
    bad = {("ff", "func"): [timing_line("ff", "func", whole=(30.0, -3.1), boundary=(50.0, -3.1))]}
    code, output = check("timing", sessions(tmp_path, bad))
    assert code == 1, output
    assert "FAIL  ff func u_quad_1 into top hold -3.10 ps, negative (flat_hold_ff_func)" in output

    pending = tmp_path / "pending"
    pending.write_text("flat_hold_ff_func  hold inside the quad is 4 to 6 ps worse flat\n")
    code, output = check("timing", sessions(tmp_path, bad), pending)
    assert code == 0, output
    assert "listed as flat_hold_ff_func" in output

    pending.write_text("flat_hold_ff_shift  another mode\n")
    assert check("timing", sessions(tmp_path, bad), pending)[0] == 1


@pytest.mark.parametrize("change", [
    {("tt", "shift"): [clock_line("tt", "shift")]},
    {("ss", "func"): [timing_line("ss", "func", drop=("from", "u_quad_1"))]},
    {("ss", "func"): [timing_line("ss", "func").replace("into_u_quad_0 setup 120.0", "into_u_quad_0 setup none")]},
    {("ss", "func"): [timing_line("ss", "func"), timing_line("ss", "func")]},
    {("ss", "func"): [timing_line("ss", "func"), "ss func whole setup 17.6"]},
    {("ss", "func"): [timing_line("ss", "func").replace("partial 0", "partial 3")]},
])
def test_missing_or_unread_timing_fails(tmp_path, change):
    code, output = check("timing", sessions(tmp_path, change))
    assert code == 1, output
    assert "FAIL" in output


def test_missing_results_fail(tmp_path):
    code, output = check("timing", sessions(tmp_path, corners=("ss", "tt")))
    assert code == 1 and "FAIL  ff func: no flat timing" in output, output
    code, output = check("clock", [tmp_path / "absent.txt"])
    assert code == 1 and "can't read" in output, output


def test_clock_within_limits_passes(tmp_path):
    code, output = check("clock", sessions(tmp_path))
    assert code == 0, output
    assert "ok    ss shift u_quad_1: 8732 registers, 0 SRAM clock pins, mean arrival 281.40 ps" in output


@pytest.mark.parametrize("line, message", [
    (clock_line("tt", "func", insertion=381.0), "FAIL  tt func: insertion 381.00 ps over 40792 sinks (at most 380)"),
    (clock_line("tt", "func", skew=60.5), "FAIL  tt func: skew 60.50 ps (at most 60)"),
    (clock_line("tt", "func", missing=3), "FAIL  tt func: 3 sinks without a clock arrival"),
    (clock_line("tt", "func", quad_registers=0), "FAIL  tt func u_quad_0: 0 registers"),
    (clock_line("tt", "func").replace(" srams 0 mean 281.40", "", 1), "line not understood"),
])
def test_clock_over_limits_fails(tmp_path, line, message):
    code, output = check("clock", sessions(tmp_path, {("tt", "func"): [timing_line("tt", "func"), line]}))
    assert code == 1, output
    assert message in output


def test_clock_of_other_modes_is_printed_only(tmp_path):
    slow_shift = {("ss", "shift"): [timing_line("ss", "shift"), clock_line("ss", "shift", insertion=396.1)]}
    code, output = check("clock", sessions(tmp_path, slow_shift), modes="func")
    assert code == 0, output
    assert "ss shift: insertion 396.10 ps, skew 32.50 ps, not judged in this mode" in output
    assert check("clock", sessions(tmp_path, slow_shift))[0] == 1
