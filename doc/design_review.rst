Arendal-OGC design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Every finding below was fixed in the plan,
and the specification and the interface document carry the fix. The last
column names the testbench run, assertion or flow check that shows the case.
Runs are those of the top-level testbench (``+test=NAME``).

First review
------------

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
1   high      (0,10) has label 0 and (1,6) to (1,8) label    The pending moment write keeps its    ``review``: merges at every
              1. At (1,9) W is 1 and NE is 0, so 1 merges    own address. Only the line buffer,    distance from the last occupied
              into 0 while (1,8)'s write is pending. Moving  window and saved first-column         cell, W holding the larger and the
              that write to entry 0 overwrote 0's sums, and  labels are relabeled.                 smaller root
              the fold then added a stale entry 1.
2   high      With W occupied, landing the pending write     The pending update is taken as its    merge latency assertion in the
              before reading a and b put the fold at D+7.    root's operand and only the other     moment accumulator;
                                                             root is read (fold at D+5).           ``label_cycles`` goal
3   medium    Only (5,127) and (6,0) occupied: diagonal      At column 0, NW is line-buffer        ``review``: straight and diagonal
              neighbors across the seam, but the seam was    entry ``AZ_COLS - 1``, indexed        seam pairs at column 0 and at the
              examined only at the last column, giving two   explicitly.                           last column
              boxes.
4   medium    All 512 codes are labels, so an empty          Line buffer, window and saved labels  ``review``: labels 0 and 511 live
              previous-ring cell aliased label 0 and joined  carry a valid bit, which qualifies    beside empty cells; ``limits``:
              unrelated objects.                             the relabel compare.                  label exhaustion
5   high      Frame 2's first cell of label 0 added to       A label's first update is a write     ``review``: two frames in a row;
              frame 1's entry 0. After a core reset every    alone.                                ``reset_core``
              entry is undefined.
6   high      An fe reset alone at pointer 9 made the write  The FIFO is cleared by a handshake;   ``reset_fe``, ``reset_core``,
              pointer jump from Gray 01101 to 00000 while    the side in reset holds its pointer   ``reset_both``: each reset alone
              the core sampled it. A core reset alone let    until the other side answers.         and together, asserted at several
              four beats be accepted after it.               Minimum reset lengths cover the       phases of a transfer; Gray pointer
                                                             round trip.                           assertions in the ingress
7   high      ``m_box_tready`` low for 60 ms: frame N+1's    After a frame end, binning stops      ``backpressure``: three frames
              tlast was seen while N waited for extraction,  until the frame's labeling pass has   queued behind a stalled box stream
              and N+2 was binned into N+1's cells.           cleared the grid.
8   medium    From a random start a closed root gate kept    Every gate enable includes its        gate-level runs from random starts
              the skid buffer's valid flop at 1 through      domain's registered reset. The reset  and all ones in sign-off; control
              reset.                                         port registers are ungated.           outputs checked after reset by the
                                                                                                   testbench
9   high      25,700 cells of units left 5,300 for ties,     Ties shared up to eight loads; ties,  cell counts by class at first
              SRAM hold cells, the scan-enable tree and      hold cells, scan-enable tree and      synthesis and placement in runs/
              clock cells, which need about 8,000.           clock cells budgeted on their own
                                                             lines.
10  medium    A_DIN hold is 1.05 ns at slow and 0.41 ns at   About 1 ns of delay at slow on each   hold at the fast and slow corners
              fast; from a slice register hold failed by     SRAM data and address input, from     in sign-off
              0.75 ns on about 940 pins.                     delay cells in the slice.
11  medium    Objects need empty cells between them, so the  Full-load power adds each moment      ``workload`` figure
              moment macros are busy in at most 64% of the   macro's idle-cycle access energy.     ``moment_duty_pct`` and the ir
              full-load window.                                                                    check
==  ========  =============================================  ====================================  ==================================

Second review
-------------

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
12  high      Half of revolution N is binned when            An fe reset abandons the frame being  ``reset_fe``, ``reset_core``
              ``rst_fe_n`` alone is asserted. N+1's points   binned and clears the grid. After a
              were added to N's cells. After a core reset    core reset the fe side drops the
              alone in mid-revolution, the rest of N was     rest of a revolution already begun.
              boxed as a full frame.
13  high      The neighbors' trees are built to 3.0 ns. A    The port registers' clock arrival is  neighbor virtual clocks in the
              small clk_fe tree at 1.8 ns makes              built close to 3.0 ns, under the      constraints (3.0 ns at slow,
              ``s_pt_tready`` change at about 2.2 ns, which  cap, and port hold is checked         scaled by corner) and sign-off's
              the front-end captures at 3.0 ns one cycle     against a neighbor clock at 3.0 ns    output and input hold at every
              early, a hold miss of about 0.8 ns.            (slow), scaled by corner.             corner
14  medium    A configuration packet ending with TLAST in    ``s_pt_tlast`` ends a frame only on   ``config``: TLAST on a
              mid-revolution would have ended the frame.     a point beat; an end of frame beat    configuration beat in mid-frame,
                                                             closes a revolution without points.   and an empty frame
15  high      W and N empty, NW and NE with different roots  Both roots are read, the second in    merge latency assertion in the
              and no pending update: two reads were needed   the write slot after the first, and   moment accumulator; ``review``:
              but one was planned, putting the fold at D+7.  the fold is written at D+6.           the NW and NE merge
==  ========  =============================================  ====================================  ==================================

Review of the release 1.1 clock gating
--------------------------------------

The explicit gates of release 1.1 and the clock tree with its gates held in
place were reviewed the same way, against the requirements, the specification
and the changes alone. The review compared the changed ingress and binner with
release 1.0's on the same random traffic and resets (0 output mismatches) and
read the layout.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
16  medium    During an fe reset every capture gate is       The check's antecedent needs the fe   the review's comparison run, seed
              open, so the capture registers load            reset released, as the slice checks   1, which now passes; ``bench`` and
              ``s_pt_tdata``. With the data moving in the    already do. The beat register check   the ingress unit bench
              last reset cycle while ``s_pt_tvalid`` is 0,   has the same change.
              the check "capture register loaded without
              a beat of its slot" fired at the release
              edge on a legal stream.
17  low       A core reset opens the beat gate, and the      The beat register loads zeros in      ``bench`` (``reset_core``,
              beat register loaded ``storage[read]`` in      reset, so no unqualified entry        ``reset_random``); sign-off
              each reset cycle, an entry that the fe side    reaches it.                           crossings
              may be writing in that cycle, outside the
              crossing's qualification.
18  low       ``s_pt_tvalid`` now reaches the fe root gate   Fixed in release 1.2: the stream      ``make check-ports`` in the
              on the centre line, 1,461 um from its pin.     registers are packed at their pins,   release 1.2 run
              The capture registers stand 700 to 900 um      and the fe gate's enable is the one
              from the pin, as in release 1.0, so the        long path, given with its slack in
              plan's rule of a register within 100 um of     the specification (Floorplan).
              every input pin is not met.
==  ========  =============================================  ====================================  ==================================

Review of the release 1.2 base layers
-------------------------------------

The spare cells, the stream registers at their pins and the changed box
extractor and skid buffer of release 1.2 were reviewed the same way, against
the specification, the interface document and the changes alone, on a layout
built from them. The review read the layout's DEF and timing, simulated the
drain state with its own bench, and proved the new skid buffer equal to release
1.1's at its ports (induction from reset on a 4-bit copy).

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
19  medium    ``m_box_tready`` reached the 65 skid data      The skid register takes every beat    ``make check-ports``; the review's
              registers, 198 to 278 um from its pin,         while it is empty, so the ready       proof of the skid buffer's ports
              because their load enable held                 input reaches no skid data enable,
              ``out_ready``, and 14 output registers 101 to  and ``m_box_tready`` takes the
              141 um away, because its pin stood at the end  middle of a 100 um span of east
              of the east span.                              pins.
20  medium    ``s_pt_tvalid`` reached the four capture gate  ``s_pt_tvalid`` takes the middle of   ``make check-ports``
              enables 155 to 169 um from its pin, at the     the west pins, so the gates, which
              top of the 439 um west span.                   stand among their registers, are
                                                             near it.
21  medium    The box extractor's unit bench still checked   The check waits one more cycle, and   ``make unit-boxer`` and its
              the old ``boxer_busy`` timing and failed on    the bench runs from make on           failing case
              the new RTL; no make target ran it, so this    generated data.
              went unseen.
22  medium    The integration notes' pin table gave release  Taken from the release 1.2 layout.    the integration notes
              1.1's spans.
23  low       The specification's fe gate paragraph held no  Taken from the release 1.2 run.       the specification (Floorplan)
              figures yet.
24  low       The README and case 18 said that the capture   Rewritten for release 1.2.            README
              registers stand 700 to 900 um from the pins.
25  low       The specification gave eight inputs to each    "Up to eight".                        the specification (Spare cells)
              spare tie cell; a cluster has 28 inputs.
26  low       A layout script's comment referred to the      The comment states the rule.          none needed
              plan instead of stating the rule.
==  ========  =============================================  ====================================  ==================================


Review of the late-change procedure (release 1.3)
-------------------------------------------------

The procedure for the first metal-only change was read against the
requirements, the locked limits and the rebuilt release 1.2 layout (its DEF,
netlist, parasitics and sign-off timing) before the change was made (cases 27
to 31). A fresh reviewer then read the change itself (the interface and
specification text, the patch and the mapping onto spares), worked its cases
through the changed netlist and found cases 32 and 33. The reviewer found no
fault in the RTL change or its mapping: every new flip-flop input and every
new beat bit, read from the changed netlist, equals the RTL's over all inputs
in all 35 states, and gate-level runs of the changed netlist gave the expected
sequence numbers across the wrap, each reset alone and both at their minimum
length. Every case below is answered by the procedure that release 1.3
follows.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
27  high      375 nets of the base have wires on TopMetal1,  The touched nets are routed alone in  ``make check-held-layers`` and its
              among them the clock trunk at x = 2,224 um     a scratch session in which every      failing case; sign-off ``frozen``
              over ``spare_b1_r2_c11``. An incremental       other net is held as special wiring,  of ``arendal_ogc_eco1`` with
              route moves neighbours and trunks whatever     and their wiring is spliced into the  TopVia1, TopMetal1, TopVia2 and
              their wire type, so TopMetal1 and TopVia1      changed DEF. The held layers are      TopMetal2 under ``layers``
              would change.                                  checked net by net before sign-off.
28  high      The fan-in of the eight skid data registers    The smallest patch is derived         sign-off ``equiv`` of
              for bits 63:60 in the patched synthesis holds  against the base netlist, reusing     ``arendal_ogc_eco1`` against the
              84 cells, 25 of kinds that no cluster has      the status beat 1 decode, the skid    patched copy's synthesized netlist
              (a22oi, nand2b, nand3, nand4, nor3, buf_2,     valid, the reset's complement and
              inv_2, delay cells), so a copy of its cones    the old bits' complements: 31 spare
              can't be mapped onto spares.                   cells of six kinds.
29  high      The gated-flop, power split and scan shift     Used spares are told from unused      the own checks on the change's
              checks drop every ``spare_*`` flop by name,    ones by their connections (a clock    layout (``make eco-checks``) and
              so four chained flops would give chain 7 more  on ``CLK``). The change writes to a   the scan check's spare-chain case
              flops than recorded and never count in the     folder of its own with its own chain
              gated share. The scan check also took the      record, which the scan check reads.
              newest database in the base's flow folder.
30  high      A lock check run inside the patched copy       The change's level runs from the      CI's ``lock,design,bench,coverage,
              compares the patched ``ogc_boxer.sv`` with     project's root, whose files stay      mutants`` run of
              the locked one and fails on every CI run.      unpatched, with its design, bench     ``arendal_ogc_eco1``
                                                             and synthesized netlist in the copy.
31  medium    The leaves ``clknet_leaf_0__00817_`` to        The new flops join nets behind the    ``make eco-report`` (before and
              ``clknet_leaf_25__00817_`` drive only clock    root gate that drive flop clock pins  after), the own clock check and
              gates. A new flop there is clocked a gate and  directly and have room under the      sign-off ``clocks`` and ``slack``
              a buf_8 ahead of the skid registers that it    fanout limit, and their insertion,    on the change's layout
              feeds, whose hold slack at fast is 0.314 ns,   skew and clock-pin slew are reported
              with only buf_1 and buf_4 spares to repair.    before and after.
32  medium    The project's own checks on the change ran     The change's layout stage depends on  sign-off ``equiv``, ``rtl`` and
              the new bench on the patched RTL only, and     the patch, and a gate-level run of    ``gatesim`` of
              the layout stage did not depend on the patch,  the sequence test on the change's     ``arendal_ogc_eco1``; the own
              so an RTL and a layout that disagree (the      routed netlist is an own check,       gate-level sequence run and its
              count stepping in ``STATUS_FIRST``, say)       which fails on release 1.2's netlist  failing case on release 1.2's
              would pass them.                               (sequence number 0 where 1 is due).   netlist
33  low       The integration notes still gave release       The mapping leaves the output         the integration notes (Scan,
              1.2's scan chains (1 to 7 hold 816 or 817, 84  registers' clock nets and Q nets      Clock-to-output); ``make check-
              spares off the chains) and clock-to-output,    alone, and the notes are rewritten    power``'s timed run on the
              and the first mapping made                     from the release 1.3 run (chains 5    change's layout
              ``m_box_tdata[49]`` 4.265 ns at slow (4.177    to 7 hold 817, 818 and 818, 80 spare
              before) and ``m_box_tdata[48]`` 4.607          flops stay off the chains).
              (4.527), from a later output-register leaf
              and a scan link from ``out_data[48]``.
==  ========  =============================================  ====================================  ==================================

Review of the testbench read point (speed grade 125 MHz)
--------------------------------------------------------

The plan for the 125 MHz speed grade moves the testbench's output reads off
the falling edge before the testbench is locked for that grade (case 34). A
fresh reviewer then read the testbench change against the specification and
the interface document, compared the old and the new testbench's logs over
every run at 8.695 ns, ran every run at 8.0 ns, and ran a copy of the top
whose outputs were delayed by a set time. The reviewer found cases 35 to 37
and no check made weaker, no beat left uncompared and no output read at
another time than its read point. Every check that moved into the read
processes is judged against the same edge's reset and handshake as before.
The logs are the same except that ``reset_both`` runs 189 clk_core cycles
longer, because its wait for ``s_pt_tready`` now takes the value read 1.0 ns
before the clk_fe edge. The count of clk_fe cycles with ``s_pt_tvalid`` held
and ``s_pt_tready`` low now pairs both for the same coming edge, where it
paired the edge just passed with the next one before; the ``backpressure``
run prints the same count.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
34  high      The testbench read outputs at the falling      Outputs are read at the neighbor's    ``make check-power`` (timed runs
              edge of clk_core. The box stream's             next edge less the output delay, 1.3  at 8.695 ns) on both layouts,
              clock-to-output at slow (3.69 ns for           ns before the next clk_core edge for  ``make power-at-period`` (timed
              ``m_box_tdata[49]`` to 4.18 ns for             the box stream and 1.0 ns before the  runs at 8.0 ns) on the change's
              ``m_box_tdata[42]`` at the least load, from    next clk_fe edge for                  layout, ``make
              the port's edge) straddles the 4.0 ns half     ``s_pt_tready``. Inputs are still     check-read-point-fails``
              period at 8.0 ns, so a timed run would read    driven at the falling edge. The
              some beats a cycle late and fail. At 8.695 ns  change's patch carries the same
              only 0.17 ns was left, and release 1.3's       bench.
              first mapping failed there without a timing
              fault.
35  high      After the read-point change the bench hunks    The patch's bench hunks are written   ``make eco-source`` in ``make ci``
              of ``eco/eco1.patch`` landed one line off, so  again against the new bench.          and ``make signoff``; ``make
              ``make eco-source``, which refuses any                                               eco-bench-fails``
              offset, stopped every target of the change in
              ``make ci`` and ``make signoff``.
36  medium    The read point counts from the neighbor's      The read point stays at the           sign-off ``slack`` (output setup
              edge at 3.0 ns, but the constraints count the  neighbor's edge, the latest time at   in every mode and corner); ``make
              output budgets from the block's own mean       which the neighbor can take an        check-read-point-fails``
              arrival (2.50 ns at slow). A box output that   output, as the plan sets it. The
              arrives 6.5 ns after the edge at 8.0 ns, 0.3   specification says that the
              ns past its budget, passes the bench, and the  constraints' budgets are 0.5 ns
              specification said that an output past its     stricter and that sign-off's setup
              budget fails the timed runs.                   check holds them, not the testbench.
37  low       The specification's clock-to-output figures    The condition is stated again.        the specification (Clocks)
              for the box stream had lost their condition,
              the least load of the timing model's tables.
              At the constraints' load they are larger.
==  ========  =============================================  ====================================  ==================================

Review of the 125 MHz speed grade (release 2.0)
-----------------------------------------------

The plan for a second speed grade, clk_core at 125 MHz on a new base layout
signed off at both grades on one GDS, was read with its limits against the
requirements, the release 1.3 records and the timing of the release 1.3 layout
read at 8.0 ns. The SRAM read, moment loop, port, crossing and scan budgets
were recomputed at 8.0 ns and found as planned. The cases below were fixed in
the plan before work on the grade began.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
38  high      The bench read outputs at the falling edge     The read point moved to the           cases 34 to 37 above
              of clk_core, which the box stream's            neighbor's next edge less the output
              clock-to-output at slow straddles at 8.0 ns.   delay before the bench was locked
                                                             for the grade.
39  high      The chip grid's IR share in the integration    The integration notes give the        ``make check-ir-taps`` and
              notes came from the 115 MHz drop. At 125 MHz   chip's share from the 125 MHz         sign-off ``ir`` of
              the five-tap drop at 1.25 times full load      figures for both grades; the          ``arendal_ogc_125``
              rises to about 0.89%, so a chip grid built to  five-tap variants include the 125
              1.18% gives 2.07%.                             MHz level.
40  high      The lock held release 1.2's RTL, constraints,  The lock of the 1.2 base is lifted,   ``signoff run --only lock`` of
              layout stages and design description, so       and it holds the two block limits     both levels in ``make ci``
              folding the change in or setting 8.0 ns        files and the testbench.
              fails the lock check at every level.
41  high      With ``design.json`` (8.695 ns) the grade's    The grade's configuration names       ``make check-grade-design`` in
              sign-off runs its bench, gate-level runs and   ``design_125.json``, equal to the     ``make ci``; the 125 MHz level's
              power window at 115 MHz, and its idle-cycle    block's but for clk_core at 8.0 ns,   record (period_ns, power window,
              macro power of 4.6 mW is a 115 MHz figure.     and adds 5.0 mW of macro power.       full-load power)
42  high      ``make signoff`` held the final DEF to         The change's level, patch and         ``make signoff`` from a clean
              release 1.2's digest and applied the change's  digest check left ``make signoff``;   clone; ``make check-base-fails``
              patch to sources that already hold it, so the  the digest check holds release 2.0's
              first clean rebuild fails before either grade  final DEF from the commit after the
              is judged.                                     release run.
==  ========  =============================================  ====================================  ==================================

Review of the moment loop at 8.0 ns (release 2.0)
-------------------------------------------------

The RTL change of the moment loop (operand selects decoded a cycle ahead into
one register copy per byte of the entry, and a lookahead adder for the count
and the five sums) was read against the specification's hazards and fixed
latencies by one reviewer who had no part in it. The reviewer proved the adder
equal to ``a + b`` at 24 and 40 bits and at fifteen other widths, compared the
old and the new moment accumulator in a bounded sequential check to step 10
with every input free, and worked the select timing case by case. No high or
medium fault was found.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
43  low       ``op_first[3]`` and ``op_forward[3]`` were     The operand pipeline carries          the locked bench at both grades;
              left unread by the change, and                 ``op_first`` and ``op_forward`` to    sign-off ``rtl`` and ``equiv``
              ``op_first[4]``, ``op_forward[4]`` and         stage 2 and ``op_child`` in stage 1
              ``op_child[2]`` to ``[4]`` were unread before  only.
              it. Synthesis dropped them, but the RTL read
              as if those stages were used.
44  low       ``!op_first[2]`` in ``cell_forward_next`` and  Kept as guards. Removing a term so    none: no run can tell a redundant
              ``!cell_first_next`` in ``select_a_write``     that no mutant can fall on it would   term from its absence
              can never change a result, because stage 1     change the mutant draw.
              already excludes a forward on a first update
              and two valid stages are two cycles apart.
45  low       The new comments were sentences where the      Written as labels.                    reading only
              project writes labels.
46  medium    The design's bench never makes a carry from    ``make unit-adder`` checks the adder  ``make unit-adder`` and ``make
              Sx bit 16 through bits 17 to 19, so the        against the simulator's addition      unit-adder-fails`` in ``make ci``
              mutant that drops the carried part of a        for a carry from every bit over
              group generate survives the mutant run.        every run length; the locked bench
                                                             is not changed.
==  ========  =============================================  ====================================  ==================================

Review of the box stream ready change (release 2.0)
---------------------------------------------------

The skid buffer's data select, the constraints' corner role and the placement
of the stream registers, gates and ready logic (``runs/box_ready_fanout.rst``)
were read against the specification and the interface document by one
reviewer who had no part in them. The reviewer proved the new skid buffer
equal to the old one from any matched state (sequential equivalence by
induction, which fails on a mutant that swaps the select), listed every reader
of the mode files with the role it sets, and read the layout's placement of
the 67 box stream registers and their 11 gates. No high fault was found, and
every case below was answered before the release run.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
47  medium    An unset corner role dropped both neighbour    The mode files stop on an unset       ``make check-handoff-fails``
              clocks and their port hold without a word,     role, synthesis sets the role none,   (views without
              and the hand-off check never looked for them.  and the power report sets slow. The   ``clk_core_neighbour`` and without
              A copy of the hand-off constraints with every  hand-off check requires both          ``s_pt_tvalid``'s neighbour hold);
              neighbour line removed passed it.              neighbour clocks and the minimum      ``make check-handoff``
                                                             delay of ``s_pt_tvalid`` and
                                                             ``m_box_tready`` on them in func and
                                                             capture at both grades.
48  low       Leaving the neighbour clocks out in            Stated in the run record, and both    the release run's ``make signoff``
              synthesis also puts ``u_binner.clear_count``   levels get a whole sign-off run on
              behind a gate and moves the cell count         this netlist.
              (27,766 against 27,804); the commit named the
              skid buffer only.
49  low       The gates near the ready pin were held from    Held whenever the side has an anchor  ``make check-ports``
              the tree on only where the side also had       input.
              room beside its registers, so with no room
              the tree builder would move them back
              unseen.
50  low       The global placement log counted the four      Counted for each input.               the flow log
              ``s_pt_tvalid`` gates again for
              ``m_box_tready`` (15, not 11).
51  low       An input whose registers and gates all lie     The flow says so in its log.          the flow log
              beyond reach left its logic where it was
              without a word.
52  low       The specification's Floorplan section did not  Rewritten from the release run.       the specification (Floorplan)
              describe the east side's rules and still
              listed the three wire misses as open.
53  low       Several new comments strung facts along with   Rewritten as plain sentences.         reading only
              colons and semicolons.
==  ========  =============================================  ====================================  ==================================

Review of the power recovery (release 2.1)
-------------------------------------------

The plan for release 2.1, a new base layout of the same function with less
power in every activity at both grades, was read against the requirements,
the specification and release 2.0's records. The margins, the goal and the
ratios were recomputed from release 2.0's figures. The cases below were fixed
in the plan before any layout run.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
54  high      Fixes judged on the placed or tree-stage       Release 2.0's placed and tree-stage   ``make power-views`` (stage splits
              database against a goal from the routed,       databases are rebuilt from its        of both releases in
              extracted, timed release run: release 2.0's    release commit and split the same     ``runs/power_recovery_2_1.rst``)
              placed database has 10 delay cells against     way; each fix is judged against 2.0
              1,495 routed and no tree, and no stage before  at the same stage and accepted only
              routing has glitches, so an unchanged layout   on routed, extracted, timed figures
              reads far from 15.995 mW there and a fix can   at both grades.
              be misjudged.
55  medium    In the full-load window each moment slice is   The moment unit's power is split      ``make moment-cycles`` at both
              idle in 9,944 of 16,528 cycles, so a saving    into busy and idle cycles, savings    grades in ``make power-views``
              that acts only in idle cycles could meet the   of idle cycles alone are listed
              goal through the window, not through less      apart, and the full load with the
              power at the specification's full load.        unit busy in every cycle is
                                                             estimated with its five-tap IR.
56  medium    Binning is capped in mW but full load has no   Binning at 115 MHz with delays is     ``make check-power`` and ``make
              floor: at 15.20 mW full load the binning       named as the binding case, and both   power-at-period``
              ratio with delays at 115 MHz is 30.15%, and    ratios stay inside their bars in
              it crosses 31.5% below 14.55 mW unless         both activities at both grades.
              binning falls too.
57  medium    Every bar sat at its limit, so every margin    Only setup at 125 MHz may be spent,   sign-off hold with the neighbour
              could be spent: taking 0.4 ns of root delay    down to +0.40 ns; the root delay      clocks; ``make check-ports``;
              out at slow passes insertion, skew and setup,  cells stay, clock savings come from   ``make check-clocks``
              but takes ``m_box_tdata[44]``'s neighbour      below the unit root gates, and port
              hold below zero, and its repair puts delay     hold against the neighbour clocks
              cells on port wires already at 191.3 of 200    holds at every corner.
              um.
58  medium    A fallback that shipped any saving with the    2.1 ships only with SIGNOFF PASS at   the release run of 2.1
              miss in the pending list could replace a       both levels, nothing pending, every   (``runs/release_2_1.rst``)
              signed-off block with one that is not, for a   own check passing and a saving of at
              saving within the timed runs' spread.          least 2% at both grades above the
                                                             measured spread between two start
                                                             seeds.
==  ========  =============================================  ====================================  ==================================

Review of the clock tree and ECO changes (release 2.1)
------------------------------------------------------

The constraint and flow changes of release 2.1 (the clock slew limit, the
read registers' clock buffers, the stream gates held from the tree and the
ECO's hold floor) were read against the specification and the interface
document on the layout that they built. The findings were fixed before the
release run as stated.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
59  high      With the clock slew limit of 0.3 ns,           The clock check reads every pin of    ``make check-clocks`` (fails the
              ``clk_fe``'s last root delay cell drove the    the clock network, and a buffer now   earlier layout) and
              long trunk wire at 1.142 ns at slow, and the   drives each trunk with the delay      ``make check-clocks-fails`` in
              clock check passed because it read only the    cells between pin and buffer.         ``make signoff``
              cells' own clock pins.
60  medium    The limit of 0.3 ns had no stated reason, and  Kept, with the reason in the          sign-off ``clocks`` at both levels
              sign-off's bar of 150 ps at the registers'     constraints; a limit of 0.22 ns at    (135.4 ps)
              clock pins at the typical corner binds first   slow was tried, and it broke the
              (138 ps on the first layout).                  goal (15.30 mW with delays at 115
                                                             MHz) and its own limit at one gate.
61  medium    The ECO's hold floor equals the bar of 0.05    Not changed: a margin above the       sign-off ``slack`` at both levels
              ns while the ECO times one RC model without    floor padded port paths with
              case analysis; sign-off read 0.010 ns less     hundreds of buffers. Sign-off's hold
              than the ECO on the first layout.              at fast is the figure that the
                                                             release reports and holds to the
                                                             bar.
62  low       The ECO ran its hold repair whenever it        The hold repair runs only below the   the ECO log; ``make check-ports``
              repaired anything, also with hold above the    floor, and the stream ports' paths
              floor, and padded 373 endpoints with 309       are held from it.
              buffers.
==  ========  =============================================  ====================================  ==================================

Review of the fixes to the clock check and the ECO (release 2.1)
----------------------------------------------------------------

The fixes of cases 59 and 62 (the clock check's pins, the trunk buffers, the
ECO's hold repair and its held stream nets) were read on the layout that they
built, by a reviewer who had not seen them.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
63  medium    Holding the stream chains' nets from the       The comment and the specification     ``make check-ports`` (longest wire
              ECO's hold repair kept new cells off them,     say that cells on those nets may be   163.0 um)
              but the repair still resized four of their     resized; the wire limit is judged on
              delay cells (``m_box_tdata[16]``, ``[46]``,    the result.
              ``[55]``, ``[57]``), so the comment and the
              specification promised more than the flow
              did.
64  medium    The held nets include the port registers' Q    The ECO stops with the worst path     the ECO stage (seen stopping with
              nets, which also feed the next flop's scan     when hold stays below the floor       a floor of 0.3 ns on this layout)
              data pin, so a hold shortfall on such a scan   after its repair. Not otherwise
              hop could not be repaired and the ECO ended    changed, because this layout meets
              without error below the floor.                 the floor there.
65  low       Only chains of single buffers and delay cells  Stated in the specification.          ``make check-ports``
              are held; the repair may add cells after the
              logic of ``s_pt_tvalid`` or ``m_box_tready``.
66  medium    The clock check found the slew limit only in   Both orders and nested constraint     ``make check-clocks-fails`` (both
              the form ``set_max_transition VALUE            files are read, and a limit that      orders); a limit written through
              -clock_path`` one source level deep; the       cannot be read fails the check.       ``expr`` fails
              other order, a variable or a nested file gave
              no limit, and the check then read no slew.
==  ========  =============================================  ====================================  ==================================

Faults of release 2.1
---------------------

Two faults of release 2.1, each shown by its failing case, are fixed in
release 2.2.

==  ========  =============================================  ====================================  ==================================
#   severity  failing case                                   fix                                   covered by
==  ========  =============================================  ====================================  ==================================
67  high      2 to 6 points of a revolution, then two core   FE_HOLD goes to FE_STOP while the     ``core_reset_pairs`` with
              resets of 16 cycles, the second 5 to 7         core reset is seen, so the fe side    ``+fe_ratio=1`` and ``2``, k 0 to
              clk_core cycles after the first one's release  resumes only after a whole new        16, at both grades, which fails on
              (8 to 11 with clk_fe at twice the clk_core     handshake, in either order of the     release 2.1's ingress; ``make
              period). The fe side resumed for one cycle     synchronized reset and request.       unit-ingress`` (late handshake
              between the fall of its synchronized reset                                           synchronizers) and
              and the rise of the new request and forgot                                           ``unit-ingress-fails``
              the begun revolution, so its rest was binned
              as a frame. The same early resume could take
              a beat that the handshake then dropped.
68  medium    ``scan_en`` was held by case analysis in       Shift mode leaves ``scan_en`` free    sign-off ``slack`` in shift at
              every sign-off mode, and the layout cut setup  with 20 ns against each clock's       both levels; ``make
              from it to the 1,254 clk_fe flip-flops, so no  registers; the tester's one shift     report-scan-enable`` (every scan
              mode timed the scan enable before a shift or   clock makes the two clocks            enable pin) and
              capture edge.                                  synchronous there. The layout times   ``report-scan-enable-fails``
                                                             each branch against its own clock at
                                                             half that clock's period.
==  ========  =============================================  ====================================  ==================================
