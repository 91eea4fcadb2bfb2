# MENDON-HHC

MENDON-HHC is the dual-beam hitless handover combiner of a LEO user terminal's
baseband chip. It forms a serving beam and a next-satellite beam from four
subarray streams of 10-bit I/Q, aligns them in two elastic buffers of eight
256x64 SRAMs each, corrects the next beam's delay, Doppler and phase, and
crossfades the output from one beam to the other at a commanded sample, so
that a satellite handover loses and repeats no sample. A 72-lag correlator
reports the residual lag, phase and Doppler over an in-band packet stream.
It is one flat ASAP7 block, closed at 1.6 GHz (625 ps) at SS, 0.63 V, 100 C,
and signed off on one layout at two speed grades: the level `mendon_1600` at
625 ps and the level `mendon` at 1.44 GHz (694 ps). From release 1.4 the
layout is a base for metal-only ECOs, with spare cells, a revision ID set in
metal and scan chains ordered by clock gate.

<img src="runs/run32_final_small.png" width="480" alt="routed layout">

*Routed layout of release 1.4 (run 32): beam A's macros north-west, beam B's
north-east, the correlator's lag cells between and around them, the
beamformer and control along the south edge. The spare groups are shown in
the [closure record](runs/run32_closure_1_4.rst).*

**Status: the main line is release 1.4, signed off at both speed grades on
one layout, with the spares, the revision ID and every target of 1.0.** The
whole sign-off gives SIGNOFF PASS for `mendon_1600` at 625 ps (100.3 mW
against at most 106) and for `mendon` at 694 ps (95.5 mW against at most
100) with the record written (run 32, layout of commit 492bbd2), and the
release sign-off of both levels with nothing open gives SIGNOFF PASS on the
release commit 3b42d39 from a clean checkout, with every figure equal
(run 34). The figures of release 1.4 below come from run 32 and are
repeated by run 34. Releases 1.0 to 1.3 stay signed off as released, and
`make releases` rebuilt and signed off each from its release commit with its
recorded figures (run 34).

## Releases

| Version | Release commit | Rebuild and sign-off | Status | Runs |
|---|---|---|---|---|
| 1.4, ECO-ready base (main line) | 3b42d39 | `make signoff` | signed off at both grades | 30, 31, 32, 33, 34 |
| 1.3, 1.6 GHz grade | e3341e0 | `make release-1.3` | signed off at both grades | 26, 27, 28, 29, 34 |
| 1.2, power recovery | b78e540 | `make release-1.2` | signed off | 21, 22, 24, 25, 29, 34 |
| 1.1, DONE packet (ECO on 1.0) | 306079e | `make release-1.1` | signed off | 15, 16, 18, 19, 24, 29, 34 |
| 1.0 | eed71c6 | `make release-1.0` | signed off | 11, 12, 13, 19, 23, 24, 29, 34 |

`make release-1.3`, `make release-1.2`, `make release-1.1` and
`make release-1.0` clone this repository into `build/releases/VERSION`, check
out the release commit there and run that commit's own sign-off target
(`make signoff-1.3` of 1.3, `make signoff-1.2` of 1.2, `make eco-signoff` of
1.1, `make signoff` of 1.0) in it, with its own configuration, record and
checks. `make releases` runs all four, and `make signoff` signs off the main
line alone. The sections of releases 1.0 to 1.3, with their targets, figures,
runs and open items, are in the [release notes](doc/release_notes.md).

## Release 1.4

Release 1.4 is a new base layout of release 1.3's function at both speed
grades, with 1.3's levels, clock, modes, limits, outline, pins, macro
placement and power grid, so that later fixes can be made in metal alone
(integration notes, ECO guide). It holds 77 spare groups of twelve cells
(two NAND2, two NOR2, two inverters, AOI22, OAI22, XOR2, BUFx4, a scan flop
and a tie; drive 1 and more; 39 groups LVT and 38 SLVT) on a 20 um grid,
twice as dense behind the packet pins. The ID register's version field comes
from eight tie pairs behind a wrapper (`rtl/revision_id.sv`, with the tie
cells' simulation model in `rtl/models/`), still reading version 2. The
chains are stitched by clock gate and reordered by tree leaf after the tree,
with four or five spare flops each, and the HB cells are freed for hold
repair alone. The stages read the SDC again on their own wires, so that the
port budgets count from the register that sign-off takes as the mean
(run 31). The bench is the locked one of release 1.1.

| Target | Limit or goal | `mendon_1600` (625 ps) | `mendon` (694 ps) | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | >= 0 | +9.4 ps | +78.4 ps | 32 |
| Scan shift at SS, 5 ns | >= 0 | +3,550 ps | +3,550 ps | 32 |
| Hold at FF, both modes | >= 0 | +7.6 ps | +7.6 ps | 32 |
| Port budgets in ps, uncertainty 21 and 8 ps | as the specification | sdc and slack pass; worst port path +10.7 ps (`pkt_in_data`, flow) | sdc and slack pass | 32 |
| Clock skew over every sink with the macros and spare flops | 60 ps | 18.7 ps (SS), 21.0 ps (FF), own script | same layout | 32 |
| Port registers against the mean arrival | 30 ps | 9.5 ps, own script; sign-off 9.5 ps | same layout | 32 |
| Enable and broadcast, not pipelined | met | +19.4 ps (group, from `rst_n`), +69.7 ps from the clones, +163.2 ps broadcast (flow) | +88.4, +138.7, +232.2 ps (flow) | 32 |
| SLVT share | at most 35% of cells | 29.9% (1.3: 31.8%), own script | same netlist | 32 |
| Static IR drop per rail | 3% | 0.49% | 0.45% | 32 |
| Latency, samples per enable, per estimate | 28, 1.0, 4,096 | 25, 1.0, 4,096 | 25, 1.0, 4,096 | 32 |
| Utilization, floorplan check on the placed design | 63% +- 1 | 63.7%, 0.30 points of it spares | same layout | 32 |
| Die area, outline and pin order, LEF against 1.3 | 38,100 to 38,180 um2, 1.3's pins | 38,139 um2; floorplan, view and LEF checks pass | same layout | 32 |
| Power at SS, whole workload run | 106 mW; 100 mW | 100.3 mW | 95.5 mW | 32 |
| Bench on RTL and both netlists (locked bench of 1.1) | 10 runs | 10 of 10 | 10 of 10 | 32 |
| Mutants caught | 85%, 70% (control) | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 32 |
| Line and branch coverage | 90% | 100%, 99.7% (388 of 389) | same | 32 |
| Equivalence of the routed netlist, the ID reading 2 | proved | pass (sign-off and own check) | pass | 32 |
| Size | at most 140,000 cells | 70,802 synthesized | same | 32 |
| Spare groups and reach | about 80, every register within 20 um | 77 groups (924 cells, 107.8 um2, 39 LVT, 38 SLVT), worst 16.7 um; fails without group 63 | same layout | 32 |
| Cell area after routing, spares aside | at most 12,286 um2 | 12,123.1 um2, and 107.8 um2 of spares | same layout | 32 |
| HB cells on scan paths | under a quarter of 1.3's 2,618 | 170 (1.3: 2,626 by the same script, run 30) | same layout | 30, 32 |
| Scan shift through 16 chains with the spare flops | passes | 16 chains of 879 and 880, 4 or 5 spare flops each | same layout | 32 |

Power by class at SS over the whole workload run, from sign-off at each
level's period, against release 1.3's sign-off (run 27):

| Class | 1.3 at 1.44 GHz | 1.4 at 1.44 GHz | 1.3 at 1.6 GHz | 1.4 at 1.6 GHz |
|---|---|---|---|---|
| Macros, fixed 3 mW each | 48.00 | 48.00 | 48.00 | 48.00 |
| Macros, from Liberty | 5.68 | 5.68 | 6.07 | 6.07 |
| Flip-flops | 16.84 | 16.76 | 18.66 | 18.57 |
| Clock tree and gates | 7.90 | 8.54 | 8.76 | 9.46 |
| Combinational | 16.70 | 16.54 | 18.33 | 18.17 |
| Total | 95.13 | 95.52 | 99.82 | 100.27 |

The estimate on synthesized netlists (`make power-estimate`) is no longer a
target of the main line. It budgeted the RTL changes of 1.2 and 1.3 before
their layouts, whereas the power of 1.4 moved in the layout, which those
netlists do not show, and later releases change metal alone. Release 1.3's
commit still holds it.

Hold-buffer cells of the final netlist by the pins that they finally feed,
and scan links by the clock branches of their two flops (runs 30 and 32):

| | 1.3 | 1.4 |
|---|---|---|
| HB cells, all | 4,185 | 1,215 |
| on scan inputs, the scan enable's tree or both | 2,626 | 170 |
| put in or sized by setup repair, not logged as hold buffers | 1,359 | 0 |
| scan links within one tree leaf | 7,522 | 13,135 |
| scan links across clock gates | 4,364 | 211 |
| HB cells on scan links | 2,011 | 155 |

The closure record (run 32) gives the worst paths, the port paths, the
enable and broadcast slack, the tree, the spares' places and the layout with
the spare groups marked; run 31 gives the trials and the first layout, and
run 30 the accounting of 1.3's hold buffers.


## What is closed and what is open

### Release 1.4

Closed: the plan's documents first (integration notes with the ECO guide,
specification, microarchitecture, design review R19 to R22 with their runs,
verification plan), the accounting of every HB cell of 1.3 by final load and
step, which explains the 1,359 unlogged cells (run 30), the revision ID
behind its wrapper with the ties' model beside the RTL, the spare groups
with their reach check and its fault, the chains stitched by gate and
reordered by leaf with the spare flops in them, the scan enable's root
repair in the flow (it put in no cell on this layout, see below), HB cells
for hold repair alone, the SDC read again on each stage's wires (run 31),
the second repair of the legal placement, the whole sign-off of both levels
with the record written (run 32), the own checks on the layout (floorplan,
grade files, four-state reset, scan shift of 16 chains, equivalence, SLVT
share, clock skew, enable and broadcast, port paths, the done pulse trace,
the READ hold test, spare reach, hold-buffer table and scan links) with the
fault targets of those that have one, the views with the LEF equal to 1.3's
in outline and pins, `.ci/run` from fresh clones of e0d9fa2 and of the
release commit with an empty HOME (run 33), the release sign-off of both
levels with nothing open from a clean checkout of the release commit
3b42d39, with views byte for byte equal to the committed ones (run 34,
manifest in `runs/run34_manifest.txt`), and `make releases` from a clean
checkout, which rebuilt and signed off 1.3, 1.2, 1.1 and 1.0 from their
release commits with the figures of their records and their views equal to
their manifests but for the dated GDS (run 34).

Open:

* The mutant `u_control.push` stuck at 1 in the parser's READ exit survives
  the locked bench in sign-off; the project's own test `make read-hold`
  catches it, as in 1.3.
* Bit 3 of the dump window's counter stuck at 1 still survives, at a cost
  in power only, and the bench still passes a dump window two to five cycles
  short, which only the correlator's assertion catches (`make
  dump-window-fault`), as in 1.2.
* One branch of 387 is not reached (the implicit else of the shadow
  registers' block), so branch coverage is 99.7%.
* The scan enable met its hold margin at FF without a delay cell (+38.7 ps
  at the tree stage), so the root delay of the plan is in the flow but put
  in no cell on this layout.
* The scan links are a report without a fault target of its own. It stops
  on a missing or unreadable input, which was seen only in trials outside
  the repository, not in a committed test.
* The plan's counts of 1.3's scan links (7,222 within a leaf, 4,176 across
  gates) differ from the project's tracing (7,522 and 4,364, run 30).
* The view check's port timing tolerance is 5% of the period, 31.2 ps at
  625 ps, and `scan_en` differs from sign-off by 28.3 ps there (1.3:
  25.3 ps), so a later layout can fail this item with correct views.
* The macros have typical-only timing views and no power figure beyond the
  specification's 3 mW, DRC ran on 81 of 405 windows in each run, and the
  merged GDS carries its write dates, as in the earlier releases (release
  notes).

## Using it

The project needs the installed `signoff` command (the sign-off checks), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
KLayout and Python 3 with pytest. The tools that synthesize, place and route,
simulate and check equivalence, with their versions and the step that each
runs, are in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It checks the lock, both configurations and the two grades' files against
each other, runs the model's checks, the sign-off bench, coverage and mutant
checks, builds the block at full size through detailed routing and the final
stage at 625 ps, holds the placed design to the floorplan targets and the
early sign-off checks of the 1.6 GHz level, fails on negative slack or a
router violation that `signoff/pending` does not list, proves the routed
netlist equal to the RTL, builds the views and holds the committed ones equal
to them at both levels, and runs the own checks with their fault targets,
the done pulse trace, the READ hold test, the spare reach and its fault, the
hold-buffer table with its limit on scan paths and its fault, and the scan
links among them. Its steps run in three pinned lanes side by side, and
`build/ci_times.txt` gives the time of each.
`.ci/run` from a fresh clone of commit e0d9fa2, which holds this layout's
flow and views, with an empty HOME, passed all 48 steps, `make ci` in 476 s
on 8 cores (run 33).

`make signoff` builds release 1.4 from a clean checkout, runs the release
sign-off of both levels, the own checks, the view and LEF checks and the
manifest. `make releases` rebuilds and signs off releases 1.3, 1.2, 1.1 and
1.0 from their release commits. From a clean checkout of the release commit 3b42d39, `make signoff`
took 2,497 s, and `make releases` took 7,738 s from a clean checkout of the
main line (run 34).
Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make early`, `make checks`, `make check-levels`,
`make pin-table`, `make scan-table`,
`make macro-paths`, `make port-paths`, `make failing-endpoints`,
`make handover-gap-trace`, `make read-hold`, `make spare-reach`,
`make hold-buffer-table`, `make scan-links`, `make spare-picture`,
`make release-1.0`, `make release-1.1`, `make release-1.2`,
`make release-1.3`.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, design review, release notes |
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/models/` the tie cells' simulation model |
| `tb/` | testbench and the simulation models of the macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated stimulus and expected results, own tests, traces and fault scripts |
| `constraints/` | SDC of the `func` mode at both grades and of the `shift` mode |
| `flow/` | floorplan, power grid, spare cell, scan and placement scripts and settings |
| `scripts/` | own checks, reports, tables and pictures, CI lanes |
| `signoff/` | sign-off configurations of both levels and their locked limits |
| `views/` | committed hand-off views: abstract LEF, SS and FF Liberty |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and notes |
