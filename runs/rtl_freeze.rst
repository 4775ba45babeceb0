RTL freeze
==========

The RTL is frozen at commit f704449, after the finer clock gates of
``runs/finer_gates.rst``. From here on an RTL change needs a reason from a
report, a review or a failing test.

The outline is fixed with it. The floorplan stage derives the core from the
synthesized area at 52% starting utilization, and at this RTL that gives the
frozen figures below, which ``flow/settings.tcl`` now holds
(``frozen_core``). The stage prints both, so a later netlist that would derive
another size shows it.

.. code-block:: text

   floorplan: derived core 2715.36 x 1799.28 um, frozen 2715.36 x 1799.28 um
   floorplan: macros 1896027 um2, standard cells 548121 um2 + scan twins 98370 um2
   floorplan: core = 2542517 / 0.52 = 4889456 um2
   floorplan: die 2746.08 x 1829.52 um (3:2 1.5010), core 2715.36 x 1799.28 um
   floorplan: starting utilization 52.04 %

==============================  ======================================
figure at freeze                value
==============================  ======================================
die                             2,746.08 x 1,829.52 um
core                            2,715.36 x 1,799.28 um
starting utilization            52.04%
line coverage                   99.50% (bar 90%)
branch coverage                 99.43% (bar 90%)
mutants caught                  93.3%, 95% in control logic
==============================  ======================================

Coverage and mutants are those of the whole sign-off run recorded in
``runs/signoff.csv`` on the RTL of 96e8e35 (after the change below). The lines and branches not reached are the bin-cycle
saturation of the binner, which needs a frame of over 9 ms, the box
extractor's idle state without a start request, which only ``scan_mode``
reaches, and the default arm of its state machine, which no state code
reaches. The mutant survivors are the labeler's cell-queue count bit 2, which
no input can set because the queue never holds more than three cells, and an
inverted clock at one FIFO entry gate, which writes the same beat half a
cycle early and shows only in timing.

The binning-only power ratio is still over its limit (36.07% against 35%).
A change of the RTL for it would have that report as its reason.

Changes after freeze
--------------------

The binning-only power ratio was the reason for one change of the RTL after
freeze (``runs/binning_power.rst``): the ingress's capture by entry parity,
the binner's bin cycles from the cycle stamp, and its pipeline valid bits,
merged at 96e8e35. The outline stayed as frozen. The synthesized area of that
RTL would derive a core of 2,718.24 x 1,803.06 um, so the frozen core now
starts at 52.15% utilization:

.. code-block:: text

   floorplan: derived core 2718.24 x 1803.06 um, frozen 2715.36 x 1799.28 um
   floorplan: starting utilization 52.15 %

The change left one more mutant survivor, ``~valid_q`` stuck at 1 in the
binner's ``pipe_empty``, which lets a frame close while its last point is in
the first pipeline stage. The labeler's first grid read then still comes after
that point's write, so no output changes. A review frame that ends on a point
in the first word that the scan reads, behind an empty frame, was added for it
and did not catch it. It stands as a known weakness.
