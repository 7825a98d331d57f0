#!/usr/bin/env python3
"""Layout gate for CI: slack, router violations and wiring faults."""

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


def listed(level, item, keys):
    return [key for key in keys if fnmatch.fnmatchcase(f"{level}:{item}", key)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log", help="log of the stage that reports the final slack and wiring")
    parser.add_argument("--drc", help="router violation report of the same stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = 0

    # Read the last slack of each kind and the wiring faults
    with open(args.log) as log:
        text = log.read()
    figures = {}
    for kind, pattern in (("setup", r"^worst slack max (-?[0-9.]+)"),
                          ("hold", r"^worst slack min (-?[0-9.]+)"),
                          ("wiring", r"^[a-z]+: ([0-9]+) wiring faults")):
        found = re.findall(pattern, text, re.MULTILINE)
        if not found:
            print(f"layout gate: {args.level}: no {kind} line in {args.log}")
            return 1
        figures[kind] = float(found[-1])

    # Negative slack must stand in the open items
    for kind in ("setup", "hold"):
        slack = figures[kind]
        rows = listed(args.level, f"slack:{kind}/func/ss", keys) + listed(args.level, f"slack:{kind}/func/ff", keys)
        if slack >= 0:
            print(f"layout gate: {args.level}: {kind} WNS {slack} ps, met")
        elif rows:
            print(f"layout gate: {args.level}: {kind} WNS {slack} ps, listed as {rows[0]}")
        else:
            print(f"layout gate: {args.level}: {kind} WNS {slack} ps, not listed in {args.pending}")
            failures += 1

    # Router violations and wiring faults
    # Loops (a second path between points of one net) and dead ends (a wire
    # that ends short of any pin, with the net still joined) leave every net
    # connected, so each passes where the open items list its kind. Any other
    # fault, an open among them, fails. The kinds come from the stage's own
    # line, and a fault count without it fails.
    shape_kinds = {"Loop": "routing:wiring/loops", "DeadEnd": "routing:wiring/deadends"}
    wiring = int(figures["wiring"])
    kinds = {}
    found = re.findall(r"^[a-z]+: wiring faults by kind:(.*)$", text, re.MULTILINE)
    if found:
        for part in filter(None, (part.strip() for part in found[-1].split(","))):
            match = re.fullmatch(r"([A-Za-z]+) ([0-9]+)", part)
            if not match:
                print(f"layout gate: {args.level}: unreadable wiring fault kind '{part}' in {args.log}")
                return 1
            kinds[match.group(1)] = int(match.group(2))
    if not wiring:
        print(f"layout gate: {args.level}: no wiring faults")
    elif not found or sum(kinds.values()) != wiring:
        print(f"layout gate: {args.level}: {wiring} wiring faults, not told by kind in {args.log}")
        failures += 1
    else:
        for kind, count in sorted(kinds.items()):
            rows = listed(args.level, shape_kinds[kind], keys) if kind in shape_kinds else []
            if kind not in shape_kinds:
                print(f"layout gate: {args.level}: {count} wiring faults of kind {kind}, which break a net")
                failures += 1
            elif rows:
                print(f"layout gate: {args.level}: {count} wiring faults of kind {kind}, listed as {rows[0]}")
            else:
                print(f"layout gate: {args.level}: {count} wiring faults of kind {kind}, not listed in {args.pending}")
                failures += 1
    if args.drc:
        try:
            with open(args.drc) as report:
                lines = [line for line in report if line.strip()]
        except OSError as error:
            print(f"layout gate: {args.level}: {error}")
            return 1
        violations = sum(1 for line in lines if line.startswith("violation type"))
        if lines and not violations:
            print(f"layout gate: {args.level}: {args.drc} holds lines but no violation this gate can read")
            return 1
        rows = listed(args.level, "routing:rules/any", keys)
        if violations and rows:
            print(f"layout gate: {args.level}: {violations} router violations in {args.drc}, listed as {rows[0]}")
        elif violations:
            print(f"layout gate: {args.level}: {violations} router violations in {args.drc}, not listed in {args.pending}")
            failures += 1
        else:
            print(f"layout gate: {args.level}: no router violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
