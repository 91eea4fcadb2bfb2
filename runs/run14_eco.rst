Run 14: release 1.1 as an ECO on the routed database of 1.0
=============================================================

Release 1.1 adds the DONE packet (interface specification, Packets). We made
it as an ECO on ``build/flow/final/final.odb``, the routed database of
release 1.0, which make still rebuilds unchanged. The steps are in
``eco/done_packet/`` and run from ``make eco-final``; the figures below
are from the build at commit 98c7880, and the sign-off figures from run 15.

Planned size of the change
--------------------------

Synthesis of the patched RTL with the script and settings of 1.0 gives
70,236 cells and 13,800 registers (70,220 cells without the 16 macros, as
sign-off counts them), one register more than 1.0's 69,890 cells. The change
is therefore planned at 346 cells, and the goal on cells added is 519
(1.5 times). ``make eco-plan`` reads both synthesis reports and fails unless
the goal in ``signoff/mendon_done_packet.toml`` is that figure.

Correction (commit 7d1ef84, after runs 15 and 16): this record first gave a
planned count of 274 cells and a goal of 411, from control's count with the
units kept apart, 4,474 cells patched against 4,200. The 4,200 was read from
a units synthesis of an older RTL (12,974 registers, before LAGS became 72).
The units synthesis of the present 1.0 RTL (``make eco-plan-units``) gives
control 4,441 cells, so with the units kept apart the change is 33 cells;
but units that the patch leaves alone differ by up to 3.5% between those two
runs (correlator 37,997 against 39,314 cells), more than the change itself,
and keeping units apart is not one of 1.0's settings. The goal now follows
the flat synthesis, as above. Runs 15 and 16 judged cells added against 411;
the 171 cells added lie within either goal. Against the units figure of 33
(a goal of 49) the edit would be 3.5 times too large; the plan's own estimate
was 60 to 120 gates.

The edit
--------

The patch logic is ``eco/done_packet/patch.sv``, written against the nets
of 1.0 (register QN nets, the port inverter of ``pkt_out_ready`` and the
nets at the D pins of the packet output register), and synthesized alone with
its own budgets (``patch.sdc``). It gives 100 cells. The edit step adds them
and the flag ``u_control.done_waiting$_DFFE_PP_``, moves the D pins of
``out_data[31:0]``, ``out_valid``, ``out_last`` and ``send_state[1:0]``
to the patch outputs, and moves the two refusal pins on handover_busy's QN
that lie in the cones of handover_pending and refused_count_up
(``_115861_/A3``, ``_103901_/B``) to the patch's handover_free_n. The
STATUS bit 3 and the version bits are terms of the mux at the D pins,
because synthesis folded the read mux's constants into its gates and no net
of 1.0 carries them alone.

The flag joins chain 0, the shortest chain (862 flops) that runs through
control, before ``u_control.report_fifo[0][51]``, 0.9 um from the middle of
the output register. Chain 0 now has 863 flops and gives its bits out
inverted (scan chain table of release 1.1).

========================== =========================================
Item                        Result (make eco-final, sign-off run 15)
========================== =========================================
Cells added                 171 (84 patch cells kept by the repair,
                            the flag, 46 rebuffers, 39 remapped
                            cells, 1 slew buffer), goal at most 519
                            (411 in runs 15 and 16)
Cells moved                 0, goal at most 0
Cells removed               0 (fillers aside)
Cells resized               14 cells of 1.0, threshold flavour only
Nets rerouted               317
Fillers                     75,661 taken out of the edit's region,
                            75,108 put back under their own names,
                            553 removed under new cells, 45 new
Frozen items                ports, pins, pin order, outline,
                            placement pass; clock tree passes with
                            the flag as its one listed exception
Router violations           0 (detailed routing took 7 s)
========================== =========================================

Timing
------

========================== ============ ============ ==========
Figure                      1.0          1.1          Source
========================== ============ ============ ==========
Setup, global routes        +6.9 ps      +5.5 ps      flow
Setup, extracted            +6.9 ps      +6.5 ps      flow
Hold, extracted, FF         +8.2 ps      +8.2 ps      flow
Setup, sign-off SS func     +10.7 ps     +10.7 ps     runs 11, 15
Hold, sign-off FF           +6.8 ps      +6.8 ps      runs 11, 15
Clock skew, every sink      21.8 ps      21.7 ps      own script
Enable endpoints            +38.9 ps     +38.1 ps     own script
========================== ============ ============ ==========

The worst path through the new logic has +14.4 ps at the flow's extraction,
from ``pkt_out_ready`` to ``out_data[3]``:

.. code-block:: text

     1    1.4   14.5    4.6  617.3 v pkt_out_ready (in)
     2    3.0   18.9   12.8  630.0 ^ rebuffer4360/Y (INVx2_ASAP7_75t_SL)
     2   10.5   27.6   13.3  643.4 v rebuffer4361/Y (INVx4_ASAP7_75t_SL)
     4    3.3   27.9   48.2  691.6 v _107620_/Y (OR3x2_ASAP7_75t_SL)
    29   30.1   56.1   47.8  739.4 v rebuffer1394/Y (BUFx5_ASAP7_75t_SL)
     4    4.4   54.9   51.7  791.1 v hold6708/Y (HB1xp67_ASAP7_75t_SL)
     1    1.7   49.4   26.3  817.4 ^ _130030_/Y (OAI22x1_ASAP7_75t_L)
     1    1.5   20.2   38.1  855.6 ^ eco_done_packet_099/Y (OA331x2_ASAP7_75t_SL)
                                                           14.4   slack (MET)

What failed on the way
----------------------

* The patch synthesized for area put ``pkt_out_ready`` at the head of a
  chain of 8 gates: -530.9 ps on global routes. The patch now takes the
  ready term and the old D nets in its last gates, under ``patch.sdc``.
* The mux at the D pins costs about 30 ps on paths that had 23 to 33 ps in
  1.0, and the patch's taps loaded register outputs on other critical paths
  (read_address, parse_state). Local repair of the new logic with every old
  cell under dont_touch, then threshold swaps of old cells on the paths still
  below 5 ps, closed it.
* Hold repair moved 18,963 old cells by a site or two although they were
  dont_touch, and padded hold paths across the die. Old cells are now LOCKED
  during repair and every net that no new cell touches is dont_touch.
* The first whole sign-off of 1.1 failed grid: 150,306 supply pins of the
  restored and new fillers were open, because the dont_touch of the repair
  stayed on the supply nets and global_connect passed them by. The repair
  now clears it, and the final step fails on any open supply pin. Run 15 is
  the run after that fix.

Not done: the ECO did not try a metal-only change, since release 1.0 has no
spare cells. The DRC of run 15 sampled its own windows and did not cover the
whole die (run 10 gives the coverage of such draws).

.. image:: run14_eco_region.png
   :width: 100%

The picture shows the region of the edit (x 150.9 to 258.0 um, y 0 to
37.4 um): new cells in green, the packet output and state registers of 1.0 in
yellow. A few repair buffers stand next to the register outputs that the patch
taps, away from the cluster.
