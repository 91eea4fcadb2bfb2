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
625 ps and the level `mendon` at 1.44 GHz (694 ps).

<img src="runs/run27_final_small.png" width="480" alt="routed layout">

*Routed layout of release 1.3 (run 27): beam A's macros north-west, beam B's
north-east, the correlator between them, the beamformer south-west, control
and the output stages along the south edge.*

**Status: the main line is release 1.3, signed off at both speed grades on
one layout.** The whole sign-off gives SIGNOFF PASS for `mendon_1600` at
625 ps (99.8 mW against at most 106) and for `mendon` at 694 ps (95.1 mW
against at most 100) with the record written (run 27, layout of commit
33ef096), and the release sign-off of both levels with nothing open gives
SIGNOFF PASS on the release commit e3341e0 from a clean checkout, with every
figure equal (run 29). The figures of release 1.3 below come from run 27 and
are repeated by run 29. Releases 1.0 to 1.2 stay signed off as released, and
make rebuilds each from its release commit.

## Releases

| Version | Release commit | Rebuild and sign-off | Status | Runs |
|---|---|---|---|---|
| 1.3, 1.6 GHz grade (main line) | e3341e0 | `make signoff-1.3` | signed off at both grades | 26, 27, 28, 29 |
| 1.2, power recovery | b78e540 | `make release-1.2` | signed off | 21, 22, 24, 25, 29 |
| 1.1, DONE packet (ECO on 1.0) | 306079e | `make release-1.1` | signed off | 15, 16, 18, 19, 24 |
| 1.0 | eed71c6 | `make release-1.0` | signed off | 11, 12, 13, 19, 23, 24 |

`make release-1.2`, `make release-1.1` and `make release-1.0` clone this
repository into `build/releases/VERSION`, check out the release commit there
and run that commit's own sign-off target (`make signoff-1.2` of 1.2,
`make eco-signoff` of 1.1, `make signoff` of 1.0) in it, with its own
configuration, record and checks. `make signoff` signs off both levels of the
main line and then runs all three. The sections of releases 1.0 to 1.2, with
their targets, figures, runs and open items, are in the
[release notes](doc/release_notes.md).

## Release 1.3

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

## What is closed and what is open

### Release 1.3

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
the done pulse trace and the READ hold test among them. Its steps run in
three pinned lanes side by side, and `build/ci_times.txt` gives the time of
each. `.ci/run` from a fresh clone of the release commit of 1.3, with an
empty HOME, passed all 44 steps, `make ci` in 317 s on 15 cores (run 28).

`make signoff` builds release 1.3 from a clean checkout, runs the whole
sign-off of both levels, the own checks, the view and LEF checks and the
manifest, and then rebuilds and signs off releases 1.2, 1.1 and 1.0 from
their release commits. From a clean checkout of the release commit e3341e0
it took 6,572 s (run 29).
Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make early`, `make checks`, `make check-levels`,
`make pin-table`, `make scan-table`, `make power-estimate`,
`make macro-paths`, `make port-paths`, `make failing-endpoints`,
`make handover-gap-trace`, `make read-hold`, `make release-1.0`,
`make release-1.1`, `make release-1.2`.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, microarchitecture, verification plan, design review, release notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench and the simulation models of the macro and clock gate |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated stimulus and expected results, own tests, traces and fault scripts |
| `constraints/` | SDC of the `func` mode at both grades and of the `shift` mode |
| `flow/` | floorplan, power grid, scan and placement scripts and settings |
| `scripts/` | own checks, reports, tables and pictures, CI lanes |
| `signoff/` | sign-off configurations of both levels and their locked limits |
| `views/` | committed hand-off views: abstract LEF, SS and FF Liberty |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and notes |
