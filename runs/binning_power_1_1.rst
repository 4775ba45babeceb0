Binning power by unit and kind
==============================

Release 1.0 spends 5.50 mW of standard-cell power in the binning window,
34.26% of the 16.06 mW at full load (limit 35%). The next release aims at
31.5%, which needs about 0.44 mW less in binning if full load stays as it is,
or 0.44 mW plus 0.315 times whatever full load loses. The power check's group
report puts 2.42 mW of binning in the clock network, 2.14 mW in sequential
cells and 0.94 mW in combinational logic. This record splits the same figures
by unit and by kind of cell, names the largest consumers and lists the changes
that they call for.

Method
------

``make power-split`` runs ``scripts/power_split.py`` on the release 1.0
layout (``10_final.def`` and ``10_final.spef``) and the power check's three
window SAIFs of that release. Its OpenROAD part sources the power check's own
report script, so libraries, the slow corner (1.08 V, 125 C), constraints,
parasitics and activity are those of the check, and then reports the power of
every cell with ``report_power -instances``. A second report covers the flops
alone, with every pin but the clock set to zero toggle density at the duty
that the SAIF gives it. That report is the flops' clock-pin part. The
difference to the first is the data part: the internal power of the D and
scan pins and of the output, and the switching power of the Q net. Because
the duty is kept, state-dependent leakage and the conditions of the clock
pin's power tables stay as they were, and the script checks that every flop's
leakage is unchanged. The net of a clock pin is switched by the buffer that
drives it, so that power is in the clock-tree kinds.

Cells are given to a unit as follows:

==========================  ===================================================
cells                       unit
==========================  ===================================================
registers, clock gates and  by name: ``u_ingress.g_entry[*]`` is the ingress
macros of the RTL           FIFO, ``u_binner.u_bankN`` is slice N, other
                            ``u_<unit>`` prefixes their unit, the rest top
clock buffers               traced from the clock ports: the unit of the
                            sinks below the buffer; a buffer that feeds several
                            units takes the unit of the named gate above it
                            (the binner's, for its slices), else it is top
                            clock trunk
inferred clock gates        the unit of the sinks below them
root delay cells            top (``clk_core_root_delay*``,
                            ``clk_fe_root_delay*``, the cells that the clock
                            tree step adds at each root)
port and scan-in buffers    top
other combinational cells   the unit of the registers, macros, gate enables
                            and output ports in the fan-out cone, if there is
                            one; top if the cone reaches only scan pins; else
                            the one unit of the fan-in cone; else the unit
                            held by most of the nearest resolved loads
==========================  ===================================================

Of the 27,078 combinational cells, 23,842 go by fan-out, 536 by fan-in,
2,256 are on the scan path only, 142 are port buffers and 302 go by their
nearest loads.

A register is an SRAM-interface register if its output reaches only macro
input pins (its own D and the scan path aside), or if its D cone holds a
macro output and no other source than its own Q and one load enable. That
gives 1,473 registers: the slices' write word, address and read capture, and
the labeler's and the moments unit's macro ports. Their whole power is shown
in that kind.

The script fails on any report line that it cannot parse, on a cell of the
layout without a power line, on a moved leakage, and if the split is more
than 0.1% off the power check's standard-cell total. Macros are left out, as
in the power check.

Binning window
--------------

``make power-split`` on the release 1.0 files, mW at the slow corner. The
kind columns and the binning column are the binning window, and the idle and
workload columns are the unit totals of those windows.

===============  =====  =====  =====  ======  =======  =====  =======  =======  =====  ========
unit             tree   root   gates  ff clk  ff data  comb   sram if  binning  idle   workload
===============  =====  =====  =====  ======  =======  =====  =======  =======  =====  ========
ingress          0.527  0      0.136  0.500   0.290    0.250  0        1.703    0.880  0.692
ingress FIFO     0.113  0      0.024  0.107   0.244    0.021  0        0.509    0.042  0.005
binner           0.710  0      0.134  0.202   0.184    0.316  0        1.546    0.023  1.058
slice 0          0.057  0      0.037  0.004   0.009    0.065  0.062    0.233    0.001  0.146
slice 1          0      0      0.001  0       0.001    0.017  0.018    0.037    0.001  0.094
slice 2          0.089  0      0.054  0.004   0.012    0.054  0.103    0.316    0.001  0.120
slice 3          0.002  0      0.003  0       0.001    0.019  0.021    0.047    0.001  0.095
slice 4          0.028  0      0.020  0.002   0.004    0.057  0.054    0.165    0.001  0.128
slice 5          0.030  0      0.022  0.002   0.004    0.031  0.057    0.146    0.001  0.105
slice 6          0.072  0      0.026  0.002   0.004    0.045  0.061    0.212    0.001  0.144
slice 7          0.007  0      0.005  0       0.001    0.015  0.018    0.046    0.001  0.128
labeler          0.040  0      0.002  0.091   0.037    0.017  0        0.187    0.186  7.909
moments          0.024  0      0.003  0.005   0        0.007  0.028    0.067    0.027  5.141
boxer            0.001  0      0.002  0.003   0        0.002  0        0.008    0.008  0.019
top              0      0.040  0      0.004   0        0.025  0        0.068    0.047  0.064
top clock trunk  0.209  0      0      0       0        0      0        0.209    0.209  0.209
binning          1.909  0.040  0.469  0.926   0.791    0.943  0.423    5.500
idle             0.713  0.040  0.100  0.485   0.055    0.031  0.005             1.429
workload         5.432  0.040  2.423  3.792   1.972    1.757  0.641                    16.056
===============  =====  =====  =====  ======  =======  =====  =======  =======  =====  ========

The split of each window is within 0.0002% of the power check (5.5000,
1.4292 and 16.0557 mW), and the three clock kinds add up to the check's Clock
group in every window (2.4172 mW in binning). The sequential group's 2.14 mW
is the flops' clock pins (0.93), their data (0.79) and the SRAM-interface
registers (0.42).

Largest consumers
-----------------

Instances are grouped into register banks by RTL name stem (the eight slices
together), clock branches (a gate with the buffers below it, down to the next
gates), the clock tree above all gates, and combinational logic by the stem
of its first loads. A gate's duty is the toggle count of its gated clock in
the binning SAIF against that of its root clock.

.. list-table::
   :header-rows: 1
   :widths: 32 9 9 50

   * - group
     - binning mW
     - workload mW
     - what keeps it switching
   * - clock branch of ``u_binner.u_root_gate``
     - 0.657
     - 0.659
     - root gate open 99.8%, since the enable holds it open while a frame has
       points; 65 buffers below it to 51 gates and 18 flops, 31 of them
       driving a single buffer
   * - ``u_ingress.g_entry.entry`` (976 flops)
     - 0.351
     - 0.003
     - 16 entry gates at 3.6% each; the data part (0.244 mW) is the D pins,
       which follow every beat captured for their parity
   * - ``u_ingress.beat_data`` (56 flops)
     - 0.260
     - 0.228
     - no gate of its own, clocked under ``u_ingress.u_core_gate`` at 100%;
       clock pins 0.187 mW, Q toggles 0.097 per cycle
   * - clock tree above all gates, top clock trunk
     - 0.209
     - 0.209
     - ungated, every root clock edge in every window
   * - ``u_ingress.in_beat`` (122 flops)
     - 0.184
     - 0
     - 22 inferred gates at 28.7% under ``u_ingress.u_fe_gate`` at 100%;
       clock pins 0.104 mW, data 0.080 mW
   * - clock branch of the ``in_beat`` gates
     - 0.174
     - 0
     - 22 gates of about six flops each, clocked every clk_fe cycle by the
       ingress gate; 23 buffers below them
   * - logic into the slices' write word
     - 0.171
     - 0
     - 251 binner cells whose first loads are the slices' write word
       registers, mostly the update fields to all eight slices; outputs
       toggle 0.067 per cycle
   * - clock branch of the slice gates
     - 0.166
     - 0.207
     - eight slice gates at 0% to 31.7%, 120 buffers below them to the
       inferred gates of the slices
   * - ``u_binner.u_bank*.macro_data`` (512 flops)
     - 0.165
     - 0.098
     - 96 inferred gates at 0% to 15.8%; clock pins 0.082 mW, data 0.082 mW
   * - clock branch of ``u_ingress.u_core_gate``
     - 0.163
     - 0.163
     - core gate open 100%, because ``beat_valid`` is in its enable and a
       beat is waiting through both windows; 19 buffers

In idle, 0.880 of the 1.429 mW is the ingress: ``s_pt_tready`` stays high, so
``u_ingress.u_fe_gate`` stays open and one capture register loads the
unchanged port data in every clk_fe cycle.

Changes
-------

Each change below names the line of the tables above that called for it. The
figures of a change alone are zero-delay ``make check-power`` on a layout of
that change over release 1.0, and the layouts move the untouched units by 0.05
to 0.25 mW between builds, so each change was judged by its own rows of the
split.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - line
     - change
     - alone, binning / full load
   * - clock branch of ``u_binner.u_root_gate``; the tree kind
     - The tree builder had moved every unit gate to the middle of its sinks
       in release 1.0, so the binner's branch ran at full duty to all eight
       banks. The unit gates are now held firm on the centre line and the slice
       gates stand beside the binner's gate (``flow/cts.tcl``)
     - 5.16 / 15.63 mW, 33.02%
   * - top clock trunk; 259 ``sg13g2_buf_16`` in the tree
     - tree buffers up to ``sg13g2_buf_8`` (``flow/settings.tcl``)
     - 5.28 / 15.75 mW alone, and within the line above
   * - binner; logic into the slices' write word
     - explicit point, update, frame and read gates below the binner's root
       gate in place of 51 inferred ones, and each slice's access word and
       update fields held at zero outside its own accesses
     - 5.02 mW, 31.71%
   * - slices
     - a gate for each half of the write word and one for the address, in
       place of 14 inferred gates per slice
     - 4.92 mW, 31.33%
   * - labeler (the stamp's clock pins)
     - stamp bits 23:8 behind a gate opened by the lower byte's carry
     - 4.87 mW, 31.52%
   * - ``u_ingress.beat_data``; ``in_beat`` and its gates; ingress FIFO;
       the idle paragraph
     - a gate for the beat register opened by a kept pop; one gate for each
       of four capture registers, opened by an accepted beat for its slot, so
       each FIFO entry's data pins follow every fourth beat; the fe root gate
       closed while a ready stream carries no beat
     - 5.11 / 15.43 mW, 33.14%; idle 0.73 mW

Two settings of the tree were tried on the first change and not kept: a skew
aim of 0.4 ns (33.11%, with 0.501 ns of skew) and non-default rules on every
level of the tree (33.06%, with 262 antenna violations after routing). Masking
the unused low bits of a point's height at capture saved about 0.05 mW but was
left out, because the interface gives the beat to the binner as received.

Results
-------

All changes together, at commit 9ff25c4, ``make final`` and ``make
check-power`` (both activities). The timed activity simulates the routed
netlist with the slow corner's delays from the extracted layout.

==========================  ==========  ==========  ==========  ==========  ======
figure                      1.0 zero    1.0 timed   1.1 zero    1.1 timed   target
==========================  ==========  ==========  ==========  ==========  ======
full load                   16.056 mW   16.887 mW   14.888 mW   15.720 mW   16.22
idle                        1.429 mW    1.440 mW    0.612 mW    0.627 mW    1.48
binning                     5.500 mW    5.854 mW    4.097 mW    4.380 mW
idle / full load            8.90%       8.52%       4.11%       3.99%       15%
binning / full load         34.26%      34.67%      27.52%      27.86%      31.5%
==========================  ==========  ==========  ==========  ==========  ======

The timed runs toggle 1.10 times as often as the zero-delay ones in the
binning window and at full load, and 1.04 times in idle. Their bench lines and
windows are those of the zero-delay runs, and no pin is unknown in a window.

Binning window of 1.1 by unit and kind (``make power-split``, zero-delay),
mW:

===============  =====  =====  =====  ======  =======  =====  =======  =======
unit             tree   root   gates  ff clk  ff data  comb   sram if  binning
===============  =====  =====  =====  ======  =======  =====  =======  =======
ingress          0.494  0      0.054  0.469   0.321    0.215  0        1.553
ingress FIFO     0.100  0      0.023  0.107   0.151    0.005  0        0.385
binner           0.234  0      0.031  0.160   0.138    0.158  0        0.722
slices 0 to 7    0.255  0      0.104  0.014   0.033    0.303  0.299    1.012
labeler          0.050  0      0.003  0.031   0.044    0.019  0        0.148
moments          0.006  0      0.003  0.005   0.001    0.008  0.028    0.052
boxer            0.001  0      0.002  0.003   0.001    0.002  0        0.008
top              0.012  0.052  0      0.004   0        0.039  0        0.108
top clock trunk  0.109  0      0      0       0        0      0        0.109
all              1.261  0.052  0.221  0.793   0.691    0.750  0.329    4.097
===============  =====  =====  =====  ======  =======  =====  =======  =======

The binner's clock branch fell from 0.657 to 0.129 mW, the ingress and its
FIFO from 2.21 to 1.94 mW, and the ungated trunk from 0.209 to 0.109 mW. The
largest consumers are now the FIFO entries (0.257 mW, their data pins), the
four capture registers (0.234 mW) and the beat register (0.161 mW, open in
half the cycles), all of which carry one point every two cycles.

Sign-off
--------

The whole sign-off run on the layout of commit 9ff25c4 gave SIGNOFF PASS with
29 checks and renewed ``runs/signoff.csv``. Hold slack fell by 3 ps, from
+0.061 to +0.058 ns (func, fast), because the hold repair works to the same
margin on a changed tree. Setup slack is +0.880 ns against +0.890. An earlier
layout of the same changes, before the review's fix of the beat register, had
shown +0.222 ns on ``m_box_tready`` to the box skid buffer through four hold
delay cells, so that input path is the one to watch. The placed cells fell
from 37,503 to 36,343, and the fe scan chain grew from 1,138 to 1,254 flops
with the capture registers.

Not run
-------

The split of the timed activity was not run. The timed activity uses the
kit's cell models with notifiers at rest, and the SRAM models keep their own
1 ns hold limits, which the routed layout's macro inputs miss in the
simulation while sign-off's Liberty timing meets them.
