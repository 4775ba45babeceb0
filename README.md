# Arendal-OGC

Arendal-OGC is the polar occupancy-grid clusterer and box extractor of a lidar
ECU. It bins one sensor revolution, received on a 64-bit AXI4-Stream, into a
grid of 96 azimuth columns by 85 range rings, labels the connected occupied
cells in a single pass, accumulates the moments of every object, and sends one
oriented box per object (center, heading, length, width, height span) and a
status record on a second 64-bit AXI4-Stream. It is one flat block,
`arendal_ogc`, in IHP SG13G2, with 14 SRAM macros on a 2,746 x 1,830 um die,
the point input on the front-end's 100 MHz clock, and two speed grades of
clk_core on the same GDS: 115 MHz and 125 MHz.

![routed layout](runs/routed.png)

*The routed layout of release 2.2 (`make picture` on the recording build,
whose final DEF the release run at 14e3a7a rebuilt byte for byte); the placed
layout is `runs/placed.png`.*

The design is **release 2.2**: release 2.1's design with the ingress reset
handshake mended, so that a second core reset during the first one's
handshake no longer lets part of a revolution through as a frame, and with
`scan_en` timed against its 20 ns budget in shift mode, on a new base layout.
`make signoff` on a fresh clone of commit 14e3a7a gives SIGNOFF PASS for both
levels, `arendal_ogc` (clk_core 8.695 ns) and `arendal_ogc_125` (clk_core
8.0 ns), each with 30 checks, the lock and its record of `runs/signoff.csv`
included; nothing stands in `signoff/pending`. Every own check of that run
passed, and `make handoff` and `make check-handoff` on its layout passed. The
commits after it change documents and a testbench comment only. The run is
recorded in `runs/release_2_2.rst`.

Earlier releases are rebuilt at their commits, each with its run record:

| release | commit | command | record |
|---|---|---|---|
| 2.1 | d616b88 | `git checkout d616b88 && make signoff` | `runs/release_2_1.rst` |
| 2.0 | eedbb3c | `git checkout eedbb3c && make signoff` | `runs/release_2_0.rst` |
| 1.3 (release run) | 5ea15ad | `git checkout 5ea15ad && make signoff` | `runs/release_1_3.rst` |
| 1.3, testbench read point | 00fc1e9 | `git checkout 00fc1e9 && make signoff` | `runs/bench_read_point.rst` |
| 1.2 | 6b97e73 | `git checkout 6b97e73 && make signoff` | `runs/release_1_2.rst` |
| 1.1 | 2fd32ff | `git checkout 2fd32ff && make signoff` | `runs/release_1_1.rst` |
| 1.0 | 6ffe470 | `git checkout 6ffe470 && make signoff` | `runs/release_1_0.rst` |

## Targets

Every figure comes from the release run, `make signoff` with `THREADS=8` on a
fresh clone of commit 14e3a7a, and `make handoff` and `make check-handoff` on
its layout (`runs/release_2_2.rst`). Sign-off figures are the worst of every
mode and corner.

| target | limit | measured | source |
|---|---|---|---|
| sign-off, every mode and corner, at 115 and at 125 MHz | SIGNOFF PASS | SIGNOFF PASS for `arendal_ogc` and `arendal_ogc_125` (30 checks each, the record of `runs/signoff.csv` and the kit's extra DRC rules included) | `signoff run` |
| setup slack, 115 / 125 MHz | met | +0.800 / +0.105 ns | sign-off |
| hold slack | met | +0.069 ns (both grades) | sign-off |
| scan_en into every scan enable pin in shift, setup / hold | met | +16.651 ns (slow) / +0.112 ns (fast), 7,004 pins; in the layout's constraints +0.651 / +0.112 ns, clk_fe branches +1.946 / +0.272 ns | `make report-scan-enable` |
| die area, frozen at RTL freeze | 5,024,010 um2 at most | 5,024,008 um2 (2,746.08 x 1,829.52 um) | sign-off goal |
| clock insertion delay, clk_core / clk_fe | 3.0 ns at most | 2.834 / 2.636 ns (slow) | `make check-clocks` |
| clock skew, clk_core / clk_fe | 0.6 ns at most | 0.366 / 0.101 ns (slow) | `make check-clocks` |
| clock slew at every pin of the clock network | 0.3 ns (constraints) | 0.267 ns at slow; 136.1 ps at the registers' clock pins at typical, against sign-off's 150 ps | `make check-clocks`, sign-off clocks |
| no macro clocked after its read registers | margin 0 or more | +0.057 ns at slow, +0.030 ns at fast; every read register within 22.7 um of its pin | `make check-clocks` |
| idle standard-cell power, zero-delay / with delays | 15% of full load | 0.563 / 0.578 mW (4.08% / 3.99%) at 115 MHz, 0.569 / 0.586 mW (3.81% / 3.73%) at 125 MHz; 2.1: 0.592 / 0.600 and 0.598 / 0.607 mW | `make check-power`, `make power-at-period` |
| binning-only standard-cell power, zero-delay / with delays | 35%, and 31.5% since release 1.1 | 3.989 / 4.315 mW (28.94% / 29.81%) at 115 MHz, 4.265 / 4.618 mW (28.55% / 29.43%) at 125 MHz; 2.1: 4.031 / 4.356 and 4.308 / 4.661 mW | the same |
| full-load standard-cell power, zero-delay / with delays | 16.22 mW at 115 MHz, 17.63 mW at 125 MHz | 13.785 / 14.475 mW, and 14.940 / 15.690 mW (2.1: 13.709 / 14.382 and 14.854 / 15.586 mW) | the same |
| full load with the moment unit's standard cells busy in every cycle, with delays (estimate) | 16.22 / 17.63 mW | 15.660 / 16.979 mW (2.1: 15.590 / 16.899 mW) | `make moment-cycles` |
| flip-flops behind clock gates | 90% at least | 99.46% (6,966 of 7,004; the 84 unused spare flip-flops have no clock) | `make check-gated-flops`, routed netlist |
| SRAM enabled without an access, or with scan_mode high | never | never, 14 macros in 13 runs, on the RTL and at the macro pins of the routed netlist | `make check-sram-enables`, `make check-sram-enables-routed` |
| static IR drop at 1.25 times full load, taps at both edges | 2% per rail | 0.49% worst at 125 MHz (0.392% at full load, limit 1.6%; 0.360% at 115 MHz) | sign-off ir, ten pins per rail |
| the same with five taps per rail in all | 2% per rail | 0.90% worst at 125 MHz (0.718% at full load), 0.83% at 115 MHz (0.662%); 0.91% scaled to the busy-cycle estimate | `make check-ir-taps`, both phases |
| stream registers within 100 um of their pins | every stream port | farthest 86.0 um (`m_box_tready`); the fe root gate's enable, 1,376 um away with 1,450 um of wire, is the stated exception | `make check-ports` |
| routed wire from each stream pin to its registers or gates | 200 um | longest 175.8 um (`m_box_tdata[31]`); `m_box_tready` 163.9 um to its 11 gates and 2 registers (219.1 um on the layout of 0be779e, before the cone cells were spread) | `make check-ports` |
| scan chains | every flip-flop on a chain, chains 1 to 7 within one | 7,004 flip-flops shifted through 8 chains: chain 0 holds the 1,254 clk_fe flip-flops, chains 1 to 7 hold 821 or 822 | `make check-scan` |
| the kit's DRC deck with its extra rules | no marker | none | sign-off drc |
| stricter reading of the kit's antenna deck, whole GDS | no marker | none (31 rules) | `make check-antenna-strict` |
| testbench read point in the timed runs | box stream 1.3 ns before the next rising edge | the timed workload run fails with `m_box_tdata[42]` 3.6 ns later and passes with 2.6 ns later at 8.695 ns and 2.0 ns later at 8.0 ns | `make check-read-point-fails` |
| sequence, core-reset and both-reset runs on the routed netlist | pass | pass at 8.695 and at 8.0 ns; fail with the sequence number's lowest flip-flop loading 0 | `make netlist-sequence`, `make netlist-sequence-fails` |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 | bench `+test=workload` |
| cells | about 31,000, ceiling 62,000 | 37,427 in the final layout with clock tree, hold buffers and 1,512 spare cells (2.1: 37,612) | flow, final stage |
| coverage, lines / branches | 90% / 90% | 99.3% / 98.8% by the design's runs alone | sign-off |
| two core resets 0 to 16 cycles apart after a begun revolution | its rest discarded | `core_reset_pairs` passes at both grades with clk_fe at the clk_core period and at twice it, and fails on release 2.1's ingress; `make unit-ingress` passes with late handshake synchronizers and `unit-ingress-fails` fails release 2.1's hold state | extra bench runs, `make unit-ingress` |
| mutants caught | 85%, 70% in control | 93.3% (28 of 30), 90.0% in control | sign-off |

Power ratios are standard-cell power at the slow corner on the routed netlist
with extracted parasitics. The zero-delay activity leaves glitches out; the
activity with delays simulates the routed netlist with the slow corner's
delays from the extracted layout. Full load adds each moment macro's
idle-cycle access power for the IR check, taken over each grade's window
(Arendal-OGC specification, Power). The five-tap figure feeds each rail at
its five positions only, alternating between the north and south edges, in
both phases (`doc/integration.rst`, Supply).

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the cases
  of both plan reviews, of the reviews of release 1.1's gating, release 1.2's
  base layers, the late-change procedure, the release 1.3 change, the 125 MHz
  grade's plan, its moment loop change and its box stream ready change, and
  release 2.1's power recovery plan and its clock tree and ECO changes, and
  the two faults of release 2.1 that release 2.2 mends.
- Release 1.3's metal-only change, signed off at its commits, is folded into
  the sources: the sequence number is base function in the RTL, the model, the
  testbench and the cases. The late-change procedure stays for the next change
  on release 2.2 (`scripts/late_change.mk`, `flow/eco1_*.tcl`: netlist edit
  on spares by query, routing of the touched nets with every other net held,
  splice, held-layer and base-digest checks). The digest check holds release
  2.2's final DEF and fails on a damaged DEF. The scripts of release 1.3's
  change (`flow/eco1_*.tcl`, `scripts/eco_splice.py`) ran on its base at
  5ea15ad and serve the procedure here; no late change is built on release
  2.2.
- Two speed grades on one layout: both grades' constraints come from the same
  mode files through `CORE_PERIOD_NS`, the 125 MHz level names its own design
  description (`design_125.json`, held to `design.json` but for the clk_core
  period by `make check-grade-design`), and the layout is built at 8.0 ns.
- Timing at 8.0 ns fixed at its causes: port hold repaired at each corner
  against its own neighbor arrival, SRAM read registers against their pins
  with a check that no macro is clocked after them (`runs/timing_8ns.rst`),
  and the moment loop's operand selects from registers and a lookahead adder
  (`runs/moment_loop.rst`), with its own unit bench (`make unit-adder`).
- Base-layer items: the `s_pt_tvalid` logic beside the capture gates, a high
  tie in every spare cluster, chains 1 to 7 within one flip-flop, and the
  routed wire in the port check (`runs/base_layer_2_0.rst`).
- Every stream port within 200 um of routed wire: the skid buffer's output
  registers behind clock gates, so that `m_box_tready` reaches 11 gate
  enables and two registers, synthesis without the neighbor clocks, and room
  and firm places for the box stream's registers, gates and ready logic
  (`runs/box_ready_fanout.rst`). The mode files stop without a corner role,
  and the hand-off check requires the neighbor clocks.
- Bit-exact reference model and its generated cases.
- RTL of all five units at full size, frozen with the outline
  (`runs/rtl_freeze.rst`), with the later changes of releases 1.0 to 2.0 and
  release 2.2's mend of the ingress reset handshake: after a core reset the
  front-end side resumes only after a whole new handshake, so a second core
  reset during the first one's handshake no longer lets the rest of a begun
  revolution through as a frame of its own (`runs/release_2_2.rst`).
- Top-level testbench with twelve runs and the extra runs `last_point`,
  `sequence` and `core_reset_pairs` (two core resets 0 to 16 cycles apart
  after a begun revolution, with clk_fe at the clk_core period and at twice
  it), coverage and mutants at their bars; unit benches of the box extractor
  (`make unit-boxer`), the lookahead adder (`make unit-adder`) and the
  ingress crossing with synchronizers that resolve one edge late (`make
  unit-ingress`), and a proof that the labeler's cell-queue count stays below
  4 (`make check-formal`).
- Constraints by mode, with `scan_en` timed against its 20 ns budget in shift
  mode at every scan enable pin (`make report-scan-enable`), synthesis, floorplan, power grid, scan, placement with
  the stream registers packed at their pins and 84 spare-cell clusters, clock
  trees with the unit gates held on the centre line and the port registers
  near the neighbors' 3.0 ns, routing, ECO, GDS, and whole sign-off runs of
  both grades that pass, the kit's extra DRC rules included.
- Hand-off views of release 2.2 (`make handoff`: GDS, LEF, Liberty and SPEF
  per corner, netlist, SDC per mode for each grade, power and IR reports of
  the 125 MHz run), their check (`make check-handoff`), and integration notes
  (`doc/integration.rst`).
- Own checks: clock insertion, skew and the macro clocks, gated-flop share,
  SRAM enables on the RTL and on the routed netlist, unknown control outputs
  after reset, scan shift through all eight chains, power ratios from
  zero-delay and timed activity at both grades, power by unit and kind, the
  stream ports' distance, routed wire, slack and clock arrival, the SRAM
  models' hold misses against the layout's Liberty slack, the stricter antenna
  reading, the worst paths by unit (`make report-paths`) and scan_en's
  setup and hold at every scan enable pin (`make report-scan-enable`); each
  check is shown failing on a damaged input.
- IR with five taps per rail in all, judged by sign-off's ir check on two
  variants of the 125 MHz level's configuration (`signoff/taps/`).
- Power recovery of release 2.1: the power split on both activities at both
  grades by unit, kind and net, with the glitch tables, the placed and
  tree-stage databases and the moment unit's busy and idle cycles (`make
  power-views`, in `make signoff`), taken first on release 2.0
  (`runs/power_split_2_0.rst`, `runs/moment_cycles_2_0.rst`). The cause read
  from it, a `sg13g2_buf_8` behind almost every inferred clock gate, was
  removed by letting the tree's leaves be slower under a clock slew limit of
  0.3 ns that the clock check reads at every pin of the clock network
  (`runs/power_recovery_2_1.rst`).

Open and known weaknesses:
- The port check's margins (longest stream wire 175.8 um of 200, farthest
  stream register 86.0 um of 100) come from placement rules read from this
  floorplan and pin order (`runs/box_ready_fanout.rst`, `runs/release_2_2.rst`)
  and from the ECO leaving the stream chains alone; a change of either must
  be judged again by `make check-ports`, as the layout of 0be779e showed
  (219.1 um).
- Narrow margins since release 2.1's clock tree: every macro is clocked ahead
  of its read registers by +0.057 ns at slow and +0.030 ns at fast (2.0:
  +0.113 and +0.054 ns), the registers' clock slew at the typical corner is
  136.1 ps of sign-off's 150 ps, and hold is +0.069 ns.
- Setup at 125 MHz is +0.105 ns (release 2.1: +0.588 ns), on the path from
  `u_binner.update[4]` to grid bank 2's write data registers, through a
  string of `sg13g2_inv_1` repair cells that drive 100 to 143 fF each at
  0.65 to 0.73 ns of slew (`runs/release_2_2.rst`).
- The line buffer of the labeler, shifted as a whole every other cycle, is
  the largest consumer left (about 2 mW of clock pins and data at full load).
  Its remedy is an RTL change, which releases 2.1 and 2.2 do not make. A second
  attempt, up to 64 bits behind one inferred gate, saved 1.5% more at 115 MHz
  but raised idle and binning power and was not taken; it was measured at
  115 MHz only (`runs/power_recovery_2_1.rst`).
- Hold cells on the scan path (40 delay cells and 225 buffers) switch with
  their registers in every functional cycle for a need of scan shift alone,
  0.016 mW at full load in the zero-delay split (release 2.1's record: 66
  and 418, 0.033 mW); chain order by clock leaf would remove them.
- The ECO stage holds the nets of the stream ports' chains of buffers and
  delay cells from its hold repair, but may resize their cells, and paths
  through the ports' logic are not held. Its hold floor of 0.05 ns is the
  bar itself; in this layout it repaired nothing, since the ECO read hold at
  +0.063 ns, and sign-off reads +0.069 ns.
- The mutant that drops the carried part of a group generate in the lookahead
  adder survives the design's locked bench, which never carries from Sx bit 16
  through bits 17 to 19; the adder's unit bench catches it. The labeler's
  queue-count mutant is shown equivalent by proof and stays a survivor to
  sign-off's own analysis (`runs/test_items_1_2.rst`).
- The binner's `pipe_empty` mutant and a grid slice's word-gate mutant are
  caught only by the extra run `last_point`, which sign-off does not count
  under its release bars (`--release`), because the design's own bench
  already holds the twelve runs that sign-off allows. The `sequence` run is
  an extra run too.
- The lookahead adder keeps its structure through synthesis only because its
  group and span signals carry `keep` attributes.
- Equivalence in CI takes RTL x values as any value
  (`runs/ci_equivalence.rst`); sign-off's rtl check rests 44 of 24,744
  compare points on random cycles in the release run of 2.2, all middle
  product bits of multiplier-fed registers in the moment accumulator. The
  count varies between runs of one netlist (48 on the layout of 0be779e; 49
  and 40 in two runs of release 2.1, 47 and 43 in two of release 2.0), for a
  reason not known.
- The timed power activity holds the cell models' notifiers at rest and
  starts the flops from random values through a run-time copy of the kit's
  flop primitive with added rows. The SRAM models' flat 1 ns hold limits are
  reported as missed, and `make check-sram-hold` shows the layout's Liberty
  hold slack positive at every such pin. Full load adds an estimate of the
  moment macros' idle-cycle power.
- Full load takes the moment unit's standard cells at the workload window's
  activity, in which the moment slices are idle in 9,944 of 16,528 cycles.
  With those cells at their busy-cycle power in every cycle, the estimate is
  14.83 / 15.66 mW at 115 MHz and 16.08 / 16.98 mW at 125 MHz (zero-delay /
  with delays), below the full-load targets; release 2.0's lay above them
  (`make moment-cycles`, `runs/moment_cycles_2_0.rst`). It is an estimate,
  since the testbench has no frame that keeps the unit busy.
- The testbench reads outputs at the neighbor's edge (3.0 ns at slow) less
  the output delay, 0.5 ns later than the constraints' output budgets, which
  count from the block's own mean arrival; sign-off's setup check holds those
  budgets. The read-point case covers the box stream only.
- Shift mode takes the tester's two clock ports as one clock without skew;
  skew between them comes out of the scan ports' 20 ns budgets, which the
  integration notes state, and is not timed.
- The RTL's assertions that a Gray pointer moves by at most one code in a
  cycle of the other clock assume synchronizers that resolve on time. With
  the pointer synchronizers one edge late and clk_fe near the clk_core period
  or twice it they can fire, although the value is a valid Gray code; the
  ingress unit bench therefore makes only the handshake synchronizers late.
- `core_reset_pairs` catches release 2.1's fault at some gaps only (k 5 to 7
  with clk_fe at the clk_core period, k 9 and 11 at twice it) and runs at one
  clk_fe phase; the unit bench's late synchronizers cover one case each
  (late on every change of one synchronizer) and one phase per clock pair.
- The port check's slacks come from the kit's Liberty and read 0.03 to 0.2 ns
  below sign-off's, which reads the platform's copy.
- The kit's density rules were not run, because the block has no metal fill;
  the chip adds fill over the whole die.
- The cell count is above the planned 31,000 at the smallest allowed column
  count.
- In a clone without the locked limits beside it, sign-off's lock check reads
  N/A.

## Building and testing

Test command (run by `.ci/run`, about 9 minutes):

    make ci

It runs the model's self-checks, checks that `tests/cases/` is what
`model/gen_cases.py` writes, runs `signoff run signoff/arendal_ogc.toml --only
lock,design,bench,coverage,mutants` and `signoff run
signoff/arendal_ogc_125.toml --only lock,design,bench,coverage` (coverage
runs the extra runs, `core_reset_pairs` among them, at 8.0 ns), holds
`design_125.json` to `design.json` but for the clk_core period, synthesizes
and lays the design out through scan stitching with its floorplan and design
checks, proves the stitched netlist equal to the RTL, runs `signoff --early`
of both levels on the placed DEF, and runs the own checks, the scan shift
check, the box extractor's, the lookahead adder's and the ingress crossing's
unit benches, the labeler queue proof and the sequence run on two damaged box extractors, each also on
its damaged input.

`make signoff` rebuilds the design from synthesis to GDS at 8.0 ns, runs the
`signoff` command on both levels side by side (about 40 minutes) and every own
check on the final layout, among them power at both grades and the sequence,
core-reset and both-reset runs on the routed netlist at both periods, and the
failing cases of the late-change procedure's base-digest and held-layer
checks, and every power split (`make power-views`); 6,769 s in all on 8
threads at 14e3a7a, with a CI run beside it for 16 minutes. Other targets:
`make synth`, `place`, `cts`, `route`, `final`, `handoff`, `check-handoff`,
`picture`, `checks`, `check-clocks`, `check-power`, `power-split`,
`power-split-timed`, `power-split-nets`, `power-glitch`, `power-split-stage`,
`power-split-views-fails`, `power-views`, `moment-cycles`, `moment-cycles-fails`,
`check-sram-enables-routed`, `check-sram-hold`, `check-ports`,
`check-antenna-strict`, `check-ir-taps`, `handoff-timing`, `power-at-period`,
`check-read-point-fails`, `check-macro-clocks-fails`, `report-paths`,
`report-scan-enable`, `unit-boxer`, `unit-adder`, `unit-ingress`, `check-grade-design`, `check-formal`, `moment-loop`,
`netlist-sequence`, and for a late change on the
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
