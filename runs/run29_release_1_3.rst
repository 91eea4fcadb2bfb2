Run 29: release sign-off of release 1.3, and make signoff from a clean checkout
===============================================================================

The repository was cloned at the release commit e3341e0 into a fresh folder
beside the locked limits, so that sign-off's lock check compared them, with
a plain, empty build folder and HOME pointing to an empty folder, and ``make
signoff`` ran in it. At that commit the target first builds release 1.3 from
synthesis to the views and runs the own checks (floorplan, grade files,
four-state reset, scan shift, SLVT share, equivalence, LEF against 1.2, done
pulse trace, READ hold), then ``signoff run --release`` of the level
``mendon_1600`` and of the level ``mendon`` on that one layout, the view
check of both levels and the manifest (``runs/run29_manifest.txt``); then it
clones the repository into ``build/releases/1.2`` at b78e540 and runs that
commit's ``make signoff-1.2``, into ``build/releases/1.1`` at 306079e and
runs ``make eco-signoff``, and into ``build/releases/1.0`` at eed71c6 and
runs ``make signoff``. It started at 04:52 UTC on 2026-12-25, alone on the
machine but for short report runs on two cores. It exited 0 at 06:41,
after 6,572 s: 1.3 took 46 minutes, 1.2 another 22, 1.1 another 21 and 1.0
another 20.

Release 1.3
-----------

Both levels pass the release bars with nothing open (``tb/pending`` empty,
no ``signoff/pending``), and every figure equals run 27's (record, 17 of 17
at each level):

.. code-block:: text

   level mendon_1600 (625 ps)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  power        3 of 3 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=70050 cell_area_um2=12286 power_mw=99.819 period_ns=0.625
            setup_slack_ns=0.011197 hold_slack_ns=0.007914
   SIGNOFF PASS mendon_1600: 30 passed; not applicable: frozen, antenna, levels, faults

   level mendon (694 ps)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  power        3 of 3 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=70050 cell_area_um2=12286 power_mw=95.129 period_ns=0.694
            setup_slack_ns=0.080198 hold_slack_ns=0.007914
   SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed before them: utilization 63.5%, the grade files,
``XCHECK PASS``, ``SCAN PASS`` through 16 chains, SLVT 31.8%, equivalence
(exit 0 after 26 s), outline and all 209 pins equal to 1.2's LEF, both done
pulses in gaps, ``READ HOLD PASS``. The view check of both levels and the
manifest passed after them. The LEF and both Liberty views came out byte for
byte equal to the committed ones, and the SPEF, netlist, both SDCs and the
routed DEF equal to those of run 27's build; only the merged GDS differs, by
its dates. 

Releases 1.2, 1.1 and 1.0
-------------------------

Each rebuilt and signed off from its release commit with the figures of its
record, and each view equal to its release manifest but for the merged GDS,
which carries its dates (runs 22, 18 and 12):

.. code-block:: text

   release 1.2 (b78e540)
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=70670 cell_area_um2=12017 power_mw=91.859
            setup_slack_ns=0.009997 hold_slack_ns=0.012294
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   release 1.1 (306079e)
   PASS  frozen       7 of 7 items passed, 239 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=70220 cell_area_um2=11740 power_mw=149.41
            setup_slack_ns=0.010684 hold_slack_ns=0.006846
   SIGNOFF PASS mendon_done_packet: 30 passed; not applicable: lock, antenna, levels, faults

   release 1.0 (eed71c6)
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=69874 cell_area_um2=11725 power_mw=149.39
            setup_slack_ns=0.010684 hold_slack_ns=0.006846
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Their clones under ``build/releases`` have no lock folder beside them, so the
lock check was not applicable there, as in runs 19, 23 and 24. The release
1.2 rebuild also gave the hold buffer counts that run 27 compares with.
