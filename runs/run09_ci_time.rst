Run 9: CI run time
==================

``make ci`` now runs every target of ``CI_TARGETS`` as a step in a make of its
own, pinned with taskset to the cores of one of three lanes. A lane runs its
steps one after another, the lanes run side by side, and an order between
steps keeps two makes from building the same file. ``scripts/ci_lanes.py``
splits the cores that the run may use (its CPU affinity, so ``nproc`` under
taskset) by the shares 2:3:3 for the flow, the bench and the early sign-off.
Every step gets its lane's core list as ``CPUS`` and ``CHECK_CPUS`` and its
core count as ``CHECK_THREADS`` and ``SIGNOFF_JOBS``. THREADS of the flow
stays at 8. Each step writes its start, end, seconds and exit code to
``build/ci_times.txt`` and its output to ``build/ci_logs/``, and a failing
step fails ``make ci`` after the running steps end.

Both runs used cores 0-7 (8 cores), an empty HOME and a fresh clone of commit
752bbb6 with a plain build folder:

* Before: the targets of the old ``make ci`` in its order, one make call each,
  with ``CHECK_CPUS=0-3`` so that the checks ran on cores 0-7 and not on
  their default of 8-11. The flow
  stages were called one by one (floorplan, pdn, place, cts, route, final),
  which is the same work in the same order.
* After: the changed files copied over the clone and ``.ci/run`` run as it is.
  Its apt and pip installs were skipped in this measurement, since make, git,
  python3 and pytest were installed (``.ci/run`` itself still installs them).
  The lanes were flow 0-1, bench 2-4 and early 5-7.

Results
-------

======================= ======== ========== ===================================
Step                    Before   After      After, lane
======================= ======== ========== ===================================
check                   2        2          early
model                   1        1          early
sine-table, fault       n/a      1          early
bench                   282      556        bench (3 jobs)
synth                   79       87         flow
floorplan, pdn          6        6          flow
place (database)        38 (f)   79         flow
place (report)          3 (f)    4          early
check-floorplan, fault  11       7          early
gate-fault              3        3          early
early                   241      500        early (3 jobs)
cts (database)          37 (f)   78         flow
cts (report)            7 (f)    13         bench
route                   48       111        flow
ECO stage               15 (f)   26         flow
final clock skew        11 (f)   28         flow
GDS                     28 (f)   33         flow
final endpoint slack    9 (f)    11         flow
final, gate             6        12         flow
equiv (stages)          84 (f)   86         early
equiv (proof)           63 (f)   86         flow
xcheck, fault           1        2          early
scan-shift              24       22         flow
scan-shift-fault        42       47         flow
slvt-share              17       16         bench
slvt-share-fault        23       24         bench
clock-skew-fault        14       14         bench
**Wall**                **1100** **688**
======================= ======== ========== ===================================

Seconds. (f) marks a part of a before target that is taken from the dates of
its log files. The after run of ``.ci/run`` took 689 s.

::

    early                  early    04:24:51 04:33:11   500 0
    wall                   688 s, exit 0

All checks passed in both runs with the figures of run 7, and the final
netlist and DEF of the two runs are the same files (sha256 1eb61fdd and
cf2d3bd0), so the smaller core sets of the flow did not change its results.

Where the time goes
-------------------

The early sign-off is the longest chain. Placement ended at 172 s, the early
run started at 187 s and took 500 s on 3 jobs against 241 s on 8. Its six timing
sessions took two rounds instead of one, and its two audit sessions ran one
after the other (192 s and 150 s) where 8 jobs ran them side by side. The
bench took 556 s on 3 jobs, and the flow stages took about twice as long on
2 cores as on 8 (route 111 s against 48 s). The flow and bench lanes ended at
626 s and 622 s. The early lane is idle for the first 80 s, until synthesis
ends, and then runs the synthesis for the equivalence stages while the flow
places.

On 8 cores no other split of the three lanes looked better by our estimate
from these times, because a fourth core for the early sign-off must come from the bench or the
flow, and both are close to the end of the run. More cores help both long
steps directly.

Changes
-------

* ``scripts/ci.mk``: the lanes, the order of the steps and the wrapper that
  pins, times and logs each step. ``make ci`` is defined there.
* ``scripts/ci_lanes.py``: the core sets of the lanes from the CPU affinity.
* ``Makefile``: ``CI_TARGETS`` replaces the prerequisites of ``ci``, and
  ``SIGNOFF_JOBS`` (default THREADS) sets the job count of the sign-off runs.
* ``sine-table`` and ``sine-table-fault`` were added to CI.

Not checked
-----------

* Six steps joined CI after these runs: ``handover-gap-fault``, ``views``,
  ``views-rebuilt``, ``views-check-fault``, ``manifest-fault`` and
  ``pin-table-fault``, all in the early lane after its present steps. Their
  time is not in the table above.

* Run 7 took about 54 minutes by its record, against 18 minutes for the
  same targets here. Run 7 kept no time per target, so we could not find the
  cause.
* A DRC run of the machine was not pinned away from cores 0-7 at the start
  of the before run, so its figures may be somewhat high.
* Core counts other than 8 were not measured. The shares give the early
  sign-off 4 or more jobs from 10 cores on.
