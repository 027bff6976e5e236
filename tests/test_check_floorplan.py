#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile


def pin_to_west(text):
    """res_valid belongs on the east edge; put it on the west edge at the same height."""
    pattern = r"(- res_valid .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)"
    moved, count = re.subn(pattern, lambda m: f"{m.group(1)}0 {m.group(3)}{m.group(4)}E", text, count=1, flags=re.S)
    assert count == 1, "no placed res_valid pin"
    return moved


def macro_turned(text):
    """A window bank in the first column turned to face the core edge with its pins."""
    moved, count = re.subn(r"(- u_win_bank_0_0\S* fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )FN", r"\1N",
                           text, count=1)
    assert count == 1, "no u_win_bank_0_0 in FN"
    return moved


def quad_not_mirrored(text):
    """The south quad in R0, so that its south edge faces the core edge and not the channel."""
    moved, count = re.subn(r"(- u_quad_1 hoolock_lane_quad \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FS", r"\1N",
                           text, count=1)
    assert count == 1, "no u_quad_1 in FS"
    return moved


def die_height(text):
    return int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M).group(1))


def clock_to_north(text):
    """The quad's clock pin, which faces the channel on the south edge, moved to the north edge."""
    pattern = r"(- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))"
    height = die_height(text)
    moved, count = re.subn(pattern, lambda m: f"{m.group(1)}{m.group(2)} {height}{m.group(4)}", text, count=1, flags=re.S)
    assert count == 1, "no placed clk pin"
    return moved


def lane_moved(text):
    """Lane 1 placed two strips further north, over lane 3."""
    margin = int(re.search(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M).group(2))
    step = 2 * (die_height(text) - 2 * margin) // 4
    pattern = r"(- g_lane\\?\[1\\?\]\.u_lane\.\S+ \S+ .*?\+ PLACED \( )(\d+) (\d+)( \))"
    moved, count = re.subn(pattern, lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + step}{m.group(4)}", text)
    assert count > 0, "no placed cell of lane 1"
    return moved


def supply_above(text):
    """The quad's VDD pin on M8, where the top's own mesh runs."""
    start = text.index("- VDD + NET VDD")
    end = text.index(";", start)
    shapes, count = re.subn(r"\+ LAYER M7 ", "+ LAYER M8 ", text[start:end])
    assert count > 0, "no VDD pin on M7"
    return text[:start] + shapes + text[end:]


def run(def_file, synth_area, options):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", def_file, "--synth-area", synth_area,
                             *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def macro_area_options(options, area_file):
    """The block's area taken as the area of its macro, which the outline must not count."""
    changed = list(options)
    for index, option in enumerate(options[:-1]):
        module, _, path = options[index + 1].partition("=")
        if option == "--block":
            with open(path) as handle:
                die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                         handle.read(), re.M).groups()]
            area_file.write(f"area {(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f}\n")
            area_file.flush()
        elif option == "--block-area":
            changed[index + 1] = f"{module}={area_file.name}"
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-area", required=True)
    args, options = parser.parse_known_args()
    with open(args.def_file) as handle:
        good = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", good, re.M).group(1)

    passed = failed = 0
    code, output = run(args.def_file, args.synth_area, options)
    if code == 0:
        passed += 1
        print("ok    good layout passes")
    else:
        failed += 1
        print("FAIL  good layout fails:\n" + output)

    # FAULTS
    # Each is a copy of the layout, or of the inputs, with one rule broken; each must fail.
    if design == "hoolock_lane_quad":
        faults = [("pin on the north edge", clock_to_north), ("lane over another lane's strip", lane_moved),
                  ("supply pin on M8", supply_above)]
    elif "--block" in options:
        faults = [("pin on the wrong side", pin_to_west), ("macro facing the core edge", macro_turned),
                  ("south quad not mirrored", quad_not_mirrored), ("quads at their macro area", None)]
    else:
        faults = [("pin on the wrong side", pin_to_west), ("macro facing the core edge", macro_turned)]
    for name, fault in faults:
        with tempfile.NamedTemporaryFile("w", suffix=".def") as bad, tempfile.NamedTemporaryFile("w", suffix=".txt") as area:
            if fault:
                bad.write(fault(good))
                bad.flush()
                code, output = run(bad.name, args.synth_area, options)
            else:
                code, output = run(args.def_file, args.synth_area, macro_area_options(options, area))
        if code != 0:
            passed += 1
            print(f"ok    {name} fails: " + "; ".join(line for line in output.splitlines() if line.startswith("FAIL")))
        else:
            failed += 1
            print(f"FAIL  {name} passes")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
