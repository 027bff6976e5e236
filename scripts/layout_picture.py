#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

# UNITS
# A cell belongs to the first unit whose pattern matches the start of its instance name. The legend keeps this
# order in rows of four, so the lanes share a row.
UNITS = [
    ("window streams", "#3fb8af", [r"g_win_stream\[", r"u_win_bank_"]),
    ("loaders, current MB", "#e8c547", [r"u_win_loader\.", r"u_win_skid\.", r"u_cur_loader\.", r"u_mb_skid\.",
                                        r"u_cur_stream\.", r"u_cur_bank_"]),
    ("top level", "#8c9fb8", [r"broadcast\[", r"_\d+_$"]),
    ("statistics", "#e0505a", [r"u_stats\.", r"u_stats_ram\."]),
    ("lane 0", "#4e8fe0", [r"g_lane\[0\]\."]),
    ("lane 1", "#5fc25a", [r"g_lane\[1\]\."]),
    ("lane 2", "#f08a32", [r"g_lane\[2\]\."]),
    ("lane 3", "#b77ae0", [r"g_lane\[3\]\."]),
    ("compare", "#ff9ec4", [r"u_compare\."]),
    ("result", "#a0e0f0", [r"u_result\.", r"u_res_ram\."]),
    ("control", "#b58a63", [r"u_cmd_decoder\.", r"u_scheduler\.", r"u_reset\.", r"u_cmd_skid\."]),
]
NEUTRAL = ("clock tree, repair", "#6a6a6a")
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}

BACKGROUND = "#101418"
STRAP = "#c8d0dc"
STRAP_ALPHA = 0.16
MACRO_TINT = 0.22
FULL_OCCUPANCY = 0.7  # cell area share drawn at full colour, a little above the core utilization
DIE_COLOUR = "#d0d0d0"
CORE_COLOUR = "#707880"


def rgb(colour):
    value = int(colour.lstrip("#"), 16)
    return np.array([(value >> 16) & 255, (value >> 8) & 255, value & 255]) / 255.0


# LEF
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        name = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


# DEF
def read_def(path, strap_layers):
    design = {"units": 1000.0, "die": None, "rows": [], "components": [], "unplaced": [], "straps": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", line.strip())
                    site, x, y, orient, count_x, count_y, step_x, step_y = match.groups(default="0")
                    design["rows"].append((site, int(x), int(y), orient, max(int(count_x), 1), max(int(count_y), 1),
                                           int(step_x), int(step_y)))
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                  statement, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
                else:
                    design["unplaced"].append(statement.split()[1])
                statement = ""
            elif section == "SPECIALNETS":
                match = re.match(r"\s*(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\w+)\s+(\d+)(.*)", line)
                if not match or match.group(1) not in strap_layers:
                    continue
                width, rest = int(match.group(2)), match.group(3)
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for start, end in zip(points, points[1:]):
                    design["straps"].append((width, start, end))
    return design


def extent(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def macro_label(name):
    base = re.sub(r"^u_", "", name.split(".")[0])
    match = re.fullmatch(r"(\w+?)_bank_(\d+)_(\d+)", base)
    if match:
        return f"{match.group(1)} {match.group(2)}/{match.group(3)}"
    match = re.fullmatch(r"(\w+?)_bank_(\d+)", base)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return re.sub(r"_ram$", "", base)


def box_sum(array, radius):
    # Running sums along both axes give the sum over a (2r+1) square around every pixel.
    padded = np.pad(array, ((radius + 1, radius), (radius + 1, radius)))
    total = padded.cumsum(0).cumsum(1)
    size = 2 * radius + 1
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed DEF with the cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the site, the cells and the macros")
    parser.add_argument("--straps", default="M8,M9", help="layers of the supply straps that are drawn")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("out")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file, set(args.straps.split(",")))
    units = design["units"]
    if design["unplaced"]:
        print(f"layout_picture: {len(design['unplaced'])} components without a place, such as {design['unplaced'][0]}")
        return 1
    if design["die"] is None or not design["rows"]:
        print(f"layout_picture: no die area or no rows in {args.def_file}")
        return 1
    if not design["straps"]:
        print(f"layout_picture: no supply straps on {args.straps} in {args.def_file}")
        return 1

    # OUTLINES
    die = db.DBox(*(value / units for value in design["die"]))
    core = db.DBox()
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            print(f"layout_picture: no LEF for site {site}")
            return 1
        width, height = extent(sites[site], orient)
        core += db.DBox(x / units, y / units, x / units + (count_x - 1) * step_x / units + width,
                        y / units + (count_y - 1) * step_y / units + height)

    # CELLS BY UNIT
    patterns = [re.compile("|".join(unit_patterns)) for _, _, unit_patterns in UNITS]
    neutral = len(UNITS)
    boxes, owners, macros = [], [], []
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            print(f"layout_picture: no LEF size for {master_name} ({name})")
            return 1
        if master["class"] in PHYSICAL:
            continue
        width, height = extent(master["size"], orient)
        box = (x / units, y / units, x / units + width, y / units + height)
        if master["class"].startswith("BLOCK"):
            macros.append((name, box))
            continue
        owner = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), neutral)
        if owner == neutral and "." in name:
            print(f"layout_picture: {name} is in a unit that the legend does not name")
            return 1
        boxes.append(box)
        owners.append(owner)
    # The lane quad has no macros, so only a missing cell stops the picture.
    if not boxes:
        print(f"layout_picture: no standard cells in {args.def_file}")
        return 1

    macro_owners = [next((index for index, pattern in enumerate(patterns) if pattern.match(name)), neutral)
                    for name, _ in macros]

    # PICTURE FRAME
    # The legend names the units that the layout holds.
    scale = die.width() / (args.width - 16)
    margin = 8 * scale
    present = set(owners) | set(macro_owners)
    entries = [(label, colour) for index, (label, colour, _) in enumerate(UNITS) if index in present]
    entries += [NEUTRAL, ("supply straps " + args.straps.replace(",", ", "), None)]
    legend_columns = 4
    legend_rows = -(-len(entries) // legend_columns)
    legend_height = (legend_rows * 16 + 8) * scale
    frame = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
    width_px = args.width
    height_px = round(frame.height() / scale)

    # CELL RASTER
    # Every cell is sampled on its site grid, so a pixel counts the cell area of each unit that falls in it.
    site_width, row_height = min(sites.values())
    boxes = np.array(boxes)
    owners = np.array(owners)
    columns = np.maximum(1, np.rint((boxes[:, 2] - boxes[:, 0]) / site_width).astype(int))
    rows = np.maximum(1, np.rint((boxes[:, 3] - boxes[:, 1]) / row_height).astype(int))
    samples = columns * rows
    cell = np.repeat(np.arange(len(boxes)), samples)
    offset = np.arange(samples.sum()) - np.repeat(np.cumsum(samples) - samples, samples)
    sample_x = boxes[cell, 0] + (offset % columns[cell] + 0.5) * site_width
    sample_y = boxes[cell, 1] + (offset // columns[cell] + 0.5) * row_height
    pixel_x = np.clip(((sample_x - frame.left) / scale).astype(int), 0, width_px - 1)
    pixel_y = np.clip(((sample_y - frame.bottom) / scale).astype(int), 0, height_px - 1)
    area = np.zeros((neutral + 1, height_px, width_px))
    np.add.at(area, (owners[cell], pixel_y, pixel_x), site_width * row_height)

    # Unit and shade of each pixel
    radius = 2
    window = (2 * radius + 1) ** 2 * scale * scale
    smooth = np.stack([box_sum(layer, radius) for layer in area])
    occupancy = np.clip(smooth.sum(0) / window / FULL_OCCUPANCY, 0, 1)
    dominant = smooth.argmax(0)
    palette = np.array([rgb(colour) for _, colour, _ in UNITS] + [rgb(NEUTRAL[1])])
    background = rgb(BACKGROUND)
    # Occupancy is rounded up to quarters, which keeps the PNG near 100 kB.
    shade = (0.25 + 0.75 * np.ceil(occupancy * 4) / 4)[..., None]
    image = np.where(occupancy[..., None] > 0.05, palette[dominant] * shade + background * (1 - shade), background)

    def pixels(box):
        left, right = (max(0, round((value - frame.left) / scale)) for value in (box.left, box.right))
        bottom, top = (max(0, round((value - frame.bottom) / scale)) for value in (box.bottom, box.top))
        return image[bottom:max(top, bottom + 1), left:max(right, left + 1)]

    # MACROS
    for (_, box), owner in zip(macros, macro_owners):
        pixels(db.DBox(*box))[...] = palette[owner] * MACRO_TINT + background * (1 - MACRO_TINT)

    # SUPPLY STRAPS
    strap = rgb(STRAP)
    for width, start, end in design["straps"]:
        half = width / units / 2
        box = db.DBox(start[0] / units, start[1] / units, end[0] / units, end[1] / units)
        box = box.enlarged(half, 0) if box.width() == 0 else box.enlarged(0, half)
        region = pixels(box)
        region[...] = region * (1 - STRAP_ALPHA) + strap * STRAP_ALPHA

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    picture = layout.create_cell("picture")
    layers = {}

    def shapes(key, colour, fill=False, width=1, style=None):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), colour, fill, width, style)
        return picture.shapes(layers[key][0])

    shapes("die", DIE_COLOUR, width=2).insert(die)
    shapes("core", CORE_COLOUR, style=2).insert(core)
    for (name, box), owner in zip(macros, macro_owners):
        colour = UNITS[owner][1] if owner < neutral else NEUTRAL[1]
        macro = db.DBox(*box)
        shapes(f"macro {owner}", colour, width=2).insert(macro)
        label = db.DText(macro_label(name).replace(" ", "\n", 1), db.DTrans(macro.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        shapes("text", "#ffffff", width=0).insert(label)

    # LEGEND
    column_width = die.width() / legend_columns
    for index, (label, colour) in enumerate(entries):
        row, column = divmod(index, legend_columns)
        x = die.left + column * column_width
        y = die.bottom - margin - (row + 1) * 16 * scale
        swatch = db.DBox(x, y, x + 10 * scale, y + 10 * scale)
        if colour is None:
            shapes("legend strap", "#4a5058", fill=True).insert(swatch)
        else:
            shapes(f"legend {index}", colour, fill=True).insert(swatch)
        text = db.DText(label, db.DTrans(db.DPoint(x + 14 * scale, y + 5 * scale)))
        text.valign = db.VAlign.VAlignCenter
        shapes("text", "#ffffff", width=0).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("default-font-size", "1")
    view.add_missing_layers()
    view.max_hier()
    colours = {index: (colour, fill, width, style) for index, colour, fill, width, style in layers.values()}
    cursor = view.begin_layers()
    while not cursor.at_end():
        node = cursor.current()
        colour, fill, width, style = colours[node.layer_index()]
        node.frame_color = node.fill_color = int(colour.lstrip("#"), 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        node.marked = False
        if style is not None:
            node.line_style = style
        view.set_layer_properties(cursor, node)
        cursor.next()
    red, green, blue = (image[..., channel].ravel().tolist() for channel in range(3))
    view.insert_image(lay.Image(width_px, height_px, db.DCplxTrans(scale, 0, False, frame.p1.to_v()), red, green, blue))
    view.save_image_with_options(args.out, width_px, height_px, 0, 1, 0, frame, False)
    print(f"layout_picture: {args.out}, {width_px} x {height_px} px, {len(boxes)} cells, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
