Binning power
=============

After the finer clock gates the routed power check still failed binning only,
at 36.07% of full load against a limit of 35% (5.74 of 15.91 mW). A
per-instance report of the binning window named the largest consumers that
the RTL could still change: the FIFO entries' data pins (0.53 mW), the
ingress capture and beat registers, the binner's running bin-cycle counter
with its result register, and flops that were clocked in every cycle of the
window without need.

Changes
-------

The RTL changes at 001595f, d6b8d0b and 65f6d89 keep every interface
behaviour:

- A beat is captured into one of two registers, the one of the parity of the
  FIFO entry it will be written to, so each entry's data pins follow every
  other beat. The beat type and last flag have a small capture register of
  their own for the decode, and ``s_pt_tvalid`` stays out of the load
  enables. Synthesis left the capture enables as multiplexers, with every
  capture flop clocked in every cycle, while they depended on ``s_pt_tvalid``
  or on the capture registers' own output (idle rose to 0.92 mW placed).
- The bin cycles are the difference of the labeler's cycle stamp at the
  frame's last and first point, formed once at frame close, in place of a
  20-bit counter that ran in every cycle of an open frame. Carries into stamp
  bit 20 are counted, so a frame longer than the stamp's wrap still saturates.
- The binner's four pipeline stages carry a valid bit each in place of an
  8-bit bank select, the bank being held in the point and update registers.
- The binner's read bank line shifts only while a labeler read is in it.

Results
-------

============================  ==============  ==============  ======
figure                        main (f704449)  65f6d89         limit
============================  ==============  ==============  ======
placed, workload              10.67 mW        10.54 mW
placed, idle                  0.63 mW         0.70 mW
placed, binning               3.94 mW         3.59 mW
placed, binning / workload    36.9%           34.11%          35%
routed, workload              15.91 mW        16.06 mW
routed, idle                  1.29 mW         1.43 mW
routed, binning               5.74 mW         5.50 mW
routed, idle / workload       8.13%           8.90%           15%
routed, binning / workload    36.07%          34.26%          35%
cells after routing           38,049          37,503
flow setup / hold slack (ns)  +0.131/+0.088   +0.322/+0.048
============================  ==============  ==============  ======

.. code-block:: text

   workload    128699.0-272410.0        11.3480        4.6617      0.0459   16.0557     100.0%
   idle          9112.4-39118.8          1.0168        0.3654      0.0469    1.4292     100.0%
   binning       6985.6-61975.6          3.5279        1.9253      0.0468    5.5000     100.0%
   ratio binning/workload 34.26% (limit 35.0%) met

The placed figures are ``make check-power`` on ``6_place.def`` with estimated
parasitics. The routed ones are ``make check-power`` on the flow's own
``10_final.def`` and ``10_final.spef`` of d6b8d0b, whose netlist 65f6d89
reproduces bit for bit. Slack is the flow's own after the ECO stage on both
sides. The sign-off run's timing, power and layout checks were not run on this
layout.

Verification
------------

The binner, ingress and labeler unit benches pass, and the sign-off run's
design, bench, coverage and mutant checks pass. The binner and labeler
benches gained the stamp port in their instance and nothing else. The mutant
check keeps one survivor more than at f704449: ``valid_q`` stuck out of
``pipe_empty``, which lets a frame close up to four cycles early while its
last point is still in the pipeline. The top-level bench compares the
timing-dependent status fields by rule and reads no grid word in those cycles,
so it cannot see it. The binner's frame-ready assertion, written on the stage
valid bits, fails on that mutant in the binner unit bench.

Sign-off
--------

The whole sign-off run on the layout that ``make final`` built at the merge,
96e8e35, gave SIGNOFF PASS and recorded its figures (setup +0.890 ns, hold
+0.061 ns, IR drop 0.375% at full load). The project's own checks on the same
layout all passed, among them the power check at 34.26% and the clock check
(insertion 2.698 ns and skew 0.391 ns on clk_core at slow).

``make signoff`` at e75ca48 then rebuilt everything from an empty synthesis
and layout folder, ran the whole sign-off, which matched the recorded figures
(record 28 of 28), and every own check, in 12.5 minutes:

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults
     ratio binning/workload 34.26% (limit 35.0%) met
