Box stream ready fanout
=======================

The port check measures the routed wire from each stream pin to every register
or gate that it reaches, at most 200 um (Arendal-OGC specification,
Floorplan). Every stream port meets it on the release 2.0 layouts except
``m_box_tready``. The skid buffer loads its 65 output data registers through
multiplexers whose select holds ``advance = ~out_valid | out_ready``, so the
ready input reaches all 67 registers of the box stream through six to seven
levels of logic and buffers. The registers stand within 100 um of the pin, but
each level is a net that spans the packed registers, and the wire through that
tree adds up:

.. code-block:: text

   port check: m_box_tready input, 67 registers, farthest 98.3 um, wire 291.2 um, setup 0.527 / 2.521 ns, hold 0.504 / 0.165 ns at slow / fast, arrival 2.493 to 2.546 ns; 38 over 200 um of wire

That line is from the layout of commit 9b66262. The miss stays open, and
``signoff/pending`` lists it with the release run's figure. The attempts below
were made on that layout or its successors and are not in the sources.

Placement of the tree
---------------------

Each attempt kept the RTL and moved the cells between the pin and the
registers after hold repair, then ran the flow to the end and the port check
on sign-off's parasitics.

================================================  ===========================  ==================
placement of the ready tree                       longest wire                 registers over
                                                                               200 um
================================================  ===========================  ==================
as the repairs leave it (9b66262)                 265 to 396 um by layout      27 to 55
every cell at the middle of its loads             471 um                       65
the same, stream registers on 20 rows, not 12     380 um                       63
cells leading to a quarter of the registers on    321 um                       60
one point near the pin, the rest at the middle
of their loads
================================================  ===========================  ==================

None reached 200 um, and the spread between layouts of the same scripts is
larger than any gain. The tree's nets in series each span the register block
(60 x 140 um), so moving cells only moves the length between them.

A gate on the output registers
------------------------------

The cause is that the ready input is part of every output register's data
path. In a trial, the output data registers were clocked through an explicit
``ogc_clock_gate`` whose enable held the load condition or-ed with the
registered reset, and their data input took the skid register or the beat
with no term of ``out_ready``. The ready input then reached the gate's enable,
``out_valid`` and ``skid_valid`` alone, two gates from the pin:

.. code-block:: text

   port check: m_box_tready input, 3 registers, farthest 76.9 um, wire 183.4 um, setup 1.852 / 3.039 ns, hold 0.482 / 0.144 ns at slow / fast, arrival 1.935 to 2.545 ns

The locked testbench passed at both grades, with coverage and mutants at their
bars, and sign-off's slack, clocks and electrical checks passed at both grades.
The equivalence proof of CI, however, ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: 937 registers have no partner

The same job proves the netlist without the gate equal to its RTL. A check
that can't decide fails, so the trial was not taken into the sources. Writing
the reset into the load enable instead, so that synthesis might infer the gate
itself, did not help: synthesis took the reset out of the enable again and
kept a multiplexer in front of each output register.

Not run
-------

No whole sign-off run was made on any of these layouts, and the trial's
equivalence was not tried with other settings of the equivalence job than a
named reset.
