#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    unit = ".".join(parts[: min(depth, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by the unit that their names begin with.")
    parser.add_argument("netlist")
    parser.add_argument("--deep", action="append", default=["g_lane"],
                        help="units whose parts are counted one level further down")
    args = parser.parse_args()
    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = match.group(2).lstrip("\\")
            deep = any(name.startswith(prefix) for prefix in args.deep)
            counts[unit_of(name, 3 if deep else 1)] += 1
    total = sum(counts.values())
    for unit, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"{unit:40s} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'total':40s} {total:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
