Moment loop at 8.0 ns
=====================

The moment accumulator adds a cell's contribution, or the entry of a folded
root, into the 256-bit register ``write_entry`` in one cycle, and the sum comes
back as an operand in the next cycle when a merge folds or a later cell of the
same label forwards. On the layout built against the 125 MHz grade (RTL at
5d960f2), the worst path into that register kept +0.712 ns at the slow corner.
It started at ``op_kind[3][0]``, whose decode into the operand selects and
the tree of inverters and buffers to about 500 multiplexers took 1.76 ns from
the clock pin, and then rippled a carry through the 24-bit count for 4.57 ns.
``op_kind[3][1]`` reached the 40-bit sums with +0.797 ns (``write_entry[143]``)
and +0.953 ns (``write_entry[223]``).

The change
----------

The operand selects are now registers, decoded one cycle ahead from the stage
before them (``op_valid``, ``op_kind``, ``op_first`` and ``op_forward`` at
stages 1 to 3). Each of the four selects has one copy for each of the 31 bytes
that the entry uses, so that every copy drives eight AO22 multiplexers and no
logic stands between a select and its multiplexers:

=========================  ======  ===============================================
register                   copies  selects
=========================  ======  ===============================================
``select_a_write``         31      ``write_entry`` as operand a (fold at u2,
                                   forward to the next cell)
``select_a_read``          31      the read entry as operand a
``select_b_write``         31      ``write_entry`` as operand b (fold at u3 or u4)
``select_b_contribution``  31      the cell's contribution as operand b
``operand_a_zero``         1       a first update, for the height span
``add_enable``             1       the load of ``write_entry``
=========================  ======  ===============================================

A first update clears both a selects, so operand a arrives as zero and the
adder no longer masks it. The registers rest at the idle selects whenever the
unit's root gate is closed, because the gate stays open for the cycle after
the last valid stage. No latency changes. The label choice is untouched, and
a fold is still written at D+5 from a pending entry and at D+6 after two
reads.

The count and the five sums go through ``ogc_lookahead_adder``, which forms
the generate and propagate of each bit and of each 4-bit group, combines the
groups in a prefix tree whose spans double at each step, and then derives the
carries inside each group from the group's carry in. Synthesis builds a plain
``+`` to its own estimate, which made a ripple here at 8.0 ns, and it folds a
lookahead that its estimate finds early enough back into chains. The trial
layouts on the way kept +0.75 to +1.47 ns, because a carry-select form became
one sum with carry in per block, a lookahead of plain wires came back as
chains, and kept group carries were chained among themselves. The group and
span signals of the prefix tree are therefore kept through synthesis.

Evidence
--------

The report that called for the change, from ``make final THREADS=4`` at
5d960f2 and ``make moment-loop THREADS=4`` at 780c04b (the same RTL, with the
report script added), on the extracted final layout at the slow corner:

.. code-block:: text

   moment loop: field N     0.712 ns  u_moments.op_kind[3][0]$_DFF_P_ -> u_moments.write_entry[23]$_DFFE_PP_/D
   moment loop: field Sxx   0.797 ns  u_moments.op_kind[3][1]$_DFF_P_ -> u_moments.write_entry[143]$_DFFE_PP_/D
   moment loop: field Sxy   0.953 ns  u_moments.op_kind[3][1]$_DFF_P_ -> u_moments.write_entry[223]$_DFFE_PP_/D

   Fanout  Cap    Slew   Delay  Time
        5  0.022  0.098  0.430  3.044 v u_moments.op_kind[3][0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        1  0.004  0.085  0.112  3.156 ^ _23474_/Y (sg13g2_nor2_1)
        3  0.012  0.095  0.198  3.353 ^ _23475_/X (sg13g2_and2_1)
        1  0.004  0.069  0.101  3.455 v _23490_/Y (sg13g2_nand2_1)
        1  0.013  0.069  0.257  3.712 v _23491_/X (sg13g2_a21o_2)
        3  0.060  0.108  0.117  3.830 ^ _23630_/Y (sg13g2_inv_4)
        6  0.103  0.094  0.107  3.937 v _23554_/Y (sg13g2_inv_8)
        4  0.015  0.111  0.133  4.081 ^ rebuffer7307/Y (sg13g2_inv_1)
        8  0.036  0.232  0.290  4.371 ^ rebuffer5508/X (sg13g2_buf_1)
        2  0.010  0.229  0.236  4.607 v remap7763/Y (sg13g2_a22oi_1)
        3  0.016  0.157  0.205  4.812 ^ _32052_/Y (sg13g2_nor2_2)
           (22 more cells of the carry chain)
        1  0.004  0.109  0.177  9.175 ^ _32233_/Y (sg13g2_xnor2_1)
                                 9.887   data required time
                                 0.712   slack (MET)

After the change (commit 5d2d43d, the same two commands), every field has at
least 2.1 ns, and the worst path runs from the register itself through the
multiplexer and 13 cells of the adder:

.. code-block:: text

   moment loop: field N     3.431 ns  u_moments.write_entry[1]$_DFFE_PP_ -> u_moments.write_entry[18]$_DFFE_PP_/D
   moment loop: field Sxx   2.176 ns  u_moments.write_entry[132]$_DFFE_PP_ -> u_moments.write_entry[143]$_DFFE_PP_/D
   moment loop: field Sxy   2.885 ns  u_moments.u_slice2.read_data[57]$_DFFE_PP_ -> u_moments.write_entry[219]$_DFFE_PP_/D
   moment loop: from u_moments.select_*              2.538 ns  u_moments.select_a_write[13]$_SDFF_PP0_ -> u_moments.write_entry[139]$_DFFE_PP_/D

Slack into ``write_entry`` at the slow corner, 8.0 ns, and the sizes:

======================================  ======================  ======================
figure                                  before (5d960f2)        after (5d2d43d)
======================================  ======================  ======================
worst path into ``write_entry``         +0.712 ns               +2.176 ns
worst from the kind, valid or selects   +0.712 ns               +2.538 ns
worst from the slices' read registers   +0.712 ns               +2.274 ns
count ``N``                             +0.712 ns               +3.431 ns
``Sx`` / ``Sy``                         +0.988 / +1.017 ns      +3.087 / +3.230 ns
``Sxx`` / ``Syy`` / ``Sxy``             +0.797 / +0.984 /       +2.176 / +3.103 /
                                        +0.953 ns               +2.885 ns
heights, hmin / hmax                    +1.917 / +1.671 ns      +3.829 / +3.295 ns
``u_moments`` cells / flip-flops        7,903 / 1,276           8,117 / 1,400
synthesized cells / registers           27,590 / 6,972          27,820 / 7,096
synthesis, time to spare at 8.0 ns      0.07 ns                 0.30 ns
final standard cells (spares included)  39,556                  39,255
sign-off setup / hold, 125 MHz level    +0.176 / +0.081 ns      +0.008 / +0.071 ns
======================================  ======================  ======================

The unit's cells are its named cells and every other standard cell whose
loads, through logic, all lie in the unit, without clock tree buffers and
spares. In the synthesized netlist all 124 select copies are present and
each drives exactly eight ``sg13g2_a22oi_1``. The sign-off figure is that of
``signoff run signoff/arendal_ogc_125.toml --only slack`` on each layout. Its
worst path is ``m_box_tready`` into the skid buffer in both, whose delay cells
move with every layout. Sign-off reports only the five worst paths of each
group, all of them on that port, so it gives no figure for the loop itself.
The loop report reads the kit's Liberty, as the port check does.

The locked testbench passes at both grades (``--only lock,design,bench``,
16 of 16 bench items each), with 16,528 labeling cycles and 153 merges as
before, and the RTL's six-cycle fold assertion held throughout. Coverage
stays at 99.5% of lines and 99.1% of branches. Sign-off caught 93.3% of the
mutants (28 of 30) and 100% in control (20 of 20). One mutant of the new
select decode, the first-update term of ``select_a_write`` held at 1, was
proved equivalent, since two updates never come in consecutive cycles. Two
survive. Mutant 26 is the labeler's queue count, as in earlier runs. Mutant 27
holds at 0 the term of the Sx adder's group generate that passes a carry
generated at Sx bit 16 (entry bit 40) through bit 17. It changes a sum only
when bit 16 generates and bits 17 to 19 all propagate, and a monitor bound
into the testbench for this count (not kept) found no such add in any of the
thirteen runs, so no run of the bench can catch it. The bench also never takes a label past 3,060 points, so faults on
count bits 12 to 23 go unseen too, and an earlier draw of this work left two
such mutants (count bits 15 and 16) alive.

``make ci-flow THREADS=4`` passed, with the floorplan check on the stitched
layout and its failing case, the design check's failing case, equivalence of
the stitched netlist with the RTL, and sign-off's early run on the stitched
DEF (lock, sdc, constrained and exceptions passed).

Not run
-------

Neither level's whole sign-off was run, nor the slack check of the 115 MHz
level (``signoff/arendal_ogc.toml``), nor the electrical, power, IR, DRC and
LVS checks, the gate-level runs, or the own checks of ``make checks``. The
mutant that survives in the adder needs a bench frame with larger sums of
mixed sign, and the bench is locked for the grade.

Later changes
-------------

The power check on the layout of commit d0c1d03 found the 124 select copies costly (0.61 mW
of the full load at 8.695 ns, which put the full load with delays over its
16.22 mW target), so each copy now serves 32 bits, eight of each select. The
loop then keeps +1.757 ns at 8.0 ns at slow (``runs/release_2_0.rst``). The
surviving adder mutant is caught by the adder's own unit bench (``make
unit-adder``), outside the locked testbench.
