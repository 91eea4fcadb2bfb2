Run 39: faults of R23 on the bench of release 1.5, and a drop at the clearing edge
===================================================================================

Release 1.5's record (run 35) left two gaps in the test of the clear: no
fault of R23 had been planted, and the model cannot place a dropped report
in the cycle of the clear. This run planted two faults in a copy of the
patched RTL, ran them against the bench of 1.5, and added an own test that
places the drop. The RTL, the bench, the cases and the layout of 1.5 are
unchanged, so no sign-off figure moves. Commit a343d66, in the work area,
with the simulator pinned to cores 12 to 14 while run 38 used cores 0 to 11.

Faults
------

``tests/faults/clear_at_load.py`` takes ``push`` out of the clear, so the
counts clear in every cycle in which the COUNTS word of a response waits to
be queued, as the plan's first rule did (R23). ``tests/faults/clear_to_zero.py``
makes each count load zero at the clearing edge instead of the increment of
that cycle (R23, R26), so an event in that very cycle is in no read value.

Each was run against bench runs of release 1.5 by hand, seed 1:

==================  ==========================================  ====================
Fault               Runs                                        Result
==================  ==========================================  ====================
``clear_at_load``   ``counts``, ``dropped``, ``packets``,       ``counts`` fails;
                    ``reset``                                   the others pass
``clear_to_zero``   all twelve                                  all twelve pass
==================  ==========================================  ====================

.. code-block:: text

   BENCH ERROR counts cycle 16960 slot 2303: read response word 3, expected 00000002 mask ffffffff last 1, got 00000000 last 1
   BENCH FAIL counts: 1 errors

The second fault survives the bench. From a reading of the control unit's
RTL, not a proof, a malformed or refused event cannot reach its count in
the cycle of a clear: the parser counts an
event one cycle after the word that makes it, and it takes no word from the
READ's header until the response's last word has been queued, so the
nearest event is counted two cycles from the clear. A dropped report can
fall on that edge, since the report FIFO fills whatever the parser does, but
the model knows a drop's cycle only within a window of 280 slots and the
cases keep away from it. Only a drop at the clearing edge tells the fault
from the rule.

Own test
--------

``tests/own/clear_step_tb.sv`` (``make eco-clear-step``) sets ACC_LOG to 8,
so that a report comes every 256 cycles, and runs twelve trials. Each holds
``pkt_out_ready`` low and sends a READ of 0x00 to 0x02, whose header, ID
and STATUS fill the port, so the COUNTS word waits while four reports fill
the FIFO and the later ones are dropped. ``pkt_out_ready`` rises one cycle
earlier in each trial. A monitor counts the drops from the FIFO's push and
full signals and the clearing edges from the arbiter's push, state and read
address, all of release 1.4, and gives each COUNTS word the drops since the
clearing edge before it. The test fails unless every COUNTS word equals its
tally, the values read add up to every drop, and at least one drop fell on a
clearing edge. ``make eco-clear-step-fault`` runs it on both faults and
wants the sum to be missed.

.. code-block:: text

   patched RTL
   CLEAR STEP: 74 reports, 20 dropped, 1 at a clearing edge, 14 COUNTS reads adding up to 20
   CLEAR STEP PASS

   clear_at_load
   CLEAR STEP ERROR: COUNTS read 2 gives 00000000, the dropped reports since the read before are 1
   ...
   CLEAR STEP ERROR: the reads give 0 dropped reports, 20 were dropped
   CLEAR STEP FAIL

   clear_to_zero
   CLEAR STEP ERROR: COUNTS read 3 gives 00010000, the dropped reports since the read before are 2
   CLEAR STEP ERROR: the reads give 19 dropped reports, 20 were dropped
   CLEAR STEP FAIL

The two targets join ``make eco-signoff`` and CI's bench lane.

Limits
------

* One trial of the twelve hits the clearing edge. A change of the port's
  latency can move the hit out of the sweep; the test then fails with "no
  report was dropped at a clearing edge" rather than pass. That message has
  not been seen, since no input that causes it was run.
* The monitor's clearing edge is release 1.4's decode of a response word at
  0x02, the same terms as the RTL's clear; it is not derived from the ports.
* The test runs on the patched RTL only, not on the netlists; the
  equivalence of the routed netlist with the patched RTL stands for them.
* A reset at the clearing edge and a dropped count of 255 are still left to
  the equivalence checks and the cone check of the layout.
