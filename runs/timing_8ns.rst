Timing at 8.0 ns
================

The layout is built against the 125 MHz grade (clk_core 8.0 ns) and is signed
off at 8.695 ns and 8.0 ns on the same GDS. The first flow run at 8.0 ns, at
commit 5d960f2, ended the ECO stage with +0.003 ns of setup slack and +0.088
ns of hold slack. Two causes took time from the grade: port hold was repaired
at the slow corner against the fast corner's neighbour arrival, and the SRAM
read registers stood up to 479 um from the macro pins that they capture. Both
are mended in the layout scripts, with no change to the RTL, and a new part of
the clock check holds the second.

All runs used ``THREADS=4``. "Before" is the layout of commit 5d960f2 and
"after" that of commit ceae242, each rebuilt by ``make final``. Slacks from
``make report-paths`` and ``make check-clocks`` read the kit's Liberty, and
those from sign-off read the platform's copy, which gives 0.03 to 0.2 ns more
on the same path.

Port hold at each corner
------------------------

``constraints/mission_ports.sdc`` takes the neighbours' clock arrival from the
corner that sign-off names: 3.0 ns at slow, 2.0 ns at typical and 1.35 ns at
fast (Arendal-OGC specification, Clocks, resets and modes). A layout session
held both corners in one mode and so took 1.35 ns at both. At the slow corner
the port registers are clocked at about 2.5 ns, so every stream input was
repaired for about 1.2 ns of hold that sign-off never asks for. On
``m_box_tready`` this put 19 delay cells in front of the skid buffer and left
its setup at slow with +0.067 ns, the worst path of the layout.

Each corner is now a timing scene of its own mode. ``read_timing`` in
``flow/common.tcl`` reads the flow constraints once for each corner, with
``SIGNOFF_ROLE`` set to that corner, and binds the corner's libraries to the
mode with ``define_scene``. Setup and hold repair then see slow against 3.0 ns
and fast against 1.35 ns, as sign-off does. The constraints are unchanged
apart from their comment. The clock tree stage reads them again the same way
after the tree is built.

.. code-block:: text

   before  stream input: m_box_tready     setup   0.067 ns, hold   1.249 ns, 19 delay cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1, in func at slow
   before  stream input: m_box_tready     setup   2.218 ns, hold   0.488 ns, 19 delay cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1, in func at fast
   after   stream input: m_box_tready     setup   0.763 ns, hold     0.6 ns, 1 delay cells sg13g2_dlygate4sd1_1, in func at slow
   after   stream input: m_box_tready     setup   2.528 ns, hold   0.201 ns, 1 delay cells sg13g2_dlygate4sd1_1, in func at fast

The cells that stay are placed by the fast corner's repair, which aims at 0.1
ns of hold. Every timed point stream input keeps one ``sg13g2_dlygate4sd3_1``
(``s_pt_tvalid`` none), with 0.167 to 0.226 ns of hold at fast, and
``m_box_tready`` keeps one ``sg13g2_dlygate4sd1_1`` with 0.201 ns.

SRAM reads
----------

Every macro's read data is captured by a register against its pins
(Arendal-OGC specification, Memories), and the read is the longest path of the
grade. The check below showed that no macro was clocked after its read
registers in the old layout either. The tree builder keeps each macro on the
leaf net of its slice and balances it with the registers beside it, and the
read registers sit behind a further inferred clock gate. The read registers
themselves were the fault. Timing-driven placement had pulled them toward
their loads, up to 479 um from their pins, and 11 of them sat behind repair
buffers.

The clock tree stage now moves each macro's read registers onto the three rows
in front of its read pins, in pin order, before the tree is built
(``flow/read_registers.tcl``). The buffers and inverter pairs that placement
put on the read nets are taken out first (351 cells in this run), and the registers are
held while they are legalized. Placement itself is unchanged. Doing the same
before timing-driven global placement was tried first and dropped, because
the placer then strung about 45 buffers on ``scan_en``, which the flow times
at the mission clock, and the flow's setup fell to -2.1 ns.

``make check-clocks`` now also reports, for every macro in every mode at both
corners, its clock arrival, the margin to its earliest-clocked read register
and the farthest read register from its pin. A macro clocked after any of its
read registers fails, and so does a read pin that reaches anything but a
register through buffers, or a register more than 40 um from its pin
(``read_register_reach`` in ``flow/settings.tcl``). The old layout fails the
distance rule for all 14 macros. ``make check-macro-clocks-fails`` runs the
check on ``tests/cases/late_macro_clock.tcl``, which puts a delay cell in
front of bank 7's macro clock and moves one of its read registers 200 um, and
it fails as it should:

.. code-block:: text

   clock check: macro u_binner.u_bank7.u_sram.u_macro clocked at 1.236 ns, margin to its read registers -0.166 ns at u_binner.u_bank7.u_sram.read_data[21]$_DFFE_PP_, 64 registers, 0 behind buffers, farthest 213.4 um from its pin, in func at fast
   clock check: macro u_binner.u_bank7.u_sram.u_macro is clocked 0.166 ns after its read register u_binner.u_bank7.u_sram.read_data[21]$_DFFE_PP_ in func at fast
   clock check: a read register of u_binner.u_bank7.u_sram.u_macro stands 213.4 um from its pin, over 40.0 um
   the clock check failed the late macro clock and the moved read register as it should

Each macro's clock against its read registers, in func mode (a positive margin
means that the registers are clocked later):

======================  ===============  ===============  ===============  ===============  =============
macro                   margin at slow   margin at slow   margin at fast   margin at fast   farthest
                        before, ns       after, ns        before, ns       after, ns        register, um
======================  ===============  ===============  ===============  ===============  =============
u_binner.u_bank0        +0.101           +0.129           +0.046           +0.058           287.5 / 21.0
u_binner.u_bank1        +0.188           +0.160           +0.081           +0.069           160.2 / 23.1
u_binner.u_bank2        +0.173           +0.142           +0.078           +0.057           223.8 / 20.8
u_binner.u_bank3        +0.114           +0.166           +0.052           +0.073           52.0 / 24.1
u_binner.u_bank4        +0.170           +0.143           +0.075           +0.060           186.1 / 24.4
u_binner.u_bank5        +0.089           +0.167           +0.043           +0.077           224.4 / 21.6
u_binner.u_bank6        +0.188           +0.154           +0.081           +0.070           86.6 / 22.8
u_binner.u_bank7        +0.196           +0.181           +0.087           +0.080           288.2 / 22.4
u_labeler.u_eq_table    +0.140           +0.188           +0.061           +0.081           267.4 / 21.2
u_moments.u_slice0      +0.169           +0.169           +0.079           +0.075           71.8 / 21.5
u_moments.u_slice1      +0.167           +0.168           +0.071           +0.075           68.0 / 20.5
u_moments.u_slice2      +0.168           +0.138           +0.077           +0.060           479.1 / 23.8
u_moments.u_slice3      +0.174           +0.161           +0.075           +0.068           81.8 / 21.3
u_moments.u_trig_table  +0.147           +0.167           +0.061           +0.072           215.2 / 20.1
======================  ===============  ===============  ===============  ===============  =============

The worst read at slow rose from +0.520 ns (``u_moments.u_slice2`` into
``read_data[20]``) to +0.663 ns (the same slice into ``read_data[63]``), and
the binner's worst from +0.566 ns (bank 0) to +0.674 ns (bank 2). The read is
now the macro's clock-to-output (6.77 ns at slow) and a pin-to-register wire
of a few microns.

Worst paths at 8.0 ns
---------------------

``make report-paths`` lists the 20 worst register to register paths of the
final layout at slow in func mode, crossings included and ports left out, and
then the worst path of each unit that is not among them. Nineteen of the 20
are reads of moment slices 0 and 2, which differ by a few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 10 45 6 26

   * - rank
     - slack, ns
     - unit
     - start and end
     - depth
     - limited by
   * - 1
     - +0.618
     - u_moments
     - ``u_labeler.hold`` to ``u_moments.coord_low[16]``
     - 19
     - logic of 19 levels (4.82 ns), of which an adder chain of 13 stages (2.85 ns)
   * - 2 to 4, 9, 10
     - +0.663 to +0.666
     - u_moments
     - ``u_moments.u_slice2.u_macro/A_DOUT[59:63]`` to ``read_data[59:63]``
     - 0
     - macro clock-to-output (6.77 ns)
   * - 5 to 8, 11 to 20
     - +0.664 to +0.671
     - u_moments
     - ``u_moments.u_slice0.u_macro/A_DOUT[42:63]`` (14 bits) to ``read_data``
     - 0
     - macro clock-to-output (6.77 ns)
   * - 21
     - +0.674
     - u_binner
     - ``u_binner.u_bank2.u_sram.u_macro/A_DOUT[9]`` to ``read_data[9]``
     - 0
     - macro clock-to-output (6.77 ns)
   * - 22
     - +0.876
     - u_boxer
     - ``u_boxer.step[0]`` to ``u_boxer.angle[15]``
     - 35
     - logic of 35 levels (5.59 ns)
   * - 23
     - +0.917
     - u_labeler
     - ``u_labeler.u_eq_table.u_macro/A_DOUT[1]`` to ``read_data[1]``
     - 0
     - macro clock-to-output (6.60 ns)
   * - 24
     - +1.642
     - u_ingress
     - ``rst_n`` to ``u_ingress.beat_data[4]``
     - 5
     - 13 buffers of the reset's fan-out (3.65 ns)

The moment loop's ``write_entry`` paths are not among them. Their RTL is
being reworked separately, so no layout change here aims at them.

Figures before and after
------------------------

=========================================  ==============================  ==============================  ==========================
figure                                     before (5d960f2)                after (ceae242)                 source
=========================================  ==============================  ==============================  ==========================
``m_box_tready`` setup, slow / fast        +0.067 / +2.218 ns              +0.763 / +2.528 ns              ``make report-paths``
``m_box_tready`` hold, slow / fast         +1.249 / +0.488 ns              +0.600 / +0.201 ns              ``make report-paths``
delay cells on ``m_box_tready``            19                              1                               ``make report-paths``
delay cells on the point stream inputs     222                             61                              ``make report-paths``
point stream input hold, slow / fast       +1.227 / +0.482 ns at least     +0.476 / +0.167 ns at least     ``make report-paths``
worst SRAM read, slow                      +0.520 ns                       +0.663 ns                       ``make report-paths``
macro against read registers, slow / fast  +0.089 / +0.043 ns at least     +0.129 / +0.057 ns at least     ``make check-clocks``
farthest read register from its pin        479.1 um                        24.4 um                         ``make check-clocks``
clk_core insertion / skew, slow            2.744 / 0.370 ns                2.852 / 0.351 ns                ``make check-clocks``
flow setup / hold after the ECO stage      +0.003 / +0.088 ns              -0.091 / +0.080 ns              ``make final``
sign-off setup / hold at 8.0 ns            +0.176 / +0.081 ns              +0.668 / +0.078 ns              sign-off, 125 MHz level
sign-off output hold at fast, func         +0.141 ns                       +0.088 ns                       sign-off, 125 MHz level
sign-off setup / hold at 8.695 ns          +0.871 / +0.081 ns              +1.363 / +0.078 ns              sign-off, 115 MHz level
standard cells / delay cells               39,556 / 1,612                  38,099 / 1,374                  ``make final``
=========================================  ==============================  ==============================  ==========================

Sign-off ran as ``signoff run signoff/arendal_ogc_125.toml -D build=BUILD
--only slack,clocks,electrical`` and the same with ``signoff/arendal_ogc.toml``
for each layout, and passed all three checks in all four runs (slack 45
items, clocks 24, electrical 28). Before, sign-off's worst setup at 8.0 ns was
``m_box_tready`` into the skid buffer. After, it is the read of
``u_moments.u_slice2`` at slow, and ``m_box_tready`` leads only at typical and
fast. Output hold at fast fell from +0.141 ns to +0.088 ns
(``m_box_tdata[9]``), which is met with less margin than before. Its delay
cells come from the fast corner's repair in both layouts.

The flow's setup slack after the ECO stage is negative only on ``scan_en``
into clk_fe registers of the ingress, which the flow times and sign-off does
not. The flow constrains ``scan_en`` at half the clk_core period from the
registers' mean arrival, and its paths to clk_fe registers then fall under
the crossing bound of one clk_core period, which ignores clock latency, so
they get about 2.6 ns less than the same paths to clk_core registers. Sign-off
holds ``scan_en`` at 0 in func and capture and times it at 40 ns in shift.

Not run
-------

Only sign-off's slack, clocks and electrical checks were run, on each layout
and at each grade. Its bench, gate-level, equivalence, layout, DRC, LVS, IR
and power checks were not run on the new layout, and neither was ``make
signoff``, the port check, the power checks nor the scan shift check. ``make
check-clocks``, ``make check-clocks-fails``, ``make check-macro-clocks-fails``
and ``make report-paths`` were run on the new layout. Because every stage now
reads its constraints into two modes, the flow's CI steps ``make
check-floorplan``, ``make check-floorplan-fails``, ``make check-design-fails``
and ``make equivalence`` were run on the stitched layout, and all passed (the
stitched netlist is equivalent to the RTL). The early sign-off of the stitched
layout and ``make ci`` as a whole were not run. The release 1.3 figure of
+0.35 ns for bank 7's read belongs to release 1.3's base layout and was not
measured here.
