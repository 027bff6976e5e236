import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

SIZES = {"BUFx2": (0.216, 0.27), "SDFHx1": (1.0, 0.27), "fakeram": (20.0, 10.0), "hoolock_lane_quad": (100.0, 40.0)}


def design(components, nets=None, pins=None, die=(0, 0, 200000, 120000)):
    return {"components": components, "pins": pins or {}, "nets": nets or {}, "rows": [], "die": die, "units": 1000,
            "name": "hoolock_fme", "wire_layers": set(), "supply_wire_layers": set()}


def placed(master, x, y, orient="N", halo=None):
    return {"master": master, "place": (x, y, orient), "halo": halo}


def quads(north="N", south="FS", gap=20000):
    return {"u_quad_0": placed("hoolock_lane_quad", 50000, 10000 + 40000 + gap, north),
            "u_quad_1": placed("hoolock_lane_quad", 50000, 10000, south)}


def failures(capsys, run):
    check = check_floorplan.Checker()
    run(check)
    return check.failures, capsys.readouterr().out


def test_quads_facing_across_the_channel(capsys):
    layout = design(quads())
    count, output = failures(capsys, lambda check: check_floorplan.check_blocks(
        check, layout, {"hoolock_lane_quad": SIZES["hoolock_lane_quad"]}, (1, 1, 199, 119), {}))
    assert count == 0, output
    assert "u_quad_0 north of u_quad_1, south edges 20.00 um apart across an open channel" in output


def test_south_quad_not_mirrored_fails(capsys):
    layout = design(quads(south="N"))
    count, output = failures(capsys, lambda check: check_floorplan.check_blocks(
        check, layout, {"hoolock_lane_quad": SIZES["hoolock_lane_quad"]}, (1, 1, 199, 119), {}))
    assert count == 1
    assert "FAIL  u_quad_1 in N, wanted FS" in output


def test_sram_in_the_channel_fails(capsys):
    layout = design(quads())
    sram = {"u_res_ram": (120.0, 55.0, 140.0, 65.0)}
    count, output = failures(capsys, lambda check: check_floorplan.check_blocks(
        check, layout, {"hoolock_lane_quad": SIZES["hoolock_lane_quad"]}, (1, 1, 199, 119), sram))
    assert count == 1
    assert "FAIL  u_quad_0 north of u_quad_1" in output


def test_outline_counts_the_quads_cells(capsys):
    # 4,000 um2 of the top and 2 x 3,000 um2 of quad cells fill 10,000 / 16,129 = 62.0% of a 127 x 127 um core.
    layout = design({}, die=(0, 0, 129160, 129160))
    settings = {"core_margin": "1.08", "utilization": "0.62", "aspect": "1.0"}
    count, output = failures(capsys, lambda check: check_floorplan.check_outline(
        check, layout, settings, 4000.0, {"u_quad_0": 3000.0, "u_quad_1": 3000.0}))
    assert count == 0, output
    assert "utilization 0.620 of the synthesized area, with the cells of u_quad_0 and u_quad_1" in output
    count, output = failures(capsys, lambda check: check_floorplan.check_outline(
        check, layout, settings, 4000.0, {"u_quad_0": 4000.0, "u_quad_1": 4000.0}))
    assert count == 1


def test_lane_outside_its_strip_fails(capsys):
    # Four strips of 25 um in a core from 0 to 100 um; lane 2 is given the rows of lane 3.
    def lanes(last):
        return {f"g_lane\\[{lane}\\].u_lane._{index}_": placed("BUFx2", 1000 + 40000 * (index % 3),
                                                                 (min(lane, last) * 25 + 10) * 1000)
                for lane in range(4) for index in range(6)}
    core = (0.0, 0.0, 100.0, 100.0)
    count, output = failures(capsys, lambda check: check_floorplan.check_lanes(check, design(lanes(3)), SIZES, core))
    assert count == 0, output
    assert "100.0%, 100.0%, 100.0%, 100.0% of their cells in their own strip of 25.00 um" in output
    count, output = failures(capsys, lambda check: check_floorplan.check_lanes(check, design(lanes(2)), SIZES, core))
    assert count == 1
    assert "100.0%, 100.0%, 100.0%, 0.0%" in output


def chain_layout(order):
    """Two top chains of a flop each, through quad chains order[k]."""
    components = {f"f{chain}": placed("SDFHx1", 0, 0) for chain in range(2)}
    components.update({"u_quad_0": placed("hoolock_lane_quad", 0, 0)})
    nets = {}
    for chain, inner in enumerate(order):
        nets[f"in{chain}"] = [("PIN", f"scan_in[{chain}]"), (f"f{chain}", "SI")]
        nets[f"q{chain}"] = [(f"f{chain}", "QN"), ("u_quad_0", f"scan_in[{inner}]")]
        nets[f"out{chain}"] = [("u_quad_0", f"scan_out[{inner}]"), ("PIN", f"scan_out[{chain}]")]
    return design(components, nets)


def test_chains_through_the_quad(capsys, monkeypatch):
    monkeypatch.setattr(check_floorplan, "QUAD_ROWS", (("u_quad_0", "N"),))
    settings = {"scan_chains": "2"}
    blocks = {"u_quad_0": [10, 10]}
    count, output = failures(capsys, lambda check: check_floorplan.check_chains(
        check, chain_layout((0, 1)), settings, blocks))
    assert count == 0, output
    assert "chain lengths 11 to 11, the quads' flops counted" in output
    count, output = failures(capsys, lambda check: check_floorplan.check_chains(
        check, chain_layout((1, 0)), settings, blocks))
    assert count == 1
    assert "chain 0 passes through [('u_quad_0', 1)], not [('u_quad_0', 0)]" in output


def test_wires_above_m7_fail(capsys):
    layout = design({})
    layout["wire_layers"] = {"M2", "M3", "M8"}
    layout["supply_wire_layers"] = {"M1", "M7", "M9"}
    count, output = failures(capsys, lambda check: check_floorplan.check_wires(check, layout, block=True))
    assert count == 2
    assert "FAIL  routed signal wires on M1 to M7: also M8" in output
    assert "FAIL  supply wires of the block on M1 to M7: also M9" in output
    layout["wire_layers"] = {"M2", "M7"}
    layout["supply_wire_layers"] = {"M1", "M7"}
    count, output = failures(capsys, lambda check: check_floorplan.check_wires(check, layout, block=True))
    assert count == 0, output
