import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = Path(os.environ.get("NETLIST", ROOT / "build" / "flow" / "2_place.v"))
SETTINGS = [f"{name}={os.environ[name]}" for name in ("FILE_LIST", "SYNTH_DIR", "EQUIV_DIR") if name in os.environ]
WORK = ROOT / "build" / "verify" / "tests"


def change_one_gate(text):
    """Turn the AND gate in front of one register of the result queue into an OR gate."""
    loads = {match.group(1) for match in
             re.finditer(r"^ SDFH\w+ \\u_result\.\S+\s+\([^;]*?\.D\((\\\S+ |[^()\s]+)\)", text, re.M)}
    for gate in re.finditer(r"^ AND2(x\d+_ASAP7_75t_\w+) (\S+) +\(([^;]*?)\);", text, re.M):
        output = re.search(r"\.Y\((\\\S+ |[^()\s]+)\)", gate.group(3))
        if output and output.group(1) in loads:
            return text[:gate.start()] + " OR2" + text[gate.start() + len(" AND2"):]
    raise AssertionError("no register of u_result behind an AND gate")


def equiv(netlist, run):
    command = ["make", "-f", "tools/verify.mk", "equiv", f"NETLIST={netlist}", f"EQUIV_RUN={run}", "EQUIV_BUDGET=900",
               *SETTINGS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    found = re.search(r"^equiv: .* exit (\d+) after", result.stdout, re.M)
    return result.returncode, int(found.group(1)) if found else None, result.stdout[-3000:]


def test_changed_gate_fails():
    # The netlist as it stands must pass first, so that the failure below comes from the changed gate alone.
    assert NETLIST.is_file(), f"no netlist {NETLIST}"
    returncode, verdict, output = equiv(NETLIST, "gate_unchanged")
    assert returncode == 0 and verdict == 0, f"the netlist is not proved equal to the RTL as it stands\n{output}"

    WORK.mkdir(parents=True, exist_ok=True)
    bad = WORK / "gate_changed.v"
    bad.write_text(change_one_gate(NETLIST.read_text()))
    returncode, verdict, output = equiv(bad, "gate_changed")
    assert returncode != 0 and verdict == 1, output
