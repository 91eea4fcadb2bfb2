Run 36: CI of release 1.5 from fresh clones
===========================================

``.ci/run`` from a fresh clone of the main line beside the lock, with an
empty HOME and only PATH, FLOW_HOME and PDK_ROOT in the environment, as
run 33 did for 1.4. Release 1.5 adds fourteen steps: the ECO through
routing on the layout that the flow lane has just built, its flow gate, the
equivalence of its netlist with the patched RTL, the sign-off of the lock,
design description and bench of 1.5 at both levels, the patched model's
tests, and the ECO's own checks with their faults.

First clone (commit c80e346)
----------------------------

Every step passed but ``eco-equiv``, which ran the checker for 1,888 s and
ended with exit 2, no answer within its budget. CI sets ``CHECK_NETLIST`` to
the base's routed netlist on the command line of each step, make passes such
variables down to every sub-make, and the ECO's sub-make inherited it, so the
check set release 1.4's netlist against release 1.5's RTL. The same check in
the work area, where nothing sets the variable, had passed in 22 s. The
ECO's sub-make now gives ``CHECK_NETLIST`` itself (commit 3128a35). The
check did not pass a netlist that it could not prove, which is how it should
fail.

.. code-block:: text

   eco-equiv              flow     18:57:42 19:29:10  1888 2
   wall                   2329 s, exit 2

Second clone (commit 3128a35)
-----------------------------

All 62 steps passed, ``make ci`` in 603 s and ``.ci/run`` in 607 s. The
steps of release 1.5 took:

.. code-block:: text

   step                   lane     seconds  exit
   eco-final              flow          52     0
   eco-gate               flow           3     0
   eco-equiv              flow         173     0
   eco-cones              flow          36     0
   eco-spares             flow           8     0
   eco-layers             flow          79     0
   eco-src                bench          1     0
   eco-model              bench          1     0
   eco-bench-ci           bench         29     0
   eco-read-exit-fault    bench          1     0
   eco-cones-fault        bench         16     0
   eco-spares-fault       bench          8     0
   eco-layers-fault       bench         84     0
   wall                   603 s, exit 0

``eco-equiv`` includes the synthesis of the patched RTL and of its stages
(about 100 s each on the lane's two cores). The flow lane ends with the ECO's
steps, so the run is 1.5 minutes longer than run 33's 476 s from the flow
alone, and far under the half hour that the plan allows.
