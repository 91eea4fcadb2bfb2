#!/usr/bin/env python3
"""Reads the handover run's log with the done trace (tests/trace/done_trace.sv)
and passes only if the bench passed, the trace saw as many pulses as the bench
counted, at least one, and each stood in a cycle with control's enable low."""
import re
import sys

text = open(sys.argv[1]).read()
pulses = re.findall(r"^DONE TRACE cycle (\d+) pulse with the control enable at (\S+)$", text, re.M)
counted = re.search(r"^BENCH handover: (\d+) of (\d+) handover-done pulses in an enable gap$", text, re.M)
problems = []
if not re.search(r"^BENCH PASS$", text, re.M):
    problems.append("the bench did not pass")
if not counted:
    problems.append("the bench's count of done pulses is missing")
elif int(counted.group(2)) != len(pulses):
    problems.append(f"the trace saw {len(pulses)} pulses, the bench counted {counted.group(2)}")
if not pulses:
    problems.append("no done pulse was traced")
for cycle, enable in pulses:
    state = "in a gap" if enable == "0" else "in an ENABLED cycle" if enable == "1" else f"with the enable at {enable}"
    print(f"done pulse at cycle {cycle} {state}")
    if enable != "0":
        problems.append(f"the pulse at cycle {cycle} is not in an enable gap")
for problem in problems:
    print(f"done trace FAIL: {problem}")
if problems:
    sys.exit(1)
print(f"done trace PASS: {len(pulses)} of {len(pulses)} pulses in an enable gap")
