Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` rebuilt at commit 6ffe470,
from the RTL of 96e8e35. The run started from a fresh clone of that commit,
with an empty build folder and ``THREADS=8``, and was followed by
``make handoff`` and ``make check-handoff``. It gives SIGNOFF PASS, with the
record of ``runs/signoff.csv`` matched and the die-area goal met, and every
own check passes.

Since the sign-off at e75ca48 the run has gained the kit's extra DRC rules,
the stricter reading of the kit's antenna deck, the SRAM enable check on the
routed netlist and the IR check with five feed points per rail in all. None of
them found a fault, so the flow and the layout are unchanged. The final DEF
is byte for byte that of e75ca48, and every figure that both runs have is
equal.

Steps
-----

=============================================  =========  ==========
step                                           started    time
=============================================  =========  ==========
``make signoff``                               03:31:45   2,791 s
  synthesis to GDS                             03:31:45   33 s
  ``signoff run`` (all checks)                 03:32:18   1,616 s
  ``check-clocks``, six mode and corner pairs  03:59:14   18 s
  ``checks`` (four-state, SRAM enables on      03:59:32   about 60 s
  the RTL, gated flops)
  ``check-sram-enables-routed``                04:00:25   93 s
  ``check-sram-enables-routed-fails``          04:01:58   91 s
  ``check-antenna-strict``                     04:03:29   464 s
  ``check-antenna-strict-fails``               04:11:13   12 s
  ``check-ir-taps``, both variants side by     04:11:25   214 s
  side
  ``check-scan``                               04:14:59   a few s
  ``check-power``                              04:15:00   about 195 s
``make handoff``                               04:18:16   8 s
``make check-handoff``                         04:18:24   1 s
=============================================  =========  ==========

The extra DRC rules take most of the sign-off run: the drc check took
1,615 s, against 513 s without them at e75ca48.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  corners      15 of 15 items passed, 64 s
   PASS  electrical   28 of 28 items passed, 65 s
   PASS  slack        45 of 45 items passed, 66 s
   PASS  crossings    7 of 7 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  constrained  26 of 26 items passed, 102 s
   PASS  clocks       24 of 24 items passed, 104 s
   PASS  exceptions   3 of 3 items passed, 104 s
   PASS  sdc          33 of 33 items passed, 108 s
   PASS  macros       15 of 15 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 238 s
   PASS  power        4 of 4 items passed, 303 s
   PASS  routing      6 of 6 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 348 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  rtl          7 of 7 items passed, 428 s
   PASS  lvs          12 of 12 items passed, 501 s
   PASS  drc          3 of 3 items passed, 1615 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS arendal_ogc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals, from ``report.json``:

.. code-block:: text

   labeling_cycles           15610 (at most 16400)
   binning_cycles_per_point  1.9997 (at most 2)
   die_area_um2              5.024e+06 (at most 5.024e+06)

The die is 2,746.08 x 1,829.52 um, or 5,024,008 um2, against the goal of
5,024,010 um2. The drc check ran 862 rules of the kit's deck with the extra
rules, and found no marker. Setup slack is +0.890 ns (func and capture at
slow) and hold slack +0.061 ns (func at fast).

Own checks
----------

.. code-block:: text

   clock check: clk_core func slow: 5714 flops, 14 macros, 953 gates, insertion 2.698 ns ..., skew 0.391 ns ...
   clock check: clk_fe func slow: 1138 flops, 0 macros, 42 gates, insertion 2.671 ns ..., skew 0.046 ns ...
   clock check: func at slow passes          (and the five other mode and corner pairs)
   four-state check: no control output unknown after reset in idle and reset_core
   sram enable check: PASS on the RTL, 13 runs, 14 macros, no enable without an access, none with scan_mode 1
   gated flops: 6852 flip-flops, 6798 gated, 54 ungated, share 99.21%
   sram enable check: PASS on the netlist of build/flow/10_final.def, 13 runs, 14 macros, no enable without
     an access, none with scan_mode 1, reads and writes equal to the RTL's
   the SRAM enable check failed the held enable as it should
   antenna check: PASS, 31 rules of the stricter reading, no marker in build/flow/10_final.gds
   the stricter antenna check failed the case as it should
   five_taps_a  drop/VDD 0.64583 %, drop/VSS 0.62658 % (at most 1.6)
   five_taps_b  drop/VDD 0.65358 %, drop/VSS 0.67567 % (at most 1.6)
   scan shift check: PASS, 8 chains and 6852 flops shifted over 2532 cycles of 40 ns (1 s)
   ratio idle/workload 8.90% (limit 15.0%) met
   ratio binning/workload 34.26% (limit 35.0%) met
   power check: PASS

The SRAM enable check on the routed netlist writes the netlist from the final
DEF, simulates it with cell models from the kit's Liberty and the kit's macro
models, from random register values, and counts at the pins of each of the
14 macros. Counting starts once the core reset has been low for four edges,
because the macros can be accessed at random in the first edges. Besides the
twelve runs of the testbench it runs the workload with ``scan_mode`` raised at
150 us, in mid-labeling, for 20 us, because no testbench run leaves
functional mode. The reads and writes of every macro in every run equal those
of the same run on the RTL. With one moment slice's ``A_MEN`` tied high in a
copy of the netlist, the check fails in all thirteen runs, and in the scan run
also on the enable with ``scan_mode`` high. The earlier form of the monitor
passed ``scan_mode`` to the macro monitors through a process that the
simulator did not rerun, which went unseen because no run raised
``scan_mode``. It is an event-driven process now.

The stricter antenna reading counts a layer's area only while no diffusion
has joined the gate's net up to that layer, and takes no gate as protected by
a diode. It ran over the whole GDS, the standard cells and the SRAM macros
included. Its case, an inverter input under a 25 x 25 um Metal2 plate that
meets its driver only on Metal3, passes the kit's reading and gives markers
Ant.b_Metal2 to Ant.b_TopMetal2 at both gate fingers under the stricter one.

Hand-off
--------

``make handoff`` wrote the views in 8 s, each timing model in a session of
its own corner, and ``make check-handoff`` passed:

.. code-block:: text

   handoff index: wrote build/handoff/index.txt, 0 faults
   handoff check: LEF 2746.08 x 1829.52 um, 176 pins against 176 in the layout
   handoff check: slowest clock-to-output at the least load 4.340 ns at slow_1p08V_125C, 2.746 ns at
     typ_1p20V_25C, 1.825 ns at fast_1p32V_m40C
   handoff check: PASS, 0 faults

The index:

.. code-block:: text

   layout: build/flow/10_final.def (sha256 80dd7b998bf253f9577ba36b0e64c08951ce73c50513fbdfc7962b1b76af61a5)
   sign-off record: build/signoff/full, verdict PASS
   arendal_ogc.capture.sdc           101144 bytes  sha256 83fdc6e0d3d0e1cf75b72401e3e2760acf54252dfd9d6b1bb5b1a4b994325c5e
   arendal_ogc.fast_1p32V_m40C.lib   505589 bytes  sha256 744d0f39ebde101aabd20d3e0d0b32a3cd0da5856a4bbb22b8052d4aea2087e7
   arendal_ogc.fast_1p32V_m40C.spef  64169231 bytes  sha256 390444e06bf8300a9923694120a05bc2663d415f9d6f3f2364ff5a03e846f33e
   arendal_ogc.func.sdc              101144 bytes  sha256 2f3b41cac3a4a9f50dc85e5ed14c8845f92761af327b37c65688caa3c01b3f1b
   arendal_ogc.gds                   60555222 bytes  sha256 3b807dc9afc45ff8e5cfba7872c753ef10831093f46c43caca8a90e35e3ab917
   arendal_ogc.lef                   94889 bytes  sha256 749d89becf0d977735a4ba9ed103f49050ccb37742ac79547244d381760f7089
   arendal_ogc.shift.sdc             70104 bytes  sha256 0d117ba0b1273aa9f23b2cd0e50487a7de2caef2d9f26af88af20f447b9f7586
   arendal_ogc.slow_1p08V_125C.lib   493141 bytes  sha256 5892b4ecfdca69be10bf6dec086a2542c72b5c8cfc8ec2fd35d9c10a7840b1fb
   arendal_ogc.slow_1p08V_125C.spef  64169247 bytes  sha256 bdba9220a8973d895184ee7fad8b168ef4c9e50df9c0af85e7e93a85bcdac480
   arendal_ogc.typ_1p20V_25C.lib     505536 bytes  sha256 781b3f268f20315394d65f66c3a0b0ffe62eb12d4a258071e2270a52680a182c
   arendal_ogc.typ_1p20V_25C.spef    64169258 bytes  sha256 a00b2948e19a9ba2cf7f14e93928d4d1e56e727b38460a785870857400c32a13
   arendal_ogc.v                     10551497 bytes  sha256 c397a2c489cae86f4e18bbbf6f88fe0b9d7e2afd8d9f923badaca38debfb7270
   power total: pass, 80.11 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir drop/VDD: pass, 0.37525 % (at most 1.6), 4.5 mV at _37735_ (1164.96, 887.88)
   ir drop/VSS: pass, 0.36175 % (at most 1.6), 4.34 mV at _41125__910 (1413.57, 960.255)

The hand-off's IR reports are those of the ten-pin run. The five-point runs'
reports stay in the build folder (``build/signoff/five_taps_a`` and
``five_taps_b``).

Not run or not met
------------------

- The kit's density rules were not run. The block has no metal fill, which
  the chip adds over the whole die.
- The SRAM macros' insides are black boxes to DRC and LVS, as the kit ships
  them.
- Power figures rest on activity from simulations without cell delays, so
  glitch power is left out. Full load adds an estimate of the moment macros'
  idle-cycle access power (Arendal-OGC specification, Power).
- The rtl check rests 42 of 24,288 compare points on 20,000 random cycles
  rather than a proof. Equivalence in CI takes the RTL's unknown values as any
  value (``runs/ci_equivalence.rst``).
- Three mutants survive: the labeler's cell-queue count bit 2, an inverted
  clock at one FIFO entry gate, and the binner's ``~valid_q`` stuck at 1 in
  ``pipe_empty`` (``runs/rtl_freeze.rst``).
- The SRAM enable check's scan run raises ``scan_mode`` once, in the
  workload. The scan shift check does not count the macros' enables.
