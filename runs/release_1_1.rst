Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` rebuilt at commit 2fd32ff,
from the RTL of 9ff25c4. The run started from a fresh clone of that commit,
with an empty build folder and ``THREADS=8``, and was followed by
``make handoff`` and ``make check-handoff``. It gives SIGNOFF PASS, with the
record of ``runs/signoff.csv`` matched and the die-area goal met, and every
own check passes. The final DEF is byte for byte that of the recording run on
the same RTL (``runs/binning_power_1_1.rst``).

Steps
-----

=============================================  =========  ==========
step                                           started    time
=============================================  =========  ==========
``make signoff``, synthesis to GDS, sign-off   10:54:20   3,020 s
and every own check
  ``signoff run``, drc check alone                        1,617 s
``make handoff``                               11:44:40   6 s
``make check-handoff``                                    0 s
=============================================  =========  ==========

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1617 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack is +0.880 ns and hold slack +0.058 ns. Coverage is 99.50% of
lines and 99.13% of branches, mutants 29 of 30 and 19 of 20 in control.

Own checks
----------

.. code-block:: text

   clock check: clk_core func slow: 5714 flops, 14 macros, 843 gates, insertion 2.782 ns, skew 0.394 ns
   clock check: clk_fe func slow: 1254 flops, 0 macros, 23 gates, insertion 2.743 ns, skew 0.076 ns
   gated flops: 6968 flip-flops, 6930 gated, 38 ungated, share 99.45%
   sram enable check: PASS on the netlist of build/flow/10_final.def, 13 runs, 14 macros, no enable without
     an access, none with scan_mode 1, reads and writes equal to the RTL's
   antenna check: PASS, 31 rules of the stricter reading, no marker in build/flow/10_final.gds
   scan shift check: PASS, 8 chains and 6968 flops shifted over 2764 cycles of 40 ns (1 s)
   zero-delay workload    128699.0-272410.0   10.6317  4.2098  0.0460  14.8875
   zero-delay idle          9112.4-39118.8     0.3847  0.1800  0.0468   0.6115
   zero-delay binning       6985.6-61975.6     2.6591  1.3912  0.0469   4.0972
   timed      workload    128699.0-272410.0   11.2496  4.4243  0.0460  15.7200
   timed      idle          9112.4-39118.8     0.3982  0.1823  0.0469   0.6274
   timed      binning       6985.6-61975.6     2.8575  1.4756  0.0469   4.3801
   ratio binning/workload zero-delay 27.52% (limit 31.5%) met
   ratio binning/workload timed 27.86% (limit 31.5%) met
   power check: PASS
   power split: PASS, every window within 0.1% of the power check

Every failing case of the own checks failed as it should. The five-tap IR
runs gave 0.639% (phase a) and 0.675% (phase b) worst drop at full load, 0.84%
at 1.25 times.

Before and after
----------------

==========================================  ==============  ==============
figure                                      release 1.0     release 1.1
==========================================  ==============  ==============
full load, zero-delay / with delays         16.06 / 16.89   14.89 / 15.72
idle, zero-delay / with delays              1.43 / 1.44     0.61 / 0.63
binning, zero-delay / with delays           5.50 / 5.85     4.10 / 4.38
binning / full load, zero-delay / delays    34.26% / 34.67% 27.52% / 27.86%
idle / full load, zero-delay / delays       8.90% / 8.52%   4.11% / 3.99%
setup / hold slack                          +0.890 / +0.061 +0.880 / +0.058
insertion clk_core / clk_fe                 2.698 / 2.671   2.782 / 2.743
skew clk_core / clk_fe                      0.391 / 0.046   0.394 / 0.076
IR at full load, ten pins / five taps       0.375% / 0.676% 0.357% / 0.675%
cells in the final layout                   37,503          36,343
cell area                                   763,636 um2     761,818 um2
die area                                    5,024,008 um2   5,024,008 um2
==========================================  ==============  ==============

Power is in mW at the slow corner. Hold slack fell by 3 ps and insertion rose
by 0.08 ns, because the unit gates now stay on the centre line; both are
within their limits.

Hand-off
--------

.. code-block:: text

   handoff check: LEF 2746.08 x 1829.52 um, 176 pins against 176 in the layout
   handoff check: slowest clock-to-output at the least load 4.928 ns at slow_1p08V_125C, 3.108 ns at
     typ_1p20V_25C, 2.032 ns at fast_1p32V_m40C
   handoff check: PASS, 0 faults
   ir drop/VDD: pass, 0.35567 % (at most 1.6), 4.27 mV
   ir drop/VSS: pass, 0.35658 % (at most 1.6), 4.28 mV

Not run or not met
------------------

- The slowest clock-to-output of the slow timing model rose from 4.340 to
  4.928 ns, above the half period at which the testbench reads outputs. The
  cause was not traced in this release. Sign-off's output budget of 4.3 ns
  from the mean clock arrival is met, and the timed power runs with the slow
  corner's delays pass.
- The kit's density rules were not run (no metal fill). The SRAM macros are
  black boxes to DRC and LVS.
- The split of power by unit and kind was run on the zero-delay activity
  only.
- Two mutants survive, and the rtl check rests 50 of 24,636 compare points on
  random cycles.
