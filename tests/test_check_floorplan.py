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
    moved, count = re.subn(r"(- u_win_bank_0_0\S* fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)
    assert count == 1, "no u_win_bank_0_0 in FN"
    return moved


def run(def_file, synth_area):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", def_file, "--synth-area", synth_area],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-area", required=True)
    args = parser.parse_args()
    with open(args.def_file) as handle:
        good = handle.read()

    passed = failed = 0
    code, output = run(args.def_file, args.synth_area)
    if code == 0:
        passed += 1
        print("ok    good layout passes")
    else:
        failed += 1
        print("FAIL  good layout fails:\n" + output)

    for name, fault in (("pin on the wrong side", pin_to_west), ("macro facing the core edge", macro_turned)):
        with tempfile.NamedTemporaryFile("w", suffix=".def") as bad:
            bad.write(fault(good))
            bad.flush()
            code, output = run(bad.name, args.synth_area)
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
