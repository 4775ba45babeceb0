# Arendal-OGC

Arendal-OGC is the polar occupancy-grid clusterer and box extractor of a lidar
ECU. It bins one sensor revolution, received on a 64-bit AXI4-Stream, into a
grid of 96 azimuth columns by 85 range rings, labels the connected occupied
cells in a single pass, accumulates the moments of every object, and sends one
oriented box per object (center, heading, length, width, height span) on a
second 64-bit AXI4-Stream. It is one flat block, `arendal_ogc`, in IHP SG13G2:
clk_core at 115 MHz, the point input on the front-end's 100 MHz clock, 14 SRAM
macros on a 2,746 x 1,830 um die.

![routed layout](runs/routed.png)

*The routed layout of the base (`make picture` in the release 1.3 run; release 1.3 keeps its base layers and changes 73 nets' wiring), the placed layout is `runs/placed.png`, and `runs/eco1_change.png` marks the change's 31 spare cells and 73 rerouted nets around the box extractor (`make eco-picture`, same run).*

The last signed-off design is **release 1.3**. Its sources are kept at
their commits, and from release 1.3's successor on the status record's
sequence number (status beat 1 bits 63:60), which release 1.3 added as a
metal-only change on release 1.2's layout, is part of the RTL, the model, the
testbench and the cases. These sources build a new base layout, release 2.0,
which is not signed off yet: the figures below are release 1.3's.

Releases are rebuilt at their commits, each with its run record:

| release | commit | command | record |
|---|---|---|---|
| 1.3 (release run) | 5ea15ad | `git checkout 5ea15ad && make signoff` | `runs/release_1_3.rst` |
| 1.3, testbench read point | 00fc1e9 | `git checkout 00fc1e9 && make signoff` | `runs/bench_read_point.rst` |
| 1.2 | 6b97e73 | `git checkout 6b97e73 && make signoff` | `runs/release_1_2.rst` |
| 1.1 | 2fd32ff | `git checkout 2fd32ff && make signoff` | `runs/release_1_1.rst` |
| 1.0 | 6ffe470 | `git checkout 6ffe470 && make signoff` | `runs/release_1_0.rst` |

## Targets

These are release 1.3's figures. Every one comes from `make signoff` with `THREADS=8` on a fresh clone of
commit 00fc1e9, then `make handoff` and `make check-handoff`
(`runs/bench_read_point.rst`). Its layouts are release 1.3's byte for byte,
and its figures equal those of release 1.3's run at 5ea15ad
(`runs/release_1_3.rst`). Both sign-off runs matched `runs/signoff.csv`.
Figures are those of the release 1.3 layout; the base level's are release
1.2's where they differ.

| target | limit | measured | source |
|---|---|---|---|
| sign-off of the base and of the change, every mode and corner | SIGNOFF PASS | SIGNOFF PASS for `arendal_ogc` (30 checks) and `arendal_ogc_eco1` (31 checks, frozen included), the kit's extra DRC rules included | `signoff run` |
| the rebuilt base is release 1.2's | final DEF as released | sha256 18c705f1...a5bf0, as release 1.2 | `make check-base` |
| metal-only change | base layers, ports, pins, outline kept | 0 cells added, removed, moved or resized; 73 nets rerouted; TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged | sign-off frozen, `make check-held-layers` |
| setup slack | met | +0.512 ns (base +0.548) | sign-off, worst of all modes and corners |
| hold slack | met | +0.068 ns | sign-off |
| worst slack through the change, setup / hold | met | +1.845 / +0.606 ns at slow, +5.739 / +0.215 ns at fast | `make eco-report` |
| die area, frozen at RTL freeze | 5,024,010 um2 at most | 5,024,008 um2 (2,746.08 x 1,829.52 um) | sign-off goal |
| clock insertion delay, clk_core / clk_fe | 3.0 ns at most | 2.700 / 2.634 ns (slow) | `make check-clocks` |
| clock skew, clk_core / clk_fe | 0.6 ns at most | 0.362 / 0.039 ns (slow) | `make check-clocks` |
| idle standard-cell power, zero-delay / with delays | 15% of full load at most | 4.19% / 4.02% (0.608 / 0.615 of 14.496 / 15.287 mW) | `make check-power`, routed netlist |
| binning-only standard-cell power, zero-delay / with delays | 35%, and 31.5% since release 1.1 | 28.14% / 28.79% (4.078 / 4.402 mW) | `make check-power`, routed netlist |
| full-load standard-cell power, zero-delay / with delays | 16.22 mW at most since release 1.1 | 14.496 / 15.287 mW (1.2: 14.495 / 15.286) | `make check-power` |
| flip-flops behind clock gates | 90% at least | 99.45% (6,934 of 6,972, the change's four flip-flops included; the 80 unused spare flip-flops have no clock) | `make check-gated-flops`, routed netlist |
| SRAM enabled without an access, or with scan_mode high | never | never, 14 macros in 13 runs, on the RTL and at the macro pins of the routed netlist, whose reads and writes equal the RTL's | `make check-sram-enables`, `make check-sram-enables-routed` |
| static IR drop at 1.25 times full load, taps at both edges | 2% per rail | 0.46% worst (0.367% at full load, limit 1.6%) | sign-off ir, ten pins per rail |
| the same with five taps per rail in all | 2% per rail | 0.82% worst (0.657% at full load) | `make check-ir-taps`, both phases |
| stream registers within 100 um of their pins | every stream port | farthest 84.2 um (`m_box_tready`); the fe root gate's enable, 1,396 um, is the stated exception | `make check-ports` |
| scan chains | every flip-flop on a chain | 6,972 flip-flops shifted through 8 chains (chains 5 to 7 hold 817, 818 and 818) | `make check-scan` |
| the kit's DRC deck with its extra rules | no marker | none | sign-off drc |
| stricter reading of the kit's antenna deck, whole GDS | no marker | none (31 rules) | `make check-antenna-strict` |
| testbench read point in the timed runs | box stream 1.3 ns, `s_pt_tready` 1.0 ns before the next rising edge | the timed workload run fails with `m_box_tdata[42]` 3.6 ns later and passes with 2.6 ns later (past the falling edge), on both layouts | `make check-read-point-fails` |
| power ratios at clk_core 8.0 ns, for information, zero-delay / with delays | 15% idle, 31.5% binning | idle 3.91% / 3.75%, binning 27.74% / 28.40% of 15.708 / 16.570 mW, bench passing | `make power-at-period`, the change's routed netlist timed at 8.695 ns |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 | bench `+test=workload` |
| cells | about 31,000, ceiling 62,000 | 37,827 in the final layout with clock tree, hold buffers and 1,428 spare cells, 31 of them in use | flow, final stage |
| coverage, lines / branches | 90% / 90% | 99.50% / 99.13% (patched copy) | sign-off |
| mutants caught | 85%, 70% in control | 96.7% (29 of 30), 100% in control (20 of 20), on the patched copy | sign-off |

Power ratios are standard-cell power at the slow corner on the routed netlist
with extracted parasitics. The zero-delay activity leaves glitches out; the
activity with delays simulates the routed netlist with the slow corner's
delays from the extracted layout. Full load adds each moment macro's
idle-cycle access power for the IR check (Arendal-OGC specification, Power).
The five-tap figure feeds each rail at its five positions only, alternating
between the north and south edges, in both phases (`doc/integration.rst`,
Supply).

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the cases
  of both plan reviews, of the reviews of release 1.1's gating and release
  1.2's base layers, and of the late-change procedure and the release 1.3
  change.
- Release 1.3's metal-only change, signed off at its commits. Its RTL, model,
  testbench and case changes are folded into the sources, and the sequence
  number is base function. The late-change procedure stays for the next
  change on the new base (`scripts/late_change.mk`, `flow/eco1_*.tcl`:
  netlist edit on spares by query, routing of the touched nets with every
  other net held, splice, held-layer and base-digest checks); the digest
  check fails on a damaged DEF, and holds release 2.0's final DEF once that
  is released.
- Bit-exact reference model and its generated cases.
- RTL of all five units at full size, frozen with the outline
  (`runs/rtl_freeze.rst`); after freeze, one change for binning power in
  release 1.0, the explicit gates of release 1.1, and in release 1.2 a box
  extractor and skid buffer whose ready input reaches only the output
  registers.
- Top-level testbench with twelve runs and the extra runs `last_point` and,
  in the patched copy, `sequence`,
  coverage and mutants at their bars; a unit bench of the box extractor
  (`make unit-boxer`) and a proof that the labeler's cell-queue count stays
  below 4 (`make check-formal`).
- Constraints by mode, synthesis, floorplan, power grid, scan, placement with
  the stream registers packed at their pins and 84 spare-cell clusters, clock
  trees with the unit gates held on the centre line and the port registers
  near the neighbors' 3.0 ns, routing, ECO, GDS, and a whole sign-off run that
  passes, the kit's extra DRC rules included.
- Hand-off views of the release 1.3 layout (`make handoff`: GDS, LEF, Liberty
  and SPEF per corner, netlist, SDC per mode, power and IR reports), their
  check, the abstract held to release 1.2's size and pins, and the
  clock-to-output table by interface (`make check-handoff`), and integration
  notes (`doc/integration.rst`) with the change, pins, spare cells and timing.
- Own checks: clock insertion and skew, gated-flop share, SRAM enables on
  the RTL and on the routed netlist, unknown control outputs after reset, scan
  shift through all eight chains, power ratios from zero-delay and timed
  activity, power by unit and kind, the stream registers' distance, slack and
  clock arrival (`make check-ports`), the SRAM models' hold misses against
  the layout's Liberty slack (`make check-sram-hold`), and the stricter
  antenna reading; each is shown failing on a damaged input.
- IR with five taps per rail in all, judged by sign-off's ir check on two
  variants of its configuration (`signoff/taps/`).
- The testbench's read point: outputs are read at the neighbor's next edge
  less the output delay, inputs are still driven at the falling edge, the
  timed power runs pass at 8.695 ns on both layouts and at 8.0 ns on the
  change's, and a box output made later than the read point fails them.

Open and known weaknesses:
- Release 2.0 (a new base layout, with a 125 MHz grade) is not built to
  sign-off yet; the table above gives release 1.3's figures, which the
  current sources do not rebuild.
- The chains near the change's clusters (5, 6 and 7) hold 817, 818 and 818
  flops against 816 on chains 1 to 3, so they are not all within one
  flip-flop of each other. Metal5 and Via4 changed with the touched nets that
  had wires there. The sequence run is an extra run, which sign-off does not
  count under its release bars; no mutant of its draw fell into the new logic,
  and 15 written by hand were all caught.
- The binner's `pipe_empty` mutant and a grid slice's word-gate mutant are
  caught only by the extra run `last_point`, which sign-off counts in this run
  but not under its release bars (`--release`), because the design's own bench
  already holds the twelve runs that sign-off allows; there the control draw
  is 18 of 20. The
  labeler's queue-count mutant is shown equivalent by proof, and stays a
  survivor to sign-off's own analysis (`runs/test_items_1_2.rst`).
- Equivalence in CI takes RTL x values as any value
  (`runs/ci_equivalence.rst`); sign-off's equiv and rtl checks pass, with 44
  of 24,636 compare points of the rtl check resting on random cycles, all
  middle product bits of multiplier-fed registers in the moment accumulator.
- The timed power activity holds the cell models' notifiers at rest and starts
  the flops from random values through a run-time copy of the kit's flop
  primitive with added rows. The SRAM models' flat 1 ns hold limits are
  reported as missed (10,306 times, on enables only), and `make
  check-sram-hold` shows the layout's Liberty hold slack positive at every
  such pin. Full load adds an estimate of the moment macros' idle-cycle power.
- Release 1.3's layout repairs port hold against the fast corner's neighbor
  arrival at both corners, and the delay cells this puts on `m_box_tready`
  make it the worst setup path (+0.548 ns in the base, +0.512 ns in the
  change's layout). The layout at 8.0 ns repairs each corner against its own
  neighbor arrival and places the SRAM read registers against their pins
  (`runs/timing_8ns.rst`).
- The testbench reads outputs at the neighbor's edge (3.0 ns at slow) less
  the output delay, 0.5 ns later than the constraints' output budgets, which
  count from the block's own mean arrival; sign-off's setup check holds those
  budgets, and the timed runs catch only an output past the read point. The
  read-point case covers the box stream only.
- The port check's slacks come from the kit's Liberty (revision 0.1.4) and
  read 0.03 to 0.2 ns below sign-off's, which reads the platform's copy.
- The kit's density rules were not run, because the block has no metal fill;
  the chip adds fill over the whole die.
- The cell count is above the planned 31,000 at the smallest allowed column
  count.
- In a clone without the locked limits beside it, sign-off's lock check reads
  N/A.

## Building and testing

Test command (run by `.ci/run`, about 8 minutes):

    make ci

It runs the model's self-checks, checks that `tests/cases/` is what
`model/gen_cases.py` writes, runs `signoff run signoff/arendal_ogc.toml --only
lock,design,bench,coverage,mutants`, synthesizes and lays the design out
through scan stitching with its floorplan and design checks, proves the
stitched netlist equal to the RTL, runs `signoff --early` on the placed DEF,
and runs the own checks, the scan shift check, the box extractor's unit bench,
the labeler queue proof and the sequence run on two damaged box extractors,
each also on its damaged input.

`make signoff` rebuilds the design from synthesis to GDS, runs the `signoff`
command and every own check on the final layout, among them the sequence,
core-reset and both-reset runs on the routed netlist, and the failing cases of
the late-change procedure's base-digest and held-layer checks. Other targets:
`make synth`, `place`, `cts`, `route`, `final`, `handoff`, `check-handoff`,
`picture`, `checks`, `check-clocks`, `check-power`, `power-split`,
`check-sram-enables-routed`, `check-sram-hold`, `check-ports`,
`check-antenna-strict`, `check-ir-taps`, `handoff-timing`, `power-at-period`,
`check-read-point-fails`, `check-macro-clocks-fails`, `report-paths`,
`unit-boxer`, `check-formal`, `moment-loop`, `netlist-sequence`, and for a late change on the
released base `check-base`, `late-change`, `check-held-layers` and
`eco-report` (Arendal-OGC specification, Late changes).

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools listed with their versions and steps in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the own checks' monitors |
| `model/` | reference model, its self-checks, the case generator |
| `tests/` | generated cases and damaged inputs of the checks (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC by mode and interface |
| `flow/` | layout stages and their checks |
| `scripts/` | own checks |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configurations, the five-tap IR variants (`taps/`), locked limits |
| `runs/` | run table, run records, layout pictures |
