Run 35: closure of release 1.5, COUNTS cleared on read, as a metal-only ECO
===========================================================================

The patch of release 1.5 (``eco/counts_clear.patch``, commit b0e0c66) and the
ECO stages of commit c80e346 on release 1.4's final database (run 32's
layout, rebuilt unchanged): ``make eco-final eco-views``, then the own
checks (``make eco-checks eco-layers eco-picture`` and the fault targets),
then ``signoff run signoff/mendon_1600_counts_clear.toml -j 8 --record`` and
``signoff run signoff/mendon_counts_clear.toml -j 8 --record``, one after
the other. Figures marked "flow" are the flow's extraction at 625 ps; the
rest are sign-off's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mendon_1600_counts_clear: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70125
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6701e+05 power_mw=100.28
            period_ns=0.625 setup_slack_ns=0.009342 hold_slack_ns=0.00761 timed_endpoints=73224
   SIGNOFF PASS mendon_counts_clear: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_samples_per_enable=1 bench_samples_per_estimate=4096 bench_latency_cycles=25 synth_cells=70125
            die_area_um2=38139 core_area_um2=36390 cell_area_um2=12231 wire_length_um=3.6701e+05 power_mw=95.523
            period_ns=0.694 setup_slack_ns=0.078342 hold_slack_ns=0.00761 timed_endpoints=73224
   frozen  ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
           layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
   goals   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
           nets_rerouted 52 (at most 53)

Both runs counted 29 of 30 mutants caught, and 20 of 20 in control, with
one survivor, ``u_correlator.open_left[3]`` stuck at 1 (power only). The
mutant of ``u_control.push`` in the READ exit, which survived 1.3 and 1.4,
was not drawn here, and ``make eco-read-exit-fault`` shows the 1.5 bench
catching it. Coverage: lines 909 of 909, branches 389 of 390 (the shadow
registers' implicit else). Gate simulation passed all twelve runs on the
synthesized and the routed netlist from four start states. Equivalence with
the synthesized netlist of the patched RTL proved all 14,052 registers; the
RTL comparison rests on random cycles for 2,063 of 43,290 compare points,
as in 1.4. DRC ran on 81 of the 405 windows in each run, and LVS found no
open of 87,684 nets and no short. Both runs wrote their figures to
``runs/signoff.csv``. They took 1,312 and 1,104 s with 8 jobs. The views
check (``make eco-manifest``, manifest in ``runs/run35_manifest.txt``)
passed at both levels, with ``scan_en`` 29.4 ps off sign-off against the
31.2 ps tolerance at 625 ps (1.4: 28.3 ps).

Sizing
------

The patched RTL through 1.4's synthesis script and settings gives 70,141
cells against 70,818 for 1.4 (``make eco-synth``). The two flat netlists
differ by far more than the change, so the change was sized on 1.4's routed
netlist instead. Each count's next state has a hold term (the count stays:
not reset, and no event or saturated) with its inverse, and every term of
bits 7 to 1 holds the hold term, its inverse or the reset. Moving those pins
to the hold term and not the clear, its inverse and not the clear, and not
reset and not the clear clears bits 7 to 1. Bit 0 of 1.4's next state is
bit 0 exclusive-or the increment, so flipping it where the clear finds bit 0
high gives the increment. The clear is push and release 1.4's own decode
net of a READ response word at 0x02 (``_055205_``). This takes eight gates
a count against about 18 for an AND in front of each D pin, 24 gates in all
against the budget of 64 and the plan's estimate of about 55 (R24).

``make eco-spares`` lists the cells and nets:

.. code-block:: text

   spare cells used by group (registers at x 170.7 to 202.7 um, y 22.7 to 26.2 um)
     group 008 at (166.7, 12.2) um, 11.3 um away, SLVT: aoi22 1 inv 1 nor2 2 (4)
     group 009 at (176.5, 12.0) um, 10.7 um away, SLVT: aoi22 1 inv 1 nor2 2 (4)
     group 012 at (206.4, 12.1) um, 11.3 um away, SLVT: nand2 1 nor2 2 xor2 1 (4)
     group 025 at (166.5, 32.1) um, 7.3 um away, LVT: nand2 1 nor2 2 xor2 1 (4)
     group 026 at (176.3, 32.3) um, 6.1 um away, LVT: nand2 1 nor2 2 xor2 1 (4)
     group 028 at (196.5, 32.1) um, 5.9 um away, SLVT: aoi22 1 inv 1 nor2 2 (4)
   by kind and threshold voltage: aoi22 SLVT 3, inv SLVT 3, nand2 LVT 2, nand2 SLVT 1, nor2 LVT 4,
     nor2 SLVT 8, xor2 LVT 2, xor2 SLVT 1
   spare logic gates left in the groups within 35 um:
     22 groups, 196 gates: aoi22 LVT 11, aoi22 SLVT 8, buf LVT 11, buf SLVT 11, inv LVT 22, inv SLVT 19,
     nand2 LVT 20, nand2 SLVT 21, nor2 LVT 18, nor2 SLVT 14, oai22 LVT 11, oai22 SLVT 11, xor2 LVT 9,
     xor2 SLVT 10
   nets changed: 53 (24 new, 29 of the base)
   eco spares PASS: 24 spare logic gates from 6 groups against 64, 53 nets changed

The 29 nets of 1.4 are the three hold terms and their inverses, the three
bit-0 next-state nets, bit 0 of each count, ``_055044_``, the decode
``_055205_``, the inverse of push ``_066260_``, the reset nets ``net2270``,
``net2271``, ``net2278``, ``net4056``, ``net4437`` and the reset leaf's own
net, the six spare ties, and the ID's two tie nets ``_022189_`` and
``_027316_``. ``make eco-cones`` enumerates every input row of each count's
cone (4,096, 4,096 and 131,072 rows) on the edit list and again on the final
netlist, and the fault without one pin fails on bit 2 of the malformed count.

The first edit list took push from ``_066261_``, which is its inverse, and
passed the first cone check, whose cut point had the same mistake. Sign-off's
equivalence failed on all 24 count registers, and the cut point and the edit
list were corrected together; the check now fails on that list.

Routing and masks
-----------------

Three rounds were tried to keep M6 and up, as R25 asks:

#. The router's incremental round, with the changed nets' wires taken off
   and M2 to M7 open. Sign-off passed every check of ``mendon_1600_counts_clear``
   but the goal ``nets_rerouted`` (53 against the planned 52, since the
   router also moved ``_032688_`` and ``net74``). V5, M6, V6 and M7 differed
   (M6: 110 shapes removed, 319 added).
#. The same round keeping the wires of the changed nets, with M6 and M7
   closed to new global routes. The router still ripped up ``_055205_`` and
   ``_066260_`` whole and routed new nets on M6 and M7 (M6: 8 removed, 121
   added). Lowering the top layer to M5 for that round instead made the
   detailed router reroute the whole block (44,053 violations), and it was
   stopped after ten minutes.
#. The new connections routed in a session of their own, in a scratch DEF
   that holds every cell, the supplies and the nets to route, with every
   other wire in a window around the edit as a blockage and new wires on M2
   to M5 (``scripts/hold_wiring.py``, ``eco/counts_clear/route.tcl``). The
   changed nets without wires above M5 are routed whole. The four with such
   wires (``_022189_``, ``_055205_``, ``_066260_``, ``net2271``) keep them,
   lose what touched a pin that they left, and join each gained pin to their
   nearest old pin. The reset taps were moved to nets without M6 wire
   (``net2277`` and ``net2268`` had it) before this round. Its first
   sign-off failed ``routing`` on eight min-area faults: the pruning of the
   kept nets had taken off the patches beside the VIA56 landings and left
   bare landings. Patches now go only with the wires they touch, and a via
   goes when either of its metals touches nothing.

The third round is this run's. The router routed 50 nets in the scratch
session with no violation and no antenna fault, 1,376 wires and vias were
cut from 26 nets and 2,129 added. The layer-by-layer comparison with 1.4
(``make eco-layers``):

.. code-block:: text

   layer  shapes in base  removed    added  mask
   M1             503403      204      256  differs
   V1             250803      102      128  differs
   M2            1263465      710     1023  differs
   V2             351495      168      276  differs
   M3             871725      488     1055  differs
   V3             121304       66      220  differs
   M4             361931      161      597  differs
   V4              85008       18       96  differs
   M5             163712       27      144  differs
   V5              19882        0        0  same
   M6              47542        0        0  same
   V6               7863        0        0  same
   M7              12906        0        0  same
   V7                624        0        0  same
   M8               1898        0        0  same
   V8                624        0        0  same
   M9                672        0        0  same
   cells          485829        0        0  same
   layers PASS: V5 to M9 as in the base

So nine masks differ from 1.4's, M1 to M5 and V1 to V4, and the ``[frozen]``
table of both configurations holds V5 to M9. The fault target moves one M6
wire by a track and the comparison fails.

.. image:: run35_eco_region.png
   :width: 100%
   :alt: ECO region of release 1.5

*The ECO region (``make eco-picture``): the 24 used spares in red, the 24
count registers in blue, new wires by layer (M2 blue, M3 green, M4 purple,
M5 orange) and the wires cut from 1.4 in dark grey.*

Timing
------

========================================== ============ ============ ============ ============
Item                                       1.4, 625 ps  1.5, 625 ps  1.4, 694 ps  1.5, 694 ps
========================================== ============ ============ ============ ============
Setup, SS, func                            +9.4 ps      +9.3 ps      +78.4 ps     +78.3 ps
Setup, SS, shift                           +3,550.4 ps  +3,549.3 ps  +3,550.4 ps  +3,549.3 ps
Output setup, SS, func                     +79.0 ps     +80.0 ps     +148.0 ps    +149.0 ps
Hold, FF, func and shift                   +7.6 ps      +7.6 ps      +7.6 ps      +7.6 ps
Hold, SS, func                             +23.1 ps     +23.1 ps     +23.1 ps     +23.1 ps
Output hold, FF, func                      +56.5 ps     +56.6 ps     +56.5 ps     +56.6 ps
New logic, setup, SS (flow)                (none)       +13.9 ps     (none)       +82.9 ps
New logic, hold, FF (flow)                 (none)       +68.9 ps     (none)       +68.9 ps
========================================== ============ ============ ============ ============

The worst setup path at both periods is 1.4's, from ``u_control.tag_apply``
to the beamformer's ``g_beam[1].high_qq[0][12]``, with 0.05 ps less slack
than in 1.4, and the worst hold
path is 1.4's spare flop scan link from ``spare_g009_flop_0``. Clock skew
over the 14,084 sinks is 18.7 ps at SS and 21.0 ps at FF and the port
registers lie 9.5 ps from the mean, as in 1.4, since the tree is 1.4's.

The new logic's worst setup path at 625 ps (flow) runs from
``u_control.read_address[4]`` through the decode ``_055205_`` (arriving at
600 ps, after a slew of 135 ps on its 15 loads), the dropped count's clear
(``spare_g028_nor2_0``) and reset term (``spare_g012_nor2_0``) to
``dropped_count[6]``, with +13.9 ps. The decode arrives as late as push, so
making the state and address part a cycle ahead (R27) was not needed. Its
worst hold path is +145.9 ps at SS and +68.9 ps at FF, from
``malformed_count_up``. The enable report gives the dropped count's D pins
as the worst of the enable group, +13.9 ps (1.4: +19.4 ps at the combiner).

Power
-----

Power at SS over the whole workload run, from sign-off at each level's
period, split by class with ``scripts/power_split.py``, against release 1.4
(run 32):

=================  ============  ============  ============  ============
Class (mW)         1.4, 1.44     1.5, 1.44     1.4, 1.6      1.5, 1.6
=================  ============  ============  ============  ============
Macros, fixed      48.00         48.00         48.00         48.00
Macros, Liberty    5.68          5.68          6.07          6.07
Flip-flops         16.76         16.76         18.57         18.57
Clock tree, gates  8.54          8.54          9.46          9.46
Combinational      16.54         16.54         18.17         18.17
Total              95.52         95.52         100.27        100.28
=================  ============  ============  ============  ============

The 24 gates switch only with a READ of COUNTS or a count's event, and add
0.002 mW at each grade (95.521 to 95.523 mW, 100.274 to 100.276 mW).

Own checks
----------

On the layout of this run (``make eco-checks`` and the rest), all passed,
and each fault target failed as planned:

.. code-block:: text

   utilization  PASS  64.9% of 36390 um2 after the tree and repairs, judged at placement only, 0 unplaced
   XCHECK PASS: 13229 cycles, 9413 enabled, 1067 output samples, 3 reports at depth 8160 on both beams
   SCAN PASS: 16 chains, 1770 cycles, every bit at every scan_out
   slvt PASS: 24034 of 80293 cells are SLVT, 29.9% against 35% (RVT 37966, LVT 18293)
   reach PASS: 13991 registers within 20.0 um of 77 spare groups (worst 16.7 um, u_buffer_b.window[105]$_DFFE_PP_)
   equiv PASS: build/eco/counts_clear/flow/final/final.v against the RTL, exit 0 after 22 s
   clear cones PASS (edit list and final netlist)
   eco spares PASS: 24 spare logic gates from 6 groups against 64, 53 nets changed
   pins PASS: every pin's layers and shapes equal the reference (LEF against 1.4's, obstructions too)
   layers PASS: V5 to M9 as in the base
   BENCH PASS (counts on the patched RTL); BENCH FAIL counts: stopped after 10 errors at cycle 16175 (READ exit mutant)
   skew ss PASS 18.7 ps over 14084 sinks (16 macros); ports ss PASS 9.5 ps; skew ff PASS 21.0 ps; ports ff PASS 8.5 ps
   routed setup WNS +5.6 ps, hold +7.5 ps, router violations 0; flow gate passed

The floorplan check reads the routed DEF with ``--routed``, because its
utilization band is the placed design's; the cells stand where 1.4 placed
them, which the frozen check confirms. The spare reach is the same as 1.4's,
since it counts every group whole. The abstract holds 1.4's outline, pins
and obstructions; its pin blocks come in another order, because the routed
database of 1.5 is read from the spliced DEF.

Bench of 1.5
------------

``make eco-bench`` (sign-off's lock, design, bench, coverage and mutants on
the patched design at 625 ps) passed, with one survivor, the power-only
``u_correlator.open_left[3]``. The ``counts`` and ``dropped`` runs fail on
1.4's RTL (first errors: the ID at 0x4D480248 for 0x4D480348 and COUNTS
0x104 for 0 in ``counts``; COUNTS 0x203 for 0x101 after the APPLY with
address 0 in ``dropped``). The READ exit mutant that survived 1.3 and 1.4
fails ``counts`` (``make eco-read-exit-fault``). Before the cases were
merged into two runs, as sign-off allows twelve, the R23 sequence alone
failed on 1.4's RTL with the second READ at 0x60D for 3; in the merged
``counts`` run, 1.4's RTL stops on its first ten errors before it.

Not checked or open
-------------------

* No mutant that clears at the load instead of the push (R23's fault) was
  planted, and the merged ``counts`` run does not reach the R23 sequence on
  1.4's RTL.
* The model cannot place a reset at the clearing edge, a drop in the
  clearing cycle or a dropped count of 255; the equivalence checks and the
  cone check cover those rows.
* The first sign-off of the held-wiring round was started twice by mistake,
  and for about six minutes (17:54 to 18:00) two whole sign-offs ran side by
  side; both were stopped when the ``layers`` table was widened to V5, and
  their figures are not used.
* ``make releases`` and the release sign-off from a clean checkout are in
  their own records.
