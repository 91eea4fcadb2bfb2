Run 6: first whole sign-off run
===============================

The sign-off command ran whole on the layout of run 5 (commit b20a016 for the
configuration, the layout built from the RTL of ddde400), in both modes at
SS, TT and FF, with extracted parasitics, power at SS from the workload run
and 3 mW for each macro.

::

    PASS  gatesim      20 of 20 items passed, 1386 s
    PASS  slack        36 of 36 items passed, 543 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 1564 s
            note: the deck ran on 81 of the die's 405 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1574 s
            note: not a full proof: 2070 of 42655 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1615 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mendon: run once with --record, and commit it
    SIGNOFF FAIL mendon (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. The only failure was the record of figures,
which a first run cannot have. The whole run was then repeated on the same
layout with ``--record`` (25 min 41 s, 12 jobs), and its
``runs/signoff.csv`` is committed:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mendon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are the same in both runs.

================================ ============== ==========================
Figure                           Value          Limit or target
================================ ============== ==========================
Setup slack, func, SS            +10.7 ps       >= 0 at 694 ps
Setup slack, shift, SS           +3,474 ps      >= 0 at 5 ns
Hold slack, both modes, FF       +6.8 ps        >= 0
Clock skew (sign-off, registers) 20.3 ps        own script: 21.8 ps, 60 ps
Port register spread             10.2 ps        30 ps (5% or 30 ps)
Clock slew                       26.4 ps        60 ps
IR drop, worst rail              0.83% (5.3 mV) 3%
Power at SS                      149.4 mW       (105.0 mW in the macros)
Utilization                      63.5%          63%
Synthesized cells                69,874         ceiling 164,000
Placed cells                     74,967
Router violations                0
DRC markers beyond stock         0              (79,478 stock markers)
Wire length                      350,066 um     M1 to M7 only
================================ ============== ==========================

Notes and limits of this run:

* The macros' timing views are typical only, so every path that touches a
  macro is an estimate, with the 10% derate of the constraints.
* The power and the drop rest on Liberty's macro power and the 3 mW a macro
  of the specification; the drop is fed at all 24 M9 pin shapes of each rail,
  as the block's own share of the chip's budget.
* The DRC deck ran on 81 of 405 windows, as the command chooses for a die of
  this size.
* The rtl check proved 40,585 of 42,655 compare points; the other 2,070
  (beamformer partial products that synthesis restructured) rest on random
  simulation.
