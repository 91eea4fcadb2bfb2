Run 28: CI of release 1.3 from a fresh clone
============================================

``.ci/run`` in a fresh clone of the release commit e3341e0, with HOME set
empty, so that the script gave the tools a home inside the build folder, and
a build folder that began empty. It ran ``apt-get`` for make, git and Python
and ``pip`` for pytest, then ``make ci``, and exited 0; ``make ci`` took
317 s, alone on the machine (04:45 to 04:50 UTC on 2026-12-25). The steps ran
in three pinned lanes on the machine's 15 cores: flow on 0-3, bench on 4-9,
early on 10-14 (``build/ci_times.txt``, excerpt):

.. code-block:: text

   synth                  flow     04:45:22 04:46:57    95 0
   place-db               flow     04:47:00 04:47:24    24 0
   cts-db                 flow     04:47:24 04:48:13    49 0
   route                  flow     04:48:13 04:48:41    28 0
   eco                    flow     04:48:41 04:48:49     8 0
   gate                   flow     04:49:18 04:49:20     2 0
   equiv                  flow     04:49:20 04:49:43    23 0
   bench                  bench    04:45:22 04:48:07   165 0
   early                  early    04:48:29 04:50:17   108 0
   views-rebuilt          early    04:50:30 04:50:35     5 0
   handover-gap-trace     early    04:45:29 04:45:30     1 0
   read-hold-fault        early    04:45:31 04:45:32     1 0
   wall                   317 s, exit 0

Every one of the 44 steps exited 0, the fault targets among them
(check-levels-fault, check-floorplan-fault, gate-fault, xcheck-fault,
scan-shift-fault, slvt-share-fault, clock-skew-fault, sine-table-fault,
handover-gap-fault, handover-gap-trace-fault, read-hold-fault,
dump-window-fault, views-check-fault, manifest-fault, pin-table-fault), each
of which saw its check fail on the planted fault. The flow gate read the
same layout as run 27's:

.. code-block:: text

   placement setup WNS +3.5 ps
   routed setup WNS +6.9 ps, hold +8.1 ps, router violations 0
   flow gate passed

The bench step is sign-off with ``--only lock,design,bench,coverage,mutants``
of the 1.6 GHz level, whose bench runs at 625 ps:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 163 s
   SIGNOFF PARTIAL mendon_1600 (not signed off): 4 passed; not applicable: lock

The clone had no lock folder beside it, so the lock check was not applicable
there, as in runs 17, 20 and 25. The early sign-off on the placed design
(``--early``) and the view rebuild of both levels passed.

``.ci/run`` ran again in the same way on commit bed1d0a, which adds the
records of runs 28 and 29, the enable report at 694 ps, the shared helper of
the fault scripts and the tool notes after the release commit: all 44 steps
passed, ``make ci`` in 270 s (06:52 to 06:57 UTC).
