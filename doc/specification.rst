Arendal-OGC specification
=========================

Arendal-OGC bins one lidar revolution into a polar occupancy grid, labels the
connected occupied cells in one pass, accumulates the moments of every label
and sends one oriented box per object. It is one flat block, ``arendal_ogc``,
in IHP SG13G2, with the core at 115 MHz or, in the faster speed grade, 125 MHz,
and the point input on the front-end's 100 MHz clock. What is seen at the ports is given in the interface document
(Arendal-OGC interface); this document gives the implementation.

Units
-----

================  =============  ===============================================
unit              instance       function
================  =============  ===============================================
ingress           ``u_ingress``  AXI4-Stream slave, dual-clock FIFO of 16 beats
                                 with Gray pointers, reset handshake, beat
                                 decode, configuration registers
binner            ``u_binner``   quantization, read-modify-write of the cell,
                                 eight grid bank slices with forwarding, grid
                                 clear, frame hand-off; serves the labeler's
                                 grid reads and clears
labeler           ``u_labeler``  ring scan at one cell every two cycles, line
                                 buffer, label choice, seam, merges,
                                 equivalence table
moment            ``u_moments``  cell coordinates from the trig table, 256-bit
accumulator                      read-modify-write with forwarding, merge fold
box extractor     ``u_boxer``    divider, CORDIC, square root, box stream
                                 master with a skid buffer, status record
================  =============  ===============================================

Every unit clocks its logic through one root clock gate (``u_root_gate``; the
ingress has ``u_fe_gate`` and ``u_core_gate``), instantiated through
``ogc_clock_gate``. Its enable holds the unit's activity or-ed with the
registered reset of its domain, so that a synchronous reset reaches every
flip-flop behind a closed gate. Its test enable is ``scan_mode``. Synthesis
infers the finer gates below from register enables. Where it would keep a load
enable as a multiplexer, or where one gate serves a group of registers better
than many inferred ones, the RTL has explicit gates, each opened by the load of
its registers or by reset:

==================================  ================  ================================================
gate                                below             opened by
==================================  ================  ================================================
``g_capture[h].u_capture_gate``     ``u_fe_gate``     an accepted beat for capture register ``h`` of
                                                      four, chosen by the two low bits of the write
                                                      slot
``g_entry[i].u_entry_gate``         ``u_fe_gate``     the write of FIFO entry ``i``
``u_beat_gate``                     ``u_core_gate``   a pop of a kept beat
``u_point_gate``                    binner root       a point taken
``u_update_gate``                   binner root       a point entering the update stage
``u_frame_gate``                    binner root       grid clear, frame close, drain, end of a
                                                      labeling scan, a frame's first or dropped
                                                      point, a carry of the stamp's lower 20 bits
``u_read_line_gate``                binner root       a labeler read in flight
``u_read_data_gate``                binner root       a labeler read's last stage
``u_bankN.u_slice_gate``            binner root       an access to bank ``N``, a pending macro request
                                                      or read capture
``g_half[h].u_word_gate``           slice gate        a load of half ``h`` of the write word
``u_address_gate``                  slice gate        an access to the bank
``u_stamp_gate``                    clk_core          the carry out of the stamp's lower byte
==================================  ================  ================================================

The ingress owns the first three gates, the binner the next six, each slice
the two below its slice gate, and the labeler the stamp gate. The FIFO entry
gates leave the fe reset out, because an entry that the core side may still
read must not change before the reset has crossed. The fe root gate opens for
a beat on the stream, the cycle after it, a change of ``s_pt_tready`` and the
reset handshake, so a ready stream without beats keeps it closed. The binner
drives each slice's access word and update fields only in a cycle that
addresses that slice, and zeros otherwise. The reset port registers, the
synchronizers and the lower byte of the labeler's 24-bit cycle stamp are the
only flip-flops on an ungated clock.

Unit connections
----------------

All connections are in the clk_core domain unless noted, and all are driven by
registers. ``rst_n`` is the registered ``rst_core_n`` from the top.

Ingress to binner:

=====================  ===  =====  =============================================
signal                 dir  width  meaning
=====================  ===  =====  =============================================
``beat_valid``         out  1      a decoded beat is offered
``beat_ready``         in   1      the binner takes it in this cycle
``beat_data``          out  64     the beat as received
``beat_kind``          out  2      0 point, 1 immediate configuration, 2
                                   deferred configuration, 3 end of frame
``beat_end``           out  1      the beat ends the frame
``fe_abandon``         out  1      one-cycle pulse: the clk_fe side was reset,
                                   abandon the open frame
=====================  ===  =====  =============================================

Reserved beat types and configuration beats to unused addresses are discarded
in the ingress and never offered. The configuration registers sit in the
ingress and are written in the cycle in which the binner takes the beat. Their
outputs are ``cfg_range_min``, ``cfg_ring_shift`` (binner), ``cfg_occ_min``
(labeler), ``cfg_rho_base``, ``cfg_rho_step`` (moments) and ``cfg_box_min``
(boxer). A trig entry beat gives the one-cycle strobe ``trig_write`` with
``trig_index[7:0]`` and ``trig_data[31:0]`` to the moment accumulator.

The binner takes a deferred configuration beat only when ``frame_ready``,
``labeler_busy`` and ``boxer_busy`` are all 0 and its own pipeline is empty.

Binner to labeler:

==========================  ===  =====  ========================================
signal                      dir  width  meaning
==========================  ===  =====  ========================================
``frame_ready``             out  1      a closed frame is in the grid, all its
                                        writes done
``scan_done``               in   1      one-cycle pulse: the grid has been read
                                        and cleared; binning may resume
``frame_bin_cycles``        out  20     held while ``frame_ready`` is 1
``frame_dropped_points``    out  16     held while ``frame_ready`` is 1
``frame_abandoned``         out  4      held while ``frame_ready`` is 1
``grid_rd_en``              in   1      read request
``grid_rd_bank``            in   3
``grid_rd_word``            in   9
``grid_rd_data``            out  64     valid ``GRID_RD_LATENCY`` (4) cycles
                                        after the request cycle
``grid_clr_en``             in   1      clearing write of a whole word
``grid_clr_bank``           in   3
``grid_clr_word``           in   9
==========================  ===  =====  ========================================

The labeler issues at most one read and one clear per two cycles, and never to
the same bank in one cycle. The binner gives its own accesses no slot while
``frame_ready`` is 1.

Labeler to box extractor:

========================  ===  =====  ==========================================
signal                    dir  width  meaning
========================  ===  =====  ==========================================
``labeler_busy``          out  1      from the start of a scan to the cycle
                                      after ``extract_start``
``boxer_busy``            in   1      from the cycle after ``extract_start`` to
                                      the cycle after the last status beat's
                                      transfer
``extract_start``         out  1      one-cycle pulse; the fields below are
                                      held from it to the next one
``label_count``           out  10     labels allocated, 0 to 512
``stat_unlabeled``        out  14
``stat_merges``           out  14
``stat_label_cycles``     out  18
``stat_label_start``      out  24
``stat_bin_cycles``       out  20     copied from the binner at scan start
``stat_dropped_points``   out  16     copied from the binner at scan start
``stat_abandoned``        out  4      copied from the binner at scan start
``eq_rd_en``              in   1      equivalence table read
``eq_rd_addr``            in   9
``eq_rd_data``            out  16     parent label in bits 8:0, valid
                                      ``TABLE_RD_LATENCY`` (3) cycles after the
                                      request cycle
========================  ===  =====  ==========================================

The labeler starts a scan when ``frame_ready`` is 1 and ``boxer_busy`` is 0.

Moment accumulator to box extractor:

=================  ===  =====  =================================================
signal             dir  width  meaning
=================  ===  =====  =================================================
``mom_rd_en``      in   1      entry read
``mom_rd_addr``    in   9
``mom_rd_data``    out  256    the entry, valid ``TABLE_RD_LATENCY`` (3) cycles
                               after the request cycle
=================  ===  =====  =================================================

The labeler and the moment accumulator are connected by a cell and merge
stream of their own (see Labeling pipeline).

Memories
--------

All are single-port IHP macros behind one wrapper each. A wrapper drives
``A_MEN`` only together with ``A_REN`` or ``A_WEN``, holds all three low while
``scan_mode`` is 1, ties ``A_DLY`` to 1, the bit mask high and the BIST port
off, and captures the read data in a register against the macro's pins. Its
inputs are driven by registers of the unit that owns it.

==================  =================================  =====  ==============================
memory              macro                              count  content
==================  =================================  =====  ==============================
grid bank           RM_IHPSG13_1P_512x64_c2_bm_bist    8      two 32-bit cells a word
equivalence table   RM_IHPSG13_1P_512x16_c2_bm_bist    1      parent label of each label
moment slice        RM_IHPSG13_1P_512x64_c2_bm_bist    4      one quarter of each entry
trig table          RM_IHPSG13_1P_256x32_c2_bm_bist    1      cosine and sine of each column
==================  =================================  =====  ==============================

The cell of column ``c`` in ring ``r`` is in bank ``c mod 8``, word
``r * AZ_COLS / 16 + c / 16``, half ``(c / 8) mod 2`` (half 0 in bits 31:0). A
cell holds its count in bits 7:0, minimum height in bits 19:8 and maximum
height in bits 31:20. A count of 0 marks an empty cell, whose heights are not
read.

The moment entry of a label is 256 bits at the label's address in all four
slices, slice ``k`` holding bits ``64k+63`` to ``64k``.

=========  ========  ============================================
bits       field     meaning
=========  ========  ============================================
23:0       ``N``     point count
63:24      ``Sx``    sum of n x, signed
103:64     ``Sy``    sum of n y, signed
143:104    ``Sxx``   sum of n x x, signed
183:144    ``Syy``   sum of n y y, signed
223:184    ``Sxy``   sum of n x y, signed
235:224    hmin      minimum height
247:236    hmax      maximum height
255:248    0
=========  ========  ============================================

Labeling pipeline
-----------------

A first update of a label is a write alone, so entries left by an earlier frame
or a reset are never read. The line buffer, the neighbor window and the saved
first-column labels hold roots only. When root b is merged into root a, every
valid copy of b among them is replaced by a in the same cycle, and the
equivalence table records a as b's parent. A pending moment write keeps its
own address. The box extractor therefore needs one lookup per label to find
the roots.

With the merge decision registered at edge D, the fold is written at D+5 when
the previous cell's pending update belongs to one of the two roots, since that
update is taken as its root's operand and only the other root is read. When
neither root's entry is pending, both are read, the second in the write slot
after the first, and the fold is written at D+6. An assertion in the RTL
checks every merge against the six-cycle limit.

Clocks, resets and modes
------------------------

============  ======================  ============================================
clock         period                  sinks
============  ======================  ============================================
clk_core      8.695 ns (115 MHz) or     everything but the FIFO write side
              8.0 ns (125 MHz)
clk_fe        10.0 ns (100 MHz)       FIFO write side and the point stream ports
shift         40 ns on both ports     scan chains
============  ======================  ============================================

==========  ==============  ============  =================================
mode        ``scan_mode``   ``scan_en``   clocks
==========  ==============  ============  =================================
func        0               0             8.695 or 8.0 ns, and 10 ns
capture     1               0             8.695 or 8.0 ns, and 10 ns
shift       1               1             40 ns on both
==========  ==============  ============  =================================

The block has two speed grades on one layout and one GDS: 115 MHz, sign-off
level ``arendal_ogc``, and 125 MHz, level ``arendal_ogc_125``. They differ in
the clk_core period alone. The constraints of both are the same mode files,
which take the period from ``CORE_PERIOD_NS`` (``constraints/period.sdc``):
the clock, the neighbor's virtual clock, the bound on the crossings (one
clk_core period) and the half-period budgets of the scan ports follow it. Each
level's sign-off configuration sets it for every mode, and the 125 MHz level
names its own design description (``design_125.json``), so that its testbench,
gate-level runs and power window run at 8.0 ns. The layout is synthesized,
placed, routed and repaired against 8.0 ns, and the 115 MHz grade differs from
it only in setup margin and in power.

The neighbors' clock trees are built to 3.0 ns, and both streams cross to
them without retiming. The port registers' clock arrival is therefore built
close to 3.0 ns, under the insertion cap, and port hold is checked against a
neighbor clock, in addition to the budgets counted from the block's own mean
arrival. The neighbor clock arrives at 3.0 ns at the slow corner and earlier
at the others by the ratio that this block's own tree shows: 2.0 ns at the
typical and 1.35 ns at the fast corner. A literal 3.0 ns at the fast corner
cannot be met together with the 4.3 ns output budget at the slow one, because
the box outputs need 1.83 ns of data path at fast and about 3.85 ns at slow.
Each clock root carries delay cells that raise the mean arrival to about 2.5 ns
at the slow corner, and outputs whose hold needs it get delay after their
register. Every reader of the mode files names the corner whose neighbor
arrival applies in ``SIGNOFF_ROLE``, and the files stop without it.
Synthesis names ``none`` and gets no neighbor clocks (see Floorplan).

The unit root gates stand on the die's north-south centre line, below the
clock pins, and are held there while the tree is built, because the tree
builder would otherwise move each gate to the middle of its sinks and run the
long branches from the pins ungated. The eight slice gates stand beside the
binner's root gate, so that the branches out to the banks lie behind them and
run only while their bank is addressed. The tree is built from
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, and a
``sg13g2_buf_8`` at each clock pin drives the trunk, with the root delay cells
between the pin and it.

The constraints limit the slew at every pin of the clock network to 0.3 ns
(``set_max_transition -clock_path`` in ``constraints/margins.sdc``), and
``make check-clocks`` reads it at every such pin in each mode at both corners.
The leaves are therefore built slower than the library's own pace, about
0.19 ns at slow, so that each inferred clock gate drives its four to eight
registers directly. In release 2.0 a ``sg13g2_buf_8`` stood behind almost every
gate, and the clock buffers drew a third of full load (see Power). The
registers' clock pins stay within sign-off's 150 ps at the typical corner,
which binds first.

A macro is never clocked after its read registers, because a read register
clocked early takes that time from the read, the block's longest path. After
the tree is built, a buffer goes on the clock net of any read registers
clocked less than 0.08 ns after their macro at the slow corner. The gates of
the stream registers are held in place while the tree is built, so that the
gates that ``s_pt_tvalid`` and ``m_box_tready`` enable stay near their pins.
The last stage repairs hold on the extracted layout where it is below 0.05 ns,
and stops if hold stays below that. Its repair adds no cell on the nets of a
stream port's chain of buffers and delay cells, though it may resize the cells
on them, because the cells that it would add there are placed off the line
from pin to register. Paths through the ports' logic are not held.

The testbench drives every input at the falling edge of its clock and reads
every output at the latest time that the interface allows. That time is the
neighbor's next rising edge, 3.0 ns after the port's at the slow corner, less
the output delay. The box stream (``m_box_tvalid``, ``m_box_tdata``,
``m_box_tlast``) is therefore read 1.3 ns before the next rising edge of
clk_core, and ``s_pt_tready`` 1.0 ns before the next rising edge of clk_fe.
A read belongs to the rising edge that follows it, so the testbench judges a
transfer on the values read before that edge and the inputs driven at the
falling edge before it. The falling edge lies inside every input budget at
both clk_core periods (8.695 ns and 8.0 ns). It is not used for outputs,
because the box stream's clock-to-output in the slow timing model of release
2.0's hand-off views at the least load (3.71 ns for ``m_box_tdata[51]`` to
4.19 ns for ``m_box_tdata[58]``, from the port's edge) leaves only 0.16 ns to
the half period at 8.695 ns and straddles it at 8.0 ns. The timed power runs simulate
the routed netlist with the slow corner's delays and must end with the
testbench's pass line, so an output that arrives after the neighbor's edge
less its output delay fails them. The output budgets of the constraints are
counted from the block's own mean arrival (about 2.5 ns at slow) and are
therefore 0.5 ns stricter than the read point. Sign-off's setup check holds
them, and the testbench is not a timing check.

Only clk_core and clk_fe reach flip-flops. Each is registered at its port by
an ungated flip-flop (``rst_n`` in the top, the clk_fe copy in the ingress).

Scan
----

Every flip-flop is a scan flip-flop. There are eight chains: chain 0 holds
every clk_fe flip-flop and chains 1 to 7 the clk_core flip-flops. They are
stitched by location after a first global placement. The clk_core flip-flops
are cut into seven strips of equal count from west to east, one a chain, so
chains 1 to 7 differ by one flip-flop at most, and the floorplan check holds
every chain to that. No chain ends on a synchronizer's first stage, and no
lockup latch is needed because no chain mixes the clocks. ``scan_en`` has its
own buffer tree. The layout builds and repairs it against the registers of
each clock at half that clock's period, and shift mode times it against its
20 ns budget at every scan enable pin (``make report-scan-enable``). In shift and capture mode ``scan_mode`` opens every clock
gate and switches every SRAM off. Unused spare flip-flops are on no chain (see
Spare cells). The stitching stage's log is the chain record that the scan
shift check holds the shifted lengths to. In the release run of release 2.2
(``make signoff`` at commit 14e3a7a):

==========  ===========  =========
chain       clock        flops
==========  ===========  =========
0           clk_fe       1254
1, 2, 4, 6  clk_core     821
3, 5, 7     clk_core     822
==========  ===========  =========

Floorplan
---------

The die is a 3:2 rectangle. Its area is set at RTL freeze so that macros and
placed standard cells take 52% of the core. The floorplan stage derives it from
the synthesized netlist, counting each flip-flop at the area of its scan twin.
At 96 columns (first placement record):

=============================  ==============
quantity                       value
=============================  ==============
macros                         1,896,027 um2
standard cells                 550,444 um2
scan twins, added              98,253 um2
core area at 52%               4,893,699 um2
die                            2,747.52 x 1,833.30 um
core                           2,716.80 x 1,803.06 um
=============================  ==============

The column count ``AZ_COLS`` was set to 96 after the first synthesis and
placement, because 96 gave the placed count nearest the planned 31,000 (32,753
against 34,411 at 128). The twelve 784.48 x 191.34 um
macros stand in four rows of three, with the rows paired back to back so that
every pin edge faces a logic region. The macros' pins are on their lower edge
in R0, and on the upper edge when mirrored (MX).

==============  ===========================================  ===========
row             macros, west to east                         orientation
==============  ===========================================  ===========
channel N       bank 0, 1, 2 slices; clock and reset entry
row 1           bank 0, bank 1, bank 2                       MX
row 2           bank 3, moment slice 0, moment slice 1       R0
band B          ingress, binner, labeler, the equivalence
                table, the trig table, moment control, box
                extractor
row 3           bank 4, moment slice 2, moment slice 3       MX
row 4           bank 5, bank 6, bank 7                       R0
channel S       bank 5, 6, 7 slices; scan ports
==============  ===========================================  ===========

Data flows west to east along band B, from the point pins on the west edge to
the box pins on the east edge. The moment slices face each other across band
B. The two small macros stand in band B beside their units.

Every stream input goes to a register within 100 um of its pin, and every
stream output comes from one. The routed wire from a stream pin to each
register or gate that it reaches is at most 200 um. It is measured along each
net of the path, from the net's driver to the load on the path, through
buffers, delay cells and logic. In the release run of release 2.2 (``make
signoff`` at commit 14e3a7a) the farthest stream register or gate stands 86.0
um from its pin (``m_box_tready``), and the longest wire is 175.8 um
(``m_box_tdata[31]``).

The point stream's pins are spread over about 460 um of the west edge, so that
each pin has rows of its own beside it, and before the timing-driven global
placement the flow packs each stream register onto the rows nearest its pin,
inward from the edge, and holds it there while the other cells are placed
around it. These are the four capture registers (``u_ingress.in_beat``),
``u_ingress.in_valid`` and ``u_ingress.tready`` on the west edge, and the skid
buffer's output registers, ``out_valid`` and ``skid_valid`` on the east edge.
The west registers are packed tight and freed for legalization after global
placement. The east registers are packed with 4.8 um of free sites beside
each, where hold repair puts the delay cells of the box stream outputs, and
stay firm to the end, because each legalization had pushed some of them
further from their pins.

The gates of the stream registers are placed at the middle of their
registers, where the tree builder would move them. ``m_box_tready`` is the
east side's anchor input. It reaches only the skid buffer, because the box
extractor leaves its drain state when the skid buffer is empty rather than on
the last handshake, and there it reaches the enables of the 11 clock gates of
the output registers and the data inputs of ``out_valid`` and ``skid_valid``.
Three rows on each side of its pin stay free of stream registers. Its gates go
to the point of their registers' box nearest the pin and are held there from
the tree on, so that only the gates' own clock nets grow.

The input buffer of ``s_pt_tvalid`` and of ``m_box_tready`` and the logic
between it and its registers and gates are placed before global placement and
again after each repair, where the wire from the pin to each register or gate
is no longer than their Manhattan distance. Each cell of that logic takes the
middle of the overlap of the boxes spanned by the pin and each register or
gate that it reaches. Buffers and delay cells on a
stream port's path go onto the straight line between the pin and its
register.

Synthesis reads the mode files without the neighbor's virtual clocks, because
it repairs no hold. A second clock on ``m_box_tready`` keeps synthesis from
turning the output registers' enable into clock gates, and the ready input
then reaches all 67 box stream registers through six to seven levels of logic.

One long path remains. ``s_pt_tvalid`` also enables the clk_fe root gate
``u_ingress.u_fe_gate``, which stands on the centre line with the other unit
root gates, 1,376 um from the pin, with 1,450 um of routed wire. The gate must
open in the cycle in which a beat arrives, because a ready stream without a
beat keeps it closed, so the enable can't come from a register. The path has
2.55 ns of setup slack at the slow corner and 0.96 ns of hold slack at the
fast corner (``make check-ports`` in the release run of release 2.2, ``make
signoff`` at commit 14e3a7a).

The power grid has TopMetal1 straps north to south over the whole block,
Metal5 stripes across the macros' Metal4 supply pins, and Metal1 rails. The
chip's TopMetal2 straps land on five tap positions per rail, evenly spaced
along the north edge and along the south edge. Each is a TopMetal1 pin, and
these are the block's only supply pins. Signals route on Metal1 to TopMetal1,
and TopMetal2 is left to the chip.

Spare cells
-----------

Spare cells allow a late functional change in the metal layers alone. They
stand in 84 clusters on a grid of 14 columns, 194 um apart, over every row area
that holds logic: four rows in band B, 194 um apart, and one row in each
channel. A grid point that falls on a band macro moves beside it. Every
cluster holds the same cells, in the kit's common drive:

====================  =====  =================================================
cell                  count  purpose
====================  =====  =================================================
``sg13g2_sdfrbpq_1``  1      scan flip-flop with reset, as the design uses
``sg13g2_inv_1``      2      inversion
``sg13g2_buf_1``      1      local buffering
``sg13g2_buf_4``      1      a long wire or a heavy load
``sg13g2_nand2_1``    2      AND and OR terms
``sg13g2_nor2_1``     2      AND and OR terms
``sg13g2_a21oi_1``    1      an enable or a set term
``sg13g2_o21ai_1``    1      a clear or a hold term
``sg13g2_xnor2_1``    1      a compare or a parity bit
``sg13g2_mux2_1``     1      a selection
``sg13g2_tielo``      4      input ties, up to eight inputs each
``sg13g2_tiehi``      1      a constant 1 for a change, output open
====================  =====  =================================================

A cluster therefore holds one flip-flop, twelve gates and five ties, and the
84 clusters hold 1,512 cells. A unit's area is the set of clusters whose
neighbourhood (the 100 um tiles around the cluster) holds more of that unit's
cells than of any other's. Every unit's area holds eight
clusters or more, so a change of four flip-flops and thirty gates finds its
cells inside the unit.

Every spare input is tied low through an ``sg13g2_tielo``, and every output
is open, that of the ``sg13g2_tiehi`` included. The flip-flop's ``CLK`` and
``RESET_B`` are tied low as well, so it holds 0, stays off the clock tree and
draws leakage only. A change that uses it connects ``CLK`` to a clock of its
unit and ``RESET_B`` to the cluster's high tie, and puts it on a scan chain
that passes near its cluster. Names begin with ``spare_``, followed by the
band, row and column of the cluster (``spare_b1_r2_c07_0_sg13g2_sdfrbpq_1``,
low ties ``spare_b1_r2_c07_tie0``, the high tie ``spare_b1_r2_c07_tie_high``).
A used spare keeps its name, so the own checks tell a used spare from an
unused one by its connections: a spare flip-flop with a clock on ``CLK`` is a
flip-flop like any other, a spare gate with an input off its tie or a loaded
output is logic, and a high tie with a load is in use.

The spares are created at the start of the placement stage, after global
placement and scan stitching, legalized with the other cells and held FIRM
from then on, so that the clock tree, repair, routing and the ECO stage leave
them where they are. The gates are dont_touch. The flip-flop is not, because
the tree builder stops on a dont_touch flip-flop.

The own checks count them as follows:

==========================  =====================================================
check                       spare cells
==========================  =====================================================
gated-flop share            unused spare flip-flops are left out, since they
                            have no clock; used ones count
scan shift                  unused spare flip-flops are on no chain and are left
                            out of the flops that the chains must hold; used
                            ones count, and the chain record is the change's
flow checks                 the unused spare flip-flops' tied clock pins are the
                            only unclocked register pins allowed
floorplan check             spare flip-flops are left out of the chain count
SRAM enables                no change, since spares reach no macro
power split                 unused spares are a unit of their own, ``spare``;
                            used ones count with the unit whose area holds them
power ratios, full load     included, as standard cells
==========================  =====================================================

Status record sequence number
-----------------------------

The box extractor holds a 4-bit register ``status_sequence``. The registered
core reset clears it, and it counts up by one when the skid buffer takes the
second status beat, so a status record that a core reset cuts off before its
second beat is taken does not count. It is sent in status beat 1 bits 63:60.
The front-end reset does not reach the box extractor. Release 1.3 added the
field as a metal-only change on release 1.2's layout. From release 2.0 on it is
part of the RTL and of the base layout.

Late changes
------------

A functional change after a release goes in as a metal-only change on the spare
cells of the released base. The base's sources stay as they are, so that make
rebuilds the base exactly, and ``make check-base`` holds the rebuilt final DEF to
the released digest, which is recorded from the commit after the release run.
The change's netlist edit is a script of its own that finds every object by
query and maps the changed logic onto spare clusters (release 1.3's is
``flow/eco1_netlist.tcl``, which runs at that release's commit). The nets whose
pins change lose their wires and are routed again in a scratch session, in
which every other net is held as special wiring so that the router can neither
move nor rip it, and their new wiring is spliced into the changed DEF.
TopVia1, TopMetal1, TopVia2 and TopMetal2 carry the supply straps and the clock
trunk, so ``make check-held-layers`` compares them with the base net by net
before sign-off. The change gets a sign-off level of its own, with a [frozen]
table. ``make late-change`` runs these steps with the change's netlist edit and
settings.

Power
-----

Power ratios are standard-cell power (internal, switching and leakage of
standard cells, macros excluded) at the slow corner, from a netlist of the
layout with its parasitics, with activity from a simulation of that netlist
running the testbench. Idle is the idle run's window and binning the binning
run's burst of points. The activity is taken twice, from a zero-delay
simulation and from one with the layout's delays at the slow corner (an SDF
from the extracted parasitics), which adds the glitches of the combinational
logic. Each limit holds for both. Release 1.1 holds binning to 31.5% of full
load, a tenth of the 35% limit, in both activities.

Full load is the workload run's labeling of the dense frame, from
``load_start_ns`` to ``load_end_ns``. Separate objects need empty cells between
them, and an empty cell makes no moment access, so each moment slice is busy in
only part of that window. Full-load power is defined as the window's power plus,
for each moment slice, the access energy of every cycle in which it was idle.

The four slices run in lockstep and make the same accesses. An idle cycle is
charged the write energy of RM_IHPSG13_1P_512x64_c2_bm_bist at the slow corner
(66.28 pJ on the rising edge of A_CLK), the dearer of the two accesses that a
busy slice alternates (a read is 55.88 pJ).

==========================  ==============
quantity                    value
==========================  ==============
load window                 128,699.0 to 272,410.0 ns
window length               143,711 ns (16,528 cycles of clk_core)
reads per slice             3,062
writes per slice            3,522
duty per slice              39.8%
idle cycles per slice       9,944
added power per slice       9,944 x 66.28 pJ / 143.711 us = 4.59 mW
==========================  ==============

The sign-off run adds ``power.macro_mw`` to every instance of
RM_IHPSG13_1P_512x64_c2_bm_bist, so the value is the figure of one slice:

.. code-block:: toml

   [power]
   macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 4.6

This adds 18.4 mW to the four moment slices as defined, and another 36.8 mW to
the eight grid banks, which are not idle-charged by the definition. The
overstatement on the banks errs on the safe side for the IR check.

At 125 MHz the same idle cycles fall in a window of 16,528 x 8.0 ns =
132.224 us, so each slice adds 9,944 x 66.28 pJ / 132.224 us = 4.98 mW, and the
125 MHz level sets ``macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 5.0``. Every
dynamic figure of that grade rises by 8.695 / 8.0, and the idle and binning
ratios hold at both grades in both activities (``make check-power`` at 8.695
ns, ``make power-at-period`` at 8.0 ns).

The testbench has no frame that keeps the moment unit busy in every cycle, so
the full load with its standard cells busy in every cycle is an estimate.
``make moment-cycles`` splits the full-load window into the cycles in which a
moment macro is enabled at the clock edge (6,584) and the others (9,944),
prices each set on its own, and adds the moment unit's busy-cycle power less
its window power to the window's full load. The integration notes give that
figure at both grades with the five-tap IR drop at 1.25 times it.

The counts come from ``make macro-load``, a register-transfer-level run of the
workload at commit d1b292a with a window monitor on every 512 x 64 macro.
