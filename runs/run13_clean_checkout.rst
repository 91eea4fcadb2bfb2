Run 13: make signoff from a clean checkout of the release, and CI from a fresh clone
====================================================================================

make signoff
------------

We cloned the repository, checked out the release commit eed71c6 and ran
``make signoff`` with an empty HOME and a plain, empty build folder. It
synthesized, built the layout, ran the own checks, the whole sign-off, the
view check and the manifest, and exited 0 after 2,767 s (the machine was
shared with the CI run below for its first 13 minutes).

::

    XCHECK PASS: 13286 cycles, 9465 enabled, 1118 output samples, 3 reports at depth 8160 on both beams
    SCAN PASS: 16 chains, 1736 cycles, every bit at every scan_out
    slvt PASS: 11596 of 74967 cells are SLVT, 15.5% against 35% (RVT 42462, LVT 20909) in build/flow/final/final.v
    equiv PASS: build/flow/final/final.v against the RTL, exit 0 after 63 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults
    setup 138.8 ps   PASS  scan_en scan_in: view 229.3 ps (scan_en), sign-off 262.5 ps (scan_en), -33.2 ps of 34.7

Every figure equals the README, ``runs/signoff.csv`` and run 12:

=============================== ================ ================
Figure                          README, run 12   Run 13
=============================== ================ ================
Setup slack, func, SS           +10.7 ps         +10.7 ps
Setup slack, shift, SS          +3,474 ps        +3,474 ps
Hold slack, FF                  +6.8 ps          +6.8 ps
Clock skew, own script, SS      21.8 ps          21.8 ps
Enable and broadcast slack      +38.9, +164.7 ps +38.9, +164.7 ps
IR drop                         0.83%            0.83%
Utilization                     63.5%            63.5%
Die area                        38,139 um2       38,139 um2
Synthesized and placed cells    69,874 / 74,967  69,874 / 74,967
SLVT share                      15.5%            15.5%
Coverage, lines and branches    100%, 100%       100%, 100%
Mutants                         30/30, 19/20     30/30, 19/20
Latency, samples per enable     25, 1.0          25, 1.0
Samples per estimate            4,096            4,096
=============================== ================ ================

The synthesized netlist (sha256 9a95c421), the routed DEF (cf2d3bd0) and the
committed LEF are byte-identical to those of the signed-off build. The
merged GDS differs from run 12's in 1,464 bytes, all in the date fields of
the library and cell headers that the GDS writer fills in, so its checksum
in a manifest changes with every build. Sign-off's drc and lvs held this
GDS to the database as they did run 12's.

CI from a fresh clone
---------------------

``.ci/run`` ran in a fresh clone of commit 29a8153 with an empty HOME,
pinned to 7 cores (8-14) beside the run above. It passed in 735 s, with the
lanes flow 8-9, bench 10-12 and early sign-off 13-14, and ran the six steps
that joined CI after run 9:

::

    handover-gap-fault     early    06:22:34 06:22:35     1 0
    bench                  bench    06:22:25 06:32:18   593 0
    early                  early    06:25:46 06:33:14   448 0
    views                  early    06:33:14 06:34:14    60 0
    views-rebuilt          early    06:34:14 06:34:22     8 0
    views-check-fault      early    06:34:22 06:34:23     1 0
    manifest-fault         early    06:34:23 06:34:24     1 0
    pin-table-fault        early    06:34:24 06:34:29     5 0
    wall                   725 s, exit 0

The routed figures were those of runs 7 and 9 (setup +6.9 ps and hold
+8.2 ps in the flow's own view, no router violation).

Not checked
-----------

* The GDS is not byte-reproducible because of its dates. Writing it without
  them (KLayout's option to leave out GDS time stamps) would make the
  manifest checksum stable, but the signed-off GDS was written with them, so
  the change is left for the next layout.
