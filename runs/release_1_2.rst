Release 1.2
===========

Release 1.2 is the layout that ``make signoff`` rebuilt at commit 6b97e73,
from the RTL of a0f11ea. The run started from a fresh clone of that commit,
with an empty build folder and ``THREADS=8``, and was followed by
``make handoff`` and ``make check-handoff``. It gives SIGNOFF PASS, with the
record of ``runs/signoff.csv`` matched and the die-area goal met, and every
own check passes. The final DEF is byte for byte that of the recording run
(``release_1_2, recording`` in the run table), whose sign-off renewed the
record after the layout changed.

Release 1.2 changes the base layers only where a chip team asks it of a hard
block at hand-off. Spare cells allow a late change in the metal layers alone,
and the stream interfaces are registered at the die edge. Function,
interfaces, latencies and throughput are those of release 1.1, apart from
``boxer_busy``, an internal signal, which falls one cycle later.

Steps
-----

=============================================  =========  ==========
step                                           started    time
=============================================  =========  ==========
``make signoff``, synthesis to GDS, sign-off   19:36:29   2,720 s
and every own check
  ``signoff run``, drc check alone                        1,295 s
``make handoff``                               20:21:49   5 s
``make check-handoff``                                    1 s
=============================================  =========  ==========

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1295 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.548 ns and hold slack +0.068 ns. Coverage is 99.50% of
lines and 99.13% of branches, mutants 29 of 30 and 20 of 20 in control.

Own checks
----------

.. code-block:: text

   clock check: clk_core func slow: 5714 flops, 14 macros, 855 gates, insertion 2.700 ns, skew 0.362 ns
   clock check: clk_fe func slow: 1254 flops, 0 macros, 23 gates, insertion 2.634 ns, skew 0.039 ns
   gated flops: 84 spare flip-flops left out of the count
   gated flops: 6968 flip-flops, 6930 gated, 38 ungated, share 99.45%
   sram enable check: PASS on the netlist of build/flow/10_final.def, 13 runs, 14 macros, no enable without
     an access, none with scan_mode 1, reads and writes equal to the RTL's
   antenna check: PASS, 31 rules of the stricter reading, no marker in build/flow/10_final.gds
   scan shift check: PASS, 8 chains and 6968 flops shifted over 2764 cycles of 40 ns (1 s)
   zero-delay workload    128699.0-272410.0   10.3361  4.1123  0.0461  14.4946
   zero-delay idle          9112.4-39118.8     0.3802  0.1808  0.0469   0.6079
   zero-delay binning       6985.6-61975.6     2.6430  1.3883  0.0470   4.0782
   timed      workload    128699.0-272410.0   10.9284  4.3113  0.0461  15.2858
   timed      idle          9112.4-39118.8     0.3851  0.1822  0.0470   0.6142
   timed      binning       6985.6-61975.6     2.8618  1.4924  0.0470   4.4012
   ratio binning/workload zero-delay 28.14% (limit 31.5%) met
   ratio binning/workload timed 28.79% (limit 31.5%) met
   power check: PASS
   sram hold: PASS, 10,306 misses, 0 faults
   power split: PASS, every window within 0.1% of the power check
   port check: every stream port reaches its registers within 100 um or by exception
   labeler queue proof: successful proof by k-induction

Every failing case of the own checks failed as it should. The five-tap IR
runs gave 0.635% and 0.611% (phase a, VDD and VSS) and 0.639% and 0.657%
(phase b) at full load, so the worst figure is 0.82% at 1.25 times.

Stream registers at their pins
------------------------------

Before the timing-driven global placement the flow packs every stream
register onto the rows beside its pin and holds it there (``flow/global_place.tcl``).
Two changes were needed besides placement. In the first layout of this
release ``m_box_tready`` still reached the 65 skid data registers, 198 to
278 um from its pin, through their load enable, and 14 output registers
more than 100 um away, because the pin stood at the end of the east span;
``s_pt_tvalid`` reached the four capture gates 155 to 169 um away. The skid
register now takes every beat while it is empty, so ``out_ready`` reaches no
skid data enable, the box extractor leaves its drain state when the skid
buffer is empty rather than on the last handshake, and both inputs take the
middle pin of their edge (design review, cases 19 and 20).

``make check-ports`` traces every stream port through buffers and gates to its
registers and clock-gate enables on the final layout, and reads slack in func
mode, one corner a session, with sign-off's parasitics. The table groups the
ports; distance is the farthest register of each port, slack the worst,
arrival the slow corner's clock arrival at the port's registers. Release 1.1
figures are the same check run on the release 1.1 build.

================  ===========  ============  ===============  ===============  =============
ports             release      distance um   setup slow/fast  hold slow/fast   arrival ns
================  ===========  ============  ===============  ===============  =============
s_pt_tdata (60)   1.1          472 to 845    2.203 / 4.535    1.661 / 0.618    2.558 to 2.602
                  1.2          29 to 80      2.256 / 4.553    1.278 / 0.500    2.503 to 2.521
s_pt_tlast        1.1          792           2.485 / 4.651    2.459 / 0.960    2.568 to 2.595
                  1.2          60            2.514 / 4.615    2.397 / 0.993    2.506 to 2.518
s_pt_tvalid       1.1          905           2.433 / 4.593    1.662 / 0.547    2.576
                  1.2          62            2.141 / 4.617    1.436 / 0.517    1.878 to 2.515
s_pt_tready       1.1          904           3.565 / 4.880    1.130 / 0.205    2.576
                  1.2          57            3.771 / 4.955    0.941 / 0.141    2.499
m_box_tdata (64)  1.1          333 to 403    2.051 / 3.268    0.611 / 0.076    2.462 to 2.503
                  1.2          24 to 78      1.904 / 3.192    0.686 / 0.114    2.495 to 2.509
m_box_tlast       1.1          392           2.310 / 3.373    0.699 / 0.101    2.499
                  1.2          66            2.207 / 3.320    0.769 / 0.137    2.509
m_box_tvalid      1.1          402           2.320 / 3.377    0.693 / 0.100    2.499
                  1.2          46            2.122 / 3.329    0.871 / 0.141    2.496
m_box_tready      1.1          677           0.774 / 2.947    1.429 / 0.559    2.458 to 2.521
                  1.2          84            0.421 / 2.871    1.317 / 0.503    2.495 to 2.509
================  ===========  ============  ===============  ===============  =============

``s_pt_tdata[59:56]`` are read by no beat type and reach no register. The
``s_pt_tvalid`` rows leave out its one stated exception, the fe root gate's
enable on the centre line: 1,383 um at 1.1 and 1,396 um at 1.2, with 1.996 ns
of setup slack at slow and 1.223 ns of hold slack at fast in release 1.2. The
capture gates' arrival (1.88 to 1.90 ns) is that of a gate's clock pin, earlier
than its registers'. The check reads the kit's Liberty (revision 0.1.4), and
its slacks read 0.03 to 0.2 ns below sign-off's, which reads the platform's
copy: sign-off gives ``m_box_tready`` +0.548 ns.

``m_box_tready`` is now the worst setup path of the block. The layout repairs
port hold against the fast corner's neighbor arrival (1.35 ns) at both of its
corners, because one session can't give a virtual clock a latency per corner,
so at the slow corner it sees the input 1.65 ns early and puts about 1.3 ns of
delay cells on the port. In release 1.1 the 400 um of wire to the skid buffer
gave that delay; with the registers at the pin the cells give it all. At
sign-off the same path keeps 0.69 ns of hold slack at fast.

Spare cells
-----------

The placement stage creates 84 clusters on a grid of 14 columns by six rows
(four in band B, one in each channel) before its repairs, legalizes them with
the other cells and then holds them FIRM (``flow/place.tcl``). Their positions
in the final DEF equal those of the placement stage. Each holds a scan
flip-flop and twelve gates, with four tie cells (Arendal-OGC specification,
Spare cells). A variant of the same commit with an empty cluster list
(``set spare_cells {}`` through ``FLOW_SETTINGS``, run to GDS and through
sign-off's slack and routing checks) gives their cost:

=========================  ==============  ==============  ============
figure                     without spares  with spares     change
=========================  ==============  ==============  ============
cells, final layout        36,338          37,827          +1,489
  of them spare cells      0               1,428
cell area                  761,213 um2     775,894 um2     +14,681 um2
  of it spare cells        0               17,222 um2      2.2%
spare cells' power         \-              0.001 mW        leakage only
setup slack (sign-off)     +0.678 ns       +0.548 ns       -0.130 ns
hold slack (sign-off)      +0.076 ns       +0.068 ns       -0.008 ns
wire length                3,394,400 um    3,383,290 um    -0.3%
router markers, last pass  0               0
=========================  ==============  ==============  ============

The spares move no path by themselves: the worst path is ``m_box_tready``
into the skid buffer in both layouts, and its slack moves with the placement
and hold repair around the port. Apart from the spare cells, cell area is
3,146 um2 below release 1.1's.

SRAM model hold misses
----------------------

The timed workload run reports 10,306 hold misses against the SRAM models'
flat 1.0 ns limits, on nine macros (release 1.1: 4,231 on six).
``make check-sram-hold`` repeats the run with the missed macros' pins dumped,
names the pin of every miss and reads the layout's Liberty hold slack there
at slow and at fast:

========  ======  ======  ===============  ================  ================  ==========  ==========
pin kind  misses  macros  least hold (ns)  Liberty slow      Liberty fast      slack slow  slack fast
========  ======  ======  ===============  ================  ================  ==========  ==========
A_REN     2,550   5       0.848            0.296 to 0.391    0.139 to 0.176    0.356       0.120
A_WEN     7,756   9       0.800            0.215 to 0.381    0.114 to 0.175    0.352       0.106
========  ======  ======  ===============  ================  ================  ==========  ==========

The Liberty columns give the macros' hold requirement at those pins (ns), and
the slacks come from the router's timing of the final layout, one corner a
session. Every miss is on a write or read enable, which changes 0.80 to
0.85 ns after the clock in the simulation, and every missed pin has positive
Liberty hold slack at both corners. None is on ``A_MEN``, ``A_ADDR``, ``A_DIN`` or ``A_BM``.
The misses are the models' flat limit, and none is real.

Before and after
----------------

==========================================  ================  ================
figure                                      release 1.1       release 1.2
==========================================  ================  ================
full load, zero-delay / with delays         14.888 / 15.720   14.495 / 15.286
idle, zero-delay / with delays              0.612 / 0.627     0.608 / 0.614
binning, zero-delay / with delays           4.097 / 4.380     4.078 / 4.401
binning / full load, zero-delay / delays    27.52% / 27.86%   28.14% / 28.79%
idle / full load, zero-delay / delays       4.11% / 3.99%     4.19% / 4.02%
setup / hold slack                          +0.880 / +0.058   +0.548 / +0.068
insertion clk_core / clk_fe                 2.782 / 2.743     2.700 / 2.634
skew clk_core / clk_fe                      0.394 / 0.076     0.362 / 0.039
IR at full load, ten pins / five taps       0.357% / 0.675%   0.367% / 0.657%
cells in the final layout                   36,343            37,827
cell area                                   761,818 um2       775,894 um2
farthest stream register                    905 um            84 um
slowest clock-to-output, slow               4.928 ns          4.589 ns
die area                                    5,024,008 um2     5,024,008 um2
==========================================  ================  ================

Power is in mW at the slow corner. Four figures moved the wrong way by more
than 2%:

- Setup slack fell by 0.33 ns, because ``m_box_tready`` into the skid buffer
  is now the worst path, with its hold delay cells and no wire (see above).
- The binning ratio rose by 0.62 and 0.93 points, because full load fell by
  0.39 mW (zero-delay) while binning stayed within 0.02 mW. The power split
  puts 0.30 mW of the fall in the labeler's clock tree, rebuilt on the new
  placement; binning gained 0.06 mW in the ingress, whose capture registers'
  branch now runs to the west edge, and lost as much elsewhere. Both ratios
  stay under the 31.5% bar.
- The ten-pin IR drop at full load rose from 0.357% to 0.367% (4.27 to
  4.41 mV), with the worst point moved to a cell of the labeler in band B;
  total power at the ir check fell from 78.71 to 78.21 mW.
- The cell count rose by 1,484, of which 1,428 are spare cells.

Hand-off
--------

.. code-block:: text

   handoff check: LEF 2746.08 x 1829.52 um, 176 pins against 176 in the layout
   handoff check: slowest clock-to-output at the least load 4.589 ns at slow_1p08V_125C, 2.910 ns at
     typ_1p20V_25C, 1.921 ns at fast_1p32V_m40C
   handoff check: PASS, 0 faults
   clock-to-output: PASS, 0 faults
   handoff index: wrote build/handoff/index.txt, 0 faults

The hand-off views' clock-to-output per interface and corner is in the
integration notes (Views). The scan outputs rose by 0.59 ns from release 1.0
to 1.1 because chain 7 ends on the same register in the north-east corner,
about 3.1 mm of wire from its pin, which had become a single-drive flip-flop
with an inv_2 as its first repeater (+0.20 and +0.25 ns) under a clock 0.18 ns
later. In release 1.2 that arc is 4.589 ns. In shift mode the scan outputs keep
more than 15 ns of their 20 ns budget.

Not run or not met
------------------

- The kit's density rules were not run (no metal fill). The SRAM macros are
  black boxes to DRC and LVS.
- Survivor 24 of the whole draw, the labeler's queue-count bit 2, stays a
  survivor to sign-off; ``make check-formal`` proves it constant. Mutants 97
  and 113 are caught only by the extra run ``last_point``, which sign-off
  does not count under its release bars, where the control draw is 18 of 20.
- The rtl check rests 44 of 24,636 compare points on random cycles, all in
  the moment accumulator's multiplier-fed registers, as the 50 of release 1.1
  (``runs/test_items_1_2.rst``): ``coord_high`` 8, ``coord_low`` 7, ``nx_q``
  11, ``ny_q`` 11, ``product_a_high`` 5, ``product_b_low`` 2. No proof of them
  was run.
- The split of power by unit and kind was run on the zero-delay activity
  only.
- The port check's slack uses the kit's Liberty, not sign-off's copy.
