Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (1.08 V, 125 C) in the flow's constraints, with scan flops, clock gates,
5% derates and 0.3 ns of setup uncertainty, and ideal clocks before the clock
tree. Hold is the worst hold slack over both corners, also with ideal clocks.
Overflow is that of global placement. Area is standard-cell area.

=================  ========================  ========  ======  ======  ======  ========  ==========  ========
run                RTL                       stage     WNS ns  TNS ns  hold    overflow  DRC         area um2
=================  ========================  ========  ======  ======  ======  ========  ==========  ========
first_placement    ce25f75, AZ_COLS 128      6_place   +0.92   0.00    -0.69   0.0997    not routed  722,568
first_placement    088a8c1, AZ_COLS 96       6_place   +1.07   0.00    -0.70   0.0989    not routed  690,541
ci_equivalence     088a8c1, AZ_COLS 96       ci-flow   \-      \-      \-      0.0989    not routed  \-
=================  ========================  ========  ======  ======  ======  ========  ==========  ========

The record of a run that decided something is ``runs/NAME.rst``.
