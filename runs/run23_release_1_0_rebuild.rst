Run 23: release 1.0 rebuilt from its release commit
===================================================

``make release-1.0`` on the main line at commit 14f13f3, in the work area.
The target cloned the repository into ``build/releases/1.0``, checked out the
release commit eed71c6 there and ran that commit's own ``make signoff`` in the
clone, which has a plain build folder and no locked limits beside it. It
took 3,235 s, side by side with the whole sign-off of release 1.2 (run 21)
for its first part.

.. code-block:: text

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 746 s
   PASS  power        3 of 3 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 2511 s
   PASS  drc          3 of 3 items passed, 2659 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals release 1.0's record (record, 17 of 17): setup
+10.7 ps, hold +6.8 ps, 149.39 mW, 69,874 synthesized cells, 11,725 um2 of
cells, 38,139 um2 of die. The own checks of that commit's ``make signoff``
passed, with the view check and the manifest after it. The views in the
manifest (LEF, SPEF, netlist, both SDC, both Liberty, pin order) have the
checksums of run 12's manifest, and the routed DEF is byte-identical to that
of the clean checkout of run 19. Only the merged GDS differs, by its dates.

The lock check is not applicable in the clone, as in runs 13 and 19, because
the release's own limits are those of its commit.
