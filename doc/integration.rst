Arendal-OGC integration
=======================

Arendal-OGC is one flat hard block, ``arendal_ogc``, in IHP SG13G2. It takes
lidar points on a 64-bit AXI4-Stream from the front-end on the west side and
sends oriented boxes on a second 64-bit AXI4-Stream to the fabric on the east
side. The die is 2,746.08 x 1,829.52 um. The block contains 14 SRAM macros and
37,427 standard cells, 1,512 of them spare cells in 84 clusters. It uses
Metal1 to TopMetal1, and TopMetal2 is left to the chip. One GDS serves two
speed grades, with clk_core at 115 MHz or at 125 MHz. What the ports do is
given in the interface document (Arendal-OGC interface), and the floorplan and
clocking in the specification (Arendal-OGC specification).

Release 2.2 is a new base layout with release 2.1's pins and abstract. Its
ingress resumes the front-end side after a core reset only
once a whole reset handshake has followed the last release (Arendal-OGC
interface, Resets), and its shift-mode constraints time ``scan_en`` (see
Scan). Its clock tree drives the registers from the clock gates without a
buffer of its own behind each gate (Arendal-OGC specification, Clocks,
resets and modes). The status record's sequence number (status beat 1 bits
63:60), which release 1.3 added as a metal-only change on release 1.2's
layout, is part of the RTL and of the base function from release 2.0 on.

Figures in this document come from the release run of release 2.2 (``make
signoff`` at commit 14e3a7a), unless they are marked as read from the
hand-off views, which ``make handoff`` wrote from the same build and ``make
check-handoff`` checked. That run gives SIGNOFF PASS for both sign-off levels,
each with 30 checks, the record of the sign-off figures included, and every
one of the project's own checks passes. The five-tap IR figures were made by
``make check-ir-taps`` in the same run.

Speed grades
------------

==================  ===================  ==================  ============================
grade               sign-off level       clk_core period     constraints
==================  ===================  ==================  ============================
115 MHz             ``arendal_ogc``      8.695 ns            ``arendal_ogc.MODE.sdc``
125 MHz             ``arendal_ogc_125``  8.0 ns              ``arendal_ogc_125.MODE.sdc``
==================  ===================  ==================  ============================

Both grades are the same layout and the same GDS, which was synthesized,
placed, routed and repaired against 8.0 ns. They differ in the clk_core period
alone, and clk_fe is 10.0 ns in both. Everything at the ports is the same in
both grades (pins, abstract, timing models, port budgets, latencies in cycles)
except the constraints, whose clk_core period, crossing bound and scan port
budgets follow the grade. The 115 MHz grade differs from the 125 MHz one only
in setup margin and in power.

===========================  ==============  ==============
figure                       115 MHz         125 MHz
===========================  ==============  ==============
setup slack, slow corner     0.800 ns        0.105 ns
hold slack, fast corner      0.069 ns        0.069 ns
power, typical corner        77.21 mW        83.90 mW
===========================  ==============  ==============

The power is that of sign-off's power check at full load, with the moment
macros' idle-cycle charge, which is an estimate (see Power).

Views
-----

``make handoff`` writes the views of the final layout into ``build/handoff/``.
It reads the routed database, GDS and netlist (``build/flow``) and the
sign-off run of the 125 MHz level, whose full-load power is the higher of the
two, and rebuilds neither. It fails when an input or a view
is missing or empty, or when the GDS or DEF differ from those that the
sign-off record judged.

=====================================  ==========================================
file                                   content
=====================================  ==========================================
``arendal_ogc.gds``                    layout, a copy of the final GDS
``arendal_ogc.lef``                    abstract, with the die as its size
``arendal_ogc.v``                      final netlist, with scan, clock tree and
                                       fill
``arendal_ogc.CORNER.lib``             timing model, one per corner
``arendal_ogc.CORNER.spef``            parasitics, one per corner
``arendal_ogc.MODE.sdc``               constraints of func, capture and shift
                                       at 115 MHz (level ``arendal_ogc``)
``arendal_ogc_125.MODE.sdc``           constraints of func, capture and shift
                                       at 125 MHz (level ``arendal_ogc_125``)
``reports/power/``                     power reports of the 125 MHz sign-off
                                       record
``reports/ir/``                        IR drop reports of the 125 MHz sign-off
                                       record
``index.txt``                          checksums of the views, and the record's
                                       power and IR results
=====================================  ==========================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAM macros are timed from their fast views at -55 C
in the fast corner, the coldest views that the PDK has for them.

Each timing model is written in a session that has only its corner's libraries
loaded. With several corners in one session every model would carry the slow
corner's clock-to-output, which hides hold misses at the chip level. Each
session extracts the layout's parasitics itself and writes them as that
corner's SPEF. The PDK's extraction rules hold one RC model, so the three SPEF
files have the same resistances and capacitances. The models are written from
the functional constraints without their driving cells, because a model would
otherwise count the clock port's driver into every arc. The capture and shift
modes have no model of their own. Path exceptions with ``-to``, here the
bounds of the clock crossings, are left out of the models, which can make
internal checks of the models tighter than sign-off's.

The constraints are written out by the router from a session at the slow
corner that read the project's constraints, once for each level with its
clk_core period, so they hold plain clocks, port delays, case analysis and
exceptions, and source no other file. The neighbor
clocks in them carry the slow corner's arrival (3.0 ns). For a typical or fast
analysis their source latency must be set to 2.0 ns or 1.35 ns (see Clocks).

``make check-handoff`` compares the views with the layout. The abstract must
have the DEF's die as its size and every port with the DEF's direction, layer,
edge and shape. Every timing model must have every signal port with its
direction and ``clk_core`` and ``clk_fe`` as clock pins, and at every output the
clock-to-output must fall from slow to typical to fast. The constraints must
create both clocks on their ports, with each level's own clk_core period, hold
port delays and source nothing. In func and capture they must also create
both neighbor clocks and hold ``s_pt_tvalid`` and ``m_box_tready`` to a
minimum delay on them.
``make check-handoff-fails`` runs the same check on a damaged copy
(``tests/cases/damaged_handoff.py``) and passes only if the check fails on each
planted fault.

Clock-to-output by interface, read from the timing models of release 2.2 at
the least load and input slew of their tables (``make handoff-timing``). The
slowest figure is the late arc, the fastest the early one. The models are the
same for both grades.

============  ===============  ============  ===================  ============  ===================
interface     corner           slowest (ns)  port                 fastest (ns)  port
============  ===============  ============  ===================  ============  ===================
point stream  slow_1p08V_125C  3.836         ``s_pt_tready``      3.764         ``s_pt_tready``
box stream    slow_1p08V_125C  4.056         ``m_box_tdata[12]``  3.686         ``m_box_tdata[5]``
scan          slow_1p08V_125C  5.294         ``scan_out[7]``      3.753         ``scan_out[0]``
point stream  typ_1p20V_25C    2.435         ``s_pt_tready``      2.370         ``s_pt_tready``
box stream    typ_1p20V_25C    2.575         ``m_box_tdata[12]``  2.333         ``m_box_tdata[5]``
scan          typ_1p20V_25C    3.358         ``scan_out[7]``      2.341         ``scan_out[0]``
point stream  fast_1p32V_m40C  1.640         ``s_pt_tready``      1.594         ``s_pt_tready``
box stream    fast_1p32V_m40C  1.706         ``m_box_tdata[12]``  1.543         ``m_box_tdata[5]``
scan          fast_1p32V_m40C  2.217         ``scan_out[7]``      1.559         ``scan_out[0]``
============  ===============  ============  ===================  ============  ===================

The scan outputs are the slowest because each chain ends on a register far
from the south edge (chain 7 on a read register of grid bank 2). In shift
mode they keep more than 14.7 ns of the 20 ns budget. In release 1.1 the slowest scan output was 4.928 ns at slow, because
its chain-end register had become a single-drive flip-flop with a weaker first
repeater and a clock 0.18 ns later, which added 0.64 ns to that arc.


Pins
----

Signal pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. Positions are
centers in um from the lower left corner of the die.

=====  ==============================================  =====  =========  =====================
edge   ports                                           count  layer      span
=====  ==============================================  =====  =========  =====================
west   ``s_pt_tdata[63:0]``, ``s_pt_tvalid``,           67     Metal3     y 674.94 to 1,138.62
       ``s_pt_tlast``, ``s_pt_tready``
east   ``m_box_tdata[63:0]``, ``m_box_tvalid``,         67     Metal3     y 864.78 to 958.86
       ``m_box_tlast``, ``m_box_tready``
north  ``clk_core``, ``clk_fe``, ``rst_core_n``,        4      Metal2     x 1,333.92 to 1,346.40
       ``rst_fe_n``
south  ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,    18     Metal2     x 1,314.72 to 1,432.80
       ``scan_out[7:0]``
=====  ==============================================  =====  =========  =====================

The point stream's pins are spread so that the registers behind them fit on
the rows beside them, and ``s_pt_tvalid`` (y 959.70) and ``m_box_tready``
(y 902.58) stand in the middle of their edges, because each reaches registers
all along its stream. Every stream register stands within 100 um of its pin
(Arendal-OGC specification, Floorplan), the farthest at 84.6 um
(``s_pt_tdata[50]``). The routed wire from a stream pin to each of its
registers and gates is at most 200 um, the longest at 163.0 um
(``s_pt_tdata[49]``). ``m_box_tready`` reaches the enables of 11 clock gates
and two registers of the skid buffer, with 154.2 um of wire at most.
``s_pt_tvalid`` also enables the clk_fe root gate on the die's center line,
1,438.9 um of wire away, which the check accepts as the one exception
(Arendal-OGC specification, Floorplan).

The abstract gives each signal pin its antenna gate and metal areas, so the
chip's router can judge antenna rules on the nets that enter the block. It
blocks Metal1 to TopMetal1 over the whole die, so that the chip can route over
the block only on TopMetal2.

Supply
------

The block's only supply pins are 20 taps, 10 x 10 um squares on TopMetal1 at
the north and south edges. Each edge has five VDD and five VSS taps. The
positions divide the die width into five equal parts (549.2 um apart), and at
each position the VSS tap stands 20 um east of the VDD tap.

=====  ==================================  =====================  ==============
rail   pins                                x of the tap centers   y of the center
=====  ==================================  =====================  ==============
VDD    ``VDD_north_0`` to ``VDD_north_4``  269.64, 818.84,        1,824.52
                                           1,368.04, 1,917.24,
                                           2,466.44
VDD    ``VDD_south_0`` to ``VDD_south_4``  as above               5.00
VSS    ``VSS_north_0`` to ``VSS_north_4``  289.64, 838.84,        1,824.52
                                           1,388.04, 1,937.24,
                                           2,486.44
VSS    ``VSS_south_0`` to ``VSS_south_4``  as above               5.00
=====  ==================================  =====================  ==============

Inside the block, TopMetal1 straps run north to south over the whole die, with
Metal5 stripes over the macros and Metal1 rails (Arendal-OGC specification,
Floorplan).

The static IR drop of the block is given with ideal supplies at its 20 taps.
The sign-off run of each level charges the moment macros with full-load power
(Arendal-OGC specification, Power), 77.21 mW at 115 MHz and 83.90 mW at
125 MHz at the typical corner, and found the drops below. The macros'
idle-cycle charge in full load is an estimate. The limit of 2% holds at 1.25
times full load, which is 1.6% at full load. The figures at 1.25 times full
load are the full-load drops scaled by 1.25, and they are estimates like full
load itself.

======  =======  ======================  ========================
rail    grade    drop at full load       at 1.25 times full load
======  =======  ======================  ========================
VDD     125 MHz  0.392% (4.70 mV)        0.49%
VSS     125 MHz  0.364% (4.37 mV)        0.46%
VDD     115 MHz  0.360% (4.32 mV)        0.45%
VSS     115 MHz  0.335% (4.02 mV)        0.42%
======  =======  ======================  ========================

The chip's drop up to the taps adds to the block's drop, so the chip grid must
keep its own share within 2% less the block's figure at 1.25 times full load.
The share is taken from the 125 MHz figures, the higher ones, and holds for
both grades. Where the chip feeds all ten pins of each rail, it is 2% less
0.49%, or 1.51%, set by VDD, and 1.50% with the estimate of full load below.

The requirement of five taps per rail can also be read as five in all, one at
each position and not at both edges. ``make check-ir-taps`` judges that case
with sign-off's IR check of the 125 MHz level at the same full load. Each rail
is fed at its five positions only, alternating between the edges, once with
the outer and center positions in the south (VDD) or north (VSS), once the
other way round. Both phases are run because the loads are not symmetric
about the die's center line.

======  ==============================  ==============================
rail    outer taps south for VDD,       outer taps north for VDD,
        north for VSS                   south for VSS
======  ==============================  ==============================
VDD     0.694% (0.87% at 1.25 times)    0.674% (0.84% at 1.25 times)
VSS     0.635% (0.79% at 1.25 times)    0.718% (0.90% at 1.25 times)
======  ==============================  ==============================

At the 115 MHz grade's own full load the worst five-tap drop is 0.662% (0.83%
at 1.25 times), on VSS with its outer taps south (``make check-ir-taps``).

The testbench's full load keeps the moment unit idle in 9,944 of its 16,528
cycles. With the unit's standard cells busy in every cycle, full load is
estimated at 1.289 mW more at 125 MHz with delays at the slow corner
(``make moment-cycles``; 1.185 mW at 115 MHz), or about 1.59 mW at the
typical corner's supply, 1.9% of the sign-off figure. That estimate is the
chip's worst case. Scaled by it, the worst five-tap drop at 1.25 times full
load is 0.91% at 125 MHz and 0.84% at 115 MHz, and with ten pins 0.50%. With
five taps per rail the chip grid's share at 1.25 times full load is therefore
2% less 0.91%, or 1.09%, for both grades, where the chip feeds each rail at
only five of the ten pins.

Power
-----

Standard-cell power is given at the slow corner (1.08 V, 125 C) on the final
netlist with its extracted parasitics, over three windows of the testbench
(Arendal-OGC specification, Power), at both clk_core periods (``make
check-power`` at 8.695 ns, ``make power-at-period`` at 8.0 ns). The activity
comes once from a zero-delay simulation and once from a simulation with the
layout's delays at the slow corner, which adds the glitches of the
combinational logic. Macros are not included. The share of full load is given
for the zero-delay and the timed activity.

==========  ========  ===============  ===============  ==================
window      grade     zero-delay       with delays      share of full load
==========  ========  ===============  ===============  ==================
full load   115 MHz   13.785 mW        14.475 mW
idle        115 MHz   0.563 mW         0.578 mW         4.08% / 3.99%
binning     115 MHz   3.989 mW         4.315 mW         28.94% / 29.81%
full load   125 MHz   14.940 mW        15.690 mW
idle        125 MHz   0.569 mW         0.586 mW         3.81% / 3.73%
binning     125 MHz   4.265 mW         4.618 mW         28.55% / 29.43%
==========  ========  ===============  ===============  ==================

A supply budget for partial load can take the figures with delays, which are
the higher ones. With the moment unit's standard cells busy in every cycle,
full load with delays is estimated at 15.660 mW at 115 MHz and 16.979 mW at
125 MHz (Arendal-OGC specification, Power), above the measured figures, and a
supply budget for full load should take these. Full load for the IR check also adds each moment macro's
idle-cycle access power (Arendal-OGC specification, Power), an estimate from
the access counts of a register-transfer-level run.

Clocks
------

=============  ========================  =======================================
clock          period                    source
=============  ========================  =======================================
``clk_core``   8.695 ns (115 MHz) or     chip, shared with the fabric
               8.0 ns (125 MHz)
``clk_fe``     10.0 ns (100 MHz)         front-end, asynchronous to clk_core
both, shift    40 ns (25 MHz)            tester
=============  ========================  =======================================

The clk_fe frequency must lie between half that of clk_core and that of
clk_core (Arendal-OGC interface, Resets). At 125 MHz that is 62.5 MHz to
125 MHz, and at 115 MHz it is 57.5 MHz to 115 MHz. The constraints assume
that each clock port is driven by an ``sg13g2_buf_8``.

Both streams cross to the neighbors without retiming, and the neighbors' trees
are built to 3.0 ns. The block's own tree therefore delivers the clock to the
port registers at about 2.5 ns at the slow corner, below the 3.0 ns insertion cap. The block's port hold is checked against a neighbor clock that arrives at
3.0 ns at the slow corner, 2.0 ns at the typical and 1.35 ns at the fast one
(Arendal-OGC specification, Clocks, resets and modes). The chip's trees to the
front-end and the fabric must arrive no later than these figures. The tree is
the same in both grades.

=============  =========  ==============  ==============  ============
clock          corner     mean arrival    port skew       port regs
=============  =========  ==============  ==============  ============
``clk_core``   slow       2.526 ns        0.124 ns        82
``clk_core``   typical    1.568 ns        0.076 ns        82
``clk_core``   fast       1.017 ns        0.054 ns        82
``clk_fe``     slow       2.507 ns        0.028 ns        248
``clk_fe``     typical    1.577 ns        0.031 ns        248
``clk_fe``     fast       1.056 ns        0.027 ns        248
=============  =========  ==============  ==============  ============

Over all clock sinks at the slow corner, flip-flops and macros, the largest
insertion delay is 2.754 ns for clk_core and 2.641 ns for clk_fe, with a skew
of 0.380 ns and 0.078 ns (``make check-clocks``). Every SRAM macro is clocked
ahead of its read registers, by at least 0.031 ns at the slow corner and
0.021 ns at the fast one. The slew at every pin of the clock network is at
most 0.243 ns at slow, under the constraints' 0.3 ns, and 135.4 ps at the
registers' clock pins at the typical corner. The port skew and mean arrival are those
of sign-off's clocks check.

Port budgets
------------

A budget is the time left outside the block, counted from the clock edge as it
arrives at the block's registers. The constraints take that edge from one
register whose arrival is nearest the mean, named with ``-reference_pin``
(``u_labeler.stat_unlabeled[3]$_SDFFE_PP0P_/CLK`` for clk_core and
``u_ingress.in_beat[116]$_DFF_P_/CLK`` for clk_fe in the written
constraints). Every minimum delay is 0 ns. The point and box streams also have
a 0 ns minimum against the neighbor clock. The block keeps the rest of the
period less the constraints' setup uncertainty of 0.3 ns, given below at the
125 MHz grade. For the box outputs, 8.0 - 4.3 - 0.3 leaves 3.4 ns from the
mean arrival to the pin.

==================================  ==========  ========  ===========  ================
ports                               clock       budget    kind         block at 8.0 ns
==================================  ==========  ========  ===========  ================
``s_pt_tdata``, ``s_pt_tvalid``,    clk_fe      3.6 ns    input        6.1 ns
``s_pt_tlast``
``s_pt_tready``                     clk_fe      4.0 ns    output       5.7 ns
``m_box_tdata``, ``m_box_tvalid``,  clk_core    4.3 ns    output       3.4 ns
``m_box_tlast``
``m_box_tready``                    clk_core    3.9 ns    input        3.8 ns
``rst_fe_n``                        clk_fe      4.0 ns    input        5.7 ns
``rst_core_n``                      clk_core    4.0 ns    input        3.7 ns
``scan_in[0]``, ``scan_out[0]``     clk_fe      5.0 ns    both         4.7 ns
``scan_in[7:1]``,                   clk_core    4.0 ns    both         3.7 ns
``scan_out[7:1]``
==================================  ==========  ========  ===========  ================

The budgets are the same in both grades, apart from those of the clk_core scan
ports, which are half the clk_core period (4.35 ns at 115 MHz). At 115 MHz the
block's share grows by 0.695 ns at the other clk_core ports and by 0.35 ns at
the clk_core scan ports.

In shift mode every port has 20 ns against the 40 ns period, ``scan_en``
included, counted from the mean register arrival of each clock. The tester
must drive both clock ports from one shift clock, and any skew between the two
ports comes out of those budgets. Shift mode therefore times the two clocks as
synchronous, with no hold relation between them. The constraints
assume an ``sg13g2_buf_4`` driving each other input, 10 fF on ``s_pt_tready``
and the scan outputs, and 30 fF on the box stream outputs.

The only timing exceptions are those of the crossings between the two clocks
inside the block, which in func and capture mode are bounded to one clk_core
period, and which have no hold relation in any mode.

Resets
------

Both resets are synchronous and active low, and each is sampled by one
register at its port.

==============  ==========  ===================================================
reset           clock       minimum length
==============  ==========  ===================================================
``rst_core_n``  clk_core    16 cycles of clk_core
``rst_fe_n``    clk_fe      16 cycles of clk_fe
==============  ==========  ===================================================

A reset must not be released in fewer than 16 cycles of the other clock after
that clock starts. Either reset can be asserted alone. Its effect on the
streams and on the frames in the block is given in the interface document
(Arendal-OGC interface, Resets).

Scan
----

Every flip-flop but the 84 spares, which are all unused, is a scan flip-flop.
Chain 0 holds the clk_fe flip-flops, and chains 1 to 7 hold the clk_core
flip-flops, so no chain mixes clocks. The lengths are those of the stitching
stage's chain record, and the scan shift check (``make check-scan``) shifted
all 7,004 flip-flops through the eight chains.

======  ==============  ===============  =========  ===========
chain   input           output           clock      flip-flops
======  ==============  ===============  =========  ===========
0       ``scan_in[0]``  ``scan_out[0]``  clk_fe     1,254
1, 2    ``scan_in[k]``  ``scan_out[k]``  clk_core   821
3       ``scan_in[3]``  ``scan_out[3]``  clk_core   822
4       ``scan_in[4]``  ``scan_out[4]``  clk_core   821
5       ``scan_in[5]``  ``scan_out[5]``  clk_core   822
6       ``scan_in[6]``  ``scan_out[6]``  clk_core   821
7       ``scan_in[7]``  ``scan_out[7]``  clk_core   822
======  ==============  ===============  =========  ===========

==========  ==============  ============  =================================
mode        ``scan_mode``   ``scan_en``   clocks
==========  ==============  ============  =================================
func        0               0             8.695 or 8.0 ns, and 10 ns
capture     1               0             8.695 or 8.0 ns, and 10 ns
shift       1               1             40 ns on both
==========  ==============  ============  =================================

``scan_mode`` opens every clock gate and holds every SRAM off. Both scan
controls must be held at 0 in functional operation. The constraints hold
``scan_mode`` by case analysis in every mode and ``scan_en`` at 0 in func and
capture. In shift mode ``scan_en`` is timed against its 20 ns budget into the
scan enable pin of every flip-flop, so a change at most 20 ns after a shift
clock edge is settled at every flip-flop by the next edge, 40 ns later. The
test program must leave at least that between a change of ``scan_en`` and the
next shift or capture edge.

Spare cells
-----------

The base layers carry 84 clusters of spare cells for changes in the metal
layers alone (Arendal-OGC specification, Spare cells). Every cluster holds the
same cells, and every name begins with ``spare_`` and the cluster's band, row
and column (``spare_b1_r2_c07_``).

====================  ==========  =========
cell                  a cluster   in all
====================  ==========  =========
``sg13g2_sdfrbpq_1``  1           84
``sg13g2_inv_1``      2           168
``sg13g2_buf_1``      1           84
``sg13g2_buf_4``      1           84
``sg13g2_nand2_1``    2           168
``sg13g2_nor2_1``     2           168
``sg13g2_a21oi_1``    1           84
``sg13g2_o21ai_1``    1           84
``sg13g2_xnor2_1``    1           84
``sg13g2_mux2_1``     1           84
``sg13g2_tielo``      4           336
``sg13g2_tiehi``      1           84
====================  ==========  =========

The 1,512 cells take 17,832 um2. In an unused cluster every input is tied low
and every output is open, that of the high tie included. The flip-flop's clock
and reset are tied low too, so it holds 0 and sits on no scan chain. A change
that uses the flip-flop takes its reset from the cluster's high tie. The
clusters stand in rows at the y below and at 14 columns, near x 89, 283, 477,
671, 865, 1,059, 1,253, 1,447, 1,641, 1,835, 2,028, 2,222, 2,416 and 2,610 um
(the cluster positions of the placement stage's record, rounded to 1 um, which
vary by up to 9 um within a column). In band B rows 1 and 2 the clusters of
column 4 and 5 stand beside the equivalence table, at x 836 and 1,185 to
1,186.

========  ===========  ================  ================================================
row       area         y (um)            units whose area holds the clusters
========  ===========  ================  ================================================
b0_r0     channel S    60                binner (grid slices 5 to 7)
b1_r0     band B       620 to 624        ingress, binner, labeler, moments
b1_r1     band B       816 to 820        ingress, binner, labeler, moments, box extractor
b1_r2     band B       1,005 to 1,013    ingress, binner, labeler, box extractor
b1_r3     band B       1,202 to 1,206    ingress, binner, labeler, moments, box extractor
b2_r0     channel N    1,769             binner (grid slices 0 to 2)
========  ===========  ================  ================================================

By unit, the areas hold 10 clusters of the ingress, 37 of the binner and its
slices, 16 of the labeler, 11 of the moment accumulator and 10 of the box
extractor, so each unit has at least ten flip-flops and 120 gates within
about 200 um of its logic. The cells are FIRM in the final database and
dont_touch apart from the flip-flops. Every cluster of release 2.2 is unused,
since the sequence number that release 1.3 built from spare cells is now in
the RTL.

What the chip provides
----------------------

The chip must provide the following:

- TopMetal2 straps over every one of the 20 taps, with TopVia2 onto each tap,
  and a grid whose drop up to the taps stays within its share (see Supply).
- No routing of its own on Metal1 to TopMetal1 over the block.
- clk_core at the period of the grade used (8.695 ns or 8.0 ns) and clk_fe at
  10.0 ns, each from a driver no weaker than an ``sg13g2_buf_8``, with clk_fe
  within the frequency range of that grade.
- Chip-level timing of the block with the constraints of that grade.
- Front-end and fabric timing that meets the port budgets, with their
  registers clocked no later than the neighbor arrival of each corner.
- Resets of at least the minimum length, synchronous to their clocks.
- ``scan_mode`` and ``scan_en`` held at 0 outside test, and one 40 ns shift
  clock on both clock ports in test.
