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
             with enable gaps, through a whole crossfade from A to B (R2, R4)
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
             malformed packets, refused writes and commands (second review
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
