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
metal and scan chains ordered by clock gate. Release 1.5, the first such ECO,
clears COUNTS on a read.

<img src="runs/run32_final_small.png" width="480" alt="routed layout">

*Routed layout of release 1.4 (run 32), whose cells and masks from V5 up
release 1.5 keeps: beam A's macros north-west, beam B's north-east, the
correlator's lag cells between and around them, the beamformer and control
along the south edge. The ECO region of 1.5 is pictured in the
[closure record](runs/run35_eco_1_5.rst).*

**Status: the main line is release 1.5, COUNTS cleared on read, a metal-only
ECO on release 1.4, signed off at both speed grades with no cell added,
removed, moved or resized and every mask from V5 up unchanged.** The whole
sign-off gives SIGNOFF PASS for `mendon_1600_counts_clear` at 625 ps
(100.3 mW against at most 106) and for `mendon_counts_clear` at 694 ps
(95.5 mW against at most 100) with the record written (run 35, layout of
commit c80e346). Release 1.4 stays the base of the main line and signed off
at both grades (runs 32 and 34), and releases 1.0 to 1.3 stay signed off as
released, with their recorded figures from a clean checkout of this main
line (run 38). The release sign-off of both levels of 1.4 and of 1.5,
with nothing open, gives SIGNOFF PASS on the release commit 9ee4ee6 from a
clean checkout, with every recorded figure equal and the layouts byte for
byte those of runs 32 and 35 (run 37), and again on commit 0023744, with the
test of a drop at the clearing edge, with the same figures and views
(run 41).

## Releases

| Version | Release commit | Rebuild and sign-off | Status | Runs |
|---|---|---|---|---|
| 1.5, COUNTS cleared on read (metal-only ECO on 1.4, main line) | 9ee4ee6 | `make signoff` | signed off at both grades | 35, 36, 37, 39, 40, 41 |
| 1.4, ECO-ready base (base of the main line) | 3b42d39 | `make signoff` | signed off at both grades | 30, 31, 32, 33, 34, 37, 41 |
| 1.3, 1.6 GHz grade | e3341e0 | `make release-1.3` | signed off at both grades | 26, 27, 28, 29, 34, 38 |
| 1.2, power recovery | b78e540 | `make release-1.2` | signed off | 21, 22, 24, 25, 29, 34, 38 |
| 1.1, DONE packet (ECO on 1.0) | 306079e | `make release-1.1` | signed off | 15, 16, 18, 19, 24, 29, 34, 38 |
| 1.0 | eed71c6 | `make release-1.0` | signed off | 11, 12, 13, 19, 23, 24, 29, 34, 38 |

`make release-1.3`, `make release-1.2`, `make release-1.1` and
`make release-1.0` clone this repository into `build/releases/VERSION`, check
out the release commit there and run that commit's own sign-off target
(`make signoff-1.3` of 1.3, `make signoff-1.2` of 1.2, `make eco-signoff` of
1.1, `make signoff` of 1.0) in it, with its own configuration, record and
checks. `make releases` runs all four, and `make signoff` signs off the main
line alone, release 1.4's base and release 1.5 at both levels. The sections
of releases 1.0 to 1.4, with their targets, figures,
runs and open items, are in the [release notes](doc/release_notes.md).

## Release 1.5

Release 1.5 makes a read of COUNTS clear the three counts, each count taking
the increment of the cycle in which the COUNTS word is queued, and the ID
gives version 3 (interface specification, Registers). It is a metal-only ECO
on release 1.4's routed database: 24 spare gates from six groups within
12 um of the count registers, one moved tie connection and 119 pin
connections in all (integration notes, ECO guide). No cell is added,
removed, moved or resized. The new wires stay on M2 to M5 beside the held
wiring of 1.4, so every mask from V5 up is 1.4's. The RTL, model, bench and
cases of 1.5 are the patch `eco/counts_clear.patch`, which make applies to a
copy, so the locked bench and cases of the base stay as they are.

| Target | Limit or goal | `mendon_1600_counts_clear` (625 ps) | `mendon_counts_clear` (694 ps) | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | >= 0 | +9.3 ps (1.4: +9.4 ps) | +78.3 ps (1.4: +78.4 ps) | 35 |
| Setup of the new logic at SS, func (flow) | >= 0 | +13.9 ps, read address to `dropped_count[6]` | +82.9 ps | 35 |
| Scan shift at SS, 5 ns | >= 0 | +3,549 ps | +3,549 ps | 35 |
| Hold at FF, both modes | >= 0 | +7.6 ps, a spare flop's scan link as in 1.4 | +7.6 ps | 35 |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 | 35 |
| Frozen ports, pins, pin order, outline, placement, base layers, clock tree | unchanged | unchanged | unchanged | 35 |
| Nets rerouted | at most the 53 that the edit changes | 52 | 52 | 35 |
| Masks from V5 up (frozen `layers`) | 1.4's (goal; V7 to M9 required) | V5 to M9 unchanged; M1 to M5 and V1 to V4 differ | same layout | 35 |
| Spare logic gates | at most 64, within 35 um of the counters | 24 from 6 groups within 12 um (8 LVT, 16 SLVT) | same layout | 35 |
| Bench on the patched RTL and both netlists | 12 runs | 12 of 12 | 12 of 12 | 35 |
| READ exit mutant of 1.3 and 1.4 | caught in the 1.5 bench | `counts` fails on it | same bench | 35 |
| Mutants caught | 85%, 70% (control) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 35 |
| Line and branch coverage | 90% | 100%, 99.7% (389 of 390) | same | 35 |
| Equivalence of the routed netlist with the patched RTL, ID reading 3 | proved | pass (sign-off and own check) | pass | 35 |
| Power at SS, whole workload run | 106 mW; 100 mW | 100.3 mW (+0.002 mW on 1.4) | 95.5 mW (+0.002 mW) | 35 |
| Static IR drop per rail | 3% | 0.49% | 0.45% | 35 |
| Clock skew, port registers against the mean | 60 ps, 30 ps | 18.7 and 21.0 ps (SS, FF), 9.5 ps, own script | same layout | 35 |
| Enable and broadcast, not pipelined | met | +13.9 ps (group, at the dropped count), +63.4 ps from the clones, +163.2 ps broadcast (flow) | +82.9, +132.4, +232.2 ps (flow) | 35 |
| SLVT share | at most 35% of cells | 29.9%, own script | same netlist | 35 |
| Latency, samples per enable, per estimate | 28, 1.0, 4,096 | 25, 1.0, 4,096 | 25, 1.0, 4,096 | 35 |
| Die area, pins, LEF | 1.4's | 38,139 um2; LEF holds 1.4's outline, pins and obstructions | same layout | 35 |
| Size | at most 140,000 cells | 70,125 synthesized from the patched RTL | same | 35 |

The closure record (run 35) gives the spares used and left, the nets
changed, the masks that differ, the new logic's worst paths, the power by
class against 1.4, the rounds that led to the held-wiring route and a
picture of the ECO region. Release 1.4's section, with its figures, is in
the [release notes](doc/release_notes.md).

## What is closed and what is open

### Release 1.5

Closed: the specification first (interface specification with the COUNTS
rule and its conflict cases, integration notes with the ECO of 1.5,
verification plan, design review R23 to R27 with their runs); the patch of
RTL, model and cases, with two new runs (`counts`, `dropped`) that fail on
1.4's RTL; the READ exit mutant caught by the 1.5 bench; a clear without
`push` (R23's fault) caught by the `counts` run, and an own test that drops
a report at the clearing edge, also at a dropped count of 255, which fails
on that fault, on a clear that loads zero and on a saturated count that
takes the drop (run 39); the change sized on 1.4's netlist and made from
24 spare gates against the budget of 64, with its cone check, budget check and their faults; the ECO as scripted stages on
1.4's database, routed beside 1.4's held wiring, with every mask from V5 up
unchanged (the third of three rounds, run 35) and its mask check and fault;
the whole sign-off of both levels with the record written (run 35); the own
checks on the ECO's layout (floorplan on the routed DEF, four-state reset,
scan shift, SLVT share, spare reach, skew and port registers, enable and
broadcast, equivalence, LEF); the HB cells on scan paths checked against
their target with a fault in CI, and the power estimate taken off the main
line; `.ci/run` from a fresh clone with the ECO's steps (runs 36 and 40); the
release sign-off of 1.4 and 1.5 from a clean checkout of the release commit
9ee4ee6 with nothing open, views equal to the committed ones (run 37), and
again with the test of a drop at the clearing edge (run 41);
`make releases` from a clean checkout, which signed off releases 1.0 to 1.3
again with their recorded figures and views (run 38).

Open:

* A clear that loads zero instead of the increment of its cycle, and a
  saturated dropped count that takes a drop at its clear, pass all twelve
  runs of the 1.5 bench; only the own test `make eco-clear-step` catches
  them (run 39), and that test runs on the RTL alone. On 1.4's RTL the
  merged `counts` run stops on its first ten errors before the R23
  sequence; that sequence alone failed on 1.4's RTL before the cases were
  merged (run 35).
* The model cannot place a reset at the clearing edge, a drop in the
  clearing cycle or a dropped count of 255; the equivalence checks and the
  cone check cover those input rows, and the own test places the last two
  but not the reset.
* The RTL comparison of sign-off rests on random cycles for 2,063 of 43,290
  compare points, as in 1.4; equivalence with the synthesized netlist is
  proved for all 14,052 registers.
* Bit 3 of the dump window's counter stuck at 1 still survives (power only),
  and one branch of 390 is not reached (the shadow registers' implicit
  else), as in 1.4.
* The scan links are a report without a fault target of its own.
* The view check's port timing tolerance is 5% of the period, and `scan_en`
  differs from sign-off by 29.4 ps of 31.2 ps at 625 ps (1.4: 28.3 ps), so a
  later layout can fail this item with correct views.
* The macros have typical-only timing views, DRC ran on 81 of 405 windows in
  each run, and the merged GDS carries its write dates, as in the earlier
  releases (release notes).
* For about six minutes two whole sign-offs of an earlier layout of 1.5 ran
  side by side; both were stopped, and neither gave a figure used here
  (run 35).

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
links among them. For release 1.5 it builds the ECO through routing on the
layout of 1.4, proves its netlist equal to the patched RTL, runs the sign-off
of the lock, the design description and the bench of 1.5 at both levels and
the patched model's tests, and runs the ECO's own checks (the cones of the
counts, the spares against their budget, the masks from V5 up, the READ
exit mutant and the report dropped at the clearing edge) with their faults.
Its steps run in three pinned lanes side by side, and `build/ci_times.txt`
gives the time of each.
`.ci/run` from a fresh clone of commit e99f4a6 with an empty HOME passed all
64 steps, `make ci` in 692 s (run 40). In run 36 the clone of c80e346 failed
the ECO's equivalence, which inherited CI's netlist of the base, and that of
3128a35, which mends it, passed the 62 steps of then.

`make signoff` builds release 1.4 and then release 1.5 from a clean
checkout, runs the release sign-off of both levels of each, the own checks,
the view and LEF checks and the manifests. `make releases` rebuilds and
signs off releases 1.3, 1.2, 1.1 and 1.0 from their release commits.
From a clean checkout of the release commit 9ee4ee6, `make signoff` took
4,952 s (run 37), and from one of 0023744 5,725 s (run 41); `make releases`
from a clean checkout of 2bd50e9 took 7,739 s (run 38).
Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make early`, `make checks`, `make check-levels`,
`make pin-table`, `make scan-table`,
`make macro-paths`, `make port-paths`, `make failing-endpoints`,
`make handover-gap-trace`, `make read-hold`, `make spare-reach`,
`make hold-buffer-table`, `make scan-links`, `make spare-picture`,
`make eco-bench`, `make eco-clear-step`, `make eco-checks`, `make eco-layers`, `make eco-spares`,
`make eco-picture`,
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
| `eco/` | release 1.5: the patch of RTL, model and cases, its design descriptions, the edit list and the ECO's stages |
| `scripts/` | own checks, reports, tables and pictures, CI lanes |
| `signoff/` | sign-off configurations of both levels, of release 1.5 at both levels, and the locked limits |
| `views/` | committed hand-off views: abstract LEF, SS and FF Liberty; those of 1.5 in `views/counts_clear/` |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and notes |
