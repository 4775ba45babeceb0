Release 2.1
===========

Release 2.1 is a new base layout of release 2.0's function that spends about
10% less standard-cell power at full load at both speed grades, on one GDS.
The RTL, outline, pins, testbench, power windows and limits are release
2.0's. The saving comes from the clock tree's leaves (``runs/power_recovery_2_1.rst``).

The release run
---------------

On a fresh clone of commit d616b88 with an empty build folder and an empty
HOME, at THREADS=8:

============================  ========  =======
step                          result    time
============================  ========  =======
``make signoff``              exit 0    4,058 s
``make handoff``              exit 0    9 s
``make check-handoff``        PASS      1 s
``make check-handoff-fails``  PASS      0 s
============================  ========  =======

Both levels end in SIGNOFF PASS with 30 checks each, the lock and the record
of ``runs/signoff.csv`` included (``arendal_ogc``, clk_core 8.695 ns, and
``arendal_ogc_125``, 8.0 ns). Every own check of ``make signoff`` passes and
every failing case fails as it should. The final DEF has sha256
288a9f41c58a55ecd504679c26b7989a39b5940dc8c1dc8494d624b3a3e53062, the same as
the recording build's. ``make check-base`` on the release build passes
against that digest from commit 144b5b6 on, and a DEF with one component
moved by a site fails it.

Before and after
----------------

Release 2.0 is its release run at eedbb3c (``runs/release_2_0.rst``).
Standard-cell power is at the slow corner on the routed netlist with
extracted parasitics (``make check-power`` at 8.695 ns, ``make
power-at-period`` at 8.0 ns), with ratios to the same activity's full load.

=====================================  ==================  ==================
figure                                 2.0                 2.1
=====================================  ==================  ==================
full load, 115 MHz, zero-delay         15.290 mW           13.709 mW (-10.3%)
full load, 115 MHz, with delays        15.995 mW           14.382 mW (-10.1%)
full load, 125 MHz, zero-delay         16.563 mW           14.854 mW (-10.3%)
full load, 125 MHz, with delays        17.331 mW           15.586 mW (-10.1%)
idle, 115 MHz, zero-delay / delays     0.704 / 0.720 mW    0.592 / 0.600 mW
idle ratio, 115 MHz                    4.61% / 4.50%       4.32% / 4.17%
idle, 125 MHz, zero-delay / delays     0.710 / 0.728 mW    0.598 / 0.607 mW
idle ratio, 125 MHz                    4.29% / 4.20%       4.03% / 3.89%
binning, 115 MHz, zero-delay / delays  4.256 / 4.583 mW    4.031 / 4.356 mW
binning ratio, 115 MHz                 27.84% / 28.65%     29.40% / 30.29%
binning, 125 MHz, zero-delay / delays  4.544 / 4.899 mW    4.308 / 4.661 mW
binning ratio, 125 MHz                 27.44% / 28.26%     29.00% / 29.91%
full load, moment unit busy in every   17.335 / 18.789 mW  15.590 / 16.899 mW
cycle, with delays, 115 / 125 MHz
(estimate)
setup slack, 115 / 125 MHz             +1.119 / +0.633 ns  +1.054 / +0.588 ns
hold slack (fast)                      +0.077 ns           +0.070 ns
insertion, clk_core / clk_fe (slow)    2.707 / 2.748 ns    2.754 / 2.641 ns
skew, clk_core / clk_fe (slow)         0.357 / 0.048 ns    0.380 / 0.078 ns
mean arrival of the port registers,    2.456 / 2.602 ns    2.526 / 2.507 ns
clk_core / clk_fe (slow)
clock slew at the registers (typical)  not recorded        135.4 ps (150)
macro ahead of its read registers      +0.113 / +0.054 ns  +0.031 / +0.021 ns
(slow / fast)
IR, ten pins, full load, 115 / 125     0.388 / 0.421%      0.368 / 0.400%
IR, five taps, 1.25 times, 115 / 125   0.88 / 0.95%        0.84 / 0.91%
farthest stream register               88.0 um             84.6 um
longest stream wire                    191.3 um            163.0 um
sign-off power, typical, 115 / 125     79.14 / 85.99 mW    77.10 / 83.78 mW
=====================================  ==================  ==================

Full load by kind, 115 MHz, with delays, mW (``make power-views``):

==========================  ======  ======
kind                        2.0     2.1
==========================  ======  ======
clock buffers               5.029   3.169
root delay cells            0.056   0.014
clock gates                 2.297   2.606
flop clock pins             3.677   3.677
flop data                   2.356   2.331
SRAM-interface registers    0.601   0.603
logic                       1.268   1.243
buffers                     0.675   0.697
delay cells                 0.035   0.041
total                       15.995  14.382
==========================  ======  ======

The root delay cells fell because a buffer now drives each trunk, and the
mean arrival at the port registers stays near 2.5 ns with two delay cells
per clock in place of six. Their 0.04 mW is not counted as a saving of the
cause; it moved into the trunk buffers, which count as clock buffers.

Cells by class in the final layout (the flow's final stage):

==============  ========  ========
class           2.0       2.1
==============  ========  ========
tie             1,280     1,280
hold            1,495     1,506
clock gate      890       890
buffer          5,331     4,934
flop            7,004     7,004
logic           20,317    20,486
spare           1,512     1,512
macro           14        14
standard cells  37,829    37,612
cell area, um2  776,545   760,680
==============  ========  ========

The buffer class holds the clock buffers, which fell from 1,711 to 1,005
with the root delay cells and trunk drivers, and the repair buffers, which
rose. The 84 spare clusters are unchanged. Scan chain 0 holds the 1,254
clk_fe flip-flops and chains 1 to 7 hold 821 or 822.

Both grades meet the goal of 15.20 and 16.46 mW with delays, and the saving
lies far above the start seeds' spread on release 2.0 (0.001% at full load,
``runs/power_recovery_2_1.rst``). The binning ratio rises because full load
fell more than binning, and stays 1.2 points inside 31.5% at 115 MHz with
delays.

Cells that serve scan shift alone but switch with their registers in every
functional cycle: the hold cells on the scan path (from a register's Q to the
next register's scan data pin) are 66 delay cells and 418 buffers drawing
0.033 mW at full load at 115 MHz, against 60 and 231 drawing 0.011 mW in
release 2.0 (``make power-split-nets``). Most of the new ones came from the
ECO's hold repair at the SRAM inputs' floor. At 0.2% of full load they were
left; chain order by clock leaf would remove them.

Sign-off's rtl check rested 49 of 24,744 compare points on random cycles in
this run and 40 in the recording run of the same netlist; release 2.0's
release run gave 47 and a rerun of it 43. The count varies between runs of
one netlist, and the points are of one kind, the middle product bits of the
moment accumulator's multiplier-fed registers; the reason for the variation
is not known.

What failed on the way
----------------------

- The tree at 0.3 ns put a moment slice's macro 0.013 ns after a read
  register and moved an ``s_pt_tvalid`` capture gate 102 um from its pin
  (fixed in the tree stage).
- The ECO's hold repair at 0.07 ns put 792 buffers on port paths, and at
  0.05 ns still took ``m_box_tdata[42]`` to 290 um of wire (its repair now
  leaves the stream chains' nets alone).
- A review found the clk_fe trunk at 1.142 ns slew under a 0.3 ns limit that
  the clock check did not read there; a further review found the check's
  reading of the limit fragile and the ECO ending silently below its floor.
  All were fixed before the release run (``doc/design_review.rst``, cases 59
  to 66).
- A release run started at 8d2a684 was stopped when the first of these
  reviews came in; its layout was not released.

Not run
-------

The second attempt's layout was measured at 115 MHz only. The IR figures
with the moment unit busy in every cycle are estimates scaled from the
five-tap run, not a run of their own (``doc/integration.rst``, Supply).
