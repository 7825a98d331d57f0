#!/usr/bin/env python3
"""Placed-slack gate for CI."""

import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the last setup slack that the stage reported
    slacks = []
    with open(args.log) as log:
        for line in log:
            match = re.match(r"(?:worst slack max|place: WNS) (-?[0-9.]+)", line)
            if match:
                slacks.append(float(match.group(1)))
    if not slacks:
        print(f"slack gate: {args.level}: no setup slack line in {args.log}")
        return 1
    worst = slacks[-1]

    # Negative slack must stand in the open items
    if worst >= 0:
        print(f"slack gate: {args.level}: setup WNS {worst} ps, met")
        return 0
    listed = [key for key in pending_keys(args.pending)
              if fnmatch.fnmatchcase(f"{args.level}:slack:setup", key)
              or key.startswith(f"{args.level}:slack")]
    if listed:
        print(f"slack gate: {args.level}: setup WNS {worst} ps, listed as {listed[0]}")
        return 0
    print(f"slack gate: {args.level}: setup WNS {worst} ps and no {args.level}:slack row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
