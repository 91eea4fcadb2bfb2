Run 19: make signoff from a clean checkout, releases 1.0 and 1.1
================================================================

We cloned the repository at commit 7d1ef84 into a folder with nothing beside
it (no lock folder, so sign-off's lock check is not applicable) and ran
``make signoff`` with a plain, empty build folder. It synthesized 1.0, built
its layout, ran the own checks, the whole sign-off of 1.0, the view check
and the manifest; then patched the copy of 1.1, synthesized it, ran the ECO
steps on the routed database of 1.0, built the 1.1 views, ran the own checks
on the 1.1 layout and ``make eco-plan``, the whole sign-off of 1.1, its view
check and manifest. It exited 0 after 5,342 s. For its first 47 minutes the
release sign-off of run 18 ran beside it, so that two whole sign-offs shared
the machine for a while.

Release 1.0
-----------

.. code-block:: text

   utilization  PASS  62.7% of 36390 um2 (target 63.0 +- 1.0), 0 unplaced   (placed design)
   skew ss PASS 21.8 ps over 13815 sinks (16 macros), limit 60 ps
   enable     endpoints   520  worst setup slack    38.9 ps
   broadcast  endpoints   576  worst setup slack   164.7 ps
   XCHECK PASS: 13286 cycles, 9465 enabled, 1118 output samples, 3 reports at depth 8160 on both beams
   SCAN PASS: 16 chains, 1736 cycles, every bit at every scan_out
   slvt PASS: 11596 of 74967 cells are SLVT, 15.5% against 35%
   equiv PASS: build/flow/final/final.v against the RTL, exit 0 after 81 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   setup 138.8 ps   PASS  scan_en scan_in: view 229.3 ps (scan_en), sign-off 262.5 ps (scan_en), -33.2 ps of 34.7

Release 1.1
-----------

.. code-block:: text

   eco cells added 101, patch 100, flag 1
   eco cells after repair: 171
   eco fillers put back 75108, removed 553, new 45
   worst final setup ss 6.5 ps, hold ss 27.1 ps
   worst final setup ff 143.0 ps, hold ff 8.2 ps
   skew ss PASS 21.7 ps over 13816 sinks (16 macros), limit 60 ps
   utilization  PASS  63.5% of 36390 um2 (target 63.0 +- 1.0), 0 unplaced   (final layout)
   XCHECK PASS: 13202 cycles, 9390 enabled, 1044 output samples, 3 reports at depth 8160 on both beams
   SCAN PASS: 16 chains, 1736 cycles, every bit at every scan_out
   slvt PASS: 11704 of 75138 cells are SLVT, 15.6% against 35%
   equiv PASS: build/eco/done_packet/flow/final/final.v against the RTL, exit 0 after 41 s
   eco plan PASS: cells_added goal 519 = 1.5 x 346
   PASS  frozen       7 of 7 items passed, 553 s
   PASS  goals        7 of 7 items passed, 0 s      (cells_moved 0 of 0, cells_added 171 of 519)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon_done_packet: 30 passed; not applicable: lock, antenna, levels, faults
   setup 138.8 ps   PASS  scan_en scan_in: view 229.3 ps (scan_en), sign-off 262.2 ps (scan_en), -32.9 ps of 34.7

Against the README
------------------

Every figure that ``runs/signoff.csv`` records for ``mendon`` and
``mendon_done_packet`` came out equal (to the recorded rounding): setup
+10.7 ps and hold +6.8 ps in both, 69,874 and 70,220 cells synthesized,
cell area 11,724.5 and 11,739.6 um2, power 149.39 and 149.41 mW, wire length
350,066 and 353,363 um. The ECO figures equal run 14 and 15: 171 cells added,
0 moved, 0 removed, 14 resized, 317 nets rerouted, IR drop 0.83%, clock skew
20.9 ps by sign-off. The own checks give the README's figures (skew 21.8 and
21.7 ps, enable +38.9 ps, SLVT 15.5% and 15.6%, utilization 62.7% placed
and 63.5% final).

The final DEF of both releases is byte-identical to the one built in the
work area, and the manifests ``run19_manifest_1_0.txt`` and
``run19_manifest_1_1.txt`` give every view the checksum of run 12's and run
16's manifests; only the merged GDS differs, which carries its write dates.
The layout pictures of run 5 and run 14 therefore show this build too.

Not done here: the HOME of this run was not emptied, and ``.ci/run`` was
not part of it (CI of the landing commits runs that).
