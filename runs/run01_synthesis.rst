Run 1: first full synthesis and the choice of LAGS
==================================================

The whole RTL at commit bb29432 was synthesized flat at SS with RVT, LVT and
SLVT cells, every register kept under its own name, at 694 ps.

============================= ============ ============
Figure                         LAGS 64      LAGS 72
============================= ============ ============
Cells (macros and gates in)    66,686       71,216
Flip-flops                     12,815       13,799
Clock gates                    76           84
Area, um2 (macros 11,007.5)    20,655       21,316
Synthesis slack estimate       +1 ps        +1 ps
============================= ============ ============

Both counts are under the planned 82,000, so LAGS is set to the largest
accepted value, 72. The per-unit counts at LAGS 64 (a run with the units kept
apart, 68,913 cells): correlator 33,506, beamformer 12,063, rotator 8,725,
control 4,200, interpolator 2,855, combiner 2,018, buffers 1,746 and 1,762,
estimator 1,750, ingress 212.

* RVT and LVT alone missed by 76 ps on the rotator's table stage, so SLVT is
  allowed. The share was RVT 57.8%, LVT 28.1%, SLVT 14.0% of cells, under the
  35% limit.
* The standard cells came to 9,647 um2, about 0.145 um2 a cell against the
  0.11 of the plan's estimate (design review R10).
* Under the keep policy the rotator's sine table first came out as a chain
  about 2.7 ns long. Synthesis now rebuilds such chains as trees.

Not checked here: equivalence of the netlist, which comes with the flow.
