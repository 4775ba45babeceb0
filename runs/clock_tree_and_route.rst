Clock tree and routing
======================

The first clock tree, routing, ECO and finishing stages ran on the placed
design of the first placement (088a8c1, ``AZ_COLS`` = 96, 32,753 cells), on
6 threads. Each stage took under 30 seconds. A clean rebuild from synthesis
to GDS (``make final`` in an empty build folder) took 2 minutes.

Clock tree
----------

The six unit root gates were moved onto the vertical centre line of the die
(up to 582 um), and the tree was built with ``sg13g2_buf_2`` to
``sg13g2_buf_16``, leaf clusters of 8 and a skew aim of 0.3 ns. The macros
stayed on the nets of their unit gates and came out balanced with their
slices. The tree builder reported:

.. code-block:: text

   Clock net "clk_core" Sinks 5711 ... Latency 1968.5 - 2278.5 ps, skew 310.0 ps, largest slew at a register 112.3 ps
   Clock net "clk_fe" Sinks 1072 ... Latency 1501.7 - 1569.2 ps, skew 67.5 ps, largest slew at a register 80.1 ps

The registers' mean arrival at the slow corner was 2.185 ns on clk_core and
1.516 ns on clk_fe. Delay cells at each clock's root then raise it towards
2.55 ns, so that the port registers are clocked close to the neighbours'
3.0 ns. One ``sg13g2_buf_4`` went in at clk_core (2.439 ns) and three at
clk_fe (2.479 ns), since each larger delay cell overshot.

Port hold against the neighbours
--------------------------------

The first try held port hold against a virtual clock at 3.0 ns at every
corner. Output hold at the fast corner then failed, and could not be mended
because the same outputs had almost no setup slack left at slow:

.. code-block:: text

   m_box_tdata[22]  hold  fast, against clk_core_neighbour at 3.000   -0.599 ns
   m_box_tdata[22]  setup slow, against the box stream's 4.3 ns          0.117 ns

The launching register is clocked at 1.03 ns at fast, so the port needs 1.83
ns of data path at fast, which is about 3.85 ns at slow, against 3.4 ns that
the 4.3 ns output budget leaves. A neighbour whose tree reaches 3.0 ns at slow
reaches about 1.35 ns at fast. The virtual clocks therefore take the
neighbours' arrival by corner, from the ratio of this block's own tree (mean
arrival 2.436, 1.604 and 1.111 ns at slow, typical and fast): 3.0 ns at
slow, 2.0 at typical and 1.35 at fast. A flow session, which holds both
corners, takes the fast figure.

Repair
------

================================  ==========  ==========  ===========  ========
stage                             setup ns    hold ns     hold cells   cells
================================  ==========  ==========  ===========  ========
placed, ideal clocks              +1.07       -0.70       25           32,753
tree, before repair (3.0 ns)      -0.829      -1.681      \-           \-
tree, repaired (3.0 ns)           -0.000      -0.599      1,629        37,311
tree, repaired (by corner)        +0.121      +0.100      1,509        37,117
global route, repaired            +0.470      +0.100      1,749        37,543
routed and extracted              +0.347      +0.032      1,749        37,545
================================  ==========  ==========  ===========  ========

Slack here is the flow's own, on both corners with one extraction model.
Hold repair after the tree found 1,177 failing endpoints, the SRAM data and
address inputs among them, as the design review foresaw.

Routing
-------

Global routing with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above left 25 gcell edges over their adjusted capacity, all with free
tracks. Detailed routing ended with two violations:

.. code-block:: text

   Violations left: 2 Metal Spacing on TopMetal1.
     1 at ( 467.08 434.68 ) - ( 467.72 435.56 ): more nets than tracks
     1 at ( 768.04 1488.88 ) - ( 768.68 1489.76 ): more nets than tracks

``check_antennas`` found 264 nets over the ratio after detailed routing.
The ECO stage repaired the antennas (none left), then routed the two nets
again from scratch. One was clean after that. The other, a tie net, stuck at
the same place until a keep-out of 3 um on TopMetal1 around the marker
steered it off, in the second round. The route was then clean. The clean
rebuild routed with no violation at all, and its extracted slack was +0.491
ns setup and +0.062 ns hold.

The first sign-off run then found ``scan_in[0]`` driving its first flop with
no buffer. The ECO stage now gives such an input port a buffer, with a hold
repair behind it (67 hold cells on this layout, hold +0.084 ns after it).

Finishing added 155,782 fill cells (no decap cells) and wrote the final DEF,
netlist and GDS. The GDS was merged by KLayout from the DEF and the kit's cell
and SRAM layouts.

Clock check
-----------

``make check-clocks`` read every sink on the routed, extracted layout in each
mode and corner:

=========  ======  ============  =========  ================================
clock      corner  insertion ns  skew ns    latest sink
=========  ======  ============  =========  ================================
clk_core   slow    2.641         0.389      ``u_moments.nxy_q[16]``
clk_core   fast    1.121         0.156      ``u_binner.u_bank6.u_sram.read_data[45]``
clk_fe     slow    2.626         0.102      ``u_ingress.g_sync_read[1]``
clk_fe     fast    1.102         0.031      ``u_ingress.storage[4][16]``
=========  ======  ============  =========  ================================

The figures are the same in all three modes. On the clean rebuild they were
2.660 ns and 0.466 ns for clk_core at slow, and 2.587 ns and 0.177 ns for
clk_fe. Skew is taken between the
midway arrivals of the flops and macro clock pins, and the macros come
earliest (bank 6 at slow). The constraints set no clock slew limit, so
clock slew was not read by this check. ``make check-clocks-fails`` runs the
check with the limits tightened to 1.0 ns of insertion, 0.1 ns of skew and a
0.05 ns clock slew limit (``tests/cases/tight_clock_limits.tcl``), and it
failed with 208 faults, as it should.

Not checked
-----------

Equivalence of the routed netlist by the team's own job, and the antenna
ratios at the SRAM pins beyond what their LEF views state.
