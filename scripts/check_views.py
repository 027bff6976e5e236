#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# The view's clock-tree paths, taken at the slew that the clock driver gives and derated as the constraints
# derate, match the layout's own sink arrivals within 0.3 ps on r22, which is the table's linear interpolation
# between slew points. The bound of 2 ps leaves room for that and still fails a view from the flow's extraction
# (11 ps late at SS) or from another corner (40 ps and more).
INSERTION_BOUND_PS = 2.0
# The mean register arrival measured for the views and the one that the sign-off run reports come from the same
# extraction and constraints, and differ by rounding and the sign-off run's own cell views only.
MEAN_BOUND_PS = 0.5
SUPPLY_USES = ("POWER", "GROUND")
SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}")


# DEF

def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
        corners.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def parse_def_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ViewError(f"DEF pin statement not understood: {statement[:80]!r}")
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": None, "shapes": []}
    ports = [[]]
    placement = {}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "PORT":
            if ports[-1]:
                ports.append([])
        elif token == "LAYER":
            layer = tokens[index + 1]
            start = tokens.index("(", index)
            numbers = [tokens[start + 1], tokens[start + 2], tokens[start + 5], tokens[start + 6]]
            if tokens[start + 3] != ")" or tokens[start + 4] != "(" or tokens[start + 7] != ")":
                raise ViewError(f"DEF pin {pin['name']}: layer shape not understood")
            x0, y0, x1, y1 = (int(value) for value in numbers)
            ports[-1].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index = start + 7
        elif token == "POLYGON":
            raise ViewError(f"DEF pin {pin['name']}: polygon shapes are not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ViewError(f"DEF pin {pin['name']}: placement not understood")
            placement[len(ports) - 1] = ((int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5])
            index += 5
        index += 1
    for number, shapes in enumerate(ports):
        if not shapes:
            continue
        if number not in placement:
            raise ViewError(f"DEF pin {pin['name']} is not placed")
        origin, orient = placement[number]
        pin["shapes"] += [(layer, transform(rect, origin, orient)) for layer, rect in shapes]
    return pin


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        missing = [name for name, found in (("UNITS", units), ("DIEAREA", die), ("PINS", section)) if not found]
        raise ViewError(f"{path}: no {', '.join(missing)} section")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    if len(xs) > 2 and (len(xs) != 4 or len(set(xs)) != 2 or len(set(ys)) != 2):
        raise ViewError(f"{path}: the die is not a rectangle")
    pins = {}
    for statement in section.group(1).split(";"):
        if statement.strip():
            pin = parse_def_pin(statement)
            pins[pin["name"]] = pin
    return {"units": int(units.group(1)), "die": (min(xs), min(ys), max(xs), max(ys)), "pins": pins}


# LEF

def read_lef(path, units):
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obs = in_macro = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                if in_macro:
                    raise ViewError(f"{path}:{number}: a second MACRO")
                in_macro, macro["name"] = True, words[1]
            elif not in_macro:
                continue
            elif keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs, pin = True, None
            elif keyword == "USE" and pin:
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obs:
                    macro["obstructions"].append((layer, rect))
                elif pin:
                    pin["shapes"].append((layer, rect))
                else:
                    raise ViewError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword in ("POLYGON", "VIA"):
                raise ViewError(f"{path}:{number}: {keyword} shapes are not read")
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
        except (IndexError, ValueError):
            raise ViewError(f"{path}:{number}: line not understood: {line.strip()}")
    if macro["size"] is None:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro


def edges(rect, die):
    found = [name for name, touches in (("W", rect[0] == die[0]), ("S", rect[1] == die[1]),
                                        ("E", rect[2] == die[2]), ("N", rect[3] == die[3])) if touches]
    return "".join(found) or "inside"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gaps(area, rects):
    """Parts of the area that no rectangle covers, one x-slab at a time."""
    xs = sorted({area[0], area[2]} | {x for rect in rects for x in (rect[0], rect[2]) if area[0] < x < area[2]})
    found = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(rect[1], area[1]), min(rect[3], area[3])) for rect in rects
                       if rect[0] <= left and rect[2] >= right and rect[1] < area[3] and rect[3] > area[1])
        bottom = area[1]
        for low, high in spans:
            if low > bottom:
                found.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < area[3]:
            found.append((left, bottom, right, area[3]))
    return found


def compare_lef(lef, layout, top, blocked, clearance, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report(lef["name"] == top and lef["size"] == (width, height),
           f"LEF macro {lef['name']} size {lef['size'][0]} x {lef['size'][1]} against the DEF's die {width} x {height} "
           f"(database units)")

    shift = (die[0] - lef["origin"][0], die[1] - lef["origin"][1])
    lef_pins = {name: [(layer, (r[0] + shift[0], r[1] + shift[1], r[2] + shift[0], r[3] + shift[1]))
                       for layer, r in pin["shapes"]] for name, pin in lef["pins"].items()}
    for name, pin in sorted(layout["pins"].items()):
        if name not in lef_pins:
            report(False, f"LEF pin {name}: missing")
            continue
        if not pin["shapes"]:
            report(False, f"LEF pin {name}: the DEF gives it no shape")
            continue
        def_layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_layers = sorted({layer for layer, _ in lef_pins[name]})
        use = lef["pins"][name]["use"]
        if pin["use"] in SUPPLY_USES:
            report(use == pin["use"] and def_layers == lef_layers and sorted(pin["shapes"]) == sorted(lef_pins[name]),
                   f"LEF pin {name}: {use} on {' '.join(lef_layers)}, against {pin['use']} on {' '.join(def_layers)} "
                   f"in the DEF, shapes {len(lef_pins[name])} against {len(pin['shapes'])}")
            continue
        def_edges = sorted({edges(rect, die) for _, rect in pin["shapes"]})
        lef_edges = sorted({edges(rect, die) for _, rect in lef_pins[name]})
        same = (def_layers == lef_layers and def_edges == lef_edges and "inside" not in def_edges
                and sorted(pin["shapes"]) == sorted(lef_pins[name]))
        if not same:
            report(False, f"LEF pin {name}: {' '.join(lef_layers)} edge {' '.join(lef_edges)}, against "
                   f"{' '.join(def_layers)} edge {' '.join(def_edges)} in the DEF, shapes "
                   f"{'equal' if sorted(pin['shapes']) == sorted(lef_pins[name]) else 'differ'}")
    signal = [name for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES and name in lef_pins]
    report(True, f"LEF pins: {len(signal)} signal pins of the DEF compared for layer, edge and shape")
    for name in sorted(set(lef_pins) - set(layout["pins"])):
        report(False, f"LEF pin {name}: not a pin of the DEF")

    # OBSTRUCTIONS
    margin = round(clearance * layout["units"])
    pin_shapes = [(layer, rect) for shapes in lef_pins.values() for layer, rect in shapes]
    for layer in blocked:
        cover = [(r[0] + shift[0], r[1] + shift[1], r[2] + shift[0], r[3] + shift[1])
                 for name, r in lef["obstructions"] if name == layer]
        on_layer = [rect for name, rect in pin_shapes if name == layer]
        windows = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin) for r in on_layer]
        under = [rect for rect in on_layer if any(overlaps(rect, block) for block in cover)]
        open_area = [gap for gap in gaps(die, cover) if gaps(gap, windows)]
        area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in open_area) / layout["units"] ** 2
        report(cover and not under and not open_area,
               f"LEF obstruction on {layer}: {len(cover)} rectangles, {area:.4f} um2 open farther than "
               f"{clearance} um from a pin, {len(under)} of {len(on_layer)} pin shapes under it")


# NETLIST

def read_ports(path, top):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for kind, msb, lsb, names in re.findall(declaration, module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise ViewError(f"{path}: port declaration not understood: {kind} {names.strip()}")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# LIBERTY

def liberty_groups(text, path):
    """Nested groups as (kind, name, attributes, children); a complex attribute keeps its text in parentheses."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    nonblank = re.compile(r"\S")
    position = 0
    while nonblank.search(text, position):
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: Liberty not understood near line {line}: {text[position:position + 40].strip()!r}")
        kind, name, attribute, value, complex_name, complex_value, close = match.groups()
        if kind:
            group = (kind, name.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif attribute:
            stack[-1][2][attribute] = value.strip('"')
        elif complex_name:
            stack[-1][2][complex_name] = complex_value
        elif close:
            if len(stack) == 1:
                raise ViewError(f"{path}: Liberty has an unmatched closing brace")
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        raise ViewError(f"{path}: Liberty ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text or "")]


def read_liberty(path, cell_name):
    root = liberty_groups(read_text(path), path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    templates = {group[1]: numbers(group[2].get("index_1")) for group in libraries[0][3]
                 if group[0] == "lu_table_template"}
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = {}
    for group in cell[3]:
        members = [group] if group[0] == "pin" else [member for member in group[3] if member[0] == "pin"] \
            if group[0] == "bus" else []
        for pin in members:
            direction = pin[2].get("direction", group[2].get("direction"))
            arcs = [(arc[2].get("related_pin"), arc[2].get("timing_type"), arc) for arc in pin[3] if arc[0] == "timing"]
            pins[pin[1]] = {"direction": direction, "arcs": arcs}
    leakage = cell[2].get("cell_leakage_power")
    if leakage is None and any(group[0] == "leakage_power" for group in cell[3]):
        leakage = "in leakage_power groups"
    return {"pins": pins, "leakage": leakage, "templates": templates}


def compare_liberty(corner, library, ports, clock, report):
    pins = library["pins"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
    report(not missing and not extra and not wrong,
           f"Liberty {corner} pins: {len(pins)} against {len(ports)} netlist ports; missing "
           f"{' '.join(missing[:8]) or 'none'}, extra {' '.join(extra[:8]) or 'none'}, "
           f"wrong direction {' '.join(wrong[:8]) or 'none'}")

    short = []
    for name in sorted(set(ports) & set(pins)):
        if name == clock:
            continue
        types = {timing for related, timing, _ in pins[name]["arcs"] if related == clock}
        if ports[name] == "input" and not (types & set(SETUP_TYPES) and types & set(HOLD_TYPES)):
            short.append(name)
        if ports[name] == "output" and "rising_edge" not in types:
            short.append(name)
    report(not short, f"Liberty {corner} arcs: setup and hold on every input, delay on every output against "
           f"{clock}; short {' '.join(short[:8]) or 'none'}{' ...' if len(short) > 8 else ''}")
    report(library["leakage"] is not None, f"Liberty {corner} leakage: {library['leakage'] or 'none'}")


# CLOCK FIGURES

def read_clock_figures(path):
    """{corner: {kind: {label: value}}} from lines such as 'ss view sinks 29785 earliest 223.26 latest 291.03 ...'."""
    found = {}
    labels = ("sinks", "earliest", "latest", "registers", "mean")
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 15 or words[2:12:2] != list(labels) or words[12] != "slew":
                raise ValueError
            figures = dict(zip(labels, (float(value) for value in words[3:13:2])))
            figures["slew"] = (float(words[13]), float(words[14]))
        except ValueError:
            raise ViewError(f"{path}:{number}: line not understood: {line.strip()}")
        corner, kind = words[0], words[1]
        if kind not in ("driven", "view"):
            raise ViewError(f"{path}:{number}: unknown kind {kind}")
        if kind in found.setdefault(corner, {}):
            raise ViewError(f"{path}:{number}: a second {corner} {kind} line")
        found[corner][kind] = figures
    return found


def read_derates(path):
    """The design-wide early and late derates of an SDC."""
    found = dict(re.findall(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", read_text(path), re.M))
    if set(found) != {"early", "late"}:
        raise ViewError(f"{path}: no design-wide early and late set_timing_derate")
    return float(found["early"]), float(found["late"])


def read_signoff(path, layout_path):
    """Mean clock arrivals in ps by corner, from a sign-off report of the same layout."""
    try:
        report = json.loads(read_text(path))
        inputs, figures = report["inputs"], report["figures"]
    except (ValueError, KeyError, TypeError):
        raise ViewError(f"{path}: not a sign-off report with inputs and figures")
    digest = hashlib.sha256(Path(layout_path).read_bytes()).hexdigest()
    if digest not in inputs.values():
        raise ViewError(f"{path}: the sign-off run read another layout than {layout_path}")
    arrivals = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_core_clk_func_([A-Z]+)_ns", key)
        if match:
            arrivals[match.group(1).lower()] = 1000.0 * value
    return arrivals


def interpolate(table, at):
    indices, values = table
    if len(indices) != len(values) or len(values) < 2:
        raise ViewError("clock-tree table has no index to interpolate on")
    for low in range(len(indices) - 1):
        if at <= indices[low + 1] or low == len(indices) - 2:
            share = (at - indices[low]) / (indices[low + 1] - indices[low])
            return values[low] + share * (values[low + 1] - values[low])


def clock_tree_tables(library, clock):
    """{'max': (indices, values), 'min': ...} of the rising clock-tree paths."""
    tables = {}
    for _, timing, arc in library["pins"].get(clock, {}).get("arcs", []):
        match = re.fullmatch(r"(max|min)_clock_tree_path", timing or "")
        if not match:
            continue
        for table in arc[3]:
            if table[0] == "cell_rise":
                index = library["templates"].get(table[1]) if table[1] != "scalar" else [0.0]
                tables[match.group(1)] = (index or [], numbers(table[2].get("values")))
    return tables


def compare_insertion(corner, library, figures, derates, signoff_mean, clock, report):
    tables = clock_tree_tables(library, clock)
    view, driven = figures.get("view"), figures.get("driven")
    if set(tables) != {"max", "min"} or view is None or driven is None:
        report(False, f"clock insertion {corner}: Liberty tables {' '.join(sorted(tables)) or 'none'}, figures "
               f"{' '.join(sorted(figures)) or 'none'}")
        return
    slew_min, slew_max = view["slew"]
    early, late = derates
    for side, slew, derate, measured in (("max", slew_max, late, view["latest"]),
                                         ("min", slew_min, early, view["earliest"])):
        value = derate * interpolate(tables[side], slew)
        sink = "latest late" if side == "max" else "earliest early"
        report(abs(value - measured) <= INSERTION_BOUND_PS,
               f"clock insertion {corner} {side}: Liberty {value:.2f} ps at {slew:.2f} ps slew and derate {derate:g}, "
               f"against the {sink} sink at {measured:.2f} ps, {value - measured:+.2f} ps (bound {INSERTION_BOUND_PS:g})")
    if signoff_mean is None:
        report(False, f"clock arrival {corner}: the sign-off report has no mean arrival for this corner")
        return
    report(abs(driven["mean"] - signoff_mean) <= MEAN_BOUND_PS,
           f"clock arrival {corner}: mean register arrival {driven['mean']:.2f} ps with the clock driver, against "
           f"{signoff_mean:.2f} ps in sign-off, {driven['mean'] - signoff_mean:+.2f} ps (bound {MEAN_BOUND_PS:g}); "
           f"the driver adds {driven['mean'] - view['mean']:.2f} ps that the view leaves to the top")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--clock-figures", required=True, help="sink arrivals measured for the views")
    parser.add_argument("--sdc", required=True, help="the functional hand-off SDC, for its derates")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of the layout")
    parser.add_argument("--top", default="hoolock_fme")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--blocked", default="", help="layers the LEF must block except at pins, as M1,M2")
    parser.add_argument("--clearance", type=float, default=0.1, help="microns a pin's cut-out may reach past it")
    args = parser.parse_args()

    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")

    try:
        layout = read_def(args.def_file)
        lef = read_lef(args.lef, layout["units"])
        blocked = [layer for layer in args.blocked.split(",") if layer]
        compare_lef(lef, layout, args.top, blocked, args.clearance, report)
        ports = read_ports(args.netlist, args.top)
        clocks = read_clock_figures(args.clock_figures)
        derates = read_derates(args.sdc)
        means = read_signoff(args.signoff_report, args.def_file)
        for item in args.lib:
            corner, _, path = item.partition("=")
            if not path:
                raise ViewError(f"--lib {item}: give CORNER=FILE")
            library = read_liberty(path, args.top)
            compare_liberty(corner, library, ports, args.clock, report)
            compare_insertion(corner, library, clocks.get(corner, {}), derates, means.get(corner), args.clock, report)
    except ViewError as error:
        report(False, str(error))
    print(f"check_views: {failures} failed" if failures else "check_views: all views agree with the layout")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
