import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_patterns  # noqa: E402

NETLIST = Path(os.environ.get("NETLIST", ROOT / "build" / "flow" / "2_place.v"))
WORK = ROOT / "build" / "verify" / "tests"


def middle_flop(text, chain):
    drivers, _, instances = scan_patterns.read_netlist_text(text)
    flops, _ = scan_patterns.trace(drivers, instances, chain)
    return flops[len(flops) // 2]


def rewire(text, instance, pin, value):
    """Connect one pin of one instance to a constant."""
    start = text.index(f" {instance} ")
    end = text.index(");", start)
    cell = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({value})", cell)
    assert count == 1, f"no pin {pin} on {instance}"
    return text[:start] + changed + text[end:]


def scan_check(netlist, name):
    folder = WORK / name
    command = ["make", "-f", "tools/verify.mk", "scan-check", f"NETLIST={netlist}", f"SCAN_DIR={folder}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def bad_netlist(name, chain, pin, value):
    assert NETLIST.is_file(), f"no netlist {NETLIST}"
    text = NETLIST.read_text()
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    path = folder.parent / f"{name}.v"
    path.write_text(rewire(text, middle_flop(text, chain), pin, value))
    return path


def test_cut_chain_fails():
    result = scan_check(bad_netlist("scan_cut", 5, "SI", "1'b0"), "scan_cut")
    assert result.returncode != 0
    assert "chain 5: broken" in result.stdout


def test_flop_out_of_shift_fails():
    # The chain traces whole, so only the shift can find this flop.
    result = scan_check(bad_netlist("scan_enable", 9, "SE", "1'b0"), "scan_enable")
    assert result.returncode != 0
    assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
    assert "chain 9: broken" not in result.stdout
    assert re.search(r"^chain 9: \d+ bits compared, FAIL", result.stdout, re.M)
    assert not re.search(r"^chain (?!9:).*FAIL", result.stdout, re.M)
