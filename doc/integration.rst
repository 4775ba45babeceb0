Arendal-OGC integration
=======================

Arendal-OGC is one flat hard block, ``arendal_ogc``, in IHP SG13G2. It takes
lidar points on a 64-bit AXI4-Stream from the front-end on the west side and
sends oriented boxes on a second 64-bit AXI4-Stream to the fabric on the east
side. The die is 2,746.08 x 1,829.52 um. The block contains 14 SRAM macros and
about 36,300 standard cells. It uses Metal1 to TopMetal1, and TopMetal2 is left
to the chip. What the ports do is given in the interface document (Arendal-OGC
interface), and the floorplan and clocking in the specification (Arendal-OGC
specification).

Figures in this document come from the release run of release 1.1, ``make
signoff`` and ``make handoff`` on a fresh clone of commit 2fd32ff (RTL of
9ff25c4), unless they are marked as read from the hand-off views of that run.
That run gives SIGNOFF PASS, and the project's own checks pass on the same
layout.

Views
-----

``make handoff`` writes the views of the final layout into ``build/handoff/``.
It reads the routed database, GDS and netlist of ``make final`` and the
recorded sign-off run, and rebuilds neither. It fails when an input or a view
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

=====================  ===========  ===========  ===========
clock-to-output        slow         typical      fast
=====================  ===========  ===========  ===========
latest output          4.340 ns     2.746 ns     1.825 ns
=====================  ===========  ===========  ===========

These are read from the hand-off views at the least load and input slew of
the model's tables.

Pins
----

Signal pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the
west and east edges and on Metal2 on the north and south edges. Positions are
centers in um from the lower left corner of the die.

=====  ==============================================  =====  =========  ===================
edge   ports                                           count  layer      span
=====  ==============================================  =====  =========  ===================
west   ``s_pt_tdata[63:0]``, ``s_pt_tvalid``,           67     Metal3     y 795.06 to 1,034.46
       ``s_pt_tlast``, ``s_pt_tready``
east   ``m_box_tdata[63:0]``, ``m_box_tvalid``,         67     Metal3     y 816.90 to 947.10
       ``m_box_tlast``, ``m_box_tready``
north  ``clk_core``, ``clk_fe``, ``rst_core_n``,        4      Metal2     x 1,333.92 to 1,412.64
       ``rst_fe_n``
south  ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,    18     Metal2     x 1,314.72 to 1,432.80
       ``scan_out[7:0]``
=====  ==============================================  =====  =========  ===================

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
specification, Power), 80.11 mW at the typical corner, and found the drops
below. The limit of 2% holds at 1.25 times full load, which is 1.6% at full
load. The chip's drop up to the taps adds to the block's drop, so the chip
grid must keep its own share within 2% less the block's figure at 1.25 times
full load (1.53% on VDD).

======  ======================  ========================
rail    drop at full load       at 1.25 times full load
======  ======================  ========================
VDD     0.356% (4.27 mV)        0.45%
VSS     0.357% (4.28 mV)        0.45%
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
VDD     0.646% (0.81% at 1.25 times)    0.654% (0.82% at 1.25 times)
VSS     0.627% (0.78% at 1.25 times)    0.676% (0.84% at 1.25 times)
======  ==============================  ==============================

The table gives the per-rail figures of release 1.0. In the release 1.1 run
the worst rail read 0.639% at full load in the first phase and 0.675% in the
second, so the worst figure at 1.25 times full load stays 0.84%.

With five taps per rail the chip grid's share at 1.25 times full load is
therefore 2% less 0.84%, or 1.16%, where the chip feeds each rail at only five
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
full load   14.888 mW        15.720 mW
idle        0.612 mW         0.627 mW         4.11% / 3.99%
binning     4.097 mW         4.380 mW         27.52% / 27.86%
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
``clk_core``   slow       2.460 ns        0.124 ns        154
``clk_core``   typical    1.542 ns        0.079 ns        154
``clk_core``   fast       1.009 ns        0.051 ns        154
``clk_fe``     slow       2.528 ns        0.022 ns        131
``clk_fe``     typical    1.561 ns        0.022 ns        131
``clk_fe``     fast       1.004 ns        0.015 ns        131
=============  =========  ==============  ==============  ============

Over all registers at the slow corner, the largest insertion delay is
2.698 ns for clk_core and 2.671 ns for clk_fe, with a skew of 0.391 ns and
0.046 ns (``make check-clocks``).

Port budgets
------------

A budget is the time left outside the block, counted from the clock edge as it
arrives at the block's registers. The constraints take that edge from one
register whose arrival is nearest the mean, named with ``-reference_pin``
(``u_boxer.u_multiplier.product[41]$_DFFE_PP_/CLK`` for clk_core and
``u_ingress.g_entry[1].entry[19]$_DFF_P_/CLK`` for clk_fe in the written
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

Every flip-flop is a scan flip-flop. Chain 0 holds the clk_fe flip-flops, and
chains 1 to 7 hold the clk_core flip-flops, so no chain mixes clocks.

======  ==============  ===============  =========  ===========
chain   input           output           clock      flip-flops
======  ==============  ===============  =========  ===========
0       ``scan_in[0]``  ``scan_out[0]``  clk_fe     1,138
1 to 7  ``scan_in[k]``  ``scan_out[k]``  clk_core   816 or 817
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
