Run 32: closure of release 1.4, the ECO-ready base, at both speed grades
========================================================================

The RTL of release 1.4 (commit 2342d66) and the flow of commit 492bbd2,
built with ``make final views``: synthesis for 694 ps with four tries, the
floorplan, grid and placement of 1.3, 77 spare groups after global
placement, the chains stitched by clock gate, a second repair of the legal
placement, the tree with the chains reordered by leaf, routing and the final
stage at 625 ps with a hold margin of 4 ps. Then, on that one layout,
``signoff run signoff/mendon_1600.toml -j 7 --record`` and ``signoff run
signoff/mendon.toml -j 7 --record``, one after the other, and the checks of
the project's own. Figures marked "flow" are the flow's extraction; the rest
are sign-off's. The trials that led here are in run 31.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mendon_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70802
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6632e+05 power_mw=100.27
            period_ns=0.625 setup_slack_ns=0.009396 hold_slack_ns=0.007611 timed_endpoints=73224
   SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70802
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6632e+05 power_mw=95.521
            period_ns=0.694 setup_slack_ns=0.078396 hold_slack_ns=0.007611 timed_endpoints=73224

Both runs counted 29 of 30 and 19 of 20 mutants caught, with the survivors
of 1.3: ``u_correlator.open_left[3]`` stuck at 1 and ``u_control.push``
stuck at 1 in the parser's READ exit, which ``make read-hold`` catches.
Coverage: lines 905 of 905, branches 388 of 389 (the shadow registers'
implicit else, as in 1.3). DRC ran on 81 of the 405 windows in each run.
The RTL comparison rests on random cycles for 2,062 of 43,299 compare
points, as in earlier releases. Both runs wrote their figures to
``runs/signoff.csv``. The two runs took 1,442 and 1,494 s on seven cores.

Timing
------

========================================== ===================== =====================
Item                                       mendon_1600 (625 ps)  mendon (694 ps)
========================================== ===================== =====================
Setup, SS, func                            +9.4 ps               +78.4 ps
Setup, SS, shift                           +3,550 ps             +3,550 ps
Hold, FF, func and shift                   +7.6 ps               +7.6 ps
Hold, SS                                   +23.1 ps              +23.1 ps
========================================== ===================== =====================

The worst setup path at both periods runs from ``u_control.tag_apply`` to
the beamformer's ``g_beam[1].high_qq[0][12]`` (+9.4 ps at 625 ps). The
worst hold path at FF and at SS is a scan link from a spare flop,
``spare_g009_flop_0`` to the SI of ``u_control.in_slot[1]`` (+7.6 ps at
FF), so the spare flops' links are repaired and timed with the rest (R21). The flow read +5.6 ps setup and -1.3 ps hold at FF after
routing, and the final stage's round put in 59 hold buffers, after which it
read +5.6 ps and +7.5 ps.

Placement ended at +11.8 ps with the second repair (run 31: -7.7 ps).

Port paths at 625 ps on the flow's extraction (``make port-paths``): worst
input ``pkt_in_data`` +10.7 ps, then ``pkt_in_valid`` +10.9 ps,
``sample_en`` +12.2 ps, ``pkt_in_last`` +16.3 ps, ``rst_n`` +19.4 ps and
``pkt_out_ready`` +22.0 ps; worst output ``pkt_out_data`` +44.6 ps. Enable
and broadcast (``make enable-report``) at 625 ps: the group +19.4 ps (from
``rst_n``), from the clones +69.7 ps, broadcast +163.2 ps; at 694 ps
+88.4, +138.7 and +232.2 ps.

Clock: own script over 14,084 sinks with the 16 macros and 77 spare flops,
skew 18.7 ps at SS and 21.0 ps at FF (limit 60), port registers within
9.5 ps of the mean at SS and 8.5 ps at FF (limit 30; sign-off 9.5 ps), mean
insertion 264.1 ps at SS and 155.7 ps at FF. The spare flops' clock arrives
between 253.9 and 271.3 ps at SS.

Hold buffers
------------

``make hold-buffer-table`` on this layout, against release 1.3 (run 30):

=================================  ========  ========
Final load                         1.3       1.4
=================================  ========  ========
scan input (SI)                       1,892       168
scan enable (SE)                        573         2
D                                       881       879
macro                                   118       140
other logic and output ports            545        20
mixed, with SI or SE among them         161         0
mixed, without SI or SE                  15         6
all                                   4,185     1,215
=================================  ========  ========

=====================================================  ========  ========
Step                                                   1.3       1.4
=====================================================  ========  ========
placement's port, slew and rebuffer cells sized to HB     431       113
tree stage, hold repair                                    870       271
tree stage, setup repair                                   804         0
routing stage, hold repair                               1,954       772
routing stage, setup repair                                126         0
final stage, hold repair                                     0        59
=====================================================  ========  ========

170 HB cells lie on scan paths, 6.5% of 1.3's 2,626 (target: under a
quarter of the plan's 2,618, so at most 654). Every HB cell is now a hold
buffer: the stage logs count 271, 772 and 59 inserted hold buffers, equal to
the cells of those names, and the other 113 are port buffers
(``input*``) of placement that hold repair resized to HB1 and HB2. The tree
and routing stages' setup repair put in no HB cell.

The scan enable met the hold margin at FF without a delay cell at its root
(+38.7 ps at the tree stage), so the root delay of the plan put in no cell
on this layout; the two HB cells on its tree come from the general repair.

Scan links
----------

``make scan-links``: 14,068 flops, 77 of them spare, on 16 chains of 879 and
880, with four or five spare flops each (``make scan-table``). ``make
scan-shift`` shifted a pattern through all 16 chains, spare flops included
(12 chains inverting), and ``make scan-shift-fault`` failed at the cut
chain only.

=============  ============  ===========  ============  ===========
Link           1.3 links     1.3 HB       1.4 links     1.4 HB
=============  ============  ===========  ============  ===========
same leaf      7,522         57           13,135        0
same gate      2,089         24           706           26
across gates   4,364         1,930        211           129
all            13,975        2,011        14,052        155
=============  ============  ===========  ============  ===========

The 211 links across gates are the borders between gates on the path, the
chain ends and the spare flops' links.

Spares, area and utilization
----------------------------

* Spares: 77 groups, 924 cells, 107.8 um2; 39 groups LVT (54.6 um2) and 38
  SLVT (53.2 um2); six of the groups were added where a register lay over
  17 um from the grid. ``make spare-reach``: every one of 13,991 registers
  within 16.7 um of a group; without group 63, 4 registers lie up to 40.8 um
  away and the check fails (``make spare-reach-fault``).
* Cell area after routing: 12,230.9 um2 with the spares, 12,123.1 um2 without
  them (1.3: 12,285.5 um2; target at most 12,286 without the spares).
* Utilization, floorplan check on the placed design: 63.7% of 36,390 um2,
  0.30 points of it spares (band 62 to 64%; 1.3: 63.5%).
* SLVT: 24,034 of 80,293 cells of the final netlist, 29.9% (limit 35%;
  1.3: 31.8%).
* IR drop: 0.43% on VDD and 0.49% on VSS at 1.6 GHz, 0.43% and 0.45% at
  1.44 GHz, against 3%.
* Revision ID: 16 tie cells side by side at (186.5, 17.3 um) before
  legalizing, dont_touch. Equivalence of the routed netlist with the RTL
  passes in sign-off and in ``make equiv`` (25 s); the checker reads the
  ties' functions from the Liberty, so the ID reads version 2.

Power
-----

Power at SS over the whole workload run, from sign-off at each level's
period, split by class with ``scripts/power_split.py``, against release 1.3
(run 27):

=================  ============  ============  ============  ============
Class (mW)         1.3, 1.44     1.4, 1.44     1.3, 1.6      1.4, 1.6
=================  ============  ============  ============  ============
Macros, fixed      48.00         48.00         48.00         48.00
Macros, Liberty    5.68          5.68          6.07          6.07
Flip-flops         16.84         16.76         18.66         18.57
Clock tree, gates  7.90          8.54          8.76          9.46
Combinational      16.70         16.54         18.33         18.17
Total              95.13         95.52         99.82         100.27
=================  ============  ============  ============  ============

Release 1.4 adds 0.39 mW at 1.44 GHz and 0.46 mW at 1.6 GHz to 1.3, and
stays 4.5 mW and 5.7 mW under the goals of 100 and 106 mW. The tree class
rose by 0.64 and 0.70 mW: the tree has 1,286 buffers against 1.3's 1,230,
and the 77 spare flops' clock pins are among its loads. The flip-flop and
combinational classes fell a little. Leakage is 3.77 mW at both periods
(1.3: 3.96 mW at 1.44 GHz), with SLVT down from 31.8% to 29.9% of cells.

Layout
------

.. image:: run32_spares.png
   :width: 600

*Spare groups (LVT green, SLVT orange) and the revision ID's ties (red)
over the registers (grey) and the macros.*

.. image:: run32_final_small.png
   :width: 600

*The routed layout with the units' registers coloured, as in run 27.*

Not checked or open
-------------------

* The scan enable's root delay is in the flow but put in no cell on this
  layout, so it ran only as a measurement.
* The plan's counts of 1.3's links (7,222 within a leaf, 4,176 across
  gates) differ from the project's tracing (run 30).
* DRC windows, typical-only macro views and the dated GDS stand as in 1.3.
