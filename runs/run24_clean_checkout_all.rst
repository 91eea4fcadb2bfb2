Run 24: make signoff from a clean checkout, releases 1.2, 1.0 and 1.1
======================================================================

The repository was cloned at the release commit b78e540 into a folder with
nothing beside it (no lock folder, so sign-off's lock check is not
applicable there), with a plain, empty build folder and HOME pointing to an
empty folder, and ``make signoff`` ran in it. It built release 1.2 from
synthesis to the views, ran the own checks, the whole sign-off, the view
check and the manifest; then cloned the repository into
``build/releases/1.0`` at eed71c6 and ran that commit's ``make signoff``, and
into ``build/releases/1.1`` at 306079e and ran that commit's ``make
eco-signoff``. It exited 0 after 4,994 s (00:05 to 01:28 UTC on 2026-12-25),
alone on the machine: 1.2 finished after 32 minutes, 1.0 after another 25,
1.1 after another 27.

.. code-block:: text

   release 1.2 (b78e540)
   PASS  slack        36 of 36 items passed, 404 s
   PASS  power        3 of 3 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: synth_cells=70670 cell_area_um2=12017 power_mw=91.859
            setup_slack_ns=0.009997 hold_slack_ns=0.012294

   release 1.0 (eed71c6)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: synth_cells=69874 cell_area_um2=11725 power_mw=149.39
            setup_slack_ns=0.010684 hold_slack_ns=0.006846

   release 1.1 (306079e)
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon_done_packet: 30 passed; not applicable: lock, antenna, levels, faults
   figures: synth_cells=70220 cell_area_um2=11740 power_mw=149.41
            setup_slack_ns=0.010684 hold_slack_ns=0.006846

Against the README
------------------

Each release's record check passed (17 of 17 figures within the record of
its own commit), and the figures in the README came out equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.0
     - 1.1
   * - Power at SS, workload (mW)
     - 91.86
     - 149.39
     - 149.41
   * - Setup / hold (ps)
     - +10.0 / +12.3
     - +10.7 / +6.8
     - +10.7 / +6.8
   * - Synthesized cells
     - 70,670
     - 69,874
     - 70,220
   * - Clock skew SS / FF, own check (ps)
     - 31.7 / 24.9 over 13,826 sinks
     - 21.8 / 15.7 over 13,815 sinks
     - 21.7 / 15.7 over 13,816 sinks
   * - Port registers from the mean, SS (ps)
     - 18.3
     - 11.3
     - 11.3
   * - Enable / broadcast slack (ps)
     - +20.9 / +117.0
     - +38.9 / +164.7
     - +38.1 / +164.7
   * - SLVT share, own check
     - 15.1% of 79,816 cells
     - 15.5% of 74,967 cells
     - 15.6% of 75,138 cells
   * - Utilization, placed (own check)
     - 62.9%
     - 62.7%
     - 63.5% (final)

The four-state reset check, the scan shift of 16 chains, equivalence of the
routed netlist and the view check passed in all three; release 1.2's LEF
check against 1.1's LEF passed (every pin's layers and shapes equal), and
release 1.1's ECO figures equal run 14's (171 cells added, 0 moved, 16 old
cells swapped, cells_added goal 519 from the planned change of 346).

The manifests of the three builds give every view (LEF, SPEF, netlist, both
SDC, both Liberty views, pin order) the checksums of run 22's manifest for
1.2 and of run 19's manifests for 1.0 and 1.1, and 1.2's routed DEF is
byte-identical to run 22's. Only the merged GDS differs, which carries its
write dates. The layout pictures of runs 21, 5 and 14 therefore show these
builds too.

Not done here: ``.ci/run`` was not part of this run (run 25 ran it).
