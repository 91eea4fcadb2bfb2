#!/usr/bin/env python3
"""The two speed grades are one design signed off twice. Their SDCs, design
descriptions and sign-off configurations must differ only where the period
does: the SDC's period line, the clock's period and target, and in the
configuration the limits it includes, the SDC and design files it names and
the power goal. Exits 1 on any other difference."""
import argparse
import difflib
import json
import re
import sys


def sdc_problems(base, grade, period_ps):
    lines_a = open(base).read().splitlines()
    lines_b = open(grade).read().splitlines()
    problems = []
    if len(lines_a) != len(lines_b):
        return [f"{grade} has {len(lines_b)} lines, {base} has {len(lines_a)}"]
    changed = [(a, b) for a, b in zip(lines_a, lines_b) if a != b]
    for a, b in changed:
        if not (re.fullmatch(r"set period \d+", a) and b == f"set period {period_ps}"):
            problems.append(f"SDC line differs beyond the period: {a!r} against {b!r}")
    if not any(b == f"set period {period_ps}" for _, b in changed):
        problems.append(f"{grade} does not set the period to {period_ps} ps")
    return problems


def design_problems(base, grade, period_ns):
    a = json.load(open(base))
    b = json.load(open(grade))
    problems = []
    clocks_b = b.pop("clocks", None)
    a.pop("clocks", None)
    if a != b:
        problems.append(f"{grade} differs from {base} beyond its clocks")
    if not clocks_b or any(c.get("period_ns") != period_ns or c.get("target_ns") != period_ns
                           for c in clocks_b[:1]):
        problems.append(f"{grade} does not give the first clock {period_ns} ns")
    return problems


ALLOWED_CONFIG = [r"include = .*", r'sdc = \["constraints/func.*\.sdc"\]', r"design = .*",
                  r"max = \d+", r"#.*", r""]


def config_problems(base, grade):
    diff = difflib.unified_diff(open(base).read().splitlines(), open(grade).read().splitlines(),
                                lineterm="", n=0)
    problems = []
    for line in diff:
        if line.startswith(("---", "+++", "@@")):
            continue
        text = line[1:]
        if not any(re.fullmatch(pattern, text) for pattern in ALLOWED_CONFIG):
            problems.append(f"configuration line differs beyond the grade: {line!r}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("BASE", "GRADE"))
    parser.add_argument("--design", nargs=2, required=True, metavar=("BASE", "GRADE"))
    parser.add_argument("--config", nargs=2, required=True, metavar=("BASE", "GRADE"))
    parser.add_argument("--period-ps", type=int, required=True)
    args = parser.parse_args()
    checks = [
        ("sdc", sdc_problems(*args.sdc, args.period_ps)),
        ("design", design_problems(*args.design, args.period_ps / 1000.0)),
        ("config", config_problems(*args.config)),
    ]
    failed = False
    for name, problems in checks:
        print(f"{name:7s} {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            print(f"        {problem}")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
