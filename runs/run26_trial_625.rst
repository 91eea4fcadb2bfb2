Run 26: placed trials of release 1.2's RTL at 625 ps
=====================================================

The RTL of release 1.2, unchanged, synthesized and placed with the flow of
commit b678a0e and the SDC of the 1.6 GHz grade (``constraints/func_1600.sdc``:
625 ps, 21 ps setup and 8 ps hold uncertainty, OCV derates, the port budgets
in picoseconds), with scan flops swapped in, the clock gates and estimated
wires. Two trials differ in the period that synthesis aims at:

* 26a: ``make place SYNTH_SDC=constraints/func_1600.sdc SYNTH_TRIES=
  SYNTH_DIR=build/t26a/synth FLOW_OUT=build/t26a/flow`` (synthesis for
  625 ps, one build);
* 26b: the same with ``SYNTH_SDC=constraints/func.sdc`` (synthesis for
  694 ps, one build).

Each was run in a worktree of b678a0e, whose RTL is release 1.2's; the
placements were run twice and came out the same. The tables come from
``make failing-endpoints`` (``scripts/failing_endpoints.tcl`` and ``.py``) on
the placed databases, the utilization from ``make check-floorplan``, and the
enable and broadcast lines from the placement's ``endpoint_slack.rpt``.

Summary
-------

=============================== ===================== =====================
Item                            26a (synth 625 ps)    26b (synth 694 ps)
=============================== ===================== =====================
Synthesized cells, area         74,617, 21,758 um2    70,686, 21,258 um2
Placed cells                    77,518                75,413
WNS after placement, SS         +5.7 ps               -1.1 ps (0.2% of 625)
Endpoints under 0 ps            0 of 43,039           6 of 43,039
Endpoints under 31 ps (5%)      1,217                 1,482
SLVT share of placed cells      12.3%                 24.4%
Floorplan check, utilization    64.3%, FAIL           63.4%, PASS
                                (band 62 to 64%)
=============================== ===================== =====================

Both trials are within 5% of 625 ps before routing, so no RTL change of the
sample path, the correlator or the estimator follows from them. Synthesis
for 625 ps filled the core over the floorplan's band, which leaves no room
for the packet port changes (below), while synthesis for 694 ps left the
repair at 625 ps to placement and came out 450 um2 smaller. The flow of
release 1.3 therefore synthesizes for 694 ps and places, builds the tree and
routes for 625 ps (``SYNTH_SDC`` in the ``Makefile``).

Endpoints under 31 ps by unit (26b)
-----------------------------------

.. code-block:: text

   unit             endpoints  worst ps  registers (endpoints, worst ps)
   u_correlator           848      -1.1  acc_i (335, -0.1), acc_q (317, 1.8), product_i (109, -0.6), product_q (87, -1.1)
   u_beamformer           325      -0.9  part_im (34, -0.9), low_qq (34, 0.6), high_qi (34, 4.0), part_re (30, 4.2), ...
   u_interpolator          96       0.4  high_i (19, 2.9), low_i (18, 3.7), high_q (17, 3.6), low_q (13, 5.6), ...
   u_rotator               64       5.0  forward (10, 9.6), reverse (10, 12.0), low_im_forward (7, 6.3), ...
   u_combiner              46      -0.6  result_i (9, 2.3), result_q (9, 6.9), sum_q (4, 4.3), ...
   u_control               46       4.9  out_data (25, 7.5), parse_state (3, 7.4), report_count (3, 9.9), ...
   top                     34      11.1  pkt_out_data (31, 11.1), pkt_out_last (1, 16.0), pkt_out_valid, pkt_in_ready
   u_estimator             19       6.2  y (6, 6.2), mag (5, 9.1), x (3, 12.4), z (3, 12.4), rep_dopp (2, 8.2)
   u_buffer_b               3      12.2  row (3, 12.2)

The six endpoints under 0 ps start at ``u_correlator...a_reg`` (2),
``u_beamformer...low_iq``, ``u_rotator.b_q``, ``u_correlator...acc_i`` and
``b_reg``; the worst, -1.1 ps, ends at a correlator product register.

Endpoints under 31 ps by unit (26a)
-----------------------------------

.. code-block:: text

   unit             endpoints  worst ps  registers (endpoints, worst ps)
   u_correlator           691       6.8  acc_q (212, 11.5), acc_i (189, 10.7), product_q (186, 8.0), product_i (104, 6.8)
   u_beamformer           295       8.7  low_qq (35, 10.4), low_ii (29, 10.0), part_re (29, 12.3), low_iq (27, 11.7), ...
   u_interpolator          84       8.2  low_q (18, 10.2), low_i (17, 10.6), high_q (16, 9.7), high_i (11, 19.3), ...
   u_rotator               68       5.7  reverse (11, 9.1), forward (11, 12.2), high_im_reverse (6, 5.7), ...
   u_combiner              39       8.2  result_q (9, 11.8), result_i (9, 14.0), sum_q (4, 8.2), ...
   u_control               22      12.6  out_data (10, 24.3), report_count (3, 23.1), send_state (2, 26.1), ...
   u_estimator             12      12.9  y (4, 12.9), mag (4, 19.1), x (2, 13.7), z (1, 15.7), rep_dopp (1, 26.8)
   top                      4      21.1  pkt_out_data (2, 26.7), pkt_out_valid (1, 21.1), pkt_out_last (1, 27.9)
   u_buffer_a, u_buffer_b   1 each    23.3, 23.7  row

Start groups with the worst slack (26a): ``u_rotator.reverse`` (17
endpoints, +5.7 ps), the correlator's ``b_reg`` (167, +6.8) and ``a_reg``
(123, +8.0), ``u_combiner.step_q`` (4, +8.2), ``u_control.tag_apply`` (160,
+8.7), the beamformer's ``sum_shift`` (28, +8.7).

At placement the clock is ideal, so the port paths do not show the misses of
the layout of 1.2 (design review, R15): with ideal clocks the launch and
capture both sit at the mean arrival.

Enable and broadcast (R16)
--------------------------

.. code-block:: text

   26a  enable              worst +23.1 ps at u_control.report_count[2]/D
        enable_from_clones  worst +167.3 ps at u_control.report_count[2]/D, from u_ingress.g_region[11].en_clone
        broadcast           worst +93.7 ps at u_correlator.g_lag[49].u_cell.a_reg[2]/D
   26b  enable              worst +9.9 ps at u_control.report_count[2]/D
        enable_from_clones  worst +99.0 ps at u_control.dropped_count[5]/D, from u_ingress.g_region[11].en_clone
        broadcast           worst +88.2 ps at u_correlator.g_lag[16].u_cell.a_reg[1]/D

The enable group's worst runs into ``report_count``, which ``pkt_out_ready``
steers; the worst path that starts at a clone keeps 99 ps or more, so no
clone is added.

The trials routed
-----------------

Both trial placements were also taken through the tree, routing and the
final stage of that commit's flow (hold margin 10 ps), once, in a build
folder that a later command overwrote, so these figures are from the make
logs of that run and are not repeated here:

=============================== ===================== =====================
Item                            26a                   26b
=============================== ===================== =====================
Flow, after the final stage     setup +7.1 ps,        setup +1.0 ps,
                                hold +12.3 ps         hold +12.4 ps
Utilization after routing       66%                   65%
=============================== ===================== =====================

Sign-off's timing of the 26a layout at 625 ps (``signoff run
signoff/mendon_1600.toml --only slack,clocks,power,sdc,electrical``) passed
slack, clocks, sdc and electrical, with setup +9.3 ps and hold +12.1 ps. Its
worst setup path started at ``pkt_out_ready`` and ended at
``u_control.report_read_pointer[1]``: sign-off launches an input from its
reference register's late arrival, 279 ps there, while that endpoint's clock
arrived at 243 ps. The packet inputs took three of its five worst paths. Its
power check failed on the period (the bench ran at 694 ps), which the
1.6 GHz grade's own design description now fixes.

What follows
------------

* No stage moves on the sample path (design review, R17), and the correlator
  keeps its accumulators.
* The packet and reset ports are rebuilt as planned (design review, R15),
  because sign-off's port paths were the worst of the 26a layout even where
  the flow had them at positive slack: logic behind a packet pin ends at
  registers whose clock may arrive 36 ps before the reference register's.
* Synthesis aims at 694 ps, with four builds from other seeds, since one
  build of the RTL of 1.3 came out 403 um2 larger than 26b's.
