import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The make file exports the level it builds; with none the flat block is tested.
LEVEL = os.environ.get("FLOW_LEVEL", "")
BLOCK = "hoolock_lane_quad"
FLOW_DIR = ROOT / "build" / LEVEL / "flow" if LEVEL else ROOT / "build" / "flow"
NETLIST = Path(os.environ.get("NETLIST", FLOW_DIR / "2_place.v"))
SETTINGS = [f"{name}={os.environ[name]}" for name in ("FILE_LIST", "SYNTH_DIR", "EQUIV_DIR") if name in os.environ]
WORK = ROOT / "build" / ("verify_levels/" + LEVEL if LEVEL else "verify") / "tests"
# the unit whose registers take the changed gate, as the netlist names them
UNIT = r"\\g_lane\[0\]\.u_lane\.u_path_[ab]" if LEVEL == BLOCK else r"\\u_result"
NAME = r"(\\\S+ |[^()\s]+)"


def change_one_gate(text):
    """Turn the AND gate in front of one register of the unit into an OR gate."""
    loads = {match.group(1) for match in
             re.finditer(rf"^\s+SDFH\w+ {UNIT}\.\S+\s+\([^;]*?\.D\({NAME}\)", text, re.M)}
    for gate in re.finditer(r"^\s+(AND2)x\d+_ASAP7_75t_\w+ (\S+) +\(([^;]*?)\);", text, re.M):
        output = re.search(rf"\.Y\({NAME}\)", gate.group(3))
        if output and output.group(1) in loads:
            return text[:gate.start(1)] + "OR2" + text[gate.end(1):]
    raise AssertionError(f"no register of {UNIT} behind an AND gate")


def equiv(netlist, run):
    target = ["make", "equiv", f"LEVEL={LEVEL}"] if LEVEL else ["make", "-f", "tools/verify.mk", "equiv"]
    command = [*target, f"NETLIST={netlist}", f"EQUIV_RUN={run}", "EQUIV_BUDGET=900", *SETTINGS]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    found = re.search(r"^equiv: .* exit (\d+) after", result.stdout, re.M)
    return result.returncode, int(found.group(1)) if found else None, result.stdout[-3000:] + result.stderr[-2000:]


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


if LEVEL and LEVEL != BLOCK:
    def test_quad_pins_swapped_fail():
        # The quads are boxes compared at their pins, so two cost bits of u_quad_1 read in the wrong order must
        # fail, although nothing inside either level changes.
        assert NETLIST.is_file(), f"no netlist {NETLIST}"
        text = NETLIST.read_text()
        start = text.index(" u_quad_1 ")
        end = text.index(");", start)
        match = re.search(r"\.result_cost\(\{([^{}]*)\}\)", text[start:end])
        assert match, "no result_cost bus on u_quad_1"
        nets = re.findall(r"\\\S+|[^\s,{}]+", match.group(1))
        nets[-1], nets[-2] = nets[-2], nets[-1]
        joined = ", ".join(net + " " if net.startswith("\\") else net for net in nets)
        WORK.mkdir(parents=True, exist_ok=True)
        bad = WORK / "quad_pins_swapped.v"
        bad.write_text(text[:start + match.start()] + f".result_cost({{ {joined} }})" + text[start + match.end():])
        returncode, verdict, output = equiv(bad, "quad_pins_swapped")
        assert returncode != 0 and verdict == 1, output
