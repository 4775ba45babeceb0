Release 1.3
===========

Release 1.3 is release 1.2's base layout with a metal-only change on it: status
beat 1 bits 63:60 carry the status record's sequence number (Arendal-OGC
interface, Box stream). ``make signoff`` at commit 5ea15ad rebuilt release
1.2's layout from the locked files, held its final DEF to release 1.2's
digest, wrote the patched copy of the sources and its netlist, made the change
on the base's final database, signed off both levels side by side and ran
every own check on each layout. The run started from a fresh clone of that
commit, with an empty build folder and ``THREADS=8``, and was followed by
``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``. It
gives SIGNOFF PASS for ``arendal_ogc`` and for ``arendal_ogc_eco1``, the
latter with its frozen check, each with its record of ``runs/signoff.csv``
matched, and every own check passes.

Steps
-----

=============================================  =========  ==========
step                                           started    time
=============================================  =========  ==========
``make signoff``: synthesis to GDS, the base   01:32:36   5,220 s
check, the change, both sign-off runs and
every own check on both layouts
  ``signoff run``, drc check alone, base                  1,612 s
  ``signoff run``, drc check alone, change                1,631 s
``make handoff``                               02:59:36   9 s
``make check-handoff``                                    1 s
=============================================  =========  ==========

The two sign-off runs ran side by side, so each drc check took about 20%
longer than release 1.2's 1,295 s alone.

The base
--------

.. code-block:: text

   base check: PASS, build/flow/10_final.def has release 1.2's sha256 18c705f1fc58ffc5cae288d499d775cb4e449d5bf18c877a690c3b5a8f4a5bf0
   base check: FAIL, build/checks/base/damaged.def has sha256 96a26f76..., so it is not release 1.2's (18c705f1...)
   the base check failed the damaged DEF as it should
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base level's figures are release 1.2's: setup +0.548 ns, hold +0.068 ns,
record 28 of 28. Only the GDS differs from release 1.2's, in the time that it
was written.

The change
----------

.. code-block:: text

   eco: bit 60 on spare_b1_r2_c11, 240 um from the centre, clock clknet_leaf_31__00817_ 122 um away
   eco: bit 61 on spare_b1_r1_c11, 268 um from the centre, clock clknet_leaf_31__00817_ 105 um away
   eco: bit 62 on spare_b1_r1_c10, 446 um from the centre, clock clknet_leaf_29__00817_ 150 um away
   eco: bit 63 on spare_b1_r2_c10, 432 um from the centre, clock clknet_leaf_30__00817_ 49 um away
   eco: spare cells used: sg13g2_a21oi_1 3, sg13g2_inv_1 7, sg13g2_nand2_1 8, sg13g2_nor2_1 5, sg13g2_sdfrbpq_1 4, sg13g2_xnor2_1 4
   eco: 73 nets touched
   eco route: 37583 nets held with 693792 shapes, 73 nets to route
   eco splice: 73 nets spliced with 1843 lines of wiring into build/eco1/flow/3_splice.def
   held layer check: PASS, TopMetal1 TopMetal2 TopVia1 TopVia2 unchanged
   SIGNOFF PASS arendal_ogc_eco1: 31 passed; not applicable: rebuilt, levels, faults

====================================  ==================================================================
figure                                change
====================================  ==================================================================
spare cells used, by kind             4 sdfrbpq_1, 4 xnor2_1, 8 nand2_1, 5 nor2_1, 3 a21oi_1, 7 inv_1
spare cells used, by cluster          9 in ``spare_b1_r2_c11`` (bit 60), 8 in ``spare_b1_r1_c11`` (bit
                                      61), 8 in ``spare_b1_r1_c10`` (bit 62), 6 in ``spare_b1_r2_c10``
                                      (bit 63)
cells added, removed, moved, resized  0, 0, 0, 0 (sign-off ``frozen``)
nets rerouted                         73: 31 new, 16 tie nets, and 26 existing nets whose pins
                                      changed (4 old beat bits, their 4 complements, the decode and
                                      its complement, the skid valid, 4 reset nets, 3 clock nets, 4
                                      scan-enable nets and 4 scan links)
wire of the rerouted nets             11,083 um on Metal2 (1,225), Metal3 (6,821) and Metal4 (3,035)
wire length of the layout             3,383,288 to 3,389,953 um (+6,665 um, +0.20%)
masks changed                         Metal1 to Metal5, Via1 to Via4
masks held                            TopVia1, TopMetal1, TopVia2, TopMetal2, and every base layer
scan chains                           5: 816 to 817, 6: 816 to 818, 7: 817 to 818
====================================  ==================================================================

Metal1 and Via1 change at the pins of every touched cell, and Metal2 to Metal4
carry the new routes. Metal5 and Via4 change because 13 of the touched nets
had Metal5 wires in the base (the three clock nets, the skid valid, the
decode's complement, three reset nets, four old beat bits or their
complements, and one scan link), which the new routes replace on lower
layers. The held layers carry 3,558 wire and via shapes of 375 signal nets and
9,131 of the two supply nets, unchanged net by net.

The clock nets that took the new flops, before and after, from the extracted
layouts (``make eco-report``):

==========================  ======  =====  ======================  =======================  ===================
clock net                   corner  sinks  insertion before (ns)   insertion after (ns)     clock-pin slew (ns)
==========================  ======  =====  ======================  =======================  ===================
``clknet_leaf_29__00817_``  slow    7, 8   2.573 to 2.576          2.603 to 2.607           0.065, 0.100
``clknet_leaf_30__00817_``  slow    2, 3   2.567                   2.596 to 2.597           0.066, 0.098
``clknet_leaf_31__00817_``  slow    6, 8   2.559 to 2.560          2.588 to 2.589           0.063, 0.096
``clknet_leaf_29__00817_``  fast    7, 8   1.078 to 1.082          1.091 to 1.094           0.030, 0.045
``clknet_leaf_30__00817_``  fast    2, 3   1.075                   1.088 to 1.089           0.029, 0.042
``clknet_leaf_31__00817_``  fast    6, 8   1.078 to 1.079          1.090 to 1.092           0.028, 0.042
==========================  ======  =====  ======================  =======================  ===================

Each net's skew stays within 4 ps, and its insertion rises by 13 to 30 ps. The
whole clock's insertion and skew at slow are unchanged (own clock check below).

The worst paths through the new cells, in func mode from the extracted layout:

======  =====  ========  ========================================  ============================================
corner  check  slack ns  from                                      to
======  =====  ========  ========================================  ============================================
slow    setup  +1.845    ``u_boxer.state[2]``                      ``u_boxer.u_skid_buffer.out_data[62]``
slow    hold   +0.606    ``spare_b1_r2_c10_0_sg13g2_sdfrbpq_1``    ``u_boxer.u_multiplier.product[61]`` (scan)
fast    setup  +5.739    ``u_boxer.state[2]``                      ``u_boxer.u_skid_buffer.out_data[62]``
fast    hold   +0.215    ``spare_b1_r2_c10_0_sg13g2_sdfrbpq_1``    ``u_boxer.u_multiplier.product[61]`` (scan)
======  =====  ========  ========================================  ============================================

No hold repair was needed, so no spare buffer or delay was used for it.

The first mapping
-----------------

The first mapping took the clusters beside the skid buffer
(``spare_b1_r2_c13`` and ``spare_b1_r1_c13`` for bits 60 and 61), clocked them
from the leaves of the box stream's output registers
(``clknet_leaf_36__00817_`` and ``clknet_leaf_38__00817_``) and linked bit 60
into chain 7 after ``out_data[48]``. It passed sign-off (``eco1, first
mapping`` in the run table, setup +0.582 ns) and a fresh review, but the own
power check failed on it: the timed workload run read ``02080564001100c9``
where ``02090564001100c9`` was due (bit 48). The testbench reads outputs at
the falling edge of clk_core, and the new loads made ``m_box_tdata[48]`` and
``m_box_tdata[49]`` 80 to 90 ps later at slow (the scan link from
``out_data[48]`` and a later output-register leaf), past that read. The
stage now leaves the output registers' clock nets and Q nets alone, so the
change moved west to the next clusters of the box extractor's area, and every
own check passed on the second mapping.

Own checks
----------

The base's own checks and the change's (``make eco-checks``, 25 targets, each
with the change's layout, chain record, sign-off run and patched copy) give,
for the change:

.. code-block:: text

   clock check: clk_core func slow: 5718 flops, 14 macros, 855 gates, insertion 2.700 ns, skew 0.362 ns
   clock check: clk_fe func slow: 1254 flops, 0 macros, 23 gates, insertion 2.634 ns, skew 0.039 ns
   gated flops: 80 spare flip-flops left out of the count
   gated flops: 4 spare flip-flops in use, counted with the others
   gated flops: 6972 flip-flops, 6934 gated, 38 ungated, share 99.45%
   sram enable check: PASS on the netlist of build/eco1/flow/10_final.def, 13 runs, 14 macros, no enable without
     an access, none with scan_mode 1, reads and writes equal to the RTL's
   antenna check: PASS, 31 rules of the stricter reading, no marker in build/eco1/flow/10_final.gds
   scan shift check: PASS, 8 chains and 6972 flops shifted over 2764 cycles of 40 ns (1 s)
   zero-delay workload    128699.0-272410.0   10.3361  4.1132  0.0461  14.4955
   zero-delay idle          9112.4-39118.8     0.3802  0.1809  0.0469   0.6080
   zero-delay binning       6985.6-61975.6     2.6430  1.3885  0.0470   4.0784
   timed      workload    128699.0-272410.0   10.9286  4.3122  0.0461  15.2869
   timed      idle          9112.4-39118.8     0.3853  0.1823  0.0470   0.6146
   timed      binning       6985.6-61975.6     2.8620  1.4926  0.0470   4.4016
   ratio binning/workload zero-delay 28.14% (limit 31.5%) met
   ratio binning/workload timed 28.79% (limit 31.5%) met
   power check: PASS
   sram hold: PASS, 10,306 misses, 0 faults
   power split: PASS, every window within 0.1% of the power check
   port check: m_box_tready input, 67 registers, farthest 84.2 um, setup 0.389 / 2.857 ns, hold 1.321 / 0.501 ns
   port check: every stream port reaches its registers within 100 um or by exception
   eco netlist: sequence reset_core reset_both pass on build/eco1/flow/10_final.v
   BENCH FAIL reset frame 1: sequence number 0, expected 1 for 1 status records since the core reset
   the sequence run failed on build/flow/10_final.v as it should
   eco checks: PASS, 25 targets

The base's own checks gave release 1.2's figures to the last digit. Every
failing case of the own checks failed as it should, the base-digest and
held-layer cases included. The five-tap IR runs on the change's layout gave
0.635% and 0.611% (phase a, VDD and VSS) and 0.639% and 0.657% (phase b) at
full load, so the worst figure is 0.82% at 1.25 times; the ten-pin figures are
0.367% and 0.342%.

Before and after
----------------

==========================================  ================  ================
figure                                      release 1.2       release 1.3
==========================================  ================  ================
sign-off verdict                            PASS (30)         PASS (30), change PASS (31)
setup / hold slack                          +0.548 / +0.068   +0.512 / +0.068
full load, zero-delay / with delays         14.495 / 15.286   14.496 / 15.287
idle, zero-delay / with delays              0.608 / 0.614     0.608 / 0.615
binning, zero-delay / with delays           4.078 / 4.401     4.078 / 4.402
binning / full load, zero-delay / delays    28.14% / 28.79%   28.14% / 28.79%
idle / full load, zero-delay / delays       4.19% / 4.02%     4.19% / 4.02%
insertion clk_core / clk_fe                 2.700 / 2.634     2.700 / 2.634
skew clk_core / clk_fe                      0.362 / 0.039     0.362 / 0.039
gated flip-flops                            6,930 of 6,968    6,934 of 6,972
IR at full load, ten pins / five taps       0.367% / 0.657%   0.367% / 0.657%
cells in the final layout                   37,827            37,827 (31 spares in use)
cell area                                   775,894 um2       775,894 um2
wire length                                 3,383,288 um      3,389,953 um
farthest stream register                    84 um             84 um
``m_box_tready`` setup slack, port check    0.421 ns          0.389 ns
slowest clock-to-output, slow               4.589 ns          4.589 ns
slowest box stream output, slow             4.177 ns          4.181 ns
scan chains 5 / 6 / 7                       816 / 816 / 817   817 / 818 / 818
die area                                    5,024,008 um2     5,024,008 um2
==========================================  ================  ================

Power is in mW at the slow corner. One figure moved the wrong way by more than
2%: setup slack fell by 0.036 ns (6.6% of the slack, 0.4% of the period). The
worst path is still ``m_box_tready`` into ``out_data[32]``, over the same
cells; the skid buffer's advance decode on it (``_23635_``, a NAND3 with six
loads) now runs beside the change's new wiring, and its output slew rose from
0.596 to 0.661 ns, which added 37 ps to the path. The path through the change
with the least setup slack keeps 1.845 ns.

Hand-off
--------

.. code-block:: text

   handoff check: LEF 2746.08 x 1829.52 um, 176 pins against 176 in the layout
   handoff check: slowest clock-to-output at the least load 4.589 ns at slow_1p08V_125C, 2.910 ns at
     typ_1p20V_25C, 1.921 ns at fast_1p32V_m40C
   handoff check: PASS, 0 faults
   abstract check: PASS, size 2746.08 x 1829.52 and 176 pins as in build/handoff_base/arendal_ogc.lef
   clock-to-output: PASS, 0 faults
   handoff index: wrote build/handoff/index.txt, 0 faults
   the abstract check failed the moved pin as it should

``make handoff`` wrote the change's views (GDS, LEF, Liberty and SPEF per
corner, netlist, SDC per mode, the change's sign-off power and IR reports)
and release 1.2's abstract beside them. The clock-to-output per interface
and corner is in the integration notes (Views); the box stream's slowest arc
at slow is 4.181 ns (``m_box_tdata[42]``), 4 ps above release 1.2's.

A finding on the base
---------------------

Reading the release 1.2 layout showed that ``s_pt_tvalid``'s input buffer is
a delay cell (``sg13g2_dlygate4sd3_1``) 192 um from the pin, and that the logic
in front of the four capture gates, a NAND and four o21ai cells, stands 330 to
380 um east of them, although each capture gate is within 60 um of the pin.
The path from the pin to each capture gate runs over 250.6 um of wire to the
input buffer, 3.9 um to the NAND, a 302.3 um net (all branches) to the o21ai
cells and 452.7 to 462.0 um back to the gates, about 1,010 um of wire in all.
The port check measures the straight line to the register, not the path. The
base is frozen, so this is not changed here, and the path keeps its sign-off
slack.

Not run or not met
------------------

- The kit's density rules were not run (no metal fill). The SRAM macros are
  black boxes to DRC and LVS.
- The chains could not all stay within one flip-flop of each other: only
  chains 5, 6 and 7 pass near the clusters, and chains 1 to 3 keep 816 flops
  while 6 and 7 hold 818. The floorplan check's chain balance is judged on the
  base's stitching stage only.
- The sequence run and the frame-end run stand in the change's extra bench,
  which sign-off counts for coverage and mutants but not under its release
  bars. No mutant of sign-off's draw fell into the new logic; 15 written by
  hand (lost reset, no count, each bit stuck or inverted, counting on a beat
  not taken) were all caught by the sequence run.
- The change's timing report covers func mode; sign-off timed every mode.
- As in release 1.2: survivor 24 (the labeler's queue count bit 2) stays a
  survivor to sign-off and is proved constant by ``make check-formal``; the
  rtl check rests 42 compare points of the moment accumulator on random
  cycles; the power split uses the zero-delay activity only; the port check
  reads the kit's Liberty.
