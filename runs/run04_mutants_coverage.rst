Run 4: mutants and coverage of the testbench
============================================

Sign-off's mutant and coverage checks ran on the RTL with its ten bench runs,
at commit bb29432 (mutants, LAGS 64) and dfb9c5b (coverage, LAGS 72).

::

    PASS  mutants      2 of 2 items passed, 292 s
            note: survivor 106 (control): rtl/align_buffer.sv:67: u_buffer_a.apply_now stuck at 1 ...
    PASS  coverage     3 of 3 items passed, 46 s

====================== ===================================== =========
Item                    Result                                Bar
====================== ===================================== =========
mutants, all modules    30 of 30 caught                       26 of 30
mutants, control logic  19 of 20 caught, 1 proved equivalent  14 of 20
line coverage           821 of 824 (99.6%)                    90%
branch coverage         345 of 346 (99.7%)                    90%
====================== ===================================== =========

One mutant survived: ``apply_now`` stuck at 1 in the condition that loads
buffer B's new-depth register. With it, the register loads the DEPTH_B
shadow at every enabled edge instead of only with the apply bit. It is read
only 5 and 7 enabled cycles after the apply bit, and the shadow registers are
locked from the APPLY's acceptance until the apply bit has passed the
combiner, at least 18 enabled cycles later, so the value read is the same
either way. No input sequence can show it, so no test was added. The proof of
the command does not carry the lock, which is why it reports a survivor and
not an equivalent mutant. A copy of the buffer with an assertion at both read
points held in all ten runs. The bars allow for it (19 of 20 against 14).
The lines not reached are three in control (``rtl/control.sv`` lines 322 to
324): a HANDOVER whose parameter word lacks ``pkt_in_last``, which no case
sends.
