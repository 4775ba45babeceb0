Box stream ready fanout
=======================

The port check measures the routed wire from each stream pin to every register
or gate that it reaches, at most 200 um (Arendal-OGC specification,
Floorplan). On the first release 2.0 layout (``make signoff`` at commit
ae5da2e) three ports failed it:

.. code-block:: text

   port check: s_pt_tdata[50] input, 4 registers, farthest 65.2 um, wire 201.5 um, ...; 1 over 200 um of wire
   port check: m_box_tdata[44] output, 1 register, farthest 53.7 um, wire 212.2 um, ...; 1 over 200 um of wire
   port check: m_box_tready input, 67 registers, farthest 89.8 um, wire 312.5 um, ...; 59 over 200 um of wire

Cause
-----

``m_box_tready`` reached all 65 output data registers of the skid buffer
through their data multiplexers, six to seven levels deep, plus ``out_valid``
and ``skid_valid``. Each level is a net that spans the packed register block
(60 x 140 um), so the wire through that tree added up to 250 to 470 um on
every placement tried.

Synthesis infers a clock gate from a register enable, but it keeps the
multiplexer when the enable comes from a port that is also timed to a clock
other than that of its registers. The mission constraints put the neighbour's
virtual clock (``clk_core_neighbour``) on ``m_box_tready`` for port hold, so
the skid buffer's output registers were the only enabled registers of the
block without a gate. The data select also repeated the ready term in each of
its two branches, so that even with gates the ready input reached every data
input.

The other two misses came from delay cells: hold repair puts one or two on
each box stream output, and the legalizer put them on the nearest free site,
which among the packed registers was often 40 to 70 um off the line from the
register to the pin.

Fix
---

- The skid buffer loads ``skid_valid ? skid_data : in_data`` whenever it
  advances and holds a beat (commit e1b3a9a). Beats and their order are
  unchanged, and the equivalence job proves the netlist equal to the RTL.
- Synthesis reads the constraints with the corner role ``none``, under which
  the neighbour clocks are left out, because synthesis repairs no hold
  (commits 1c30fce, 71dbd87 and d5857d0). The layout, sign-off and the
  hand-off set a corner. The ready input now reaches 11 inferred gate enables
  and two registers through three levels. Synthesis also gates
  ``u_binner.clear_count`` now, and gives 825 inferred gates for 4,695 bits
  against 814 for 4,630, and 27,766 cells against 27,804.
- The box stream registers are packed with 4.8 um of free sites beside each,
  for their outputs' delay cells, and stay firm to the end. Three rows on
  each side of the ``m_box_tready`` pin stay free of them, for the ready
  logic and the 11 gates, which go to the point of their registers' box
  nearest the pin and are held there from the tree on. The ready logic goes to
  the place where the wire to each gate and register is no longer than their
  Manhattan distance from the pin. The port cells are placed again after the
  repairs at global route (commit cb572f0, ``flow/port_cells.tcl``).

Attempts
--------

Each row is one layout of a working copy, in order, built with ``make final
THREADS=8`` and read by ``make check-ports`` on sign-off's parasitics from
``signoff run ... --only slack,clocks,electrical``. Only the last row is in
the sources, at commit cb572f0. Every row keeps the RTL and synthesis fix
above.

================================================  ==============  ================================
placement                                         m_box_tready    other faults
================================================  ==============  ================================
as before the fix                                 191.4 um        ``s_pt_tvalid`` to its capture
                                                                  gates 203 to 221 um (its input
                                                                  buffer moved 42 um at the
                                                                  repairs on global routes)
port cells placed again after those repairs       242.2 um        none
ready logic at the middle of each cell's loads    223.4 um        two box registers pushed to
                                                                  100.8 and 104.1 um
ready logic at the middle of its gates and        184.1 um        one box register pushed to
registers                                                         103.1 um
stream registers firm to the end                  228.3 um        six box outputs 201 to 232 um
                                                                  (delay cells legalized off the
                                                                  line)
4.8 um free beside each box register              226.2 um        none
ready logic at the corner nearest its ends        328.7 um        three ports 211 to 228 um, a
                                                                  gate at 100.4 um (no room at
                                                                  the pin)
one row each side of the pin kept free            212.9 um        ``s_pt_tdata[0]`` 254.8 um
point stream registers free again                 237.0 um        none
gates at their box's point nearest the pin, held  285.7 um        three box outputs 207 to 233 um
two rows each side kept free                      213.8 um        none
three rows each side kept free                    160.1 um        none
================================================  ==============  ================================

In the last layout the longest wire of any stream port is 191.3 um
(``m_box_tdata[60]``), the farthest stream register stands 84.2 um from its
pin, and sign-off's slack, clocks and electrical checks pass at both grades
with +0.633 ns of setup slack at 8.0 ns and +0.077 ns of hold slack. The
layout has 37,829 standard cells (776,545 um2) against 37,714 (773,965 um2).
The release run's figures are in ``runs/release_2_0.rst``.

An earlier trial put the output registers behind an explicit clock gate in the
RTL. It brought the ready wire to 183 um, but the equivalence job ended
without an answer (937 registers without a partner) and the trial was not
taken.

Not run
-------

No whole sign-off run was made on the attempts before the last. The wire
margins above hold for this floorplan and pin order only. A change of either
is judged again by ``make check-ports``.
