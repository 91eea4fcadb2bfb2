# MENDON-HHC

MENDON-HHC is the dual-beam hitless handover combiner of a LEO user terminal's
baseband chip. It forms a serving beam and a next-satellite beam from four
subarray streams of 10-bit I/Q, aligns them in two elastic buffers of eight
256x64 SRAMs each, corrects the next beam's delay, Doppler and phase, and
crossfades the output from one beam to the other at a commanded sample, so
that a satellite handover loses and repeats no sample. A 72-lag correlator
reports the residual lag, phase and Doppler over an in-band packet stream.
It is one flat ASAP7 block, `mendon`, at 1.44 GHz (694 ps) at SS, 0.63 V,
100 C.

<img src="runs/run05_final_small.png" width="480" alt="routed layout">

*Routed layout of run 5: beam A's macros north-west, beam B's north-east, the
correlator between them, the beamformer south-west, control and the output
stages along the south edge.*

**Status: signed off at its targets.** `make signoff` from a clean checkout
(run 8, commit 62e4c27) and the whole sign-off run of run 6 both give
SIGNOFF PASS on the routed block (29 checks passed in run 8, with the figure
record), and the project's own checks pass. The figures below come from run
6, which run 8 repeated exactly, on the layout of run 5 (the flow of commit 7ca70f2 on the RTL of commit ddde400,
frozen since).

## Targets and results

Figures from the whole sign-off run of run 6 (layout of run 5, RTL at commit
ddde400) unless the table names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV, func | 694 ps | setup slack +10.7 ps | 6 |
| Scan shift, SS | 5 ns | setup slack +3,474 ps | 6 |
| Hold at FF, both modes | >= 0 | +6.8 ps | 6 |
| Setup and hold uncertainty | 21 ps, 8 ps | in the SDC of both modes, checked by sign-off | 6 |
| Port budgets (in/out) | as the specification | sign-off sdc and port checks pass | 6 |
| Clock skew over every sink, macros in | 60 ps | 21.8 ps (SS), 15.7 ps (FF) | 5 |
| Port registers against the mean | 30 ps | 11.3 ps | 5 |
| Enable and broadcast endpoints, setup | met, not pipelined | +38.9 ps (520), +164.7 ps (576) | 5 |
| SLVT share | at most 35% of cells | 15.5% | 5 |
| Static IR drop per rail | 3% | 0.83% (estimate, typical-only macro power) | 6 |
| Utilization | 63% | 63.5% | 6 |
| Latency, port to port | at most 28 cycles | 25 | 6 |
| Samples per enabled cycle | at least 1.0 | 1.0 | 6 |
| Samples per full-window estimate | at most 4,096 | 4,096 | 6 |
| Hitless switchover, bit-exact, with gaps | 10 bench runs | 10 of 10, RTL and netlists | 6 |
| Pin order and edges | written order | floorplan check passes | 5 |
| Size | about 70,000 cells at LAGS 72, at most 140,000 | 69,874 synthesized, 74,967 placed | 6 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 4, 6 |
| Line and branch coverage | 90% | 99.6%, 99.7% | 6 |

The macros have a typical timing view only, so every path through a macro is
an estimate with a 10% derate.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the RTL at LAGS 72 (frozen, with the outline
and pin order in the integration notes), the testbench (10 runs on RTL and
on both netlists), coverage and mutants, synthesis, floorplan, power grid,
placement, scan (16 chains), clock tree, routing, the ECO stage, GDS and the
hand-off views (`make views`: LEF, netlist, SPEF, SDC, SS and FF Liberty), and
the whole sign-off run with the checks of our own: four-state reset check,
scan shift through every chain, equivalence of the routed netlist, clock skew
over every sink, enable and broadcast slack, pin order and floorplan, SLVT
share.

Open, and listed in the run records:

* The macros have a typical-only timing view and no power figure of their
  own beyond the 3 mW of the specification, so macro paths, power and IR drop
  are estimates.
* One mutant survives in the buffer's new-depth register; it cannot be seen
  at the outputs because of the shadow lock (run 4).
* No case puts the handover-done pulse in an enable gap; its fix rests on
  reasoning and on the apply-done case that failed before it (run 3).
* The ECO stage had no work on the final layout; its round ran only on an
  earlier layout (run 5).
* A release run (`signoff run --release`) has not been made, and the
  hand-off views are built by `make views`, not committed.

## Using it

The project needs the installed `signoff` command (the sign-off checks), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The tools that synthesize, place and route,
simulate and check equivalence, with their versions and the step that each
runs, are in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It checks the lock and the configuration, runs the model's checks, the
sign-off bench, coverage and mutant checks, builds the block at full size
through detailed routing and the ECO stage, holds the placed design to the
floorplan targets and the early sign-off checks, fails on negative slack or a
router violation that `signoff/pending` does not list, proves the routed
netlist equal to the RTL, and runs the own checks with their fault targets.
`make signoff` builds everything from a clean checkout and runs the whole
sign-off and the own checks. Other targets: `make synth`, `make place`,
`make final`, `make views`, `make bench`, `make early`, `make checks`.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench and the simulation models of the macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan and placement scripts and settings |
| `scripts/` | layout checks, reports and pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and notes |
