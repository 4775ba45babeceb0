Arendal-OGC interface
=====================

Arendal-OGC takes the points of one lidar revolution on a 64-bit AXI4-Stream,
bins them into a polar grid of ``AZ_COLS`` columns by ``RINGS`` rings, labels
the connected occupied cells, and sends one oriented box per object on a second
64-bit AXI4-Stream, followed by a status record. This document gives everything
that can be seen at the ports, with the fixed-point rules that make the output
exact. The reference model in ``model/`` implements these rules bit for bit.

The grid size follows from ``AZ_COLS`` (``rtl/ogc_pkg.sv``).

========================  ===================================  ========
constant                  value                                at 128
========================  ===================================  ========
``AZ_COLS``               96, 112 or 128                       128
``RINGS``                 floor(8192 / ``AZ_COLS``)            64
``LABELS``                512                                  512
========================  ===================================  ========

Ports
-----

===================  ===  =====  ========  =====================================
port                 dir  width  clock     function
===================  ===  =====  ========  =====================================
``clk_core``         in   1                core clock, 115 MHz
``clk_fe``           in   1                front-end clock, 100 MHz, asynchronous
``rst_core_n``       in   1      clk_core  synchronous reset of the core, low
``rst_fe_n``         in   1      clk_fe    synchronous reset of the FIFO write side, low
``s_pt_tdata``       in   64     clk_fe    point stream data
``s_pt_tvalid``      in   1      clk_fe    point stream valid
``s_pt_tlast``       in   1      clk_fe    end of revolution (point beats only)
``s_pt_tready``      out  1      clk_fe    point stream ready
``m_box_tdata``      out  64     clk_core  box stream data
``m_box_tvalid``     out  1      clk_core  box stream valid
``m_box_tlast``      out  1      clk_core  last beat of a frame's output
``m_box_tready``     in   1      clk_core  box stream ready
``scan_mode``        in   1                test mode: clock gates open, SRAMs off
``scan_en``          in   1                scan shift enable
``scan_in``          in   8                scan chain inputs
``scan_out``         out  8                scan chain outputs
===================  ===  =====  ========  =====================================

Both streams follow AXI4-Stream. A beat is transferred on a rising edge at
which valid and ready are both 1. ``scan_mode`` and ``scan_en`` must be 0 in
functional operation. In the RTL the scan outputs are 0; the chains are
stitched in the layout.

Point stream
------------

Every beat carries four 16-bit fields. The beat type is in bits 15:12 of the
flags field.

======  ==========  ================================================
bits    field       point beat
======  ==========  ================================================
15:0    range       range, unsigned, in range units
31:16   azimuth     azimuth, unsigned, in units of 2 pi / 65536
47:32   height      height, signed, in height units
63:48   flags       63:60 type, 59:48 ignored
======  ==========  ================================================

=====  ==================  =================================================
type   beat                effect
=====  ==================  =================================================
0      point               binned; with ``s_pt_tlast`` 1 it ends the frame
1      configuration       writes a register or a trig table entry
2      end of frame        ends the frame; carries no point
3-15   reserved            discarded
=====  ==================  =================================================

``s_pt_tlast`` ends a frame only on a point beat. It is ignored on every other
beat type, so a configuration packet may end with TLAST as usual without
closing the revolution. A revolution that has no points is closed with an end
of frame beat, which gives an empty frame (no boxes and one status record).

A point is quantized as follows (``>>`` is a logical shift of an unsigned
value).

- ``ring = (range - RANGE_MIN) >> RING_SHIFT``. The point is dropped and counted
  when ``range < RANGE_MIN`` or ``ring >= RINGS``.
- ``column = (azimuth * AZ_COLS) >> 16``.
- ``h = height >>> 4``, a signed 12-bit value (arithmetic shift).

A dropped point beat with ``s_pt_tlast`` 1 still ends the frame.

Every cell holds a count and the minimum and maximum ``h`` of its points. The
count saturates at 255. Minimum and maximum are those of every point binned
into the cell, including points beyond the saturation of the count. Points of
one cell may arrive back to back; each is added exactly as if it were the only
access in flight.

Configuration
-------------

A configuration beat (type 1) carries the register address in flags bits 7:0
and its data in bits 31:0 of the beat. Bits 59:56 of the flags are ignored.

=======  ================  =====  =======  ============  ============================
address  register          bits   reset    applies       function
=======  ================  =====  =======  ============  ============================
0x00     ``RANGE_MIN``     15:0   0        immediately   range of ring 0's inner edge
0x01     ``RING_SHIFT``    3:0    6        immediately   log2 of the ring depth
0x02     ``OCC_MIN``       7:0    1        deferred      count at which a cell is occupied
0x03     ``RHO_BASE``      8:0    4        deferred      radius of ring 0 in coordinate units
0x04     ``RHO_STEP``      3:0    8        deferred      ring pitch in coordinate units
0x05     ``BOX_MIN``       15:0   1        deferred      least point count for a box
0x10     trig entry        see    none     deferred      cosine and sine of one column
=======  ================  =====  =======  ============  ============================

A trig entry beat writes ``cos`` from beat bits 15:0 and ``sin`` from bits
31:16 (both signed Q1.15) into entry ``index`` from bits 39:32. Entries above
``AZ_COLS - 1`` are written but never read. Writes to other addresses are
discarded. Unused data bits are ignored. ``OCC_MIN`` of 0 acts as 1.

Registers are reset by ``rst_core_n``. The trig table is an SRAM. It keeps its
content through both resets and is undefined after power-up, so the front-end
must load all ``AZ_COLS`` entries before the first frame.

Configuration beats are executed in stream order. An immediate register takes
effect from the next beat. A deferred write waits until every frame closed
before it in the stream has been labeled and extracted, and the beats behind it
wait with it. It is then in effect for the next labeling pass, which belongs to
the frame that the beat was sent in.

Frame sequence
--------------

A frame is the set of points between two frame ends. After the frame's last
point is binned, the grid is scanned ring by ring and cleared behind the scan.
Labels and cell moments are accumulated during the scan. Then one box per root
label is sent, in ascending label order, and the status record follows. Labels
are allocated in scan order, so boxes come in the order of each object's first
allocating cell (ring first, then column).

Once a frame has been closed, no further beat is binned until its labeling pass
has cleared the grid. Binning of the next frame may then overlap extraction of
the closed one. Labeling of a frame starts only after extraction of the
previous frame has ended with the status record. Both waits fill the FIFO and
then hold ``s_pt_tready`` low, for as long as ``m_box_tready`` is held low.

======================  =======================================================
phase                   duration in clk_core cycles
======================  =======================================================
binning                 2 per beat of any type, points dropped or not, and 3
                        per trig entry. A deferred beat is taken no sooner
                        than 7 cycles after the last point before it that was
                        not dropped.
labeling                2 per cell, at most 16 of fill, at most 6 per merge
extraction              at most about 460 per box, 10 per root without a box,
                        5 per non-root label
======================  =======================================================

Labeling
--------

A cell is occupied when its count is at least ``OCC_MIN``. A cell with fewer
points is treated as empty and is not counted as unlabeled. Cells are scanned
ring 0 first and, within a ring, column 0 first. The neighbors of cell
``(r, c)`` that have already been scanned are W ``(r, c-1)``, NW ``(r-1, c-1)``,
N ``(r-1, c)`` and NE ``(r-1, c+1)``. Column indices wrap, so at column 0 the NW
neighbor is ``(r-1, AZ_COLS-1)``, and at the last column the NE neighbor is
``(r-1, 0)`` and ``(r, 0)`` is a neighbor too. Ring 0 has no previous ring.

An occupied cell takes the smallest root label among its labeled neighbors. If
it has none, it takes the next free label. If its labeled neighbors hold two
different roots, the larger root b is merged into the smaller root a. Only two
roots can meet at one cell, so a cell merges at most once. Labels 0 to 511 are
allocated in order. When none is left, an occupied cell without a labeled
neighbor stays unlabeled, is counted, and acts as an empty cell for its later
neighbors.

Moments
-------

Every labeled cell adds its moments to its root's entry. The coordinate of a
cell is computed as follows, with ``>>>`` an arithmetic shift.

- ``rho = min(511, RHO_BASE + r * RHO_STEP)``
- ``x = (rho * cos[c]) >>> 15`` and ``y = (rho * sin[c]) >>> 15``

``|x|`` and ``|y|`` are therefore at most 511. With ``n`` the cell's count, the
entry accumulates ``N += n``, ``Sx += n*x``, ``Sy += n*y``, ``Sxx += n*x*x``,
``Syy += n*y*y``, ``Sxy += n*x*y``, and the minimum and maximum of the cells'
``h``. A merge folds entry b into entry a, summing every field and taking the
minimum and maximum heights. The coordinate unit is chosen by ``RHO_BASE`` and
``RHO_STEP`` so that ``rho`` is a radius in range units scaled by
``RHO_STEP / 2^RING_SHIFT``.

The field widths hold every frame. ``N`` is at most 8192 x 255, below 2^21, in
24 bits. ``Sxx``, ``Syy`` and ``|Sxy|`` are at most 2,088,960 x 511^2 =
545,471,324,160, below 2^39, so every sum fits a signed 40-bit field.

Box extraction
--------------

Entries are read in label order. An entry is a root when its equivalence entry
points to itself. A root with ``N >= BOX_MIN`` gives one box; other roots and
non-root labels give nothing. Integer operations are exact. ``tdiv`` divides
and truncates toward zero, ``>>`` on a signed value is an arithmetic shift,
and ``isqrt`` is the floor of the square root.

1. Center: ``cx = tdiv(16*Sx, N)`` and ``cy = tdiv(16*Sy, N)`` (1/16 unit).
2. Second moments in 1/256 unit squared, from exact integer sums:
   ``Pxx = tdiv(256*(N*Sxx - Sx*Sx), N*N)``,
   ``Pyy = tdiv(256*(N*Syy - Sy*Sy), N*N)`` and
   ``Pxy = tdiv(256*(N*Sxy - Sx*Sy), N*N)``. The bracketed terms are N^2 times
   the variances, so they are exact and never negative for ``Pxx`` and ``Pyy``.
   ``Pxx`` and ``Pyy`` are below 256 x 511^2 < 2^26.
3. Heading: ``X = Pxx - Pyy`` and ``Y = 2*Pxy``. If both are 0, the heading,
   ``M`` and ``s`` are 0. Otherwise both are first shifted left by the smallest
   ``s >= 0`` that makes ``max(|X|, |Y|) >= 2^28``, so that small objects keep
   their angle. A CORDIC in vectoring mode then runs on 32-bit signed values
   with a 16-bit angle ``z`` (2 pi / 65536 units, wrapping). If ``X < 0``, then
   ``X, Y = -X, -Y`` and ``z = 32768``, else ``z = 0``. Then for ``i`` from 0 to
   15: if ``Y >= 0``, ``X, Y, z = X + (Y >> i), Y - (X >> i), z + T[i]``, else
   ``X, Y, z = X - (Y >> i), Y + (X >> i), z - T[i]``, both sides computed from
   the old values. ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
   5, 3, 1, 1, 0`` (``round(atan(2^-i) * 65536 / (2 pi))``). The heading is
   ``z`` read as a signed 16-bit value, shifted right arithmetically by one:
   ``-16384`` to ``16383``, that is -pi/2 to pi/2. ``M`` is the final ``X``,
   below 2^31.
4. Axis spread: ``D = (M * 39797) >> (16 + s)``, ``L1 = (Pxx + Pyy + D) >> 1``
   and ``L2 = max(0, Pxx + Pyy - D) >> 1``.
5. Size: ``length = isqrt(12 * L1)`` and ``width = isqrt(12 * L2)`` (1/16 unit,
   the side of a uniform distribution of that variance).

Box stream
----------

Each box is two beats. After the boxes of a frame, a status record of two
beats follows, and its second beat is the only one with ``m_box_tlast`` 1.

======  =============  =======================================================
beat    bits           box field
======  =============  =======================================================
0       15:0           ``cx``, signed
0       31:16          ``cy``, signed
0       47:32          heading, signed
0       63:48          ``length``, unsigned
1       15:0           ``width``, unsigned
1       27:16          minimum ``h``, signed
1       39:28          maximum ``h``, signed
1       63:40          ``N``, unsigned
======  =============  =======================================================

======  =============  =======================================================
beat    bits           status field
======  =============  =======================================================
0       9:0            boxes sent in this frame
0       23:10          occupied cells left unlabeled
0       37:24          merges
0       55:38          ``label_cycles``: clk_core cycles of the labeling pass,
                       from the cycle whose stamp is ``label_start`` to its
                       last cycle, both included (16,336 for a frame without
                       merges)
0       59:56          frames abandoned after the previous frame was closed
                       and before this one was (saturates at 15)
0       63:60          0
1       23:0           ``label_start``: the stamp of the first labeling cycle
1       43:24          ``bin_cycles``: stamp of the frame's last point beat taken
                       by the binner less that of its first (saturates)
1       59:44          points dropped by quantization (saturates)
1       63:60          sequence number of the status record
======  =============  =======================================================

The stamp is a 24-bit count of clk_core cycles, 0 in the clk_core cycle that
begins at the first rising edge that samples ``rst_core_n`` 1, and wrapping. A frame without point beats reports
``bin_cycles`` 0.

The sequence number is 0 in the first status record after ``rst_core_n`` is
released and one more in every following status record, wrapping from 15 to 0.
A status record that a core reset cuts off does not count, since the reset
clears the number. ``rst_fe_n`` alone leaves it unchanged, as it leaves the box
stream. The field is sent from release 1.3 on. Releases 1.0 to 1.2 send 0
there.

Resets
------

The clk_fe frequency must lie between half that of clk_core and that of
clk_core. Both resets are synchronous, active low, and sampled by one register
at the port. Each is asserted for at least 16 cycles of its own clock. A reset must
not be released in fewer than 16 cycles of the other clock after that clock
starts.

The FIFO between the clocks is emptied by a handshake whenever either reset is
asserted. The side in reset stops and keeps its pointer. The other side sees
the reset through a two-stage synchronizer, stops, and answers. Only then are
both pointers set to zero, and each side resumes when it sees the other's
pointer at zero and its reset released. A reset asserted again during the
handshake starts it anew, so the front-end side resumes only after a whole
handshake that follows the last release of ``rst_core_n``. Neither Gray
pointer therefore changes while the other side samples it.

``rst_fe_n`` alone:

- ``s_pt_tready`` is 0 from the second rising edge of clk_fe at which
  ``rst_fe_n`` is sampled 0 until the handshake has completed after release.
- Beats in the FIFO, and a beat that the binner has not taken yet, are
  discarded.
- The frame being binned is abandoned. If any of its point beats, dropped ones
  included, had been taken by the binner, the grid is cleared (512 cycles) and the abandoned-frame count of the
  status record of the next frame to be closed is incremented. A closed frame that is waiting for, or in,
  labeling or extraction is kept, and its output is complete.
- Configuration registers and the box stream are not affected, the status
  record's sequence number included.

``rst_core_n`` alone:

- ``m_box_tvalid`` is 0 from the second rising edge of clk_core at which
  ``rst_core_n`` is sampled 0. A box or status record in progress is cut off.
- Every frame in the block is abandoned, registers return to their reset
  values, and the grid is cleared after release (512 cycles) before any beat is
  binned. No status record is sent for an abandoned frame. The next status
  record carries sequence number 0. The abandoned-frame count is cleared, and
  the frames that the core reset abandons are not counted.
- ``s_pt_tready`` is 0 from the third rising edge of clk_fe after the rising
  edge of clk_core that first samples ``rst_core_n`` 0 (the fourth if the
  synchronizer resolves late) until the handshake has completed after release.
  Beats accepted before then are discarded with the FIFO.
- The front-end side remembers whether a revolution had begun, that is whether
  a point beat had been accepted since the last frame end. If it had, every
  point and end of frame beat after the reset is discarded up to and including
  the one that ends that revolution. Configuration beats pass.

Both resets together act as the two above, in either order of release, except
that the front-end side forgets a begun revolution: with its own reset the
front-end starts a new revolution, which is binned as a whole.

Requests that meet
------------------

=====================================  ========================================
case                                   outcome
=====================================  ========================================
two points of one grid word in flight  each is added in stream order
two cells of one label in flight       both are added exactly
merge while the previous cell's        the fold and the pending cell's
update is pending                      contribution are both kept exactly
configuration during binning           immediate registers apply from the next
                                       beat, deferred ones wait
configuration during labeling or       deferred writes wait until extraction
extraction                             has ended; the stream stalls behind them
frame closed while the previous one    binning stops; the FIFO fills and
is being labeled or extracted          ``s_pt_tready`` falls
reset during a transfer                as in Resets
=====================================  ========================================

Latencies
---------

The label of an occupied cell is chosen in the cycle after its neighbors are
known. A merge writes its folded entry five cycles after the merge decision
when one root's entry is the pending update of the previous cell, and six
cycles after it when both entries must be read, without contention in either
case.
