#!/usr/bin/env python3
import argparse
import os
import re
import sys

PIN_SIDES = [
    (("clk", "rst_n"), "southwest"),
    (("win_", "mb_"), "west"),
    (("cmd_",), "south"),
    (("res_",), "east"),
    (("scan_", "test_mode"), "north"),
]
QUAD_PIN_SIDES = [
    (("beat_", "patch", "cur"), "west"),
    (("result_", "best"), "east"),
    (("clk", "rst", "param", "scan_"), "south"),
]
# north to south: the quads' south edges face the channel between them
QUAD_ROWS = (("u_quad_0", "N"), ("u_quad_1", "FS"))
QUAD_LANES = 4
# The seed placement holds each lane in its strip and the free placement after it lets some of the cells cross
# into the next strip, so most, not all, of a lane's cells must lie in its own. With the quad at 58% of its rows
# some 13% crossed, at 72% up to 21% of a middle lane's (q06).
STRIP_SHARE = 0.75
LANE_CELL = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.")
FOLLOW_THROUGH = ("BUF", "HB", "INV", "CKINV")
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]


def read_settings(paths):
    """Plain 'set name value' lines of the flow's settings; a later file overrides an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1]
                    settings[match.group(1)] = value
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000, "name": None,
              "wire_layers": set(), "supply_wire_layers": set()}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    design["rows"].append(stripped)
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            parse_entry(design, section, " ".join(entry))
            entry = []
    return design


def parse_entry(design, section, entry):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", entry)
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        name = re.match(r"-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        design["pins"].setdefault(name, []).append({
            "layer": layer.group(1) if layer else None,
            "xy": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "supply": bool(special),
        })
    elif section == "NETS":
        name = re.match(r"-\s+(\S+)", entry).group(1)
        body = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", entry))
    elif section == "SPECIALNETS":
        design["supply_wire_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+(\w+)", entry))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_synth_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*area\s+([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise ValueError("no area in " + path)


def macro_box(component, size, units):
    x, y, orient = component["place"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(box, orient):
    """The fakeram pins lie on the master's west edge; return the side they face after the orientation."""
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient, "other")


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def core_of(design, settings):
    units = design["units"]
    margin = float(settings["core_margin"])
    die = [value / units for value in design["die"]]
    return die, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_outline(check, design, settings, synth_area, block_cells=None):
    """At a top the cells of every hardened block count at their own synthesized area, not as macros."""
    units = design["units"]
    margin = float(settings["core_margin"])
    die = [value / units for value in design["die"]]
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    utilization = (synth_area + sum((block_cells or {}).values())) / (core_width * core_height)
    target = float(settings["utilization"])
    within = f", with the cells of {' and '.join(sorted(block_cells))}" if block_cells else ""
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.3f} of the synthesized area{within} against {target:.2f}")
    aspect = core_width / core_height
    check.expect(abs(aspect - float(settings["aspect"])) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.3f} against {settings['aspect']}")
    return die, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_macros(check, design, settings, sizes, core, block_boxes=None):
    units = design["units"]
    block_boxes = block_boxes or {}
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in sizes and component["master"].startswith("fakeram")}
    check.expect(len(macros) == 12, f"{len(macros)} macros of 12")
    boxes = {}
    for name, component in macros.items():
        if component["place"] is None:
            check.expect(False, f"{name} is placed")
            continue
        boxes[name] = macro_box(component, sizes[component["master"]], units)
    for name, box in boxes.items():
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        check.expect(inside, f"{name} inside the core")
        component = macros[name]
        halo_ok = component["halo"] is not None and min(component["halo"]) >= round(halo * units) - 1
        check.expect(halo_ok, f"{name} has a halo of {halo} um")
        side = pin_edge(box, component["place"][2])
        depth = halo + 2.0
        if side == "west":
            channel = (box[0] - depth, box[1], box[0], box[3])
        elif side == "east":
            channel = (box[2], box[1], box[2] + depth, box[3])
        else:
            check.expect(False, f"{name} orientation {component['place'][2]} keeps its pins on a vertical edge")
            continue
        facing = channel[0] >= core[0] - 1e-3 and channel[2] <= core[2] + 1e-3 and not any(
            overlaps(channel, other) for other_name, other in {**boxes, **block_boxes}.items() if other_name != name)
        check.expect(facing, f"{name} ({component['place'][2]}) faces a channel with its pins on the {side}")
    # keep-outs: no standard cell within a macro's halo
    inside_halo = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        x, y = component["place"][0] / units, component["place"][1] / units
        width, height = sizes[component["master"]]
        cell = (x, y, x + width, y + height)
        keep_outs = [(box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
                     for box in boxes.values()]
        keep_outs += [(box[0] + 1e-3, box[1] + 1e-3, box[2] - 1e-3, box[3] - 1e-3) for box in block_boxes.values()]
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            inside_halo.append(name)
    check.expect(not inside_halo, f"{len(inside_halo)} cells inside a macro keep-out" +
                 (f" (first {inside_halo[0]})" if inside_halo else ""))
    return boxes


def check_blocks(check, design, block_sizes, core, sram_boxes, halo=None):
    """The two quads, u_quad_0 north in R0 and u_quad_1 south in MX, so that both south edges face the channel."""
    units = design["units"]
    placed = {name: component for name, component in design["components"].items()
              if component["master"] in block_sizes}
    wanted = [name for name, _ in QUAD_ROWS]
    check.expect(sorted(placed) == sorted(wanted), f"{len(placed)} quads placed ({', '.join(sorted(placed))})")
    boxes = {}
    for name, orient in QUAD_ROWS:
        component = placed.get(name)
        if component is None or component["place"] is None:
            check.expect(False, f"{name} is placed")
            continue
        box = macro_box(component, block_sizes[component["master"]], units)
        boxes[name] = box
        check.expect(component["place"][2] == orient, f"{name} in {component['place'][2]}, wanted {orient}")
        if halo is not None:
            check.expect(component["halo"] is not None and min(component["halo"]) >= round(halo * units) - 1,
                         f"{name} has a halo of {halo} um")
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and \
            box[3] <= core[3] + 1e-3
        check.expect(inside, f"{name} inside the core")
        check.expect(not any(overlaps(box, other) for other in sram_boxes.values()), f"{name} clear of the SRAMs")
    if len(boxes) == 2:
        north, south = (boxes[name] for name, _ in QUAD_ROWS)
        channel = (max(north[0], south[0]), south[3], min(north[2], south[2]), north[1])
        open_channel = channel[3] > channel[1] and channel[2] > channel[0] and \
            not any(overlaps(channel, other) for other in sram_boxes.values())
        check.expect(open_channel, f"{wanted[0]} north of {wanted[1]}, south edges {channel[3] - channel[1]:.2f} um "
                     f"apart across an open channel")
    return boxes


def check_lanes(check, design, sizes, core):
    """Each lane of the quad in its own quarter of the rows, lane 0 at the south, across most of the core's width."""
    units = design["units"]
    strip = (core[3] - core[1]) / QUAD_LANES
    places = {}
    for name, component in design["components"].items():
        match = LANE_CELL.match(name)
        if match and component["place"] is not None and component["master"] in sizes:
            x, y = component["place"][0] / units, component["place"][1] / units
            width, height = sizes[component["master"]]
            places.setdefault(int(match.group(1)), []).append((x, y + height / 2, x + width))
    check.expect(sorted(places) == list(range(QUAD_LANES)), f"cells of {len(places)} lanes of {QUAD_LANES} placed")
    shares = []
    narrow = []
    for lane in sorted(places):
        low = core[1] + lane * strip
        inside = sum(1 for _, middle, _ in places[lane] if low <= middle < low + strip)
        shares.append(inside / len(places[lane]))
        if max(right for _, _, right in places[lane]) - min(left for left, _, _ in places[lane]) < 0.5 * (core[2] - core[0]):
            narrow.append(lane)
    check.expect(len(shares) == QUAD_LANES and min(shares) >= STRIP_SHARE,
                 f"lanes in strips from the south, {', '.join(f'{share:.1%}' for share in shares)} of their cells "
                 f"in their own strip of {strip:.2f} um, against {STRIP_SHARE:.0%}")
    check.expect(bool(shares) and not narrow, "each lane's cells span half the core's width or more" +
                 (f" (not lane {narrow[0]})" if narrow else ""))


def side_of(xy, die, units, tolerance=0.5):
    x, y = xy[0] / units, xy[1] / units
    sides = []
    if x - die[0] <= tolerance:
        sides.append("west")
    if die[2] - x <= tolerance:
        sides.append("east")
    if y - die[1] <= tolerance:
        sides.append("south")
    if die[3] - y <= tolerance:
        sides.append("north")
    return sides


def check_pins(check, design, settings, die, plan=PIN_SIDES):
    units = design["units"]
    corner_span = float(settings["corner_span"]) + float(settings["core_margin"])
    misplaced = []
    layers_bad = []
    count = 0
    for name, shapes in design["pins"].items():
        signal = [shape for shape in shapes if not shape["supply"]]
        if not signal:
            continue
        port = name.split("[")[0]
        wanted = next((side for prefixes, side in plan if port.startswith(prefixes) or port in prefixes), None)
        if wanted is None:
            misplaced.append(f"{name} (no interface)")
            continue
        count += 1
        for shape in signal:
            if shape["layer"] not in SIGNAL_LAYERS:
                layers_bad.append(name)
            if shape["xy"] is None:
                misplaced.append(f"{name} (unplaced)")
                continue
            sides = side_of(shape["xy"], die, units)
            if wanted == "southwest":
                x, y = shape["xy"][0] / units - die[0], shape["xy"][1] / units - die[1]
                good = bool(sides) and set(sides) <= {"south", "west"} and max(x, y) <= corner_span
            else:
                good = wanted in sides
            if not good:
                misplaced.append(f"{name} ({'/'.join(sides) or 'inside'}, wanted {wanted})")
    check.expect(count > 0 and not misplaced, f"{count} signal pins on their interface's side" +
                 (": " + ", ".join(misplaced[:5]) if misplaced else ""))
    check.expect(not layers_bad, "signal pins on M1 to M7" + (": " + ", ".join(layers_bad[:5]) if layers_bad else ""))
    supply = [shape["layer"] for shapes in design["pins"].values() for shape in shapes if shape["supply"]]
    wanted_layers = set(settings["supply_layers"].split())
    check.expect(bool(supply) and set(supply) <= wanted_layers,
                 f"supply pins on {' and '.join(sorted(wanted_layers))} only ({len(supply)} shapes)")


def check_settings(check, settings, block=False):
    check.expect(settings.get("min_layer") in SIGNAL_LAYERS and settings.get("max_layer") == "M7",
                 f"signal routing from {settings.get('min_layer')} to {settings.get('max_layer')}, within M1 to M7")
    if block:
        # The top's M8 and M9 mesh runs over a hardened block, so the block keeps all of its own metal below.
        supply = settings.get("supply_layers", "").split()
        check.expect(bool(supply) and set(supply) <= set(SIGNAL_LAYERS),
                     f"supply pins of the block on {' and '.join(supply) or 'no layer'}, nothing on M8 or M9")
    else:
        check.expect(settings.get("supply_layers", "").split() == ["M8", "M9"], "M8 and M9 carry power only")


def check_wires(check, design, block=False):
    """Routed wires, where the DEF has them: signals on M1 to M7, and a block's supply below M8."""
    if design["wire_layers"]:
        outside = sorted(design["wire_layers"] - set(SIGNAL_LAYERS))
        check.expect(not outside, "routed signal wires on M1 to M7" + (": also " + ", ".join(outside) if outside else ""))
    if block and design["supply_wire_layers"]:
        outside = sorted(design["supply_wire_layers"] - set(SIGNAL_LAYERS))
        check.expect(not outside, "supply wires of the block on M1 to M7" +
                     (": also " + ", ".join(outside) if outside else ""))


def scan_input(design, instance, pin):
    """The scan input of a chain element: SI of a scan flop, or A2 of the mux ahead of a flop with a reset."""
    master = design["components"].get(instance, {}).get("master", "")
    if pin == "SI" and master.startswith("SDF"):
        return instance
    if pin == "A2" and instance.endswith("_scan_mux"):
        return instance[: -len("_scan_mux")]
    return None


def data_readers(design, connections, flop):
    """Flops whose D the flop's QN reaches through buffers and inverters."""
    readers = set()
    frontier = list(connections.get((flop, "QN"), []))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "D":
                readers.add(instance)
            elif pin == "A" and master.startswith(FOLLOW_THROUGH):
                frontier.extend(connections.get((instance, "Y"), []))
    return readers


def trace_chains(design, chains, sync_pattern="", blocks=None):
    """Follow chain i from scan_in[i] to scan_out[i]. A chain may pass through a hardened block, whose chains are
    given by instance as their lengths; it then counts as the pair (instance, chain)."""
    blocks = blocks or {}
    connections = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            connections.setdefault((instance, pin), []).append(net)
    nets = design["nets"]
    found = {"stitched": any(pin == "SI" for (_, pin) in connections), "chains": [], "lengths": [], "problems": []}
    for index in range(chains):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        frontier = [net for net, pins in nets.items() if ("PIN", start) in pins]
        chain = []
        visited_nets = set()
        finished = False
        while frontier:
            net = frontier.pop()
            if net in visited_nets:
                continue
            visited_nets.add(net)
            pins = nets[net]
            if ("PIN", end) in pins:
                finished = True
                break
            steps = []
            for instance, pin in pins:
                flop = scan_input(design, instance, pin)
                if flop:
                    steps.append(flop)
                elif instance in blocks and pin.startswith("scan_in["):
                    steps.append((instance, int(pin[len("scan_in["):-1])))
                elif pin == "A" and design["components"].get(instance, {}).get("master", "").startswith(FOLLOW_THROUGH):
                    frontier.extend(connections.get((instance, "Y"), []))
            if len(steps) > 1:
                found["problems"].append(f"chain {index} forks at {net}")
                break
            if steps:
                step = steps[0]
                chain.append(step)
                if isinstance(step, tuple):
                    frontier = list(connections.get((step[0], f"scan_out[{step[1]}]"), []))
                else:
                    frontier = list(connections.get((step, "QN"), []))
        if not finished:
            found["problems"].append(f"chain {index} does not reach {end}")
        found["chains"].append(chain)
        found["lengths"].append(sum(blocks[step[0]][step[1]] if isinstance(step, tuple) else 1 for step in chain))
        last = chain[-1] if chain and not isinstance(chain[-1], tuple) else None
        if last and sync_pattern and re.fullmatch(sync_pattern, last):
            if any(re.fullmatch(sync_pattern, reader) for reader in data_readers(design, connections, last)):
                found["problems"].append(f"chain {index} ends on the first stage {last}")
    return found


def check_chains(check, design, settings, blocks=None):
    chains = int(settings["scan_chains"])
    sync_pattern = settings.get("sync_pattern", "").replace(".", r"\.").replace("*", ".*")
    found = trace_chains(design, chains, sync_pattern, blocks)
    if not found["stitched"]:
        print("note  no scan chains stitched yet")
        return
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")
             or (name + "_scan_mux") in design["components"]}
    problems = found["problems"]
    seen = set()
    for index, chain in enumerate(found["chains"]):
        seen.update(chain)
        if blocks:
            # chain k passes through chain k % n of the (k // n)th quad, north first
            per_block = len(blocks[QUAD_ROWS[0][0]]) if QUAD_ROWS[0][0] in blocks else 1
            row = index // per_block
            wanted = [(QUAD_ROWS[row][0], index % per_block)] if row < len(QUAD_ROWS) else []
            passes = [step for step in chain if isinstance(step, tuple)]
            if passes != wanted:
                problems.append(f"chain {index} passes through {passes or 'no quad'}, not {wanted or 'a quad'}")
    within = " through the quads' chains" if blocks else ""
    check.expect(not problems, f"{chains} chains from scan_in[i] to scan_out[i]{within}" +
                 (": " + "; ".join(problems[:4]) if problems else ""))
    missing = flops - seen
    on_chain = len(seen & flops)
    check.expect(not missing, f"{on_chain} of {len(flops)} flops on a chain" +
                 (f" (first missing {sorted(missing)[0]})" if missing else ""))
    lengths = found["lengths"]
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"chain lengths {min(lengths)} to {max(lengths)}" + (", the quads' flops counted" if blocks else ""))


def read_block(path):
    """A hardened block's outline and the lengths of its chains, from its own placed DEF."""
    design = read_def(path)
    units = design["units"]
    die = design["die"]
    count = sum(1 for name in design["pins"] if name.startswith("scan_in["))
    found = trace_chains(design, count)
    if found["problems"] or not count:
        raise ValueError(f"{path}: chains of {design['name']} unreadable ({'; '.join(found['problems'][:2]) or 'none'})")
    return design["name"], ((die[2] - die[0]) / units, (die[3] - die[1]) / units), found["lengths"]


def read_cell_report(path, masters):
    """The area that the top's own cell report gives each of the masters."""
    area = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[2] in masters:
                area[words[2]] = area.get(words[2], 0.0) + float(words[1])
    return area


def block_boxes_of(design, block_sizes):
    return {name: macro_box(component, block_sizes[component["master"]], design["units"])
            for name, component in design["components"].items()
            if component["master"] in block_sizes and component["place"] is not None}


def check_quad(check, design, settings, sizes):
    die, core = core_of(design, settings)
    check_settings(check, settings, block=True)
    limit = settings.get("die_height_limit")
    if limit:
        height = die[3] - die[1]
        check.expect(height <= float(limit) + 1e-3, f"die height {height:.2f} um within {limit} um")
    check_pins(check, design, settings, die, QUAD_PIN_SIDES)
    north = [name for name, shapes in design["pins"].items() for shape in shapes
             if not shape["supply"] and shape["xy"] and "north" in side_of(shape["xy"], die, design["units"])]
    check.expect(not north, "no signal pin on the north edge" + (": " + ", ".join(north[:5]) if north else ""))
    check_lanes(check, design, sizes, core)
    check_wires(check, design, block=True)
    check_chains(check, design, settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-area", required=True, help="synthesis area report with an 'area' line")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings, and a level's after them (default flow/settings.tcl)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=DEF",
                        help="a hardened block of the top with its placed DEF")
    parser.add_argument("--block-area", action="append", default=[], metavar="MODULE=AREA",
                        help="the synthesis area report of a hardened block")
    parser.add_argument("--synth-cells", help="the top's cell report, whose block entries the outline leaves out")
    args = parser.parse_args()

    settings = read_settings(args.settings or ["flow/settings.tcl"])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    synth_area = read_synth_area(args.synth_area)

    check = Checker()
    if design["name"] == "hoolock_lane_quad":
        check_quad(check, design, settings, sizes)
        print(f"check_floorplan: {check.failures} failed")
        return 1 if check.failures else 0

    # HARDENED BLOCKS
    block_sizes = {}
    block_chains = {}
    block_areas = dict(entry.split("=", 1) for entry in args.block_area)
    for entry in args.block:
        module, path = entry.split("=", 1)
        name, size, lengths = read_block(path)
        if name != module or module not in block_areas:
            parser.error(f"--block {module}: {path} holds {name}, or no --block-area names it")
        block_sizes[module] = size
        block_chains[module] = lengths
    unknown = sorted({component["master"] for component in design["components"].values()} - set(sizes) - set(block_sizes))
    if unknown:
        check.expect(False, f"masters with no size: {', '.join(unknown[:3])}")
    block_cells = {}
    if block_sizes:
        if not args.synth_cells:
            parser.error("--block needs --synth-cells")
        synth_area -= sum(read_cell_report(args.synth_cells, block_sizes).values())
        for name, component in design["components"].items():
            if component["master"] in block_sizes:
                block_cells[name] = read_synth_area(block_areas[component["master"]])
    blocks = {name: block_chains[component["master"]] for name, component in design["components"].items()
              if component["master"] in block_sizes}

    check_settings(check, settings)
    die, core = check_outline(check, design, settings, synth_area, block_cells)
    block_boxes = block_boxes_of(design, block_sizes)
    sram_boxes = check_macros(check, design, settings, sizes, core, block_boxes)
    if block_sizes:
        halo = float(settings["quad_halo"]) if "quad_halo" in settings else None
        check_blocks(check, design, block_sizes, core, sram_boxes, halo)
    check_pins(check, design, settings, die)
    check_wires(check, design)
    check_chains(check, design, settings, blocks)
    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
