import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "scan_patterns.py"
sys.path.insert(0, str(ROOT / "scripts"))
import scan_patterns  # noqa: E402


def flop(name, si, qn):
    return f" SDFHx1_ASAP7_75t_R {name} (.CLK(clk),\n    .D(d),\n    .QN({qn}),\n    .SE(scan_en),\n    .SI({si}));\n"


def block(chains=2, flops=3, cut=None):
    """A block of chains, each of flops in a row; cut names a chain whose middle flop takes 0 at SI."""
    body = []
    for chain in range(chains):
        previous = f"scan_in[{chain}]"
        for index in range(flops):
            si = "1'b0" if cut == chain and index == flops // 2 else previous
            body.append(flop(f"\\c{chain}.f{index} ", si, f"n{chain}_{index}"))
            previous = f"n{chain}_{index}"
        body.append(f" BUFx2_ASAP7_75t_R out{chain} (.A({previous}),\n    .Y(scan_out[{chain}]));\n")
    return (f"module quad (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n"
            f" input [{chains - 1}:0] scan_in;\n output [{chains - 1}:0] scan_out;\n" + "".join(body) + "endmodule\n")


def top(order=((0, 0), (0, 1), (1, 0), (1, 1))):
    """Four chains, each a flop, a pass through quad chain order[k] and a flop."""
    body = []
    into = {}
    back = {}
    for chain, (instance, inner) in enumerate(order):
        body.append(flop(f"a{chain}", f"scan_in[{chain}]", f"a{chain}_q"))
        into[(instance, inner)] = f"a{chain}_q"
        back[(instance, inner)] = f"b{chain}_d"
        body.append(flop(f"b{chain}", f"b{chain}_d", f"b{chain}_q"))
        body.append(f" INVx1_ASAP7_75t_R inv{chain} (.A(b{chain}_q),\n    .Y(scan_out[{chain}]));\n")
    for instance in (0, 1):
        ins = ", ".join(into[(instance, inner)] for inner in (1, 0))
        outs = ", ".join(back[(instance, inner)] for inner in (1, 0))
        body.append(f" quad u_quad_{instance} (.clk(clk),\n    .scan_en(scan_en),\n    .scan_in({{{ins}}}),\n"
                    f"    .scan_out({{{outs}}}));\n")
    return ("module top (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n input [3:0] scan_in;\n"
            " output [3:0] scan_out;\n" + "".join(body) + "endmodule\n")


def run(tmp_path, top_text, block_text):
    (tmp_path / "top.v").write_text(top_text)
    (tmp_path / "quad.v").write_text(block_text)
    command = [sys.executable, str(SCRIPT), str(tmp_path / "top.v"), "--chains", "4", "--block",
               f"quad={tmp_path / 'quad.v'}", "--through", "u_quad_0", "--through", "u_quad_1",
               "--vectors", str(tmp_path / "vectors.hex"), "--report", str(tmp_path / "chains.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    report = (tmp_path / "chains.txt").read_text() if (tmp_path / "chains.txt").exists() else ""
    return result.returncode, report, result.stderr


def test_chains_through_both_levels(tmp_path):
    code, report, errors = run(tmp_path, top(), block())
    assert code == 0, errors
    # two flops of the top, three of the quad's chain and the top's inverter at scan_out
    assert "chain 1: 5 flops, parity 0 (2 in top, 3 in u_quad_0 chain 1)" in report
    assert "chain 2: 5 flops, parity 0 (2 in top, 3 in u_quad_1 chain 0)" in report
    assert "quad chain 0: 3 flops, parity 1" in report
    assert "scan flops: 8, in chains: 8, 12 more in 2 blocks" in report
    vectors = (tmp_path / "vectors.hex").read_text().splitlines()
    assert vectors[0] == "// cycles 20" and len(vectors) == 21
    assert all(len(line) == 3 for line in vectors[1:])


def test_cut_inside_the_block_fails(tmp_path):
    code, report, errors = run(tmp_path, top(), block(cut=1))
    assert code != 0
    assert "quad chain 1: broken" in report
    assert "chain 1: broken" in report and "chain 3: broken" in report
    assert "chain 0: 5 flops" in report


def test_chain_through_the_wrong_block_fails(tmp_path):
    code, report, errors = run(tmp_path, top(order=((0, 0), (1, 1), (1, 0), (0, 1))), block())
    assert code != 0
    assert "chain 1 passes through [('u_quad_1', 1)], not [('u_quad_0', 1)]" in errors


def test_block_scan_inputs_tied(tmp_path):
    (tmp_path / "top.v").write_text(top())
    command = [sys.executable, str(SCRIPT), str(tmp_path / "top.v"), "--block", "quad", "--tie-blocks",
               str(tmp_path / "tied.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    tied = (tmp_path / "tied.v").read_text()
    assert tied.count(".scan_in(2'b0)") == 2
    assert "a0_q" not in tied.split("u_quad_0")[1].split(");")[0]
    netlist = scan_patterns.Netlist(tied, ["quad"])
    assert netlist.instances["u_quad_1"][2]["scan_out[1]"] == "b3_d"


def test_tie_without_a_block_fails(tmp_path):
    (tmp_path / "top.v").write_text(top())
    command = [sys.executable, str(SCRIPT), str(tmp_path / "top.v"), "--block", "other", "--tie-blocks",
               str(tmp_path / "tied.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "0 of 0 instances of other tied" in result.stderr
