Run 39: faults of R23 on the bench of release 1.5, and a drop at the clearing edge
===================================================================================

Release 1.5's record (run 35) left gaps in the test of the clear: no fault
of R23 had been planted, and the model cannot place a dropped report in the
cycle of the clear nor a dropped count of 255. This run planted three faults
in a copy of the patched RTL, ran them against the bench of 1.5, and added an
own test that places both. The RTL, the bench, the cases and the layout of
1.5 are unchanged, so no sign-off figure moves. Commits a343d66 (two faults,
twelve trials) and b4ecd02 (the saturated trial and the third fault), in the
work area, with the simulator pinned to cores 12 to 14 while run 38 used
cores 0 to 11. The figures below are those of b4ecd02.

Faults
------

``tests/faults/clear_at_load.py`` takes ``push`` out of the clear, so the
counts clear in every cycle in which the COUNTS word of a response waits to
be queued, and the events of those cycles are lost, the kind of fault that
R23 names. ``tests/faults/clear_to_zero.py``
makes each count load zero at the clearing edge instead of the increment of
that cycle (R23, R26), so an event in that very cycle is in no read value.
``tests/faults/clear_saturated_step.py`` lets the dropped count take a drop
at the clearing edge even when it stands at 255, where the rule has it take
no increment and become 0.

Each was run against bench runs of release 1.5 by hand, seed 1:

=========================  ==========================================  ====================
Fault                      Runs                                        Result
=========================  ==========================================  ====================
``clear_at_load``          ``counts``, ``dropped``, ``packets``,       ``counts`` fails;
                           ``reset``                                   the others pass
``clear_to_zero``          all twelve                                  all twelve pass
``clear_saturated_step``   all twelve                                  all twelve pass
=========================  ==========================================  ====================

.. code-block:: text

   BENCH ERROR counts cycle 16960 slot 2303: read response word 3, expected 00000002 mask ffffffff last 1, got 00000000 last 1
   BENCH FAIL counts: 1 errors

The second and third faults survive the bench. From a reading of the control unit's
RTL, not a proof, a malformed or refused event cannot reach its count in
the cycle of a clear: the parser counts an
event one cycle after the word that makes it, and it takes no word from the
READ's header until the response's last word has been queued, so the
nearest event is counted two cycles from the clear. A dropped report can
fall on that edge, since the report FIFO fills whatever the parser does, but
the model knows a drop's cycle only within a window of 280 slots and the
cases keep away from it. Only a drop at the clearing edge tells the second
fault from the rule, and only such a drop with the dropped count at 255 the
third; about 260 drops take a case past the twelve runs' length.

Own test
--------

``tests/own/clear_step_tb.sv`` (``make eco-clear-step``) sets ACC_LOG to 8,
so that a report comes every 256 cycles, and runs twelve trials. Each holds
``pkt_out_ready`` low and sends a READ of 0x00 to 0x02, whose header, ID
and STATUS fill the port, so the COUNTS word waits while four reports fill
the FIFO and the later ones are dropped. ``pkt_out_ready`` rises one cycle
earlier in each trial. A thirteenth trial holds the word while 260 reports
are dropped and releases it as the first trial that hit did. A monitor counts the drops from the FIFO's push and
full signals and the clearing edges from the arbiter's push, state and read
address, all of release 1.4, and gives each COUNTS word the drops since the
clearing edge before it, up to 255. The test fails unless every COUNTS word
equals its tally, the values read and the drops lost to saturation add up to
every drop, and drops fell on a clearing edge both below 255 and at 255.
``make eco-clear-step-fault`` runs it on the three faults and wants the sum
to be missed.

.. code-block:: text

   patched RTL
   CLEAR STEP: 338 reports, 280 dropped, 2 at a clearing edge (1 at 255, first with pkt_out_ready 0 cycles early), 15 COUNTS reads adding up to 275, 5 lost to saturation
   CLEAR STEP PASS

   clear_at_load
   CLEAR STEP ERROR: COUNTS read 2 gives 00000000, the dropped reports since the read before are 1
   ...
   CLEAR STEP ERROR: the reads give 1 dropped reports and 5 are lost to saturation, 280 were dropped
   CLEAR STEP FAIL

   clear_to_zero
   CLEAR STEP ERROR: COUNTS read 3 gives 00010000, the dropped reports since the read before are 2
   CLEAR STEP ERROR: the reads give 274 dropped reports and 5 are lost to saturation, 280 were dropped
   CLEAR STEP FAIL

   clear_saturated_step
   CLEAR STEP ERROR: COUNTS read 15 gives 00010000, the dropped reports since the read before are 0
   CLEAR STEP ERROR: the reads give 276 dropped reports and 5 are lost to saturation, 280 were dropped
   CLEAR STEP FAIL

The two targets join ``make eco-signoff`` and CI's bench lane.

Limits
------

* One trial of the twelve hits the clearing edge, the first, with
  ``pkt_out_ready`` rising in the cycle before the sixth report. A change of
  the port's latency can move the hit out of the sweep; the test then fails
  with "no report was dropped at a clearing edge" rather than pass. While the
  test was written, the saturated trial first took its release from the
  wrong trial, missed the edge by one cycle and failed with "no report was
  dropped at a clearing edge with the count at 255"; the first message has
  not been seen.
* The monitor's clearing edge is release 1.4's decode of a response word at
  0x02, the same terms as the RTL's clear; it is not derived from the ports.
* The test runs on the patched RTL only, not on the netlists; the
  equivalence of the routed netlist with the patched RTL stands for them.
* A reset at the clearing edge is still left to the equivalence checks and
  the cone check of the layout. The malformed and refused counts at 255 are
  read in the bench's ``dropped`` run, but never with an event at the
  clearing edge, which the RTL does not allow (above).
