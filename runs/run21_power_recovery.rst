Run 21: power recovery of release 1.2
=====================================

Release 1.2 is the flow run anew on the release 1.1 RTL with 96 clock gates
added (microarchitecture, Clock gates), signed off as the level ``mendon``
with a goal of at most 100 mW on the whole workload run.
``signoff run signoff/mendon.toml -j 8 --record`` on the layout that make
built at commit ef6efd6 gave SIGNOFF PASS (29 checks) and wrote
the ``mendon`` rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1780 s
   PASS  power        3 of 3 items passed, 1880 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      20 of 20 items passed, 2171 s
   PASS  ir           2 of 2 items passed, 2545 s
   PASS  mutants      2 of 2 items passed, 2752 s
   PASS  drc          3 of 3 items passed, 2766 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mendon: 29 passed; not applicable: frozen, antenna, levels, faults, record

   power total | 91.86 mW on the run test=workload, mode func, corner SS
   goals power_mw | 91.859 (at most 100)
   slack setup/func/SS | 0.009997 ns, u_control.parse_state[2]$_DFF_P_/QN to u_control.command_late$_DFF_P_/D
   slack hold/func/FF | 0.012294 ns, u_buffer_b.pack[41]$_DFFE_PP_/QN to u_buffer_b.u_bank7.u_ram/wd_in[41]
   ir drop/VDD | 0.42571 % (at most 3), 2.68 mV at u_buffer_a.u_bank4.u_ram

Estimate before the layout
--------------------------

``make power-estimate`` runs the workload in the simulator on the synthesized
netlists of 1.1 (from its release commit) and 1.2, with registers from a
seeded random state, and takes each instance's power at SS from that activity
with pin loads alone. The netlists have no tree and no wires, so only the
change between them counts. The estimate of 1.2 takes the sign-off split of
1.1 and adds each class's change, and scales the tree by the power of the
gates' outputs (2.60 to 2.04 mW, a factor of 0.79).

=================  ========  ==============  ============  =================
Class              1.1 (mW)  Netlist change  1.2 estimate  1.2 sign-off (mW)
=================  ========  ==============  ============  =================
Macros, fixed      48.0      0               48.0          48.0
Macros, Liberty    57.0      -51.3           5.7           5.7
Flip-flops         21.6      -4.9            16.7          16.7
Clock tree, gates  9.6       x 0.79          7.5           7.7
Combinational      13.2      -0.2            13.0          13.8
Total              149.4                     90.9          91.9
=================  ========  ==============  ============  =================

By change, the netlists gave -51.3 mW for the macro gates (16 fakeram and
their gates), -3.8 mW for the dump gates (3,024 dump flops, their gates, the
window and the estimator's input registers) and -1.0 mW for control's gates
(report FIFO, shadow registers, command words and slots). Sign-off gives
-51.3, -3.6 and -1.0 mW for the same groups. Each change was kept, because each saves
more than its gates cost (96 ICGx2 draw under 0.2 mW in all).

The combinational class rose by 0.6 mW. The final stage put 1,964 hold
buffers into the layout (below), and the repair after the tree sized more
cells than in 1.1 (79,832 cells against 75,154). The flip-flop class fell by
4.9 mW, of which 3.6 mW are the dump registers and 1.0 mW control's held
registers. The tree fell by 1.9 mW, less than the estimate's 2.1, because its
upper levels still toggle in every enabled cycle.

Layouts
-------

Three layouts were built and judged on the way:

* The first, on commit fa2311b, routed at +8.7 ps setup and +6.5 ps hold, and
  its whole sign-off passed every check but ``rtl`` (91.8 mW, setup
  +12.7 ps, hold +4.9 ps). Sign-off's reading of the RTL kept the report FIFO,
  an unpacked array whose four entries were each written by a process of its
  own under its own gate, as a memory cell (``$mem_v2``) that no library
  holds. Synthesis and the equivalence check had read it as registers.
  Commit e7135f0 made the FIFO a packed array of the packed report words.
* The second, on that RTL, routed at +5.9 ps setup and +0.3 ps hold at FF,
  into ``u_buffer_b.u_bank7.u_ram/wd_in[43]``. The final stage left it, since
  it repaired only misses, and sign-off's fast corner reads hold about 1.5 ps
  below the flow's extraction (4.9 against 6.5 ps on the first layout, 6.8
  against 8.2 ps in 1.1), so this layout would have missed by about 1 ps.
  Commit 8b4a5c5 makes the final stage repair hold under 5 ps as well.
* The third is the signed-off one. The final stage's round inserted 1,964
  hold buffers on the extracted wires to the 10 ps hold margin that the
  tree stage also uses, rerouted the touched nets with no router violation,
  and ended at +5.9 ps setup and +12.7 ps hold.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1 (runs 14, 15)
     - 1.2 (this run)
   * - Setup, SS, func (sign-off)
     - +10.7 ps, beamformer adder
     - +10.0 ps, control's command lead (``parse_state`` to ``command_late``)
   * - Setup, SS, shift (sign-off)
     - +3,474 ps
     - +3,496 ps
   * - Hold, FF, both modes (sign-off)
     - +6.8 ps, ``pack[3]`` to bank 2 ``wd_in[3]``
     - +12.3 ps, ``pack[41]`` to bank 7 ``wd_in[41]``
   * - Hold into the macro pins, FF, func and shift (flow extraction)
     - +8.2 ps
     - +14.0 ps
   * - Hold into the macro pins, FF, func and shift, after the tree (estimated wires)
     - not recorded
     - +12.6 ps
   * - Read path from the macros, SS, after the tree (estimated wires)
     - not recorded
     - +80.4 ps
   * - Read path from the macros, SS (flow extraction)
     - +84.9 ps, bank 0 to ``staged_word[44]``
     - +64.5 ps, bank 4 to ``window[79]``
   * - Macro clock arrival, SS (flow extraction)
     - 235.2 to 247.9 ps
     - 266.5 to 277.3 ps
   * - Clock insertion, mean at the registers (sign-off, SS / FF)
     - 242.2 / 144.4 ps
     - 269.8 / 157.6 ps
   * - Clock skew over every sink with the macros, SS / FF (own script)
     - 21.7 / 15.7 ps
     - 31.7 / 24.9 ps
   * - Port registers against the mean (own script)
     - 11.3 ps
     - 18.3 ps
   * - Enable endpoints, setup (own script)
     - +38.1 ps (520)
     - +20.9 ps (128)
   * - Broadcast endpoints, setup (own script)
     - +164.7 ps (576)
     - +117.0 ps (576)

The macro pins' rows come from ``make macro-paths`` on both routed layouts
(``runs/run21_macro_paths.txt``), and the worst sign-off paths of 1.2 are in
``runs/run21_worst_paths.rpt``. The worst hold path at FF runs from
``u_buffer_b.pack[41]`` through the beam gate ``u_buffer_b.u_cg`` to the
macro gate ``u_buffer_b.u_cg_bank7`` and a buffer below it, and takes 14.7 ps
of common-path credit through the beam gate, as R13 asks. The macros' clock
arrives within a few picoseconds of the registers' mean in both releases
(235.2 to 247.9 ps against a mean of 241.7 ps in 1.1, 266.5 to 277.3 ps
against 270.1 ps in 1.2, own script at SS). The read path lost 20 ps and hold
into the macros gained 6 ps, with a new placement and the final stage's hold
repair; we did not trace the read path's loss further, since it keeps
64.5 ps.

The enable group holds 128 endpoints against 520 in 1.0 and 1.1, because the report
FIFO's 396 flops no longer take the enable in their D logic. The 88 gate
enables and 40 D pins are left, and the worst is still
``u_control.report_count[2]``.

Clock tree
----------

The tree builder balances the branches behind gates against the rest. Each
macro hangs below its own gate and one buffer, and the macro pins sit
between 266.5 and 277.3 ps at SS against a register mean of 270.1 ps. Skew
over the 13,826 sinks with the macros is 31.7 ps at SS and 24.9 ps at FF,
under the 60 ps target, and the port registers lie within 18.3 ps of the
mean. The insertion delay rose by about 28 ps at SS against 1.1 (sign-off's
mean arrival), with the macro gates and the buffers below them in the macro
branches, against which the builder balances the rest.

Checks of our own on the signed-off layout
------------------------------------------

The floorplan check (utilization 62.9% of 36,390 um2 placed, pins, macros,
halos, taps), the SLVT share (15.1% of 79,816 cells), the four-state reset
check, the scan shift through 16 chains of 863 and 864 flops, the
equivalence of the routed netlist with the RTL (47 s), the clock skew and
enable checks and the LEF check against release 1.1 (209 pins and the outline
equal, obstructions in the die margin differ) passed. ``make
dump-window-fault`` fails as it must.

Layout
------

.. image:: run21_final.png
   :width: 600

What was not checked
--------------------

* The macro power is still only the Liberty's and the 3 mW of the
  specification, so the macro class and IR drop are estimates, as before.
* The tree's part of the estimate was scaled by the gates' output power
  alone, which counts every level as leaf level.
* Sign-off's bench runs do not show whether they stop on the correlator's
  window assertion; the fault target shows it in this project's simulator.
