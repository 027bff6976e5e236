import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_patterns  # noqa: E402

# The make file exports the level it builds; with none the flat block is tested.
LEVEL = os.environ.get("FLOW_LEVEL", "")
FLOW_DIR = ROOT / "build" / LEVEL / "flow" if LEVEL else ROOT / "build" / "flow"
NETLIST = Path(os.environ.get("NETLIST", FLOW_DIR / "2_place.v"))
BLOCK = "hoolock_lane_quad"
BLOCK_NETLIST = Path(os.environ.get("BLOCK_NETLIST", ROOT / "build" / BLOCK / "flow" / "final.v"))
WORK = ROOT / "build" / ("verify_levels/" + LEVEL if LEVEL else "verify") / "tests"
CHAINS = 8 if LEVEL == BLOCK else 16


def block_chains(block_text):
    inner = scan_patterns.Netlist(block_text)
    found, _, errors = scan_patterns.trace_all(inner, inner.chains)
    assert not errors, errors
    return {BLOCK: found}


def chain_flops(text, chain, block_text=None):
    """The flops of one chain that lie in this netlist, in shift order."""
    blocks = block_chains(block_text) if block_text else None
    netlist = scan_patterns.Netlist(text, blocks or ())
    elements, _ = scan_patterns.trace(netlist.drivers, netlist.instances, chain, blocks)
    return [element for element in elements if isinstance(element, str)]


def middle_flop(text, chain, block_text=None):
    flops = chain_flops(text, chain, block_text)
    return flops[len(flops) // 2]


def rewire(text, instance, pin, value):
    """Connect one pin of one instance to a constant."""
    start = text.index(f" {instance} ")
    end = text.index(");", start)
    cell = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({value})", cell)
    assert count == 1, f"no pin {pin} on {instance}"
    return text[:start] + changed + text[end:]


def scan_check(netlist, name, block_netlist=None):
    folder = WORK / name
    if LEVEL:
        command = ["make", "scan-check", f"LEVEL={LEVEL}", f"NETLIST={netlist}", f"SCAN_DIR={folder}"]
        if LEVEL != BLOCK:
            command.append(f"BLOCK_NETLIST={block_netlist or BLOCK_NETLIST}")
    else:
        command = ["make", "-f", "tools/verify.mk", "scan-check", f"NETLIST={netlist}", f"SCAN_DIR={folder}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def write(name, text):
    folder = WORK / name
    folder.mkdir(parents=True, exist_ok=True)
    path = folder.parent / f"{name}.v"
    path.write_text(text)
    return path


def inputs():
    assert NETLIST.is_file(), f"no netlist {NETLIST}"
    text = NETLIST.read_text()
    if LEVEL and LEVEL != BLOCK:
        assert BLOCK_NETLIST.is_file(), f"no netlist of {BLOCK} at {BLOCK_NETLIST}"
        return text, BLOCK_NETLIST.read_text()
    return text, None


def bad_netlist(name, chain, pin, value):
    text, block_text = inputs()
    return write(name, rewire(text, middle_flop(text, chain, block_text), pin, value))


def test_cut_chain_fails():
    result = scan_check(bad_netlist("scan_cut", 5, "SI", "1'b0"), "scan_cut")
    assert result.returncode != 0
    assert "chain 5: broken" in result.stdout


def test_flop_out_of_shift_fails():
    # The chain traces whole, so only the shift can find this flop.
    chain = 9 % CHAINS
    result = scan_check(bad_netlist("scan_enable", chain, "SE", "1'b0"), "scan_enable")
    assert result.returncode != 0
    assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
    assert f"chain {chain}: broken" not in result.stdout
    assert re.search(rf"^chain {chain}: \d+ bits compared, FAIL", result.stdout, re.M)
    assert not re.search(rf"^chain (?!{chain}:).*FAIL", result.stdout, re.M)


if LEVEL and LEVEL != BLOCK:
    def test_cut_inside_the_quad_fails():
        # Both quads share the module, so its chain 2 breaks top chains 2 and 10.
        text, block_text = inputs()
        flop = middle_flop(block_text, 2)
        bad_block = write("scan_quad_cut", rewire(block_text, flop, "SI", "1'b0"))
        result = scan_check(NETLIST, "scan_quad_cut", bad_block)
        assert result.returncode != 0
        assert f"{BLOCK} chain 2: broken" in result.stdout, result.stdout
        assert "chain 2: broken" in result.stdout and "chain 10: broken" in result.stdout

    def test_quad_flop_out_of_shift_fails():
        text, block_text = inputs()
        flop = middle_flop(block_text, 6)
        bad_block = write("scan_quad_enable", rewire(block_text, flop, "SE", "1'b0"))
        result = scan_check(NETLIST, "scan_quad_enable", bad_block)
        assert result.returncode != 0
        assert re.search(r"^simulator exit [1-9]", result.stdout, re.M), result.stdout
        for chain in (6, 14):
            assert re.search(rf"^chain {chain}: \d+ bits compared, FAIL", result.stdout, re.M), result.stdout
        assert not re.search(r"^chain (?!6:|14:)\d+: .*FAIL", result.stdout, re.M)

    def swap_low_bits(text, instance, pin):
        start = text.index(f" {instance} ")
        end = text.index(");", start)
        match = re.search(rf"\.{pin}\(\{{([^{{}}]*)\}}\)", text[start:end])
        nets = scan_patterns.NET.findall(match.group(1))
        nets[-1], nets[-2] = nets[-2], nets[-1]
        joined = ", ".join(net + " " if net.startswith("\\") else net for net in nets)
        return text[:start + match.start()] + f".{pin}({{ {joined} }})" + text[start + match.end():]

    def test_quad_chains_out_of_order_fail():
        # Chains 0 and 1 swap their ways through u_quad_0. They still shift, but not as the top's plan has them.
        text, _ = inputs()
        swapped = swap_low_bits(swap_low_bits(text, "u_quad_0", "scan_in"), "u_quad_0", "scan_out")
        result = scan_check(write("scan_quad_order", swapped), "scan_quad_order")
        assert result.returncode != 0
        assert re.search(r"chain 0 passes through \[\('u_quad_0', 1\)\]", result.stderr), result.stderr
