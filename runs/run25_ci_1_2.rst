Run 25: CI of release 1.2 from a fresh clone
============================================

``.ci/run`` in a fresh clone of commit 9cd1f29 (release 1.2's tree with the
run 22 record), with HOME set empty, so that the script gave the tools a
home inside the build folder, and a build folder that began empty. It ran
``apt-get`` for make, git and Python and ``pip`` for pytest, then ``make
ci``, and exited 0 after 293 s, alone on the machine (01:28 to 01:33 UTC on
2026-12-25). The steps ran in three pinned lanes on the machine's 15 cores:
flow on 0-3, bench on 4-9, early on 10-14 (``build/ci_times.txt``):

.. code-block:: text

   synth                  flow     01:28:55 01:29:30    35 0
   place-db               flow     01:29:33 01:30:04    31 0
   cts-db                 flow     01:30:04 01:30:37    33 0
   route                  flow     01:30:37 01:31:17    40 0
   eco                    flow     01:31:17 01:31:38    21 0
   gate                   flow     01:32:18 01:32:21     3 0
   early                  early    01:30:17 01:32:43   146 0
   equiv                  flow     01:32:21 01:32:55    34 0
   bench                  bench    01:28:55 01:33:07   252 0
   views-rebuilt          early    01:33:05 01:33:11     6 0
   scan-shift             flow     01:33:05 01:33:18    13 0
   wall                   287 s, exit 0

Every one of the 39 steps exited 0, the fault targets among them
(check-floorplan-fault, gate-fault, xcheck-fault, scan-shift-fault,
slvt-share-fault, clock-skew-fault, sine-table-fault, handover-gap-fault,
dump-window-fault, views-check-fault, manifest-fault, pin-table-fault), each
of which saw its check fail on the planted fault. The bench step is sign-off
with ``--only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 251 s
   SIGNOFF PARTIAL mendon (not signed off): 4 passed; not applicable: lock

The lock check is not applicable in the clone, which has no lock folder
beside it. The flow's gate read setup +5.9 ps and hold +12.7 ps after the
final stage, with 0 router violations, as in run 22's build. CI took 287 s
of wall time for ``make ci``, well inside the plan of about 30 minutes.
