# MENDON-HHC release notes

The sections below are those of the project's README for releases 1.4, 1.3,
1.2, 1.1 and 1.0, moved here unchanged when the next release began, with
their figures and the runs that made them. Run records are in `runs/`.
Release 1.4 is the base of the main line and `make signoff` signs it off
with release 1.5. Each earlier release rebuilds and signs off from its
release commit (`make release-1.3`, `make release-1.2`, `make release-1.1`,
`make release-1.0`, or all four with `make releases`). The README gives
release 1.5.

## Release 1.4

Release commit 3b42d39. Its figures come from run 32 on commit 492bbd2,
repeated by the release sign-off, run 34, on 3b42d39.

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

### What was closed and what was open at release 1.4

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

## Release 1.3

Release commit e3341e0. Its figures come from run 27 on commit 33ef096,
repeated by the release sign-off, run 29, on e3341e0.

Release 1.3 is the 1.6 GHz grade of release 1.2's block, with 1.2's function,
outline, pin order and power grid (specification, Speed grades). The two
levels share one layout, one netlist and one set of views; their SDCs differ
in the period alone, and the port budgets and uncertainties stay in
picoseconds. Placed trials of 1.2's RTL at 625 ps (run 26) came within
1.1 ps of closing, so no stage of the sample path moved and the latency stays
25 cycles (design review, R17). The packet and reset ports were rebuilt
(design review, R15): every packet input ends at a bare port register with a
two-word skid buffer behind a registered `pkt_in_ready`, an output queue of
two words leaves `pkt_out_ready` only the output register's hold-or-advance
choice, and the registers beside `pkt_in_ready`, `pkt_out_valid` and
`out_valid` take `rst_n` directly. Synthesis aims at 694 ps with four tries,
and the layout closes at 625 ps with a hold margin of 4 ps. The ID register
keeps version 2. The LEF has the outline and every pin shape of 1.2's
(`make lef-compare`).

| Target | Limit or goal | `mendon_1600` (625 ps) | `mendon` (694 ps) | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | >= 0 | +11.2 ps | +80.2 ps | 27 |
| Scan shift at SS, 5 ns | >= 0 | +3,539 ps | +3,539 ps | 27 |
| Hold at FF, both modes | >= 0 | +7.9 ps | +7.9 ps | 27 |
| Port budgets in ps, uncertainty 21 and 8 ps | as the specification | sdc and slack pass; worst port path +11.8 ps (`pkt_in_data` to its port register) | +80.8 ps | 27 |
| Clock skew over every sink with the macros | 60 ps | 26.4 ps (SS), 19.3 ps (FF), own script; sign-off 26.4 ps | same layout | 27 |
| Port registers against the mean arrival | 30 ps | 10.6 ps, own script; sign-off 10.8 ps | same layout | 27 |
| Enable and broadcast, not pipelined | met | +17.0 ps (group, from `rst_n`), +65.1 ps from the clones, +147.0 ps broadcast (flow) | +86.0, +134.1, +216.0 ps (flow) | 27 |
| SLVT share | at most 35% of cells | 31.8% (1.2: 15.1%), own script | same netlist | 27 |
| Static IR drop per rail | 3% | 0.53% | 0.48% | 27 |
| Latency, samples per enable, per estimate | 28, 1.0, 4,096 | 25, 1.0, 4,096 | 25, 1.0, 4,096 | 27 |
| Utilization, floorplan check on the placed design | 63% +- 1 | 63.5% | same layout | 27 |
| Die area, outline and pin order, LEF against 1.2 | 38,100 to 38,180 um2, 1.2's pins | 38,139 um2; floorplan, view and LEF checks pass | same layout | 27 |
| Power at SS, whole workload run | 106 mW; 100 mW | 99.8 mW | 95.1 mW | 27 |
| Bench on RTL and both netlists (locked bench of 1.1) | 10 runs | 10 of 10 | 10 of 10 | 27 |
| Mutants caught | 85%, 70% (control) | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 27 |
| Line and branch coverage | 90% | 100%, 99.7% (386 of 387) | same | 27 |
| Equivalence of the routed netlist | proved | pass (sign-off and own check) | pass | 27 |
| Size | at most 140,000 cells | 70,050 synthesized | same | 27 |

Power by class at SS over the whole workload run, from sign-off at each
level's period, against 1.2's sign-off and the estimate made on the
synthesized netlists (run 27):

| Class | 1.2 at 1.44 GHz | 1.3 estimate, 1.44 | 1.3 at 1.44 GHz | 1.3 estimate, 1.6 | 1.3 at 1.6 GHz |
|---|---|---|---|---|---|
| Macros, fixed 3 mW each | 48.0 | 48.0 | 48.0 | 48.0 | 48.0 |
| Macros, from Liberty | 5.7 | 5.7 | 5.7 | 6.3 | 6.1 |
| Flip-flops | 16.7 | 17.4 | 16.8 | 19.3 | 18.7 |
| Clock tree and gates | 7.7 | 8.1 | 7.9 | 9.0 | 8.8 |
| Combinational | 13.8 | 13.9 | 16.7 | 15.4 | 18.3 |
| Total | 91.9 | 93.0 | 95.1 | 98.0 | 99.8 |

Release 1.3 adds 3.3 mW at 1.44 GHz to 1.2's 91.9, within the 8.1 mW that the
goal of 100 mW leaves; leakage, counted in full, rose from 3.1 to 4.0 mW with
SLVT at 31.8% of cells, and the combinational class took 2.9 mW of repair at
625 ps that the netlists do not show.

The closure record (run 27) gives the worst paths by interface and unit, the
port paths of both levels, the enable and broadcast slack, the macro read
path, the tree, and the power estimate made before the layout. The trial
record (run 26) gives the failing endpoints of 1.2's RTL at 625 ps.

### What was closed and what was open at release 1.3

Closed: the speed grade in the specification (Speed grades, the port budgets
at 625 ps, the packet port timing, the latency table with no stage moved,
the enable), the design review's R15 to R18 with their runs and tests, the
placed trials of 1.2's RTL at 625 ps (run 26), the packet and reset port
changes, the flow at 625 ps with synthesis at 694 ps and a hold margin of
4 ps derived from the measured difference to sign-off, the views and their
LEF check against 1.2, the whole sign-off of both levels with the record
written (run 27), the power estimate on the synthesized netlists (`make
power-estimate`, run on this layout's netlist after the layout was built),
and the own checks on the layout: floorplan, grade files,
four-state reset, scan shift of 16 chains, equivalence, SLVT share, clock
skew, enable and broadcast, port paths, the done pulse trace and the READ
hold test with their faults; `.ci/run` from a fresh clone of the release
commit with an empty HOME (run 28, 317 s); the release sign-off of both
levels with nothing open, from a clean checkout of e3341e0, with views byte
for byte equal to the committed ones (run 29, manifest in
`runs/run29_manifest.txt`); and `make signoff` from that clean checkout, which
signed off both levels of 1.3 and then rebuilt and signed off 1.2, 1.1 and
1.0 from their release commits, each with the figures of its record and its
views equal to its release manifest but for the dated GDS, in 6,572 s
(run 29).

Open:

* The mutant `u_control.push` stuck at 1 in the parser's READ exit survives
  the locked bench in sign-off; the project's own test `make read-hold`
  catches it (verification plan, Release 1.3).
* Bit 3 of the dump window's counter stuck at 1 still survives, at a cost
  in power only, and the bench still passes a dump window two to five cycles
  short, which only the correlator's assertion catches (`make
  dump-window-fault`), as in 1.2.
* One branch of 387 is not reached (the implicit else of the shadow
  registers' block), so branch coverage is 99.7%.
* 1,359 of the final netlist's 4,185 hold-buffer cells were not traced to a
  step of the flow (run 27).
* The estimate before the layout left out the repair at 625 ps; sign-off
  came out 2.1 mW over it at 1.44 GHz (run 27).
* The view check's port timing tolerance is 5% of the period, 31.2 ps at
  625 ps, and `scan_en` differs from sign-off by 25.3 ps there, so a later
  layout can fail this item with correct views (run 29, view check).
* The macros have typical-only timing views and no power figure beyond the
  specification's 3 mW, DRC ran on 81 of 405 windows in each run, and the
  merged GDS carries its write dates, as in the earlier releases (release
  notes).

## Release 1.2

Release commit b78e540. Its figures come from run 21 on commit ef6efd6,
repeated by the release sign-off, run 22, on b78e540.

Release 1.2 is a new run of the flow on the RTL of release 1.1 with 96 new
clock gates (microarchitecture, Clock gates). Each macro's clock opens only in
an enabled cycle that accesses it, by a gate below its beam's gate on its bank
enable register. Each lag cell's 42 dump registers sit on a gate below the
cell's own gate, open from the start through the 72 shift cycles and in reset.
Control gates its report FIFO entries, shadow registers, command words and
slots by the conditions that load them. The ID register keeps version 2. The
LEF of 1.2 has the outline and every pin shape of 1.1's (`make lef-compare`),
and only its obstructions in the die margin differ, with the routing.

| Target | Limit or goal | 1.2 result | Run |
|---|---|---|---|
| Power at SS, whole workload run | at most 100 mW (1.1: 149.4) | 91.9 mW (estimate before the layout: 90.9) | 21 |
| Setup at SS with 5% OCV, func | >= 0 at 694 ps | +10.0 ps | 21 |
| Scan shift, SS | 5 ns | setup slack +3,496 ps | 21 |
| Hold at FF, both modes | >= 0 | +12.3 ps (macro write data pin) | 21 |
| Hold into the macro pins at FF, func and shift | >= 0 | +14.0 ps (1.1: +8.2), flow extraction | 21 |
| Read path from the macros at SS | >= 0 | +64.5 ps (1.1: +84.9), flow extraction | 21 |
| Port budgets (in/out) | as the specification | sign-off sdc and port checks pass | 21 |
| Clock skew over every sink, macros under two gates | 60 ps | 31.7 ps (SS), 24.9 ps (FF), own script | 21 |
| Port registers against the mean | 30 ps | 18.3 ps, own script | 21 |
| Enable and broadcast endpoints, setup | met, not pipelined | +20.9 ps (128), +117.0 ps (576), own script | 21 |
| SLVT share | at most 35% of cells | 15.1%, own script | 21 |
| Static IR drop per rail | 3% | 0.43% (estimate, typical-only macro power) | 21 |
| Utilization, floorplan check on the placed design | 63% +- 1 | 62.9% | 21 |
| Die area, outline and pin order | 38,100 to 38,180 um2, written order | 38,139 um2, floorplan and LEF checks pass | 21 |
| Latency, samples per enable, per estimate | 28, 1.0, 4,096 | 25, 1.0, 4,096 | 21 |
| Bench on RTL and both netlists (the locked bench of 1.1) | 10 runs | 10 of 10 | 21 |
| Mutants caught | 85%, 70% (control) | 29 of 30, 19 of 20 (sign-off set one aside and redrew it, and proved one equivalent) | 21, 22 |
| Line and branch coverage | 90% | 100% of lines, 99.7% of branches (359 of 360) | 21, 22 |
| Equivalence of the routed netlist | proved | pass (sign-off and own check) | 21 |
| Size | at most 140,000 cells | 70,670 synthesized | 21 |

Power by class, from sign-off (the 1.1 column is a sign-off report of 1.1's
layout, 149.4 mW as in runs 15, 18 and 19, split by `scripts/power_split.py`):

| Class | 1.1 (mW) | 1.2 estimate (mW) | 1.2 sign-off (mW) |
|---|---|---|---|
| Macros, fixed 3 mW each | 48.0 | 48.0 | 48.0 |
| Macros, from Liberty | 57.0 | 5.7 | 5.7 |
| Flip-flops | 21.6 | 16.7 | 16.7 |
| Clock tree and gates | 9.6 | 7.5 | 7.7 |
| Combinational | 13.2 | 13.0 | 13.8 |
| Total | 149.4 | 90.9 | 91.9 |

The power recovery record (run 21) gives the estimate made on the
synthesized netlists before the layout, the worst paths before and after, the
macro pins' hold and the read path, and the clock tree.

### What was closed and what was open at release 1.2

Closed: the specification of the 96 new clock gates and the power budget
(specification, Clocking and Power; microarchitecture, Clock gates), review
findings R13 and R14 with their run, the RTL changes, the power estimate on
the synthesized netlists before the layout (`make power-estimate`), the flow
with the tree rebuilt below the gates and a final stage that also repairs
hold under 5 ps, the views and their LEF check against 1.1, the whole
sign-off with the power goal (run 21), the release sign-off with nothing
open on the release commit (run 22, 30 checks, the views built byte for byte
equal to the committed ones, manifest in `runs/run22_manifest.txt`), `make
signoff` from a clean checkout of b78e540, which repeated every figure of
this README for all three releases in 4,994 s (run 24), `.ci/run` from a
fresh clone with an empty HOME, which passed in 293 s (run 25), and the own checks on the signed-off
layout: floorplan, four-state reset, scan shift of 16 chains, equivalence,
SLVT share, clock skew with the macros below two gates, enable and broadcast
slack, and the dump window fault.

Open:

* One mutant survives in the new logic: bit 3 of the dump window's counter
  stuck at 1 holds the dump gates open, which costs power and no function
  (verification plan, Release 1.2). The bench also passes a dump window two
  to five cycles short, because the peak never lies in the last lags of its
  cases; the correlator's assertion catches it in this project's simulator
  (`make dump-window-fault`), and sign-off's bench runs were not seen to stop
  on it.
* One branch of 360 is no longer reached (the implicit else of the shadow
  registers' block, whose gate opens only when one of its branches is
  taken); branch coverage is 99.7%.
* The tree's share of the estimate was scaled as if every level were a leaf,
  and the combinational class came out 0.8 mW over the estimate with the
  1,964 hold buffers of the final stage (run 21).
* The items of 1.0 and 1.1 below that concern the bench, the macros' models,
  DRC coverage, the view check's tolerance and the dated GDS hold for 1.2 as
  well.

## Release 1.1

Release commit 306079e.

Release 1.1 sends a DONE packet when a handover ends (opcode 0x91; interface
specification, Packets), refuses a HANDOVER until that packet's last word is
loaded, adds STATUS bit 3 and gives version 2 in ID. It was made as an ECO on
the routed database of release 1.0: in its release commit, the RTL, model,
testbench and cases of 1.1 are the patch `eco/done_packet.patch`, and the
layout steps in `eco/done_packet/` add the synthesized patch logic and one
scan flop to the 1.0 database, legalize, repair and route only what changed
(run 14). `make release-1.1` rebuilds the 1.0 database and the ECO from that
commit and signs it off with its `signoff/mendon_done_packet.toml`.

**Status of 1.1: signed off.** The whole sign-off passes (run 15, commit
98c7880, SIGNOFF PASS, 30 checks, record written), and the release sign-off
passes 31 checks with nothing open and every figure within the record, first
on commit 44b9edf (run 16) and again on commit 306079e (run 18, manifest in
`runs/run18_manifest.txt`), after commit 7d1ef84 corrected the goal on cells
added from 411 to 519 (run 14, Planned size of the change). `make signoff`
from a clean checkout of 7d1ef84 signs off both releases and repeats every
figure of this README, with views equal to those of runs 12 and 16 (run 19,
5,342 s). The views of 1.1 are in `views/done_packet/` of its release
commit; its LEF is equal to that of 1.0 but for the header line that names
its database, so the pins and the abstract did not change.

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

## Release 1.0

Release commit eed71c6.

Release 1.0 handed over the block at the outline and pin order of the
integration notes, which releases 1.1 and 1.2 keep. In its release commit,
as on the main line today, every view is built by make from the routed
database:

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

### Targets and results of release 1.0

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

### What was closed and what was open at releases 1.0 and 1.1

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
* The final stage had no work on the layouts of 1.0 and 1.1; its round ran
  only on an earlier layout (run 5) and, in release 1.2, on the signed-off
  layout (run 21).
