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

Each change below is an estimate from the split, not a measured result. A
saving in both windows lowers the ratio less than one in binning alone,
because the ratio's denominator falls too. The lines are those of the release
1.0 RTL and flow.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - table line
     - change
     - binning mW
     - workload mW
     - ratio alone
   * - ingress
     - ``rtl/ogc_ingress.sv`` 392-398: give ``beat_data``, ``beat_kind`` and
       ``beat_end`` a gate of their own (``ogc_clock_gate``, as the entry
       gates at 244-249) opened by ``pop & head_keep``, because synthesis
       keeps this enable as a multiplexer; the 59 registers are now clocked
       in every cycle of the core gate
     - 0.10
     - 0.24
     - 34.14%
   * - ingress
     - ``rtl/ogc_ingress.sv`` 169-175: one explicit gate per capture side in
       place of the 22 inferred ones, opened by
       ``tready & s_pt_tvalid & (capture_side == h)``; the 20 gates less are
       0.075 mW in binning, and ``s_pt_tvalid`` stops the idle loads (about
       0.44 mW of idle)
     - 0.075
     - 0
     - 33.79%
   * - ingress FIFO
     - ``rtl/ogc_ingress.sv`` 155-175 and 254: four capture registers chosen
       by ``write_binary[1:0]`` and ``entry <= in_beat[i % 4]``, so the
       entries' D pins follow every fourth beat; half of the 0.244 mW data
       part, less about 0.06 mW for the doubled capture D pins on the port
     - 0.06
     - 0
     - 33.88%
   * - binner, slices
     - ``rtl/ogc_binner.sv`` 233 and 243-250: a copy of ``access_word`` and of the
       update fields per slice, held at zero unless that slice has a
       request; the 300 binner cells whose loads lie in several units take
       0.209 mW, and the slices' address D pins 0.081 mW in each window
     - 0.15
     - 0.07
     - 33.47%
   * - slices
     - ``rtl/ogc_grid_slice.sv`` 84-92 and 107-113 and
       ``rtl/ogc_sram_512x64.sv`` 47-51: explicit gates for the write word
       (one per half), the address and the read capture, four per slice in
       place of 25 inferred ones; the 200 inferred gates take 0.152 mW in
       binning and 0.118 mW at full load, the 418 buffers below them are not
       counted
     - 0.13
     - 0.10
     - 33.66%
   * - labeler
     - ``rtl/ogc_labeler.sv`` 169-176: the upper 16 bits of ``stamp`` behind
       a gate opened by ``&stamp[7:0]`` and reset; their clock pins take
       0.060 mW in every window
     - 0.056
     - 0.056
     - 34.03%
   * - binner
     - ``flow/cts.tcl`` 6-17 and ``clock_skew_aim`` in ``flow/settings.tcl``
       75: the binner's root gate is moved to the centre line, and 31 of the
       65 buffers below it drive one buffer each (0.132 mW); placing the gate
       at its sinks or a looser skew aim removes up to that much
     - up to 0.13
     - up to 0.13
     - 33.72%
   * - top clock trunk
     - ``clock_buffers`` and ``clock_root_buffer`` in ``flow/settings.tcl``
       72-73: the 259 ``sg13g2_buf_16`` of the tree take 0.43 mW of internal
       power in binning and 0.99 mW at full load; ``sg13g2_buf_8`` at most
       would halve that, subject to skew and insertion
     - up to 0.2
     - up to 0.5
     - 34.07%
   * - top
     - ``delay_root`` in ``flow/cts.tcl`` 29-64 with ``clock_latency_aim``
       and ``clock_delay_cells`` in ``flow/settings.tcl`` 76-77: the three
       root delay cells toggle in every window (0.040 mW), and the aim could
       be met by the port budgets instead
     - 0.04
     - 0.04
     - 34.09%

The six RTL changes together come to about 0.57 mW in binning and 0.47 mW at
full load, which would bring the ratio to about 31.6% if the estimates hold.
With the binner's tree as well it would be about 31.0%.

Two more changes save power but raise the ratio or leave it alone, so they are
listed apart. ``rtl/ogc_ingress.sv`` 323 keeps the core side clocked while a
beat waits, through ``beat_valid`` in ``core_enable``. That costs the whole
full-load window (0.163 mW of tree and 0.27 mW of clock pins) and nothing that
binning could lose, since the FIFO is never empty there. Line 146 keeps
``u_ingress.u_fe_gate`` open whenever ``tready`` is high, which is all of idle
(0.154 mW of tree).

Not done
--------

No RTL, constraint or flow file was changed, and no layout was built, so every
saving above is an estimate that a rebuilt layout and ``make check-power``
must confirm. The estimates for new explicit gates count the gate cells only.
The buffers that the tree builder puts below them are not predicted. The split
was run on the release 1.0 layout only. The per-instance report gives seven
significant digits, which the 0.1% bound covers with room. The 302 cells that
go by their nearest loads, and the 2,256 scan-path cells given to top, follow
rules of this script that no other check compares with.

``make power-split-fails`` gives the idle SAIF as the binning window's and a
damaged line in the last run's per-instance report. Both fail as they should:

.. code-block:: text

   power split: binning: the split adds up to 1.4292 mW, -74.015% off the power check's 5.5000 mW (limit 0.1%)
   power split: FAIL, 1 faults
   power split: FAIL, unparsed line 20 of .../damaged/binning.cells.rpt: 7.122493e-06 1.574304e-05 3.372798e-09 2.286890e-05 and more
   the power split failed the wrong window and the damaged report as it should
