MENDON-HHC verification plan
============================

The block is checked against a bit-exact reference model in Python
(``model/``), written from the specification. A generator
(``model/gen_cases.py``) writes each test's stimulus and expected results into
``tests/cases/NAME/``. The top-level testbench (``tb/mendon_tb.sv``) is written
from the specification as well: it plays a case into the design, compares every
output sample, report and read response with the expected files, and checks the
port rules of the interface specification on its own. One run is one case,
chosen by ``+test=NAME``.

Case files
----------

All numbers are hexadecimal without a prefix, separated by single spaces.

``stim.hex``
  One line per clock cycle from the start of the run:
  ``rst_n sample_en s0i s0q s1i s1q s2i s2q s3i s3q``. The subarray values are
  10-bit two's complement (three digits). The testbench drives line c before
  rising edge c.

``pkt.txt``
  The packet words to offer, in order, one per line: ``cycle word last``. A word
  is offered from cycle ``cycle`` on, once the word before it has been taken,
  and held with ``pkt_in_valid`` high until taken. A line ``A cycle`` abandons
  the rest of the packet in progress at that cycle (a packet that a reset
  cuts): its remaining words are skipped.

``out.hex``
  The expected output samples in order, ``i q`` (three digits each), one per
  cycle in which ``out_valid`` is high. A line ``R`` marks a reset: the samples
  before it form one epoch, and the design may leave out up to 32 samples at
  the end of an epoch (those still in the pipeline when the reset came).

``rsp.txt`` and ``rep.txt``
  The expected words of read responses (opcode 0x82) and of reports (opcode
  0x90), each in order: ``word mask last``. A word matches when
  ``(got ^ word) & mask`` is zero. ``R`` marks a reset as in ``out.hex``; a
  report may be left out at the end of an epoch.

``ready.txt``
  Lines ``cycle pct`` in decimal: from that cycle on, ``pkt_out_ready`` is high
  in ``pct`` percent of the cycles.

``done.txt``
  Optional. One slot a line, in decimal: a fade of the first epoch takes its
  last step at that slot, and its handover-done pulse must fall in an enable
  gap (see the testbench's own checks).

The testbench runs until ``stim.hex`` ends, then 400 more cycles with the
enable low, and fails if an expected sample, report or response is missing or
an unexpected one comes. The end of the run closes the last epoch like a reset:
up to 32 samples and one report may be left out there, because they are still
in the pipeline when the enable stops. ``+ready_pct=N`` overrides
``ready.txt`` and holds ``pkt_out_ready`` high in N% of the cycles (a fixed
pseudo-random pattern, ``+seed=S``).

Runs
----

=========== ====================================================================
Test         Content
=========== ====================================================================
workload     sustained traffic with random gaps, both beams, an APPLY and a
             handover; prints the figures ``samples_per_enable``,
             ``samples_per_estimate`` and ``latency_cycles``; gives the activity
             for power
handover     a common frame on both beams at a known offset, Doppler and phase,
             with enable gaps, through a whole crossfade from A to B and a
             fast one back to A (R2, R4); both handover-done pulses fall in an
             enable gap, of one and of three cycles, and STATUS and COUNTS are
             read during the first fade and after each
gaps         a one-cycle gap after each of the four phases on both beams, and
             the enable toggling every cycle (R1)
lags         the known offset swept over -32 to +31 with short accumulations;
             the reported lag and phase are checked (R2)
latency      latency at D = 0 and at D = 4k+1, 4k+2 and 4k+3 (R3)
depthstep    (D, phase) stepped across the phase wrap in both directions, during
             the crossfade and with B alone (R4, second review case 1)
reset        reset in mid-packet with valid held high, at the minimum length,
             inside an enable gap, and the access in the first cycle after it
             (R6, second review case 2)
dsweep       D over 32 consecutive values, 0 and the largest (R7)
packets      register writes and reads, backpressure, report FIFO overflow,
             malformed packets (among them a HANDOVER whose parameter word
             lacks ``pkt_in_last``), refused writes and commands (second review
             cases 3 and 4)
limits       full-scale inputs that saturate every stage, late and repeated
             handover commands
=========== ====================================================================

Checks of the testbench's own
-----------------------------

* No word is taken on ``pkt_in`` from the cycle after an edge that samples
  ``rst_n`` low until the internal reset has ended; the count is printed and
  must be zero.
* ``out_valid`` is high at most once per enabled input cycle, and ``out_i`` and
  ``out_q`` are zero while it is low.
* ``pkt_out_valid``, once high, holds with the same word until it is taken.
* Latency is the cycle of an output sample less the cycle in which the same slot
  was presented, over every output sample with the enable high throughout.
* For every slot s in ``done.txt``, the line after the one that presents slot
  s + 20 has the enable low. The combiner takes slot s at the edge at which the
  beamformer takes slot s + 20 (the beamformer, buffer, interpolator and
  rotator stages of the latency table), and the done pulse stands in the cycle
  after that edge. A slot that is never presented fails the run as well.

Handover-done pulse in a gap
----------------------------

Control takes the combiner's apply-done and handover-done pulses in any cycle,
not only in enabled ones (runs record, run 3). The handover run holds the
pulse in a gap for both fades, and the reads after each fade must show
handover busy low and the weight at its target. We planted the old condition
(``en && ho_done``) in a copy of control, and the run then fails at the first
read after the fade, because busy stays set, and again at the fade back to A,
which is refused:

::

    BENCH ERROR handover cycle 13746 slot 11204: read response word 1, expected 00008004 mask ffffffff last 0, got 00008006 last 0
    BENCH ERROR handover cycle 15266 slot 12419: output sample, expected 3b8 2f3, got 3b8 2f4
    BENCH FAIL handover: stopped after 10 errors at cycle 15282

The other nine runs pass with that fault. ``make handover-gap-fault`` repeats
the failing run. With the gap moved one line earlier, so that the pulse falls
in an enabled cycle, the run stops with ``handover-done pulse outside an
enable gap``.

Surviving mutant
----------------

Sign-off's mutant check leaves one survivor in the control draw: the load
condition of buffer B's ``depth_low_new`` (``rtl/align_buffer.sv`` line 67)
stuck at 1. The register then takes bits 1:0 of the DEPTH_B shadow at every
enabled edge, not only with the apply bit.

The register is read at two points only, 5 and 7 enabled cycles after the
apply bit stands at the buffer's input (``change_step5`` and
``window_switch``). Both reads come from the apply bit in the buffer's tag
delay line. Between the load and the reads the shadow can change in two ways:

* A WRITE, which is refused from the acceptance of the APPLY until the
  apply-done pulse, and that pulse needs the same apply bit to pass the
  combiner, at least 18 enabled cycles after it entered the buffer. Only one
  apply bit can be in flight, because a second APPLY is refused while the
  first is busy.
* A reset, which clears the shadow and the buffer's tag delay line at the same
  edge, because every reset leaf is one register after the same root. The
  reads that were due never happen.

So the value read is always the value loaded with the apply bit. The sign-off
proof starts from zeros and does not carry the lock as an invariant, which is
why it ends undecided rather than equivalent.

We planted the mutant in a copy of the RTL, kept a second register with the
original condition beside it, and compared the two at every read. Each
sequence also ran on the unchanged RTL, and every port was compared cycle by
cycle. Every case opens with a handover to B, so that beam B reaches the
output.

=============== ============================================================ ======
Sequence        Content                                                      Reads
=============== ============================================================ ======
refused         16 APPLYs after the fill, each with five DEPTH_B writes      34
                refused while the apply bit walks through buffer B, half of
                them with the enable toggling
resets_min      reset of 8 cycles at every offset from 8 slots before the    118
                APPLY slot to 29 after it, some with a refused WRITE cut by
                the reset, then a WRITE and an APPLY at once after it
resets_short    the same with 1-cycle resets, below the specified minimum    119
release         12 DEPTH_B writes from inside the lock to after its release, 34
                then an APPLY, with and without gaps
adjacent        WRITE and APPLY queued back to back in both orders, and      26
                writes of DEPTH_A and DEPTH_B together
write_handover  DEPTH_B written with no APPLY, then HANDOVERs, then an APPLY 4
gaps_lock       gaps of 3 to 17 cycles between single enabled cycles while   14
                the apply bit is in buffer B, with refused writes in the
                gaps
fuzz1 to fuzz6  40,000 cycles each of random writes, APPLYs, HANDOVERs,      581
                resets of 1 to 9 cycles and gap patterns
=============== ============================================================ ======

No read differed and no port differed in any of them. The sequences did reach
the window between the buffer's input and the window switch: in refused, 25
refused DEPTH_B words and 56 gap cycles fell in it, and in resets_min, 7
resets. To show that the comparison can see the register, we also removed the
lock in a copy of control. The refused and gaps_lock sequences then gave 28 of
34 and 7 of 14 differing reads, and the ports differed. The mutant stays listed
as a survivor, and the bar of 14 of 20 allows for it.

Release 1.5
-----------

Release 1.5 makes a read of COUNTS clear the three counts, and the ID gives
version 3 (interface specification, Registers). Its RTL, model, testbench and
cases are a patch in ``eco/counts_clear.patch`` that make applies to a copy of
the project, so the locked bench and cases of the base stay as they are. The
testbench itself is unchanged. The model gives every count a value per read
window: at the edge at which the COUNTS word of a READ response is queued,
each count takes that cycle's increment (none when saturated), and the
dropped count takes only the drops since the last read that cleared it. A
malformed READ clears nothing, and reset clears as before. The model's unit
tests (``make eco-model``) hold the rule, and each new test
failed on the model of 1.4.

The ten cases were generated again by the patched model. Only the read
responses of ``packets`` and ``reset`` changed, which read the ID or COUNTS.
Two cases are new, since sign-off allows twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Content
     - Counts sent, read
   * - ``counts``
     - reads without COUNTS and four malformed READs, none of which clears;
       events in the words just ahead of a READ, which its value holds; a
       READ of COUNTS while ``pkt_out_ready`` is held low, three malformed
       packets behind it and a second READ that must give 3 (R23), once with
       COUNTS as the third word of the response; a reset between reads; after
       a second reset, the READ exit case of ``make read-hold``, a READ that
       the queue cannot take whole with a WRITE to its last register right
       behind it
     - malformed 22, refused 11; read 20 and 10, the rest lost to the reset
   * - ``dropped``
     - an APPLY with address 0 and a HANDOVER with address 2, so that report
       and DONE words are queued while the read address steps through 0x02,
       then two READs of COUNTS with counts that are not zero (R26); two
       dropped reports, with the READ one cycle after the last one in which
       the model lets the second drop fall; after a reset, counts driven past
       255 and read at once, and read again after saturation
     - malformed 821, refused 773, dropped 2; read 775, 772 and 2, the rest
       lost to saturation

The generator checks every case's tally: the events sent equal the counts
read, plus those lost to a reset or to saturation. This check failed on a
model that never clears. The model cannot place some events, so these are
left to the equivalence checks and to the cone check of the layout:

* a reset at the edge at which a COUNTS word is queued, since the model takes
  no READ within 40 cycles of a reset;
* a drop in the very cycle of the clear, since a report's drop is only known
  within a window of 280 slots; the own test ``make eco-clear-step`` places
  one (below);
* a dropped count of 255, which needs about 260 dropped reports; the own
  test places one, with a drop at its clearing edge.

The release is checked in these ways, and the closure record gives the
results:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Check
     - Target
     - Passes when
   * - the twelve runs on the patched RTL and on the synthesized and routed
       netlists, at both levels
     - sign-off, ``make eco-bench``
     - every run passes; the packets and reset runs read ID version 3
   * - the same runs on the RTL of 1.4
     - by hand, in the run record
     - ``counts``, ``dropped``, ``packets`` and ``reset`` fail
   * - the READ exit mutant that survived 1.3 and 1.4
     - ``make eco-read-exit-fault``
     - the ``counts`` run passes on the patched RTL and fails on the mutant
   * - a clear without ``push``, which clears while the COUNTS word waits
       (R23's fault)
     - by hand, in the run record (run 39)
     - the ``counts`` run fails on it
   * - a report dropped at the clearing edge (R23, R26)
     - ``make eco-clear-step``, ``make eco-clear-step-fault``
     - twelve READs of COUNTS held in the port while the report FIFO fills,
       released one cycle apart so that a drop falls on a clearing edge, and
       a thirteenth held while 260 reports are dropped and released as the
       first that hit; every COUNTS word equals the drops since the clearing
       edge before it, up to 255, the values and the drops lost to
       saturation add up to every drop, and drops fell on a clearing edge
       below 255 and at 255; the faults (the clear without ``push``, the
       clear that loads zero instead of the increment of its cycle, and the
       saturated dropped count taking the drop at its clear, the last two of
       which pass all twelve bench runs) must miss the sum
   * - equivalence of the routed netlist with the patched RTL
     - sign-off, ``make eco-equiv``
     - the proof holds, reset winning over the clear included
   * - next state of the three counts
     - ``make eco-cones``, ``make eco-cones-fault``
     - for every input row of each count's cone, cut at push, the decode of
       a response word at 0x02 and the reset register, bits 7 to 1 are 0 and
       bit 0 the increment when the clear is true, and the cone of 1.4
       otherwise; the fault leaves one pin of the edit list out, and bit 2 of
       the malformed count must then fail
   * - spares against the budget
     - ``make eco-spares``, ``make eco-spares-fault``
     - at most 64 spare logic gates, from groups within 35 um of the count
       registers, and the ``nets_rerouted`` goal equal to the nets that the
       edit list changes; the fault asks for a budget of 16
   * - masks from V5 up
     - ``make eco-layers``, ``make eco-layers-fault``
     - no wire or via of V5 to M9 differs from 1.4's; the fault moves one M6
       wire by a track
   * - frozen cells, placement, clock tree and layers
     - sign-off ``frozen`` and goals
     - no cell added, removed, resized or moved, and V5 to M9 unchanged
   * - abstract
     - ``make eco-checks``
     - the LEF holds 1.4's outline, pins and obstructions

The own checks of release 1.4 run on the layout of 1.5 with their faults as
before: floorplan (on the routed DEF, whose utilization is judged at
placement only), the four-state reset check, scan shift through all 16
chains, SLVT share, spare reach, clock skew and the enable and broadcast
report.

Release 1.1
-----------

Release 1.1 adds the DONE packet (opcode 0x91, address 0, length 2). Control
queues one at every handover-done pulse, in any cycle, and its two words echo
the slot N and the direction and period of the HANDOVER that ended, with the
other bits zero. Between packets a read response goes first, then a DONE, then
the reports. From the pulse until the DONE's last word has been loaded for
sending, a new HANDOVER is refused and counted, and STATUS bit 3 (DONE
waiting) is high. The ID register gives version 2.

Model and cases
~~~~~~~~~~~~~~~

The model gives every accepted HANDOVER one DONE, with its pulse window taken
from the fade's end as before. A HANDOVER to the weight already held may end
anywhere from its acceptance to its slot N at the combiner. The model then
follows the packets to the modem:

* While ``pkt_out_ready`` is high most of the time, a packet's load is bounded
  by margins, and the DONE's place among the read responses and reports of its
  epoch is a range.
* While ``pkt_out_ready`` is held low, and in single cycles of it, the model
  follows the output register word by word. The order there is exact, and a
  single ready cycle takes exactly one word.
* A reset drops a DONE that is still waiting.
* A READ while ``pkt_out_ready`` is held low is answered when the port frees,
  and no other word may be offered before that.

Where a decision depends on a cycle that the model cannot fix, it raises
``AmbiguousTiming`` and the generator must keep clear, as for reports. A
HANDOVER is judged against the DONE's load window, and STATUS bit 3 is left
out of the mask where the read spans the pulse or the load.

Each case folder gets one more file when a DONE is expected:

``dpk.txt``
  The words of the DONE packets, as in ``rsp.txt``. The header line carries
  four more numbers, the least and the most read responses, then the least
  and the most reports, of the same epoch that may have been sent before it.

The testbench takes opcode 0x91 as a third stream. It compares every DONE
word with its mask and last bit, checks the counts on every DONE header, and
fails on a DONE that is missing at a reset or at the end or that comes
unexpected. No check of release 1.0 was removed. The case folder is the macro
``CASE_DIR``, with ``tests/cases/`` as its default, so the sign-off of release
1.1 can pass the folder of the patched cases.

The new scenarios are these:

* packets, R11. A fade to A ends at slot 13,600 + 127 with
  ``pkt_out_ready`` low since slot 13,000 (cycle 13,677), so the DONE header
  is loaded at once and stands. A HANDOVER is judged 106 cycles after the
  pulse while the header waits. A single ready cycle at cycle 14,675 takes the
  header, and a second HANDOVER is judged 54 cycles later, 111 cycles before
  the next single ready cycle takes word 1 and loads the last word. Both are
  refused, the DONE names slot 13,600, and a STATUS and COUNTS read after it
  shows bits 1 and 3 low and two more refusals.
* packets, order. The DONE of a fade to B at slot 18,000 waits behind the
  first of four held reports, and a STATUS read after the pulse goes ahead of
  it with bit 3 high and bit 1 low. When ``pkt_out_ready`` returns, the order
  must be report, response, DONE, then the other three reports.
* packets, HANDOVER to the weight already held (slot 7,600), with junk in bits
  30:16, which the DONE must leave out. limits already held one (slot 11,400).
* reset. A fourth epoch ends with its DONE held back by ``pkt_out_ready``. The
  DONE is never sent, and in a fifth epoch ID reads version 2 and a new
  HANDOVER is accepted and gives its own DONE.

============ ===== ======================================================
Run           DONE  Note
============ ===== ======================================================
workload      1
handover      2     both pulses in enable gaps, order as ranges
depthstep     1
reset         2     one more dropped by the reset
packets       4     R11, order against a held report and a read, no-op
                    HANDOVER
limits        5     one HANDOVER to the weight already held
others        0     their fades end after the run
============ ===== ======================================================

Regenerating all ten cases leaves gaps, lags, latency and dsweep unchanged,
and adds ``dpk.txt`` alone to workload, depthstep and limits.

Results
~~~~~~~

The bench was built with Verilator 5.046 as sign-off builds it
(``--binary --timing``, timescale 1ns/1ps) from the root of the patched copy,
and each run got ``+period_ns=0.694`` last. All ten runs print BENCH PASS on
the release 1.1 RTL and take 2.9 s together, after a build of 31 s. The same
ten runs also pass in the four-state simulator. ``signoff run
signoff/mendon.toml --only design,bench`` in the patched copy passes design
(14 of 14 items) and bench (13 of 13, 26 s), with
``bench_samples_per_enable`` 1, ``bench_samples_per_estimate`` 4096 and
``bench_latency_cycles`` 25. The model's own checks pass, 48 of 48, eight of
them on DONE.

On the release 1.0 RTL the same bench fails six runs. workload, handover,
depthstep and limits miss their DONEs, and reset misses them and reads
version 1. packets stops after ten errors, on the version, then on STATUS and
COUNTS because release 1.0 accepts the first R11 HANDOVER, then on the output
samples from its slot 15,200. gaps, lags, latency and dsweep pass, because no
fade of theirs ends.

We planted faults in copies of the release 1.1 control, one at a time:

================================= =========== ===============================================
Fault                             Fails       First error
================================= =========== ===============================================
lock released at the DONE header  packets     DONE word 1, expected 00003520, got 00003b60
waiting reports before the DONE   packets     DONE packet out of order, expected after 16
                                              to 16 reports, got after 19
version left at 1                 packets,    read response word 1, expected 4d480248, got
                                  reset       4d480148
reset keeps a waiting DONE        reset       DONE packet out of order, then word 1 of the
                                              dropped DONE (000004b0)
STATUS bit 3 tied low             packets     read response word 1, expected 0000800c mask
                                              fffffffe, got 00008004
================================= =========== ===============================================

Every other run passed with each fault. The handover-done pulse in a gap,
planted in the release 1.1 control by ``make handover-gap-fault``'s script,
still fails handover with the read response error quoted above.

One half of R11 is not checked, a HANDOVER judged within a few cycles of the
pulse without backpressure, because the model cannot place the pulse to the
cycle. The free-flowing DONEs are ordered by ranges, and only the
held stretches fix the order exactly. The simulation put the DONE of a
HANDOVER to the weight already held at its slot N at the combiner (DONE
header at slot 11,423 for slot 11,400 in limits, 7,624 for 7,600 in packets),
inside the window that the model allows.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1, so its testbench and cases are
those of 1.1, unchanged and locked. What changes is where registers and
macros receive clock edges (microarchitecture, Clock gates), and the bench
sees such a fault only where it changes data at the ports. We therefore
checked the new gates in three ways:

* the ten runs on RTL and on the synthesized and routed netlists, in sign-off
  (run 21);
* the correlator's assertion that the dump gates are open at the start and at
  every shift that the estimator waits for, and ``make dump-window-fault``,
  whose copy closes the window two cycles early and must stop the workload
  run on that assertion;
* equivalence of both netlists with the RTL, which holds every gate's enable
  to its RTL term.

The window is one shift longer than the estimator needs, so closing it one
cycle early changes nothing. Closing it two to five cycles early passes the
bench's compares, because it spoils only the last lags' sums and the peak
never lies there in the cases. Twenty cycles early fails workload and lags.
The assertion stops the run from two cycles on. Sign-off's bench runs do not
show whether they stop on the assertion, so the fault target runs in this
project's simulator.

The mutant draw of release 1.2 holds four mutants that the bench does not
catch. In the whole sign-off (run 21) the check set the first aside by its own
rule and drew another, proved the third equivalent, and counted the other two
as survivors, 29 of 30 and 19 of 20 caught. A sign-off bench run on the first
release 1.2 RTL, whose report FIFO the check could not model, counted all four
as survivors (28 of 30, 18 of 20).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test sees it
   * - ``ce_in`` of buffer B's bank 2 stuck at 1
     - The macro's gate opens only on its bank enable, so every edge the
       macro sees has ``ce_in`` high already, in every mode. Set aside by
       sign-off (a RAM's idle pins).
   * - bit 3 of ``open_left`` stuck at 1
     - The count never reaches zero, so the dump gates stay open as in
       release 1.1. It costs power and no function, and it survives.
   * - ``cordic_done`` stuck at 1 as ``rep_win``'s load
     - ``rep_win`` then follows ``peak_win`` in every enabled cycle. Control
       writes it to the report FIFO at the edge after ``cordic_done``, which
       still sees the value loaded with it, and ``peak_win`` holds until the
       next search. Proved equivalent by sign-off.
   * - buffer B's ``depth_low_new`` load stuck at 1
     - the survivor of release 1.0 (Surviving mutant above)

Line coverage stays at 100%. One branch of 360 is not reached: the implicit
else of the shadow registers' reset-or-write block in control, because their
gate now opens only in reset or on a write, so every edge they see takes one
of the two branches.

Release 1.3
-----------

Release 1.3 keeps the function of release 1.1, so its testbench and cases are
those of 1.1, unchanged and locked, and the bench runs at each grade's period
(the 1.6 GHz grade's design description gives 625 ps). The new logic is in
control's packet ports: port registers, a skid buffer, an output queue and
the registers that take ``rst_n`` (microarchitecture, Packet input and
Packet output). It was checked in these ways:

* the ten runs on RTL and on the synthesized and routed netlists, in the
  sign-off of both levels (run 27); the packets run's ready file holds
  ``pkt_out_ready`` low for stretches of up to 7,182 cycles, and the reset
  run's for 560;
* the assertion ``skid_bound`` in control, that the skid buffer never takes a
  third word;
* the four-state reset check (``make xcheck``), which first failed on the new
  output register, whose last bit was unknown until the internal reset; its
  last bit now takes ``rst_n`` with the valid bit;
* equivalence of both netlists with the RTL;
* ``make read-hold``, a test of this project's own for the mutant that
  survived below, with its fault;
* ``make handover-gap-trace``, which traces the handover run's two done
  pulses against control's enable and finds both in gaps (cycles 13,539 and
  15,398 of the run), with ``make handover-gap-trace-fault``, whose copy
  delays the pulse a clock, as one more stage ahead of the combiner's take
  would, and fails on a pulse in an enabled cycle (design review, R17). The
  bench's own count, "2 of 2 in an enable gap", reads only the stimulus, so
  this trace is what shows the pulses where the bench expects them.
  ``make handover-gap-fault`` still fails as before.

The first sign-off of 1.3 (run 27) set eleven mutants aside by its own rule
and drew others, proved one of the control draw equivalent, and counted 29 of
30 and 19 of 20 caught. The two that the bench does not catch are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - What sees it
   * - bit 3 of ``open_left`` stuck at 1
     - the survivor of release 1.2 (above); nothing, it costs power only
   * - ``push`` stuck at 1 in ``response_done && push``, the parser's exit
       from a READ
     - The parser then leaves the READ when the response's last word is due,
       whether or not the output queue can take it. The bench's READs never
       meet a full queue with a WRITE to the same register right behind them.
       ``make read-hold`` offers a READ of three registers while
       ``pkt_out_ready`` is low, then at once a WRITE to the last of them,
       and expects the old value in the response and the new one in a second
       READ. It passes on the RTL; on a copy with the mutant it received 36
       words where six were due and failed (``make read-hold-fault``).

Line coverage stays at 100%, and branch coverage is 386 of 387 (99.7%): the
one branch not reached is the implicit else of the shadow registers' block,
as in release 1.2.

Release 1.4
-----------

Release 1.4 keeps the function of release 1.3, so its testbench and cases are
those of 1.1, unchanged and locked, and the bench runs at each grade's period.
What is new lies in the layout: the spare cells, the revision ID's tie cells
and the chains ordered by clock gate (microarchitecture, Scan order and spare
cells). The ID's version now comes from the kit's tie cells. Their simulation
model (``rtl/models/tie_cells.sv``) stands beside the RTL and is listed with
the bench files, so the locked bench itself does not change. The release is
checked in these ways, and the closure record gives the results:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Check
     - Target
     - Passes when
   * - the ten runs on the RTL and on the synthesized and routed netlists,
       at both levels
     - sign-off
     - every run passes; the packets and reset runs read ID version 2
   * - equivalence of the routed netlist with the RTL
     - sign-off, ``make equiv``
     - the proof holds; the checker takes the ties' constant functions from
       the Liberty, so it proves that the ID reads version 2
   * - scan shift through all 16 chains with the spare flops in them
     - ``make scan-shift``, ``make scan-shift-fault``
     - a pattern shifts through every chain, and the chain table
       (``make scan-table``) counts every scan flop, spares included
   * - shift hold at FF on the base layout (R21)
     - sign-off, ``shift`` mode
     - hold slack is not negative
   * - spare reach
     - ``make spare-reach``, ``make spare-reach-fault``
     - every register of the final DEF lies within 20 um of a group; the
       fault takes out the group whose loss leaves a register farthest, and
       the check must then fail
   * - hold buffers before and after
     - ``make hold-buffer-table``, ``make hold-buffer-table-fault``
     - every hold buffer of the final netlists of 1.3 and 1.4 is accounted
       for, by the pin that it finally feeds and by the flow step that put
       it in, and at most 654 lie on scan paths (specification, Scan); the
       fault puts 655 HB cells before SI pins in a copy of the final
       netlist, and the check must then fail on that count, and again
       without the final stage's log
   * - scan links by kind
     - ``make scan-links``
     - the links are counted by the clock branches of their two flops, with
       the hold buffers on each kind
   * - SLVT share
     - ``make slvt-share``, ``make slvt-share-fault``
     - at most 35% of cells, with the spares counted

The own checks of release 1.3 run on this layout with their faults as before:
floorplan, ``make check-levels``, the four-state reset check, clock skew,
enable and broadcast, the done pulse trace, the READ hold test, and the
handover-gap and dump-window faults. The floorplan check also counts the
spare cells, which must come in whole groups of twelve, with their area and
share of the utilization, and the skew check gives the arrival range of the
spare flops among its sinks.
