#!/usr/bin/env python3
"""Fail the flow's CI run on negative slack or a router violation that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def last_number(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise SystemExit(f"FAIL {what}: no line matching {pattern!r}")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--place-log", required=True)
    parser.add_argument("--route-log", nargs="+", help="the routing and ECO logs, in the order they ran")
    args = parser.parse_args()

    listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    failures = []

    # PLACEMENT
    text = Path(args.place_log).read_text()
    wns = last_number(text, r"^worst slack max (-?[0-9.]+)", "placement setup slack")
    print(f"placement setup WNS {wns:+.1f} ps")
    if wns < 0 and "place_setup_slack" not in listed:
        failures.append(f"placement setup WNS {wns:+.1f} ps")
    if re.search(r"^\[ERROR DPL", text, re.M):
        failures.append("detailed placement reports an error")

    # ROUTING
    if args.route_log:
        text = "\n".join(Path(path).read_text() for path in args.route_log)
        wns = last_number(text, r"^worst slack max (-?[0-9.]+)", "routed setup slack")
        hold = last_number(text, r"^worst slack min (-?[0-9.]+)", "routed hold slack")
        drc = last_number(text, r"^drc markers after [^:]*: ([0-9]+)", "router violations")
        print(f"routed setup WNS {wns:+.1f} ps, hold {hold:+.1f} ps, router violations {drc:.0f}")
        if wns < 0 and "route_setup_slack" not in listed:
            failures.append(f"routed setup WNS {wns:+.1f} ps")
        if hold < 0 and "route_hold_slack" not in listed:
            failures.append(f"routed hold WNS {hold:+.1f} ps")
        if drc > 0 and "route_violations" not in listed:
            failures.append(f"{drc:.0f} router violations")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("flow gate passed")


if __name__ == "__main__":
    main()
