Base-layer items of release 2.0
===============================

Release 2.0 is a new base layout at the 125 MHz grade (clk_core 8.0 ns), so
four items that could not go into release 1.3's metal-only change go into the
base layers now. Both layouts below were built with ``make final THREADS=4``
from the same synthesized netlist of commit 5d960f2: before is that commit's
layout, after is that of commit 4e6e0f5, which the later commits leave as it
is because they change checks and documents only. Timing figures are sign-off's ``slack`` check of
``signoff/arendal_ogc_125.toml`` (``--only slack,electrical``), and wire
figures come from ``make check-ports`` on each layout with that run's
parasitics.

Point stream logic beside the capture gates
-------------------------------------------

``s_pt_tvalid`` reaches the four capture gates, ``in_valid`` and the fe root
gate through its input buffer, a NAND with ``tready`` and an OR and four
OAI21 cells of the capture enables. Timing-driven global placement put the
capture gates and that logic about 240 um into band B, between the stream
registers at the west edge and the fe root gate, which at that point still
stood beside them. The tree builder then moved each capture gate to the
middle of its registers at the west edge and the fe gate to the centre line,
and left the logic where it was, about 210 um east and 190 um north of the
gates, with the input buffer 210 um north of the pin.

The global placement stage now puts each capture gate at the middle of its
registers before the timing-driven placement, and the buffer of every input
in ``port_logic_inputs`` (``s_pt_tvalid``) and each cell between it and the
stream registers or those gates at the middle of the registers and gates that
the cell feeds. They are held with the packed registers and freed for
legalization afterwards. The NAND4 of the fe gate's enable feeds no stream
register, so it is left to the placer.

::

   stream registers: 246 on the left edge, the farthest 59.7 um from its pin
   stream logic: 8 cells between s_pt_tvalid and the stream registers, beside 4 gates

The long wire now lies on the fe gate's own branch. Hold repair puts two delay
cells behind the input buffer, on the path that the capture gates and the fe
gate share, and the nearest free sites for them are about 45 um east of the
packed registers. This costs the fe gate's enable 1.16 ns of setup slack
(1.813 to 0.653 ns at slow), and the ``in_valid`` path stays over the wire
limit (see below). On the layout of commit 1d9e4a2, before the high ties,
the first version of the trace gave 106 to 132 um to the capture gates and
168 um to ``in_valid``; the wider spare clusters moved the delay cells.

Routed wire in the port check
-----------------------------

``flow/report_ports.tcl`` now traces each stream pin through buffers, delay
cells and logic to every register or gate that it reaches, and adds the routed
length of each net from its driver to the load on the path. The router writes
each segment as a path of its own, so the trace joins segment ends that meet,
vias, and an end that lies inside another segment of its layer. A pin takes
the wire ends that touch its box. ``scripts/port_table.py`` fails every
register over 200 um of wire (``PORT_WIRE_LIMIT``), with the fe root gate as
the listed exception, checks that the trace and timing reach the same
registers, and puts the wire into the table. The damaged case
(``tests/cases/far_port_register.tcl``) now also routes the pin net of
``m_box_tvalid`` again with a 300 um detour, and ``make check-ports-fails``
requires that fault:

::

   port check: m_box_tvalid output, 1 register, farthest 45.7 um, wire 353.6 um, setup 1.410 / 2.627 ns, hold 0.984 / 0.197 ns at slow / fast, arrival 2.619 ns; 1 over 200 um of wire
   the port check failed the damaged layout as it should

``make check-ports`` fails on both layouts. Apart from ``s_pt_tvalid`` the
long paths are made by hold repair: the point stream inputs carry chains of
delay cells ahead of their input buffers, and the legalizer finds room for
them only among and beyond the packed registers, up to 90 um from the edge,
so each chain runs back and forth across the packed rows.
``s_pt_tdata[22]`` in the before layout has 274 um of wire in the nets of its
chain and 130 um in the net from its input buffer to its four registers.
``m_box_tready`` has 147 um from its pin to the first delay buffer, 120 um
into the core, and more delay cells on its way to the skid registers.

::

   port check: s_pt_tdata[53] input, 4 registers, farthest 59.9 um, wire 398.1 um, setup 2.389 / 4.593 ns, hold 2.505 / 0.995 ns at slow / fast, arrival 2.662 to 2.715 ns; 1 over 200 um of wire
   port check: m_box_tready input, 67 registers, farthest 91.7 um, wire 556.9 um, setup 0.090 / 2.276 ns, hold 1.337 / 0.489 ns at slow / fast, arrival 2.615 to 2.628 ns; 67 over 200 um of wire
   port check: 59 faults, table in build/checks/ports/ports.rst

High tie in every spare cluster
-------------------------------

Each of the 84 clusters now ends with an ``sg13g2_tiehi``
(``spare_b1_r2_c07_tie_high``) after its four low ties, with its output open.
Release 1.3's change had to hold ``RESET_B`` high through an inverter on a low
tie, because the clusters had no high tie. Ties are held dont_touch by the
stages as before, so the repairs leave the open high ties in place. The own
checks that count spares were run on the after layout: the floorplan check
(84 spare flops on no chain), the scan shift check, the gated-flop check on
the routed netlist (99.45%, 84 spare flip-flops left out) and the flow's own
check (84 spare flops with their clocks tied). The power split failed at
first, because its connectivity left out cells without a connected pin:

::

   power split: FAIL, workload: 84 instances with power are not in the connectivity, such as spare_b0_r0_c00_tie_high

It now lists every cell but the fillers, counts the open high ties as unused
spares and passes:

::

   power split: PASS, every window within 0.1% of the power check

Balanced scan chains
--------------------

The stitching stage already cuts the clk_core flip-flops into seven strips of
equal count, so release 2.0's chains 1 to 7 hold 816 and 817 flip-flops and
chain 0 every one of the 1,254 clk_fe flip-flops. Release 1.3's 817 and 818 on
chains 5 to 7 came from its metal-only change, whose four flip-flops are now
in the RTL. The floorplan check now requires chain 0 to hold every clk_fe flop
and every other chain to hold the clk_core count divided by seven, rounded down
or up, and the scan shift check requires the clk_core chains to differ by one
flop at most, as recorded and as shifted. The damaged floorplan case moves
three flops from chain 5 to chain 2 and the damaged scan case two from chain 7
to chain 1:

::

   floorplan check: 1254 clk_fe flops, 5718 clk_core flops, 816 to 817 a clk_core chain
   floorplan check: chain 2 holds 820 flops, not 816 to 817 of the 5718 clk_core flops
   floorplan check: chain 5 holds 814 flops, not 816 to 817 of the 5718 clk_core flops
   FAIL scan shifted lengths not balanced, chain 1 holds 818 flops and chain 7 815

Before and after
----------------

The wire of a path is the longest over the registers or gates named.

==============================================  =====================  =====================
figure                                          before (5d960f2)       after (4e6e0f5)
==============================================  =====================  =====================
``s_pt_tvalid`` to the capture gates, wire      888 to 910 um          183 to 193 um
``s_pt_tvalid`` to ``in_valid``, wire           565 um                 246 um
``s_pt_tvalid`` to the fe root gate (excepted)  1,607 um, setup 1.81   1,689 um, setup 0.65
longest wire, ``s_pt_*``, exception left out    910 um (tvalid)        398 um (tdata[53])
longest wire, ``m_box_*``                       444 um (tready)        557 um (tready)
registers over 200 um of wire                   181 on 35 ports        249 on 59 ports
farthest stream register, straight line         85.0 um                91.7 um
chain 0 / chain 1 / chains 2 to 7               1254 / 816 / 817       1254 / 816 / 817
ties per spare cluster                          4 low                  4 low, 1 high
spare cells                                     1,428                  1,512
setup / hold slack at 8.0 ns, sign-off          +0.176 / +0.081 ns     +0.181 / +0.082 ns
==============================================  =====================  =====================

Cells by class from the flow's ``cells`` lines:

=======  ==========  ====  ====  ==========  ======  =====  ======  =====  ========  ========
stage    layout      tie   hold  clock gate  buffer  flop   logic   spare  cells     um2
=======  ==========  ====  ====  ==========  ======  =====  ======  =====  ========  ========
place    before      1279  12    879         3018    6972   20151   1428   33,739    710,798
place    after       1279  13    879         2993    6972   20498   1512   34,146    714,894
cts      before      1279  1295  879         4696    6972   22297   1428   38,846    787,682
cts      after       1279  1347  879         5161    6972   20575   1512   37,725    777,866
final    before      1279  1612  879         5058    6972   22328   1428   39,556    796,108
final    after       1279  1666  879         5638    6972   20700   1512   38,646    789,748
=======  ==========  ====  ====  ==========  ======  =====  ======  =====  ========  ========

The 84 high ties count as spare cells. The other differences come from the
repairs: the clock tree stage added 2,146 logic cells before and 77 after,
and its setup repair inserted 2,780 against 963 buffers, from 1,283 and 1,286
failing endpoints at its start.

Run and not run
---------------

Run on the after layout, all passing: ``make ci-flow``, ``make
check-floorplan CHECK_STAGE=6_place`` and ``check-floorplan-fails``, ``make
check-scan``, ``check-scan-fails`` and ``check-scan-spare-fails``, ``make
check-gated-flops`` on the routed netlist, ``make check-ports-fails``, ``make
check-power`` (idle 4.36% and 4.18%, binning 28.75% and 29.05% of full load,
zero-delay and timed, at the power check's 8.695 ns), ``make power-split`` and
``power-split-fails``, and sign-off's ``slack`` and ``electrical`` checks at
8.0 ns. ``make
check-ports`` fails, as above.

Not run: a whole sign-off run of either grade, the 115 MHz level, the other
own checks of ``make signoff`` (the metal-only change's scripts among them,
which were not tried with the high ties), and a pass of ``make check-ports`` with the
per-corner port hold repair that is being made in the clock tree and ECO
stages. The wire figures of the point stream inputs moved by tens of um
between layouts whose only difference was the spare clusters, because the
delay cells land wherever sites are free.
