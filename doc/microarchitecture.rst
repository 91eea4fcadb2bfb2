MENDON-HHC microarchitecture
============================

This note describes how the RTL in ``rtl/`` is divided into units, what passes
between them, and the rules that keep the enable, the reset and the update
strobes sample-exact. The arithmetic is in the specification and the ports in
the interface specification.

Units
-----

============== ======================= ===========================================
Module          File                    Function
============== ======================= ===========================================
mendon          rtl/mendon.sv           top: units, port gating by the reset
ingress         rtl/ingress.sv          port registers, enable clones, reset tree
control         rtl/control.sv          packets, registers, slot counter, tags,
                                        report FIFO, output packet arbiter
beamformer      rtl/beamformer.sv       two beams, round and saturate to 8 bits
align_buffer    rtl/align_buffer.sv     one beam's buffer, read window and taps
sram_256x64     rtl/sram_256x64.sv      wrapper of fakeram_256x64
interpolator    rtl/interpolator.sv     4-tap, 16-phase filter on beam B
rotator         rtl/rotator.sv          NCO and complex rotation of beam B
combiner        rtl/combiner.sv         A delay line, crossfade, output register
correlator      rtl/correlator.sv       A delay and source register, B chain,
                                        dump chain
lag_cell        rtl/lag_cell.sv         one lag: products and accumulators
estimator       rtl/estimator.sv        peak search, CORDIC, Doppler
clock_gate      rtl/clock_gate.sv       wrapper of the kit's ICG cell
revision_id     rtl/revision_id.sv      version field of the ID register, eight
                                        pairs of tie cells (simulation model of
                                        the ties in rtl/models/tie_cells.sv)
============== ======================= ===========================================

Every unit has the ports ``clk``, ``en``, ``rst`` and ``test_en``. ``en`` is
its region's clone of the registered sample enable and ``rst`` its region's
leaf of the reset tree (active high). A unit with datapath registers
instantiates ``clock_gate`` with ``en | rst`` as enable and ``test_en`` as
test enable, and clocks those registers on the gated clock. Registers that must
load in every cycle use ``clk``.

Enable and reset distribution
-----------------------------

``ingress`` holds twelve clones of the registered ``sample_en``, each a
register with a keep attribute:

====== ============================================
Clone   Region
====== ============================================
0, 1    beamformer (beam A, beam B)
2       alignment buffer A
3       alignment buffer B
4       interpolator
5       rotator
6       combiner
7       estimator
8-10    correlator (west, centre, east thirds)
11      control
====== ============================================

The reset leaves follow the same numbering. The reset tree is the port
register ``rst_n_q``, one middle register and the twelve leaves, so the
internal reset ends after edge c0 + 2 (interface specification, Reset).
Release 1.3 holds ``pkt_in_ready``, ``pkt_out_valid`` and ``out_valid`` low
in the meantime by their own registers (``u_control.in_ready``,
``u_control.out_valid``, ``u_combiner.out_valid``), which take the ``rst_n``
pin into their data input; ``u_combiner.out_i`` and ``out_q`` take it with
``out_valid``. Releases 1.1 and 1.2 ANDed those outputs with ``rst_n_q``.

The tag bus
-----------

A 6-bit tag travels with every sample along the D = 0 timeline, through the
same enabled stages as the data and around the memories with the latency that
depth 0 gives. ``control`` drives it for the sample at the beamformer's input,
and each unit delays it by its own latency.

===== ========== ===================================================
Bit    Name       Meaning for the sample's slot n
===== ========== ===================================================
0      apply      an APPLY names slot n: take the shadow settings
1      handover   a HANDOVER names slot n: start the crossfade
2      acc        an accumulation starts at slot n
3      fill       n >= FILL: the output sample may be given out
5:4    phase      n mod 4
===== ========== ===================================================

A unit takes its new settings from the shadow registers in the enabled cycle
in which the apply bit stands at the stage that uses them. The shadow
registers are locked until the apply bit has passed the combiner, so they hold
still while the bit travels.

Signals between gated and free-running logic
--------------------------------------------

A gated register holds its value through a gap. Free-running logic that reads
a strobe or a valid bit from it counts it only in a cycle in which the
region's ``en`` is high, which is the last cycle of that value. Every such
signal is made a one-cycle pulse at its source (``out_valid``, the report
strobe, the apply and handover done strobes). In the other direction, a
request from free-running logic is held in a register until the gated logic
takes it in an enabled cycle, and cleared in that cycle.

Pipeline
--------

==================================== =========== =============================
Path                                 Latency     Note
==================================== =========== =============================
ingress                              1           port registers
beamformer                           4           ``BF_LAT``
align_buffer, input to taps at D = 0 ``BUF_LAT`` packing, write, read, window,
                                                 lane select
interpolator                         3           ``INT_LAT``
rotator                              4           ``ROT_LAT``
combiner, input to output register   4           multiply 2, sum and round 1,
                                                 output register 1
==================================== =========== =============================

The combiner delays beam A by ``INT_LAT + ROT_LAT`` and hands the aligned
``a`` and ``b`` to the correlator with their tag.

Inter-unit signals
------------------

==================== ======================== =================================
Signal                From, to                 Content
==================== ======================== =================================
``sub_i``, ``sub_q``  ingress, beamformer      4 x 10 bits each, port registers
``tag``               control, beamformer      tag of the sample in the port
                                               registers, valid when ``en``
beam A, beam B        beamformer, buffers      8-bit I and Q, with the tag
taps                  buffer B, interpolator   4 x (8-bit I, Q), with the tag
``a_in``              buffer A, combiner       tap 1 of buffer A (x[s - D_A])
``u``                 interpolator, rotator    8-bit I and Q, with the tag
``b``                 rotator, combiner        8-bit I and Q, with the tag
corr ``a``, ``b``     combiner, correlator     aligned beams, with the tag
dump stream           correlator, estimator    one lag per enabled cycle,
                                               21-bit I and Q, lag order
report                estimator, control       fields and a one-cycle strobe
status                combiner, control        wb, fading, apply and handover
                                               done strobes
shadow settings       control, units           the writable registers
==================== ======================== =================================

Packet input
------------

Release 1.3 takes ``pkt_in_valid``, ``pkt_in_data`` and ``pkt_in_last`` into
``port_valid``, ``port_data`` and ``port_last`` in every cycle, and
``port_ready`` keeps the ``pkt_in_ready`` of that cycle, so ``port_valid &&
port_ready`` marks a word that moved at the last edge. The parser's register
(``in_valid``, ``in_data``, ``in_last``, ``in_slot``) takes the oldest waiting
word at each edge at which the parser's next state is neither READ nor
COMMAND: from the skid buffer if it holds one, else straight from the port
registers. A word that the parser cannot take goes into the skid buffer, two
entries with a count and a head pointer. ``in_ready`` is set for the next
cycle only if the entries after this edge plus the word that may move in this
cycle come to at most one; so at most two words arrive after the parser
stops, and the assertion ``skid_bound`` holds that the buffer never takes a
third. In releases 1.1 and 1.2 the parser's register took the word at the pin
and ``in_ready`` dropped for a cycle after every header and last word.

Packet output
-------------

Control sends every packet through one output register, which drives
``pkt_out_data``, ``pkt_out_valid`` and ``pkt_out_last`` and takes the head of
an output queue whenever it is empty or the modem takes its word. In release
1.3 the arbiter pushes whole words into that queue of two entries, whenever
fewer than two wait, and the queue learns that the output register took its
head from ``out_loaded``, a registered copy of that load, a cycle later; while
``out_loaded`` is high the head is the entry after the one that it names.
Each entry also carries whether its word ends a report or a DONE, so the
report FIFO's pop and the DONE-waiting flag's clear follow the load of that
last word into the output register a cycle later, as they followed the load
itself in 1.2. ``report_pushed`` and ``done_pushed`` keep the arbiter from
starting the same report or DONE twice meanwhile, and the arbiter reads the
report after the one whose last word waits. A two-bit send state machine
chooses the word that each push takes:

==== ========= ==============================================================
Code  State     Words loaded
==== ========= ==============================================================
0     idle      the header of the next packet, or no word
1     response  one register per word from the read mux
2     report    the four words of the report FIFO's head
3     done      the handover slot, then direction and period
==== ========= ==============================================================

In idle the arbiter takes a read response when the parser stands in its READ
state, else the DONE when the DONE-waiting flag is set, else a report when the
FIFO holds one. Release 1.0 leaves code 3 unused.

The DONE-waiting flag is one flop on ``clk``, because the handover-done pulse
can stand in a gap. The pulse sets it, and the load of the DONE's last word
into the output register clears it a cycle later, as does reset. STATUS bit 3 reads the
flag. The DONE's words come straight from the handover slot, direction and
period registers, so the HANDOVER refusal gains the flag as a third term
beside handover busy and late, and those registers cannot change before the
last word is loaded.

The ID register's version comes from ``u_revision_id`` in control, whose
parameter ``VERSION`` is 2. Each bit is a generate block ``g_bit[i]`` with a
TIEHIx1 cell ``u_high`` and a TIELOx1 cell ``u_low``, both kept through
synthesis, and the bit takes the one that ``VERSION`` selects. The layout
keeps both cells of every pair, so a later version can be set by moving each
bit's net to the other tie in metal. Synthesis reads the ties from the kit's
Liberty. The simulator takes them from ``rtl/models/tie_cells.sv``, which
stands beside the RTL, outside the locked testbench, and is listed with the
bench files.

Clock gates
-----------

Every region has one gate on ``clk``, enabled by its ``sample_en`` clone ORed
with its reset leaf, and its registers and macros hang below it. Release 1.2
adds 96 gates below those and beside them, each on a group of registers or a
macro that holds in most enabled cycles. Every gate is the ``clock_gate``
wrapper, with ``scan_en`` on its test enable, so each one is open for the
whole of scan shift and follows its enable in capture. Each enable is a
register, or logic of registers of the same clock, and none is pipelined.

================================  =====  ===================  ===========================================
Gate                              Count  Below                Enable
================================  =====  ===================  ===========================================
``u_cg_bank0`` to ``u_cg_bank7``  16     the buffer's gate    ``bank_enable[k]``, the macro's ce register
``u_cg_dump``                     72     the lag cell's gate  ``dump_open`` of its third, or reset
``g_report[k].u_cg``              4      ``clk`` (control)    the write of FIFO entry k
``u_cg_shadow``                   1      ``clk`` (control)    reset, or a shadow register write
``u_cg_command``                  1      ``clk`` (control)    a command word loaded by the parser
``u_cg_apply``                    1      ``clk`` (control)    an APPLY accepted
``u_cg_handover``                 1      ``clk`` (control)    a HANDOVER accepted
================================  =====  ===================  ===========================================

Macro gates. The gate of each macro sits below its buffer's gate, so an enable
gap still gives the macro no edge, and the macro's clock pin keeps the common
path with ``pack``, ``row``, the bank enables and the read window (design
review, R13). Its enable is the bank enable register that also drives the
macro's ``ce_in``, so the macro sees an edge exactly in the enabled cycles that
access it, and every edge it sees has ``ce_in`` high. No access is dropped or
repeated. The bank enables clear in the first edge of reset, so the macros get
no edge for the rest of reset. A read word stays on the macro's output until
the next access of that macro, and the read mux selects it by
``capture_bank`` as before.

Dump gates. The lag cell's 42 dump bits load at the start of an accumulation
and then shift the sums out to the estimator, which takes one value in each of
the LAGS enabled cycles after the start. The gate below the lag cell's own
gate is open from the start through the 72 enabled cycles that follow it,
and for the whole of reset. The window is the register ``open_clone`` of each
correlator third, loaded from ``acc_delayed`` and the shift counter
``open_left`` of the centre third, where the third's ``start_clone`` is loaded
from the same tag bit, so the three clones are equal in every cycle. Each
clone drives the gates of 24 cells. Because the dump gate hangs below the cell
gate, a gap during a dump freezes the chain together with the estimator. An
assertion in the correlator requires the window at the start and at every
shift cycle that the estimator waits for. Outside the window the dump
registers hold old values, which the estimator never takes, because its input
valid is low there.

Control gates. The report FIFO's four entries are written once per report
and held for thousands of cycles, and the shadow registers, the command words
and the apply and handover slots change only on packets. Each group gets a gate
on the free-running clock, enabled by the same condition that loaded it
before, so their behaviour is unchanged. These enables are logic of control's
own registers and of the estimator's report strobe, with a full cycle less
the gate's clock lead to settle.

Scan order and spare cells
--------------------------

Release 1.4 orders the scan chains by clock gate. In 1.3 the chains were cut
into bands from south to north and ordered by x within each half band,
whatever the gate or tree leaf of each flop, so neighbours often sat under
different gates and leaves, up to 26 ps apart. A link from QN to SI then
needed buffers for the 8 ps hold uncertainty and the 4 ps margin at FF. Of
the 4,185 HB cells in the final netlist of 1.3, 1,892 fed SI pins alone,
573 the tree of ``scan_en`` alone and 161 both those and other logic, and
1,930 of those on links lay on the 4,364 links that cross from one gate to
another (MENDON-HHC runs, run 30).

The functional flops are grouped by the gate that clocks them: the 164 gates
that clock registers, and the clock root with the ungated registers. The
gates are taken in a serpentine over horizontal strips of 20 um by the
centroid of their flops, within a gate its tree leaves nearest first, and
within a leaf its flops nearest first. This one path is cut into 16 pieces.
Each chain then takes four or five spare flops, nearest first, and the
pieces are cut again so that every chain, spares included, has 879 or 880
flops. A spare flop goes in where it adds the least wire, a link across
gates counted as 30 um and one across leaves as 10 um. Chain k is joined to
``scan_in[k]`` and ``scan_out[k]`` on the west edge. The stitch at global
placement takes this order with one leaf a gate, and a reorder after the
clock tree repeats it on the built tree.

The hold of ``scan_en`` at FF is repaired at the root of its tree first.
Delay cells go in after the port's buffer until the worst SE pin meets the
hold margin, before the general hold repair. The delay is safe, because
sign-off holds ``scan_en`` at 0 in ``func`` and shift runs at 5 ns. On the
layouts of 1.4 the worst SE pin met the margin with no delay cell, once the
HB cells were kept for hold repair alone.

The HB cells are freed around hold repair only. In 1.3 setup repair and its
sizing took HB1 as the smallest buffer wherever slack allowed, so that 1,361
of the 4,185 HB cells were no hold buffers (run 30).

The spare cells stand in groups of twelve (integration notes, ECO guide),
named ``spare_gNNN_KIND_K``. Each group's tie drives every input of its gates
and the D pin of its flop. The gates and the tie are dont_touch. The flop is
not, because a dont_touch flop on a clock net stops the tree builder. The
stitch, the reorder and the project's scan, floorplan and skew scripts find
the spares by these names.

Releases in the layout
----------------------

Release 1.2 is a new run of the flow on the release 1.2 RTL, in the outline,
pin order and power grid of release 1.0, with the clock tree rebuilt below the
new gates. Release 1.1 was a functional ECO on the routed database of release
1.0, and both earlier releases are rebuilt from their release commits.
Release 1.4 is a new run of the flow on the release 1.4 RTL, whose function
is that of 1.3, in the outline, pins, macro placement and power grid of 1.3,
with the spare cells, the revision ID's ties and the chains ordered by gate.

Memories
--------

``sram_256x64`` wraps one fakeram_256x64. Its clock is its own macro gate's
output, below the beam's gated clock, so a gap gives the macro no edge. The project's own simulation model of the
macro (``tb/fakeram_256x64.sv``) writes true words and makes the read data
unknown after an edge with ``ce_in`` low, so a clock edge that the design
should not give shows up as unknown data.
