Run 33: CI of release 1.4 from a fresh clone
============================================

``.ci/run`` in a fresh clone of commit e0d9fa2 (the flow of 492bbd2 and the
views of run 32's layout), with HOME set empty and a build folder that began
empty. It ran ``apt-get`` for make, git and Python and ``pip`` for pytest,
then ``make ci``, and exited 0 after 480 s; ``make ci`` took 476 s. The run
was pinned to cores 0 to 7, while the sign-off of run 32 used cores 8 to 14,
so the lanes had flow 0-1, bench 2-4 and early 5-7 (``build/ci_times.txt``,
excerpt):

.. code-block:: text

   synth                  flow     10:39:32 10:41:34   122 0
   place-db               flow     10:41:36 10:42:38    63 0
   cts-db                 flow     10:42:39 10:43:31    52 0
   route                  flow     10:43:31 10:44:27    56 0
   eco                    flow     10:44:27 10:44:54    27 0
   gate                   flow     10:45:31 10:45:33     2 0
   equiv                  flow     10:45:33 10:46:11    38 0
   scan-shift             flow     10:46:11 10:46:23    12 0
   bench                  bench    10:39:32 10:44:43   311 0
   spare-reach            bench    10:45:19 10:45:21     2 0
   spare-reach-fault      bench    10:45:21 10:45:27     6 0
   scan-links             bench    10:45:27 10:45:46    19 0
   hold-buffer-table      bench    10:45:46 10:46:08    22 0
   early                  early    10:43:37 10:47:00   203 0
   views-rebuilt          early    10:47:18 10:47:23     5 0
   wall                   476 s, exit 0

Every one of the 48 steps exited 0, the fault targets among them, each of
which saw its check fail on the planted fault; the reach fault took out
group 63 and the check failed on four registers up to 40.8 um away. The
flow gate read the same layout as run 32's:

.. code-block:: text

   placement setup WNS +11.8 ps
   routed setup WNS +5.6 ps, hold +7.5 ps, router violations 0

The run before it, on commit 698f65f (run 31's layout), stopped at this gate
with placement at -7.7 ps, which led to the second repair of the legal
placement. CI aims at 30 minutes, and this run took eight on eight cores.

On the release commit
---------------------

``.ci/run`` ran again in a fresh clone of the release commit 3b42d39, the
same way but pinned to cores 8 to 14, while the release rebuilds of run 34
used cores 0 to 7 (lanes flow 8-9, bench 10-12, early 13-14). All 48 steps
exited 0, and ``make ci`` took 568 s; the flow gate read +11.8 ps at
placement and +5.6 ps setup, +7.5 ps hold and no router violation after the
final stage, as above.
