First sign-off
==============

Three whole sign-off runs were made on routed layouts, each with its own output
folder. The first ran on the layout of the clock tree and routing run (the
placed design of 088a8c1), as soon as its GDS existed. The second ran on a
clean rebuild from synthesis to GDS with the flow as it stands, and recorded
its figures in ``runs/signoff.csv``. The third was ``make signoff``. Each ran
on 6 pinned cores, and sign-off took about 16 minutes, with the kit's extra
DRC rules left out.

First run
---------

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_pt_tdata[56], s_pt_tdata[57], s_pt_tdata[58], s_pt_tdata[59]
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 12318 crossings with no [[crossing]] entry
   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   PASS  slack        45 of 45 items passed
   FAIL  sdc          31 of 33 items passed
         fail uncertainty/func: clk_core_neighbour, clk_fe_neighbour: no [[timing.clock]] gives uncertainty_ns
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL arendal_ogc (not signed off): 25 passed; failed: structure, crossings, electrical, sdc, record

Setup, hold, clocks, routing, antennas, DRC, LVS, power and IR passed. Two
misses came from this work and were fixed before the second run:

- ``scan_in[0]`` drives the first flop of chain 0 with no buffer, since the
  chains are stitched after the port buffers are placed. The ECO stage now
  gives every input port that reaches logic directly a buffer.
- The neighbours' virtual clocks had no clock entry, so their uncertainty
  was not held to a limit. The sign-off configuration now lists them with
  the same periods and uncertainties as clk_core and clk_fe.

The unread inputs and the unlisted crossings come from the RTL and the
crossing entries, which this work did not change.

Second run
----------

.. code-block:: text

   OPEN  structure    5 of 6 items passed
   OPEN  crossings    2 of 4 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        45 of 45 items passed
   PASS  sdc          33 of 33 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arendal_ogc (not signed off): 27 passed; open: structure, crossings

Both open checks stand in ``signoff/pending``, with the same causes as in the
first run. The design is therefore not signed off.

make signoff
------------

``make signoff`` then ran end to end in an empty build folder: synthesis,
every layout stage, the GDS, sign-off, the clock check in every mode and
corner and the project's own checks. It took about 20 minutes. The layout came
out identical to that of the second run, and sign-off gave the same figures:

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF OPEN arendal_ogc (not signed off): 28 passed; open: structure, crossings
   clock check: func at slow passes ... clock check: shift at fast passes
   four-state check: no control output unknown after reset in idle and reset_core
   sram enable check: 12 runs, 14 macros, no enable without an access and none in scan mode
   gated flops: share 99.20% meets 90%

The scan shift check joined the target after this run. It was run alone on
the same routed database and passed (8 chains, 6,769 flops). The final stage
now also writes the extracted parasitics, which the run above did not have.

Figures
-------

==========================  ===============  ===============
figure                      first run        second run
==========================  ===============  ===============
setup slack (slow)          +1.044 ns        +0.952 ns
hold slack (fast)           +0.059 ns        +0.069 ns
clock latency               2.451 ns         2.444 ns
clock skew                  0.250 ns         0.315 ns
port skew                   0.072 ns         0.115 ns
clock slew                  68 ps            68 ps
router violations           0                0
DRC markers                 0                0
placed cells                37,545           38,064
cell area                   758,022 um2      763,734 um2
utilisation                 54.2 %           54.3 %
power                       26.85 mW         26.92 mW
IR drop                     0.19 %           0.22 %
==========================  ===============  ===============

The second run's layout comes from a new synthesis of the same RTL, with
the neighbours' virtual clocks in the flow's constraints (27,606 cells
against 27,265).

Not checked
-----------

The kit's extra DRC rules and the density rules were not run. The antenna
deck's stricter reading at the SRAM pins was not run. The rtl check rests
39 of 24,031 compare points on random cycles rather than a proof.
