Run 27: closure of release 1.3 at both speed grades
===================================================

The RTL of release 1.3 (commit 1617c53) and the flow of commit 33ef096,
built with ``make final views`` from an empty build folder: synthesis for
694 ps with four tries, the floorplan, grid and placement of 1.2, the tree,
routing and the final stage at 625 ps (``constraints/func_1600.sdc``) with a
hold margin of 4 ps. Then, on that one layout, ``signoff run
signoff/mendon_1600.toml -j 8 --record`` and ``signoff run
signoff/mendon.toml -j 8 --record``, one after the other, and the checks of
the project's own. Figures marked "flow" are the flow's extraction; the rest
are sign-off's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mendon_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70050
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12286 wire_length_um=3.8286e+05 power_mw=99.819
            period_ns=0.625 setup_slack_ns=0.011197 hold_slack_ns=0.007914 timed_endpoints=72993
   SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70050
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12286 wire_length_um=3.8286e+05 power_mw=95.129
            period_ns=0.694 setup_slack_ns=0.080198 hold_slack_ns=0.007914 timed_endpoints=72993

Both runs drew the same mutants and counted 29 of 30 and 19 of 20 caught,
with eleven set aside and redrawn and one proved equivalent; the survivors
are ``u_correlator.open_left[3]`` stuck at 1 (1.2's) and ``u_control.push``
stuck at 1 in the parser's READ exit, which ``make read-hold`` now catches
(verification plan, Release 1.3). Coverage: lines 100%, branches 386 of 387.
DRC ran on 81 of the 405 windows in each run. The RTL comparison rests on
random cycles for 2,062 of 43,247 compare points, as in earlier releases.

Both runs wrote their figures to ``runs/signoff.csv``. The sign-off of the
1.6 GHz level read the design description before it named
``func_1600.sdc`` as the flow's SDC, and noted so; commit ebf2977 corrected
both descriptions, and the 1.44 GHz level's run notes that its main mode's
SDC is not the flow's, which is so.

Timing
------

========================================== ===================== =====================
Item                                       mendon_1600 (625 ps)  mendon (694 ps)
========================================== ===================== =====================
Setup, SS, func                            +11.2 ps              +80.2 ps
Setup, SS, shift                           +3,539 ps             +3,539 ps
Hold, FF, func and shift                   +7.9 ps               +7.9 ps
Hold, SS                                   +23.2 ps              +23.2 ps
========================================== ===================== =====================

The worst setup path at 625 ps runs in the correlator, from
``g_lag[68].u_cell.a_reg[5]`` to ``product_i[7]`` (+11.2 ps), then
``pkt_in_data[4]`` to its port register (+11.8 ps) and
``u_interpolator.tag_out[0]`` to the rotator's table index (+12.3 ps). The
worst hold path is inside the beamformer's partial products,
``g_beam[0].high_iq[2][0]`` to ``[2][1]`` at FF (+7.9 ps). The flow read
+6.9 ps setup and +8.1 ps hold after the final stage, whose round was
skipped, with nothing under the 4 ps margin. Sign-off's FF hold read 0.2 ps
below the flow's extraction here (7.9 against 8.1 ps), inside the 1.6 ps
from which the margin was derived.

Endpoints under 31 ps at 625 ps, by unit (flow, ``make failing-endpoints``
on the final database, 968 of 43,582):

.. code-block:: text

   unit             endpoints  worst ps  registers (endpoints, worst ps)
   u_correlator           441       8.9  acc_q (136, 13.6), acc_i (125, 14.3), product_q (109, 10.9), product_i (71, 8.9)
   u_beamformer           272      10.8  part_re (37, 14.1), part_im (30, 11.4), low_ii (23, 18.1), low_qq (22, 17.0), ...
   u_interpolator          79      10.6  low_i (16, 10.6), high_q (16, 11.2), low_q (11, 11.3), high_i (8, 15.7), ...
   u_rotator               67       7.5  forward (11, 7.5), reverse (11, 8.5), high_im_forward (5, 20.5), ...
   u_control               45       6.9  port_data (21, 6.9), out_data (20, 22.8), tag_acc, out_valid, port_valid, command_late
   u_combiner              40      12.5  result_i (9, 17.8), result_q (8, 20.8), sum_q (5, 16.3), sum_i (4, 16.3), ...
   u_estimator             19      15.3  z (6, 19.5), y (5, 18.0), mag (3, 19.0), x (3, 19.6), rep_dopp (2, 15.3)
   u_buffer_a, u_buffer_b   2, 1     20.5, 30.8  row
   top                      2      30.5  pkt_out_data (2, 30.5)

Against the trial on 1.2's RTL (run 26b, 1,482 endpoints under 31 ps at
placement, worst -1.1 ps), the layout has 968 under 31 ps and none under
6.9 ps in the flow.

Port paths by interface (R15)
-----------------------------

The worst setup and hold path from each packet, reset and enable input and to
each output group, timed as sign-off times them: ``make port-paths`` with
sign-off's database, SS parasitics and written SDC of each level
(``SDC_UNITS=ns``). Its worst, ``pkt_in_data`` at +11.8 ps, equals the second
path of sign-off's own setup report.

.. code-block:: text

   port             side  625 ps setup  694 ps setup  hold ps  worst setup path end
   rst_n            in         22.1          91.1       34.3   u_combiner.out_q[9]/D
   sample_en        in         50.2         119.2       79.9   u_ingress.g_region[9].en_clone/D
   pkt_in_valid     in         34.4         103.4       74.8   u_control.port_valid/D
   pkt_in_last      in         39.2         108.2       73.0   u_control.port_last/D
   pkt_in_data*     in         11.8          80.8       51.5   u_control.port_data[4]/D
   pkt_out_ready    in         23.4          92.4       30.8   u_control.out_valid/D
   pkt_in_ready     out        80.5         149.5      136.0   from u_control.in_ready
   pkt_out_valid    out        76.2         145.2      139.7   from u_control.out_valid
   pkt_out_last     out        89.9         158.9      127.6   from u_control.out_last
   pkt_out_data*    out        58.7         127.7      125.9   from u_control.out_data[9]
   out_valid        out       115.6         184.6      136.1   from u_combiner.out_valid
   out_i*, out_q*   out        92.9         161.9      127.5   from u_combiner.out_q[7]

On the layout of 1.2 at 625 ps the same inputs missed: ``rst_n`` by 8.4 ps,
``pkt_in_valid`` by 51.6, ``pkt_in_data`` by 36.8 and ``pkt_out_ready`` by
55.2 (specification, Speed grades; design review, R15). Every packet input
now ends at a register beside its pin, or at the output register's
hold-or-advance choice, and each output leaves a register.

Enable and broadcast (R16)
--------------------------

From the final stage's ``endpoint_slack.rpt`` (flow, 625 ps):

.. code-block:: text

   enable              128 endpoints  worst +17.0 ps at u_combiner.out_q[9]/D
   enable_from_clones  128 endpoints  worst +65.1 ps at u_control.dropped_count[4]/D, from u_ingress.g_region[11].en_clone
   broadcast           576 endpoints  worst +147.0 ps at u_correlator.g_lag[3].u_cell.a_reg[1]/D

``make enable-report``, the same script with the 694 ps SDC on the same database and extraction,
gives +86.0 ps (group), +134.1 ps (from the clones) and +216.0 ps
(broadcast). The enable group's worst now starts at ``rst_n``, whose pin the sample
output register takes beside the enable; from the clones the worst keeps
65.1 ps. Neither the enable nor the broadcast is pipelined, and no clone was
added.

Macros, tree, threshold voltage and area
----------------------------------------

* Read path from the macros at SS (flow, 625 ps): +61.1 ps, bank 7 of beam
  B to ``staged_word[54]``; hold into the macro pins at FF, func and shift:
  +11.8 ps, ``pack[8]`` to bank 6's write data; macro clock arrival at SS
  259.7 to 271.5 ps (``make macro-paths``, ``runs/run27_macro_paths.txt``).
* Skew over all 14,007 sinks with the macros, own script on the final
  layout: 26.4 ps at SS (insertion 245.9 to 272.3 ps, mean 260.1), 19.3 ps
  at FF (141.9 to 161.2, mean 152.2); port registers within 10.6 ps (SS) and
  7.2 ps (FF) of the mean, against 60 and 30 ps. Sign-off: skew 26.4 ps, port
  registers within 10.8 ps at 625 ps against its 31.25 ps, clock slew
  26.9 ps, mean clock arrival 260.0 ps at SS and 152.4 ps at FF (the
  insertion delay that the integration notes give).
* SLVT: 25,906 of 81,496 cells of the final netlist, 31.8% (limit 35%;
  1.2: 15.1%). RVT 38,450, LVT 17,140.
* Utilization, floorplan check on the placed design: 63.5% of 36,390 um2
  (band 62 to 64%; 1.2: 62.9%). Cell area after routing 12,286 um2 (1.2:
  12,017).
* Hold buffers: hold repair logged 871 in the tree stage and 1,955 in the
  routing stage, at a margin of 4 ps, and the final stage had no round. The
  final netlist holds 4,185 cells of the HB kinds; the other 1,359 were not
  traced to a step. Release 1.2, rebuilt from its release commit in run 29
  at a margin of 10 ps, logged 907, 1,817 and 1,964 (the final stage's, as in
  run 21) and holds 5,244 HB cells, so the smaller margin took out 1,862
  logged insertions and 1,059 HB cells.
* Scan: 13,991 flops on 16 chains of 874 and 875 (``make scan-shift``
  passed, 7 chains inverting).
* IR drop: worst rail 0.53% at the 1.6 GHz workload (0.43% on VDD) and
  0.48% at 1.44 GHz, against 3%.

Power (R18)
-----------

Power at SS over the whole workload run, from sign-off at each level's
period (the bench runs at 694 and at 625 ps), split by class with
``scripts/power_split.py``. Release 1.2's column is its sign-off (run 21).
The estimate is ``make power-estimate``: the synthesized netlists of 1.2 and
1.3 run the workload in the simulator, and the difference, class by class,
is added to 1.2's sign-off split, with the tree scaled by its gates' power
(2.04 to 2.14 mW). It uses no figure of the layout; it was run on the
netlist of this layout after the layout had been built, and an earlier run
on a first netlist of 1.3 (70,751 cells) gave +0.97 mW where this one gives
+0.81 mW.

=================  ======  ============  ============  ============  ============
Class (mW)         1.2     1.3 estimate  1.3 sign-off  1.3 estimate  1.3 sign-off
                   1.44    1.44 GHz      1.44 GHz      1.6 GHz       1.6 GHz
=================  ======  ============  ============  ============  ============
Macros, fixed      48.0    48.0          48.00         48.0          48.00
Macros, Liberty    5.7     5.7           5.68          6.3           6.07
Flip-flops         16.7    17.4          16.84         19.3          18.66
Clock tree, gates  7.7     8.1           7.90          9.0           8.76
Combinational      13.8    13.9          16.70         15.4          18.33
Total              91.9    93.0          95.13         98.0          99.82
=================  ======  ============  ============  ============  ============

The 1.6 GHz estimate scales every class of the 1.44 GHz estimate but the
fixed macro figure by 694/625 = 1.11, leakage included, which overstates it
by at most 0.3 mW.

Against 1.2 at 1.44 GHz, release 1.3 adds 3.3 mW of the 8.1 mW budget:
leakage, counted in full, rose from 3.1 to 3.96 mW (SLVT), the macros' Liberty
power stayed at 5.7 mW, the flip-flops rose by 0.1 mW and the tree by 0.2 mW. The combinational class rose by 2.9 mW, 2.8 mW over the estimate:
the layout repaired 625 ps paths by sizing, buffering (2,909 repair buffers
in the routing stage) and threshold voltage (SLVT from 15.1% to 31.8% of
cells), none of which the synthesized netlists show. The flip-flop class
came out 0.5 mW under the estimate and the tree 0.2 mW under it. The packet
ports' new registers draw 0.39 mW at 1.44 GHz (0.14 mW for those of 1.2's
input register).

Own checks
----------

On this layout: floorplan (utilization 63.5%, pins, macros, halos, taps),
``make check-levels``, the four-state reset check, scan shift through all 16
chains, SLVT share, equivalence of the routed netlist with the RTL (29 s),
the LEF against 1.2's (outline and all 209 pins equal, only obstructions
differ), clock skew, enable and broadcast, the done pulse trace with its
fault, the READ hold test with its fault, and the handover-gap and
dump-window faults. All passed.

Layout
------

.. image:: run27_final.png
   :width: 100%

Beam A's macros north-west, beam B's north-east, the correlator between and
below them, the beamformer south-west, combiner and estimator in the middle
of the south edge, control behind the packet pins, interpolator and rotator
under the B cluster.
