Run 38: make releases from a clean checkout of the main line at release 1.5
===========================================================================

A clone of the main line at commit 2bd50e9, whose release rules and release
commits are those of the release commit 9ee4ee6 and of run 34, beside the
lock, with an empty HOME and a build folder that began empty, ran
``make releases`` with the defaults of its commits: the flow pinned to cores
0 to 7, the own checks to cores 8 to 11, and sign-off with eight jobs,
unpinned. It clones the
repository into ``build/releases/VERSION`` at each release commit and runs
that commit's own sign-off target there: ``make signoff-1.3`` at e3341e0,
``make signoff-1.2`` at b78e540, ``make eco-signoff`` at 306079e and
``make signoff`` at eed71c6. It started at 21:19 UTC on 2026-12-25 and
exited 0 at 23:28, after 7,739 s (run 34: 7,738 s). Meanwhile the short
simulations of run 39 ran on cores 12 to 14, a few minutes in all.

.. code-block:: text

   SIGNOFF PASS mendon_1600: 29 passed; not applicable: lock, frozen, antenna, levels, faults    (1.3, 625 ps)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.3, 694 ps)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.2)
   SIGNOFF PASS mendon_done_packet: 30 passed; not applicable: lock, antenna, levels, faults     (1.1)
   SIGNOFF PASS mendon: 29 passed; not applicable: lock, frozen, antenna, levels, faults         (1.0)

Each run passed its record check, 17 of 17 figures equal to its release's
record, with the release bars. The figures, read from each run's report:

=======  ========  ==========  ========  ==========  ==========  ============
Release  Period    Setup       Hold      Power       Cell area   Synth cells
=======  ========  ==========  ========  ==========  ==========  ============
1.3      625 ps    +11.2 ps    +7.9 ps   99.82 mW    12,286 um2  70,050
1.3      694 ps    +80.2 ps    +7.9 ps   95.13 mW    12,286 um2  70,050
1.2      694 ps    +10.0 ps    +12.3 ps  91.86 mW    12,017 um2  70,670
1.1      694 ps    +10.7 ps    +6.8 ps   149.41 mW   11,740 um2  70,220
1.0      694 ps    +10.7 ps    +6.8 ps   149.39 mW   11,725 um2  69,874
=======  ========  ==========  ========  ==========  ==========  ============

These are the figures of run 34 and of the README's release table. Every
view of each release (LEF, Liberty at SS and FF, netlist, SPEF, SDCs, pin
order) has the checksum of its release manifest (runs 29, 22, 18 and 12);
only the merged GDS differs, by its write dates, with the same size, as in
runs 29 and 34. The lock check is not applicable in these clones, which
stand inside the build folder and not beside the locked limits, as in
runs 29 and 34.

An earlier start of this run, from a clean clone at a800b98 on the machine
before, was ended with that machine's session and gave no figure.
