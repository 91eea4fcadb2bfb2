MENDON-HHC integration notes
============================

These notes are for the chip team that places ``mendon`` beside the RF front
end and the modem. The block is flat, with one clock and no asynchronous
input, so its Liberty views carry all of its timing.

RTL freeze
----------

The RTL was frozen at the commit that added these notes. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The outline and the pin order below are fixed with it.

Outline
-------

================== ===================================================
Item                Value
================== ===================================================
Die                 265.518 x 143.640 um, 38,139.0 um2
Core                261.198 x 139.320 um (4,837 sites x 516 rows)
Core margin         2.16 um on every side
Aspect              1.85 : 1, long side south
Utilization         63% of the core (cells, taps and macros, no fill)
Macros              16 fakeram_256x64, two clusters against the north edge
Signal layers       M1 to M7
Supply              VDD and VSS as M9 straps at a 10.8 um pitch
================== ===================================================

The outline was sized from the placed area of the LAGS 72 netlist at 63%
utilization. The 516 rows are fixed by the macro grid (two macro rows of
43.2 um and a multiple of 2.16 um), so the width was set to reach 63%.

Pin order
---------

All functional pins are on the south edge, on M5, at a pitch of 1.296 um,
with ``clk`` at the middle of the edge (x = 132.780 um). The scan pins are on
the west edge, on M4. Buses run from bit 0 upward. The order below is the one
that the pin placement script reads (``flow/pin_order.txt``, one bit a line),
and the floorplan check holds the placed design to it.

South edge, west to east:

===== ========================= ======
Order  Pins                      Bits
===== ========================= ======
1      ``sub0_i[0]`` to ``[9]``  10
2      ``sub0_q``                10
3      ``sub1_i``                10
4      ``sub1_q``                10
5      ``sub2_i``                10
6      ``sub2_q``                10
7      ``sub3_i``                10
8      ``sub3_q``                10
9      ``sample_en``             1
10     ``rst_n``                 1
11     ``clk``                   1
12     ``out_i``                 10
13     ``out_q``                 10
14     ``out_valid``             1
15     ``pkt_in_data``           32
16     ``pkt_in_valid``          1
17     ``pkt_in_last``           1
18     ``pkt_in_ready``          1
19     ``pkt_out_data``          32
20     ``pkt_out_valid``         1
21     ``pkt_out_last``          1
22     ``pkt_out_ready``         1
===== ========================= ======

West edge, south to north: ``scan_en``, ``scan_in[0]`` to ``[15]``, then
``scan_out[0]`` to ``[15]``.

The front end abuts the western half of the south edge and the modem the
eastern half, each in the order above.

Clock, reset and scan
---------------------

* ``clk`` is 694 ps in functional mode and 5 ns in scan shift. The tree is
  built inside the block; its insertion delay is about 242 ps at SS and
  144 ps at FF, and the Liberty views include it.
* ``rst_n`` is synchronous and needs at least 8 cycles (interface
  specification, Reset).
* In functional mode ``scan_en`` must be held low. The 16 chains run from
  ``scan_in[k]`` to ``scan_out[k]``; some of them invert, because the kit's
  scan flop has only an inverted output. The chain lengths and polarities are
  derived from the netlist by ``scripts/scan_chains.py``.

Budgets and loads
-----------------

The port budgets of the specification are met with the neighbours' driver
(BUFx2_ASAP7_75t_R) and 5 fF on every output. Every port has a buffer next to
its pin.

Views
-----

``make views`` writes, under ``build/flow/views``: the abstract LEF, the final
netlist, the SPEF, the ``func`` and ``shift`` SDC, and Liberty at SS and at FF,
each written in a session with one corner loaded and from an SDC without
``set_driving_cell``. ``make gds`` writes the merged GDS. The macros are left
as empty cells in the GDS, as the platform provides no layout for them.
