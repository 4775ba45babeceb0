CI equivalence
==============

The first run of the CI flow on the full design (RTL at ce25f75) ended with the
equivalence check open:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Naming the resets and taking clock gates as enables left it open after 1,111 s.
The reference was then written with its findings, which name x values: an x
constant, and the read of the labeler's three-entry cell FIFO at
``rtl/ogc_labeler.sv`` line 327, which can pass the end of the array. The job
asked the netlist to agree whatever such an x holds (``golden_x: free``),
although synthesis gives it one value of its choice.

The job now lets an x of the RTL take any value (``golden_x: dont_care``). With
that, the stitched netlist at 088a8c1 was proved equal to the RTL in 22 s, with
``scan_en`` and ``scan_mode`` held at 0. The CI flow (synthesis, layout through
stitching, both floorplan checks, the checks on planted faults, equivalence and
the early sign-off run) then took 45 s.

===================  ================  ==============
job                  verdict           time
===================  ================  ==============
x free               open (exit 2)     382 s
x free, resets       open (exit 2)     1,111 s
x any value          equivalent        22 s
===================  ================  ==============

A read past the end is never reached while the FIFO pointers wrap at three, but
no proof here shows that.
