import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "verify" / "tests" / "x_ready"


def test_ready_without_reset_fails():
    # A scratch copy of the RTL whose skid buffers lose the reset of s_ready, which drives every input ready.
    rtl = WORK / "rtl"
    shutil.rmtree(WORK, ignore_errors=True)
    rtl.mkdir(parents=True)
    sources = []
    for line in (ROOT / "rtl" / "files.f").read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            copy = rtl / Path(line).name
            shutil.copy(ROOT / line, copy)
            sources.append(str(copy))
    skid = rtl / "hoolock_skid.sv"
    text, count = re.subn(r"^\s*s_ready <= 1'b0;\n", "", skid.read_text(), flags=re.M)
    assert count == 1
    skid.write_text(text)
    file_list = WORK / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    command = ["make", "-f", "tools/verify.mk", "x-check", f"FILE_LIST={file_list}", f"X_DIR={WORK / 'sim'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0
    assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
    assert re.search(r"^cycle \d+: .*(win_tready|mb_tready|cmd_ready) x", result.stdout, re.M), result.stdout
