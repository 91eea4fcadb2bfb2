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

**Status: release 1.0, signed off at its targets.** The whole sign-off run
gives SIGNOFF PASS on the routed block under the locked limits, with the die
area goal in (run 11, commit afe8fc2, 29 checks passed). The release
sign-off, `signoff run --release` on the release commit eed71c6, passes 30
checks with nothing open and every figure equal to the record (run 12), and
the project's own checks pass. `make signoff` from a clean checkout of the
release commit repeats every figure (run 13), and again from a clean
checkout of 7d1ef84 together with release 1.1 (run 19). The figures below come from
run 11 (commit afe8fc2) and, where the table says so, from the own scripts
of run 5 on the same layout. The layout is that of run 5 (the flow of commit
7ca70f2 on the RTL frozen at commit ddde400), rebuilt identically in runs 7,
8, 9, 13 and 19. The commits after the release commit eed71c6 add run records
and release 1.1. They leave the RTL, constraints and layout scripts of 1.0
as they were (the floorplan check only got faster, with the same result), so
the 1.0 figures hold for this README's commit too; make rebuilds the 1.0
layout unchanged as the base of the ECO (runs 13 and 19 found the rebuilt
DEF byte-identical). Release 1.1 is signed off as well (next section).

## Release 1.1

Release 1.1 sends a DONE packet when a handover ends (opcode 0x91; interface
specification, Packets), refuses a HANDOVER until that packet's last word is
loaded, adds STATUS bit 3 and gives version 2 in ID. It is made as an ECO on
the routed database of release 1.0, which make still builds unchanged: the RTL,
model, testbench and cases of 1.1 are the patch `eco/done_packet.patch`, which
make applies to a copy of the project, and the layout steps in
`eco/done_packet/` add the synthesized patch logic and one scan flop to the
1.0 database, legalize, repair and route only what changed (run 14).
`make eco-final` builds it, `make eco-signoff` signs it off with
`signoff/mendon_done_packet.toml`, and `make signoff` signs off both releases.

**Status of 1.1: signed off.** The whole sign-off passes (run 15, commit
98c7880, SIGNOFF PASS, 30 checks, record written), and the release sign-off
passes 31 checks with nothing open and every figure within the record, first
on commit 44b9edf (run 16) and again on commit 306079e (run 18, manifest in
`runs/run18_manifest.txt`), after commit 7d1ef84 corrected the goal on cells
added from 411 to 519 (run 14, Planned size of the change). `make signoff`
from a clean checkout of 7d1ef84 signs off both releases and repeats every
figure of this README, with views equal to those of runs 12 and 16 (run 19,
5,342 s). The views of 1.1 are in `views/done_packet/`; its LEF is
equal to that of 1.0 but for the header line that names its database, so the
pins and the abstract did not change.

| Target | Limit or goal | 1.1 result | Run |
|---|---|---|---|
| Setup at SS with 5% OCV, func | >= 0 at 694 ps | +10.7 ps | 15 |
| Hold at FF | >= 0 | +6.8 ps | 15 |
| Worst path through the new logic | >= 0 | +14.4 ps (flow extraction) | 14 |
| Cells of 1.0 moved | at most 0 | 0 | 15 |
| Cells added | at most 519 (1.5 x 346 planned, `make eco-plan`; runs 15 and 16 judged it against 411, derived from a stale synthesis, run 14) | 171 | 15, 18, 19 |
| Cells removed, resized | reported | 0, 14 (threshold flavour only) | 15 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed flop | pass | 15 |
| Equivalence with the patched synthesis | proved | pass, and own check against the patched RTL | 15, 14 |
| Bench on RTL and netlists, 10 runs with DONE | all pass | 10 of 10 | 15 |
| Mutants, coverage | 26 of 30, 14 of 20, 90% | 30 of 30, 19 of 20, 100% and 100% | 15 |
| Clock skew over every sink | 60 ps | 21.7 ps, own script | 14 |
| Utilization (cells, taps, macros over 36,390 um2 of core, final layout) | 63% | 63.5% | 15 |
| IR drop, power | 3% | 0.83%, 149.4 mW (estimates) | 15 |
| DRC, sampled windows | no rule beyond stock | 0 violations | 15 |

## Release 1.0

The release hands over the block at the outline and pin order of the
integration notes. Every view is built by make from
the routed database:

| View | How it is built | In the repository |
|---|---|---|
| Abstract LEF | `make views` | `views/mendon.lef` |
| Liberty at SS and FF, `func` mode | `make views` | `views/mendon_ss.lib`, `views/mendon_ff.lib` |
| Final netlist, SPEF, `func` and `shift` SDC, pin order | `make views` | no, built in `build/flow/views/` |
| Merged GDS | `make gds` | no, built in `build/flow/final/` |
| Manifest of the views | `make manifest RUN=...` | `runs/run12_manifest.txt` |

Sign-off holds the committed views equal to the built ones, and
`make views-check` holds them to the outline, the pin order and the port
timing of sign-off. The release sign-off is run 12, and the clean rebuild
of the release commit is run 13. The merged GDS carries its write dates, so
its checksum changes with each build while the DEF and views do not.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS with 5% OCV, func | 694 ps | setup slack +10.7 ps | 11 |
| Scan shift, SS | 5 ns | setup slack +3,474 ps | 11 |
| Hold at FF, both modes | >= 0 | +6.8 ps | 11 |
| Setup and hold uncertainty | 21 ps, 8 ps | in the SDC of both modes, checked by sign-off | 11 |
| Port budgets (in/out) | as the specification | sign-off sdc and port checks pass | 11 |
| Clock skew over every sink, macros in | 60 ps | 21.8 ps (SS), 15.7 ps (FF), own script | 5 |
| Port registers against the mean | 30 ps | 11.3 ps, own script | 5 |
| Enable and broadcast endpoints, setup | met, not pipelined | +38.9 ps (520), +164.7 ps (576), own script | 5 |
| SLVT share | at most 35% of cells | 15.5%, own script | 5 |
| Static IR drop per rail | 3% | 0.83% (estimate, typical-only macro power) | 11 |
| Utilization: cells, taps and macros over the 36,390 um2 core, final routed layout (the floorplan check on the placed design, before the clock tree and repair, gives 62.7%) | 63% | 63.5% | 11 |
| Die area (outline at RTL freeze) | 38,100 to 38,180 um2 | 38,139 um2 | 11 |
| Latency, port to port | at most 28 cycles | 25 | 11 |
| Samples per enabled cycle | at least 1.0 | 1.0 | 11 |
| Samples per full-window estimate | at most 4,096 | 4,096 | 11 |
| Hitless switchover, bit-exact, with gaps | 10 bench runs | 10 of 10, RTL and netlists | 11 |
| Pin order and edges | written order | floorplan and view checks pass | 5, 11 |
| Size | about 70,000 cells at LAGS 72, at most 140,000 | 69,874 synthesized, 74,967 placed | 11 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 11 |
| Line and branch coverage | 90% | 100%, 100% | 11 |
| DRC, sampled windows | no rule beyond stock | 0 in each of 8 draws, 236 of 405 windows | 10 |

The macros have a typical timing view only, so every path through a macro is
an estimate with a 10% derate.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the RTL at LAGS 72 (frozen, with the outline
and pin order in the integration notes), the testbench (10 runs on RTL and
on both netlists, with both handover-done pulses in enable gaps), coverage
and mutants, synthesis, floorplan, power grid, placement, scan (16 chains),
clock tree, routing, the ECO stage, GDS, the hand-off views with their
check and manifest, the integration notes, and the whole sign-off run with
the checks of our own: four-state reset check, scan shift through every
chain, equivalence of the routed netlist, clock skew over every sink, enable
and broadcast slack, pin order and floorplan, SLVT share, sine table against
the model. CI takes about 11 to 12 minutes on 7 or 8 cores (runs 9 and 13).

Open, and listed in the run records:

* The macros have a typical-only timing view and no power figure of their
  own beyond the 3 mW of the specification, so macro paths, power and IR drop
  are estimates.
* One mutant survives in the buffer's new-depth register. No input sequence
  was found that shows it, and the argument why none can is in the
  verification plan (run 11).
* DRC has covered 236 of the die's 405 windows over eight draws (58%), 24 of
  the 126 windows over the macros. Sign-off's draw favours windows with
  wires, so each further draw adds fewer, and four fifths were out of reach
  in this session (run 10).
* The view check's port timing tolerance is 5% of the period (34.7 ps), and
  `scan_en` already differs from sign-off by 33.2 ps, mostly the driver
  cell that sign-off adds and the view leaves out. A later layout can fail
  this item with correct views (runs 12 and 13).
* The merged GDS carries its write dates, so it is not byte-reproducible and
  its manifest checksum changes with each build (run 13).
* The ECO stage had no work on the final layout; its round ran only on an
  earlier layout (run 5).

### Open for release 1.1

- `make ci` from a fresh clone of 40febb8, with the new steps (1.1 bench, ECO
  through routing, its flow gate and equivalence), passed in 741 s (run 17),
  and CI of that landing passed. With the steps `eco-plan` and
  `eco-plan-fault` added, `make ci` from a fresh clone of b82aad5 passed in
  766 s (run 20); `.ci/run` itself (package installs, empty HOME) runs only
  in CI.
- The goal on cells added was first derived from a stale synthesis (411);
  the derivation is now made by `make eco-plan` (346 planned cells, goal
  519). With the units kept apart the same change is 33 cells of control,
  a figure that the other units' variation between the two runs swamps; the
  edit's 171 cells would be 3.5 times that (run 14).
- The R11 case without backpressure (a HANDOVER judged a few cycles after the
  done pulse) is not in the bench, because the model cannot place the pulse
  to the cycle (verification plan, Release 1.1).
- The remaining items of 1.0 below hold for 1.1 as well.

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
netlist equal to the RTL, builds the views and holds the committed ones equal
to them, and runs the own checks with their fault targets. Its steps run in
three pinned lanes side by side, and `build/ci_times.txt` gives the time of
each. `make signoff` builds everything from a clean checkout and runs the
whole sign-off, the own checks, the view check and the manifest. Other
targets: `make synth`, `make place`, `make final`, `make views`, `make bench`,
`make early`, `make checks`, `make pin-table`, `make scan-table`.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench and the simulation models of the macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan and placement scripts and settings |
| `scripts/` | own checks, reports, tables and pictures, CI lanes |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed hand-off views: abstract LEF, SS and FF Liberty |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and notes |
