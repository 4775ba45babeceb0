Release 2.0
===========

Release 2.0 is a new base layout with two speed grades on one GDS:
``arendal_ogc`` at 115 MHz (clk_core 8.695 ns) and ``arendal_ogc_125`` at 125
MHz (clk_core 8.0 ns). The status record's sequence number, which release 1.3
added as a metal-only change on release 1.2's layout, is part of the RTL, and
the layout is synthesized, placed, routed and repaired against 8.0 ns. The
outline, the pins and their positions, clk_fe, the scan shift clock and every
port budget are those of release 1.3.

The release run is ``make signoff`` with ``THREADS=8`` on a fresh clone of
commit ae5da2e, with an empty build folder and an empty HOME, followed by
``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``. It
took 4,968 s on 8 threads. Both sign-off levels pass, each with 30 checks, the
lock and the record of ``runs/signoff.csv`` included:

.. code-block:: text

   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arendal_ogc_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the run passes except the port check (see Open), so
``make signoff`` ends with an error. The hand-off views were written and
passed their check, and the damaged views failed it.

Its final DEF has sha256
233d1c31b308bd12663f8b54ab44d2ecb2b8cb1930b4dbd3c65145745d45d2a1, the same as
that of the working build of commit 504777d, whose design and flow sources
are those of ae5da2e, and from which ``runs/signoff.csv`` was recorded
(``signoff run --record`` of each level). The figures below are the release
run's, and the same build gave the same ones.

What changed
------------

=============================================  ======================================================
change                                         record
=============================================  ======================================================
sequence number in the RTL, model, bench and   this record; the change's level, patch and steps left
cases; the change's level left                 ``make signoff``, ``make handoff`` and CI
both grades' constraints from the same mode    Arendal-OGC specification, Clocks, resets and modes
files through ``CORE_PERIOD_NS``
port hold repaired at each corner against its  ``runs/timing_8ns.rst``
own neighbor arrival; SRAM read registers
against their pins; macro clock check
moment loop: operand selects from registers,   ``runs/moment_loop.rst``, and below
a lookahead adder
``s_pt_tvalid`` logic beside the capture       ``runs/base_layer_2_0.rst``
gates; routed wire in the port check; a high
tie in every spare cluster; balanced chains
stream port buffers and delay cells on the     ``runs/box_ready_fanout.rst``
line from the pin; the ready fanout tried and
left open
=============================================  ======================================================

The moment loop's first version kept one copy of each of its four operand
selects for every byte of the entry, 124 flip-flops clocked in every cycle of
labeling. On the layout of commit d0c1d03 they took 0.61 mW of the 15.85 mW
zero-delay full load at 8.695 ns (``make power-split``), and the full load with
delays was 16.50 mW, over its target of 16.22 mW. Each copy now serves 32 bits
(32 flip-flops in all). The full load with delays fell to 15.78 mW, and the
loop keeps +1.757 ns at 8.0 ns at slow (``make moment-loop``), against +0.712
ns before the loop was changed.

Results
-------

Sign-off figures are the worst over every mode and corner. Release 1.3's
column is its base layout's at 8.695 ns (``runs/release_1_3.rst``).

=====================================  =================  =================  =================
figure                                 release 1.3        2.0 at 8.695 ns    2.0 at 8.0 ns
=====================================  =================  =================  =================
sign-off                               SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
setup slack                            +0.548 ns          +1.321 ns          +0.626 ns
hold slack                             +0.068 ns          +0.061 ns          +0.061 ns
standard cells, final                  37,827             37,714             (same layout)
cell area                              775,894 um2        773,965 um2
wire length                            3.38 m             3.44 m
clk_core insertion / skew, slow        2.700 / 0.362 ns   2.747 / 0.398 ns
clk_fe insertion / skew, slow          2.634 / 0.039 ns   2.792 / 0.084 ns
full load, zero-delay / delays         14.496 / 15.287    15.051 / 15.783    16.308 / 17.105
                                       mW                 mW                 mW
idle / full load, delays               4.02%              4.31%              4.03%
binning / full load, delays            28.79%             28.18%             27.79%
IR at full load, ten pins              0.367%             0.376%             0.408%
flip-flops behind clock gates          99.45%             99.46%             (same layout)
labeling cycles less 6 per merge       15,610             15,610             15,610
=====================================  =================  =================  =================

The full-load targets are 16.22 mW at 115 MHz and 17.63 mW at 125 MHz (the
same scaled by 8.695 / 8.0). Power figures are standard-cell power at the slow
corner on the routed netlist with extracted parasitics (``make check-power``
and ``make power-at-period``).

Worst internal paths at 8.0 ns
------------------------------

``make report-paths``, part of the release run, lists the 20 worst register-to-register paths in func
at the slow corner on the final layout, then the worst of each unit not among
them. Its timing reads the kit's Liberty, which gives 0.03 to 0.2 ns less than
sign-off's on the same path.

=======  ============  ==========  ====================================================  ==============================================
path     slack         unit        start and end                                         what limits it
=======  ============  ==========  ====================================================  ==============================================
1        +0.447 ns     binner      ``u_ingress.beat_data[1]`` to ``u_binner.point[20]``   29 levels, of which a 19-stage adder chain
                                                                                         (3.75 ns) of the range quantization
2        +0.603 ns     binner      ``u_ingress.beat_data[1]`` to ``u_binner.point[19]``   28 levels, the same adder chain
3, 5     +0.638,       moments     ``u_moments.ny_q[3]`` to ``product_b_low[22]``,       24 levels, an 18-stage adder chain (3.85 ns)
         +0.660 ns                 ``[21]``                                              of the coordinate multiply
4        +0.658 ns     moments     ``u_moments.token[6]`` to ``product_a_high[21]``      26 levels, a 17-stage adder chain (3.62 ns)
6 to 20  +0.663 to     binner      ``u_binner.u_bank6`` macro ``A_DOUT`` to its           the macro's clock-to-output, 6.77 ns
         +0.670 ns                 ``read_data`` register, 15 bits
next     +0.894 ns     labeler     ``decide_column[0]`` to ``merges[13]``                25 levels and four buffers (1.01 ns)
next     +0.959 ns     boxer       ``divide_by_square`` to ``u_divider.remainder[3]``    31 levels and a 7-stage adder chain
next     +1.891 ns     ingress     ``rst_n`` to ``u_ingress.beat_data[8]``               twelve buffers of the reset's tree (3.39 ns)
=======  ============  ==========  ====================================================  ==============================================

No path of the moment loop (``write_entry``) is among them. The SRAM reads
keep +0.66 ns or more: every read register stands within 27.9 um of its
macro's pin, and no macro is clocked after its read registers (the worst
margin is +0.118 ns at slow and +0.053 ns at fast, ``make check-clocks``).

Cells by class
--------------

From the flow's stage logs. Spare cells are the 84 clusters, with a high tie
each from release 2.0 on.

============  ===========  ===========  ===========  ===========  ===========  ===========
class         1.3 placed   2.0 placed   1.3 cts      2.0 cts      1.3 final    2.0 final
============  ===========  ===========  ===========  ===========  ===========  ===========
tie           1,279        1,280        1,279        1,280        1,279        1,280
hold          12           9            1,319        1,303        1,550        1,493
clock gate    878          877          878          877          878          877
buffer        3,518        2,848        5,114        4,798        5,469        5,127
flop          6,968        7,004        6,968        7,004        6,968        7,004
logic         20,054       20,324       20,248       20,416       20,255       20,421
spare         1,428        1,512        1,428        1,512        1,428        1,512
total         34,137       33,854       37,234       37,190       37,827       37,714
============  ===========  ===========  ===========  ===========  ===========  ===========

Release 2.0 has 36 more flip-flops, most of them the sequence number's four
and the moment loop's 32 operand select copies.

Open
----

The port check fails, and with it ``make signoff``. Three stream ports reach
a register over the 200 um of routed wire that the specification allows:

.. code-block:: text

   port check: s_pt_tdata[50] input, 4 registers, farthest 65.2 um, wire 201.5 um, setup 4.576 / 5.492 ns, hold 0.603 / 0.203 ns at slow / fast, arrival 2.618 to 2.670 ns; 1 over 200 um of wire
   port check: m_box_tdata[44] output, 1 register, farthest 53.7 um, wire 212.2 um, setup 1.387 / 2.592 ns, hold 0.879 / 0.169 ns at slow / fast, arrival 2.561 ns; 1 over 200 um of wire
   port check: m_box_tready input, 67 registers, farthest 89.8 um, wire 312.5 um, setup 0.651 / 2.548 ns, hold 0.627 / 0.224 ns at slow / fast, arrival 2.560 to 2.572 ns; 59 over 200 um of wire

``m_box_tready`` reaches the box stream's registers through six to seven
levels of logic, and no placement tried brought it under the limit
(``runs/box_ready_fanout.rst``). The other two pass through a hold delay cell
that the legalizer put among the packed stream registers. The item stands in
``signoff/pending``.

Other weaknesses are listed in the README. Among them, the lookahead adder's
mutant that drops the carried part of a group generate survives the locked
testbench and is caught by the adder's unit bench alone.

Not run
-------

The kit's density rules, because the block has no metal fill. The late-change
procedure's netlist edit, route and splice, because release 2.0 has no late
change yet; its base-digest and held-layer checks ran on their damaged inputs
(``make check-base-fails``, ``make check-held-layers-fails``), and ``make
check-base`` passes on the working build of the commit after the release run.
The clock gate on the box stream's output registers was tried outside the
sources only.
