#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith(PHYSICAL):
                continue
            flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
            if flavour and flavour.group(1) in FLAVOURS:
                counts[FLAVOURS[flavour.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    counts = count_flavours(args.def_file)
    total = sum(counts.values())
    if not total:
        print(f"vt_share: no standard cells in {args.def_file}")
        return 1
    shares = {name: 100.0 * count / total for name, count in counts.items()}
    print("vt_share: " + " ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in counts if counts[name]))
    if shares["SLVT"] > args.limit:
        print(f"vt_share: SLVT share {shares['SLVT']:.1f}% is over {args.limit:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
