Run 11: whole sign-off under the corrected limits
=================================================

The locked limits changed in two places: the cell limit is now 140,000 for a
planned size of about 70,000 at LAGS 72, and the outline fixed at RTL freeze
became a goal, die_area_um2 from 38,100 to 38,180 um2. We ran the whole
sign-off with ``--record`` on commit afe8fc2, on the layout of run 5
(unchanged, since the sine table's new heading line left the netlist equal to
the old one, sha256 9a95c421). The bench now holds both handover-done pulses
in an enable gap and sends a HANDOVER without ``pkt_in_last`` (runs 3 and 4
have the earlier bench).

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  bench        13 of 13 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 573 s
            note: survivor 106 (control): rtl/align_buffer.sv:67: u_buffer_a.apply_now stuck at 1 ...
    PASS  gatesim      20 of 20 items passed, 1337 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  goals        5 of 5 items passed, 0 s
        die_area_um2/min pass 38139 (at least 38100)
        die_area_um2/max pass 38139 (at most 38180)
    SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, levels, faults, record
    exit 0 after 1615 s

No recorded figure moved, so ``runs/signoff.csv`` is unchanged. The figures
that did move are not in the record:

======================= ================== ==================
Figure                  Run 6              Run 11
======================= ================== ==================
Line coverage           821 of 824 (99.6%) 824 of 824 (100%)
Branch coverage         345 of 346 (99.7%) 348 of 348 (100%)
RTL simulation, 10 runs 5.7 s              6.0 s
Mutants                 30 of 30, 19 of 20 30 of 30, 19 of 20
======================= ================== ==================

The size check reads the ``cells`` setting as the planned count and allows
1.5 times it, so it prints "69607 cells (at most 2.1e+05) ... 140000
planned". The limits file calls the setting a ceiling with a plan of about
70,000. The verdict is the same under either reading.

``make views-check`` passed against this run's port timing, and
``make manifest RUN="run 11"`` listed the views of this layout.

Worst paths
-----------

``run11_worst_paths.rpt`` has both paths as the sign-off timing reports print
them.

Setup, ``func`` at SS, +10.7 ps: a partial-product sum of the beamformer,
from ``low_qq[0][0]`` to ``part_re[0][15]``. Of the 613 ps from clock to data,
67 ps is the launching scan flop and about 400 ps a ripple of eleven FAx1
carry outputs with a few MAJ and AO cells between them. Most of them are LVT.
The capture leaf arrives 13 ps earlier than the launch leaf after the
reconvergence credit. The next worst endpoints are in the interpolator
(+11.7 ps), the rotator (+12.0 ps) and the apply broadcast from control
(+12.2 ps). 165 of 28,931 endpoints lie under 20 ps and 996 under 50 ps,
mostly in the correlator and the beamformer. This is a wall left by repair
with a setup margin of 0 in the flow, whose own view was +6.9 ps. For more
margin we would try, in this order: a setup margin of 15 to 20 ps in the
flow's repair, so that the wall moves as a whole; SLVT for the full adders on
the worst chains, since 15.5% of cells are SLVT against 35% allowed; and a
delayed capture leaf for the beamformer's sum registers by insert_buffer
after the tree.

Hold, ``func`` at FF, +6.8 ps (the same path is the worst in ``shift``):
from buffer B's ``pack[3]`` through one INVx3 to the write data of macro
``u_bank2``. The fakeram_256x64 view asks 50 ps of hold at every corner,
and the macro's clock pin is 27 ps later than the flop's, because the macro
hangs on its own leaf of the gated tree. 12 endpoints are under 10 ps, all
at macro write data and scan inputs. The flow repairs hold with a 10 ps
margin on its own extraction. Next we would raise that margin on macro pins
alone, or hang the macros' clock pins on the same leaves as the flops that
feed them, which also cuts the number of hold buffers.

Not checked
-----------

The macro's hold and setup figures come from its typical-only view with the
10% derate, so both worst paths' macro terms are estimates.
