Arendal-OGC integration
=======================

Arendal-OGC is one flat hard block, ``arendal_ogc``, in IHP SG13G2. It takes
lidar points on a 64-bit AXI4-Stream from the front-end on the west side and
sends oriented boxes on a second 64-bit AXI4-Stream to the fabric on the east
side. The die is 2,746.08 x 1,829.52 um. The block contains 14 SRAM macros and
about 37,800 standard cells, 1,428 of them spare cells, 31 of which carry the
release 1.3 change. It uses Metal1 to TopMetal1, and TopMetal2 is left
to the chip. What the ports do is given in the interface document (Arendal-OGC
interface), and the floorplan and clocking in the specification (Arendal-OGC
specification).

Figures in this document come from the release run of release 1.3, ``make
signoff``, ``make handoff`` and ``make check-handoff`` on a fresh clone of
commit 5ea15ad, unless they are marked as read from the hand-off views of that
run. That run gives SIGNOFF PASS for release 1.2's base layout and for the
change on it, and the project's own checks pass on both layouts. Release 1.3
is rebuilt at that commit. The sources of later commits hold the sequence
number in the RTL and build a new base layout (release 2.0), whose figures
replace these once its release run is made.

Release 1.3
-----------

Release 1.3 is a metal-only change on the base layers of release 1.2. Status
beat 1 bits 63:60 carry the status record's sequence number (Arendal-OGC
interface, Box stream), where release 1.2 sends 0. Nothing else at the ports
changes: pins, abstract, port budgets, latencies and throughput are those of
release 1.2. The change uses 31 spare cells of four clusters in the box
extractor's area (``spare_b1_r2_c11``, ``spare_b1_r1_c11``, ``spare_b1_r1_c10``
and ``spare_b1_r2_c10``). No cell was added, removed, moved or resized, and
TopVia1 to TopMetal2 are unchanged.

Views
-----

``make handoff`` writes the views of the final layout into ``build/handoff/``.
It reads the routed database, GDS and netlist (``build/flow``) and the
sign-off run, and rebuilds neither. It fails when an input or a view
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
``reports/power/``                     power reports of the sign-off record
``reports/ir/``                        IR drop reports of the sign-off record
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
corner that read the project's constraints, so they hold plain clocks, port
delays, case analysis and exceptions, and source no helper. The neighbor
clocks in them carry the slow corner's arrival (3.0 ns). For a typical or fast
analysis their source latency must be set to 2.0 ns or 1.35 ns (see Clocks).

``make check-handoff`` compares the views with the layout. The abstract must
have the DEF's die as its size and every port with the DEF's direction, layer,
edge and shape. Every timing model must have every signal port with its
direction and ``clk_core`` and ``clk_fe`` as clock pins, and at every output the
clock-to-output must fall from slow to typical to fast. The constraints must
create both clocks on their ports, hold port delays and source nothing.
``make check-handoff-fails`` runs the same check on a damaged copy
(``tests/cases/damaged_handoff.py``) and passes only if the check fails on each
planted fault.

Clock-to-output by interface, read from the release 1.3 timing models at the
least load and input slew of their tables (``make handoff-timing``). The
slowest figure is the late arc, the fastest the early one.

============  ===============  ============  ===================  ============  ===================
interface     corner           slowest (ns)  port                 fastest (ns)  port
============  ===============  ============  ===================  ============  ===================
point stream  slow_1p08V_125C  4.133         ``s_pt_tready``      4.049         ``s_pt_tready``
box stream    slow_1p08V_125C  4.181         ``m_box_tdata[42]``  3.685         ``m_box_tdata[49]``
scan          slow_1p08V_125C  4.589         ``scan_out[7]``      3.816         ``scan_out[6]``
point stream  typ_1p20V_25C    2.589         ``s_pt_tready``      2.545         ``s_pt_tready``
box stream    typ_1p20V_25C    2.639         ``m_box_tdata[42]``  2.327         ``m_box_tdata[49]``
scan          typ_1p20V_25C    2.910         ``scan_out[7]``      2.408         ``scan_out[6]``
point stream  fast_1p32V_m40C  1.713         ``s_pt_tready``      1.676         ``s_pt_tready``
box stream    fast_1p32V_m40C  1.757         ``m_box_tdata[42]``  1.550         ``m_box_tdata[49]``
scan          fast_1p32V_m40C  1.921         ``scan_out[7]``      1.596         ``scan_out[6]``
============  ===============  ============  ===================  ============  ===================

The change moved the box stream by at most 4 ps against release 1.2, because
it leaves the output registers' clock nets and outputs alone.

The scan outputs are the slowest because each chain ends on a register far
from the south edge (chain 7 in the north-east corner, about 3.1 mm of wire
from its pin). In shift mode they keep more than 15 ns of the 20 ns budget.
In release 1.1 the slowest scan output was 4.928 ns at slow: its chain-end
register had become a single-drive flip-flop with a weaker first repeater and
a clock 0.18 ns later, which added 0.64 ns to that arc.


Pins
----

Signal pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. Positions are
centers in um from the lower left corner of the die.

=====  ==============================================  =====  =========  =====================
edge   ports                                           count  layer      span
=====  ==============================================  =====  =========  =====================
west   ``s_pt_tdata[63:0]``, ``s_pt_tvalid``,           67     Metal3     y 674.94 to 1,130.22
       ``s_pt_tlast``, ``s_pt_tready``
east   ``m_box_tdata[63:0]``, ``m_box_tvalid``,         67     Metal3     y 864.78 to 947.94
       ``m_box_tlast``, ``m_box_tready``
north  ``clk_core``, ``clk_fe``, ``rst_core_n``,        4      Metal2     x 1,333.92 to 1,370.40
       ``rst_fe_n``
south  ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,    18     Metal2     x 1,314.72 to 1,432.80
       ``scan_out[7:0]``
=====  ==============================================  =====  =========  =====================

The point stream's pins are spread so that the registers behind them fit on
the rows beside them, and ``s_pt_tvalid`` (y 962.22) and ``m_box_tready``
(y 903.42) stand in the middle of their edges, because each reaches registers
all along its stream. Every stream register stands within 100 um of its pin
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
The sign-off run charges the moment macros with full-load power (Arendal-OGC
specification, Power), 78.21 mW at the typical corner, and found the drops
below. The limit of 2% holds at 1.25 times full load, which is 1.6% at full
load. The chip's drop up to the taps adds to the block's drop, so the chip
grid must keep its own share within 2% less the block's figure at 1.25 times
full load (1.54% on VDD).

======  ======================  ========================
rail    drop at full load       at 1.25 times full load
======  ======================  ========================
VDD     0.367% (4.41 mV)        0.46%
VSS     0.342% (4.11 mV)        0.43%
======  ======================  ========================

The requirement of five taps per rail can also be read as five in all, one at
each position and not at both edges. ``make check-ir-taps`` judges that case
with sign-off's IR check at the same full load. Each rail is fed at its five
positions only, alternating between the edges, once with the outer and center
positions in the south (VDD) or north (VSS), once the other way round. Both
phases are run because the loads are not symmetric about the die's center
line.

======  ==============================  ==============================
rail    outer taps south for VDD,       outer taps north for VDD,
        north for VSS                   south for VSS
======  ==============================  ==============================
VDD     0.635% (0.79% at 1.25 times)    0.639% (0.80% at 1.25 times)
VSS     0.611% (0.76% at 1.25 times)    0.657% (0.82% at 1.25 times)
======  ==============================  ==============================

With five taps per rail the chip grid's share at 1.25 times full load is
therefore 2% less 0.82%, or 1.18%, where the chip feeds each rail at only five
of the ten pins.

Power
-----

Standard-cell power is given at the slow corner (1.08 V, 125 C) on the final
netlist with its extracted parasitics, over three windows of the testbench
(Arendal-OGC specification, Power). The activity comes once from a zero-delay
simulation and once from a simulation with the layout's delays at the slow
corner, which adds the glitches of the combinational logic. Macros are not
included.

==========  ===============  ===============  ==================
window      zero-delay       with delays      share of full load
==========  ===============  ===============  ==================
full load   14.496 mW        15.287 mW
idle        0.608 mW         0.615 mW         4.19% / 4.02%
binning     4.078 mW         4.402 mW         28.14% / 28.79%
==========  ===============  ===============  ==================

A supply budget for partial load can take the figures with delays, which are
the higher ones. Full load for the IR check also adds each moment macro's
idle-cycle access power (Arendal-OGC specification, Power).

Clocks
------

=============  ========================  =======================================
clock          period                    source
=============  ========================  =======================================
``clk_core``   8.695 ns (115 MHz)        chip, shared with the fabric
``clk_fe``     10.0 ns (100 MHz)         front-end, asynchronous to clk_core
both, shift    40 ns (25 MHz)            tester
=============  ========================  =======================================

The clk_fe frequency must lie between half that of clk_core and that of
clk_core (Arendal-OGC interface, Resets). The constraints assume that each
clock port is driven by an ``sg13g2_buf_8``.

Both streams cross to the neighbors without retiming, and the neighbors' trees
are built to 3.0 ns. The block's own tree therefore delivers the clock to the
port registers at about 2.5 ns at the slow corner, below the 3.0 ns insertion
cap. The block's port hold is checked against a neighbor clock that arrives at
3.0 ns at the slow corner, 2.0 ns at the typical and 1.35 ns at the fast one
(Arendal-OGC specification, Clocks, resets and modes). The chip's trees to the
front-end and the fabric must arrive no later than these figures.

=============  =========  ==============  ==============  ============
clock          corner     mean arrival    port skew       port regs
=============  =========  ==============  ==============  ============
``clk_core``   slow       2.501 ns        0.097 ns        82
``clk_core``   typical    1.546 ns        0.064 ns        82
``clk_core``   fast       1.004 ns        0.044 ns        82
``clk_fe``     slow       2.507 ns        0.014 ns        248
``clk_fe``     typical    1.532 ns        0.016 ns        248
``clk_fe``     fast       0.980 ns        0.011 ns        248
=============  =========  ==============  ==============  ============

Over all registers at the slow corner, the largest insertion delay is
2.700 ns for clk_core and 2.634 ns for clk_fe, with a skew of 0.362 ns and
0.039 ns (``make check-clocks``). The port skew and mean arrival are those of
sign-off's clocks check.

Port budgets
------------

A budget is the time left outside the block, counted from the clock edge as it
arrives at the block's registers. The constraints take that edge from one
register whose arrival is nearest the mean, named with ``-reference_pin``
(``u_binner.u_bank0.u_sram.read_data[55]$_DFFE_PP_/CLK`` for clk_core and
``u_ingress.g_entry[13].entry[15]$_DFF_P_/CLK`` for clk_fe in the written
constraints). Every minimum delay is 0 ns. The point and box streams also have
a 0 ns minimum against the neighbor clock.

==================================  ==========  ========  ===========
ports                               clock       budget    kind
==================================  ==========  ========  ===========
``s_pt_tdata``, ``s_pt_tvalid``,    clk_fe      3.6 ns    input
``s_pt_tlast``
``s_pt_tready``                     clk_fe      4.0 ns    output
``m_box_tdata``, ``m_box_tvalid``,  clk_core    4.3 ns    output
``m_box_tlast``
``m_box_tready``                    clk_core    3.9 ns    input
``rst_fe_n``                        clk_fe      4.0 ns    input
``rst_core_n``                      clk_core    4.0 ns    input
``scan_in[0]``, ``scan_out[0]``     clk_fe      5.0 ns    both
``scan_in[7:1]``,                   clk_core    4.35 ns   both
``scan_out[7:1]``
==================================  ==========  ========  ===========

In shift mode every port has 20 ns against the 40 ns period. The constraints
assume an ``sg13g2_buf_4`` driving each other input, 10 fF on ``s_pt_tready``
and the scan outputs, and 30 fF on the box stream outputs.

The only timing exceptions are those of the crossings between the two clocks
inside the block, which are bounded to one clk_core period and have no hold
relation.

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

Every flip-flop but the 80 unused spares is a scan flip-flop, the four
spare flip-flops of release 1.3 included. Chain 0 holds the clk_fe flip-flops,
and chains 1 to 7 hold the clk_core flip-flops, so no chain mixes clocks.

======  ==============  ===============  =========  ===========
chain   input           output           clock      flip-flops
======  ==============  ===============  =========  ===========
0       ``scan_in[0]``  ``scan_out[0]``  clk_fe     1,254
1 to 3  ``scan_in[k]``  ``scan_out[k]``  clk_core   816
4       ``scan_in[4]``  ``scan_out[4]``  clk_core   817
5       ``scan_in[5]``  ``scan_out[5]``  clk_core   817
6       ``scan_in[6]``  ``scan_out[6]``  clk_core   818
7       ``scan_in[7]``  ``scan_out[7]``  clk_core   818
======  ==============  ===============  =========  ===========

==========  ==============  ============  =================================
mode        ``scan_mode``   ``scan_en``   clocks
==========  ==============  ============  =================================
func        0               0             8.695 ns and 10 ns
capture     1               0             8.695 ns and 10 ns
shift       1               1             40 ns on both
==========  ==============  ============  =================================

``scan_mode`` opens every clock gate and holds every SRAM off. Both scan
controls must be held at 0 in functional operation, and the constraints hold
them static by case analysis in every mode.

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
====================  ==========  =========

The 1,428 cells take 17,222 um2. In an unused cluster every input is tied low
and every output is open; the flip-flop's clock and reset are tied low too, so
it holds 0 and sits on no scan chain. The clusters stand in rows at the y below and at 14 columns,
x 89, 283, 477, 671, 865, 1,059, 1,253, 1,447, 1,641, 1,835, 2,030, 2,222,
2,416 and 2,610 um (the flip-flop's lower left corner, rounded to 1 um). In
band B rows 1 and 2 the clusters of column 4 and 5 stand beside the
equivalence table, at x 836 and 1,182 to 1,187.

========  ===========  ================  ================================================
row       area         y (um)            units whose area holds the clusters
========  ===========  ================  ================================================
b0_r0     channel S    57 to 60          binner (grid slices 5 to 7)
b1_r0     band B       620 to 624        ingress, binner, labeler, moments, box extractor
b1_r1     band B       816 to 820        ingress, binner, labeler, moments, box extractor
b1_r2     band B       1,009 to 1,013    ingress, binner, labeler, moments, box extractor
b1_r3     band B       1,206             ingress, binner, labeler, moments
b2_r0     channel N    1,769 to 1,773    binner (grid slices 0 to 2)
========  ===========  ================  ================================================

By unit, the areas hold 11 clusters of the ingress, 36 of the binner and its
slices, 15 of the labeler, 14 of the moment accumulator and 8 of the box
extractor, so each unit has at least eight flip-flops and 96 gates within
about 200 um of its logic. The cells are FIRM in the final database and
dont_touch apart from the flip-flops. After release 1.3 these remain
(``make eco-report``):

=================  ========  =======  ==========  =================================================
unit               clusters  in use   cells left  left by kind
=================  ========  =======  ==========  =================================================
ingress            11        0        143         11 flip-flops, 132 gates
binner             36        0        468         36 flip-flops, 432 gates
labeler            15        0        195         15 flip-flops, 180 gates
moments            14        0        182         14 flip-flops, 168 gates
box extractor      8         4        73          4 flip-flops, 9 inverters, 8 buf_1, 8 buf_4,
                                                  8 nand2, 11 nor2, 5 a21oi, 8 o21ai, 4 xnor2,
                                                  8 mux2
=================  ========  =======  ==========  =================================================

The used clusters keep their unused cells on their ties.

What the chip provides
----------------------

The chip must provide the following:

- TopMetal2 straps over every one of the 20 taps, with TopVia2 onto each tap,
  and a grid whose drop up to the taps stays within its share (see Supply).
- No routing of its own on Metal1 to TopMetal1 over the block.
- clk_core and clk_fe at the periods above, each from a driver no weaker than
  an ``sg13g2_buf_8``, with clk_fe within the frequency range above.
- Front-end and fabric timing that meets the port budgets, with their
  registers clocked no later than the neighbor arrival of each corner.
- Resets of at least the minimum length, synchronous to their clocks.
- ``scan_mode`` and ``scan_en`` held at 0 outside test, and a 40 ns shift
  clock on both clock ports in test.
