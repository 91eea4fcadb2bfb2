Run 37: release sign-off of releases 1.4 and 1.5 from a clean checkout
======================================================================

A clean checkout of the release commit 9ee4ee6 beside the lock, with an
empty HOME and a plain build folder, and ``make signoff`` in it. It built
release 1.4 from the RTL (synthesis to the final stage and the views), ran
the own checks of 1.4 and the release sign-off of both levels, then built
release 1.5 on that layout (the patched copy, its synthesis, the edit, the
held-wiring route, the final stage and the views), ran the ECO's own checks
with the layer and read-exit checks, and the release sign-off of both ECO
levels, each level with ``--release``, one after the other. It ended with
exit 0 after 4,952 s.

.. code-block:: text

   SIGNOFF PASS mendon_1600: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mendon_1600_counts_clear: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mendon_counts_clear: 31 passed; not applicable: antenna, levels, faults

Every level compared the lock and its record (17 of 17 figures equal to
``runs/signoff.csv``, runs 32 and 35), so every figure of the README's
tables of 1.4 and 1.5 came out again. Nothing was open at any level. The
ECO's own checks gave what run 35 gave: the cone check on the edit list and
on the final netlist, 24 spares against 64 and 53 nets changed, equivalence
with the patched RTL in 24 s, the LEF with 1.4's outline, pins and
obstructions, V5 to M9 as in the base, and the READ exit mutant failing the
``counts`` run.

Both final DEFs are byte for byte those of the work area (runs 32 and 35),
and the views of both releases equal the committed ones and the manifests of
runs 34 and 35 but for the merged GDS, which carries its write dates
(``runs/run37_manifest_1_4.txt``, ``runs/run37_manifest_1_5.txt``).
