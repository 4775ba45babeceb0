Moment unit power in busy and idle cycles, release 2.0
======================================================

Full load is the workload run's labeling window, in which each moment slice
makes an access in 6,584 of the 16,528 cycles and is idle in the other 9,944
(Arendal-OGC specification, Power). The specification charges the idle cycles
with the macros' access energy, but the standard cells of the moment unit
still run at the window's own activity. This record splits the window's
standard-cell power into the cycles in which the moment slices are busy and
those in which they are idle, for the moment unit and for the rest of the
block, and estimates the full load with the moment unit's standard cells busy
in every cycle.

Inputs
------

Every figure comes from the release 2.0 build of the release run at commit
eedbb3c, read in place and left unchanged:

================================  ===================================================
input                             path under ``/var/cache/arendal_rel_2_2/build``
================================  ===================================================
final layout                      ``flow/10_final.def`` and ``flow/10_final.spef``
power check at 115 MHz            ``checks/power`` (8.695 ns)
power check at 125 MHz            ``checks/power_8.0ns`` (8.0 ns)
unit of every cell                ``checks/power_split/instances.csv``
================================  ===================================================

The DEF's sha256 is
9ee876a2908efef210b47f641fe0b787a53a79fe04b81f63e1e7cc0fa9b1a434, that of
the release record. Each grade was run with its power check's folder, the layout and the unit
list named on the command line, from the worktree with ``CORE_PERIOD_NS=8.0``
as the Makefile exports it::

    R=/var/cache/arendal_rel_2_2/build
    make moment-cycles THREADS=4 MOMENT_CYCLES_POWER=$R/checks/power \
      ROUTED_DEF=$R/flow/10_final.def ROUTED_SPEF=$R/flow/10_final.spef \
      MOMENT_CYCLES_UNITS=$R/checks/power_split/instances.csv \
      MOMENT_CYCLES_DIR=build/moment_cycles_2_0/115mhz

and the same with ``checks/power_8.0ns`` into ``build/moment_cycles_2_0/125mhz``.
Each run took about 3 minutes.

Method
------

``scripts/moment_cycles.py`` builds the power check's zero-delay netlist
simulation again, from the same netlist, cell models, testbench and dump
module and with the same Verilator options, but with a value change dump in
place of the SAIF. It runs the workload with the power check's plusargs,
first to its end, where the bench must pass and print the power check's
window, and then with the dump up to a cycle past the window. The dump goes
through a pipe into ``scripts/vcd_cycles.cpp``, so it never lands on disk.
Note that no module may be added to this build. With the window monitor of
``make macro-load`` and a dump module of its own bound into the bench, the
netlist's random start values moved, and 9,762 pins toggled differently from
the power check's run.

A cycle runs from one rising edge of ``clk_core`` at the block's port to the
next. The window's cycles are those of the edges after ``load_start_ns`` up to
``load_end_ns``, the edges that the window monitor of ``make macro-load``
counts. A cycle is busy when ``A_MEN`` of any of the four moment macros is
high just before its edge, which is the level that the macro samples. The
changes at an edge belong to the cycle that it opens, so a busy cycle holds
the access and the logic that its read data and its clock gates move.

For every pin of the power check's window SAIF, the splitter adds up the time
at each level and the toggles inside the busy cycles and inside the idle
cycles, and writes a SAIF for each with the same pins. The busy SAIF lasts
its cycle count times the period, and so does the idle one. It also counts
each pin's toggles over the power check's own window. Their total must agree
with the power check's SAIF within 0.1%, and the pins that differ are
reported.

OpenROAD prices the busy, the idle and the power check's window SAIF with the
power check's report script (libraries, slow corner at 1.08 V and 125 C,
constraints, extracted parasitics), and reports every cell but the fillers.
The moment unit is unit ``moments`` of the power split, the ``u_moments``
cells and the logic and clock cells that the split gives to them (8,319
standard cells). Macros are left out, as in the power check. The check sums
the busy and idle power of every standard cell, weighted by the busy and idle
time, and fails if the sum is more than 0.1% off the power check's workload
figure in ``power.csv``. It also fails when no cycle or every cycle is busy, and
when a slice is enabled at an edge without a read or a write.

The activity with delays uses the power check's timed runs as they are: the
same netlist, SDF at the slow corner, cell models, random start and testbench,
with a module added that dumps the block's nets from a quarter period before
the window. Here the added module leaves the activity unchanged, as the pin
counts below show. Each cell pin takes the activity of its net, as in the
power check's timed SAIF. The timed cycles take the zero-delay run's flags,
and the enables of the timed run at the bench's edges agree with them in
every cycle at both grades.

Cycles
------

Both grades run the same cycles. The four slices run in lockstep, so every
cycle is either busy in all four or idle in all four.

==========================  ==============================  ==============================
quantity                    115 MHz (8.695 ns)              125 MHz (8.0 ns)
==========================  ==============================  ==============================
load window                 128,699.0 to 272,410.0 ns       118,444.0 to 250,668.0 ns
first cycle                 edge at 128,699.043 ns          edge at 118,452.0 ns
cycles                      16,528                          16,528
busy cycles, every slice    6,584 (3,062 reads,             6,584 (3,062 reads,
                            3,522 writes)                   3,522 writes)
idle cycles, every slice    9,944                           9,944
busy runs                   3,150, 2.09 cycles on average   3,150, 2.09 cycles on average
busy / idle time            57,247.88 / 86,463.08 ns        52,672.0 / 79,552.0 ns
==========================  ==============================  ==============================

The read and write counts are those of the specification, taken there from
the register-transfer-level run.

The dump agrees with the power check pin by pin. At 115 MHz the 288,746 pins
of the zero-delay SAIF toggle 270,334,189 times in the power check's window
and in the same span of the dump, with no pin different, and the busy and
idle SAIFs hold the same toggles. The 138,168 pins of the timed SAIF agree in
the same way (182,244,644 toggles). At 125 MHz the window starts on a clock
edge, so the cycles run from the next edge and end one cycle after the
window. Zero-delay, the window's toggles agree on every pin (270,149,542)
and the cycles hold 898 more (0.0003%). With delays, two pins of the clock
root differ by the one ``clk_core`` edge at the window start.

Power
-----

Standard-cell power in mW at the slow corner. Busy and idle are the mean
power of a busy and of an idle cycle, and window is the power check's
window SAIF priced the same way.

==================  ===========  ======  ======  ======  ======  ======  ======
grade and activity  part         busy    idle    window  sum     check   off
==================  ===========  ======  ======  ======  ======  ======  ======
115 MHz zero-delay  moment unit  6.412   4.453   5.233
\                   rest         10.175  9.980   10.057
\                   all cells    16.586  14.433  15.290  15.291  15.290  +0.006%
115 MHz delays      moment unit  7.145   4.917   5.805
\                   rest         10.311  10.111  10.190
\                   all cells    17.457  15.028  15.995  15.995  15.995  +0.003%
125 MHz zero-delay  moment unit  6.967   4.838   5.686
\                   rest         11.005  10.794  10.878
\                   all cells    17.972  15.632  16.563  16.564  16.563  +0.006%
125 MHz delays      moment unit  7.765   5.343   6.308
\                   rest         11.155  10.937  11.023
\                   all cells    18.920  16.280  17.331  17.332  17.331  +0.004%
==================  ===========  ======  ======  ======  ======  ======  ======

Sum is busy and idle weighted by their time, summed cell by cell, check is
the power check's workload figure and off is the difference. The window SAIF
priced cell by cell is within 0.0001% of the check at every grade.

A busy cycle costs the moment unit 1.96 mW more than an idle one zero-delay
at 115 MHz (2.13 mW at 125 MHz), and 2.23 and 2.42 mW with delays. The rest
of the block draws about 0.2 mW more in busy cycles, nearly all of it in the
labeler (8.139 against 7.898 mW at 115 MHz zero-delay). In an idle cycle the
moment unit still draws about 85% of its window power. The power split's
kinds show where, at 115 MHz zero-delay:

================================  ======  ======  ======
kind in the moment unit, mW       busy    idle    window
================================  ======  ======  ======
clock-tree buffers                1.793   1.485   1.608
clock gates                       0.827   0.562   0.668
flops                             2.306   1.491   1.815
SRAM-interface registers          0.431   0.267   0.332
combinational                     1.055   0.648   0.810
all                               6.412   4.453   5.233
================================  ======  ======  ======

Most of the idle-cycle power is in the clock-tree buffers, the clock gates
and the flops (3.54 of 4.45 mW). The split does not say which of their edges
fall in cycles without an access because a gate stays open and which come from
the ungated part of the tree.

Full load with the moment unit busy
-----------------------------------

The estimate takes the power check's full load and replaces the moment
unit's window power with its busy-cycle power::

    estimate = full load + (moment unit busy - moment unit window)

===========================  ============  ========  ============  ========
quantity                     115 MHz                 125 MHz
---------------------------  ----------------------  ----------------------
\                            zero-delay    delays    zero-delay    delays
===========================  ============  ========  ============  ========
full load (power check)      15.290        15.995    16.563        17.331
moment unit, busy - window   +1.179        +1.341    +1.281        +1.457
estimate                     16.469        17.335    17.845        18.789
full-load target             16.22                   17.63
===========================  ============  ========  ============  ========

It is an estimate, and no run measures it. The testbench has no frame that
keeps the moment slices busy in every cycle. The estimate assumes that the
moment unit's cells would draw the mean of the busy cycles seen here in every
cycle, and that the rest of the block keeps its window power. Busy cycles come
in runs of about two, so a busy cycle's mean also carries the pipeline stages
that lead into and out of an access, and a steady stream could draw more or
less than that. All four estimates lie above the full-load targets
(Arendal-OGC README, Targets). Those targets hold for the full load as the
specification defines it, and the power check's figures still meet them.

Cycle boundary with delays
--------------------------

With delays, the logic that an edge moves settles up to a period after the
clock tree's insertion delay (2.7 ns at the slow corner), so part of it lands
in the next cycle. To see how much this moves the split, the timed cycles
were run again from 2.7 ns after each bench edge, with the flags of the same
edges. That moves the clock tree's own toggles into the cycle before, so the
two runs err on either side. The command was that of the make target with
``--timed-offset-ns 2.7 --reuse`` and the folders ``115mhz_offset`` and
``125mhz_offset`` (``make moment-cycles MOMENT_CYCLES_OFFSET_NS=2.7`` gives
the same, but its first run was stopped from outside and was started again
by hand).

========================  ===========  ======  ======  ======  ========
grade, cycle start        part         busy    idle    window  estimate
========================  ===========  ======  ======  ======  ========
115 MHz, bench edge       moment unit  7.145   4.917   5.805   17.335
\                         rest         10.311  10.111  10.190
115 MHz, edge + 2.7 ns    moment unit  7.184   4.892   5.805   17.374
\                         rest         10.196  10.187  10.190
125 MHz, bench edge       moment unit  7.765   5.343   6.308   18.789
\                         rest         11.155  10.937  11.023
125 MHz, edge + 2.7 ns    moment unit  7.807   5.315   6.308   18.830
\                         rest         11.030  11.020  11.023
========================  ===========  ======  ======  ======  ========

Both runs add up to the power check within 0.001% with the later start. The
moment unit's busy power moves by 0.04 mW and the estimate by 0.2%. The rest
of the block's difference between busy and idle cycles falls from 0.20 to
0.01 mW, so that part of the split depends on where the cycle starts and is
not a property of the moment unit's accesses.

Failing cases
-------------

``make moment-cycles-fails`` on the 115 MHz folder takes the flags from the
macros' ``A_BIST_EN``, which is tied low, and prices the last run's idle SAIF
as its busy one. Both fail:

.. code-block:: text

   moment cycles: zero-delay: 0 of 16528 cycles are busy, so one of the two SAIFs is empty
   moment cycles: FAIL, 1 faults
   moment cycles: zero-delay: busy and idle add up to 14.4329 mW, -5.605% off the power check's 15.2898 mW (limit 0.1%)
   moment cycles: FAIL, 1 faults
   the moment cycle split failed the flags that are never high and the swapped SAIF as it should

Not run
-------

- No power check, layout or sign-off run. The power check's folders, layout
  and unit list of release 2.0 were read as they are.
- The macros' own power is not split, and the estimate leaves the
  specification's idle-cycle charge of the moment macros as it is.
- The slices are not split apart. Their standard cells share unit
  ``moments``, and they are busy in the same cycles.
- No frame that keeps the moment unit busy in every cycle was simulated, so
  the estimate is not checked against a run.
