Power recovery, release 2.1
===========================

Release 2.0 met every power target with little room at full load: with
delays, 15.995 mW against 16.22 mW at 115 MHz and 17.331 mW against 17.63 mW
at 125 MHz. Release 2.1 is a new base layout of the same RTL, outline, pins,
testbench and power windows that spends about 10% less standard-cell power at
full load at both grades, and less in the idle and binning windows too. The
saving comes from one cause read from the power split, the clock tree's
leaves, and holds in the moment unit's busy cycles as well as in its idle
ones.

Where release 2.0's power goes
------------------------------

``runs/power_split_2_0.rst`` splits release 2.0 (commit eedbb3c, final DEF
sha256 9ee876a2...a434) by unit, kind and net, on both activities at both
grades, and on its placed and clock-tree databases rebuilt from the same
commit. It was made before any layout run of this release. At full load,
115 MHz, zero-delay, the clock network carries 11.03 of 15.29 mW: clock
buffers 5.03 mW, clock gates 2.27 mW, flop clock pins 3.68 mW and the root
delay cells 0.06 mW. The five largest groups and their causes:

====  =================================================  =====  ============================================
rank  group                                              mW     cause shown by the split
====  =================================================  =====  ============================================
1     registers ``u_labeler.u_line_buffer.entry``        1.992  960 flops clocked at 49.4% duty, outputs
                                                                toggling once in sixteen cycles
2     clock branch of ``u_labeler.u_line_buffer.entry``  1.747  159 gates and one ``sg13g2_buf_8`` behind
                                                                each
3     clock branch ``u_labeler.u_root_gate``             1.281  101 buffers clocked on every edge
4     clock branch ``u_moments.u_root_gate``             1.116  105 buffers clocked on every edge
5     registers ``u_moments.write_entry``                0.372  256 flops under 43 gates at 22.2% duty
====  =================================================  =====  ============================================

Across the block, 600 of the 825 inferred clock gates drive four to eight
registers through one ``sg13g2_buf_8`` of their own: the tree's leaves aimed
at a slew that a gate cannot give with six loads, so every gate got a buffer
and the branches above the gates were built for the buffers' input load.
These leaf buffers alone drew about 1.65 mW at full load.

The other kinds do not hold a saving of this size. The 1,494 delay cells draw
0.035 mW: 1,230 of them sit on SRAM inputs for hold at the fast corner and
switch only with a write, and none sits on a scan-only path that toggles in
every functional cycle (54 end at scan data pins and draw 0.001 mW). The
buffers off the clock network draw 0.665 mW, 0.545 mW of it setup repair on
logic inputs. Glitches (timed less zero-delay) add 0.705 mW at 115 MHz, 0.572
mW of it in the moment unit's arithmetic, which only an RTL change would
reduce.

``runs/moment_cycles_2_0.rst`` splits the full-load window into the moment
unit's busy cycles (6,584) and idle cycles (9,944). With delays at 115 MHz the
moment unit draws 7.145 mW in a busy cycle and 4.917 mW in an idle one.

Spread between start seeds
--------------------------

The timed runs start from a random register state. Release 2.0's power check
was run again with the timed start seed 2 in place of 1
(``scripts/power_ratios.py --timed-start-seed 2``; zero-delay runs unchanged):

============================  ==========  ==========  =========
window, with delays           seed 1      seed 2      spread
============================  ==========  ==========  =========
full load, 115 MHz            15.995 mW   15.995 mW   0.001%
full load, 125 MHz            17.331 mW   17.331 mW   0.001%
idle, 115 MHz                 0.720 mW    0.707 mW    1.8%
idle, 125 MHz                 0.728 mW    0.713 mW    2.0%
binning, 115 MHz              4.583 mW    4.571 mW    0.3%
binning, 125 MHz              4.899 mW    4.886 mW    0.3%
============================  ==========  ==========  =========

The idle window is short and starts close to reset, so its start state
weighs more.

First attempt: the clock tree's leaves
--------------------------------------

Cause: the buffer behind every gate and the branches built for them (groups
2 to 4 above). Fix: the constraints limit the slew at every clock pin to
0.3 ns (``set_max_transition 0.3 -clock_path [all_clocks]`` in
``constraints/margins.sdc``, measured by ``make check-clocks`` in every mode at
both corners). The tree's leaves then aim at about 0.19 ns at slow instead of
the library's 0.09 ns, and a gate drives its registers directly.

Judged at the tree stage against release 2.0's rebuilt tree-stage database,
both on their own zero-delay activity with placement parasitics, full load
fell from 13.966 to 12.451 mW (clock buffers 3.706 to 2.012 mW, clock gates
2.242 to 2.403 mW). The placed databases differ by 0.2% (10.088 and 10.107
mW), as expected, since the change acts on the tree. The first routed layout
gave 14.385 mW at 115 MHz and 15.592 mW at 125 MHz with delays.

The new tree broke four of the block's own rules or bars, each fixed in the
flow before the release layout:

- A moment slice was clocked 0.013 ns after one of its read registers, which
  takes that time from the read. After the tree, a buffer now goes on the
  clock net of any read registers clocked less than 0.08 ns after their macro
  at slow (14 nets).
- ``s_pt_tvalid``'s fourth capture gate moved 57 um toward its registers,
  because a gate with no buffer behind it became the cell that the tree
  builder centres on its sinks, and it reached 102 um from the pin. The
  stream registers' gates are now held in place on both sides.
- Hold into the SRAMs fell to +0.036 ns at fast. The ECO stage now repairs the
  routed layout up to a 0.05 ns floor and stops if hold stays below it. A
  first version repaired to 0.07 ns and put 792 buffers on port paths, taking
  three box outputs to 241 um of wire; at 0.05 ns its cells on the box outputs
  were still legalized off the line from pin to register (``m_box_tdata[42]``
  at 290 um). The repair now adds no cell on the nets of the stream ports'
  chains, and the longest stream wire is 163.0 um.
- The clk_fe root delay cell at the pin drove the 600 um trunk wire at
  1.142 ns at slow, over the new limit, and the clock check missed it because
  it read only the cells' own clock pins. It now reads every pin of the clock
  network, and a ``sg13g2_buf_8`` drives each trunk (0.147 ns). The root delay
  cells stay and still bring the registers' mean arrival to about 2.5 ns at
  slow; clk_fe's insertion fell from 2.925 to 2.641 ns.

A tighter limit of 0.22 ns at slow, derived from sign-off's 150 ps at the
registers' clock pins at the typical corner, was tried on the same flow: full
load with delays at 115 MHz rose to 15.298 mW, over the goal, and the tree
missed its own limit at one gate (0.230 ns). The limit stays at 0.3 ns, and
sign-off reads 135.4 ps at typical.

Second attempt: fewer inferred gates
------------------------------------

Cause: the line buffer's 960 registers share one enable but sit under 161
gates (group 1 and 2), so the branch above them runs on every edge. A
synthesis setting that allows up to 64 bits behind one gate cut the inferred
gates from 825 to 619, though the line buffer still got 120 gates of eight
bits. On top of the first attempt, the routed layout gave 14.162 mW at full
load at 115 MHz with delays, 1.5% below the first attempt, but idle rose from
0.591 to 0.644 mW and binning from 4.273 to 4.312 mW (binning ratio 30.45%
against 29.71%), since the larger groups need buffers behind their gates
again. It was not taken. The 125 MHz grade was not run on it.

The line buffer itself (group 1, shifted as a whole every other cycle) is the
largest consumer left. Its remedy is an RTL change (a circular buffer with
one write and three read pointers), which this release does not make.

Release 2.1's figures
---------------------

Standard-cell power at the slow corner on the routed netlist with extracted
parasitics, release 2.0 (its release run) against release 2.1 (its release
run at d616b88, ``make check-power`` and ``make power-at-period``):

=======================  ========  ========  ========  ========  =======  =======
window                   2.0, 115  2.1, 115  2.0, 125  2.1, 125  change   change
=======================  ========  ========  ========  ========  =======  =======
full load, zero-delay    15.290    13.709    16.563    14.854    -10.3%   -10.3%
full load, with delays   15.995    14.382    17.331    15.586    -10.1%   -10.1%
idle, zero-delay         0.704     0.592     0.710     0.598     -15.9%   -15.8%
idle, with delays        0.720     0.600     0.728     0.607     -16.7%   -16.6%
binning, zero-delay      4.256     4.031     4.544     4.308     -5.3%    -5.2%
binning, with delays     4.583     4.356     4.899     4.661     -5.0%    -4.9%
=======================  ========  ========  ========  ========  =======  =======

The goal (15.20 mW at 115 MHz and 16.46 mW at 125 MHz with delays) is met
with 0.82 and 0.87 mW to spare, and the saving lies far above the start
seeds' spread at full load. The binning ratio rises from 28.65% to 30.29%
with delays at 115 MHz, inside 31.5%. At the tree stage the saving reads
10.7% (13.966 to 12.466 mW), and at placement the two releases differ by
0.2%.

By kind, full load, 115 MHz, with delays, mW:

==========================  ======  ======
kind                        2.0     2.1
==========================  ======  ======
clock buffers               5.029   3.169
root delay cells            0.056   0.014
clock gates                 2.297   2.606
flop clock pins             3.677   3.677
flop data                   2.356   2.331
SRAM-interface registers    0.601   0.603
logic                       1.268   1.243
buffers                     0.675   0.697
delay cells                 0.035   0.041
total                       15.995  14.382
==========================  ======  ======

The clock gates now drive their registers' clock pins and wires themselves,
so their share rises by 0.31 mW while the clock buffers fall by 1.86 mW. The
root delay cells fell because a buffer drives each trunk, with two delay
cells per clock in place of six; the registers' mean arrival stays near
2.5 ns. Glitches (timed less zero-delay) fell from 0.705 to 0.673 mW.

Busy and idle cycles of the moment unit
---------------------------------------

``make moment-cycles``, with delays, mW:

=========================================  ======  ======  ======  ======
figure                                     2.0     2.1     2.0     2.1
                                           115     115     125     125
=========================================  ======  ======  ======  ======
moment unit, busy cycle                    7.145   6.515   7.765   7.080
moment unit, idle cycle                    4.917   4.507   5.343   4.898
rest of the block, busy cycle              10.311  9.178   11.155  9.932
rest of the block, idle cycle              10.111  9.007   10.937  9.745
full load, moment unit busy every cycle    17.335  15.590  18.789  16.899
=========================================  ======  ======  ======  ======

At 115 MHz the moment unit saves 0.630 mW in a busy cycle and 0.410 mW in
an idle one, and the rest of the block 1.133 and 1.104 mW, so the saving is
not confined to the cycles in which the moment slices are idle. The part
that only idle cycles give, the moment unit's idle-cycle saving beyond its
busy-cycle one, is none. Counted through the estimate with the moment unit's
standard cells busy in every cycle, the saving is 10.1% at both grades, and
at 15.590 and 16.899 mW that estimate now lies below the full-load targets,
where release 2.0's lay above them.

What was not run
----------------

The second attempt was measured at 115 MHz only, and on the first attempt's
layout before its three follow-up fixes. The seeds' spread was measured on
release 2.0 only. No RTL change was tried.
