Testbench read point
====================

The testbench used to drive inputs and read outputs at the falling edge of
their clock. In release 1.3's slow timing model the box stream's
clock-to-output runs from 3.69 ns (``m_box_tdata[49]``) to 4.18 ns
(``m_box_tdata[42]``) after the port's edge, because the output registers are
clocked about 2.5 ns after it. At 115 MHz the falling edge comes 4.35 ns after
the rising edge, so 0.17 ns was left, and release 1.3's first mapping failed
the timed power run there by 80 to 90 ps of extra load without any timing
fault. At 125 MHz the falling edge comes at 4.0 ns, which the outputs
straddle, so every timed run at that period would fail. The specification
holds each power limit in both activities, so the timed runs must work at
both periods.

The change
----------

The testbench now reads each output at the neighbor's next rising edge, 3.0
ns after the port's at the slow corner, less the output delay: the box stream
1.3 ns before the next rising edge of clk_core (7.395 ns after the edge at
8.695 ns, 6.7 ns at 8.0 ns) and ``s_pt_tready`` 1.0 ns before the next rising
edge of clk_fe (9.0 ns). Inputs are still driven at the falling edge. The
checks that read outputs moved from the falling-edge tasks into two read
tasks, each started by a rising edge and a fixed delay. They are judged
against the reset and handshake state that the falling edge before them
recorded, which is the state of the same rising edge as before, so every beat
is compared in full and every handshake, timing and reset check stays as it
was. The main test thread's final checks and waits take the values read at
the read points. The bench part of ``eco/eco1.patch`` carries the same change,
with only its line numbers moved.

All twelve runs and ``last_point`` print the same lines and figures as
before, except that ``reset_both`` runs 189 clk_core cycles longer, because
its wait for ``s_pt_tready`` after each reset pair now takes the value read
1.0 ns before the clk_fe edge. The constraints count the output budgets from
the block's own mean arrival (about 2.5 ns at slow), so they are 0.5 ns
stricter than the read point, and sign-off's setup check holds them
(Arendal-OGC design review, case 36).

Evidence
--------

Figures below come from ``make signoff`` at commit 00fc1e9 from a fresh clone
(see Sign-off), unless a line names another run.

Sign-off's bench, coverage and mutants checks on the base and on the patched
copy gave the figures of release 1.3. Every mutant of both draws has the same
verdict as in release 1.3's run and is caught by the same run: 49 caught, 4
set aside by sign-off's rule, 1 shown equivalent and 1 survivor (24, the
labeler's queue count, as before), 96.7% over all and 90.0% in control by the
design's own bench alone. Coverage stays 99.50% of lines and 99.13% of
branches. Sign-off's gate-level runs pass on both levels' synthesized and
final netlists.

The timed power check on release 1.3's routed netlists at 8.695 ns, before
(release 1.3's run at 5ea15ad) and after:

====================================  ========================  ========================
figure (slow, with delays)            release 1.3 (5ea15ad)     this run (00fc1e9)
====================================  ========================  ========================
base: workload / idle / binning (mW)  15.286 / 0.614 / 4.401    15.286 / 0.614 / 4.401
base: idle / binning ratio            4.02% / 28.79%            4.02% / 28.79%
change: workload / idle / binning     15.287 / 0.615 / 4.402    15.287 / 0.615 / 4.402
(mW)
change: idle / binning ratio          4.02% / 28.79%            4.02% / 28.79%
====================================  ========================  ========================

The timed activity is the same to the last digit, as the stimulus and the
netlist are. ``make power-at-period`` runs the zero-delay and timed power runs
again at 8.0 ns on the change's routed netlist with the same slow-corner SDF.
The layout is timed at 8.695 ns. At 8.0 ns the only timing-check reports in
the windows are the SRAM models' flat hold limits, which the 8.695 ns runs
show as well, and the testbench passes all three runs:

=========  ==========================  ==========================
run        zero-delay (mW, ratio)      with delays (mW, ratio)
=========  ==========================  ==========================
workload   15.708                      16.570
idle       0.614 (3.91%)               0.621 (3.75%)
binning    4.358 (27.74%)              4.706 (28.40%)
=========  ==========================  ==========================

The windows are 118,444 to 250,668 ns (workload), 8,416 to 38,416 ns (idle)
and 6,466 to 57,056 ns (binning). Full load rises by 8.4% against 8.695 ns,
close to the ratio of the periods (8.7%). These figures are for information:
the 125 MHz grade is not signed off on this layout.

The failing case
----------------

``make check-read-point-fails`` adds delay to the driver of
``m_box_tdata[42]`` (the hold delay cell after its output register) in a copy
of the timed SDF and runs the timed workload run. With 3.6 ns added the
output arrives after the read point and the run fails on the first box beat:

.. code-block:: text

   BENCH FAIL workload frame 0 beat 0 (case beat 0): got 02090164001100c9 tlast 0, expected 02090564001100c9 tlast 0, compared bits ffffffffffffffff (at 276161.895 ns)
   the timed workload run failed m_box_tdata[42] past the read point and passed it inside its budget, as it should

With 2.6 ns added the output arrives after the falling edge but before the
read point, and the run passes. The same SDF with 2.6 ns added fails the
falling-edge testbench of release 1.3 with the same line (one run by hand on
the base's routed netlist, outside make), and the unchanged SDF passes it.
The target runs in ``make signoff`` on both layouts.

Review
------

A fresh reviewer read the change against the specification and the interface
document and found cases 35 to 37 of the design review: the patch's bench
hunks one line off (fixed before the release run), the read point 0.5 ns
later than the constraints' output budget (stated in the specification), and
a lost load condition on the clock-to-output figures (restated). No check was
found weaker and no beat uncompared.

Sign-off
--------

The run started from a fresh clone of commit 00fc1e9 with an empty build
folder, an empty home folder and ``THREADS=8``. CI ran on another clone of the
same commit during its first 12 minutes.

=============================================  =========  ==========
step                                           started    time
=============================================  =========  ==========
``make signoff``: synthesis to GDS, the base   06:15:45   6,250 s
check, the change, both sign-off runs and
every own check on both layouts
  ``signoff run``, drc check alone, base                  1,821 s
  ``signoff run``, drc check alone, change                1,844 s
``make handoff``                               07:59:55   9 s
``make check-handoff``                                    1 s
``make check-handoff-fails``                              1 s
=============================================  =========  ==========

.. code-block:: text

   base check: PASS, build/flow/10_final.def has release 1.2's sha256 18c705f1fc58ffc5cae288d499d775cb4e449d5bf18c877a690c3b5a8f4a5bf0
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arendal_ogc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   power check: PASS
   the timed workload run failed m_box_tdata[42] past the read point and passed it inside its budget, as it should
   eco netlist: sequence reset_core reset_both pass on build/eco1/flow/10_final.v
   the sequence run failed on build/flow/10_final.v as it should
   eco checks: PASS, 27 targets
   handoff check: PASS, 0 faults
   abstract check: PASS, size 2746.08 x 1829.52 and 176 pins as in build/handoff_base/arendal_ogc.lef

The change's final DEF has sha256
c2e2e7a63398443bd0cf2c865f1e94921e0caf516c1741aa4564ed27716a1af2, as in
release 1.3's run, and the base's is release 1.2's. Both sign-off runs matched
their records in ``runs/signoff.csv`` (28 of 28), with setup slack +0.548 ns
(base) and +0.512 ns (change) and hold slack +0.068 ns. Every own check of
both layouts passed, with every failing case failing as it should.

Not run
-------

The timed runs at 8.0 ns on the base's layout, a sign-off of the 125 MHz
grade, and a read-point case on ``s_pt_tready``, whose clock-to-output (4.13
ns at slow) lies far inside its read point at 9.0 ns after the clk_fe edge.
