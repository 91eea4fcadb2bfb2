Run 30: hold-buffer cells and scan links of release 1.3
========================================================

Release 1.3's final netlist (run 27's layout, as the flow of commit e3341e0
builds it) holds 4,185 cells of the HB kinds, and the stage logs count 2,826
hold buffers. We traced every HB cell with ``make hold-buffer-table`` (commit
68daec3) and every scan link with ``make scan-links``, on a copy of the build
folder of that layout. These tables are the "before" of release 1.4.

By final load
-------------

Each cell is followed through buffers, inverters and other HB cells to the
pins that it finally feeds.

=================================  ========
Final load                         HB cells
=================================  ========
scan input (SI)                       1,892
scan enable (SE)                        573
D                                       881
macro                                   118
other logic and output ports            545
mixed, with SI or SE among them         161
mixed, without SI or SE                  15
all                                   4,185
=================================  ========

So 2,626 HB cells sit on scan paths (SI links, the tree of ``scan_en`` and
the mixed rows that reach them), close to the plan's 2,618. Release 1.4's
target is fewer than a quarter of the plan's figure, so at most 654.

By step
-------

A cell's step is the first stage netlist that holds its name, with the
resizer's prefix and the master it had there.

======  ====================================  ========  ==========================
Stage   Name                                  HB cells  Logged as hold buffers
======  ====================================  ========  ==========================
place   rebuffer, load_slew, input, output       431    no: BUF cells resized later
cts     hold                                     870    yes (871 logged)
cts     rebuffer, load_slew                      804    no: setup repair
route   hold                                   1,954    yes (1,955 logged)
route   rebuffer                                 126    no: setup repair
all                                            4,185    2,824 of them
======  ====================================  ========  ==========================

The HB cells that carry no hold name were not hold buffers. 431 are port,
slew and setup-repair buffers of placement that later sizing turned into
HB1, and 930 are the tree and route stages' setup repair cells, for which
it chose HB1 as the smallest buffer. The flow freed the HB cells for every
repair of those stages. These 1,361 cells, less the two logged hold buffers
that ended as BUF cells, are the 1,359 that no step logged.

Scan links by clock
-------------------

=============  ======  =============  ========
Link           Links   Links with HB  HB cells
=============  ======  =============  ========
same leaf       7,522             55        57
same gate       2,089             24        24
across gates    4,364          1,562     1,930
all            13,975          1,641     2,011
=============  ======  =============  ========

The chains hold 13,991 flops under 164 gates and the free-running clock, on
853 leaf nets. 31% of the links cross from one gate to another, and 96% of
the HB cells on links lie on them. A further 48 HB cells sit between the
scan ports and the chains' ends. The plan's figures (7,222 links within a
leaf, 4,176 across gates) came from an earlier tracing and differ from these
by 300 and 188 links; the project's own figures above stand.

What follows
------------

Release 1.4 frees the HB cells around hold repair alone, orders the chains
by gate and leaf after the tree, and delays the scan enable at its root
(closure record of release 1.4).
