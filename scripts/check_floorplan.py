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
FOLLOW_THROUGH = ("BUF", "HB", "INV", "CKINV")
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings."""
    settings = {}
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
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    design["rows"].append(stripped)
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_entry(design, section, entry.strip())
            entry = ""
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


def check_outline(check, design, settings, synth_area):
    units = design["units"]
    margin = float(settings["core_margin"])
    die = [value / units for value in design["die"]]
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    utilization = synth_area / (core_width * core_height)
    target = float(settings["utilization"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.3f} of the synthesized area against {target:.2f}")
    aspect = core_width / core_height
    check.expect(abs(aspect - float(settings["aspect"])) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.3f} against {settings['aspect']}")
    return die, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_macros(check, design, settings, sizes, core):
    units = design["units"]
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
            overlaps(channel, other) for other_name, other in boxes.items() if other_name != name)
        check.expect(facing, f"{name} ({component['place'][2]}) faces a channel with its pins on the {side}")
    # keep-outs: no standard cell within a macro's halo
    inside_halo = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        x, y = component["place"][0] / units, component["place"][1] / units
        width, height = sizes[component["master"]]
        cell = (x, y, x + width, y + height)
        for box in boxes.values():
            keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
            if overlaps(cell, keep_out):
                inside_halo.append(name)
                break
    check.expect(not inside_halo, f"{len(inside_halo)} cells inside a macro keep-out" +
                 (f" (first {inside_halo[0]})" if inside_halo else ""))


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


def check_pins(check, design, settings, die):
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
        wanted = next((side for prefixes, side in PIN_SIDES if port.startswith(prefixes) or port in prefixes), None)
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


def check_settings(check, settings):
    check.expect(settings.get("min_layer") in SIGNAL_LAYERS and settings.get("max_layer") == "M7",
                 f"signal routing from {settings.get('min_layer')} to {settings.get('max_layer')}, within M1 to M7")
    check.expect(settings.get("supply_layers", "").split() == ["M8", "M9"], "M8 and M9 carry power only")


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


def check_chains(check, design, settings):
    connections = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            connections.setdefault((instance, pin), []).append(net)
    stitched = [instance for (instance, pin) in connections if pin == "SI"]
    if not stitched:
        print("note  no scan chains stitched yet")
        return
    nets = design["nets"]
    chains = int(settings["scan_chains"])
    sync_pattern = settings.get("sync_pattern", "").replace(".", r"\.").replace("*", ".*")
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")
             or (name + "_scan_mux") in design["components"]}
    seen = set()
    lengths = []
    problems = []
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
                elif pin == "A" and design["components"].get(instance, {}).get("master", "").startswith(FOLLOW_THROUGH):
                    frontier.extend(connections.get((instance, "Y"), []))
            if len(steps) > 1:
                problems.append(f"chain {index} forks at {net}")
                break
            if steps:
                flop = steps[0]
                chain.append(flop)
                frontier = list(connections.get((flop, "QN"), []))
        if not finished:
            problems.append(f"chain {index} does not reach {end}")
        seen.update(chain)
        lengths.append(len(chain))
        if chain and sync_pattern and re.fullmatch(sync_pattern, chain[-1]):
            if any(re.fullmatch(sync_pattern, reader) for reader in data_readers(design, connections, chain[-1])):
                problems.append(f"chain {index} ends on the first stage {chain[-1]}")
    check.expect(not problems, f"{chains} chains from scan_in[i] to scan_out[i]" + (": " + "; ".join(problems[:4]) if problems else ""))
    missing = flops - seen
    check.expect(not missing, f"{len(seen)} of {len(flops)} flops on a chain" + (f" (first missing {sorted(missing)[0]})" if missing else ""))
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"chain lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-area", required=True, help="synthesis area report with an 'area' line")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    synth_area = read_synth_area(args.synth_area)

    check = Checker()
    check_settings(check, settings)
    die, core = check_outline(check, design, settings, synth_area)
    check_macros(check, design, settings, sizes, core)
    check_pins(check, design, settings, die)
    check_chains(check, design, settings)
    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
