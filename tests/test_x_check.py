import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The make file exports the level it builds; with none the flat block is tested.
LEVEL = os.environ.get("FLOW_LEVEL", "")
BLOCK = "hoolock_lane_quad"
WORK = ROOT / "build" / ("verify_levels/" + LEVEL if LEVEL else "verify") / "tests" / "x_ready"


def scratch_rtl(file_list):
    """A scratch copy of the RTL of the list, and a list of the copies."""
    rtl = WORK / "rtl"
    shutil.rmtree(WORK, ignore_errors=True)
    rtl.mkdir(parents=True)
    sources = []
    for line in file_list.read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            copy = rtl / Path(line).name
            shutil.copy(ROOT / line, copy)
            sources.append(str(copy))
    copies = WORK / "files.f"
    copies.write_text("\n".join(sources) + "\n")
    return rtl, copies


def drop_ready_reset(rtl):
    # The skid buffers lose the reset of s_ready, which drives every input ready.
    skid = rtl / "hoolock_skid.sv"
    text, count = re.subn(r"^\s*s_ready <= 1'b0;\n", "", skid.read_text(), flags=re.M)
    assert count == 1
    skid.write_text(text)


def make(target, *settings):
    command = ["make", target, f"LEVEL={LEVEL}"] if LEVEL else ["make", "-f", "tools/verify.mk", target]
    return subprocess.run(command + list(settings), cwd=ROOT, capture_output=True, text=True)


if LEVEL != BLOCK:
    def test_ready_without_reset_fails():
        file_list = ROOT / "build" / LEVEL / "files.f" if LEVEL else ROOT / "rtl" / "files.f"
        assert file_list.is_file(), f"no file list {file_list}"
        rtl, copies = scratch_rtl(file_list)
        drop_ready_reset(rtl)
        result = make("x-check", f"FILE_LIST={copies}", f"X_DIR={WORK / 'sim'}")
        assert result.returncode != 0
        assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
        assert re.search(r"^cycle \d+: .*(win_tready|mb_tready|cmd_ready) x", result.stdout, re.M), result.stdout

if LEVEL and LEVEL != BLOCK:
    NETLIST = Path(os.environ.get("NETLIST", ROOT / "build" / LEVEL / "flow" / "2_place.v"))
    BLOCK_NETLIST = Path(os.environ.get("BLOCK_NETLIST", ROOT / "build" / BLOCK / "flow" / "final.v"))

    def test_quad_lane_without_reset_fails():
        # The netlists pass as they stand, and fail once lane 0 of the quad loses its reset, which reaches
        # res_valid through the compare unit.
        for path in (NETLIST, BLOCK_NETLIST):
            assert path.is_file(), f"no netlist {path}"
        result = make("x-check-netlist", f"NETLIST={NETLIST}", f"BLOCK_NETLIST={BLOCK_NETLIST}",
                      f"X_DIR={WORK / 'good'}")
        assert result.returncode == 0, result.stdout + result.stderr
        WORK.mkdir(parents=True, exist_ok=True)
        text, count = re.subn(r"\(rst\[0\]\)", "(1'b0)", BLOCK_NETLIST.read_text())
        assert count > 0, "no pin on rst[0]"
        bad = WORK / "quad_lane_reset.v"
        bad.write_text(text)
        result = make("x-check-netlist", f"NETLIST={NETLIST}", f"BLOCK_NETLIST={bad}", f"X_DIR={WORK / 'bad'}")
        assert result.returncode != 0
        assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
        assert re.search(r"^cycle \d+: .*res_valid x", result.stdout, re.M), result.stdout

if LEVEL == BLOCK:
    def test_quad_has_no_bench_of_its_own():
        result = make("x-check", f"X_DIR={WORK / 'sim'}")
        assert result.returncode != 0
        assert "check the quad inside the top" in result.stderr, result.stderr
