First placement
===============

The whole design went from synthesis through timing repair and detailed
placement without changes to the flow, first at ``AZ_COLS`` = 128 (RTL at
ce25f75) and then at 96 (088a8c1), the value the specification chose from the
first count. Each layout took about 15 seconds on 8 threads.

Floorplan
---------

The floorplan stage sizes the die from the synthesized area. At 96 columns:

.. code-block:: text

   floorplan: macros 1896027 um2, standard cells 550444 um2 + scan twins 98253 um2
   floorplan: core = 2544724 / 0.52 = 4893699 um2
   floorplan: die 2747.52 x 1833.30 um (3:2 1.4987), core 2716.80 x 1803.06 um
   floorplan: starting utilization 51.95 %

After repair the core holds 52.8% of cells and macros in both runs. The
floorplan check passed on both placed designs.

Cells by class
--------------

==========  ===============  ===========  ===============  ===========
class       128 synthesized  128 placed   96 synthesized   96 placed
==========  ===============  ===========  ===============  ===========
tie         2                1,279        2                1,279
hold        0                18           0                25
clock gate  1,199            1,199        1,148            1,148
buffer      1,619            3,701        1,617            3,835
flop        7,085            7,085        6,769            6,769
logic       18,820           21,129       17,729           19,697
total       28,725           34,411       27,265           32,753
==========  ===============  ===========  ===============  ===========

Synthesis infers a clock gate for each register enable (1,142 at 96 columns)
beside the six root gates. Ties are shared by up to eight pins each. Buffers
grow by the scan enable tree (a fan-out of eight to every flop), the port
buffers and the repairs. At 96 columns the placed count is 5.7% over the
planned 31,000, and 96 is the smallest size allowed.

Timing
------

Setup is met at the slow corner with 1.07 ns to spare at 96 columns (0.92 ns at
128). The latest paths, with their logic cells and all cells:

.. code-block:: text

   path   1.065 ns  28  31  u_labeler.hold$_SDFFE_PP0P_/CLK -> u_moments.product_a_low[22]$_DFFE_PP_/D
   path   1.111 ns  29  31  u_moments.u_slice0.read_data[0]$_DFFE_PP_/CLK -> u_moments.write_entry[23]$_DFFE_PP_/D
   path   1.113 ns  35  35  u_boxer.alu_carry$_DFFE_PP_/CLK -> u_boxer.sum_yy[33]$_DFFE_PP_/D
   path   1.140 ns  32  35  u_moments.op_kind[3][1]$_DFF_P_/CLK -> u_moments.write_entry[63]$_DFFE_PP_/D
   path   1.066 ns   1   2  u_moments.u_root_gate.u_cell/GCLK -> u_moments.u_slice2.read_data[53]$_DFFE_PP_/D

The last line is an SRAM read into its capture register, which keeps 1.07 ns
before the clock tree. The moment accumulator's multiplier and fold and the
box extractor's accumulator lie 28 to 35 logic cells deep.

Hold fails on 759 endpoints before the clock tree, the worst by 0.70 ns at the
slow corner on the data and address inputs of the grid banks (a library hold of
0.936 ns after derate). These need the delay cells that the design review
foresaw, at the clock tree stage.

Not run
-------

Clock tree, hold repair, routing and sign-off beyond the early run.
