Run 40: CI of release 1.5 with the test of a drop at the clearing edge
======================================================================

``.ci/run`` from a fresh clone of commit e99f4a6 beside the lock, with an
empty HOME and only PATH, FLOW_HOME and PDK_ROOT in the environment, as in
run 36. Against run 36 it has two more steps in the bench lane: the own test
of a report dropped at the clearing edge on the patched RTL
(``eco-clear-step``) and its three faults (``eco-clear-step-fault``), from
run 39. It started at 23:33 UTC on 2026-12-25, after run 38 had ended, with
nothing else running.

All 64 steps passed, ``make ci`` in 692 s and ``.ci/run`` in 699 s, the
packages' installation included. The steps of release 1.5:

.. code-block:: text

   step                   lane     seconds  exit
   eco-final              flow          60     0
   eco-gate               flow           4     0
   eco-equiv              flow         211     0
   eco-cones              flow          39     0
   eco-spares             flow          10     0
   eco-layers             flow          90     0
   eco-src                bench          0     0
   eco-model              bench          2     0
   eco-bench-ci           bench         37     0
   eco-read-exit-fault    bench          1     0
   eco-clear-step         bench          1     0
   eco-clear-step-fault   bench          3     0
   eco-cones-fault        bench         19     0
   eco-spares-fault       bench         10     0
   eco-layers-fault       bench        101     0
   wall                   692 s, exit 0

The test's line on the patched RTL in the CI log, and the last lines of its
three faults:

.. code-block:: text

   CLEAR STEP: 338 reports, 280 dropped, 2 at a clearing edge (1 at 255, first with pkt_out_ready 0 cycles early), 15 COUNTS reads adding up to 275, 5 lost to saturation
   CLEAR STEP PASS
   ... 15 COUNTS reads adding up to 1, 5 lost to saturation       (clear_at_load: FAIL)
   ... 15 COUNTS reads adding up to 274, 5 lost to saturation     (clear_to_zero: FAIL)
   ... 15 COUNTS reads adding up to 276, 5 lost to saturation     (clear_saturated_step: FAIL)

The run took 89 s longer than run 36. The two new steps took 4 s; the rest
is in steps whose inputs did not change, the ECO's equivalence (211 s
against 173 s) and mask steps among them. The cause of that spread was not
looked into.
