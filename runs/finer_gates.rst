Finer clock gates
=================

The first routed layout (RTL at 088a8c1, clock tree and routing of
``runs/clock_tree_and_route.rst``) met every sign-off item that it could, but
the project's power check failed binning only:

.. code-block:: text

   workload    128699.0-272410.0   ...   total 17.6615 mW
   idle          9112.4-39118.8                 1.9733
   binning       6985.6-61975.6                 8.0719
   ratio idle/workload 11.17% (limit 15.0%) met
   ratio binning/workload 45.70% (limit 35.0%) exceeded

A per-instance power report of the binning window, on that layout with the
sign-off run's slow-corner parasitics, showed where the power went:

=====================================================  ========
consumer (binning window, slow corner)                 mW
=====================================================  ========
clock tree below the binner's root gate (196 buffers)  1.97
clock tree below the ingress's clk_fe gate             0.73
ingress FIFO storage (976 flops)                       0.53
inferred clock gates, every unit                       0.83
rest of ingress and binner                             1.87
=====================================================  ========

The binner's tree reaches all eight grid bank slices, which stand in the macro
rows across the whole die, and it ran every cycle while points arrived,
although each point touches one bank. The FIFO storage was clocked every
cycle, because synthesis keeps the load enable of a register whose output
path is under a timing exception (the crossing's maximum delay) as a
multiplexer instead of a gate.

Two sets of explicit gates below the root gates followed (Arendal-OGC
specification, Units): one per grid bank slice, open only for that bank's
accesses, its pending macro request or read capture and reset, with
assertions that no slice register changes behind a closed gate; and one per
FIFO entry on the clk_fe side, open only in the cycle that writes the entry.
The binner and ingress unit benches, the top-level testbench, coverage and
mutants passed before the merge. The mutant check gained a survivor that no
zero-delay simulation can catch: an inverted clock at one entry gate's pin
writes the same beat half a cycle early, since the entry is read only after
the write pointer has crossed.

=======================  =============  ==================  ============
figure                   before         after               limit
=======================  =============  ==================  ============
workload power           17.66 mW       15.91 mW
idle power               1.97 mW        1.29 mW
binning power            8.07 mW        5.74 mW
idle / workload          11.17%         8.13%               15%
binning / workload       45.70%         36.07%              35%
placed cells             32,753         32,607
=======================  =============  ==================  ============

Before: layout of 088a8c1 with the sign-off run's parasitics. After: ``make
signoff`` at f704449 (merge of the gates) with the flow's own extracted
parasitics (``build/flow/10_final.spef``). The two extractions are not the
same tool run, so the comparison carries that difference too.

Binning is still 1.07 points over its limit, and stands in ``signoff/pending``.
