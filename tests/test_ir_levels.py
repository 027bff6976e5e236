import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_levels.py"
LIMITS = "kind = \"block\"\n[limits]\nir_drop_pct = 3.0\n"


def log(rail, volts):
    return (f"########## IR report #################\nNet              : {rail}\nCorner           : default\n"
            f"Supply voltage   : {volts:.2e} V\nWorstcase voltage: 0 V\n")


def write_run(folder, layout, drops_mv, pct=None):
    """A sign-off run whose drop on each rail is given as {rail: {instance: mV}} at 0.7 V."""
    (folder / "ir").mkdir(parents=True)
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    worst = max(max(drops.values()) for drops in drops_mv.values())
    report = {"inputs": {str(layout): digest}, "figures": {"ir_drop_pct": pct if pct is not None else worst / 7.0}}
    (folder / "report.json").write_text(json.dumps(report))
    for rail, drops in drops_mv.items():
        level = 0.7 if rail == "VDD" else 0.0
        (folder / "ir" / f"{rail}.log").write_text(log(rail, level))
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for instance, drop in drops.items():
            volts = level - drop / 1e3 if rail == "VDD" else drop / 1e3
            rows.append(f"{instance},{rail},M1,1.0,1.0,{volts:.6f}")
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")


def run(tmp_path, top_drops, block_drops, block_pct=None, stale=False, parts=None):
    for name in ("top.def", "quad.def", "limits.toml"):
        (tmp_path / name).write_text(LIMITS if name == "limits.toml" else f"DESIGN {name} ;\n")
    write_run(tmp_path / "top", tmp_path / "top.def", top_drops)
    write_run(tmp_path / "quad", tmp_path / "quad.def", block_drops, block_pct)
    if stale:
        (tmp_path / "quad.def").write_text("DESIGN quad.def rerouted ;\n")
    command = [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"), "--top-def", str(tmp_path / "top.def"),
               "--block", str(tmp_path / "quad"), "--block-def", str(tmp_path / "quad.def"),
               "--instances", "u_quad_0,u_quad_1", "--limits", str(tmp_path / "limits.toml")]
    if parts:
        command += ["--parts", parts]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


TOP = {"VDD": {"u_buf": 12.0, "u_quad_0": 8.0, "u_quad_1": 9.5}, "VSS": {"u_buf": 7.0, "u_quad_0": 6.0, "u_quad_1": 4.0}}
QUAD = {"VDD": {"r0": 11.0, "r1": 3.0}, "VSS": {"r0": 6.0, "r1": 9.0}}
QUAD_LOW = {"VDD": {"r0": 8.0, "r1": 3.0}, "VSS": {"r0": 6.0, "r1": 7.5}}


def test_drops_added_within_limit_pass(tmp_path):
    code, output = run(tmp_path, TOP, QUAD)
    assert code == 0, output
    assert ("ok    VDD u_quad_1: 9.50 mV at its supply pins in the top and 11.00 mV inside, 20.50 mV (2.93%, "
            "at most 3%)") in output
    assert "top VSS: 7.00 mV (1.00%) at its worst pin" in output
    assert "block VSS: 9.00 mV (1.29%) at its worst pin" in output


@pytest.mark.parametrize("top, quad, block_pct, stale, message", [
    ({**TOP, "VDD": {**TOP["VDD"], "u_quad_1": 10.5}}, QUAD, None, False, "FAIL  VDD u_quad_1: 10.50 mV"),
    (TOP, {**QUAD, "VSS": {"r0": 16.0}}, None, False, "FAIL  VSS u_quad_0: 6.00 mV at its supply pins"),
    ({**TOP, "VSS": {"u_buf": 7.0, "u_quad_0": 6.0}}, QUAD, None, False, "FAIL  VSS u_quad_1: no pin of it"),
    (TOP, QUAD, 1.2, False, "FAIL  block: worst drop 1.5714% from its voltage files, 1.2000% in its report"),
    (TOP, QUAD, None, True, "the run judged another layout than"),
])
def test_bad_drops_fail(tmp_path, top, quad, block_pct, stale, message):
    code, output = run(tmp_path, top, quad, block_pct, stale)
    assert code == 1, output
    assert message in output


def test_missing_run_fails(tmp_path):
    run(tmp_path, TOP, QUAD)
    (tmp_path / "quad" / "ir" / "VSS.voltage.csv").unlink()
    command = [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"), "--top-def", str(tmp_path / "top.def"),
               "--block", str(tmp_path / "quad"), "--block-def", str(tmp_path / "quad.def"),
               "--instances", "u_quad_0,u_quad_1", "--limits", str(tmp_path / "limits.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert f"FAIL  no {tmp_path / 'quad' / 'ir' / 'VSS.voltage.csv'}" in result.stdout
    assert "top VDD: 12.00 mV (1.71%) at its worst pin" in result.stdout


def test_levels_within_their_parts_pass(tmp_path):
    code, output = run(tmp_path, TOP, QUAD_LOW, parts="top=1.8,block=1.2")
    assert code == 0, output
    assert "ok    top: worst drop 1.71% against its part of 1.8%" in output
    assert "ok    block: worst drop 1.14% against its part of 1.2%" in output


@pytest.mark.parametrize("quad, parts, message", [
    (QUAD, "top=1.8,block=1.2", "FAIL  block: worst drop 1.57% against its part of 1.2%"),
    (QUAD_LOW, "top=1.6,block=1.2", "FAIL  top: worst drop 1.71% against its part of 1.6%"),
    (QUAD_LOW, "top=2.0,block=1.2", "more than 3% in all"),
    (QUAD_LOW, "top:1.8", "not name=percent pairs"),
])
def test_level_over_its_part_fails(tmp_path, quad, parts, message):
    code, output = run(tmp_path, TOP, quad, parts=parts)
    assert code == 1, output
    assert message in output
