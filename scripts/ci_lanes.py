#!/usr/bin/env python3
import argparse
import os
import sys


def ranges(cpus):
    groups = []
    for cpu in cpus:
        if groups and cpu == groups[-1][1] + 1:
            groups[-1][1] = cpu
        else:
            groups.append([cpu, cpu])
    return ",".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in groups)


parser = argparse.ArgumentParser(description="core sets of the CI lanes, as make variables")
parser.add_argument("shares", nargs="+", metavar="LANE=SHARE")
arguments = parser.parse_args()

lanes = []
for word in arguments.shares:
    name, _, share = word.partition("=")
    if not name or not share.isdigit() or int(share) == 0:
        sys.exit("ci_lanes: %r is not LANE=SHARE" % word)
    lanes.append((name, int(share)))

# The cores that this process may use, which taskset or the CI runner can
# narrow, rather than every core of the machine.
cpus = sorted(os.sched_getaffinity(0))
total = sum(share for _, share in lanes)

# Largest remainder, with at least one core a lane. With fewer cores than
# lanes, the lanes share cores in turn.
if len(cpus) >= len(lanes):
    ideal = [len(cpus) * share / total for _, share in lanes]
    counts = [max(1, int(value)) for value in ideal]
    while sum(counts) < len(cpus):
        counts[max(range(len(lanes)), key=lambda i: ideal[i] - counts[i])] += 1
    while sum(counts) > len(cpus):
        counts[max((i for i in range(len(lanes)) if counts[i] > 1), key=lambda i: counts[i] - ideal[i])] -= 1
    starts = [sum(counts[:i]) for i in range(len(lanes))]
    sets = [cpus[start:start + count] for start, count in zip(starts, counts)]
else:
    sets = [[cpus[i % len(cpus)]] for i in range(len(lanes))]

for (name, _), lane_cpus in zip(lanes, sets):
    print("CI_CPUS.%s=%s CI_COUNT.%s=%d" % (name, ranges(lane_cpus), name, len(lane_cpus)))
