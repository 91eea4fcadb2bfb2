Run 2: first placement at 694 ps
================================

The LAGS 64 netlist of run 1 (67,198 cells before scan) was floorplanned,
given its grid and placed at commit 03eb294: scan swap, timing-driven global
placement, stitching of 16 chains, repair and detailed placement.

.. image:: run02_place.png
   :width: 100%

=================================== ============================================
Figure                               Value
=================================== ============================================
Core                                 265.086 x 132.84 um, die 269.406 x 137.16 um
Utilization (cells, taps, macros)    63.0% of the core
Cells after placement                69,251, and 4,896 taps
SLVT share                           8.8% of cells
Setup before repair                  WNS -69.9 ps, TNS -16,187 ps, 1,155 endpoints
Setup after repair (ideal clocks)    WNS +1.5 ps, TNS 0
Enable group (clone fan-out)         514 endpoints, worst +44.2 ps
Broadcast group (lag cells' a_reg)   512 endpoints, worst +100.4 ps
Scan                                 12,815 flops in 16 chains of 800 to 801
Supply drop (default activity)       VDD 1.18%, VSS 1.16%
=================================== ============================================

The worst path (``run02_worst_paths.rpt``) runs from a lag cell's B register
through the 4x4 products and their sum into the product register, 629 ps of
arrival against 631 required.

Power grid. The first grid, with the platform's M5 pitch of 5.4 um, dropped
3.7%, over the 3% limit. M5 at 2.16 um brought it to 2.1%. Via stacks from M6
to M9 then left 1.6 um M7 pads over the deck's 0.64 um M7 width and V6 cuts
34 nm apart, so M7 now carries 0.544 um straps under the M9 straps, connected
at cut pitches of 0.078 (M6 to M7) and 0.114 um (M8 to M9). That raised the
drop to 3.1%, and the M8/M9 mesh pitch went from 21.6 to 10.8 um. The drop
figure uses the tool's default activity, not the workload's, and no DRC deck
was run on the grid.

The placer does not follow the plan's unit arrangement: the beamformer sits in
the middle and part of the correlator wraps round to the south-west. Guiding
the beamformer south-west and the interpolator and rotator east cost 262 ps of
WNS in a trial, guiding only the east pair 87 ps, so no guidance is applied.

Not run here: clock tree, hold, routing.
