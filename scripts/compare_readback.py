#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The flat timing credits the clock path that a port register shares with the reference register (up to 25 ps at
# SS on r22), which a timing view can't carry, so the top is compared with the flat slack less that credit. What
# is left comes from the top driving lumped pin loads where the flat timing drives the extracted nets, and from
# the view's interpolation; on r22 it is under 3 ps. A view of another corner is 20 ps and more off.
BOUND_PS = 4.0
LINE = re.compile(r"^(\w+) (flat|top) (\w+) (in|out) setup ([-0-9.]+) crpr ([-0-9.]+) hold ([-0-9.]+) crpr ([-0-9.]+)$")


class ReadbackError(Exception):
    pass


def read_figures(path):
    """{(corner, group, direction): {kind: {check: (slack, credit)}}}"""
    found = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadbackError(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or " flat reference " in line:
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ReadbackError(f"{path}:{number}: line not understood: {line.strip()}")
        corner, kind, group, direction = match.groups()[:4]
        setup, setup_credit, hold, hold_credit = (float(value) for value in match.groups()[4:])
        entry = found.setdefault((corner, group, direction), {})
        if kind in entry:
            raise ReadbackError(f"{path}:{number}: a second {kind} line for {corner} {group} {direction}")
        entry[kind] = {"setup": (setup, abs(setup_credit)), "hold": (hold, abs(hold_credit))}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="the read-back runs' figures, a file a corner")
    parser.add_argument("--corners", required=True, help="the corners that must be there, as ss,tt,ff")
    args = parser.parse_args()
    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")

    try:
        found = {}
        for path in args.figures:
            for key, value in read_figures(path).items():
                if key in found:
                    raise ReadbackError(f"{path}: a second set of figures for {' '.join(key)}")
                found[key] = value
        for corner in args.corners.split(","):
            groups = sorted(key for key in found if key[0] == corner)
            report(len(groups) == 8, f"{corner}: {len(groups)} of 8 port groups and directions")
            for key in groups:
                kinds = found[key]
                if set(kinds) != {"flat", "top"}:
                    report(False, f"{' '.join(key)}: only {' '.join(kinds)} timing")
                    continue
                for check in ("setup", "hold"):
                    flat, credit = kinds["flat"][check]
                    top, _ = kinds["top"][check]
                    difference = top - (flat - credit)
                    report(abs(difference) <= BOUND_PS,
                           f"{' '.join(key)} {check}: top {top:.2f} ps, flat {flat:.2f} ps with {credit:.2f} ps of "
                           f"reconvergence credit, {difference:+.2f} ps (bound {BOUND_PS:g})")
    except ReadbackError as error:
        report(False, str(error))
    print(f"compare_readback: {failures} failed" if failures else "compare_readback: the top agrees with the flat timing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
