Test items of release 1.2
=========================

Three open items of release 1.1 are taken up here: the binner's surviving
mutant ``~valid_q`` stuck at 1 in ``pipe_empty``, the labeler's cell-queue count
bit 2, which the mutant check leaves as a survivor, and the compare points of
sign-off's rtl check that rest on random cycles. The RTL is unchanged.

Frame end on a point in flight
------------------------------

``pipe_empty`` without ``~valid_q`` lets the binner close a frame one cycle
after it takes the point that carries ``s_pt_tlast``, while that point is still
in the first pipeline stage. This happens only when no other point was taken
in the four cycles before, because the later stages still hold such a point.
Frame ready then rises five cycles early, and an idle labeler reads its first
grid word (bank 0, word 0, that is ring 0, columns 0 and 8) before the macro
write of that point. The clear behind the scan then removes the point, so it is
lost from its frame. At the ports a box is missing or has a count one too low.
A last point in any other word only moves ``label_start`` five cycles earlier,
which no stated rule bounds. The same change lets a deferred configuration beat
be taken while a point is in the first stage, and lets the grid clear start
before the write of a point taken in the cycle that abandons a frame. Neither
was tried at the ports.

The twelve runs did not catch it in release 1.1. The review frame that was
added for it after the RTL freeze ends on a point in word 0 behind an empty
frame, and why it misses the mutant was not traced here.

The new run ``+test=last_point`` loads the trig table with the first frame of
the reset case and then sends four frames that are built in the testbench,
each only after the record of the frame before it and 60 more cycles. Every
object is a single cell, so its box has no spread and follows from the cell's
coordinate and its points (Arendal-OGC interface, Box extraction), with the
registers at their reset values.

=====  ==================================================  ===============
frame  points, in stream order                             last point
=====  ==================================================  ===============
1      one point in cell (0, 0)                            word 0
2      one point in cell (0, 8)                            word 0
3      (3, 40), (0, 0), (3, 40), pause, (0, 0)             word 0
4      (0, 8), pause, (5, 17)                              another word
=====  ==================================================  ===============

Cells are given as (ring, column), and the pause is 8 clk_fe cycles. The
expected beats of these four frames, with the heights of a separate draw,
equal those of the reference model.

The design's bench already holds the twelve runs that sign-off allows, so the
run is listed as an extra bench of the same top in the sign-off configuration.
Sign-off counts its catches, but not at a release, where the control draw
stays at 19 of 20 by the design's bench alone. The twelve existing runs are
unchanged. The workload and review runs end at the same time as with the bench
before this change, and the sign-off run below gives the same figures as
release 1.1, the power windows included.

Sign-off's function checks on the working tree (``signoff run
signoff/arendal_ogc.toml -j 4 --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 228 s
           note: survivor 24 (all): rtl/ogc_labeler.sv:357: u_labeler.fifo_count[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 3)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   97,control,caught,arendal_ogc_tb.test=last_point,"rtl/ogc_binner.sv:137: '~valid_q' stuck at 1, in the logic of u_binner.pipe_empty"

Its repeat of mutant 97 fails on the first built frame, where the box is
missing and the status record comes first:

.. code-block:: text

   BENCH FAIL last_point frame 4 beat 0 (case beat 48): got 000ff40000000000 tlast 0, expected 0000000000000030 tlast 0

The same failure was seen with the change made in a copy of the binner, built
without assertions and run for the fe phases of seeds 0 to 7, and in the
team's simulator with assertions. Without the change every run passes.

=================================  ===========  ================
mutant 97                          release 1.1  this change
=================================  ===========  ================
verdict                            survived     caught
control draw, all benches          19 of 20     20 of 20
control draw, design bench alone   19 of 20     19 of 20
=================================  ===========  ================

No rule of the specification had to be added, because the lost point breaks
the stated binning of every point into the frame that it ends.

Grid word halves
----------------

The change of the skid buffer moved the control draw, and a mutant that had
not been drawn before survived the first release run of release 1.2: mutant
113, ``~rst_n`` inverted in ``word_enable`` of bank 7's grid slice. Each half
of the slice's write word then loads on every cycle out of reset. When a point
follows another point of the same word two cycles later, its read came before
that point's write, and the half it does not update must be kept from the
write word. The mutant reloads that half from the stale read data, so the
earlier point's update is lost.

``last_point`` now ends with a fifth built frame: 24 points back to back, six
rounds of columns 7 and 15 of ring 2 and then of ring 5, all in one word of
bank 7, in opposite halves. With the mutant every update of column 7 is lost,
and the run fails on the first box of that frame:

.. code-block:: text

   BENCH FAIL last_point frame 8 beat 0 (case beat 68): got 00000000010000a0 tlast 0, expected 0000000000900110 tlast 0

Sign-off's mutant check on the changed bench gives 113 as caught by
``last_point`` and no other verdict changed. The twelve runs of the design's
bench give the same logs as before.

Cell-queue count
----------------

The labeler's cell queue holds three entries, and its 3-bit count
``fifo_count`` never sets bit 2. ``make check-formal`` proves this on
``ogc_labeler`` as it stands, with its line buffer and equivalence-table
wrapper (``tests/formal/``). The proof is by induction over the queue's credit
accounting. Besides bit 2 of the count, it proves these invariants:

- ``reserved`` equals the queue count plus the fetches still on their way
  (``fetch_token`` and ``fetch_delay``), and is at most 3.
- Outside the run state ``reserved`` is 0 and the drain is off.
- In the run state, cells fetched equal ``reserved`` plus cells consumed, cells
  consumed equal cells decided plus the valid slot stages, and at most
  ``RINGS * AZ_COLS`` cells are fetched.
- Columns stay below ``AZ_COLS``, the decided ring stays below ``RINGS`` until
  the drain, and in the drain every fetched cell has been consumed and the
  slot stages are empty.
- Both queue pointers stay below 3, so the read of the queue never passes the
  end of its array, which the CI equivalence record left unproved.

The proof starts with ``rst_n`` low in the first cycle. After that every input
is free in every cycle, ``rst_n`` and ``scan_mode`` included. It assumes the
following:

- Every clock gate passes the clock. Every register that the invariants depend
  on is on the labeler's root gated clock, so a gate that only drops whole
  cycles of that clock adds no reachable state. The stamp registers, which use
  clk_core and the stamp gate, are outside that cone.
- The equivalence-table macro's outputs are free.
- The labeler's own assertions are not read, because the SystemVerilog reader
  does not take their concurrent properties. They are neither assumed nor
  proved here.

==========================================  ================  ===============
run                                         result            time
==========================================  ================  ===============
count bit 2 alone, whole labeler, PDR       no answer         20 min, stopped
count bit 2 alone, ``hold`` free, PDR       no answer         8 min, stopped
with the invariants, PDR                    PASS              269 s
with the invariants, induction of depth 1   PASS              3 s
==========================================  ================  ===============

The make target runs the induction. The PDR run is the same proof with the
other engine, run once beside it.

``make check-formal-fails`` runs the same proof on a copy of the RTL in the
build folder, in which a fetch may start with three cells reserved. The
induction then fails on the credit bound, and the result is UNKNOWN (exit 4),
which the target accepts only together with a named failed assertion:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned FAIL for induction
   summary:   failed assertion ogc_labeler_queue_check._witness_.check_32 at labeler_queue.sv:99.7-99.33
   DONE (UNKNOWN, rc=4)

No trace from reset was found for this fault. It needs a merge hold, which no
pass reaches before ring 1. A bounded check of 30 cycles found nothing, and PDR
gave no answer in 15 minutes. The mutant of the draw (bit 2 stuck at 0) cannot
serve as the planted fault, because the property holds on it by construction.

Compare points on random cycles
-------------------------------

Release 1.1's rtl check proved 6,929 of 6,979 registers' next states, and the
other 50 rest on 64 random runs of 20,000 cycles with no difference. Its list
of points (``rtl/points.txt`` of the sign-off output) names only registers of
the moment accumulator, ``u_moments``, each loaded from a multiplier. Every
point is a middle bit of a product, the bits with the deepest adder logic,
and the check's SAT sweep, with a limit of 3,000 conflicts, did not decide
them. The other bits of the same registers were proved.

=====================  ============================  ===================================  ======
kind                   registers                     product                              points
=====================  ============================  ===================================  ======
cell coordinate        ``coord_low[14:8]``           ``rho`` by the low trig byte         7
cell coordinate        ``coord_high[14:7]``          ``rho`` by the high trig byte        8
count moments          ``nx_q[15:6]``                count by ``x``                       10
count moments          ``ny_q[15:6]``                count by ``y``                       10
second moments         ``product_a_high[18:15]``,    ``n x`` by bits 9:5 of ``x`` or      7
                       ``product_a_high[11:9]``      ``y``
second moments         ``product_a_low[10]``         ``n x`` by bits 4:0 of ``x`` or      1
                                                     ``y``
second moments         ``product_b_high[8]``         ``n y`` by bits 9:5 of ``y``         1
second moments         ``product_b_low[17:12]``      ``n y`` by bits 4:0 of ``y``         6
=====================  ============================  ===================================  ======

No proof of these points was run here.

Not done
--------

- At a release the frame-end run does not count, and the control draw stays
  at 18 of 20 by the design's bench alone (mutants 97 and 113).
- The early deferred configuration and the early clear after an abandoned
  frame, which the same mutant allows, have no test.
- The planted fault of the queue proof gives an induction failure and no trace
  from reset.
- The 50 compare points still rest on random cycles.
