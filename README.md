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

The design is **signed off**: the `signoff` command gives SIGNOFF PASS on the
routed GDS at every corner and mode, and every one of the project's own checks
passes.

## Targets

Figures come from `make signoff` at commit e75ca48 (RTL of 96e8e35, after the
binning power change of `runs/binning_power.rst`): a clean rebuild to GDS,
the whole sign-off run, which also matched `runs/signoff.csv`, and every own
check.

| target | limit | measured | source |
|---|---|---|---|
| sign-off, every mode (func, capture, shift) and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run`, record run |
| setup slack | met | +0.890 ns | sign-off, worst of all modes and corners |
| hold slack | met | +0.061 ns | sign-off |
| clock insertion delay, clk_core / clk_fe | 3.0 ns at most | 2.698 / 2.671 ns (slow) | `make check-clocks` |
| clock skew, clk_core / clk_fe | 0.6 ns at most | 0.391 / 0.046 ns (slow) | `make check-clocks` |
| idle standard-cell power | 15% of full load at most | 8.90% (1.43 of 16.06 mW) | `make check-power` |
| binning-only standard-cell power | 35% of full load at most | 34.26% (5.50 of 16.06 mW) | `make check-power` |
| flip-flops behind clock gates | 90% at least | 99.21% (6,798 of 6,852, routed netlist) | `make check-gated-flops` |
| SRAM enabled without an access | never | none in 12 runs, 14 macros | `make check-sram-enables` |
| static IR drop at 1.25 times full load | 2% per rail | 0.47% VDD, 0.45% VSS (0.375% and 0.362% at full load, limit 1.6%) | sign-off ir, five taps per rail on each edge |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 | bench `+test=workload` |
| cells | about 31,000, ceiling 62,000 | 32,419 placed, 37,503 routed with clock tree and hold buffers | sign-off, `runs/binning_power.rst` |
| coverage, lines / branches | 90% / 90% | 99.50% / 99.43% | sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 95% in control | sign-off |

Power ratios are standard-cell power at the slow corner on the routed netlist
with extracted parasitics and activity from zero-delay simulations of the
testbench's runs, so glitches are left out. The binning ratio has 0.74 points
of margin. Full load adds each moment macro's idle-cycle access power for the
IR check (Arendal-OGC specification, Power).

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
  ECO, GDS, and a whole sign-off run that passes.
- Hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode, power and IR reports) and integration notes
  (`doc/integration.rst`).
- Own checks: clock insertion and skew, gated-flop share, SRAM enables,
  unknown control outputs after reset, scan shift through all eight chains,
  power ratios; each is shown failing on a damaged input.

Open and known weaknesses:
- Equivalence in CI takes RTL x values as any value
  (`runs/ci_equivalence.rst`); sign-off's own equiv and rtl checks pass.
- The kit's extra DRC rules are left out, as sign-off leaves them out of a
  release run above 10,000 cells; density rules and the stricter antenna deck
  were not run.
- Three mutant survivors, each argued in `runs/rtl_freeze.rst`.
- The cell count is above the planned 31,000 at the smallest allowed column
  count.

## Building and testing

Test command (run by `.ci/run`, about 5 minutes on 8 cores):

    make ci

It runs the model's self-checks, checks that `tests/cases/` is what
`model/gen_cases.py` writes, runs `signoff run signoff/arendal_ogc.toml --only
lock,design,bench,coverage,mutants`, synthesizes and lays the design out
through scan stitching with its floorplan and design checks, proves the
stitched netlist equal to the RTL, runs `signoff --early` on the placed DEF,
and runs the own checks and the scan shift check, each also on its damaged
input.

`make signoff` rebuilds everything from synthesis to GDS (about 2 minutes),
runs the whole sign-off (about 9 minutes) and every own check. Other targets:
`make synth`, `place`, `cts`, `route`, `final`, `handoff`, `check-handoff`,
`picture`, `checks`, `check-clocks`, `check-power`.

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
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
