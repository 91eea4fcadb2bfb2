Run 41: make signoff from a clean checkout with the test of a drop at the clearing edge
=======================================================================================

A clean checkout of commit 0023744 beside the lock, with an empty HOME and
a plain build folder, and ``make signoff`` in it, as run 37 did at the
release commit 9ee4ee6. Against that commit, ``make eco-signoff`` now also
runs the own test of a report dropped at the clearing edge and its three
faults (run 39); the design, flow, constraints, configurations and record
are those of 9ee4ee6. It started at 23:48 UTC on 2026-12-25, with nothing
else running, and ended with exit 0 at 01:23, after 5,725 s (run 37:
4,952 s; the cause of the longer time was not looked into).

.. code-block:: text

   SIGNOFF PASS mendon_1600: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mendon_1600_counts_clear: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mendon_counts_clear: 31 passed; not applicable: antenna, levels, faults

Each level ran with ``--release``, compared the lock and its record (17 of
17 figures equal), and had nothing open. The figures, from each report:

============================  ========  ========  ========  =========  ==============
Level                         Period    Setup     Hold      Power      Nets rerouted
============================  ========  ========  ========  =========  ==============
``mendon_1600`` (1.4)         625 ps    +9.4 ps   +7.6 ps   100.27 mW  n/a
``mendon`` (1.4)              694 ps    +78.4 ps  +7.6 ps   95.52 mW   n/a
``mendon_1600_counts_clear``  625 ps    +9.3 ps   +7.6 ps   100.28 mW  52
``mendon_counts_clear``       694 ps    +78.3 ps  +7.6 ps   95.52 mW   52
============================  ========  ========  ========  =========  ==============

The ECO's own checks gave what runs 35 and 37 gave:

.. code-block:: text

   clear cones PASS
   eco spares PASS: 24 spare logic gates from 6 groups against 64, 53 nets changed
   layers PASS: V5 to M9 as in the base
   CLEAR STEP: 338 reports, 280 dropped, 2 at a clearing edge (1 at 255, first with pkt_out_ready 0 cycles early), 15 COUNTS reads adding up to 275, 5 lost to saturation
   CLEAR STEP PASS

and the three faults of the clear failed the test. The manifests
(``runs/run41_manifest_1_4.txt``, ``runs/run41_manifest_1_5.txt``, written
by the run) equal those of run 37 line for line but for the commit and the
merged GDS, which carries its write dates: the LEF, SPEF, netlist, SDCs,
Liberty views at SS and FF and pin order of both releases have run 37's
checksums. The manifests hold no DEF. Both final DEFs are byte for byte
those that CI built in run 40; their SHA-256 sums are:

.. code-block:: text

   27e12b6b66a09ee2b2acdc25f34e7ced394dd613a71303ecd8be869b22d52ed8  build/flow/final/final.def                (1.4)
   887201bf449db533a2b0798a5944050e14c8010f448efa664abf4cdeb87bb0bd  build/eco/counts_clear/flow/final/final.def  (1.5)
