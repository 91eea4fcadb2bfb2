Run 34: release sign-off of release 1.4, and make releases from a clean checkout
================================================================================

Two runs from clean checkouts, one after the other, each with a build folder
that began empty and HOME pointing to an empty folder.

make releases
-------------

A clone of the main line at commit 90eabbb, whose release targets are those
of the release commit, ran ``make releases`` pinned to cores 0 to 7. It
clones the repository into ``build/releases/VERSION`` at each release commit
and runs that commit's own sign-off target there: ``make signoff-1.3`` at
e3341e0, ``make signoff-1.2`` at b78e540, ``make eco-signoff`` at 306079e
and ``make signoff`` at eed71c6. It started at 11:09 UTC on 2026-12-25 and
exited 0 at 13:18, after 7,738 s: 1.3 took 50 minutes, 1.2 another 25, 1.1
another 30 and 1.0 another 24.

.. code-block:: text

   SIGNOFF PASS mendon_1600: 29 passed; not applicable: lock, frozen, antenna, levels, faults    (1.3, 625 ps)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.3, 694 ps)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.2)
   SIGNOFF PASS mendon_done_packet: 30 passed; not applicable: lock, antenna, levels, faults     (1.1)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.0)

Each run passed its record check, 17 of 17 figures equal to its release's
record, with the release bars. The figures:

=======  ========  ==========  ========  ==========  ==========  ============
Release  Period    Setup       Hold      Power       Cell area   Synth cells
=======  ========  ==========  ========  ==========  ==========  ============
1.3      625 ps    +11.2 ps    +7.9 ps   99.82 mW    12,286 um2  70,050
1.3      694 ps    +80.2 ps    +7.9 ps   95.13 mW    12,286 um2  70,050
1.2      694 ps    +10.0 ps    +12.3 ps  91.86 mW    12,017 um2  70,670
1.1      694 ps    +10.7 ps    +6.8 ps   149.41 mW   11,740 um2  70,220
1.0      694 ps    +10.7 ps    +6.8 ps   149.39 mW   11,725 um2  69,874
=======  ========  ==========  ========  ==========  ==========  ============

Every view of each release (LEF, Liberty at SS and FF, netlist, SPEF, SDCs,
pin order) has the checksum of its release manifest (runs 29, 22, 18 and
12); only the merged GDS differs, by its write dates, as in run 29. The lock
check is not applicable in these clones, which stand inside the build folder
and not beside the locked limits, as in run 29.

For about fifteen minutes at its start, release 1.3's first sign-off ran beside
the last level of run 32, each on its own seven or eight cores.

Release 1.4
-----------

The repository was cloned at the release commit 3b42d39 into a fresh folder
beside the locked limits, so that sign-off's lock check compared them, and
``make signoff`` ran in it with all cores, after the release rebuilds had
ended. At that commit the target builds release 1.4 from synthesis to the
views, runs the own checks (floorplan, grade files, four-state reset, scan
shift, SLVT share, equivalence, LEF against 1.3, done pulse trace, READ
hold, spare reach, hold-buffer table, scan links), then ``signoff run
--release`` of ``mendon_1600`` and of ``mendon`` on that one layout, the
view check of both levels and the manifest (``runs/run34_manifest.txt``).
It started at 13:20 UTC and exited 0 after 2,497 s.

.. code-block:: text

   SIGNOFF PASS mendon_1600: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=70802 die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6632e+05
            power_mw=100.27 period_ns=0.625 setup_slack_ns=0.009396 hold_slack_ns=0.007611 timed_endpoints=73224
   SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=70802 die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6632e+05
            power_mw=95.521 period_ns=0.694 setup_slack_ns=0.078396 hold_slack_ns=0.007611 timed_endpoints=73224

Both levels pass the release bars with nothing open (``tb/pending`` empty, no
``signoff/pending``), with the lock compared (3 of 3), and every figure
equals run 32's (record, 17 of 17 at each level). The own checks gave the
figures of run 32: spare reach 16.7 um over 77 groups, 170 HB cells on scan
paths, 16 chains shifted, equivalence in 26 s, SLVT 29.9%. The layout is
the same as run 32's: the final DEF of the clean build and of run 32's build
are equal byte for byte, and so are the LEF and both Liberty views, which
also equal the committed ones. The merged GDS differs only by its write
dates. The view check passed at both levels, with ``scan_en`` 28.3 ps off
sign-off against a tolerance of 31.2 ps at 625 ps.
