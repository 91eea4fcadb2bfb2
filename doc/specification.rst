MENDON-HHC specification
========================

MENDON-HHC is the dual-beam hitless handover combiner of a LEO user terminal's
baseband chip. It forms two beams from four subarray streams, the serving beam
(A) and the next-satellite beam (B), aligns them in two elastic buffers,
corrects B in delay, Doppler and phase, and crossfades the output from A to B
at a commanded sample so that a satellite handover loses and repeats no
sample. A correlator measures the residual lag, phase and Doppler between the
beams and reports them to the modem.

The block is one flat design in ASAP7, closed at 1.6 GHz (625 ps) at SS,
0.63 V, 100 C, and signed off on one layout at two speed grades: the level
``mendon_1600`` at 625 ps and the level ``mendon`` at 1.44 GHz (694 ps)
(Speed grades). It holds sixteen fakeram_256x64 macros and about 70,000
standard cells. Ports, registers and packets are in the interface
specification. This document fixes the arithmetic and
the timing rules that verification needs, and the plan for the floorplan,
clock and power.

This is release 1.5, in which a read of COUNTS clears the three counts and
the ID gives version 3 (interface specification, Registers). Release 1.5 is
made in metal alone on the layout of release 1.4, whose function is that of
release 1.1, which added the DONE packet to tell the modem that a handover has
ended, with a STATUS bit and ID version 2 to go with it. Release 1.2 is a new implementation at the same clock,
outline and pins that gates the macros' clocks and the registers that hold in
most cycles, to draw at most 100 mW in the sign-off workload. Release 1.3 adds
the 1.6 GHz grade with the function, outline, pin order and power grid of 1.2:
its packet ports take every input into a bare port register and make the
output word a cycle ahead, and the registers beside the handshake outputs
take ``rst_n`` directly (Packets to the modem, Reset and fill). Release 1.4 is
a new layout of 1.3's function that holds spare cells, an ID version set in
metal and scan chains ordered by clock gate, so that later fixes can be made
in metal alone (Scan, Spare cells). Release 1.0 has no DONE packet. The
datapath is the same in all six releases.

Samples and slots
-----------------

The front end presents one sample of each subarray in every cycle in which
``sample_en`` is high. We call such a cycle an enabled cycle, and number the
enabled cycles after a reset from 0. Sample n of every stream is the one
presented in enabled cycle n, and n is also its *slot*.

Every datapath register, accumulator and buffer pointer advances exactly once
per enabled cycle, so the whole block is a fixed-latency pipeline in enabled
cycles. A slot therefore names one point of the datapath at every stage. All
settings, commands and reports name slots, counted at the input port:

* a setting that applies from slot N acts on input sample N in the beamformer
  and on output sample N after the alignment buffers, whatever the depths;
* output sample s is the one that leaves the block in the same relative
  position as input sample s would with both depths at zero.

The slot counter is 32 bits wide and wraps. Comparisons of a commanded slot
with the counter are made on the difference, taken as a signed 32-bit number.

Arithmetic conventions
----------------------

All samples and weights are two's complement. Two operations recur:

``rnd(v, k)``
  v divided by 2^k, rounded to nearest with ties away from zero. For k = 0 it
  is v. For k > 0 it equals ``(v + 2^(k-1) - (v < 0 ? 1 : 0)) >>> k``, with an
  arithmetic shift.

``sat(v, w)``
  v limited to the w-bit range, -2^(w-1) to 2^(w-1) - 1.

Beamformer
----------

The subarray samples are ``x_k = sub{k}_i + j sub{k}_q``, 10-bit signed, k = 0
to 3. Each beam b (A or B) has four complex weights ``w_bk = wi + j wq`` of
8 bits each in Q1.7, and a shift ``sh_b`` of 0 to 15.

::

    y_b[n]   = sum over k of w_bk * x_k[n]         (complex, 21-bit signed)
    beam_b[n] = sat(rnd(Re y_b, sh_b), 8) + j sat(rnd(Im y_b, sh_b), 8)

The sum cannot overflow 21 bits (magnitudes of at most 512 for x and 128 for w). A shift of 9
brings a unit weight on one subarray back to the input's scale, less two
bits.

Alignment buffers
-----------------

Each beam is written into its own buffer of eight single-port 256x64 macros.
A 64-bit word holds four consecutive samples of one beam, sample 4m + i in
bits ``16i+15:16i`` (I in the low byte, Q in the high byte). Word m is held in
macro ``m mod 8`` at row ``(m / 8) mod 256``, so a buffer holds 2,048 words,
8,192 samples.

The depth D of a beam is the delay that the modem programs above the buffer's
least delay. It ranges from 0 to **8,160** samples (``D_MAX``). A write of a
larger depth is refused (see the interface specification). The margin is
derived below.

For output slot s the buffers deliver

::

    a[s] = beam_A[s - D_A(s)]
    t_j[s] = beam_B[s - D_B(s) + 1 - j],  j = 0..3     (taps of the interpolator)

where ``D_A(s)`` and ``D_B(s)`` are the depths in force for slot s. Every beam
sample is therefore used exactly once while a depth is constant, and a depth
step of one repeats or skips exactly one sample.

Access schedule. Per beam there is one word write per four enabled cycles, in
the enabled cycle after the word's last sample (phase 0). In steady state one
word is read per four enabled cycles, at phase (D + 1) mod 4, or at phase 3
when that would be phase 0, into a window of two words from which the lane
select takes the four taps. No macro therefore sees two accesses in one cycle,
and an assertion in the buffer checks it. A depth change is taken only at a
slot that is a multiple of four (an APPLY for another slot is refused). In the
eight enabled cycles before the first slot under the new depth, the buffer
reads the two words that the new depth needs into a staging register, in
phases that the old schedule leaves free, and loads them into the window at
once. Slots before the change still see the old depth.

Largest depth. Word W is overwritten when word W + 2048 is written. The reads
at a depth change are the binding case, and they are safe while
``floor((D + 2) / 4) <= 2047``, up to D = 8,189. ``D_MAX`` = 8,160 leaves 29
samples of margin.

The macros' clock pins are behind the beam's clock gate, which is enabled in
enabled cycles only (and during reset). A gap therefore gives a macro no clock
edge, and its read data holds.

Interpolator
------------

Beam B passes a 4-tap Lagrange interpolator with 16 fractional phases. Phase
p (0 to 15) delays the beam by p/16 of a sample. Its coefficients are the
cubic Lagrange basis at mu = p/16 on the tap positions -1, 0, 1 and 2,
multiplied by 256 and rounded to nearest with ties away from zero, as 10-bit
signed numbers:

====== ===== ===== ===== =====
p       c0    c1    c2    c3
====== ===== ===== ===== =====
0       0     256   0     0
1       -5    247   16    -3
2       -9    236   34    -5
3       -12   224   52    -8
4       -14   210   70    -10
5       -15   195   89    -12
6       -16   179   107   -14
7       -16   162   126   -15
8       -16   144   144   -16
9       -15   126   162   -16
10      -14   107   179   -16
11      -12   89    195   -15
12      -10   70    210   -14
13      -8    52    224   -12
14      -5    34    236   -9
15      -3    16    247   -5
====== ===== ===== ===== =====

with ``c0 = -mu(mu-1)(mu-2)/6``, ``c1 = (mu+1)(mu-1)(mu-2)/2``,
``c2 = -(mu+1)mu(mu-2)/2`` and ``c3 = (mu+1)mu(mu-1)/6``. Rows need not sum to
exactly 256. I and Q are filtered alike:

::

    u[s] = sat(rnd(sum over j of c_j(p(s)) * t_j[s], 8), 8)

Phase 0 passes ``beam_B[s - D_B]`` unchanged. The tap ``t_0`` one sample ahead
of it is the interpolator's centre, which the RTL provides by delaying both
beams by one more slot.

NCO rotator
-----------

The rotator turns the interpolated beam by the NCO's phase. The NCO has a
24-bit phase accumulator ``theta`` and a 24-bit frequency word F. An APPLY at
slot N loads the phase setting: ``theta(N) = NCO_PHASE`` and
``theta(s+1) = theta(s) + F mod 2^24``. After reset theta and F are zero.

The table phase is ``q = theta[23:12]``. A quarter-wave table of 1,024 entries
holds ``T[i] = floor(2047 sin(2 pi (i + 0.5) / 4096) + 0.5)``, 12-bit signed
values from 2 to 2047. With ``h = q[11:10]`` and ``i = q[9:0]``:

===== =============== ===============
h      sin             cos
===== =============== ===============
0      T[i]            T[1023 - i]
1      T[1023 - i]     -T[i]
2      -T[i]           -T[1023 - i]
3      -T[1023 - i]    T[i]
===== =============== ===============

::

    b[s] = sat(rnd(u_i cos - u_q sin, 11), 8) + j sat(rnd(u_i sin + u_q cos, 11), 8)

A positive F turns the beam counter-clockwise. Note that phase zero gives a
gain of 2047/2048 and a turn of about 0.05 degrees, because of the half-step
offset of the table.

Combiner
--------

The combiner mixes ``a[s]`` and ``b[s]`` with the crossfade weight
``wb(s)``, 0 to 128, and ``wa = 128 - wb``:

::

    out[s] = sat(rnd(wa * a[s] + wb * b[s], CS), 10)       (I and Q alike)

CS is the combiner shift, 0 to 7, 5 after reset. With CS = 5 a single beam
leaves at four times its 8-bit value, and smaller shifts can saturate.

Crossfade. After reset wb is 0 (serving beam only). A HANDOVER command names
a start slot N, a direction (towards B, wb = 128, or towards A, wb = 0) and a
step period P (0 to 65,535). At slot N the weight takes one step of 1 towards
the target, and it takes another step every P + 1 slots until it equals the
target:

::

    wb(s) = w0 + d * min(|target - w0|, 1 + floor((s - N) / (P + 1)))   for s >= N

with w0 the weight before N and d the direction. The fade from one beam to the
other takes 128 (P + 1) slots. A command to the target that wb already has
changes nothing and ends at once. Every accepted HANDOVER ends with one
handover-done pulse from the combiner, which control takes in any cycle,
enabled or not, and answers with a DONE packet (Packets to the modem).

One handover is handled at a time. A HANDOVER command is refused, and counted,
when another is pending or fading, while the DONE of the last one waits or is
being sent, and when it is late. It is late when its start lies less than 64
slots after the input slot counter at the moment that the parser takes its
last word (interface specification, Packet port timing). The modem issues commands with more margin than that, and the
testbench keeps at least 1,000 slots either way of the limit. Release 1.0
refuses a HANDOVER only while another is pending or fading and when it is
late.

Correlator
----------

The correlator compares the two beams at the combiner's inputs, ``a[s]`` and
``b[s]``, by their top four bits, ``a4 = a >>> 4`` and ``b4 = b >>> 4``
(signed, -8 to 7). It has LAGS lag cells, k = 0 to LAGS - 1. For LAGS >= 64,
cell k holds lag ``l = k - LAGS/2``, and one accumulation covers the window
from -LAGS/2 to LAGS/2 - 1. Cell k accumulates

::

    C_k = sum over s in the accumulation of a4[s - LAGS/2] * conj(b4[s - k])

into 21-bit I and Q accumulators (real and imaginary parts). A peak at lag l
means that beam B leads beam A by l samples, ``b[s] ~ a[s + l] e^(j phi)``:
raising D_B by l aligns them. Lag 0 is equal content at the combiner's inputs.

Below 64 lags (LAGS from 20 up, even), the 64-lag window takes
``K = ceil(64/LAGS)`` accumulations. A is then delayed by 32, accumulation j
(counted from the first after reset) uses window index ``i = j mod K``,
delays B by ``i * LAGS`` more, and cell k holds lag ``k + i * LAGS - 32``.
Such a build misses the estimate rate. This build uses LAGS = 72 (see Size
below), so its window runs from -36 to 35.

An accumulation covers ``2^ACC_LOG`` slots, ACC_LOG from 8 to 12 (12 after
reset, 4,096 slots), with the ACC_LOG in force at its first slot, and starts at every slot that is a multiple of
``2^ACC_LOG`` once the block has filled (see Reset and fill). Accumulations
follow each other with no gap. A change of ACC_LOG takes effect with an APPLY,
whose slot must then be a multiple of the new length. When an APPLY at slot N
lowers ACC_LOG and N is not a multiple of the old length, the running
accumulation ends at N and is reported with its first slot and the shorter
sum, and the new length starts at N.

Estimator
---------

At the end of each accumulation the estimator searches the cells in lag order
for the largest magnitude ``|I| + |Q|`` (22 bits). On a tie the lowest lag
wins. The report carries:

* lag: the peak's lag, signed 8 bits;
* magnitude: the peak's ``|I| + |Q|``;
* phase: the angle of the peak's (I, Q), 16-bit unsigned in units of 2^-16 of
  a turn, computed by the CORDIC below;
* Doppler: the phase minus the previous accumulation's phase, modulo 2^16, as a
  signed 16-bit number of 2^-16 turns per accumulation; it is marked valid when
  an earlier accumulation exists since the last reset (whether or not its
  report was dropped), and it is zero while not valid;
* slot: the first slot of the accumulation;
* window index i (0 for LAGS >= 64).

CORDIC. With (x, y) the peak's (I, Q) in 24-bit signed arithmetic: if x < 0,
take (x, y) = (-x, -y) and z = 32,768, else z = 0. Then for i = 0 to 13: if
y >= 0, (x, y) = (x + (y >>> i), y - (x >>> i)) and z = z + A[i], else
(x, y) = (x - (y >>> i), y + (x >>> i)) and z = z - A[i]. Both new values are
computed from the old pair. A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3, 1 (``atan(2^-i) / 2 pi * 65536``, rounded). The phase is z
modulo 2^16. An accumulation of zero gives the phase that these steps give.

Packets to the modem
--------------------

Control takes each packet input into a bare port register beside its pin in
every cycle, with a copy of the ``pkt_in_ready`` that the pin showed, so that
no logic stands between a packet input and its first register. Words that the
parser cannot take at once wait in a skid buffer of two words, and
``pkt_in_ready``, a register, is high only while that buffer can take the word
of the current cycle and one more. The parser and its rules are those of 1.2.

Control sends three kinds of packet to the modem through one output register:
read responses, DONE packets and reports, in the formats of the interface
specification. The arbiter queues whole words, up to two ahead of the output
register, and learns of each word that the register takes from a registered
copy of that transfer. ``pkt_out_ready`` therefore reaches only the output
register's hold-or-advance choice and that copy, 35 flops, where in 1.2 it
also steered the arbiter's state, the report count and the read pointer. Between packets the output arbiter takes the read response
first, then the DONE, then the reports, and a packet already started is sent
whole. A READ whose header is still being decoded can therefore fall behind a
DONE or a report that was chosen one cycle earlier.

At the handover-done pulse control queues one DONE. Its two words are the
start slot N of the handover that ended, then its direction and step period,
read from the registers that the HANDOVER loaded as each word is queued. A new
HANDOVER is refused from the pulse until the cycle after the DONE's last word
has been loaded into the output register, so those registers hold still
however long the modem holds ``pkt_out_ready`` low (design review, R11).
STATUS bit 3 is high over the same interval, from the cycle after the pulse. A
report likewise keeps its place in the report FIFO until its last word has
been loaded into the output register, as in 1.2. The ID register gives
version 2 in releases 1.1 to 1.4 and version 3 in release 1.5. From release
1.4 its version field (bits 15:8) is set by eight
pairs of tie cells, a tie high and a tie low for each bit, with the bit's net
joined to one of the two, so that a change in metal alone can set any
version (integration notes, ECO guide).

Release 1.0 sends read responses and reports only. Its ID gives version 1,
its STATUS bit 3 reads 0, and its arbiter has no DONE between the two.

Reset and fill
--------------

``rst_n`` is synchronous and active low. Its port register drives a reset
tree of registers, so the internal reset follows the pin by three cycles. The
minimum reset length is **8 cycles**, enough for the tree (3) and two more,
with margin. Reset clears all control state: packet parser, registers,
counters, update and handover state, report FIFO, a waiting DONE packet and
the NCO. Datapath registers and the buffers keep whatever they hold.

Reset reaches gated registers even in an enabled-cycle gap, because the gate
of every register that reset clears is also enabled while the internal reset
is asserted.

Until the internal reset arrives, ``out_valid``, ``pkt_in_ready`` and
``pkt_out_valid`` are held low by their own registers beside the pins, which
take the ``rst_n`` pin itself into their data input, and ``out_i`` and
``out_q`` read zero with ``out_valid``. At the pins this is the behaviour of
1.2, whose gates after the port register of ``rst_n`` did the same a register
later; the port register now feeds the reset tree alone (design review, R15).

The interface specification gives the port behaviour around reset. After
reset the buffers hold no valid samples, so the output is held back:
``out_valid`` stays low for output slots below ``FILL`` = 8,320, and the
first accumulation starts at the first multiple of 2^ACC_LOG at or after FILL.
FILL covers the largest depth, the interpolator's taps and the correlator's
delay lines (8,160 + 3 + 128 rounded up).

Latency and throughput
----------------------

Latency is counted from the cycle in which a sample stands at the subarray
port with ``sample_en`` high to the cycle in which the same sample's output
stands at the output port with ``out_valid`` high, with the enable held high
and both depths at 0. The limit is 28 cycles. The pipeline is:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Stage
     - Cycles
   * - Input registers
     - 1
   * - Beamformer: multiply 2, sums 1, round 1
     - 4
   * - Alignment buffer at D = 0: the word's last sample 3, packing and write
       1, SRAM read 2, window 1, lane select 1, interpolator centre 1
     - 9
   * - Interpolator: multiply 2, sum and round 1
     - 3
   * - NCO rotator: table 1, multiply 2, round 1
     - 4
   * - Combiner: multiply 2, sum and round 1
     - 3
   * - Output register
     - 1
   * - Total
     - 25

The packing register doubles as the write register, which the plan had as a
stage of its own, so the total is 25 cycles, three below the limit. The
testbench measures 25 in the workload and latency runs.

Release 1.3 moves, adds and removes no stage of the sample path. The placed
trials at 625 ps (runs record, run 26) showed the beamformer, buffers,
interpolator, rotator and combiner closing by synthesis, sizing and threshold
voltage, so every stage above stands as in 1.2, the combiner takes slot s
when the beamformer takes slot s + 20 as before, and the latency stays 25
cycles at both speed grades (design review, R17). The correlator, estimator
and control keep their stages too; the split accumulator that the plan held
in reserve for the correlator was not needed.

Beam A waits in a delay line of the
interpolator's and rotator's length, so both beams reach the combiner with the
same slot.

Throughput is one output sample per enabled cycle, and one full-window estimate
(LAGS >= 64) every 2^ACC_LOG slots. The testbench measures
``samples_per_enable`` (output samples over enabled input cycles once the
pipeline has filled), ``samples_per_estimate`` and ``latency_cycles``.

Updates
-------

Settings are written into shadow registers by WRITE packets, and take effect
with an APPLY command that names a slot N, a multiple of four. The APPLY
starts a strobe that enters the pipeline with input sample N and travels with
it, frozen by the enable like the data, and around the memories with the
latency that depth 0 gives. Each unit takes its new settings from the shadow
registers when the strobe reaches it. So every setting applies from slot N, in
the sense of Samples and slots above.

While an APPLY is pending or its strobe is in the pipeline, the shadow
registers are locked: a WRITE to them, and another APPLY, are refused and
counted. The lock ends when the strobe has passed the combiner. A HANDOVER
command uses its own strobe and its own parameters, held from its acceptance
until its DONE has been loaded for sending, so it can overlap an APPLY.

Size
----

LAGS sets the size, planned at 64 and accepted from 20 to 72. The first
full synthesis gave 66,686 cells at 64 lags and 71,216 at 72 (runs record,
run 1), so LAGS is 72, the largest accepted value. The planned size is about
70,000 cells at LAGS 72, with every unit and all sixteen macros present. An
earlier estimate of 82,000 assumed more flip-flops than the design needs, and
nothing was added to reach it. The cell limit is a ceiling of 140,000 on the
synthesized count. Scan, the clock tree and timing repair add cells after
synthesis (74,967 placed at sign-off). Release 1.3 synthesizes to 70,050
cells (runs record, run 27).

Floorplan
---------

The outline was fixed at RTL freeze from the measured area: a core of
261.198 x 139.320 um inside a 2.16 um margin, so the die is 265.518 x
143.640 um (38,139 um2), long side south, at 63% utilization of cells, taps
and macros. The die area must stay between 38,100 and 38,180 um2 (integration
notes, Outline).

* The macros sit against the north edge in two clusters of eight, beam A in the
  north-west and beam B in the north-east, each two rows of four. Macros face in
  pairs (MY, then R0), so that the pins of two macros share a channel of about
  10 um. No macro is turned by 90 degrees, because its pins are on M4.
* The bank mux, write registers and hold buffers sit in the channels. The
  floorplan script places a tap at both ends of every channel row, which the
  stock tap insertion leaves without taps.
* The correlator fills the middle between the clusters in lag order, with the
  A source register at its centre.
* Along the south edge, west to east: the beamformer behind the subarray pins,
  combiner and estimator in the middle behind the output pins, interpolator and
  rotator under the B cluster, control behind the packet pins.
* Scan ports are on the west edge.

Clocking
--------

There is one clock, ``clk``, entering at the middle of the south edge, in two
modes: ``func`` at 625 ps for the 1.6 GHz grade and 694 ps for the 1.44 GHz
grade, and ``shift`` at 5 ns. ``sample_en`` is registered at
the port by twelve clone registers, one per region, kept apart in synthesis
and never pipelined. Each clone enables its region's clock gates, ORed with the
region's reset, so every datapath register and macro advances or freezes in
the cycle after the enable was registered. Registers that load every cycle
(port registers, enable clones, reset tree, packet side) hang on the tree
without a gate. No gate has a constant enable or test enable. Clock gates take
``scan_en`` on their test enable.

Below the region gates, each macro has a gate enabled by its bank enable
register, and each lag cell a gate on its dump registers, enabled by the dump
window of its third or by reset. On the free-running side, control gates its
report FIFO entries, shadow registers, command words and apply and handover
slots by the conditions that load them. The microarchitecture lists the 96
gates of release 1.2 with their enables and their behaviour in gaps, reset
and scan. A macro's clock pin then sits below two gates, and the skew target
counts it like any other sink.

The skew target is 60 ps over every sink, macros included, with port registers
within 30 ps of the mean arrival. The 625 ps period leaves 625 - 310 - 21 =
294 ps from the ``sample_en`` pin to the farthest clone (363 ps at 694 ps).
The enable stays unpipelined with its twelve clones at both grades. Its own
report gives the worst path from the clones beside the enable group's worst,
which may start at any pin, so that the figure names the budget that binds
(design review, R16).

Speed grades
------------

Release 1.3 is one design and one layout, signed off twice:

================ ============================== =================== ======== ==========
Level            Configuration                  ``func`` SDC        Period   Power goal
================ ============================== =================== ======== ==========
``mendon``       ``signoff/mendon.toml``        ``func.sdc``        694 ps   100 mW
``mendon_1600``  ``signoff/mendon_1600.toml``   ``func_1600.sdc``   625 ps   106 mW
================ ============================== =================== ======== ==========

The two SDCs differ in the period alone, and the two design descriptions and
configurations only where the period does (``make check-levels``). The layout
closes at 625 ps. Hold at FF does not depend on the period, so both levels see
the same hold paths. One set of views (LEF, SS and FF Liberty) serves both,
since their arcs do not depend on the period.

Port budgets stay in picoseconds from the mean clock arrival, because the
neighbours' delays do not shrink with this block's clock, and so does the
setup uncertainty of 21 ps. What is left for this block's side is the period
less the budget and the uncertainty:

======================================== ========= ============= =============
Interface                                Budget    Left, 694 ps  Left, 625 ps
======================================== ========= ============= =============
``sub*`` in, to the port registers       280 ps    393 ps        324 ps
``sample_en`` in, to the 12 clones       310 ps    363 ps        294 ps
``rst_n`` in, to its port register and   350 ps    323 ps        254 ps
the three handshake registers
``pkt_in_*``, ``pkt_out_ready`` in       350 ps    323 ps        254 ps
``out_*`` out                            310 ps    363 ps        294 ps
``pkt_in_ready``, ``pkt_out_*`` out      350 ps    323 ps        254 ps
``scan_*``, both directions              20%       534 ps        479 ps
======================================== ========= ============= =============

Every packet and reset input now ends at a register beside its pin, or, for
``pkt_out_ready``, at the output register's hold-or-advance choice, and every
packet and sample output leaves a register directly. In release 1.2 the
packet inputs went through the parser's accept logic before their first
register, ``pkt_out_ready`` steered the arbiter, and two chains ran through
``rst_n``'s port register between two 350 ps budgets (``rst_n`` to the gate on
``pkt_out_data``, and ``pkt_out_ready`` through the output word), which missed
at 625 ps in the layout of 1.2 (design review, R15). The run records give the
worst path from each packet and reset pin at both levels.

Scan
----

Scan is full, with 16 chains of balanced length stitched by location after the
first global placement. ``scan_in``, ``scan_out`` and ``scan_en`` are on the
west edge. The macros are not on the chains. Release 1.2 has 13,810 scan flops,
ten more than release 1.1 (the dump window and its counter), on chains of 863
and 864 flops. Release 1.3 has 13,991, with the packet ports' registers, skid
buffer and output queue, on chains of 874 and 875 flops (scan chain table).

Release 1.4 adds the spare flops to the chains, about five a chain, and
orders the chains by clock gate, so that the flops of one gate, and within it
those of one tree leaf, follow each other (microarchitecture, Scan order and
spare cells). The chains stay balanced to within one flop. The hold buffers
on scan paths (the scan links and the tree of ``scan_en``) must number fewer
than a quarter of release 1.3's 2,618, and every chain must pass the scan
shift test.

Spare cells
-----------

From release 1.4 the layout holds spare cells for fixes in metal alone. They
stand in groups of two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
XOR2, a buffer, a scan flop and a tie-low cell, all of drive 1 or more. Half
of the groups are SLVT and half LVT. Every register must lie within 20 um of
a group, measured in a straight line from its centre to the group's centroid.
The spare gates are in no timed path. The spare flops hang on the ungated
clock with D tied low, and are timed only on their scan links. The routed
cell area other than the spares must stay within release 1.3's 12,286 um2,
with the spares' own area reported beside it, and the levels, limits and
power goals are those of release 1.3. The integration notes (ECO guide) give
the masters, names and places.

Power
-----

Rails are on M1 and M2, straps on M5 and M6, carried by via stacks through M7 to
an M8 and M9 mesh. The block's supply pins are the M9 straps. Signals route on
M1 to M7. Static IR drop is held to 3% per rail at SS, with 3 mW for each macro.

Power is judged at SS over the whole sign-off workload run, whose activity
comes from the testbench's sustained workload. Release 1.2 must draw at most
100 mW there. The split of release 1.1 below is the sign-off report of its
layout, class by class, with leakage inside each class. The estimate of
release 1.2 takes each class of 1.1 and adds the change that the synthesized
netlists of 1.1 and 1.2 show on the same workload (``make power-estimate``
of release 1.2). The netlists have neither a clock tree nor wires, so the
tree is scaled by the power of the gates' outputs, which falls from 2.60 to
2.04 mW.

========================= ============= ========================== ===============
Class                      1.1 (mW)      netlist change 1.1 to 1.2  1.2 estimate
========================= ============= ========================== ===============
Macros, fixed 3 mW each    48.0          0                          48.0
Macros, from Liberty       57.0          -51.3                      5.7
Flip-flops                 21.6          -4.9                       16.7
Clock tree and gates       9.6           x 0.79                     7.5
Combinational              13.2          -0.2                       13.0
Total                      149.4                                    90.9
========================= ============= ========================== ===============

By change, the netlists give -51.3 mW for the macro gates, -3.8 mW for the dump
gates with the estimator's input registers, and -1.0 mW for control's gates.
The 9 mW left to the goal is kept for the hold buffers that the macro pins may
need and for the part of the tree above the gates, which does not scale.

Release 1.3 has two goals in the project's configurations: at most 100 mW at
1.44 GHz, release 1.2's, and at most 106 mW at 1.6 GHz. Only the first binds
(design review, R18): 1.2 draws 91.9 mW at 1.44 GHz, so everything that 1.3
adds, leakage in full and dynamic power at 1.44 GHz, must stay within
8.1 mW, tracked class by class against 1.2; the same netlist would then draw
at most about 105.4 mW at 1.6 GHz. The estimate on the synthesized netlists
(``make power-estimate`` of release 1.3, 1.2 against 1.3 on the same
workload at each grade's period) gives +0.8 mW at 1.44 GHz, 0.65 mW of it in the flip-flop
class (0.25 mW in the packet ports' registers), and puts 1.3 at 93.0 mW at 1.44 GHz and
98.0 mW at 1.6 GHz. The layout must also repair 625 ps paths by sizing,
buffering and SLVT cells, which the netlists do not show and which the
8.1 mW must cover. The runs record (run 27) sets the sign-off split of both
grades against this estimate.
