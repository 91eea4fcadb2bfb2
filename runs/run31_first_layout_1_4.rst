Run 31: first layout of release 1.4 and its sign-off at both speed grades
=========================================================================

The RTL of release 1.4 (commit 2342d66, the revision ID behind its wrapper)
and the flow of commit 40e025f, built with ``make final views`` from an empty
build folder: synthesis for 694 ps with four tries, the floorplan, grid and
placement of 1.3, 77 spare groups after global placement, the chains stitched
by clock gate, the tree with the chains reordered by leaf, routing and the
final stage at 625 ps with a hold margin of 4 ps. Then, on that one layout,
``signoff run signoff/mendon_1600.toml -j 7 --record`` and ``signoff run
signoff/mendon.toml -j 7 --record``, one after the other, and the checks of
the project's own. Figures marked "flow" are the flow's extraction; the rest
are sign-off's. The same flow in a second build folder gave the same
figures to the picosecond (trial e of the trials below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mendon_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70802
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12243 wire_length_um=3.6634e+05 power_mw=99.98
            period_ns=0.625 setup_slack_ns=0.010758 hold_slack_ns=0.007485 timed_endpoints=73224
   SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70802
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12243 wire_length_um=3.6634e+05 power_mw=95.25
            period_ns=0.694 setup_slack_ns=0.079758 hold_slack_ns=0.007485 timed_endpoints=73224

Both runs counted 29 of 30 and 19 of 20 mutants caught, with the survivors
of 1.3: ``u_correlator.open_left[3]`` stuck at 1 and ``u_control.push``
stuck at 1 in the parser's READ exit, which ``make read-hold`` catches.
DRC ran on 81 of the 405 windows in each run. The RTL comparison rests on
random cycles for 2,062 of 43,299 compare points, as in earlier releases.

Trials
------

Each trial is the whole flow in a build folder of its own (``FLOW_OUT``),
judged at the final stage and, for e, by sign-off's slack check alone.

=====  ===========================================  =========  ======  ========  ===========
Trial  Change                                       Setup      Hold    HB cells  Scan-path HB
=====  ===========================================  =========  ======  ========  ===========
a      spares, chains by gate and leaf              +6.1 flow  +7.9    2,014     437
b      spare flops joined where they add least      +3.7 flow  +5.1    n/a       n/a
c      four or five spare flops a chain             +5.4 flow  +5.1    1,861     614
d      HB cells for hold repair only                +0.8 flow  +8.2    896       151
         (sign-off)                                 -11.2      n/a
e      SDC read again on each stage's wires         +6.5 flow  +9.1    956       152
         (sign-off, this run)                       +10.8      +7.5
=====  ===========================================  =========  ======  ========  ===========

In a, the spare flops took the shortest links, so they gathered where the
ungated registers lie (0 to 34 a chain); b limited them to 12 um and still
gave 0 to 31. From c on, each chain takes four or five spare flops, nearest
first, and its functional flops are cut to match. In c, as in 1.3, setup
repair's rebuffer cells and port buffers that sizing had turned into HB1
stood among the HB cells (367 from placement alone), and 614 HB cells lay on
scan paths, close to the target. d freed the HB cells around hold repair
alone: 896 HB cells, all of them put in or sized by hold repair.

Sign-off's slack check on d failed by 11.2 ps, from ``pkt_out_ready`` to
``u_control.out_last``, which the flow had read at +0.8 ps. The SDC takes
the register nearest the mean clock arrival as its reference when it is
read, and the stages read it before any wire was known, in a session with
both corners. Read again on the routed wires of d, the same path came out at
-14.3 ps in the flow, and the hold repair had also put a hold buffer on the
port's net for a hold miss that the wrong reference showed. From e on, the
tree, route and ECO stages read the SDC again on their own parasitics, and
the own reports of endpoints and port paths read the SPEF first.

Timing
------

========================================== ===================== =====================
Item                                       mendon_1600 (625 ps)  mendon (694 ps)
========================================== ===================== =====================
Setup, SS, func                            +10.8 ps              +79.8 ps
Setup, SS, shift                           +3,548 ps             +3,548 ps
Hold, FF, func and shift                   +7.5 ps               +7.5 ps
Hold, SS                                   +25.4 ps              +25.4 ps
========================================== ===================== =====================

The worst setup path at 625 ps runs in the beamformer, from
``g_beam[1].low_ii[0][0]`` to ``part_re[0][15]`` (+10.8 ps). The worst hold
path at FF runs from ``u_buffer_b.pack[15]`` into the write data of bank 2
(+7.5 ps). At SS the worst hold is a scan link from a spare flop,
``spare_g009_flop_0`` to the SI of ``u_control.in_slot[0]`` (+25.4 ps). The
flow read +6.5 ps setup and +9.1 ps hold after routing, and the final
stage's round was skipped.

Port paths at 625 ps on the flow's extraction (``make port-paths``): worst
input ``rst_n`` +10.5 ps, ``pkt_in_data`` +12.8 ps, ``pkt_in_last``
+13.3 ps, ``pkt_out_ready`` +21.4 ps, ``sample_en`` +24.7 ps; worst output
``pkt_out_data`` +48.1 ps. Enable and broadcast (``make enable-report``) at
625 ps: the group +10.5 ps (from ``rst_n``), from the clones +131.6 ps,
broadcast +134.7 ps; at 694 ps +79.5, +200.6 and +203.7 ps.

Clock: own script over 14,084 sinks with the 16 macros and 77 spare flops,
skew 23.0 ps at SS and 18.7 ps at FF (limit 60), port registers within
12.5 ps of the mean (limit 30; sign-off 12.9 ps), mean insertion 272.9 ps
at SS and 161.7 ps at FF. The spare flops' clock arrives between 266.6 and
276.8 ps at SS.

Hold buffers
------------

``make hold-buffer-table`` on this layout, against release 1.3 (run 30):

=================================  ========  ========
Final load                         1.3       1.4
=================================  ========  ========
scan input (SI)                       1,892       151
scan enable (SE)                        573         1
D                                       881       724
macro                                   118        62
other logic and output ports            545        17
mixed, with SI or SE among them         161         0
mixed, without SI or SE                  15         1
all                                   4,185       956
=================================  ========  ========

=====================================================  ========  ========
Step                                                   1.3       1.4
=====================================================  ========  ========
placement's port, slew and rebuffer cells sized to HB     431       110
tree stage, hold repair                                    870       310
tree stage, setup repair                                   804         0
routing stage, hold repair                               1,954       536
routing stage, setup repair                                126         0
final stage                                                  0         0
=====================================================  ========  ========

152 HB cells lie on scan paths, 5.8% of 1.3's 2,626 (target: under a
quarter of the plan's 2,618, so at most 654). The 110 cells of placement are
port buffers (``input*``) that hold repair resized to HB1 and HB2, 17 in the
tree stage and 93 in the routing stage, which the logs count among resized
cells and not among inserted buffers. The stage logs count 311 and 547 inserted hold buffers,
of which 1 and 11 ended as BUF cells.

The scan enable met the hold margin at FF without a delay cell at its root
(+68.8 ps at the tree stage), so the root delay of the plan was not needed
on this layout; the one HB cell on its tree (``hold13967``) is a hold buffer
of the general repair.

Scan links
----------

``make scan-links``: 14,068 flops, 77 of them spare, on 16 chains of 879 and
880, with four or five spare flops each.

=============  ============  ===========  ============  ===========
Link           1.3 links     1.3 HB       1.4 links     1.4 HB
=============  ============  ===========  ============  ===========
same leaf      7,522         57           13,172        0
same gate      2,089         24           657           14
across gates   4,364         1,930        223           126
all            13,975        2,011        14,052        140
=============  ============  ===========  ============  ===========

The 223 links across gates are the borders between gates on the path, the
chain ends and the spare flops' links. ``make scan-shift`` shifted a pattern
through all 16 chains, spare flops included (12 chains inverting).

Spares, area and utilization
----------------------------

* Spares: 77 groups, 924 cells, 107.8 um2; 39 groups LVT (54.6 um2) and 38
  SLVT (53.2 um2). ``make spare-reach``: every one of 13,991 registers within
  16.6 um of a group (99th percentile 13.2 um, mean 7.2 um); without group
  63, 4 registers lie up to 41.0 um away and the check fails (``make
  spare-reach-fault``).
* Cell area after routing: 12,242.6 um2 with the spares, 12,134.8 um2 without
  them (1.3: 12,285.5 um2, target at most 12,286 without the spares).
* Utilization, floorplan check on the placed design: 63.8% of 36,390 um2,
  0.30 points of it spares (band 62 to 64%; 1.3: 63.5%). The routed layout
  fills 64.9% (1.3: 65.0%).
* SLVT: 23,144 of 80,094 cells of the final netlist, 28.9% (limit 35%;
  1.3: 31.8%).
* IR drop: 0.43% on VDD and 0.37% on VSS at 1.6 GHz, against 3%.
* Revision ID: 16 tie cells side by side at (186.5, 17.3 um) before
  legalizing, dont_touch; equivalence of the routed netlist with the RTL
  passes in sign-off and in ``make equiv``.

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
Clock tree, gates  7.90          8.32          8.76          9.22
Combinational      16.70         16.49         18.33         18.12
Total              95.13         95.25         99.82         99.98
=================  ============  ============  ============  ============

Leakage is 3.71 mW at both periods (1.3: 3.96 mW at 1.44 GHz), with SLVT
down from 31.8% to 28.9% of cells. The tree class rose by 0.42 mW at 1.44 GHz and 0.46 mW at 1.6 GHz, the 77 spare
flops' clock pins among it.

Layout
------

.. image:: run31_final_small.png
   :width: 600

*The routed layout with the units' registers coloured, as in run 27.*

What followed
-------------

Both levels passed on this layout, but ``.ci/run`` from a fresh clone of
commit 698f65f stopped at the flow gate: placement ended at -7.7 ps (1.3:
+3.5 ps). Placement's repair had reached -2.2 ps, and the detailed placement
after it took 5.5 ps. The placement stage now repairs the legal placement
once more (run 32), so this layout is not the released one, and its figures
stand here as a trial.

Not checked or open
-------------------

* The scan enable's root delay is in the flow but put in no cell on this
  layout, so it ran only as a measurement.
* The plan's counts of 1.3's links (7,222 within a leaf, 4,176 across
  gates) differ from the project's tracing (run 30).
* DRC windows, typical-only macro views and the dated GDS stand as in 1.3.
