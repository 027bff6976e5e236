#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
# The sign-off report rounds its percentage to four places.
REPORT_BOUND_PCT = 0.001


class DropError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise DropError(f"can't read {path}: {error.strerror}")


def supply_volts(run, rail):
    """The rail's voltage as the sign-off run's drop analysis states it."""
    path = Path(run) / "ir" / f"{rail}.log"
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(path), re.M)
    if not match:
        raise DropError(f"{path}: no supply voltage")
    return float(match.group(1))


def voltages(run, rail):
    """[(instance, volts)] of every pin in the run's voltage file of the rail"""
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    rows = list(csv.reader(read_text(path).splitlines()))
    if not rows or rows[0][:1] != ["Instance"] or "Voltage" not in rows[0]:
        raise DropError(f"{path}: no header with Instance and Voltage")
    column = rows[0].index("Voltage")
    found = []
    for number, row in enumerate(rows[1:], 2):
        try:
            found.append((row[0], float(row[column])))
        except (IndexError, ValueError):
            raise DropError(f"{path}:{number}: line not understood: {','.join(row)}")
    if not found:
        raise DropError(f"{path}: no pins")
    return found


def check_report(run, layout):
    """The sign-off report of the run, which must have judged this layout."""
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
        inputs, figures = report["inputs"], report["figures"]
    except (ValueError, KeyError, TypeError):
        raise DropError(f"{path}: not a sign-off report with inputs and figures")
    try:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    except OSError as error:
        raise DropError(f"can't read {layout}: {error.strerror}")
    if digest not in inputs.values():
        raise DropError(f"{path}: the run judged another layout than {layout}")
    if "ir_drop_pct" not in figures:
        raise DropError(f"{path}: no ir_drop_pct figure")
    return figures["ir_drop_pct"]


def read_level(run, layout):
    """The run's supply, each rail's voltage and pins, its own worst drop on each rail, and its report's figure"""
    level = {"pct": check_report(run, layout), "supply": supply_volts(run, "VDD")}
    level["rails"] = {rail: supply_volts(run, rail) for rail in RAILS}
    level["pins"] = {rail: voltages(run, rail) for rail in RAILS}
    level["drops"] = {rail: max(abs(level["rails"][rail] - volts) for _, volts in level["pins"][rail])
                      for rail in RAILS}
    if level["supply"] <= 0:
        raise DropError(f"{run}: a VDD supply of {level['supply']} V")
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off run")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, which the run must have judged")
    parser.add_argument("--block", required=True, help="the hardened block's sign-off run")
    parser.add_argument("--block-def", required=True, help="the block's final DEF")
    parser.add_argument("--instances", required=True, help="the block's instances in the top, as u_quad_0,u_quad_1")
    parser.add_argument("--limits", required=True, help="the locked limits file that holds ir_drop_pct")
    parser.add_argument("--parts", help="each level's part of the limit in percent, as top=1.8,block=1.2")
    args = parser.parse_args()
    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")

    try:
        limit = tomllib.loads(read_text(args.limits))["limits"]["ir_drop_pct"]
    except (DropError, tomllib.TOMLDecodeError, KeyError):
        print(f"FAIL  {args.limits}: no [limits] ir_drop_pct")
        return 1

    parts = {}
    if args.parts:
        try:
            parts = {name: float(value) for name, value in (item.split("=") for item in args.parts.split(","))}
        except ValueError:
            print(f"FAIL  --parts {args.parts}: not name=percent pairs")
            return 1
        unknown = set(parts) - {"top", "block"}
        if unknown or sum(parts.values()) > limit:
            print(f"FAIL  --parts {args.parts}: levels other than top and block, or more than {limit:g}% in all")
            return 1

    # EACH LEVEL
    found = {}
    for name, run, layout in (("top", args.top, args.top_def), ("block", args.block, args.block_def)):
        files = ["report.json", *(f"ir/{rail}.{kind}" for rail in RAILS for kind in ("log", "voltage.csv"))]
        missing = [path for path in [*(Path(run) / file for file in files), Path(layout)] if not path.is_file()]
        for path in missing:
            report(False, f"no {path}")
        if missing:
            continue
        try:
            level = read_level(run, layout)
        except DropError as error:
            report(False, str(error))
            continue
        supply = level["supply"]
        for rail, drop in level["drops"].items():
            print(f"      {name} {rail}: {1e3 * drop:.2f} mV ({100.0 * drop / supply:.2f}%) at its worst pin")
        worst = 100.0 * max(level["drops"].values()) / supply
        report(abs(worst - level["pct"]) <= REPORT_BOUND_PCT,
               f"{name}: worst drop {worst:.4f}% from its voltage files, {level['pct']:.4f}% in its report")
        if name in parts:
            report(worst <= parts[name], f"{name}: worst drop {worst:.2f}% against its part of {parts[name]:g}%")
        found[name] = level

    # BOTH LEVELS
    if len(found) < 2:
        print("ir_levels: the drop of both levels added needs both levels' sign-off runs on their present layouts")
        return 1
    top, block = found["top"], found["block"]
    supply = top["supply"]
    if supply != block["supply"]:
        report(False, f"the runs' VDD supplies differ: {supply} V at the top, {block['supply']} V in the block")
    for rail in RAILS:
        for instance in args.instances.split(","):
            at_pins = [abs(top["rails"][rail] - volts) for name, volts in top["pins"][rail] if name == instance]
            if not at_pins:
                report(False, f"{rail} {instance}: no pin of it in {args.top}/ir/{rail}.voltage.csv")
                continue
            total = max(at_pins) + block["drops"][rail]
            pct = 100.0 * total / supply
            report(pct <= limit, f"{rail} {instance}: {1e3 * max(at_pins):.2f} mV at its supply pins in the top and "
                                 f"{1e3 * block['drops'][rail]:.2f} mV inside, {1e3 * total:.2f} mV ({pct:.2f}%, "
                                 f"at most {limit:g}%)")
    print(f"ir_levels: {failures} failed" if failures else "ir_levels: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
