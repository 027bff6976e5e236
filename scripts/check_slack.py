#!/usr/bin/env python3
"""Fails when a flow stage's worst setup slack is negative and signoff/pending does not list it."""
import argparse
import re
import sys


def worst_slack(log_path, kind):
    found = None
    with open(log_path) as log:
        for line in log:
            match = re.match(rf"^worst slack {kind} (\S+)", line)
            if match:
                found = float(match.group(1))
    return found


def pending_keys(pending_path):
    keys = set()
    try:
        with open(pending_path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--kind", choices=("max", "min"), default="max", help="max for setup, min for hold")
    args = parser.parse_args()

    slack = worst_slack(args.log, args.kind)
    if slack is None:
        print(f"check_slack: no 'worst slack {args.kind}' line in {args.log}")
        return 1
    if slack >= 0:
        print(f"check_slack: {args.key} {slack} ps, met")
        return 0
    if args.key in pending_keys(args.pending):
        print(f"check_slack: {args.key} {slack} ps, listed in {args.pending}")
        return 0
    print(f"check_slack: {args.key} {slack} ps, negative and not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
