#!/usr/bin/env python3
import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy as np

# UNITS
# An instance belongs to the first rule whose pattern matches the start of its name with the DEF escapes removed.
UNIT_RULES = [
    (r"(g_win_stream\[\d+\])\.", r"\1"),
    (r"(u_win_bank_\d+)_\d+\.", r"\1"),
    (r"g_quad_broadcast|broadcast\[", "broadcast"),
    (r"([A-Za-z]\w*)\.", r"\1"),
    (r"", "top logic"),
]
UNIT_RULES = [(re.compile(pattern), template) for pattern, template in UNIT_RULES]

QUAD_MASTER = "hoolock_lane_quad"
QUAD_PORT_GROUPS = [
    (r"beat_\w+|patch\d|cur", "broadcast"),
    (r"param", "param"),
    (r"best", "best"),
    (r"result_\w+", "result"),
    (r"rst", "rst"),
    (r"scan_\w+", "scan"),
    (r"clk", "clk"),
]
QUAD_PORT_GROUPS = [(re.compile(pattern + r"$"), group) for pattern, group in QUAD_PORT_GROUPS]
PIN_KINDS = ["broadcast", "param", "best", "result", "other"]

BUFFER_MASTER = re.compile(r"BUF|INV|CKINV|HB\w*_ASAP7")
MACRO_MASTER = re.compile(QUAD_MASTER + r"$|fakeram")

BACKGROUND = (16, 20, 24)
MACRO_FILL = (44, 50, 60)
MACRO_EDGE = (150, 175, 200)
DIE_EDGE = (200, 200, 200)
SPOT_EDGE = (60, 230, 90)
HEAT_STOPS = [(0.0, (40, 40, 140)), (0.35, (200, 40, 40)), (0.7, (255, 200, 0)), (1.0, (255, 255, 255))]
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
}
DIGIT_SCALE = 3


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


def unit_of(endpoint, master_of):
    instance, pin = endpoint
    if instance == "PIN":
        return "PIN " + pin.split("[")[0]
    if master_of[instance] == QUAD_MASTER:
        port = pin.split("[")[0]
        group = next((group for pattern, group in QUAD_PORT_GROUPS if pattern.match(port)), "port " + port)
        return f"{instance}:{group}"
    name = instance.replace("\\", "")
    for pattern, template in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return match.expand(template)


def trace_up(net, drivers, buffer_input, master_of):
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if not found:
            return None, "no driver"
        if len(found) > 1:
            return None, "several drivers"
        instance = found[0][0]
        if instance == "PIN" or not BUFFER_MASTER.match(master_of[instance]):
            return found[0], None
        if instance not in buffer_input:
            return None, "buffer without input"
        net = buffer_input[instance]
    return None, "buffer loop"


def trace_down(net, loads, buffer_output):
    ends, seen, stack = [], {net}, [net]
    while stack:
        for instance, pin in loads.get(stack.pop(), []):
            if instance in buffer_output:
                following = buffer_output[instance]
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
            else:
                ends.append((instance, pin))
    return ends


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def breakdown(title, edges, net_ends, pairs_shown, lines):
    crossings = collections.Counter(net for edge in edges for net in edge["nets"])
    pair_nets, pair_crossings = collections.Counter(), collections.Counter()
    kinds, untraced = collections.Counter(), collections.Counter()
    for net, count in crossings.items():
        ends = net_ends[net]
        if isinstance(ends, str):
            untraced[ends] += 1
            continue
        driver, load_units, net_kinds = ends
        for load in load_units:
            pair_nets[(driver, load)] += 1
            pair_crossings[(driver, load)] += count
        kinds.update(net_kinds or ["no quad pin"])
    traced = len(crossings) - sum(untraced.values())

    lines.append("")
    lines.append(f"{title}: {len(crossings)} nets, {sum(crossings.values())} crossings of overflowed edges, "
                 f"{traced} traced")
    lines.append(f"  {'unit at driver':30s} {'unit at load':30s} {'nets':>6s} {'share':>6s} {'crossings':>9s}")
    for (driver, load), count in sorted(pair_nets.items(), key=lambda item: (-item[1], item[0]))[:pairs_shown]:
        lines.append(f"  {driver:30s} {load:30s} {count:6d} {share(count, traced)} "
                     f"{pair_crossings[(driver, load)]:9d}")
    lines.append(f"  quad pins reached: " + ", ".join(
        f"{kind} {kinds[kind]} ({share(kinds[kind], traced).strip()})" for kind in PIN_KINDS + ["no quad pin"]))
    if untraced:
        lines.append("  not traced: " + ", ".join(f"{reason} {count}" for reason, count in sorted(untraced.items())))
    return kinds["broadcast"], traced


def draw_digits(image, x, y, text, colour):
    for position, character in enumerate(text):
        for row, bits in enumerate(DIGITS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (position * 4 + column) * DIGIT_SCALE
                    top = y + row * DIGIT_SCALE
                    image[top:top + DIGIT_SCALE, left:left + DIGIT_SCALE] = colour


def draw_box(image, left, top, right, bottom, colour, width):
    height, image_width = image.shape[:2]
    left, right = max(0, left), min(image_width - 1, right)
    top, bottom = max(0, top), min(height - 1, bottom)
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def png_chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="What the nets crossing the global router's overflowed gcell edges "
                                                 "connect, and where the overflow sits.")
    parser.add_argument("flow", help="flow folder with groute.log and 4_groute.congestion.rpt")
    parser.add_argument("--def", dest="def_file", help="DEF of the stage (default FLOW/4_groute.def)")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the masters' pin directions and the macros' sizes; give all")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--png", help="congestion map")
    parser.add_argument("--name", help="run name in the summary (default the folder's name)")
    parser.add_argument("--reach", type=float, default=3.0, help="um between edges of one hot spot")
    parser.add_argument("--spots", type=int, default=8, help="hot spots listed")
    parser.add_argument("--detail", type=int, default=3, help="hot spots whose nets are broken down")
    parser.add_argument("--pairs", type=int, default=10, help="unit pairs listed")
    parser.add_argument("--bin", type=float, default=2.0, help="um square over which the map sums the overflow")
    parser.add_argument("--width", type=int, default=900, help="map width in pixels")
    args = parser.parse_args()
    log_path = os.path.join(args.flow, "groute.log")
    report_path = os.path.join(args.flow, "4_groute.congestion.rpt")
    def_path = args.def_file or os.path.join(args.flow, "4_groute.def")
    name = args.name or os.path.basename(os.path.normpath(args.flow))
    for path in [log_path, report_path, def_path] + args.lef:
        if not os.path.isfile(path):
            raise InputError(f"missing input file {path}")
    lines = []

    # LAYER TABLE
    # Take the last table, which the router prints after the second global route, the one that follows repair.
    with open_input(log_path) as handle:
        log = handle.read().splitlines()
    headers = [index for index, line in enumerate(log) if re.match(r"Layer\s+Resource\s+Demand\s+Usage", line)]
    if not headers:
        raise InputError(f"{log_path}: no congestion table by layer")
    layers, total = [], None
    for number in range(headers[-1] + 1, len(log)):
        line = log[number].strip()
        if re.fullmatch(r"-+", line):
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if not match:
            raise InputError(f"{log_path}:{number + 1}: line of the congestion table not understood: {line}")
        if match.group(1) == "Total":
            total = int(match.group(7))
            break
        layers.append((match.group(1), int(match.group(7))))
    if total is None or not layers:
        raise InputError(f"{log_path}: the last congestion table has no layers or no Total row")
    if sum(overflow for _, overflow in layers) != total:
        raise InputError(f"{log_path}: the layers' overflow adds to {sum(value for _, value in layers)}, the "
                         f"Total row says {total}")

    # layer section
    lines.append(f"CONGESTION BREAKDOWN {name}")
    lines.append(f"router log {log_path}, table {len(headers)} of {len(headers)} (line {headers[-1] + 1})")
    lines.append(f"report {report_path}")
    lines.append(f"DEF {def_path}")
    lines.append("")
    lines.append("OVERFLOW BY LAYER")
    lines.append(f"  {'layer':6s} {'overflow':>9s} {'share':>6s}")
    for layer, overflow in layers:
        lines.append(f"  {layer:6s} {overflow:9d} {share(overflow, total)}")
    lines.append(f"  {'total':6s} {total:9d}")

    # CONGESTION REPORT
    patterns = [
        re.compile(r"violation type: (Horizontal|Vertical) congestion"),
        re.compile(r"srcs:((?: net:\S+)*)"),
        re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"),
        re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+"),
    ]
    edges, step, edge = [], 0, None
    with open_input(report_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = patterns[step].fullmatch(line)
            if not match:
                raise InputError(f"{report_path}:{number}: line not understood: {line[:120]}")
            if step == 0:
                edge = {"direction": match.group(1)}
            elif step == 1:
                edge["nets"] = set(re.findall(r"net:(\S+)", match.group(1)))
            elif step == 2:
                edge["capacity"], edge["usage"], edge["overflow"] = (int(group) for group in match.groups())
            else:
                edge["box"] = tuple(float(group) for group in match.groups())
                edges.append(edge)
            step = (step + 1) % 4
    if step:
        raise InputError(f"{report_path}: the last entry ends before its bbox line")

    # Take an edge's overflow from its congestion figure, which sums the overflow of its layers. Usage less
    # capacity nets the layers against each other, so an edge with spare tracks on one layer shows less, or none.
    overflow = sum(edge["overflow"] for edge in edges)
    if overflow != total:
        raise InputError(f"{report_path}: the edges' overflow adds to {overflow}, the router log's table says {total}; "
                         f"the two come from different routes")
    horizontal = sum(edge["direction"] == "Horizontal" for edge in edges)
    lines.append(f"  overflowed gcell edges {len(edges)}: horizontal {horizontal}, vertical {len(edges) - horizontal}; "
                 f"overflow {overflow} (usage less capacity {sum(edge['usage'] - edge['capacity'] for edge in edges)})")

    # HOT SPOTS
    parent = list(range(len(edges)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    # grid of edge centres
    grid = collections.defaultdict(list)
    for index, edge in enumerate(edges):
        x0, y0, x1, y1 = edge["box"]
        grid[(int((x0 + x1) / 2 // args.reach), int((y0 + y1) / 2 // args.reach))].append(index)
    # merge near edges
    for (column, row), members in grid.items():
        for other_column in range(column - 2, column + 3):
            for other_row in range(row - 2, row + 3):
                for index in members:
                    box = edges[index]["box"]
                    for other in grid.get((other_column, other_row), []):
                        near = edges[other]["box"]
                        if other > index and max(near[0] - box[2], box[0] - near[2]) <= args.reach \
                                and max(near[1] - box[3], box[1] - near[3]) <= args.reach:
                            parent[root(other)] = root(index)
    # spot figures
    clusters = collections.defaultdict(list)
    for index in range(len(edges)):
        clusters[root(index)].append(edges[index])
    spots = []
    for members in clusters.values():
        spots.append({
            "edges": members,
            "overflow": sum(edge["overflow"] for edge in members),
            "box": (min(e["box"][0] for e in members), min(e["box"][1] for e in members),
                    max(e["box"][2] for e in members), max(e["box"][3] for e in members)),
        })
    spots.sort(key=lambda spot: -spot["overflow"])

    # spot table
    lines.append("")
    lines.append(f"HOT SPOTS (edges within {args.reach:g} um merged: {len(spots)} spots, "
                 f"top {min(args.spots, len(spots))} by overflow)")
    lines.append(f"  {'rank':4s} {'box (um)':34s} {'edges':>6s} {'H':>5s} {'V':>5s} {'overflow':>9s} {'share':>6s}")
    for rank, spot in enumerate(spots[:args.spots], 1):
        x0, y0, x1, y1 = spot["box"]
        across = sum(edge["direction"] == "Horizontal" for edge in spot["edges"])
        lines.append(f"  {rank:4d} ({x0:6.1f},{y0:6.1f})-({x1:6.1f},{y1:6.1f})     {len(spot['edges']):6d} "
                     f"{across:5d} {len(spot['edges']) - across:5d} {spot['overflow']:9d} "
                     f"{share(spot['overflow'], overflow)}")

    # LEF
    pin_directions, macro_sizes = {}, {}
    for lef_path in args.lef:
        master = pin = None
        with open_input(lef_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, names, pin = words[1], [words[1]], None
                    pin_directions[master] = {}
                # File a macro under its FOREIGN name too, since the sign-off run's copies of the macro views all
                # name their macro signoff_view.
                elif master and words[0] == "FOREIGN" and words[1] != master:
                    names.append(words[1])
                    pin_directions[words[1]] = pin_directions[master]
                elif master and words[0] == "SIZE":
                    for alias in names:
                        macro_sizes[alias] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    pin_directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    # DEF
    units = die = None
    master_of, port_direction, macros = {}, {}, []
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    buffer_input, buffer_output, clock_nets = {}, {}, set()
    missing_masters, unknown = set(), []
    sections, section, statement, net, connecting = set(), None, "", None, False
    with open_input(def_path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                    sections.add(section)
                continue
            if line.startswith("END " + section):
                section = None
                continue

            if section != "NETS":
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                if section == "COMPONENTS" and words[0] == "-":
                    master_of[words[1]] = words[2]
                    if MACRO_MASTER.match(words[2]):
                        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                        if not place:
                            raise InputError(f"{def_path}: macro {words[1]} has no placement")
                        macros.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
                elif section == "PINS" and words[0] == "-":
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    port_direction[words[1]] = direction.group(1) if direction else None
                statement = ""
                continue

            # Read a net's connections only up to its first plus sign, since a routed DEF follows them with wires
            # whose points are also in parentheses.
            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split()
                net, connecting, start = words[1], True, 2
            elif connecting:
                words, start = stripped.split(), 0
            else:
                if "+ USE CLOCK" in line:
                    clock_nets.add(net)
                continue
            if "+ USE CLOCK" in line:
                clock_nets.add(net)
            index = start
            while index < len(words):
                if words[index] in ("+", ";"):
                    connecting = False
                    break
                if words[index] != "(":
                    index += 1
                    continue
                # one connection
                instance, pin = words[index + 1], words[index + 2]
                index += 4
                if instance == "*":
                    continue
                if instance == "PIN":
                    if pin not in port_direction:
                        unknown.append(f"port {pin} of net {net}")
                    elif port_direction[pin] == "INPUT":
                        drivers[net].append((instance, pin))
                    elif port_direction[pin] == "OUTPUT":
                        loads[net].append((instance, pin))
                    continue
                master = master_of.get(instance)
                if master is None:
                    unknown.append(f"instance {instance} of net {net}")
                    continue
                if master not in pin_directions:
                    missing_masters.add(master)
                    continue
                direction = pin_directions[master].get(pin)
                if direction is None:
                    unknown.append(f"pin {pin} of {master} ({instance})")
                    continue
                buffer = BUFFER_MASTER.match(master)
                if direction == "OUTPUT":
                    drivers[net].append((instance, pin))
                    if buffer:
                        buffer_output[instance] = net
                else:
                    loads[net].append((instance, pin))
                    if buffer:
                        buffer_input[instance] = net

    # DEF checks
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise InputError(f"{def_path}: no {needed} section")
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{def_path}: no UNITS DISTANCE MICRONS or DIEAREA with two points")
    if missing_masters:
        raise InputError(f"no LEF given for {len(missing_masters)} masters, among them "
                         + ", ".join(sorted(missing_masters)[:5]))
    if unknown:
        raise InputError(f"{def_path}: {len(unknown)} connections not understood, among them " + "; ".join(unknown[:5]))

    # NET ENDS
    net_ends = {}
    for net in set(net for edge in edges for net in edge["nets"]):
        if net not in drivers and net not in loads:
            net_ends[net] = "not in the DEF"
            continue
        driver, reason = trace_up(net, drivers, buffer_input, master_of)
        if reason:
            net_ends[net] = reason
            continue
        load_ends = trace_down(net, loads, buffer_output)
        if not load_ends:
            net_ends[net] = "no load"
            continue
        ends = [unit_of(driver, master_of)] + [unit_of(end, master_of) for end in load_ends]
        groups = [unit.split(":", 1)[1] for unit in ends if ":" in unit]
        kinds = frozenset(group if group in PIN_KINDS else "other" for group in groups)
        # Count a clock net as one pair of its own, since it reaches most units.
        if net in clock_nets:
            net_ends[net] = ("clock tree", frozenset(["clock tree"]), kinds)
        else:
            net_ends[net] = (ends[0], frozenset(ends[1:]), kinds)

    # NETS BY UNIT PAIR
    lines.append("")
    lines.append("NETS CROSSING OVERFLOWED EDGES BY UNIT PAIR")
    lines.append("  Each net is traced through buffers and inverters to its driver and loads. A net with loads in "
                 "several units counts under each pair; shares are of the traced nets.")
    for rank, spot in enumerate(spots[:args.detail], 1):
        breakdown(f"hot spot {rank}", spot["edges"], net_ends, args.pairs, lines)
    broadcast, traced = breakdown("whole die", edges, net_ends, args.pairs, lines)

    # untraced nets
    untraced = collections.defaultdict(list)
    for net, ends in net_ends.items():
        if isinstance(ends, str):
            untraced[ends].append(net)
    if untraced:
        lines.append("")
        lines.append("NOT TRACED")
        for reason, nets in sorted(untraced.items()):
            lines.append(f"  {reason}: {len(nets)}, among them " + " ".join(sorted(nets)[:6]))

    # SUMMARY
    top_share = share(spots[0]["overflow"], overflow).strip() if spots else "-"
    lines.append("")
    lines.append("SUMMARY")
    lines.append(f"{name}: global route overflow {overflow} on {len(edges)} gcell edges "
                 f"({horizontal} H, {len(edges) - horizontal} V); top hot spot {top_share} of the overflow; "
                 f"nets at quad broadcast pins {share(broadcast, traced).strip()} ({broadcast} of {traced} traced nets)")

    # MAP
    if args.png:
        die_left, die_bottom = die[0] / units, die[1] / units
        die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        scale = args.width / die_width
        height = int(round(die_height * scale))
        legend = 12 + 5 * DIGIT_SCALE + 12
        image = np.zeros((height + legend, args.width, 3), dtype=np.uint8)
        image[:, :] = BACKGROUND

        # die to pixels

        def pixels(x0, y0, x1, y1):
            return (int((x0 - die_left) * scale), int((die_height - (y1 - die_bottom)) * scale),
                    int((x1 - die_left) * scale), int((die_height - (y0 - die_bottom)) * scale))

        # macro outlines
        outlines = []
        for instance, master, x, y, orientation in macros:
            if master not in macro_sizes:
                raise InputError(f"no LEF size for macro master {master}")
            width, depth = macro_sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            outlines.append(pixels(x / units, y / units, x / units + width, y / units + depth))
        for left, top, right, bottom in outlines:
            image[top:bottom + 1, left:right + 1] = MACRO_FILL

        # overflow bins
        columns, rows = int(die_width // args.bin) + 1, int(die_height // args.bin) + 1
        heat = np.zeros((rows, columns))
        for edge in edges:
            x0, y0, x1, y1 = edge["box"]
            column = min(columns - 1, max(0, int(((x0 + x1) / 2 - die_left) // args.bin)))
            row = min(rows - 1, max(0, int(((y0 + y1) / 2 - die_bottom) // args.bin)))
            heat[row, column] += edge["overflow"]
        peak = heat.max()
        # Colour by the square root of the overflow, so that the smaller spots still show beside the largest.
        stops = np.array([stop for stop, _ in HEAT_STOPS])
        colours = np.array([colour for _, colour in HEAT_STOPS], dtype=float)
        for row, column in zip(*np.nonzero(heat)):
            level = np.sqrt(heat[row, column] / peak)
            colour = [int(np.interp(level, stops, colours[:, channel])) for channel in range(3)]
            left, top, right, bottom = pixels(die_left + column * args.bin, die_bottom + row * args.bin,
                                              die_left + (column + 1) * args.bin, die_bottom + (row + 1) * args.bin)
            image[max(0, top):min(height, bottom), left:right] = colour

        # frames and labels
        for left, top, right, bottom in outlines:
            draw_box(image, left, top, right, bottom, MACRO_EDGE, 1)
        draw_box(image[:height], 0, 0, args.width - 1, height - 1, DIE_EDGE, 1)
        for rank, spot in enumerate(spots[:args.spots], 1):
            left, top, right, bottom = pixels(*spot["box"])
            draw_box(image, left - 2, top - 2, right + 2, bottom + 2, SPOT_EDGE, 2)
            label_x = min(args.width - 4 * DIGIT_SCALE, max(0, left - 4 * DIGIT_SCALE - 2))
            draw_digits(image, label_x, max(0, top - 2), str(rank), SPOT_EDGE)

        # colour legend
        ramp_top = height + 12
        for offset in range(300):
            level = (offset + 1) / 300
            image[ramp_top:ramp_top + 5 * DIGIT_SCALE, 40 + offset] = [
                int(np.interp(level, stops, colours[:, channel])) for channel in range(3)]
        draw_digits(image, 10, ramp_top, "0", DIE_EDGE)
        draw_digits(image, 350, ramp_top, str(int(peak)), DIE_EDGE)

        # png file
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
        with open(args.png, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, image.shape[0], 8, 2, 0, 0, 0)))
            handle.write(png_chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(png_chunk(b"IEND", b""))
        lines.append(f"map {args.png}: {args.width} x {image.shape[0]} px, overflow summed over {args.bin:g} um "
                     f"squares, colour by its square root up to {int(peak)}; macros outlined, hot spots 1 to "
                     f"{min(args.spots, len(spots))} boxed in green")

    # report file
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"congestion_breakdown: {error}")
