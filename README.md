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

<img src="runs/run02_place.png" width="480" alt="placed layout">

*Placed layout of run 2 (LAGS 64): beam A's macros north-west, beam B's
north-east, the correlator's lag cells and the beamformer between and below.*

**Status: not signed off.** The RTL is whole at full size and passes its
testbench, mutant and coverage checks; the flow reaches placement at 694 ps.
The clock tree, routing, GDS and the whole sign-off run are still open.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV | 694 ps | WNS +1.5 ps at placement, ideal clocks | run 2 |
| Setup and hold uncertainty | 21 ps, 8 ps | in the SDC of both modes | - |
| Port budgets (in/out) | as the specification | in the SDC; early check passes | run 1 |
| Clock skew, every sink | 60 ps | not measured yet (no tree) | - |
| SLVT share | at most 35% of cells | 8.8% after placement | run 2 |
| Static IR drop per rail | 3% | 1.2% at placement, default activity (estimate) | run 2 |
| Utilization of the core | 63% | 63.0% | run 2 |
| Latency, port to port | at most 28 cycles | 25 | run 3 |
| Samples per enabled cycle | at least 1.0 | 1.0 | run 3 |
| Samples per full-window estimate | at most 4,096 | 4,096 | run 3 |
| Hitless switchover, bit-exact | all bench runs | 10 of 10 pass | run 3 |
| Size | about 82,000 cells | 71,216 at LAGS 72 (synthesis) | run 1 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | run 4 |
| Line and branch coverage | 90% | 99.6%, 99.7% | run 4 |

Figures come from the runs in `runs/` at the commits that their records name.

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), the reference
model and its cases, the whole RTL at LAGS 72, the testbench (10 runs, all
passing in the sign-off bench check), mutants and coverage, synthesis, the
floorplan, power grid and placement at 694 ps with scan chains stitched.

Open: the clock tree and its skew, hold at FF, routing, GDS and hand-off
views, equivalence of the final netlist, the whole sign-off run, the
project's own scan-shift and four-state checks, and RTL freeze with the
outline. `signoff/pending` lists the sign-off items that are known to fail.

## Using it

The project needs the installed `signoff` command (the sign-off checks), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The tools that synthesize, place and route,
simulate and check equivalence, with their versions and the step that each
runs, are in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It checks the lock and the configuration, runs the model's checks, the
sign-off bench, coverage and mutant checks, synthesizes and places the block
at full size, holds the placed design to the floorplan targets and the
early sign-off checks, and fails on negative slack that `signoff/pending`
does not list. Other targets: `make synth`, `make place`, `make bench`,
`make early`, `make check-floorplan`.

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
