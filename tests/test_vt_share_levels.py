import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_share_levels.py"


def layout(design, cells, blocks=0):
    """A DEF with cells as {flavour suffix: count}, taps and fill, and copies of the block"""
    lines = [f"- c_{flavour}_{index} BUFx2_ASAP7_75t_{flavour} + PLACED ( 0 0 ) N ;"
             for flavour, count in cells.items() for index in range(count)]
    lines += ["- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;", "- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;",
              "- u_sram fakeram_256x64 + FIXED ( 0 0 ) N ;"]
    lines += [f"- u_quad_{index} hoolock_lane_quad + FIXED ( 0 0 ) N ;" for index in range(blocks)]
    return (f"VERSION 5.8 ;\nDESIGN {design} ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS {len(lines)} ;\n"
            + "\n".join(f"    {line}" for line in lines) + "\nEND COMPONENTS\nEND DESIGN\n")


def run(tmp_path, top, block):
    (tmp_path / "top.def").write_text(top)
    (tmp_path / "quad.def").write_text(block)
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(tmp_path / "top.def"),
                             "--block", str(tmp_path / "quad.def"), "--limit", "25"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_each_copy_counts(tmp_path):
    # The top alone is at 10% and the quad at 30%; with two copies the whole is (10 + 2 * 30) / 300 = 23.3%.
    code, output = run(tmp_path, layout("hoolock_fme", {"L": 20, "R": 70, "SL": 10}, blocks=2),
                       layout("hoolock_lane_quad", {"L": 20, "R": 50, "SL": 30}))
    assert code == 0, output
    assert "top and 2 x hoolock_lane_quad LVT 60 (20.0%) RVT 170 (56.7%) SLVT 70 (23.3%)" in output
    assert "SLVT share 23.3% over both levels, within 25%" in output


def test_share_over_limit_fails(tmp_path):
    # Three copies take the same levels to (10 + 3 * 30) / 400 = 25.0%, and a fourth SLVT cell in the top past it.
    code, output = run(tmp_path, layout("hoolock_fme", {"L": 20, "R": 69, "SL": 11}, blocks=3),
                       layout("hoolock_lane_quad", {"L": 20, "R": 50, "SL": 30}))
    assert code == 1, output
    assert "SLVT share 25.2% over both levels is over 25%" in output


def test_missing_block_or_layout_fails(tmp_path):
    code, output = run(tmp_path, layout("hoolock_fme", {"R": 10}), layout("hoolock_lane_quad", {"R": 10}))
    assert code == 1 and "holds no hoolock_lane_quad" in output, output
    code, output = run(tmp_path, layout("hoolock_fme", {"R": 10}, blocks=2), "")
    assert code == 1 and "no DESIGN line" in output, output
    (tmp_path / "quad.def").write_text(layout("hoolock_lane_quad", {"R": 10}))
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(tmp_path / "absent.def"),
                             "--block", str(tmp_path / "quad.def")], capture_output=True, text=True)
    assert result.returncode == 1 and "can't read" in result.stdout, result.stdout
