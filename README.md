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

This commit is **release 1.1**, and the design is **signed off**: on a clean
rebuild the `signoff` command gives SIGNOFF PASS on the routed GDS at every
corner and mode, and every one of the project's own checks passes. The
release run ran at commit 2fd32ff; the commits after it change documents and
run records only. Release 1.1 cuts binning-only power from 34.26% to 27.52% of
full load, and measures it with the layout's delays as well (27.86%), by
explicit clock gates in the ingress, binner, grid slices and labeler and a
clock tree whose unit gates stay near the root (`runs/binning_power_1_1.rst`).

Release 1.0 is commit 6ffe470 (its README is at fae37c9). It is rebuilt with
`git checkout 6ffe470 && make signoff`, and its record is
`runs/release_1_0.rst`.

## Targets

Every figure comes from the release run (`runs/release_1_1.rst`): `make
signoff` with `THREADS=8` on a fresh clone of commit 2fd32ff (RTL of
9ff25c4), then `make handoff` and `make check-handoff`. The sign-off run
matched `runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| sign-off, every mode (func, capture, shift) and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the kit's extra DRC rules included | `signoff run` |
| setup slack | met | +0.880 ns | sign-off, worst of all modes and corners |
| hold slack | met | +0.058 ns | sign-off |
| die area, frozen at RTL freeze | 5,024,010 um2 at most | 5,024,008 um2 (2,746.08 x 1,829.52 um) | sign-off goal |
| clock insertion delay, clk_core / clk_fe | 3.0 ns at most | 2.782 / 2.743 ns (slow) | `make check-clocks` |
| clock skew, clk_core / clk_fe | 0.6 ns at most | 0.394 / 0.076 ns (slow) | `make check-clocks` |
| idle standard-cell power, zero-delay / with delays | 15% of full load at most | 4.11% / 3.99% (0.612 / 0.627 of 14.888 / 15.720 mW) | `make check-power`, routed netlist |
| binning-only standard-cell power, zero-delay / with delays | 35%, and 31.5% for this release | 27.52% / 27.86% (4.097 / 4.380 mW) | `make check-power`, routed netlist |
| full-load standard-cell power, zero-delay / with delays | 16.22 mW at most for this release | 14.888 / 15.720 mW (1.0: 16.056 / 16.887) | `make check-power` |
| flip-flops behind clock gates | 90% at least | 99.45% (6,930 of 6,968) | `make check-gated-flops`, routed netlist |
| SRAM enabled without an access, or with scan_mode high | never | never, 14 macros in 13 runs, on the RTL and at the macro pins of the routed netlist, whose reads and writes equal the RTL's | `make check-sram-enables`, `make check-sram-enables-routed` |
| static IR drop at 1.25 times full load, taps at both edges | 2% per rail | 0.45% worst (0.357% at full load, limit 1.6%) | sign-off ir, ten pins per rail |
| the same with five taps per rail in all | 2% per rail | 0.84% worst (0.675% at full load) | `make check-ir-taps`, both phases |
| the kit's DRC deck with its extra rules | no marker | none (862 rules) | sign-off drc |
| stricter reading of the kit's antenna deck, whole GDS | no marker | none (31 rules) | `make check-antenna-strict` |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 | bench `+test=workload` |
| cells | about 31,000, ceiling 62,000 | 36,343 in the final layout with clock tree and hold buffers | sign-off placement |
| coverage, lines / branches | 90% / 90% | 99.50% / 99.13% | sign-off |
| mutants caught | 85%, 70% in control | 96.7% (29 of 30), 95% in control (19 of 20) | sign-off |

Power ratios are standard-cell power at the slow corner on the routed netlist
with extracted parasitics. The zero-delay activity leaves glitches out; the
activity with delays simulates the routed netlist with the slow corner's
delays from the extracted layout, and adds about 10% to the toggles in the
binning and full-load windows. Full load adds each moment macro's idle-cycle
access power for the IR check (Arendal-OGC specification, Power). The
five-tap figure feeds each rail at its five positions only, alternating
between the north and south edges, in both phases (`doc/integration.rst`,
Supply).

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the cases
  of both plan reviews and of the review of release 1.1's gating.
- Bit-exact reference model and its generated cases.
- RTL of all five units at full size, frozen with the outline
  (`runs/rtl_freeze.rst`); after freeze, one change for binning power in
  release 1.0 and the explicit gates of release 1.1.
- Top-level testbench with twelve runs, coverage and mutants at their bars.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees with the unit gates held on the centre line and the port
  registers near the neighbors' 3.0 ns, routing, ECO, GDS, and a whole
  sign-off run that passes, the kit's extra DRC rules included.
- Hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode, power and IR reports) and integration notes
  (`doc/integration.rst`).
- Own checks: clock insertion and skew, gated-flop share, SRAM enables on
  the RTL and on the routed netlist, unknown control outputs after reset, scan
  shift through all eight chains, power ratios from zero-delay and timed
  activity, and the stricter antenna reading; each is shown failing on a
  damaged input. `make power-split` gives power by unit and kind.
- IR with five taps per rail in all, judged by sign-off's ir check on two
  variants of its configuration (`signoff/taps/`).

Open and known weaknesses:
- Two mutants of the draw survive: the labeler's cell-queue count bit 2
  (`runs/rtl_freeze.rst`), which no input can set, and the binner's
  `~valid_q` stuck at 1 in `pipe_empty`, for which an added unit test did not
  catch it in the top-level bench. The testbench is locked for this release.
- Equivalence in CI takes RTL x values as any value
  (`runs/ci_equivalence.rst`); sign-off's equiv and rtl checks pass, with 50
  of 24,636 compare points of the rtl check resting on random cycles.
- The timed power activity holds the cell models' notifiers at rest and starts
  the flops from random values through a run-time copy of the kit's flop
  primitive with added rows; the SRAM models keep their own 1 ns hold limits,
  which the simulation reports as missed while sign-off's Liberty timing meets
  them (`tools/README.rst`). Full load adds an estimate of the moment macros'
  idle-cycle power.
- `s_pt_tvalid` reaches the fe root gate on the centre line, and the capture
  registers stand 700 to 900 um from the west pins, so the plan's rule of a
  register within 100 um of each input pin is not met (design review, case
  18); the port budgets pass.
- The kit's density rules were not run, because the block has no metal fill;
  the chip adds fill over the whole die.
- The cell count is above the planned 31,000 at the smallest allowed column
  count.
- In a clone without the locked limits beside it, sign-off's lock check reads
  N/A.

## Building and testing

Test command (run by `.ci/run`, about 4 minutes on 8 cores):

    make ci

It runs the model's self-checks, checks that `tests/cases/` is what
`model/gen_cases.py` writes, runs `signoff run signoff/arendal_ogc.toml --only
lock,design,bench,coverage,mutants`, synthesizes and lays the design out
through scan stitching with its floorplan and design checks, proves the
stitched netlist equal to the RTL, runs `signoff --early` on the placed DEF,
and runs the own checks and the scan shift check, each also on its damaged
input.

`make signoff` rebuilds everything from synthesis to GDS (under a minute),
runs the whole sign-off (about 27 minutes, most of it the extra DRC rules)
and every own check, about 50 minutes in all on 8 threads. Other targets:
`make synth`, `place`, `cts`, `route`, `final`, `handoff`, `check-handoff`,
`picture`, `checks`, `check-clocks`, `check-power`, `check-sram-enables-routed`,
`check-antenna-strict`, `check-ir-taps`.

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
| `signoff/` | sign-off configuration, its five-tap IR variants (`taps/`), locked limits |
| `runs/` | run table, run records, layout pictures |
