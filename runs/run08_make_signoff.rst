Run 8: make signoff from a clean checkout
=========================================

``make signoff`` ran in the fresh clone of run 7 (commit 62e4c27), after its
CI build: the views, the floorplan check, the four-state check, the scan
shift, the SLVT share, the equivalence check and then the whole sign-off run
with the committed ``runs/signoff.csv``. It exited 0 in about 35 minutes.

::

    PASS  slack        36 of 36 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  gatesim      20 of 20 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure matched the recorded ones (the record check compares them), so
the block rebuilds to the same signed-off layout from its committed files.
This is the run that signs the block off: one ``make signoff`` from a clean
checkout gives SIGNOFF PASS, and the checks of our own pass with it.
