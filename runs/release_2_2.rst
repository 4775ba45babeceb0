Release 2.2
===========

Release 2.2 mends two faults of release 2.1 and is a new base layout of the
mended design, signed off at both speed grades on one GDS. The ingress now
resumes the front-end side only after a whole reset handshake, and ``scan_en``
is timed against its 20 ns budget in shift mode. Outline, pins, limits, power
windows and the workloads are release 2.1's.

The two faults
--------------

Core reset during the handshake. With 2 to 6 points of a revolution accepted,
two core resets of 16 cycles, the second starting a few clk_core cycles after
the first one's release, let the rest of that revolution through as a frame
of its own (a status record with one box of N 8 ahead of the next
revolution's). The second reset reached the front-end side while it waited in
FE_HOLD of the first reset's handshake. After the second release the
synchronized reset fell there one clk_core cycle before the synchronized
request rose, because the core side raises its request only in the cycle
after its registered reset rises. In that gap the hold state's resume test
was true, the front-end side ran for one cycle, cleared its mark of the begun
revolution, and the real resume after the handshake then set no discard. With
the two synchronizers resolving one edge apart, the same early resume could
raise ``s_pt_tready`` while the core side was still requesting, and the beat
taken then was dropped by the handshake. FE_HOLD now goes to FE_STOP while
the core reset is seen, so the front-end side waits for a new request and
resumes only after its end, in either order of arrival.

``scan_en`` untimed. Every sign-off mode held ``scan_en`` by case analysis,
and the layout cut setup from it to the clk_fe flip-flops, so nothing timed
the scan enable's setup or hold before a shift or capture edge. Shift mode
now leaves ``scan_en`` free with 20 ns against each clock's mean register
arrival. The tester drives both clock ports from one shift clock, so shift
mode times the two clocks as synchronous, without the crossing bounds of the
mission modes and with a hold false path between them, as those modes have.
The layout's constraints time each ``scan_en`` branch against the clock of
its flip-flops at half that clock's period.

The first version of the shift constraints kept the crossing bounds and cut
the other clock's copy of each ``scan_en`` launch with false paths. Sign-off's
constrained check failed it at both levels, because those false paths left
crossings without a bound::

    FAIL  constrained  25 of 26 items passed
            fail crossings/shift: clk_core to clk_fe: no bound on the paths to
            u_ingress.core_reset_fe_prev$_DFF_P_/SCE ... and 1252 more

The second version dropped the crossing bounds from shift mode and passed,
but timed the crossings' functional paths with a hold relation between the
two shift clocks that nothing uses. Its worst hold, +0.060 ns from
``u_ingress.fe_ack`` to ``u_sync_fe_ack.first_stage``, set the block's figure
and rested on the two clock ports having no skew. The hold false path between
the clocks removed it before the release run.

Tests
-----

``core_reset_pairs`` (two extra runs of the top-level testbench, clk_fe at
the clk_core period and at twice it) begins a revolution, asserts
``rst_core_n`` twice for 16 cycles with the second first sampled k + 1 edges
after the first edge that samples the first release, for k from 0 to 16, and
requires the rest of the revolution to be discarded, the next revolution's
record to come first, and ``s_pt_tready`` to rise once and stay 1.

==================  ================================  ======================
clk_core, clk_fe    release 2.1's ingress (a50fea9)   mended ingress
==================  ================================  ======================
8.695 ns, 8.695 ns  FAIL at k 5 (k 5, 6, 7 alone)     PASS
8.695 ns, 17.39 ns  FAIL at k 9 (k 9, 11 alone)       PASS
8.0 ns, 8.0 ns      FAIL at k 5 (k 5, 6, 7 alone)     PASS
8.0 ns, 16.0 ns     FAIL at k 9 (k 9, 11 alone)       PASS
==================  ================================  ======================

The runs were made with sign-off's coverage check, which runs the extra runs,
on a copy of the tree with a50fea9's ingress and on the mended tree. The
twelve design runs pass on both, and their logs and figures are unchanged by
the new testbench. The failure reads::

    BENCH FAIL core_reset_pairs k 5, clk_fe 8.695 ns: the first record after the
    resets opens with a box on the interrupted revolution's cell (ring 3, column
    40) where the next revolution's box (ring 1, column 60) is due, so the rest
    of the interrupted revolution was binned as a frame of its own

``make unit-ingress`` runs the ingress alone with a stand-in synchronizer
that makes the request, acknowledge or either reset synchronizer resolve one
edge late, over 45 pairs of core resets with beats offered in every cycle, at
both grades with clk_fe at one and two clk_core periods (24 runs, all pass).
``make unit-ingress-fails`` puts release 2.1's hold state back: every run
fails with a lost revolution mark, and every run with a late request also
with ``beat ... accepted while the core side is in state 2``, the lost beat
of the fault.

``make report-scan-enable`` reads the worst setup and hold from ``scan_en``
into the scan enable pin of every flip-flop, 5,750 of clk_core and 1,254 of
clk_fe, and fails if one is untimed; ``make report-scan-enable-fails`` shows
it failing with ``scan_en`` held constant in shift. On the release build:

==========================  ==================  ==================
constraints, corner         clk_core pins       clk_fe pins
==========================  ==================  ==================
shift, slow                 setup +16.651 ns    setup +16.808 ns
shift, fast                 hold +0.112 ns      hold +0.272 ns
layout, slow (8.0 ns)       setup +0.651 ns     setup +1.946 ns
layout, fast                hold +0.112 ns      hold +0.272 ns
==========================  ==================  ==================

The release run
---------------

On a fresh clone of commit 14e3a7a with an empty build folder and an empty
HOME, at THREADS=8:

============================  ========  =======
step                          result    time
============================  ========  =======
``make signoff``              exit 0    6,769 s
``make handoff``              exit 0    11 s
``make check-handoff``        PASS      1 s
``make check-handoff-fails``  PASS      1 s
============================  ========  =======

Both levels end in SIGNOFF PASS with 30 checks each, the lock and the record
of ``runs/signoff.csv`` included (``arendal_ogc``, clk_core 8.695 ns, and
``arendal_ogc_125``, 8.0 ns). Every own check of ``make signoff`` passed, the
power split and the power views among them, and every failing case failed as
it should. A CI run on a clean clone of the same commit ran beside it for its
first 16 minutes (945 s, green).

The final DEF has sha256
0ce82f6e0a7141508fbd6a48e61117ec296540ddc015bae9692a621dbc25f85a, the same as
the recording build's, and ``make check-base`` holds it from commit 7ae8e53
on. The commits after 14e3a7a change documents and a testbench comment only.

An earlier release run at b03c267 built the same final DEF and gave the same
sign-off verdicts and figures, but ``make signoff`` exited 2 (6,581 s):
``make power-split`` stopped with a division by zero, and ``make power-views``
then missed the zero-delay split's record::

    File "/work/rel22/scripts/power_split.py", line 626, in duty_of
      return pins[(gate, "GCLK")][5] / toggles[layout.domain[gate]]
    ZeroDivisionError: division by zero

The zero-delay activity of that run held no toggle on clk_fe's port and
tree. A clk_fe gate was among the binning window's largest consumers, and a
gate's enable duty divides by its clock's toggles. Two things were mended:

- ``scripts/power_split.py`` (96c38a0) counts two toggles per period of the
  window for a clock without toggles.
- The testbench (14e3a7a) makes clk_fe's edges in a process that writes
  nothing else. Since ``core_reset_pairs`` had the process that makes the
  edges also set the clk_fe period from ``+fe_ratio``, the zero-delay
  netlist simulation traced clk_fe with that process's other variables,
  which it marks as changed only when the process ends; a forever loop never
  ends, so the activity dump kept clk_fe at its start value. The edges
  themselves were simulated (``s_pt_tready`` toggled). Read in the
  simulator's generated code of a build of the RTL with the testbench.

With the mended testbench the workload window has 28,742 clk_fe toggles in
143.7 us, two per 10 ns. The RTL runs of workload, random, reset_both,
reset_random and ``core_reset_pairs`` at both clk_fe settings print the same
lines before and after the change. The power check's figures are the same to
the last digit, so the power report takes the clock network's activity from
the clocks and not from the dump, and the power split's tables of this run are the same as
those of ``make power-split`` at 96c38a0 on the b03c267 build. Only the
power check's diagnostic ratio of timed to zero-delay toggles moved, for
example 1.523 to 1.054 in the idle window at 115 MHz, since the zero-delay
count now holds clk_fe's toggles.

Before and after
----------------

Release 2.1 is its release run at d616b88 (``runs/release_2_1.rst``).
Standard-cell power is at the slow corner on the routed netlist with
extracted parasitics (``make check-power`` at 8.695 ns, ``make
power-at-period`` at 8.0 ns).

=====================================  ==================  ==================
figure                                 2.1                 2.2
=====================================  ==================  ==================
full load, 115 MHz, zero-delay         13.709 mW           13.785 mW
full load, 115 MHz, with delays        14.382 mW           14.475 mW
full load, 125 MHz, zero-delay         14.854 mW           14.940 mW
full load, 125 MHz, with delays        15.586 mW           15.690 mW
idle, 115 MHz, zero-delay / delays     0.592 / 0.600 mW    0.563 / 0.578 mW
idle ratio, 115 MHz                    4.32% / 4.17%       4.08% / 3.99%
idle, 125 MHz, zero-delay / delays     0.598 / 0.607 mW    0.569 / 0.586 mW
idle ratio, 125 MHz                    4.03% / 3.89%       3.81% / 3.73%
binning, 115 MHz, zero-delay / delays  4.031 / 4.356 mW    3.989 / 4.315 mW
binning ratio, 115 MHz                 29.40% / 30.29%     28.94% / 29.81%
binning, 125 MHz, zero-delay / delays  4.308 / 4.661 mW    4.265 / 4.618 mW
binning ratio, 125 MHz                 29.00% / 29.91%     28.55% / 29.43%
full load, moment unit busy in every   15.590 / 16.899 mW  15.660 / 16.979 mW
cycle, with delays, 115 / 125 MHz
(estimate)
setup slack, 115 / 125 MHz             +1.054 / +0.588 ns  +0.800 / +0.105 ns
hold slack (fast)                      +0.070 ns           +0.069 ns
timed endpoints                        45,775              52,779
insertion, clk_core / clk_fe (slow)    2.754 / 2.641 ns    2.834 / 2.636 ns
skew, clk_core / clk_fe (slow)         0.380 / 0.078 ns    0.366 / 0.101 ns
mean arrival of the port registers,    2.526 / 2.507 ns    2.648 / 2.506 ns
clk_core / clk_fe (slow)
clock slew at the registers (typical)  135.4 ps (150)      136.1 ps (150)
macro ahead of its read registers      +0.031 / +0.021 ns  +0.057 / +0.030 ns
(slow / fast)
IR, ten pins, full load, 115 / 125     0.368 / 0.400%      0.360 / 0.392%
IR, five taps, 1.25 times, 115 / 125   0.84 / 0.91%        0.83 / 0.90%
farthest stream register               84.6 um             86.0 um
longest stream wire                    163.0 um            175.8 um
sign-off power, typical, 115 / 125     77.10 / 83.78 mW    77.21 / 83.90 mW
=====================================  ==================  ==================

With delays, full load rises by 0.7% at both grades, idle falls by 3.7% and
binning by 0.9% at 115 MHz. The RTL change adds a branch of one state
machine, and synthesis writes 27,757 cells against 27,752, so the layout
differs from release 2.1's by placement and repair. The 7,004 new timed
endpoints are the scan enable pins in shift.

Setup at 125 MHz fell from +0.588 to +0.105 ns. The worst path runs from
``u_binner.update[4]`` to grid bank 2's write data registers
(``u_binner.u_bank2.macro_data[60]``) in the north channel: the register's
output crosses from band B through three ``sg13g2_inv_1`` cells of the
repair, each driving 99 to 143 fF at 0.65 to 0.73 ns of slew, and a
``sg13g2_nor2_1`` behind them takes 1.34 ns. The same path of the layout of
0be779e (``update[16]``) kept +0.337 ns. It is a layout outcome of the
repair's small inverters on a long wire, not a limit of the grade, and
nothing in this release asks for the margin back.

Cells by class in the final layout (the flow's final stage):

==============  ========  ========
class           2.1       2.2
==============  ========  ========
tie             1,280     1,279
hold            1,506     1,465
clock gate      890       890
buffer          4,934     4,565
flop            7,004     7,004
logic           20,486    20,712
spare           1,512     1,512
macro           14        14
standard cells  37,612    37,427
cell area, um2  760,680   759,983
==============  ========  ========

The 84 spare clusters are unchanged. Scan chain 0 holds the 1,254 clk_fe
flip-flops and chains 1 to 7 hold 821 or 822.

Sign-off's rtl check rested 44 of 24,744 compare points on random cycles in
this run, all in the moment accumulator's multiplier-fed registers.

What failed on the way
----------------------

- The first shift constraints, as above, failed sign-off's constrained check
  at both levels.
- A review of the second found the unused hold relation between the shift
  clocks and the integration notes still saying that ``scan_en`` was held by
  case analysis; both were fixed before any release run. A release run
  started at 5e08bf7 was stopped for it.
- The layout of 0be779e passed sign-off at both levels (setup +1.001 and
  +0.337 ns, hold +0.069 ns) but failed the port check. ``m_box_tready``
  reached ``clockgate$_11``, the gate of the skid buffer's northern output
  registers, over 219.1 um of routed wire and ``out_valid`` over 200.5 um,
  against 200 um::

      port check: m_box_tready input, 13 registers, farthest 86.0 um, wire 219.1 um, ...; 2 over 200 um of wire
      port check: 1 ports reach 2 registers over 200 um of routed wire without an exception

  The eight cells behind the pin all had one target, the corner of the
  overlap of every register's and gate's box with the pin, at (2719.7,
  892.5) um. The legalizer pushed them among the packed stream registers and
  gates to x = 2682 to 2690 um, west of every register, and the nets to the
  northern registers doubled back. Its release run was stopped in its own
  checks. Each cell now goes to the middle of the overlap of the boxes that
  the pin spans with the registers and gates that the cell itself reaches
  (``flow/port_cells.tcl``), which spreads the cone over four places.
- Each cell at the far corner of its own box, tried first on the same placed
  database, brought the gates' wires down to 87 to 187 um but left a hold
  buffer of the route stage 35 um west of ``skid_valid`` (268.0 um) and
  ``m_box_tdata[31]`` at 218.0 um.
- With the spread cone the placement and repair came out differently
  elsewhere too, and setup at 125 MHz fell from +0.337 to +0.105 ns on a path
  of the same kind (see above).

Not run
-------

``core_reset_pairs`` ran at one clk_fe phase per setting. The unit bench's
stand-in makes a synchronizer late on every change, never on one edge alone,
and never makes the Gray pointer synchronizers late, because the RTL's
pointer-step assertions assume on-time resolution. No gate-level or timed
simulation of the two-reset case was run: sign-off's gate-level check runs
the design's twelve runs only. The skew between the tester's two clock ports is not
timed.
