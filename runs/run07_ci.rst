Run 7: CI from a fresh clone
============================

``.ci/run`` ran in a fresh clone of commit 62e4c27, with an empty HOME and an
empty build folder, as CI does. It exited 0 after about 54 minutes of wall
time, with the machine shared with no other heavy run.

::

    PASS  bench        13 of 13 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 272 s
    routed setup WNS +6.9 ps, hold +8.2 ps, router violations 0
    flow gate passed
    equiv PASS: build/flow/final/final.v against the RTL, exit 0 after 49 s
    XCHECK PASS: 13286 cycles, 9465 enabled, 1118 output samples, 3 reports at depth 8160 on both beams
    SCAN PASS: 16 chains, 1736 cycles, every bit at every scan_out
    slvt PASS: 11596 of 74967 cells are SLVT, 15.5% against 35% (RVT 42462, LVT 20909) in build/flow/final/final.v

The rebuilt layout has the same figures as run 5 (placement WNS +5.5 ps,
72,429 cells, routed setup +6.9 ps and hold +8.2 ps, the same enable and
broadcast slack), so the flow repeats exactly at 8 threads. Each fault
target failed its check as it should: the floorplan check on a pin moved
north, the flow gate on a placement log with -5.0 ps, the four-state check on
fill bits without reset, the scan shift on a cut chain, the SLVT share on a
netlist of SLVT cells, and the skew check at a 1 ps limit. The equivalence
fault target (3 min) is not part of CI; it was seen to fail as it should
during its development.
