Run 22: release sign-off of release 1.2
=======================================

``signoff run signoff/mendon.toml -j 8 --release`` on commit b78e540, the
release commit of 1.2, in the work area with a build folder that began empty.
Make built the block first (``make final views check-floorplan xcheck
scan-shift slvt-share equiv lef-compare``, 256 s, started on 40873ea, whose
tree differs from b78e540 only in one line of run 23's record). The sign-off
then took 1,484 s, with no other run on the machine, and ``make views-check``
passed after it.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  power        3 of 3 items passed, 741 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  gatesim      20 of 20 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mendon: 30 passed; not applicable: frozen, antenna, levels, faults

   goals: power_mw 91.859 (at most 100), bench_latency_cycles 25 (at most 28),
          bench_samples_per_enable 1, bench_samples_per_estimate 4096,
          die_area_um2 38139 (38100 to 38180)
   figures: synth_cells=70670 cell_area_um2=12017 power_mw=91.859
            setup_slack_ns=0.009997 hold_slack_ns=0.012294 timed_endpoints=72088

Nothing was open: the bench's pending list (``tb/pending``) is empty, the
project has no ``signoff/pending``, and the release bars passed. Every figure equals run 21's
(record, 17 of 17): power 91.86 mW at SS in the workload run, setup
+10.0 ps, hold +12.3 ps, 70,670 synthesized cells, 12,017 um2 of cells.
The flow rebuilt the layout of run 21 from an empty build folder: the LEF
and both Liberty views have the checksums of the committed views of
ef6efd6, byte for byte, and rebuilt passed.

The mutant and coverage items of this run, from its report:

.. code-block:: text

   mutants all      96.667 % (at least 85), 29 of 30 caught (0 others proved
                    equivalent, 1 set aside)
   mutants control  95 % (at least 70), 19 of 20 caught (1 others proved
                    equivalent)
   note: set aside by rule, without proof, and redrawn: 12
   survivor 25 (all): rtl/correlator.sv:126: u_correlator.open_left[3] stuck at 1
   survivor 109 (control): rtl/align_buffer.sv:67: u_buffer_a.apply_now stuck
                    at 1, in the logic of u_buffer_b.depth_low_new
   coverage lines     100 % (at least 90), 852 of 852 covered
   coverage branches  99.722 % (at least 90), 359 of 360 covered;
                      not rtl/control.sv:399 (else)

``run22_manifest.txt`` (``make manifest RUN="run 22"``) lists the hand-off
files of this layout with their checksums: the GDS, LEF, SPEF, netlist,
both SDC, both Liberty views and the pin order.

The flow's own stage reports on this build, for comparison with run 21:
setup at placement +0.4 ps, after the tree -46.6 ps before repair, routed
+5.9 ps at SS and hold +0.3 ps at FF, and after the final stage +5.9 ps and
+12.7 ps; 0 router violations after the final stage.
