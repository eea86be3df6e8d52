#!/usr/bin/env python3
# Worst endpoints of a sign-off run

import argparse
import sys
from pathlib import Path

CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))


def fail(message):
    print(f"worst-endpoints: FAIL {message}")
    sys.exit(1)


def read_slacks(path, delay, check):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: a slack row needs 7 fields, has {len(fields)}")
            if fields[1] != delay or fields[2] != check:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append((slack, fields[5], fields[6]))
    if not rows:
        fail(f"{path}: no {check} slack rows")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold endpoints of a sign-off run.")
    parser.add_argument("timing", help="the run's timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    # List each mode at SS for setup and at FF for hold
    for mode in args.modes.split(","):
        for corner, delay, check in CHECKS:
            path = Path(args.timing) / mode / corner / "sta.tsv"
            rows = read_slacks(path, delay, check)
            print(f"\n{mode}, {check} at {corner}: {len(rows)} endpoints, {args.count} worst")
            print(f"| slack (ps) | endpoint | startpoint |")
            print(f"| ---: | --- | --- |")
            for slack, endpoint, startpoint in rows[:args.count]:
                print(f"| {1000 * slack:+.1f} | `{endpoint}` | `{startpoint}` |")
    print("\nworst-endpoints: done")


if __name__ == "__main__":
    main()
