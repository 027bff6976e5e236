#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_slack import pending_keys

NUMBER = r"-?[0-9.]+"
SLACKS = rf"setup ({NUMBER}|none) hold ({NUMBER}|none)"
TIMING = re.compile(rf"^(\w+) (\w+) whole {SLACKS}((?: (?:into|from)_\S+ setup \S+ hold \S+)*) unannotated (\d+)"
                    r" partial (\d+) spef (.+)$")
BOUNDARY = re.compile(rf" (into|from)_(\S+) {SLACKS}")
CLOCK = re.compile(rf"^(\w+) (\w+) clock sinks (\d+) insertion ({NUMBER}) skew ({NUMBER}) missing (\d+)"
                   rf" limits ({NUMBER}) ({NUMBER})((?: \S+ registers \d+ srams \d+ mean (?:{NUMBER}|none))+)$")
LEVEL = re.compile(rf" (\S+) registers (\d+) srams (\d+) mean ({NUMBER}|none)")


class FlatError(Exception):
    pass


def read_sessions(paths):
    """{(corner, mode): {"timing": ..., "clock": ...}} from the flat sessions' result files"""
    found = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise FlatError(f"can't read {path}: {error.strerror}")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line:
                continue
            if match := TIMING.match(line):
                corner, mode, setup, hold, boundaries, unannotated, partial, spef = match.groups()
                entry = {"whole": (setup, hold), "unannotated": int(unannotated), "partial": int(partial),
                         "boundaries": {}, "spef": spef.split()}
                for side, instance, b_setup, b_hold in BOUNDARY.findall(boundaries):
                    entry["boundaries"][(side, instance)] = (b_setup, b_hold)
                kind = "timing"
            elif match := CLOCK.match(line):
                corner, mode = match.group(1), match.group(2)
                sinks, insertion, skew, missing, latency_limit, skew_limit = match.groups()[2:8]
                entry = {"sinks": int(sinks), "insertion": float(insertion), "skew": float(skew),
                         "missing": int(missing), "limits": (float(latency_limit), float(skew_limit)),
                         "levels": {name: (int(registers), int(srams), mean)
                                    for name, registers, srams, mean in LEVEL.findall(match.group(9))}}
                kind = "clock"
            else:
                raise FlatError(f"{path}:{number}: line not understood: {line}")
            session = found.setdefault((corner, mode), {})
            if kind in session:
                raise FlatError(f"{path}:{number}: a second {kind} line for {corner} {mode}")
            session[kind] = entry
    return found


def spef_source(path):
    return "sign-off run" if re.search(r"(^|/)signoff/[^/]+/parasitics/[^/]+\.spef$", path) else "flow extraction"


def check_timing(sessions, corners, modes, blocks, pending, report):
    for corner in corners:
        for mode in modes:
            entry = sessions.get((corner, mode), {}).get("timing")
            if entry is None:
                report(False, f"{corner} {mode}: no flat timing")
                continue
            groups = [("whole", entry["whole"])]
            for instance in blocks:
                for side in ("into", "from"):
                    slacks = entry["boundaries"].get((side, instance))
                    label = f"top into {instance}" if side == "into" else f"{instance} into top"
                    if slacks is None:
                        report(False, f"{corner} {mode} {label}: not timed")
                        continue
                    groups.append((label, slacks))
            for label, slacks in groups:
                for check, value in zip(("setup", "hold"), slacks):
                    key = f"flat_{check}_{corner}_{mode}"
                    if value == "none":
                        report(False, f"{corner} {mode} {label} {check}: no path")
                        continue
                    slack = float(value)
                    if slack >= 0:
                        report(True, f"{corner} {mode} {label} {check} {slack:+.2f} ps")
                    elif key in pending:
                        report(True, f"{corner} {mode} {label} {check} {slack:+.2f} ps, listed as {key}")
                    else:
                        report(False, f"{corner} {mode} {label} {check} {slack:+.2f} ps, negative ({key})")
            pairs = entry["spef"]
            sources = ", ".join(f"{pairs[index]} from the {spef_source(pairs[index + 1])} ({pairs[index + 1]})"
                                for index in range(0, len(pairs) - 1, 2))
            print(f"      {corner} {mode} parasitics: {sources}")
            # A net that crosses a boundary and is covered by one level's SPEF alone means that the other SPEF
            # is not of the netlist read.
            report(entry["partial"] == 0, f"{corner} {mode}: {entry['partial']} drivers whose nets the SPEFs cover "
                                          f"in part, {entry['unannotated']} with no parasitics")


def check_clock(sessions, corners, modes, blocks, report):
    for (corner, mode), session in sorted(sessions.items()):
        if mode not in modes and "clock" in session:
            entry = session["clock"]
            print(f"      {corner} {mode}: insertion {entry['insertion']:.2f} ps, skew {entry['skew']:.2f} ps, "
                  f"not judged in this mode")
    for corner in corners:
        for mode in modes:
            entry = sessions.get((corner, mode), {}).get("clock")
            if entry is None:
                report(False, f"{corner} {mode}: no clock arrivals")
                continue
            latency_limit, skew_limit = entry["limits"]
            report(entry["missing"] == 0, f"{corner} {mode}: {entry['missing']} sinks without a clock arrival")
            report(entry["insertion"] <= latency_limit,
                   f"{corner} {mode}: insertion {entry['insertion']:.2f} ps over {entry['sinks']} sinks "
                   f"(at most {latency_limit:g})")
            report(entry["skew"] <= skew_limit, f"{corner} {mode}: skew {entry['skew']:.2f} ps (at most {skew_limit:g})")
            for level in ["top", *blocks]:
                if level not in entry["levels"]:
                    report(False, f"{corner} {mode} {level}: no sinks counted")
                    continue
                registers, srams, mean = entry["levels"][level]
                counted = registers + srams
                report(counted > 0, f"{corner} {mode} {level}: {registers} registers, {srams} SRAM clock pins, "
                                    f"mean arrival {mean} ps")
            total = sum(registers + srams for registers, srams, _ in entry["levels"].values())
            report(total == entry["sinks"], f"{corner} {mode}: the levels hold {total} of {entry['sinks']} sinks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "clock"))
    parser.add_argument("results", nargs="+", help="the flat sessions' result files")
    parser.add_argument("--corners", required=True, help="as ss,tt,ff")
    parser.add_argument("--modes", required=True, help="as func,shift")
    parser.add_argument("--blocks", required=True, help="the hardened blocks' instances, as u_quad_0,u_quad_1")
    parser.add_argument("--pending", help="the pending list, whose keys excuse negative slack")
    args = parser.parse_args()
    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")

    corners, modes, blocks = (value.split(",") for value in (args.corners, args.modes, args.blocks))
    name = f"flat_{args.check}"
    try:
        sessions = read_sessions(args.results)
        if args.check == "timing":
            check_timing(sessions, corners, modes, blocks, pending_keys(args.pending) if args.pending else set(),
                         report)
        else:
            check_clock(sessions, corners, modes, blocks, report)
    except FlatError as error:
        report(False, str(error))
    print(f"{name}: {failures} failed" if failures else f"{name}: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
