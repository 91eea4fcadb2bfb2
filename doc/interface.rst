MENDON-HHC interface
====================

This note gives what is seen at the ports and registers of ``mendon``: the
ports, the packet formats, the register map, the reset, and the outcome
wherever two requests meet on one address or resource. Numbers and formats of
the datapath are in the specification. The note
describes release 1.5. Release 1.4, and release 1.3 before it, differ only in
COUNTS and the version, as the section "Release 1.4" gives. Releases 1.1 and
1.2 have the function of release 1.4 and differ only in the cycle behaviour of
the packet ports, as the section "Releases 1.1 and 1.2" gives, and the last
section gives where release 1.0 differs.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Budgets are the
``func`` mode's, counted from the mean clock arrival at the port registers.
They are the same in picoseconds at both speed grades (694 and 625 ps).

======================== === ====== ===== ===========================================
Port                     Dir Width  Edge  Meaning
======================== === ====== ===== ===========================================
``clk``                  in  1      south clock, 694 ps
``rst_n``                in  1      south synchronous reset, active low, 350 ps in
``sample_en``            in  1      south the subarray samples are valid, 310 ps in
``sub0_i`` .. ``sub3_q`` in  10 x 8 south subarray samples, signed, 280 ps in
``out_i``, ``out_q``     out 10     south combined beam, signed, 310 ps out
``out_valid``            out 1      south one output sample this cycle, 310 ps out
``pkt_in_data``          in  32     south packet word from the modem, 350 ps in
``pkt_in_valid``         in  1      south word valid
``pkt_in_last``          in  1      south last word of a packet
``pkt_in_ready``         out 1      south word taken when valid and ready, 350 ps out
``pkt_out_data``         out 32     south packet word to the modem, 350 ps out
``pkt_out_valid``        out 1      south word valid
``pkt_out_last``         out 1      south last word of a packet
``pkt_out_ready``        in  1      south modem takes the word, 350 ps in
``scan_en``              in  1      west  scan shift enable
``scan_in``              in  16     west  scan chain inputs
``scan_out``             out 16     west  scan chain outputs
======================== === ====== ===== ===========================================

Subarray order is ``sub0_i, sub0_q, sub1_i, ... sub3_q``. A word moves on a
packet port in each cycle in which both valid and ready are high. The modem
may hold ``pkt_out_ready`` low for any time, and the block may hold
``pkt_in_ready`` low. Neither valid depends on the other side's ready. Once
``pkt_out_valid`` is high it stays high, with the same word and last bit,
until the word is taken. The block takes a word only at an edge at which
``pkt_in_valid`` and ``pkt_in_ready`` are both high, so the modem may lower
``pkt_in_valid``, or change its word, before the word is taken.

Packet port timing
------------------

Each packet input is taken by a port register in every cycle. A word that
moves at an edge reaches the parser in the next cycle, or waits behind older
words in a skid buffer of two words. The parser takes one word in each cycle,
except while a READ's response is being queued and in the cycle that judges an
APPLY or HANDOVER. ``pkt_in_ready`` comes from a register, and is high while
the skid buffer can hold the word of the current cycle and one more, whatever
the parser does. So while the parser takes words, ``pkt_in_ready`` stays high,
and words move in every cycle in which the modem offers one. When the parser
stops, up to two more words are taken and wait, and ``pkt_in_ready`` is low
until the buffer drains.

The output arbiter queues whole words, up to two ahead of the output register,
which drives ``pkt_out_data``, ``pkt_out_last`` and ``pkt_out_valid``.
``pkt_out_ready`` only chooses whether that register holds or takes the next
word. A word is *queued* when it enters the queue, and *loaded for sending*
when it enters the output register; a DONE or a report is sent once its last
word has been loaded for sending, and control learns of it one cycle later.
With ``pkt_out_ready`` high, one word moves in every cycle.

Output samples
--------------

``out_valid`` is high for exactly one cycle per output sample, in the cycle
after the output register has taken a new sample in an enabled cycle. In an
enabled-cycle gap it is low. ``out_i`` and ``out_q`` are zero while
``out_valid`` is low. Output slots below FILL (8,320) after a reset are not
given out.

Packets
-------

A packet is a header word followed by its data words, the last marked by
``pkt_in_last`` or ``pkt_out_last``. The header is:

=========== ========================================
Bits         Field
=========== ========================================
31:24        opcode
23:16        register address (first register)
15:0         length: number of data words, or of registers to read
=========== ========================================

Packets from the modem:

======= ========== ========== ===================================================
Opcode   Name       Length     Data words
======= ========== ========== ===================================================
0x01     WRITE      1 to 16    one word per register, from the address up
0x02     READ       1 to 16    none; the header carries ``pkt_in_last``
0x03     APPLY      1          slot N
0x04     HANDOVER   2          slot N; then bit 31 direction (1 towards B, 0
                               towards A) and bits 15:0 step period P
======= ========== ========== ===================================================

For APPLY and HANDOVER the address field is ignored.

Packets to the modem:

======= ============= ======= ==================================================
Opcode   Name          Length  Data words
======= ============= ======= ==================================================
0x82     READ_RESP     n       the header echoes the READ's address and length;
                               then one word per register
0x90     REPORT        4       slot; phase and lag; magnitude; Doppler. Its
                               header carries address 0 and length 4
0x91     DONE          2       slot N of the HANDOVER that ended; then bit 31
                               direction and bits 15:0 step period P
======= ============= ======= ==================================================

A DONE is sent when a handover ends, once for every accepted HANDOVER and
never for a refused one. Its header carries address 0 and length 2, and its
words echo the fields of the HANDOVER's two data words. The bits that the
HANDOVER's data words leave out are zero in the DONE, whatever the modem sent
in them.

Report words:

===== ======================================================================
Word   Bits
===== ======================================================================
1      31:0 first slot of the accumulation
2      31:16 phase, 11:8 window index, 7:0 lag (signed)
3      31 Doppler valid, 21:0 magnitude
4      15:0 Doppler (signed), 31:16 zero
===== ======================================================================

Bits that the tables leave out are zero in packets to the modem and ignored in
packets from it.

Registers
---------

All registers are 32 bits wide. Unused bits read as zero. The writable
registers are shadow registers: they take effect at the slot that the next
APPLY names.

========= ========== ====== ========= ======================================
Address   Name       Access Reset     Fields
========= ========== ====== ========= ======================================
0x00      ID         RO     see field 31:16 0x4D48, 15:8 version 3, 7:0 LAGS
0x01      STATUS     RO     0         0 update busy, 1 handover busy,
                                      2 filled, 3 DONE waiting, 15:8
                                      crossfade weight wb
0x02      COUNTS     RO     0         7:0 malformed packets, 15:8 refused
                                      commands, 23:16 dropped reports;
                                      each saturates at 255, and a read
                                      clears all three
0x03      SLOT       RO     0         input slot counter
0x10-0x13 WA0-WA3    RW     0         beam A weight of subarray k: 7:0 wi,
                                      15:8 wq (Q1.7)
0x14-0x17 WB0-WB3    RW     0         beam B weights, as WA
0x18      SHIFT      RW     0         3:0 beam A shift, 11:8 beam B shift
0x19      DEPTH_A    RW     0         12:0 depth of beam A, 0 to 8,160
0x1A      DEPTH_B    RW     0         12:0 depth of beam B, 0 to 8,160
0x1B      INTERP     RW     0         3:0 interpolator phase
0x1C      NCO_FREQ   RW     0         23:0 frequency word F
0x1D      NCO_PHASE  RW     0         23:0 phase loaded at the APPLY slot
0x1E      COMB_SHIFT RW     5         2:0 combiner shift CS
0x1F      ACC_LOG    RW     12        3:0 accumulation length, 8 to 12
========= ========== ====== ========= ======================================

STATUS bit 1 is high from the acceptance of a HANDOVER until wb reaches its
target. Bit 3 rises at the edge at which bit 1 falls, and stays high through
the first cycle in which the last word of that handover's DONE stands on
``pkt_out_data``; it falls at the edge that ends that cycle. Bit 2 is set
once the input slot counter has reached FILL since the reset. The crossfade
weight is sampled from the combiner and may lag it by a few cycles. ``update
busy`` is high from the acceptance of an APPLY until its strobe has passed the
combiner.

In each cycle SLOT holds the number of samples counted since the reset
(Reset) that were presented at edges before the edge that opens the cycle. In
an enabled-cycle gap that is the slot of the next sample. A READ gives the
value in the cycle in which its word is queued.

A read of COUNTS clears the three counts, so each read gives the events since
the read before it. The COUNTS word is read when it is queued (Packet port
timing), not when it is loaded for sending, and the clear takes place at the
same edge. At that edge each count takes the increment of that cycle (0 or 1)
as its new value instead of adding it to the old one. A count at 255 is
saturated and takes no increment, so it becomes 0. Every event is therefore
counted in exactly one read value, unless a reset or saturation loses it.
Events while the queued word waits for ``pkt_out_ready`` count towards the
next read.

Only a well-formed READ whose range holds 0x02 clears the counts, and it
clears them once per response. Report and DONE words never clear them. A
malformed READ gives no response and clears nothing. Between reads each count
saturates at 255. A reset clears the counts as before, and it wins over a read
that clears them at the same edge.

Commands
--------

APPLY N makes every shadow register take effect from slot N. HANDOVER N
starts the crossfade at slot N (specification, Combiner). The handover ends
when wb reaches its target, or at slot N itself when wb already has the
target. Control learns of the end from the combiner's handover-done pulse,
which it takes in any cycle, and queues the handover's DONE packet. A command
takes effect only when its packet is well formed. The slot counter that
"late" refers to is the SLOT register at the cycle in which the parser takes the
command's last word (Packet port timing), one cycle after the word moves on
the port, or later by the cycles that it waits in the skid buffer.

An APPLY is refused when an earlier APPLY is still busy, when N is not a
multiple of four, when N is late (N - SLOT, as a signed 32-bit number, is less
than 64), and when ACC_LOG in the shadow differs from the one in force and N is
not a multiple of the new length. A HANDOVER is refused when another is busy,
while the DONE of the last one waits or is being sent (STATUS bit 1 or 3
high; the cycles are given under Registers and in the row "HANDOVER while a
DONE is being sent" of Conflicts and order), and when it is late by the same
rule. A refused command changes nothing and adds one to the refused count.

The refusal during the DONE keeps the handover's slot, direction and period
registers still until the DONE has loaded the last of them, because its words
are read from those registers as they are queued (design review, R11).

Conflicts and order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - WRITE with a well-formed header (address and length in range,
       ``pkt_in_last`` low on it) while an APPLY is busy (busy when its
       header is taken)
     - the whole packet writes nothing; refused +1 once, whatever its values;
       if ``pkt_in_last`` comes on a data word before the last word that the
       length gives, or not on that word, malformed +1 as well. A WRITE whose
       header is malformed, or carries ``pkt_in_last``, is malformed alone,
       whether or not an APPLY is busy
   * - WRITE of a value out of range (depth over 8,160, ACC_LOG outside 8 to
       12)
     - that register keeps its value; refused +1 once per well-formed packet;
       the others are written
   * - WRITE or READ with an address outside its readable or writable set, or
       length out of range; APPLY with a length other than 1; HANDOVER with
       a length other than 2
     - malformed: nothing written, no response and no command; malformed +1;
       the words up to and with the one with ``pkt_in_last`` are taken and
       dropped
   * - Unknown opcode
     - malformed +1
   * - ``pkt_in_last`` before the last word that the length gives
     - malformed +1; a WRITE keeps the words before the one with
       ``pkt_in_last``, which is not written; a command does nothing
   * - No ``pkt_in_last`` on the last word that the length gives
     - malformed +1; that word is not written, and the words up to and with
       the next ``pkt_in_last`` are taken and dropped
   * - Read response, DONE and reports ready together
     - a packet is sent whole; between packets the read response goes first,
       then the DONE, then the reports
   * - READ header still in decode when a DONE or report was chosen one cycle
       earlier
     - the response follows that packet, as it follows a report in release 1.0
   * - Several reports waiting
     - sent in the order of their accumulations
   * - Report FIFO full (4 reports, the one being sent included)
     - the new report is dropped; dropped reports +1
   * - Any packet after a READ
     - after the READ's header is taken, the parser takes no later word until
       the whole response has been queued (each word is read as it is queued),
       so no later packet can change what it reads; up to two later words
       wait in the skid buffer meanwhile
   * - READ of a shadow register
     - returns the shadow value, not the one in force
   * - READ of COUNTS while ``pkt_out_ready`` is low
     - the COUNTS word gives the counts at the edge at which it is queued, and
       they are cleared at that edge, even though the word waits in the port.
       Events while it waits count towards the next read
   * - Report or DONE words queued after an APPLY or HANDOVER, whatever the
       command's address field holds
     - they never clear the counts, and only the COUNTS word of a READ
       response does
   * - Malformed READ of a range that holds 0x02
     - no response and no clear; malformed +1
   * - Reset at the edge at which a COUNTS word is queued
     - the reset wins, and every count is 0 after it
   * - HANDOVER to the weight that wb already has
     - accepted, ends at slot N and gives one DONE
   * - HANDOVER while a DONE waits
     - refused +1, and the DONE names the handover that ended
   * - HANDOVER while a DONE is being sent
     - refused +1 when the parser takes the HANDOVER's last word in a cycle
       before the one that ends with the edge that loads the DONE's last word
       into the output register; accepted when it takes that word in that
       cycle or later, which with the skid buffer empty means that the word
       moves on the port at the edge before that load or later. The DONE's
       words are all queued before that edge, so they do not change
   * - Handover-done pulse in an enable gap (``sample_en`` low)
     - the pulse is taken and the DONE is queued, and STATUS bits 1 and 3
       change, as in an enabled cycle
   * - ``pkt_out_ready`` held low for a long time while a DONE waits
     - the DONE waits whole, and later reports queue behind it up to the
       FIFO's 4, then are dropped and counted as in release 1.0. HANDOVERs are
       refused until its last word is loaded. Nothing but dropped reports is
       lost.
   * - Reset while a DONE waits or is being sent
     - the DONE is dropped with the reports, and STATUS bit 3 reads 0 after
       the reset

Writable addresses are 0x10 to 0x1F; readable ones are 0x00 to 0x03 and 0x10
to 0x1F. A packet's range must lie wholly in the set.

Reset
-----

``rst_n`` is sampled at each rising edge. Its minimum length is 8 cycles. While
it is low, and in the cycles that the internal reset takes to clear,
``pkt_in_ready``, ``pkt_out_valid`` and ``out_valid`` are low: they fall in the
cycle after the first edge that samples ``rst_n`` low, so a word offered in
that cycle is not taken. A word accepted at that first edge is dropped with the
packet that it belongs to.

Let edge c0 be the first edge that samples ``rst_n`` high again. The internal
reset ends after edge c0 + 2.

* Samples presented (``sample_en`` high) at edges before c0 + 2 are not
  counted. Slot 0 is the first sample presented at or after edge c0 + 2.
* ``pkt_in_ready`` is high in the cycle after edge c0 + 3 when the parser is
  idle, and a word can be taken at that cycle's closing edge.
* A packet that was cut by the reset is lost; the modem sends it again.
* Reports wait for the fill: the first accumulation starts at the first
  multiple of 2^ACC_LOG at or after slot 8,320.

Reset returns every register to the value in the table, empties the report
FIFO, drops a waiting DONE, stops any handover (wb returns to 0) and any
update, and clears the counts.

Release 1.4
-----------

Release 1.4 differs from this note in two points, and release 1.3 has the same
function as release 1.4:

* COUNTS is cleared by reset alone. A read leaves the counts as they are, so
  each count gives the events since the reset, up to 255.
* The ID register gives version 2.

Releases 1.1 and 1.2
--------------------

Releases 1.1 and 1.2 differ from release 1.4 in their packet port timing alone:

* The parser's register takes each word at the edge at which it moves, with
  no port register and no skid buffer. ``pkt_in_ready`` is low for one cycle
  after every header and every last word that the block takes, and stays low
  from a READ's header until its whole response has been loaded for sending.
* The arbiter loads the output register directly, with no queue, so a READ
  response is read as each word is loaded for sending.
* The SLOT that "late" refers to is the one in the cycle in which the
  command's last word moves on the port.
* The hold of ``pkt_in_ready``, ``pkt_out_valid`` and ``out_valid`` in reset
  is a gate after the port register of ``rst_n``, with the same cycle
  behaviour at the pins as the registers of release 1.3 that take ``rst_n``
  directly.

Release 1.0
-----------

Release 1.0 differs from release 1.4 in four points:

* It sends no DONE packet. The modem learns that a handover has ended from
  STATUS bit 1 alone, and needs COUNTS to tell a finished handover from a
  refused one.
* The ID register gives version 1.
* STATUS bit 3 reads 0.
* A HANDOVER is refused only while another is busy and when it is late.

Everything else in this note, the order of read responses before reports
included, holds for both releases.
