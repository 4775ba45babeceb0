Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (1.08 V, 125 C) in the flow's constraints, with scan flops, clock gates,
5% derates and 0.3 ns of setup uncertainty, and ideal clocks before the clock
tree. Hold is the worst hold slack over both corners, also with ideal clocks.
Overflow is that of global placement. Area is standard-cell area. From the
clock tree on, clocks are propagated, and routed rows give the flow's own
extracted slack or, for a sign-off run, sign-off's worst over all modes and
corners. Overflow is then the gcell edges of global routing over their
adjusted capacity (all with free tracks), and DRC counts the router's markers
and the kit's deck, with its extra rules from release_1_0 on.

========================  ========================  ========  ======  ======  ======  ========  ==========  ========
run                       RTL                       stage     WNS ns  TNS ns  hold    overflow  DRC         area um2
========================  ========================  ========  ======  ======  ======  ========  ==========  ========
first_placement           ce25f75, AZ_COLS 128      6_place   +0.92   0.00    -0.69   0.0997    not routed  722,568
first_placement           088a8c1, AZ_COLS 96       6_place   +1.07   0.00    -0.70   0.0989    not routed  690,541
ci_equivalence            088a8c1, AZ_COLS 96       ci-flow   \-      \-      \-      0.0989    not routed  \-
clock_tree_and_route      088a8c1, AZ_COLS 96       9_eco     +0.347  0.00    +0.032  25 edges  0           758,022
first_signoff, run 1      088a8c1, AZ_COLS 96       10_final  +1.044  0.00    +0.059  25 edges  0           758,022
first_signoff, run 2      088a8c1, AZ_COLS 96       10_final  +0.952  0.00    +0.069  18 edges  0           763,734
finer_gates               f704449, AZ_COLS 96       10_final  +0.678  0.00    +0.080  \-        0           764,746
binning_power             d6b8d0b, AZ_COLS 96       9_eco     +0.322  0.00    +0.048  \-        \-          763,636
binning_power             96e8e35, AZ_COLS 96       10_final  +0.890  0.00    +0.061  \-        0           763,640
release_1_0               96e8e35, AZ_COLS 96       10_final  +0.890  0.00    +0.061  \-        0           763,636
binning_power_1_1         9ff25c4, AZ_COLS 96       10_final  +0.880  0.00    +0.058  \-        0           761,818
release_1_1               9ff25c4, AZ_COLS 96       10_final  +0.880  0.00    +0.058  \-        0           761,818
release_1_2, first        a0f11ea less the skid     10_final  +0.627  0.00    +0.074  \-        0           781,059
release_1_2, no spares    a0f11ea, AZ_COLS 96       10_final  +0.678  0.00    +0.076  \-        not run     761,213
release_1_2, recording    a0f11ea, AZ_COLS 96       10_final  +0.548  0.00    +0.068  \-        0           775,894
release_1_2               a0f11ea, AZ_COLS 96       10_final  +0.548  0.00    +0.068  \-        0           775,894
eco1, first mapping       a0f11ea + eco/eco1.patch  10_final  +0.582  0.00    +0.068  \-        0           775,894
eco1, recording           a0f11ea + eco/eco1.patch  10_final  +0.512  0.00    +0.068  \-        0           775,894
release_1_3, base         a0f11ea, AZ_COLS 96       10_final  +0.548  0.00    +0.068  \-        0           775,894
release_1_3, eco1         a0f11ea + eco/eco1.patch  10_final  +0.512  0.00    +0.068  \-        0           775,894
bench_read_point, base    a0f11ea, AZ_COLS 96       10_final  +0.548  0.00    +0.068  \-        0           775,894
bench_read_point, eco1    a0f11ea + eco/eco1.patch  10_final  +0.512  0.00    +0.068  \-        0           775,894
timing_8ns, before        5d960f2, AZ_COLS 96       10_final  +0.176  0.00    +0.081  \-        not run     796,108
timing_8ns, after         ceae242, AZ_COLS 96       10_final  +0.668  0.00    +0.078  \-        not run     783,347
base_layer_2_0, before    5d960f2, AZ_COLS 96       10_final  +0.176  0.00    +0.081  \-        \-          796,108
base_layer_2_0, after     4e6e0f5, AZ_COLS 96       10_final  +0.181  0.00    +0.082  \-        \-          789,748
moment_loop, before       5d960f2, AZ_COLS 96       10_final  +0.176  0.00    +0.081  \-        not run     796,108
moment_loop, after        5d2d43d, AZ_COLS 96       10_final  +0.008  0.00    +0.071  \-        not run     798,784
box_ready_fanout, gate    9b66262 + output gate     10_final  +0.558  0.00    +0.079  \-        not run     \-
release_2_0, rehearsal    8954909, AZ_COLS 96       10_final  +0.627  0.00    +0.070  \-        0           780,040
release_2_0 first, 115    ae5da2e, AZ_COLS 96       10_final  +1.321  0.00    +0.061  \-        0           773,965
release_2_0 first, 125    ae5da2e, AZ_COLS 96       10_final  +0.626  0.00    +0.061  \-        0           773,965
box_ready_fanout, first   1c30fce, AZ_COLS 96       10_final  +0.612  0.00    +0.049  \-        not run     \-
box_ready_fanout, after   cb572f0, AZ_COLS 96       10_final  +0.633  0.00    +0.077  \-        not run     776,545
release_2_0, recording    9acdb19, AZ_COLS 96       10_final  +0.633  0.00    +0.077  \-        0           776,545
release_2_0 ff82ace, 115  ff82ace, AZ_COLS 96       10_final  +1.119  0.00    +0.077  \-        0           776,545
release_2_0 ff82ace, 125  ff82ace, AZ_COLS 96       10_final  +0.633  0.00    +0.077  \-        0           776,545
release_2_0, 115 MHz      eedbb3c, AZ_COLS 96       10_final  +1.119  0.00    +0.077  \-        0           776,545
release_2_0, 125 MHz      eedbb3c, AZ_COLS 96       10_final  +0.633  0.00    +0.077  \-        0           776,545
power_recovery, first     eedbb3c, AZ_COLS 96       9_eco     +0.420  0.00    +0.036  \-        not run     755,159
power_recovery, record 1  eedbb3c, AZ_COLS 96       10_final  +0.521  0.00    +0.086  \-        0           760,867
release_2_1, recording    eedbb3c, AZ_COLS 96       10_final  +0.588  0.00    +0.070  \-        0           760,680
release_2_1, 115 MHz      eedbb3c, AZ_COLS 96       10_final  +1.054  0.00    +0.070  \-        0           760,680
release_2_1, 125 MHz      eedbb3c, AZ_COLS 96       10_final  +0.588  0.00    +0.070  \-        0           760,680
release_2_2, 0be779e      06e5111, AZ_COLS 96       10_final  +0.337  0.00    +0.069  \-        0           759,940
release_2_2, far corner   06e5111, AZ_COLS 96       10_final  +0.496  0.00    +0.064  \-        not run     759,980
release_2_2, 115 MHz      06e5111, AZ_COLS 96       10_final  +0.800  0.00    +0.069  \-        0           759,983
release_2_2, 125 MHz      06e5111, AZ_COLS 96       10_final  +0.105  0.00    +0.069  \-        0           759,983
========================  ========================  ========  ======  ======  ======  ========  ==========  ========

The ``timing_8ns``, ``base_layer_2_0``, ``moment_loop`` and ``box_ready_fanout``
rows and the release 2.0 rehearsal give sign-off's figures at the 125 MHz level
(clk_core 8.0 ns), whose layout is built at that period. The rehearsal was a
whole sign-off run of both levels on a working build of commit 8954909. The
power check on the layout of the next commit, d0c1d03, gave a timed full load
of 16.50 mW at 8.695 ns, over the 16.22 mW target, which led to the moment
loop's select copies per 32 bits (``runs/release_2_0.rst``). Release 2.0's
release run is the one at eedbb3c; the one at ff82ace built the same final
DEF, without the checks added after it.

Release 2.1 keeps release 2.0's RTL (eedbb3c) and changes constraints and
flow. ``power_recovery, first`` is the first layout with the clock slew limit
(the flow's own slack at 8.0 ns), ``record 1`` the layout recorded at 8d2a684
and dropped after a review, and ``release_2_1, recording`` the layout recorded
at 8921c35, whose final DEF the release run at d616b88 rebuilt byte for byte
(``runs/power_recovery_2_1.rst``, ``runs/release_2_1.rst``).

Release 2.2 mends the ingress (06e5111) and times ``scan_en`` in shift.
``release_2_2, 0be779e`` is the first layout (sign-off's slack at 125 MHz),
which failed the port check on ``m_box_tready``; ``far corner`` is the flow's
own slack of a trial with each cone cell at the far corner of its box, which
failed it too; the 115 and 125 MHz rows are the release run at 14e3a7a,
whose final DEF and sign-off figures are those of the earlier release run at
b03c267 (``runs/release_2_2.rst``).

The record of a run that decided something is ``runs/NAME.rst``.
