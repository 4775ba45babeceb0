Power split of release 2.0
==========================

Release 2.0 of ``arendal_ogc`` spends 15.29 mW of standard-cell power at full
load at 115 MHz on the zero-delay activity and 15.99 mW on the timed one, and
16.56 and 17.33 mW at 125 MHz. This record splits those figures by unit and
by kind of cell, takes the timed activity less the zero-delay one as the cost
of glitches and unequal delays, groups the repair buffers and delay cells by
the net that they sit on, and repeats the split on the placed and clock-tree
databases. It is the reference against which the layout changes of the next
release are to be compared.

Inputs and runs
---------------

Every input is the release 2.0 build, read in place: commit eedbb3c, the
routed ``10_final.def`` (sha256
9ee876a2908efef210b47f641fe0b787a53a79fe04b81f63e1e7cc0fa9b1a434) with
``10_final.spef``, the power check's window SAIFs and ``power.csv`` of both
grades (``checks/power`` at 8.695 ns and ``checks/power_8.0ns`` at 8.0 ns,
each with its ``timed`` folder), ``6_place.def`` and ``7_cts.def``, and the
power check's zero-delay runs on those two DEFs with placement parasitics.
Every run was made at THREADS=4 with CORE_PERIOD_NS=8.0 in the environment,
with ``FLOW_DIR`` and ``POWER_DIR`` pointed at the release build and the
outputs in this branch's build folder:

=====================================  ==================================================================
output                                 command
=====================================  ==================================================================
zero-delay split and by-net, 115 MHz   ``make power-split-nets POWER_SPLIT_DIR=build/checks/power_split``
timed split, 115 MHz                   ``make power-split-timed POWER_SPLIT_DIR=build/checks/power_split``
zero-delay split, 125 MHz              ``make power-split POWER_DIR=.../checks/power_8.0ns
                                       POWER_SPLIT_DIR=build/checks/power_split_8.0ns``
timed split, 125 MHz                   ``make power-split-timed`` with the same folders
glitch tables                          ``make power-glitch`` with each grade's ``POWER_SPLIT_DIR``
stage splits                           ``make power-split-stage STAGE_DEF=.../6_place.def
                                       STAGE_ACTIVITY=...`` and the same for ``7_cts.def``
failing cases                          ``make power-split-views-fails STAGE_DEF=.../7_cts.def`` and
                                       ``make power-split-fails``
=====================================  ==================================================================

Every split passed its own check, which demands that the cells add up to the
power check's ``cells_mw`` within 0.1% in every window. The largest error was
0.0003%. The timed splits annotate 99.156% of the pins, as the power check's
timed runs do. The 1,176 pins left out are unconnected cell pins, which the
timed simulation does not record, among them the Q pins of the 84 unused
spare flops. The held flop report leaves those pins to the propagated
activity as the window report does, and every flop's leakage agreed between
the two within the check's 0.001%.

.. code-block:: text

   workload: split 15.9948 mW, power check 15.9948 mW (+0.0001%), own group report 15.9948 mW; clock kinds 7.3814 mW against the Clock group 7.3814 mW; annotated 99.156%
   power split: PASS, every window within 0.1% of the power check (timed, 10_final (routed))

Kinds
-----

Each cell outside the macros is of exactly one kind:

========================  ============================================================
kind                      cells
========================  ============================================================
clock buffers (tree)      buffers, inverters and antenna diodes of the clock network
root delay cells (root)   ``clk_core_root_delay*`` and ``clk_fe_root_delay*``
clock gates (gates)       ``sg13g2_slgcp`` and ``sg13g2_lgcp`` cells
flop clock pins (ff clk)  the flops' power with every pin but the clock held at its duty
flop data (ff data)       the rest of the flops' power
sram if                   registers whose Q reaches only macros or whose D comes only from them
logic                     every other combinational cell, and the unused spares
buffers (bufs)            ``sg13g2_buf_*`` off the clock network, and the inverters that
                          the layout's repair inserted (``rebuffer*``, ``hold*`` and the
                          other names that the repair gives)
delay cells (dly)         ``sg13g2_dlygate*`` off the clock network
========================  ============================================================

Full load by unit and kind
--------------------------

Full-load window, mW at the slow corner (1.08 V, 125 C), 115 MHz,
zero-delay activity:

===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
unit              tree   root  gates  ff clk  ff data  sram if  logic   bufs    dly   total
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
ingress          0.337  0.000  0.020   0.231    0.002    0.000  0.001  0.000  0.000   0.591
ingress fifo     0.001  0.000  0.000   0.003    0.000    0.000  0.000  0.000  0.000   0.004
binner           0.173  0.000  0.017   0.107    0.073    0.000  0.033  0.047  0.000   0.449
slice 0          0.031  0.000  0.010   0.002    0.003    0.031  0.021  0.021  0.000   0.120
slice 1          0.032  0.000  0.010   0.002    0.002    0.031  0.011  0.004  0.000   0.092
slice 2          0.028  0.000  0.010   0.002    0.002    0.031  0.012  0.011  0.000   0.097
slice 3          0.027  0.000  0.010   0.002    0.002    0.029  0.008  0.004  0.000   0.083
slice 4          0.023  0.000  0.011   0.002    0.002    0.029  0.025  0.012  0.000   0.105
slice 5          0.033  0.000  0.010   0.002    0.002    0.030  0.011  0.003  0.000   0.092
slice 6          0.027  0.000  0.010   0.002    0.002    0.029  0.008  0.004  0.000   0.084
slice 7          0.041  0.000  0.010   0.002    0.003    0.031  0.009  0.007  0.000   0.103
labeler          2.520  0.000  1.477   2.261    1.117    0.016  0.309  0.293  0.000   7.994
moments          1.608  0.000  0.668   1.048    0.766    0.332  0.534  0.246  0.030   5.233
boxer            0.001  0.000  0.002   0.003    0.012    0.000  0.004  0.004  0.000   0.025
top              0.000  0.056  0.000   0.004    0.000    0.000  0.000  0.008  0.002   0.070
top clock trunk  0.148  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.148
spare            0.000  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.001
total            5.029  0.056  2.266   3.678    1.989    0.588  0.985  0.665  0.035  15.290
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======

115 MHz, timed activity:

===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
unit              tree   root  gates  ff clk  ff data  sram if  logic   bufs    dly   total
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
ingress          0.337  0.000  0.020   0.231    0.002    0.000  0.001  0.000  0.000   0.591
ingress fifo     0.001  0.000  0.000   0.003    0.000    0.000  0.000  0.000  0.000   0.004
binner           0.173  0.000  0.017   0.107    0.076    0.000  0.035  0.048  0.000   0.455
slice 0          0.031  0.000  0.010   0.002    0.003    0.031  0.022  0.021  0.000   0.121
slice 1          0.032  0.000  0.010   0.002    0.002    0.031  0.011  0.004  0.000   0.093
slice 2          0.028  0.000  0.010   0.002    0.002    0.031  0.013  0.011  0.000   0.098
slice 3          0.027  0.000  0.010   0.002    0.002    0.029  0.008  0.004  0.000   0.083
slice 4          0.023  0.000  0.011   0.002    0.002    0.029  0.025  0.012  0.000   0.105
slice 5          0.033  0.000  0.010   0.002    0.002    0.031  0.011  0.003  0.000   0.093
slice 6          0.027  0.000  0.010   0.002    0.002    0.029  0.008  0.004  0.000   0.084
slice 7          0.041  0.000  0.010   0.002    0.003    0.031  0.010  0.007  0.000   0.104
labeler          2.520  0.000  1.506   2.261    1.173    0.018  0.338  0.298  0.000   8.114
moments          1.608  0.000  0.670   1.049    1.075    0.341  0.782  0.250  0.030   5.805
boxer            0.001  0.000  0.002   0.003    0.012    0.000  0.004  0.005  0.000   0.027
top              0.000  0.056  0.000   0.004    0.000    0.000  0.000  0.008  0.002   0.070
top clock trunk  0.148  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.148
spare            0.000  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.001
total            5.029  0.056  2.297   3.677    2.356    0.601  1.268  0.675  0.035  15.995
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======

125 MHz, zero-delay activity:

===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
unit              tree   root  gates  ff clk  ff data  sram if  logic   bufs    dly   total
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
ingress          0.351  0.000  0.021   0.241    0.002    0.000  0.001  0.000  0.000   0.616
ingress fifo     0.001  0.000  0.000   0.003    0.000    0.000  0.000  0.000  0.000   0.004
binner           0.188  0.000  0.018   0.116    0.079    0.000  0.035  0.051  0.000   0.488
slice 0          0.034  0.000  0.011   0.003    0.003    0.034  0.023  0.022  0.000   0.130
slice 1          0.034  0.000  0.011   0.003    0.002    0.034  0.012  0.004  0.000   0.100
slice 2          0.030  0.000  0.011   0.003    0.003    0.033  0.013  0.012  0.000   0.106
slice 3          0.029  0.000  0.011   0.003    0.002    0.031  0.009  0.004  0.000   0.090
slice 4          0.025  0.000  0.011   0.003    0.002    0.032  0.027  0.014  0.000   0.114
slice 5          0.035  0.000  0.011   0.003    0.002    0.033  0.012  0.003  0.000   0.100
slice 6          0.029  0.000  0.011   0.003    0.002    0.031  0.009  0.005  0.000   0.091
slice 7          0.044  0.000  0.011   0.003    0.003    0.033  0.010  0.008  0.000   0.112
labeler          2.735  0.000  1.605   2.455    1.214    0.017  0.335  0.319  0.001   8.681
moments          1.747  0.000  0.725   1.139    0.833    0.361  0.580  0.268  0.033   5.686
boxer            0.001  0.000  0.002   0.003    0.013    0.000  0.005  0.004  0.000   0.027
top              0.000  0.056  0.000   0.004    0.000    0.000  0.000  0.008  0.002   0.070
top clock trunk  0.148  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.148
spare            0.000  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.001
total            5.433  0.056  2.461   3.983    2.162    0.639  1.070  0.722  0.038  16.563
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======

125 MHz, timed activity:

===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
unit              tree   root  gates  ff clk  ff data  sram if  logic   bufs    dly   total
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======
ingress          0.351  0.000  0.021   0.241    0.002    0.000  0.001  0.000  0.000   0.616
ingress fifo     0.001  0.000  0.000   0.003    0.000    0.000  0.000  0.000  0.000   0.004
binner           0.188  0.000  0.018   0.116    0.083    0.000  0.037  0.052  0.000   0.495
slice 0          0.034  0.000  0.011   0.003    0.003    0.034  0.024  0.022  0.000   0.131
slice 1          0.034  0.000  0.011   0.003    0.002    0.034  0.012  0.004  0.000   0.101
slice 2          0.030  0.000  0.011   0.003    0.003    0.034  0.014  0.012  0.000   0.106
slice 3          0.029  0.000  0.011   0.003    0.002    0.031  0.009  0.004  0.000   0.090
slice 4          0.025  0.000  0.012   0.003    0.002    0.032  0.027  0.014  0.000   0.114
slice 5          0.035  0.000  0.011   0.003    0.002    0.033  0.012  0.003  0.000   0.101
slice 6          0.029  0.000  0.011   0.003    0.002    0.032  0.009  0.005  0.000   0.092
slice 7          0.044  0.000  0.011   0.003    0.003    0.034  0.010  0.008  0.000   0.113
labeler          2.735  0.000  1.638   2.454    1.275    0.019  0.367  0.324  0.001   8.813
moments          1.747  0.000  0.729   1.139    1.168    0.370  0.850  0.272  0.033   6.308
boxer            0.001  0.000  0.002   0.003    0.013    0.000  0.005  0.005  0.000   0.028
top              0.000  0.056  0.000   0.004    0.000    0.000  0.000  0.008  0.002   0.070
top clock trunk  0.148  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.148
spare            0.000  0.000  0.000   0.000    0.000    0.000  0.000  0.000  0.000   0.001
total            5.433  0.056  2.497   3.982    2.562    0.653  1.377  0.734  0.038  17.331
===============  =====  =====  =====  ======  =======  =======  =====  =====  =====  ======

The clock network (tree, root, gates and flop clock pins) takes 11.03 mW of
the 15.29 mW at 115 MHz, 72%. The labeler and the moments unit hold 9.58 mW
of the clock network's share and 13.23 mW of the whole. Buffers and delay cells off the clock network take 0.70 mW together,
of which the delay cells are 0.035 mW.

Glitch by unit
--------------

Timed less zero-delay power by unit, mW, in each window (``make
power-glitch``):

===============  ========  ========  =======  ========  ========  =======
unit             115 load  115 idle  115 bin  125 load  125 idle  125 bin
===============  ========  ========  =======  ========  ========  =======
ingress            +0.000    +0.000   +0.128    +0.000    +0.000   +0.138
ingress fifo       +0.000    +0.000   +0.000    -0.000    +0.000   +0.000
binner             +0.006    +0.000   +0.015    +0.007    +0.000   +0.017
slice 0            +0.001    -0.000   +0.046    +0.001    -0.000   +0.050
slice 1            +0.001    +0.000   +0.000    +0.001    +0.000   +0.000
slice 2            +0.001    -0.000   +0.062    +0.001    -0.000   +0.068
slice 3            +0.000    +0.000   +0.003    +0.000    +0.000   +0.003
slice 4            +0.000    +0.000   +0.026    +0.000    +0.000   +0.029
slice 5            +0.001    +0.000   +0.013    +0.001    +0.000   +0.014
slice 6            +0.001    +0.000   +0.015    +0.001    +0.000   +0.016
slice 7            +0.001    +0.000   +0.003    +0.001    +0.000   +0.003
labeler            +0.120    +0.016   +0.016    +0.132    +0.017   +0.017
moments            +0.572    -0.000   -0.000    +0.622    -0.000   +0.000
boxer              +0.001    -0.000   -0.000    +0.001    -0.000   -0.000
top                +0.000    +0.000   +0.000    +0.000    +0.000   +0.000
top clock trunk    +0.000    +0.000   +0.000    +0.000    +0.000   +0.000
spare              +0.000    +0.000   +0.000    +0.000    +0.000   +0.000
total              +0.705    +0.016   +0.326    +0.768    +0.017   +0.354
===============  ========  ========  =======  ========  ========  =======

By kind:

================  ======  ======  ======  ======  =======  =======  ======  ======  ======
window              tree    root   gates  ff clk  ff data  sram if   logic    bufs     dly
================  ======  ======  ======  ======  =======  =======  ======  ======  ======
115 MHz workload  +0.000  +0.000  +0.032  -0.000   +0.368   +0.013  +0.283  +0.010  +0.000
115 MHz binning   -0.000  +0.000  +0.006  -0.000   +0.084   +0.083  +0.143  +0.010  +0.000
125 MHz workload  +0.000  +0.000  +0.035  -0.000   +0.400   +0.014  +0.307  +0.011  +0.000
125 MHz binning   +0.000  +0.000  +0.006  -0.000   +0.092   +0.091  +0.154  +0.012  +0.000
================  ======  ======  ======  ======  =======  =======  ======  ======  ======

The timed activity adds 4.6% at full load at either grade. The moments unit
carries 0.57 mW of the 0.71 mW at 115 MHz, in flop data (0.31 mW) and logic
(0.25 mW), that is, in the pins and nets of its arithmetic that toggle more
than once a cycle. In the binning window the extra 0.33 mW sits in the
ingress (0.13 mW, flop data and logic alike) and the slices (0.17 mW, in their
SRAM-interface registers and logic). Clock buffers and flop clock pins do not
move, because a clock net toggles once an edge in both runs. The clock gates
gain 0.03 mW at full load through their enable pins, and buffers and delay
cells gain 0.01 mW.

Largest consumers
-----------------

The five largest groups of the full-load window at 115 MHz, zero-delay, with
the cause that the split reports for each:

====  =================================================  =====  ======================================================
rank  group                                              mW     cause
====  =================================================  =====  ======================================================
1     registers ``u_labeler.u_line_buffer.entry``        1.992  960 flops under 161 gates with an enable duty of
                                                                49.4%; Q toggles 0.063 times a cycle; clock pins
                                                                1.456 mW, data 0.536 mW
2     clock branch of ``u_labeler.u_line_buffer.entry``  1.747  159 gates at 49.4% enable duty and the 159 buffers
                                                                below them
3     clock branch ``u_labeler.u_root_gate``             1.281  one gate at 100% enable duty and 101 buffers below it
4     clock branch ``u_moments.u_root_gate``             1.116  one gate at 100% enable duty and 105 buffers below it
5     registers ``u_moments.write_entry``                0.372  256 flops under 43 gates at 22.2% duty; Q toggles
                                                                0.042 times a cycle; clock pins 0.191 mW, data
                                                                0.181 mW
====  =================================================  =====  ======================================================

The outputs of the line buffer's 960 flops toggle about once in sixteen
cycles while their clock runs half the time, so about 3.2 mW of the labeler
goes to clocking them (their clock pins and the branch above them). The two root gates are open through the whole full load, so
their branches clock on every edge.

Buffers and delay cells by net
------------------------------

``make power-split-nets`` groups the 5,605 buffers and 1,494 delay cells off
the clock network by the net above their chain, that is, the first driver up
the chain that is neither a buffer nor a delay cell: 2,407 nets. The ends of
each chain are sorted into scan pins (``SCD``, ``SCE``), register D pins,
SRAM pins, output ports and other logic, and timed in a session of their own
for each mode (func, capture, shift) and corner, with the routed SPEF: the
worst hold slack through the ends at the fast corner (fast_1p32V_m40C, SRAMs
at fast_1p32V_m55C) and the worst setup slack at the slow one. The
constraints were read at CORE_PERIOD_NS=8.0, the grade that the layout is
built against. A group with delay cells or hold-repair buffers is needed by
the mode whose hold slack is the smallest, at the end class of its worst end
pin. Modes within 1 ps of that slack are named with it. A group of setup
repair buffers (``rebuffer*``, ``split*``) is needed by the mode with the
smallest setup slack. The others are fan-out and slew repair. The full table
is ``nets.csv`` in the split's folder.

Summary, full-load power at 115 MHz, zero-delay:

======================================================  =====  ======  =======  ========  ==========
needed by                                                nets  delays  buffers  delay mW  buffers mW
======================================================  =====  ======  =======  ========  ==========
func and capture setup at slow, logic inputs              919       0     2389     0.000       0.545
func hold at fast, SRAM inputs                            899    1230      855     0.032       0.026
func setup at slow, SRAM inputs                             9       0       28     0.000       0.040
func and capture setup at slow, register inputs            39       0       58     0.000       0.013
every mode hold at fast, scan path                        204      60      231     0.002       0.009
fan-out and slew, logic inputs                            110       0      115     0.000       0.011
every mode hold at fast, register inputs                   55       2       85     0.000       0.008
func setup at slow, logic inputs                           12       0       14     0.000       0.005
no timed path in any mode, fan-out                          2       0     1768     0.000       0.002
func and capture hold at fast, output ports                67     133       13     0.000       0.000
every mode hold at fast, input port to register inputs     62      61        5     0.000       0.000
other needs, 8 classes                                     29       8       44     0.000       0.005
all                                                      2407    1494     5605     0.035       0.665
======================================================  =====  ======  =======  ========  ==========

The hold delay cells are almost all on SRAM inputs in the functional mode
(1,230 of 1,494), but they draw 0.032 mW at full load, so removing them would
gain little. The setup repair buffers on logic inputs draw 0.545 mW. The
largest group is the 24 buffers on ``u_labeler.update_pending`` (0.077 mW,
114 logic ends, 3.99 ns setup slack at slow, 0.39 ns hold slack at fast).

Stages
------

Full-load window at 115 MHz by kind, zero-delay, on the placed and clock-tree
databases with placement parasitics and on the routed one with its SPEF
(``make power-split-stage``), mW, with each window's total below:

========================  =======  ======  ========
kind                      6_place   7_cts  10_final
========================  =======  ======  ========
clock buffers               0.000   3.706     5.029
root delay cells            0.000   0.012     0.056
clock gates                 2.406   2.242     2.266
flop clock pins             3.484   3.678     3.678
flop data                   2.008   2.014     1.989
sram-interface registers    0.592   0.596     0.588
logic                       0.963   0.995     0.985
buffers                     0.634   0.692     0.665
delay cells                 0.001   0.032     0.035
all, workload              10.088  13.966    15.290
all, idle                   0.262   0.533     0.704
all, binning                2.863   3.768     4.256
========================  =======  ======  ========

Each stage split matches its own power check (``parasitics`` estimated) within
0.0001%. The placed database has no clock tree, so the clock gates there drive
the flops directly. From the clock tree to the routed layout the clock
buffers rise from 3.71 to 5.03 mW, so the placement estimate is 26% short on
the clock network's wires, while the data kinds stay within 0.03 mW. A change
judged on the clock-tree database should therefore be judged on its clock
kinds against 7_cts and not against the routed figures.

Failing cases
-------------

``make power-split-views-fails`` fails the timed split on the zero-delay
``power.csv``, the glitch table on a clock-tree split against the routed
timed one, on the 125 MHz timed split against the 115 MHz zero-delay one and
on a missing timed split, the by-net report on a damaged slack line, and the
stage split on the routed layout's activity. It gave:

.. code-block:: text

   power split: FAIL, build/checks/power_split/views_fails/activity/power.csv is the power check's zero-delay table, the split runs on the timed activity
   power glitch: FAIL, the splits are of different layouts: .../flow/7_cts.def (bb6920d843b9) and .../flow/10_final.def (9ee876a2908e)
   power glitch: FAIL, workload: the splits' windows differ, [128699.0, 272410.0] ns zero-delay and [118444.0, 250668.0] ns timed
   power glitch: FAIL, record of the timed split is missing: build/checks/power_split/views_fails/absent/split.json
   power split: by net: unparsed line 40 of build/checks/power_split/views_fails/nets/nets/shift_fast.tsv: _21279_/A	1.136698	late
   power split: FAIL, workload: the split ran with estimated parasitics, the power check with extracted (.../checks/power/power.csv)

``make power-split-fails`` still fails the idle SAIF given as the binning
window and the damaged report line.

Not run or not checked
----------------------

- The by-net table was made at 115 MHz only, and its slacks at the 8.0 ns
  period. No sign-off run was made, since no layout changed.
- The scan-enable and scan-mode trees (1,768 buffers) have no timed path in
  any of the three modes, because each mode holds both ports by case
  analysis. The timing of scan_en's switch between shift and capture is not
  covered by these constraints.
- The flops' ``SCD`` hold checks are the same in every mode, so groups that
  end at the scan path are named for every mode.
- The reason for a buffer group (hold, setup, port, fan-out) is read from the
  names that the repair gives its cells. A buffer renamed by a later change
  would count as fan-out and slew repair.
- The need of a group is the mode and corner where its ends are tightest.
  The slack without the group's cells was not computed.
