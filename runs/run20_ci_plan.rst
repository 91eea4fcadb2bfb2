Run 20: CI with the planned-count check, from a fresh clone
===========================================================

``make ci`` in a fresh clone of commit b82aad5, with a plain build folder,
on this machine's 15 cores in the three pinned lanes. It passed in 766 s of
wall time with every step at exit 0, the new steps ``eco-plan`` (the goal on
cells added equals 1.5 times the 346 cells that the patched synthesis adds)
and ``eco-plan-fault`` (the same check fails on a goal one cell looser)
included; they started only once both syntheses had ended. ``.ci/run``
itself, with its package installs and an empty HOME, was not run here.
Times from ``build/ci_times.txt`` (step, lane, start, end, seconds, exit):

.. code-block:: text

   check                  early    17:11:45 17:11:48     3 0
   model                  early    17:11:48 17:11:49     1 0
   eco-src                early    17:11:49 17:11:51     2 0
   synth                  flow     17:11:45 17:13:09    84 0
   eco-synth              early    17:11:51 17:13:09    78 0
   floorplan              flow     17:13:09 17:13:12     3 0
   eco-plan               early    17:13:09 17:13:12     3 0
   eco-plan-fault         early    17:13:12 17:13:15     3 0
   pdn                    flow     17:13:12 17:13:15     3 0
   sine-table             early    17:13:15 17:13:16     1 0
   sine-table-fault       early    17:13:16 17:13:16     0 0
   xcheck                 early    17:13:16 17:13:17     1 0
   xcheck-fault           early    17:13:17 17:13:18     1 0
   handover-gap-fault     early    17:13:18 17:13:20     2 0
   place-db               flow     17:13:15 17:14:08    53 0
   equiv-stages           early    17:13:20 17:14:39    79 0
   place                  early    17:14:39 17:14:43     4 0
   check-floorplan        early    17:14:43 17:14:48     5 0
   check-floorplan-fault  early    17:14:48 17:14:52     4 0
   gate-fault             early    17:14:52 17:14:54     2 0
   cts-db                 flow     17:14:08 17:15:15    67 0
   route                  flow     17:15:15 17:16:19    64 0
   eco                    flow     17:16:19 17:16:35    16 0
   final-skew             flow     17:16:35 17:16:54    19 0
   gds                    flow     17:16:54 17:17:20    26 0
   final-endpoints        flow     17:17:20 17:17:29     9 0
   final                  flow     17:17:29 17:17:35     6 0
   bench                  bench    17:11:45 17:17:36   351 0
   gate                   flow     17:17:35 17:17:40     5 0
   cts                    bench    17:17:36 17:17:46    10 0
   clock-skew-fault       bench    17:17:46 17:17:59    13 0
   slvt-share             bench    17:17:59 17:18:17    18 0
   equiv                  flow     17:17:41 17:18:29    48 0
   slvt-share-fault       bench    17:18:17 17:18:31    14 0
   scan-shift             flow     17:18:29 17:18:49    20 0
   early                  early    17:14:54 17:19:12   258 0
   scan-shift-fault       flow     17:18:49 17:19:29    40 0
   views                  early    17:19:12 17:20:04    52 0
   views-rebuilt          early    17:20:05 17:20:14     9 0
   views-check-fault      early    17:20:14 17:20:15     1 0
   manifest-fault         early    17:20:15 17:20:16     1 0
   pin-table-fault        early    17:20:16 17:20:21     5 0
   eco-route              flow     17:19:29 17:20:50    81 0
   eco-gate               flow     17:20:50 17:21:15    25 0
   eco-equiv              flow     17:21:15 17:24:26   191 0
   eco-bench              bench    17:18:31 17:24:30   359 0
   wall                   766 s, exit 0
