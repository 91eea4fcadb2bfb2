Run 3: first run of the whole RTL in the testbench
==================================================

The ten cases of the verification plan were played into the whole RTL. Six
passed at once. workload, depthstep and dsweep failed at an APPLY slot, and
limits at its first saturated sample.

::

    BENCH ERROR workload cycle 15640 slot 14000: output sample, expected 3f8 0b4, got 39c 394
    BENCH ERROR depthstep cycle 13622 slot 12288: output sample, expected 08c 3ac, got 090 3a8
    BENCH ERROR limits cycle 8991 slot 8345: output sample, expected 1ff 200, got 200 200

Cause 1. The combiner turns its apply-done strobe into a one-cycle pulse, and
control took it only in a cycle with its own enable high. When the cycle after
the strobe was a gap, the pulse was lost and update busy stayed set, so every
later WRITE and APPLY was refused. The three failing runs each had such a gap
(after the APPLYs at slots 1116, 9920 and 43248). Control now takes the pulse
in any cycle, for the handover-done pulse as well (commit bf70a13).

Cause 2. The limits case gave the model +512, which the 10-bit port carries
as -512. The generator now uses the mirrored pair (511, -512), and the model
refuses inputs outside 10 bits (commit bb29432).

========== ============== ============
Run         Before         After
========== ============== ============
workload    FAIL (7,132)   PASS
depthstep   FAIL (1,147)   PASS
dsweep      FAIL (577)     PASS
limits      FAIL (858)     PASS
others      PASS           PASS
========== ============== ============

After the fixes the sign-off bench check passed 13 of 13 items in 44 s, with
``bench_samples_per_enable`` 1, ``bench_samples_per_estimate`` 4096 and
``bench_latency_cycles`` 25. At LAGS 72 (commit dfb9c5b) it passed again in
39 s. The handover-done pulse in a gap is not exercised by any case.
