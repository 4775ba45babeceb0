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

This commit is **release 1.0**, and the design is **signed off**: on a clean
rebuild the `signoff` command gives SIGNOFF PASS on the routed GDS at every
corner and mode, and every one of the project's own checks passes. The
release run ran at commit 6ffe470; the commits after it change documents and
run records only.

## Targets

Every figure comes from the release run (`runs/release_1_0.rst`): `make
signoff` with `THREADS=8` on a fresh clone of commit 6ffe470 (RTL of
96e8e35), then `make handoff` and `make check-handoff`. The sign-off run
matched `runs/signoff.csv`.

| target | limit | measured | source |
|---|---|---|---|
| sign-off, every mode (func, capture, shift) and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the kit's extra DRC rules included | `signoff run` |
| setup slack | met | +0.890 ns | sign-off, worst of all modes and corners |
| hold slack | met | +0.061 ns | sign-off |
| die area, frozen at RTL freeze | 5,024,010 um2 at most | 5,024,008 um2 (2,746.08 x 1,829.52 um) | sign-off goal |
| clock insertion delay, clk_core / clk_fe | 3.0 ns at most | 2.698 / 2.671 ns (slow) | `make check-clocks` |
| clock skew, clk_core / clk_fe | 0.6 ns at most | 0.391 / 0.046 ns (slow) | `make check-clocks` |
| idle standard-cell power | 15% of full load at most | 8.90% (1.43 of 16.06 mW) | `make check-power`, routed netlist |
| binning-only standard-cell power | 35% of full load at most | 34.26% (5.50 of 16.06 mW) | `make check-power`, routed netlist |
| flip-flops behind clock gates | 90% at least | 99.21% (6,798 of 6,852) | `make check-gated-flops`, routed netlist |
| SRAM enabled without an access, or with scan_mode high | never | never, 14 macros in 13 runs, on the RTL and at the macro pins of the routed netlist, whose reads and writes equal the RTL's | `make check-sram-enables`, `make check-sram-enables-routed` |
| static IR drop at 1.25 times full load, taps at both edges | 2% per rail | 0.47% VDD, 0.45% VSS (0.375% and 0.362% at full load, limit 1.6%) | sign-off ir, ten pins per rail |
| the same with five taps per rail in all | 2% per rail | 0.84% worst, VSS (0.676% at full load) | `make check-ir-taps`, both phases |
| the kit's DRC deck with its extra rules | no marker | none (862 rules) | sign-off drc |
| stricter reading of the kit's antenna deck, whole GDS | no marker | none (31 rules) | `make check-antenna-strict` |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 | bench `+test=workload` |
| cells | about 31,000, ceiling 62,000 | 37,503 in the final layout with clock tree and hold buffers; 32,419 at placement, before them, in the same flow at 96e8e35 (`runs/binning_power.rst`) | sign-off placement |
| coverage, lines / branches | 90% / 90% | 99.50% / 99.43% | sign-off |
| mutants caught | 85%, 70% in control | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off |

Power ratios are standard-cell power at the slow corner on the routed netlist
with extracted parasitics and activity from zero-delay simulations of the
testbench's runs, so glitches are left out. The binning ratio has 0.74 points
of margin. Full load adds each moment macro's idle-cycle access power for the
IR check (Arendal-OGC specification, Power). The five-tap figure feeds each
rail at its five positions only, alternating between the north and south
edges, in both phases (`doc/integration.rst`, Supply).

## Status

Closed:
- Specification, interface and design review table (`doc/`), with both
  reviews' cases.
- Bit-exact reference model and its generated cases.
- RTL of all five units at full size, frozen with the outline
  (`runs/rtl_freeze.rst`); one change after freeze, for binning power.
- Top-level testbench with twelve runs, coverage and mutants at their bars.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees with the port registers near the neighbors' 3.0 ns, routing,
  ECO, GDS, and a whole sign-off run that passes, the kit's extra DRC rules
  included.
- Hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode, power and IR reports) and integration notes
  (`doc/integration.rst`).
- Own checks: clock insertion and skew, gated-flop share, SRAM enables on
  the RTL and on the routed netlist, unknown control outputs after reset, scan
  shift through all eight chains, power ratios and the stricter antenna
  reading; each is shown failing on a damaged input.
- IR with five taps per rail in all, judged by sign-off's ir check on two
  variants of its configuration (`signoff/taps/`).

Open and known weaknesses:
- Three mutants survive (`runs/rtl_freeze.rst`): the labeler's cell-queue
  count bit 2, which no input can set; an inverted clock at one FIFO entry
  gate; and the binner's `~valid_q` stuck at 1 in `pipe_empty`, for which an
  added test did not catch it.
- Equivalence in CI takes RTL x values as any value
  (`runs/ci_equivalence.rst`); sign-off's equiv and rtl checks pass, with 42
  of 24,288 compare points of the rtl check resting on random cycles.
- The power ratios and full load rest on zero-delay activity, so glitch power
  is left out, and full load adds an estimate of the moment macros'
  idle-cycle power.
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
and every own check, about 47 minutes in all on 8 threads. Other targets:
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
