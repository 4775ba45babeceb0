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
commit eedbb3c, with an empty build folder and an empty HOME, followed by
``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``.
``make signoff`` took 3,718 s on 8 threads. Both sign-off levels pass, each
with 30 checks, the lock and the record of ``runs/signoff.csv`` included, and
every own check passes, so ``make signoff`` ends without an error:

.. code-block:: text

   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arendal_ogc_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views were written and passed their check, and the damaged views
failed it. ``make check-base``, run after it on the same build, passes.

Its final DEF has sha256
9ee876a2908efef210b47f641fe0b787a53a79fe04b81f63e1e7cc0fa9b1a434, the same as
that of the working build of commit 9acdb19, from which ``runs/signoff.csv``
was recorded (``signoff run --record`` of each level, both SIGNOFF PASS), and
that of an earlier release run at commit ff82ace (4,053 s, both levels
SIGNOFF PASS, every own check of that commit passed, the same figures). The
commits between ff82ace and eedbb3c change no design or flow source. They
add the 115 MHz grade's five-tap IR variants and the read point's failing case
at 8.0 ns to ``make signoff``, and both ran in the release run at eedbb3c.

The first release run, at commit ae5da2e, passed both sign-off levels too but
failed the port check (see What failed on the way).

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
line from the pin
the skid buffer's output registers behind      ``runs/box_ready_fanout.rst``
clock gates, so that ``m_box_tready`` reaches
11 gate enables and two registers; room and
firm places for the box stream's registers,
gates and ready logic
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
setup slack                            +0.548 ns          +1.119 ns          +0.633 ns
hold slack                             +0.068 ns          +0.077 ns          +0.077 ns
standard cells, final                  37,827             37,829             (same layout)
cell area                              775,894 um2        776,545 um2
wire length                            3.38 m             3.46 m
clk_core insertion / skew, slow        2.700 / 0.362 ns   2.707 / 0.357 ns
clk_fe insertion / skew, slow          2.634 / 0.039 ns   2.748 / 0.048 ns
full load, zero-delay / delays         14.496 / 15.287    15.290 / 15.995    16.563 / 17.331
                                       mW                 mW                 mW
idle / full load, delays               4.02%              4.50%              4.20%
binning / full load, delays            28.79%             28.65%             28.26%
IR at full load, ten pins              0.367%             0.388%             0.421%
IR at full load, five taps             (not run)          0.700%             0.761%
longest stream port wire               (not measured)     191.3 um           (same layout)
flip-flops behind clock gates          99.45%             99.46%             (same layout)
labeling cycles less 6 per merge       15,610             15,610             15,610
=====================================  =================  =================  =================

The full-load targets are 16.22 mW at 115 MHz and 17.63 mW at 125 MHz (the
same scaled by 8.695 / 8.0). Power figures are standard-cell power at the slow
corner on the routed netlist with extracted parasitics (``make check-power``
and ``make power-at-period``). The five-tap IR figure is the worst of both
phases (``make check-ir-taps``), 0.88% and 0.95% at 1.25 times full load. The
read point's failing case runs at both periods (``make
check-read-point-fails``): with ``m_box_tdata[42]`` made 3.6 ns later the
timed workload run fails, and with it 2.6 ns (8.695 ns) or 2.0 ns (8.0 ns)
later it passes.

Worst internal paths at 8.0 ns
------------------------------

``make report-paths``, part of the release run, lists the 20 worst
register-to-register paths in func at the slow corner on the final layout,
then the worst of each unit not among them. Its timing reads the kit's
Liberty, which gives 0.03 to 0.2 ns less than sign-off's on the same path.

==========  ============  ========  ========================================  ========================================
path        slack         unit      start and end                             what limits it
==========  ============  ========  ========================================  ========================================
1, 16       +0.598,       moments   ``u_labeler.hold`` to                     24 levels (4.97 ns) and five buffers
            +0.642 ns               ``u_moments.product_a_high[21]``,         (1.18 ns) of the coordinate multiply's
                                    ``[22]``                                  operand fanout
2           +0.627 ns     binner    ``u_ingress.beat_data[0]`` to             32 levels, of which a 15-stage adder
                                    ``u_binner.point[20]``                    chain (3.08 ns) of the range
                                                                              quantization
3, 5 to 15  +0.633 to     moments   ``u_moments.u_slice0`` macro ``A_DOUT``   the macro's clock-to-output, 6.77 to
            +0.642 ns               to its ``read_data`` register, 12 bits    6.78 ns
4           +0.633 ns     moments   ``u_moments.token[6]`` to                 31 levels, a 7-stage adder chain (1.34
                                    ``product_a_low[22]``                     ns) and five buffers (0.72 ns)
17 to 20    +0.657 to     binner    ``u_binner.u_bank4`` macro ``A_DOUT`` to  the macro's clock-to-output, 6.78 ns
            +0.659 ns               its ``read_data`` register, 4 bits
next        +0.684 ns     boxer     ``u_multiplier.final_step`` to            33 levels and a 6-stage adder chain
                                    ``product[61]``
next        +0.916 ns     labeler   ``u_eq_table`` macro ``A_DOUT[1]`` to     the macro's clock-to-output, 6.60 ns
                                    ``read_data[1]``
next        +2.049 ns     ingress   ``read_binary[0]`` to ``beat_valid``      15 levels (4.18 ns)
==========  ============  ========  ========================================  ========================================

No path of the moment loop (``write_entry``) is among them. The SRAM reads
keep +0.63 ns or more: every read register stands within 23.4 um of its
macro's pin, and no macro is clocked after its read registers (the worst
margin is +0.113 ns at slow and +0.054 ns at fast, ``make check-clocks``).

Cells by class
--------------

From the flow's stage logs. Spare cells are the 84 clusters, with a high tie
each from release 2.0 on.

============  ===========  ===========  ===========  ===========  ===========  ===========
class         1.3 placed   2.0 placed   1.3 cts      2.0 cts      1.3 final    2.0 final
============  ===========  ===========  ===========  ===========  ===========  ===========
tie           1,279        1,280        1,279        1,280        1,279        1,280
hold          12           10           1,319        1,368        1,550        1,495
clock gate    878          890          878          890          878          890
buffer        3,518        3,384        5,114        5,044        5,469        5,331
flop          6,968        7,004        6,968        7,004        6,968        7,004
logic         20,054       20,207       20,248       20,312       20,255       20,317
spare         1,428        1,512        1,428        1,512        1,428        1,512
total         34,137       34,287       37,234       37,410       37,827       37,829
============  ===========  ===========  ===========  ===========  ===========  ===========

Release 2.0 has 36 more flip-flops, most of them the sequence number's four
and the moment loop's 32 operand select copies, and 12 more clock gates, 11 of
them on the skid buffer's output registers.

What failed on the way
----------------------

The first release run, ``make signoff`` on a fresh clone of commit ae5da2e
(4,968 s), gave SIGNOFF PASS at both levels (setup +1.321 and +0.626 ns, hold
+0.061 ns, full load with delays 15.783 and 17.105 mW), but its port check
failed. Three stream ports reached a register over the 200 um of routed wire
that the specification allows:

.. code-block:: text

   port check: s_pt_tdata[50] input, 4 registers, farthest 65.2 um, wire 201.5 um, setup 4.576 / 5.492 ns, hold 0.603 / 0.203 ns at slow / fast, arrival 2.618 to 2.670 ns; 1 over 200 um of wire
   port check: m_box_tdata[44] output, 1 register, farthest 53.7 um, wire 212.2 um, setup 1.387 / 2.592 ns, hold 0.879 / 0.169 ns at slow / fast, arrival 2.561 ns; 1 over 200 um of wire
   port check: m_box_tready input, 67 registers, farthest 89.8 um, wire 312.5 um, setup 0.651 / 2.548 ns, hold 0.627 / 0.224 ns at slow / fast, arrival 2.560 to 2.572 ns; 59 over 200 um of wire

The neighbour clock on ``m_box_tready`` had kept the skid buffer's output
registers off their clock gates in synthesis, and the delay cells of the
other two stood off the line to their pins. The fix and its attempts are in
``runs/box_ready_fanout.rst``. In this release run every stream port passes:

.. code-block:: text

   port check: m_box_tready input, 13 registers, farthest 53.4 um, wire 160.1 um, setup 1.683 / 2.971 ns, hold 0.499 / 0.160 ns at slow / fast, arrival 2.107 to 2.413 ns
   port check: every stream port reaches its registers within 100 um and 200 um of routed wire, or by exception, table in build/checks/ports/ports.rst

The farthest stream register stands 88.0 um from its pin
(``s_pt_tdata[11]``), and the longest wire is 191.3 um
(``m_box_tdata[60]``). The fix cost 0.202 ns of setup slack at 8.695 ns and
gave 0.007 ns at 8.0 ns, and it raised the full load with delays by 0.212 mW
at 8.695 ns and 0.226 mW at 8.0 ns. Both stay within their targets.

Open
----

Nothing stands in ``signoff/pending``. Other weaknesses are listed in the
README. Among them, the lookahead adder's
mutant that drops the carried part of a group generate survives the locked
testbench and is caught by the adder's unit bench alone.

Not run
-------

The kit's density rules, because the block has no metal fill. The late-change
procedure's netlist edit, route and splice, because release 2.0 has no late
change yet; its base-digest and held-layer checks ran on their damaged inputs
(``make check-base-fails``, ``make check-held-layers-fails``), and ``make
check-base`` passes on the release run's build.
The explicit clock gate on the box stream's output registers was tried outside
the sources only. The placement attempts of ``runs/box_ready_fanout.rst``
before the last had no whole sign-off run.
