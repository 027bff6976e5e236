#!/usr/bin/env python3
import argparse
import re
import sys

from vt_share import count_flavours


def design_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    return None


def count_copies(path, master):
    copies = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and re.match(rf"\s*-\s+\S+\s+{re.escape(master)}\s", line):
                copies += 1
    return copies


def share_line(name, counts):
    total = sum(counts.values())
    shares = " ".join(f"{flavour} {count} ({100.0 * count / total:.1f}%)" for flavour, count in counts.items() if count)
    return f"vt_share_levels: {name} {shares}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--block", required=True, help="the hardened block's final DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        block = design_name(args.block)
        if block is None:
            print(f"vt_share_levels: no DESIGN line in {args.block}")
            return 1
        top_counts = count_flavours(args.top)
        block_counts = count_flavours(args.block)
        copies = count_copies(args.top, block)
    except OSError as error:
        print(f"vt_share_levels: can't read {error.filename}: {error.strerror}")
        return 1
    for name, counts, path in (("top", top_counts, args.top), (block, block_counts, args.block)):
        if not sum(counts.values()):
            print(f"vt_share_levels: no standard cells in {path}")
            return 1
        print(share_line(name, counts))
    if not copies:
        print(f"vt_share_levels: {args.top} holds no {block}")
        return 1

    combined = {flavour: top_counts[flavour] + copies * block_counts[flavour] for flavour in top_counts}
    print(share_line(f"top and {copies} x {block}", combined))
    share = 100.0 * combined["SLVT"] / sum(combined.values())
    if share > args.limit:
        print(f"vt_share_levels: SLVT share {share:.1f}% over both levels is over {args.limit:g}%")
        return 1
    print(f"vt_share_levels: SLVT share {share:.1f}% over both levels, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
