Run 18: release sign-off of release 1.1 with the corrected goal on cells added
==============================================================================

``signoff run signoff/mendon_done_packet.toml -j 7 --release --out
build/signoff/release_1_1_goal`` on commit 306079e, pinned to seven cores
beside another build, with the layout of 1.1 that make had built before
(the ECO's inputs are unchanged since run 14). Commit 7d1ef84 had changed
the goal on cells added from 411 to 519 (1.5 times the 346 cells that the
patched synthesis adds to 1.0's; run 14, Planned size of the change), so
run 16's release sign-off no longer matched the configuration.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 738 s
   PASS  rtl          7 of 7 items passed, 2102 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  mutants      2 of 2 items passed, 2777 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon_done_packet: 31 passed; not applicable: antenna, levels, faults

   goals: cells_moved 0 (at most 0), cells_added 171 (at most 519)
   figures: synth_cells=70220 setup_slack_ns=0.010684 hold_slack_ns=0.006846 power_mw=149.41

Nothing was open, and every recorded figure lay within the record of run 15.
It took 2,795 s; for part of that time a whole sign-off of the clean-checkout
build (run 19) ran beside it. ``run18_manifest.txt`` (``make eco-manifest``)
lists the hand-off files: every view has the checksum of run 16's manifest;
only the GDS differs, which carries its write dates.
