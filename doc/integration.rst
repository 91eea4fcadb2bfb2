MENDON-HHC integration notes
============================

These notes are for the chip team that places ``mendon`` beside the RF front
end and the modem. The block is flat, with one clock and no asynchronous
input, so its Liberty views carry all of its timing. The figures below are
those of the signed-off layout (MENDON-HHC runs, runs 6, 8 and 11).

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
Signal layers       M2 to M7, nothing above M7
Supply pins         VDD and VSS, 24 M9 straps each at a 10.8 um pitch
================== ===================================================

Utilization counts the standard cells, taps and macros, without fillers,
over the core area of 36,390.1 um2. The floorplan check (``make
check-floorplan``) measures it on the placed design, before the clock tree
and timing repair, at 62.7%. Sign-off's placement check, and the same script
on the final routed layout, give 63.5% (run 11), because the tree and the
repair add about 0.8 points. Release 1.1 gives 63.54% (run 15). Release 1.2
gives 62.9% placed (run 21).

The outline was sized from the placed area of the LAGS 72 netlist at 63%
utilization. The 516 rows are fixed by the macro grid (two macro rows of
43.2 um and a multiple of 2.16 um), so the width was set to reach 63%.

Pins
----

All functional pins are on the south edge, on M5, at a pitch of 1.296 um,
with ``clk`` at the middle of the edge (x = 132.780 um). The scan pins are on
the west edge, on M4, at a pitch of 1.2 um. Buses run from bit 0 upward. The
order below is the one that the pin placement script reads
(``flow/pin_order.txt``, one bit a line), and the floorplan check holds the
placed design to it.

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

The front end abuts the western half of the south edge, from ``sub0_i[0]`` to
``rst_n``, and the modem the eastern half, from ``out_i[0]`` to
``pkt_out_ready``. ``clk`` lies between the two. Their x ranges are given in
the first table below.

Pin coordinates
~~~~~~~~~~~~~~~

The tables are generated from the routed DEF by ``scripts/pin_table.py``
(``make pin-table``). Every signal pin is a 0.024 um wide shape that reaches
0.6 um into the die from its edge.

.. include:: pin_table.rst

Supply
------

VDD and VSS enter through the block's M9 straps, which are its only supply
pins. Each net has 24 straps, 1.6 um wide at a 10.8 um pitch, running north
to south over the core from y = 2.151 um to 141.489 um. The 5.4 um offset of
the power grid script is counted from the core origin at (2.16, 2.16) um, so
the first VSS strap is centred at x = 7.56 um. Every VDD strap lies 5.4 um east of a VSS
strap, which leaves 3.8 um between neighbouring straps. Under them the block
has a horizontal M8 mesh of the same width and pitch, offset 2.75 um from the
core origin, which is not a pin. The chip must feed every M9 strap of both
nets, because the IR drop below was computed with each of them fed.

Signals are routed on M2 to M7 only. The routed DEF has no signal wire on M8
or M9, and the sign-off routing check found no net above M7.

====== ============================================= ==========================
Layer   Used by the block                             Free for the chip
====== ============================================= ==========================
Pad     nothing                                       all of it
M9      the supply pins, 48 vertical straps 1.6 um    the 3.8 um gaps between
        wide, VSS at x = 7.56 + 10.8k um and VDD at   the straps
        x = 12.96 + 10.8k um (k = 0 to 23)
M8      26 horizontal supply straps 1.6 um wide,      the 3.8 um gaps between
        VSS at y = 4.91 + 10.8k um and VDD at         the straps
        y = 10.31 + 10.8k um (k = 0 to 12)
M1-M7   cells, rails, M5 to M7 straps and all signal  nothing
        routing
====== ============================================= ==========================

The abstract LEF covers exactly these M8 and M9 straps with obstructions, so
the chip's router sees the gaps. Routing in them must keep the kit's spacing
to 1.6 um wide metal.

At SS (0.63 V) the block draws 149.4 mW in the sign-off workload, about
237 mA. The static IR drop is 0.83% (5.3 mV) on VDD and 0.67% (4.2 mV) on
VSS, against the 3% per rail that the specification allows the block.

Clock
-----

``clk`` runs at 625 ps (the 1.6 GHz grade, level ``mendon_1600``) or at
694 ps (the 1.44 GHz grade, level ``mendon``) in functional mode, and at 5 ns
in scan shift. Both grades are the one layout and the one set of views. The
tree is built inside the block. Its insertion delay, the mean clock arrival
at the registers counted from the ``clk`` pin, comes from the sign-off runs
(MENDON-HHC runs, runs 6, 21, 27 and 32).

====== ===================== ===================== ===================== ===================
Corner  Release 1.4 (run 32)  Release 1.3 (run 27)  Release 1.2 (run 21)  Releases 1.0, 1.1
====== ===================== ===================== ===================== ===================
SS      264.2 ps              260.0 ps              269.8 ps              242.2 ps
FF      156.0 ps              152.4 ps              157.6 ps              144.4 ps
====== ===================== ===================== ===================== ===================

The Liberty views include the insertion delay, because they are written with
propagated clocks from the routed SPEF.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled at every rising edge of
``clk``, so the clock must run while the reset is asserted, and it must stay
low for at least 8 cycles (Interface specification, section Reset). The
outputs during and after the reset are described in the same section.

Scan
----

Every flip-flop of the block is on one of 16 scan chains, and the macros are
on none. Release 1.3 has 13,991 flops. Release 1.4 adds the spare flops of the
ECO guide below, four or five a chain, which shift like any other flop. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. In
functional mode ``scan_en`` must be held low, as it is in the sign-off of the
``func`` mode. In shift ``scan_en`` is high and ``clk`` runs at 5 ns, and the
``shift`` SDC gives every data port a budget of 1 ns (a fifth of the period)
from the mean clock arrival. The clock gates take ``scan_en`` on their test enable,
so every gated register shifts.

From release 1.4 the chains follow the clock gates. The functional flops
form one sequence, grouped by the gate that clocks them (or the clock root
for the ungated registers), with the gates taken in a serpentine over
horizontal strips of the die, and within a gate the tree leaves and their
flops nearest first. The sequence is cut into 16 chains, each chain takes
four or five spare flops, and every chain holds 879 or 880 flops.
Neighbours on a chain then mostly share a leaf, so few of their links need
hold buffers (microarchitecture, Scan order and spare cells). The flops are stitched in this order at global
placement and reordered once the clock tree is built, so the length of each
chain, and with it the polarity of its output, is known only from the layout.

A chain with an odd number of flops gives its bits out inverted, because the
kit's scan flop has only an inverted output. The table below is generated
from the routed netlist by ``scripts/scan_chains.py`` (``make scan-table``).
The scan shift check traces the chains with the same script and shifts a
pattern through all of them in simulation.

.. include:: scan_chains.rst

Budgets and loads
-----------------

The port budgets of the specification are met with the neighbours' driver
(BUFx2_ASAP7_75t_R) and 5 fF on every output. Every port has a buffer next to
its pin.

Views
-----

Every view is built by ``make views`` from the routed database
(``build/flow/final/final.odb``) of the signed-off layout:

============================= ========================================= ==========
File                          Content                                   Committed
============================= ========================================= ==========
``mendon.lef``                abstract: pins, M8 and M9 straps exact,   ``views/``
                              M1 to M7 closed over the core
``mendon_ss.lib``             Liberty at SS, ``func`` mode              ``views/``
``mendon_ff.lib``             Liberty at FF, ``func`` mode              ``views/``
``mendon.v``                  final netlist                             no
``mendon.spef``               extracted parasitics                      no
``mendon_func.sdc``           ``func`` constraints                      no
``mendon_shift.sdc``          ``shift`` constraints                     no
``pin_order.txt``             the written pin order                     no
``final.gds``                 merged GDS (``make gds``)                 no
============================= ========================================= ==========

Each Liberty view is written in a session with one corner loaded and from an
SDC without ``set_driving_cell``, because the writer would count the driver
into every arc. Both Liberty views are of the ``func`` mode, and the
``shift`` mode has its SDC only. The macros are left as empty cells in the
GDS, as the platform provides no layout for them.

Sign-off holds the committed views equal to the ones just built.
``make views-check`` holds them to the design: the LEF's size to the outline,
its pins to the written order, edges and layers, the supply pins to M9, the
Liberty ports to the RTL, and the SS port timing to sign-off's port timing of
the same layout within 5% of the period. ``make manifest RUN=...`` lists
every view with its size, checksum, commit and sign-off run.

ECO guide
---------

From release 1.4 the layout is a base for fixes made in metal alone. It holds
spare cells over the whole standard-cell area, a revision ID whose version is
set in metal, and scan chains that already contain the spare flops. The
number of groups, their area and the reach measured on the layout are given
in the closure record of release 1.4.

Spare cells
~~~~~~~~~~~

The spares stand in groups of twelve cells, one of them a tie cell. A group
is either LVT (masters ending in ``_ASAP7_75t_L``) or SLVT (``_ASAP7_75t_SL``),
and the two alternate in a checkerboard over the grid, so both flavours lie
near every point. An ECO cannot change a cell's
threshold voltage, so it chooses the flavour by choosing the group.

========= ========= ================================= ====== ===============
Kind      Master    Names                             Count  Area each (um2)
========= ========= ================================= ====== ===============
nand2     NAND2x1   ``spare_gNNN_nand2_0`` and ``_1`` 2      0.0875
nor2      NOR2x1    ``spare_gNNN_nor2_0`` and ``_1``  2      0.0875
inv       INVx1     ``spare_gNNN_inv_0`` and ``_1``   2      0.0437
aoi22     AOI22x1   ``spare_gNNN_aoi22_0``            1      0.1458
oai22     OAI22x1   ``spare_gNNN_oai22_0``            1      0.1458
xor2      XOR2x2    ``spare_gNNN_xor2_0``             1      0.1604
buf       BUFx4     ``spare_gNNN_buf_0``              1      0.1021
flop      SDFHx1    ``spare_gNNN_flop_0``             1      0.3645
tie       TIELOx1   ``spare_gNNN_tie_0``              1      0.0437
Group                                                 12     1.40 in all
========= ========= ================================= ====== ===============

NNN is the group number in three digits, so ``spare_g017_nand2_1`` is the
second NAND2 of group 17. In the base, the group's tie drives every input of
its gates and the D pin of its flop, and the gates' outputs are left open. The
gates and the tie are dont_touch. The flop is not, because a dont_touch flop
on a clock net stops the tree builder. It hangs on the ungated clock, at the
root of the tree like the ungated registers, with SE on ``scan_en`` and its SI
and QN in a chain (Scan).

Every gate has a drive of 1 or more. The flow keeps the xp sizes out of its
repair, and at 625 ps an ECO cannot use a gate that is 2.5 times slower than
the one the flow would have chosen. A NAND2 at SS with a 20 ps input slew and
a load of 5.76 fF takes 100 ps at xp33 LVT, 42.6 ps at x1 LVT and 36.0 ps at
x1 SLVT.

The groups are placed after global placement on a grid of 20 um over the
standard-cell area, at half the pitch in x behind the packet pins (x = 158
to 254 um, y up to 44 um), where control and the report logic lie. Points
inside the macros are dropped, and a group is added wherever a register
would otherwise lie more than 17 um from one, which leaves room for the
legalizer's moves. This gives 77 groups, 39 LVT and 38 SLVT, 924 cells and
107.8 um2. Every register lies within 20 um of a group, measured in a
straight line from the register's centre to the group's centroid, and
``make spare-reach`` checks this on the final DEF. The closure record of
release 1.4 gives the place of every group and the reach.

Revision ID
~~~~~~~~~~~

The version field of the ID register (address 0x00, bits 15:8) comes from
eight pairs of tie cells near control, one TIEHIx1_ASAP7_75t_R
(``u_control.u_revision_id.g_bit[i].u_high``) and one TIELOx1_ASAP7_75t_R
(``u_control.u_revision_id.g_bit[i].u_low``) for each bit i. The two cells of
a pair are placed side by side, and all sixteen are dont_touch. Each bit's net
is joined to one cell of its pair, bit 1 to its ``u_high`` and the other seven
to their ``u_low``, which gives version 2. To set another version, the ECO
moves each bit that changes from the output of its present tie to the output
of the other tie of the pair, in metal and vias only, and leaves the first tie
driving nothing.
Version 3, for example, moves bit 0 from ``g_bit[0].u_low`` to
``g_bit[0].u_high``. The patched RTL gives ``u_revision_id`` the same
``VERSION``, and the equivalence check holds the routed netlist to it.

Using a spare flop
~~~~~~~~~~~~~~~~~~

A spare flop that is put to use keeps its place in its chain. The ECO moves
its D from the group's tie to the new logic and adds loads to its QN, and
nothing else. QN still feeds the next SI, so the scan links that were
repaired for hold in the base stay as they are. The flop has only an inverted
output, so the new logic takes QN as the complement of the register.

For a register on the ungated clock that is all. A register that the fix
needs under a clock gate also stays on the ungated clock, and holds its value
through a multiplexer made of its group's AOI22 and two inverters. EN is the
enable of that gate's ICG (its ENA net), and d is the register's next value
from the new logic:

====== ===================================================================
Pin    Net
====== ===================================================================
A1     EN
A2     not d, from ``inv_0``, or straight from the new logic if it has it
B1     not EN, from ``inv_1``
B2     the flop's own QN
Y      the flop's D
====== ===================================================================

D is d while EN is high and Q (not QN) while EN is low, so the register
loads in exactly the cycles in which the gate opens. In shift, SE selects SI
and the multiplexer plays no part. Moving the flop's clock under the gate
instead would put both of its scan links across branches of the tree, with no
delay cell at hand to repair them. In release 1.3, 63% of the scan links from
an ungated flop to a gated one missed hold at FF without a buffer, and 34% of
those between two gates.

Metal-only rounds
~~~~~~~~~~~~~~~~~

A metal-only ECO may change the wires and vias of the kit's M1 to M9 and V0
to V8, as far as it needs them, and so the connections of existing cells, the
spares and the revision ID ties among them. It adds, removes, moves, resizes
and re-flavours no cell, so it brings no new master and leaves the placement
and the fill as they are. The power grid and the pins stay, and the locked
limits still keep signal nets on M7 and below.

Each round is signed off with a configuration of its own, which includes the
locked limits of the base and has a ``[frozen]`` table, as the release 1.1 ECO
had. Its ``start`` is the routed DEF of the base, and ``keep`` holds these
items:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Held since the base
     - Under ``except``
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the ports, every pin shape, the edge and order of the pins, the die
       and the core
     - nothing
   * - ``placement``
     - every cell of the base at its place, none removed
     - nothing, since a spare that is put to use stays where it is
   * - ``base_layers``
     - the same masters in the same places, fillers included
     - nothing, since a cell added, resized or re-flavoured is not allowed in
       a metal-only round at all
   * - ``clock_tree``
     - the tree's cells, their places and the sinks on each
     - nothing, since the spare flops are sinks of the root already and a
       register under a gate uses the hold multiplexer

``layers`` holds V7, M8, V8 and M9, which carry only the supply mesh and its
vias, and V5 to M7 as well where the round routes its new wires on M5 and
below, as release 1.5 does. ``netlist`` and ``logic`` are not kept, because the round changes
connections and function on purpose, and the equivalence checks prove the
routed netlist against the synthesis of the patched RTL and against the RTL.
Goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0, and ``except`` stays empty.

Release 1.2
-----------

Release 1.2 (power recovery, MENDON-HHC runs, run 21) is a new layout of the
release 1.1 function. For integration it changes the following:

* The outline, pins, pin order, supply straps and power grid are those of
  1.1. The LEF keeps the outline and every pin shape of 1.1's
  (``make lef-compare``); its obstructions in the die margin follow the new
  routing, so the chip's router sees slightly different shapes there.
* The Liberty views are new, written by the same rules. The clock insertion
  delay is about 28 ps longer at SS than in 1.1 (the table above).
* The block draws 91.9 mW at SS in the sign-off workload, against 149.4 mW
  for 1.1, with the same 3 mW for each macro, so the static IR drop falls
  too.
* The chains hold 13,810 flops, ten more than 1.1, in chains of 863 and 864
  (the table above).
* Releases 1.0 and 1.1 are rebuilt from their release commits
  (``make release-1.0``, ``make release-1.1``), whose integration notes
  describe them.

Release 1.3
-----------

Release 1.3 (MENDON-HHC runs, run 27) is the 1.6 GHz grade of the release
1.2 block on a new layout. For integration it changes the following:

* The outline, pins, pin order, supply straps and power grid are those of
  1.2. The LEF keeps the outline and every pin shape of 1.2's
  (``make lef-compare``); its obstructions in the die margin follow the new
  routing.
* One set of views serves both grades. The Liberty arcs do not depend on the
  period, so the chip times the block at 625 or 694 ps from the same
  ``mendon_ss.lib`` and ``mendon_ff.lib``. The port budgets are the same in
  picoseconds at both grades (specification, Speed grades).
* The packet ports behave differently in time, not in function (interface
  specification, Packet port timing): ``pkt_in_ready`` no longer drops for a
  cycle after each header and last word, up to two words may be taken after
  the block stops parsing and then wait inside it, and output words wait in
  a queue of two ahead of the output register. A modem that keeps to the
  valid-ready rule of the interface needs no change.
* The block draws 95.1 mW at SS at 1.44 GHz and 99.8 mW at 1.6 GHz in the
  sign-off workload (1.2: 91.9 mW at 1.44 GHz), with the same 3 mW for each
  macro.
* The chains hold 13,991 flops, in chains of 874 and 875 (the table above).
* Release 1.2 is rebuilt from its release commit (``make release-1.2``),
  whose integration notes describe it, as are 1.0 and 1.1.

Release 1.4
-----------

Release 1.4 (closure record of release 1.4) is a new base layout of the
release 1.3 function, built so that later fixes can be made as metal-only
ECOs (ECO guide). For integration it changes the following:

* The outline, pins, pin order, supply straps, power grid and macro
  placement are those of 1.3. The LEF keeps the outline and every pin shape
  of 1.3's (``make lef-compare``), and its obstructions in the die margin
  follow the new routing.
* The levels, the clock, the modes and the port budgets are those of 1.3, and
  one set of views, written by the same rules, serves both grades. The clock
  insertion delay and the power at each grade are given in the closure
  record. The power goals stay 100 mW at 1.44 GHz and 106 mW at 1.6 GHz.
* The layout holds 77 spare groups of twelve cells, 107.8 um2, and
  the sixteen tie cells of the revision ID. The ID still reads version 2.
* The chains are ordered by clock gate and hold 14,068 flops, 77 of them
  spare, in chains of 879 and 880 with four or five spare flops each (Scan,
  with the chain table).
* The hold of ``scan_en`` at FF is repaired at its tree's root first, by
  delay cells after the port's buffer. On the layout of 1.4 it met the
  margin without one (MENDON-HHC runs, run 32), so the tree starts at the
  port's buffer as before.

Release 1.5
-----------

Release 1.5 (closure record of release 1.5) is release 1.4 with COUNTS
cleared on a read and the ID at version 3 (interface specification,
Registers), made in metal alone on 1.4's routed database. For integration it
changes the following:

* Cells, placement, pins, the clock tree, the supply grid and the masks from
  V5 up are those of 1.4. Only M1 to M5 and V1 to V4 differ. The LEF equals
  1.4's, and the Liberty views are written by the same rules.
* The levels, the clock, the modes, the port budgets and the power goals are
  those of 1.4.
* 24 of the 924 spare cells are used, and 900 are left, 196 of the logic
  gates in the 22 groups within 35 um of control's counters.

The ECO itself is an edit list of 119 pin connections
(``eco/counts_clear/edits.txt``, written by ``eco/counts_clear/edits.py``),
which names 1.4's instances and nets. Each count gets a clear of its own,
made of eight spare gates, so that no gate of the clear drives far:

====================== ======================================================
Net                    Function
====================== ======================================================
``counts_X_clear``     push and a READ response word at 0x02, from 1.4's
                       decode net ``_055205_`` and the inverse of push
``counts_X_hold``      the count's hold term and not the clear
``counts_X_step``      the inverse of the hold term and not the clear
``counts_X_run``       not reset and not the clear
``counts_X_flip``      the clear, bit 0 and not reset
``counts_X_next``      bit 0's next state of 1.4 exclusive-or the flip
====================== ======================================================

Every term of bits 7 to 1 of a count's next state holds the hold term, its
inverse or the reset, so moving those pins to the three new nets clears bits
7 to 1. Bit 0 then gives the cycle's increment, because 1.4's next state of
bit 0 is bit 0 exclusive-or the increment. The spares used are these:

====== ============== ========== ====== ========================================
Group  Centre (um)    Away (um)  Vt     Cells used
====== ============== ========== ====== ========================================
008    166.7, 12.2    11.3       SLVT   refused: clear, hold, step, clear_n
009    176.5, 12.0    10.7       SLVT   malformed: clear, hold, step, clear_n
012    206.4, 12.1    11.3       SLVT   dropped: run, high_n, flip, next
025    166.5, 32.1    7.3        LVT    refused: run, high_n, flip, next
026    176.3, 32.3    6.1        LVT    malformed: run, high_n, flip, next
028    196.5, 32.1    5.9        SLVT   dropped: clear, hold, step, clear_n
====== ============== ========== ====== ========================================

"Away" is the distance from the group's centre to the box of the 24 count
registers. The groups of the clear's late inputs are SLVT. The ID's bit 0
moves from ``g_bit[0].u_low`` to ``g_bit[0].u_high``, and the low tie takes
the high tie's unloaded net.

The edit changes 53 nets, 24 new and 29 of 1.4 (``make eco-spares`` lists
them). The router's incremental round rips up every net whose pins change and
moves neighbours, which changed M6, V6 and M7. The round of 1.5 routes the
new connections in a session of its own, in which every other wire in a
window around the edit is a blockage and new wires stay on M2 to M5. A
changed net of 1.4 that has no wire above M5 is routed again whole. The four
that have (``_022189_``, the ID's bit 0, ``_055205_``, the inverse of push
``_066260_`` and the reset net ``net2271``) keep their wires, lose those that
touched a pin that they left, up to M5, and join each pin that they gained
to their nearest old pin. The new wires are then spliced into the edited
DEF. The comparison of the two layouts, layer by layer, is in the closure
record, and ``make eco-layers`` fails if a layer from V5 up differs.

Caveats
-------

* fakeram_256x64 has a typical-only timing view, so every path through a
  macro is an estimate, with a 10% derate in the SDC.
* The macro has no power model of its own beyond the 3 mW of the
  specification (section Power) and what its Liberty states. The power
  (105.0 mW of the 149.4 mW is in the macros) and the IR drop are therefore
  estimates. The power also leaves out glitches, as its activity comes from a
  simulation without cell delays, and the IR drop is static.
* One set of RC rules serves both corners, so the SPEF and the wire
  capacitance are the same at SS and at FF.
* DRC ran on sampled windows of 10 um. Eight draws covered 236 of the die's
  405 windows, 24 of the 126 over the macros, with no marker beyond those
  that stock blocks have (MENDON-HHC runs, run 10). The kit has no LVS deck, so LVS
  traced the GDS metal to the cells' pins and extracted no device. The kit has
  no antenna rules, and antenna was not checked.
* The equivalence of the routed netlist with the RTL was proven with
  ``scan_en`` at 0 for 40,585 of 42,655 compare points. The other 2,070 rest
  on random simulation. The scan path is covered by the shift simulation only.
