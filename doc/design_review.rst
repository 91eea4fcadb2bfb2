MENDON-HHC design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below changed the plan, and each names
the test or run that covers it. A second reading of the plan added the cases
S1 to S5. The plan of release 1.1, the DONE packet made as an ECO on the
routed database of release 1.0, was reviewed in the same way and added R11 and
R12, with the notes that follow the table. The plan of release 1.2, the power
recovery at the same clock, outline and pins, added R13 and R14. The plan of
release 1.3, the 1.6 GHz grade of the same layout, added R15 to R18. The
plan of release 1.4, a new base layout of the 1.3 function for metal-only
ECOs, added R19 to R22. The plan of release 1.5, which clears COUNTS on a
read in a metal-only ECO on release 1.4, added R23 to R27. The column
"Status" says what has been run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - A buffer read in an enabled cycle followed by a gap: the macro sees an
       edge with ``ce_in`` low, its read data goes unknown, and the next
       enabled edge loads it, losing four samples.
     - The macros are clocked by the beam's gated clock, so a gap gives them no
       edge. The project's macro model makes the read data unknown after an
       edge with ``ce_in`` low, so the fault cannot hide.
     - bench run ``gaps``; gate simulation in sign-off
     - passes in RTL (run 3) and in gate simulation of both netlists (run 6)
   * - R2
     - high
     - With A broadcast and B shifted, the cells only see B ahead of A, and the
       interpolator's centre puts the equal-depth peak at lag -1, outside the
       window.
     - A is delayed by LAGS/2 ahead of its source register; the window is
       -LAGS/2 to LAGS/2 - 1 with lag 0 at equal content. The A delay line
       includes the interpolator's centre.
     - bench runs ``lags`` and ``handover``
     - passes (run 3)
   * - R3
     - medium
     - The latency table counted a word's last sample, not its first, and left
       out the interpolator's centre.
     - Depth is counted above the buffer's minimum; the table is recounted
       (specification, Latency and throughput).
     - bench run ``latency`` at D = 0 and 4k+1 to 4k+3
     - passes, 25 cycles (run 3)
   * - R4
     - medium
     - A depth and an interpolator phase applied in the same cycle act on
       different samples.
     - Every update names its slot, and its strobe travels with that sample
       (the tag bus).
     - bench run ``depthstep``
     - passes (run 3)
   * - R5
     - high
     - Clock gates with a constant enable and ``scan_en`` held at 1 leave
       registers and shift paths untimed, and shift hold fails at FF.
     - No gate has a constant enable. Registers that load every cycle are
       ungated. The flow's SDC leaves ``scan_en`` free; sign-off holds it at 0
       in ``func`` only.
     - no unconstrained endpoint after the tree; shift hold at FF in sign-off
     - passes: no unconstrained endpoint in either mode, hold at FF +6.8 ps in both modes (run 6)
   * - R6
     - medium
     - Gating ``pkt_in_ready`` from the reset pin cannot meet 350 + 350 + 21 ps;
       through the tree, ready stays high for a few cycles of reset; after
       reset, stale buffer data reaches the outputs.
     - The three outputs are ANDed with the reset's port register. The minimum
       reset length is 8 cycles. The fill holds ``out_valid`` and reports back.
     - bench run ``reset``; four-state reset check
     - bench run passes (run 3); the four-state check passes after the zero Doppler fix (commit ddde400)
   * - R7
     - medium
     - A read phase that follows D mod 4 meets the write phase in one macro
       for some depths.
     - Reads at fixed phases, a window of words, lanes chosen by D mod 4. The
       largest D (8,160) is derived in the specification.
     - bench run ``dsweep``; an assertion in the buffer that no macro gets two
       accesses in a cycle
     - passes (run 3); the assertion held in the buffer's unit runs
   * - R8
     - high
     - Channel rows between macros are too short for the stock tap script, so
       they fail the tap distance rule.
     - The floorplan script places a tap at both ends of every channel row.
     - ``signoff --early`` on the placed design; the floorplan check in CI
     - passes at placement (run 2) and in sign-off's placement check (run 6)
   * - R9
     - medium
     - A one-cycle 8x10 multiply in the combiner cannot meet the period on
       this kit.
     - Every multiply takes two cycles.
     - trial synthesis and placement at 694 ps
     - met at sign-off, setup +10.7 ps at SS (run 6)
   * - R10
     - medium
     - The first area budget left too little area per cell.
     - About 0.11 um2 a cell and a core of about 277 x 139 um; the outline is
       fixed from the measured area at RTL freeze.
     - first synthesis and placement
     - 63.5% at sign-off (run 6); 0.145 um2 a cell (run 1)
   * - S1
     - high
     - A depth change in traffic: the read register holds words of the old
       depth, so old samples repeat and a word is skipped, and the
       interpolator's taps still hold old-depth samples.
     - A depth change is taken only at a slot that is a multiple of four. The
       buffer reads the new depth's three words in the free phases before that
       slot, and the taps come from the window, not from a shift register.
     - bench run ``depthstep``
     - passes (run 3)
   * - S2
     - high
     - A reset that lies wholly inside an enable gap: the gated control state
       gets no clock edge and keeps its old state.
     - The gate of every register that reset clears is also enabled by its
       region's reset.
     - bench run ``reset``
     - passes (run 3)
   * - S3
     - high
     - A valid bit frozen by a gap is taken again by free-running logic, so the
       modem sees a sample several times, and a report is written repeatedly.
     - ``out_valid`` is high once per output sample. Every strobe from gated to
       free-running logic is counted only in a cycle with the enable high, and
       requests the other way are held until an enabled cycle.
     - bench checks of its own (``out_valid`` once per enabled cycle), runs
       ``gaps`` and ``packets``, and run ``handover`` with both handover-done
       pulses in an enable gap
     - passes (runs 3 and 11)
   * - S4
     - medium
     - A write to a shadow register while an earlier update's strobe is still
       travelling changes the settings that the strobe applies later.
     - The shadow registers are locked from an APPLY until its strobe has
       passed the combiner. Writes and a second APPLY are refused and counted.
     - bench run ``packets``
     - passes (run 3)
   * - S5
     - medium
     - A commanded sample number means different samples of A and B when their
       depths differ.
     - Every command names a slot on the D = 0 timeline, and its strobe goes
       around the memories with the D = 0 latency (specification, Samples and
       slots).
     - bench runs ``handover`` and ``depthstep``
     - passes in workload and depthstep, whose depths differ by up to 3,000 (run 3)
   * - R11
     - high
     - The DONE echoes the handover slot, direction and period registers,
       which the arbiter reads word by word as each is loaded. With the
       waiting flag cleared when the DONE header is loaded, handover H1 (slot
       N1) ends, the modem holds ``pkt_out_ready`` low and sends HANDOVER H2
       (slot N2), which is accepted and overwrites the three registers. The
       DONE then names N2, and H1 is never reported. Even without
       backpressure, a HANDOVER judged two cycles after its own last word
       changes word 2 before that word is loaded.
     - A HANDOVER is refused from the done pulse until the DONE's last word
       has been loaded, and STATUS bit 3 covers the same interval.
     - bench run ``packets`` of release 1.1: HANDOVERs sent while a DONE
       waits and while it is being sent, with ``pkt_out_ready`` low for long
       stretches. The DONE must name the ended handover, and the new HANDOVER
       must be refused and counted.
     - fixed in the design; the bench run packets of release 1.1 passes on
       RTL and both netlists (run 15). The case without backpressure is not
       in the bench (verification plan, Release 1.1).
   * - R12
     - medium
     - Copying the fan-in cones of the changed registers into the database.
       All 32 bits of the packet output register change, so the copy takes
       the whole read mux (about 288 register bits) and the report FIFO head
       (396 bits), about 250 cells or more, over the goal on cells added. The
       swept release 1.0 gates then fail the frozen placement item.
     - The ECO edits are the least logic that equals the patched RTL: a DONE
       word mux at the D pins of the output register, the flag, and the
       STATUS, ID and refusal terms. They are proved by equivalence against
       the synthesis of the patched RTL. Fillers are removed only where new
       cells go.
     - the ECO run record (run 14) with cells added, removed, resized and
       moved, nets rerouted and the frozen items, and the equivalence check
       of the release 1.1 sign-off
     - done: 171 cells added, 0 moved, 0 removed, 14 resized, 317 nets
       rerouted, frozen items pass, equivalence passes (runs 14 and 15)
   * - R13
     - medium
     - A macro gate enabled by sample enable and bank enable, hung on the
       ungated tree beside the beam gate. The worst hold path of 1.1,
       ``u_buffer_b.pack[3]`` to a macro write data pin at FF, passes at
       +6.8 ps only on 15 ps of common path through the beam gate. Parting
       the clocks at the ungated leaf leaves about 8.5 ps of that credit, or
       5.9 ps one level up, before the new gate's own delay, and twelve
       endpoints are already under 10 ps. The read path from the macro loses
       credit the same way at SS.
     - Each macro gate sits below its beam's gate with the bank enable
       register as its enable, so the macro pins share the clock path with
       ``pack``, ``row``, the bank enables and the window registers. Hold at
       the macro pins at FF in both modes is read after the tree.
     - sign-off hold at FF in both modes, with the worst paths to the macro
       pins and the read path's setup from the macro, against 1.1's, in the
       power recovery record (run 21)
     - done: hold at FF +12.3 ps in both modes, at ``pack[41]`` to bank 7's
       write data through the beam gate's common path; hold into the macro
       pins +14.0 ps against +8.2 ps in 1.1 and the read path +64.5 ps at SS
       against +84.9 ps (flow extraction; run 21)
   * - R14
     - medium
     - The first split of the power counted 3.1 mW of leakage as a class of
       its own, and all of the macros' Liberty power as clock pin power.
       Counted so, gating the macro clocks saves about 50 mW, not 53, and the
       dump gate about 3 mW, not 4.6, so a goal of 95 mW had no margin.
     - The split is taken from the sign-off figures, so that it adds up to
       149.4 mW. The goal is 100 mW, which needs both named changes and keeps
       about 4 mW for the gates and hold buffers. The gain of each change is
       estimated from the workload's activity before the layout.
     - the table of power by class for 1.1 and 1.2 from sign-off, beside the
       estimate made on the synthesized netlists (run 21)
     - done: 91.9 mW from sign-off against 90.9 mW estimated, class by class
       in run 21
   * - R15
     - high
     - At 625 ps a 350 ps port leaves 254 ps. In the layout of 1.2,
       ``pkt_in_valid`` (54 endpoints), ``pkt_out_ready`` (42) and
       ``pkt_in_data`` (9) miss by 37 to 55 ps, and the bare port register of
       ``rst_n`` by 8.4 ps. The chains ``rst_n`` to ``rst_n_q`` to
       ``pkt_out_data`` and ``pkt_out_ready`` to ``out_data`` to
       ``pkt_out_data`` miss by 7.3 and 13.5 ps in all, whatever the middle
       register's clock. The plan counted these 105 endpoints as control
       logic that a stage can fix.
     - A port budget table at 625 ps (specification, Speed grades). Bare port
       registers on the packet inputs with a skid buffer behind a registered
       ``pkt_in_ready``, an output queue so that ``pkt_out_ready`` only holds
       or advances the output register, and the reset's hold on the
       handshake outputs made by registers that take ``rst_n`` directly.
     - sign-off port paths of both levels, with the worst path from each
       packet and reset pin in the closure record; the locked bench's packet
       and reset runs; the four-state reset check
     - done: sign-off's port paths at 625 ps, worst +11.8 ps
       (``pkt_in_data`` to its port register), ``rst_n`` +22.1 ps,
       ``pkt_in_valid`` +34.4 ps, ``pkt_out_ready`` +23.4 ps, every output
       +58.7 ps or more; +69 ps more each at 694 ps (run 27); the locked
       packets and reset runs and the four-state reset check pass
   * - R16
     - medium
     - The plan read the enable group at +20.9 ps and planned more clones.
       That worst is ``pkt_out_ready`` to ``u_control.report_count[2]``,
       since the group's report takes any startpoint. The clones pass at
       +26.2 ps from the pin and the 180 gate enables at +18.6 ps at 625 ps,
       and more clones would lengthen the pin's net.
     - The enable is left as it is. The own report gives the worst path from
       the clones beside the group's worst, and clones are added only for a
       failing path that starts at one.
     - the enable report at 625 ps with the worst path from the clones, in
       the trial and closure records (runs 26 and 27)
     - done: at 625 ps the group's worst is +17.0 ps from ``rst_n``, and
       from the clones +99.0 ps in the trial (run 26b) and +65.1 ps in the
       layout (run 27); no clone was added
   * - R17
     - high
     - The locked bench has ``COMBINER_LEAD = 20`` and checks only that the
       stimulus has a gap after slot s + 20. With one more stage ahead of the
       combiner's take, both done pulses of the handover case fall in
       enabled cycles, the bench still reports 2 of 2 in a gap, and the 1.1
       hazard goes untested. Beamformer, buffers, interpolator and rotator
       (733 of the failing endpoints) all lie ahead of the take.
     - The count of enabled cycles from the beamformer's take to the
       combiner's take stays 20. Ahead of the take, paths close by moving
       stage boundaries, threshold voltage and sizing, and a stage added
       there is paired with one removed. Up to three stages may go after the
       take.
     - the handover case's done pulses traced in the simulator at their gap
       cycles on the RTL of 1.3 (``make handover-gap-trace``, with its fault
       ``make handover-gap-trace-fault``), and the fault target of the done
       pulse in a gap (``make handover-gap-fault``) still failing
     - done: no stage moved (runs 26 and 27), latency 25; both done pulses in
       gaps at cycles 13,539 and 15,398, the trace's fault fails at cycle
       13,540, and ``make handover-gap-fault`` fails as before
   * - R18
     - low
     - Only the 1.44 GHz goal binds. With 8.1 mW of room below 100 mW at
       1.44 GHz, the same netlist reaches at most about 105.4 mW at 1.6 GHz,
       so additions inside the first 14 mW of room at 1.6 GHz would put the
       1.44 GHz level over its goal.
     - One budget of 8.1 mW for all additions at 1.44 GHz, leakage counted in
       full, tracked class by class against 1.2. The goal at 1.6 GHz is
       106 mW.
     - power by class at both speeds from sign-off, against 1.2 and the
       estimate made before the layout (run 27)
     - done: 95.1 mW at 1.44 GHz (+3.3 mW of the 8.1, leakage 3.1
       to 4.0 mW) and 99.8 mW at 1.6 GHz, against an estimate of 93.0 and
       98.0 mW; the combinational class took 2.9 mW of repair at 625 ps that
       the netlists do not show (run 27)
   * - R19
     - high
     - The scan stitch takes every SDFH cell after global placement, and the
       scan chain check fails when any SDFH cell is off a chain, so about 100
       spare scan flops either join the chains unplanned or fail ``make
       scan-shift``. A dont_touch spare flop on the clock net stops the tree
       builder.
     - The spare gates are dont_touch and the spare flops are not. The
       stitch, the reorder and the project's scan, floorplan and skew scripts
       find the spares by name.
     - scan shift through all 16 chains with the spare flops in them (``make
       scan-shift``); the scan chain table (``make scan-table``); the tree
       stage's log
     - fixed; scan shift passed through all 16 chains with 77 spare flops,
       four or five a chain, and the tree stage built the tree with the
       spare flops free (MENDON-HHC runs, run 32)
   * - R20
     - medium
     - With the scan-path buffers cut to a quarter (1,964 cells, 114.5 um2
       removed) and about 115 um2 of spares added, the routed cell area lands
       about 1 um2 over 1.3's 12,286 um2 before any other change, while
       routing alone put in 2,909 repair buffers in 1.3. A reach of 15 um
       needs at least 92 groups, 108 on a regular grid still leave 429
       registers out, and twice the density near control makes 110 to 120.
     - The routed cell area other than the spares is held to 12,286 um2, with
       the spares' area in a row of its own. The reach is 20 um, with about
       80 groups.
     - sign-off's ``cell_area_um2`` and the spares' area in the closure
       record; ``make spare-reach`` and ``make spare-reach-fault``
     - fixed; 77 groups, worst reach 16.7 um, and the reach check failed
       without group 63; cell area 12,123.1 um2 without the spares and
       107.8 um2 of spares (run 32)
   * - R21
     - high
     - A spare flop stitched in by metal at ECO time gets two new scan links.
       In 1.3, 63% of the links from ungated to gated flops needed a hold
       buffer (211 of 333), and 34% of those between gates did. 96% of the
       flops sit under one of the 180 gates, so about 86% of such ECOs would
       miss shift hold at FF with no delay cell at hand.
     - The spare flops hang on the ungated clock with D tied low, and are
       stitched in the base layout, about five a chain, so that their links
       are repaired with the rest. An ECO rewires only D and QN, and a
       register under a gate is built with the hold multiplexer.
     - hold at FF in the ``shift`` mode of sign-off on the base layout; the
       spare flop procedure (integration notes, ECO guide)
     - fixed; hold at FF in shift +7.6 ps in sign-off on the base layout,
       the worst path being a spare flop's scan link (run 32)
   * - R22
     - medium
     - The plan's first group of 1.14 um2 fits only xp33 and xp5 gates. A
       NAND2 at SS with a 20 ps input slew and 5.76 fF takes 100 ps at xp33
       LVT, against 42.6 ps at x1 LVT and 36.0 ps at x1 SLVT, and the flow
       bars the xp sizes from its repair.
     - Drive 1 or more, half of the groups SLVT and half LVT (SLVT to about
       32.5% of cells), about 1.4 um2 a group.
     - the spare mix and its area (integration notes, ECO guide); the SLVT
       share of the final netlist (``make slvt-share``)
     - fixed; drive 1 and more, 39 LVT and 38 SLVT groups, 1.40 um2 a
       group; SLVT 29.9% of the final netlist's cells (run 32)
   * - R23
     - high
     - The plan cleared the counts when the COUNTS word is loaded for
       sending, as releases 1.1 and 1.2 read it. From 1.3 a word is read when
       it is queued, and it waits while ``pkt_out_ready`` is low. A READ of
       COUNTS is queued reading malformed = 0, the modem holds ready low and
       sends three malformed packets, and the clear at the load makes the
       next READ give 0: three events are in no read value.
     - The clear takes place at the edge at which the COUNTS word is queued,
       in the plan, the interface specification and the model. Events while
       the word waits count towards the next read.
     - bench run ``counts`` of release 1.5; ``make eco-clear-step``
     - fixed; ``counts`` passes on the patched RTL and on both netlists, and
       fails on 1.4's RTL from its first reads of the ID and COUNTS on, so
       that the bench stops before the R23 sequence (run 35); a clear
       without ``push`` fails ``counts`` and the own test of a drop at the
       clearing edge, which the patched RTL passes (run 39)
   * - R24
     - high
     - Every spare group ties low only and holds no AND2, and the D nets of
       bits 7 to 1 are driven by non-inverting gates with fanout 1. An AND
       with the clear in front of each D pin costs two gates, about 53 in
       all, and the four SLVT groups within 20 um hold only 16 inverting
       cells of the kinds that make an AND.
     - At most 64 spare logic gates from the groups within 35 um, LVT or SLVT
       as each path's slack allows, with a shared term of the counts'
       next-state cones used where the clear folds into it.
     - ``make eco-spares`` and its fault; ``make eco-cones``; equivalence
       of the routed netlist with the patched RTL
     - fixed; the clear folds into each count's hold term, its inverse and
       its reset, which every term of bits 7 to 1 holds, so each count takes
       eight gates and the edit 24 from six groups within 12 um; the cone
       check and both equivalence checks pass (run 35)
   * - R25
     - high
     - With ``layers`` holding V5 to M9 the round fails on nets that it must
       change: bit 0 of the ID has M6 wire and two VIA56, and ``push`` and a
       reset net have M6 too. The router's incremental round rips up every
       net whose pins change and moves neighbours.
     - ``layers`` holds V7 to M9. Keeping M6 and up is a goal: changed nets
       keep their wiring and gain stubs, other nets keep theirs, and the
       changed nets are routed alone beside the held wiring. Once a round
       meets it, ``layers`` holds V5 to M9.
     - the mask comparison of 1.5 with 1.4 (``make eco-layers``) and the
       frozen check
     - fixed; the incremental round changed M6, V6 and M7, and the round
       that routes only the new connections in a session of its own, with
       every other wire held, left V5 to M9 as they were; ``layers`` holds
       V5 to M9 in both configurations (run 35)
   * - R26
     - medium
     - The read address is loaded from the last header's address field and
       steps with every push, in the report and DONE states too. After an
       APPLY with address 0 a report's third word is queued with the address
       at 0x02, so a decode of address and push alone clears the counts with
       no READ. Nor has the netlist a bare increment net for bit 0, and a
       multiplexer that chose the increment in a reset cycle would override
       the reset.
     - The clear is a push while the send state is SEND_RESPONSE and the
       read address is 0x02, with reset low, and reset wins over it.
     - bench run ``dropped`` of release 1.5; equivalence with the RTL, in
       which reset wins; ``make eco-clear-step``
     - fixed; ``dropped`` passes on the patched RTL and fails on 1.4's; the
       decode is release 1.4's own net for a response word at 0x02, and bit
       0 flips on the clear with reset in its term (run 35); a report
       dropped at the clearing edge is in the next read value, or lost with
       the dropped count at 255, and a clear that loads zero and a saturated
       count that takes the drop fail the own test though they pass the
       bench (run 39)
   * - R27
     - low
     - The fallback that made the whole clear a cycle ahead in a spare flop
       needs ``pkt_out_ready`` in its D, which reopens the port path that
       1.3 took out.
     - Only the state and address part is made a cycle ahead, ANDed with the
       live ``push``.
     - the port paths at 625 ps, and equivalence, if the fallback is used
     - not needed; the clear met 625 ps without the fallback, so no spare
       flop is used and no port path changed (run 35)

Release 1.4 notes
-----------------

The release 1.4 review also noted these points, which are not faults:

* Grouping the chains by gate removes most changes of gate along them.
  Regrouped alone, run 27's chains keep 485, and their wire gets slightly
  shorter (26,848 against 27,379 um).
* A delay at the root of the scan enable's tree is safe, since sign-off holds
  ``scan_en`` at 0 in ``func`` and shift runs at 5 ns.

Release 1.3 notes
-----------------

The release 1.3 review also noted these points, which are not faults:

* The read path from the macros keeps +8.7 ps at 625 ps in sign-off on the
  layout of 1.2 (-4.5 ps in the flow's extraction); every output port passes
  (worst +1.1 ps); the scan budget scales with the period in the SDC; and
  hold at FF does not depend on the period.
* Moving from 15.1% to 35% SLVT adds about 1 mW of leakage at SS.
* The area of added stages was not checked, because the plan lists none, nor
  was shift mode at 625 ps or IR drop. The closure record gives all three.

Release 1.1 notes
-----------------

The release 1.1 review also noted these points, which are not faults:

* The new flop lengthens one scan chain by one. Because a chain with an odd
  number of flops gives its bits out inverted (integration notes, Scan), the
  output polarity of that chain can flip, so the scan chain table and the
  scan shift simulation follow the ECO.
* A READ header in decode can fall behind a DONE that was chosen a cycle
  earlier, as it can behind a report in release 1.0. The response then follows
  the DONE (interface specification, Conflicts and order).
* The done pulse already fires for a HANDOVER to the current weight, so that
  HANDOVER gives its DONE with no change to the combiner.
* Reset clears the DONE-waiting flag with the rest of the control state, so a
  waiting DONE is dropped like the reports.

Release 1.2 notes
-----------------

The release 1.2 review also noted these points, which are not faults:

* With the macro gate below the beam gate, every edge that a macro sees has
  ``ce_in`` high, so the model's unknown read data never arises and no access
  is dropped or repeated.
* The sample enable is still needed in the macro's clock, because at depths
  of 30 or 31 (mod 32) a bank's read is followed at once by the write to the
  same bank, and a gap between them must not give the write's edge early.
* The dump chain's load and 71 shifts fit inside the start and the 72
  enabled cycles after it, and the dump gate keeps the sample enable in its
  term because it hangs below the lag cell's gate.
* The 88 or so gates of the two named changes cost about 0.15 mW.

Not adopted
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - ID
     - Proposal
     - Reason
   * - N1
     - Set the locked cell count to 82,000.
     - The locked value is a ceiling on synthesis, at twice the estimate,
       because settings alone move the count by about half. The planned size
       was later corrected to about 70,000 cells at LAGS 72, with a ceiling of
       140,000, because the first estimate assumed more flip-flops than the
       design needs.
   * - N2
     - Add a goal on the sign-off clock skew figure.
     - That figure leaves out the macros' clock pins. The project's own script
       measures skew over every sink against 60 ps.
