Run 5: clock tree, routing and GDS at LAGS 72
=============================================

The LAGS 72 netlist (69,890 cells from synthesis) was taken from the
floorplan to GDS at commit 7ca70f2, with the zero Doppler fix of ddde400 in
the RTL. The runs before it, on the same flow, decided the outline, the
fillers and the port buffers.

.. image:: run05_final.png
   :width: 100%

======================= ========================================================
Step                     Result
======================= ========================================================
Outline                  core 261.198 x 139.320 um (4,837 x 516 sites), 63% at
                         placement
Placement                WNS +5.5 ps (ideal clocks), 72,429 cells, 5,064 taps
Clock tree               747 buffers, skew 16.2 ps by the builder
After the tree           setup SS +3.3 ps, hold FF +10.0 ps, 504 hold buffers
Global route             no overflow after the layer adjustment, 10.8% of
                         tracks used; setup SS -8.4 ps before repair
Detailed route           0 markers after 4,193 in the first pass
Final, extracted         setup SS +6.9 ps, hold FF +8.2 ps, ECO round not needed
Clock skew (own script)  21.8 ps at SS and 15.7 ps at FF over 13,815 sinks,
                         16 macro clock pins included; port registers within
                         11.3 ps of the mean
SLVT share               15.5% of 74,967 cells
======================= ========================================================

The enable and broadcast groups, timed on the routed and extracted layout at
SS (``run05_endpoint_slack.rpt``), meet setup with neither pipelined:

::

    enable     endpoints   520  worst setup slack    38.9 ps  at u_control.report_count[2]$_DFF_P_/D
    broadcast  endpoints   576  worst setup slack   164.7 ps  at u_correlator.g_lag[61].u_cell.a_reg[4]$_DFF_P_/D

Sign-off slack and electrical checks on this layout:

::

    PASS  electrical   13 of 13 items passed, 374 s
    PASS  slack        36 of 36 items passed, 375 s

Causes and fixes in the runs before:

* The outline of the plan (277.02 x 139.32 um) placed at 59.4%, outside
  63 +- 1%. The rows are fixed by the macro grid, so the core was narrowed to
  4,837 sites.
* Filler placement stopped with ``DPL-0050 No fillers found for SLVTN``: each
  threshold flavour needs its own filler cells, and all three are now given.
* Sign-off's electrical check failed on 72 outputs and then one input that
  met logic without a buffer. Every port now gets a buffer at placement
  (132 input and 72 output buffers).
* With the outputs buffered but not the inputs, routed hold at FF was
  -0.6 ps; the ECO round repaired it to +13.8 ps and rerouted to 0 markers.
  That is the only run in which the ECO round had work.

Not checked in this run: DRC, LVS, IR drop and power, which the whole
sign-off run covers.

The endpoint report now exits with an error when a group has no endpoint or
misses setup. On this layout it passes at a bar of 0 ps and fails, as it
should, at a bar of 1,000 ps (``MIN_SLACK=1000``).
