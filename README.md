# Arendal-OGC

Arendal-OGC is the polar occupancy-grid clusterer and box extractor of a lidar
ECU. It bins one sensor revolution, received on a 64-bit AXI4-Stream, into a
grid of 96 azimuth columns by 85 range rings, labels the connected occupied
cells in a single pass, accumulates the moments of every object, and sends one
oriented box per object (center, heading, length, width, height span) on a
second 64-bit AXI4-Stream. It is one flat block, `arendal_ogc`, in IHP SG13G2:
clk_core at 115 MHz, the point input on the front-end's 100 MHz clock, about
32,800 placed cells and 14 SRAM macros.

![placed layout](runs/placed.png)

The design is **not signed off**. It is placed on its floorplan; the clock
trees, routing, GDS and the whole sign-off run are the next work.

## Targets

Figures come from the RTL at commit e072c1e (`AZ_COLS` = 96) and the tests at
cb8e2a1. A figure marked "placement" rests on estimated wires and ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| setup at the slow corner, clk_core and clk_fe | met | +1.07 ns (placement) | `runs/first_placement.rst` |
| hold at both corners | met | -0.70 ns on 759 SRAM inputs (placement, before repair) | `runs/first_placement.rst` |
| clock insertion delay, clk_core and clk_fe | 3.0 ns at most | not measured (no clock tree yet) | |
| clock skew | 0.6 ns at most | not measured | |
| idle standard-cell power | 15% of full load at most | not measured | |
| binning-only standard-cell power | 35% of full load at most | not measured | |
| flip-flops behind clock gates | 90% at least | 99.20% (6,715 of 6,769, synthesized netlist) | `make check-gated-flops` |
| SRAM enabled without an access | never | none in 12 runs, 14 macros | `make check-sram-enables` |
| static IR drop at 1.25 times full load | 2% per rail | not measured | |
| labeling cycles less 6 per merge | 16,400 at most | 15,610 (16,528 cycles, 153 merges) | bench `+test=workload` |
| binning cycles per point | 2.0 at most | 1.9997 (13,944 cycles, 6,973 points) | bench `+test=workload` |
| placed cells | about 31,000 (ceiling 62,000) | 32,753 | `runs/first_placement.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7%, 100% in control | `signoff --only mutants` |

## Status

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  the design review table (`doc/design_review.rst`).
- Bit-exact reference model (`model/`) and its generated test cases
  (`tests/cases/`).
- RTL of all five units at full size, with all 14 macros behind wrappers.
- Self-checking top-level testbench with twelve runs, passing on the RTL and
  on the synthesized netlist in sign-off's gate-level simulation; mutants pass
  their bars with one survivor in redundant logic (`u_labeler.fifo_count[2]`,
  whose queue never holds more than three cells).
- Constraints by mode, synthesis, floorplan, power grid, scan replacement and
  stitching, placement, and the CI checks of floorplan, scan and constraints.
- Own checks of the gated-flop share, SRAM enables and unknown control outputs
  after reset.

Open:
- Clock trees, hold repair (the SRAM inputs need about 1 ns of delay at slow),
  routing, GDS, the whole sign-off run, and the power, IR and clock figures.
- Port hold against the neighbors' 3.0 ns clock trees (second review, case 13
  of the review table) is specified but not built.
- Coverage is not yet held to its bars, and RTL freeze is not declared.
- The placed cell count is 5.7% above the planned 31,000 at the smallest
  allowed column count.
- Equivalence is proved with RTL x values taken as any value
  (`runs/ci_equivalence.rst`).

## Building and testing

Test command (run by `.ci/run`, about 3 minutes on 8 cores):

    make ci

It runs the model's self-checks, checks that `tests/cases/` is what
`model/gen_cases.py` writes, runs `signoff run signoff/arendal_ogc.toml --only
lock,design,bench,mutants`, synthesizes and lays the design out through scan
stitching with its floorplan and design checks (each also shown failing on a
damaged copy), proves the stitched netlist equal to the RTL, runs `signoff
--early` on the placed DEF, and runs the own checks with their failing inputs.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make checks`.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`, OpenROAD and KLayout,
Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the own checks' monitors |
| `model/` | reference model, its self-checks, the case generator |
| `tests/` | generated cases and the damaged inputs of the checks (`cases/`), unit benches (`unit/`) |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and their checks |
| `scripts/` | own checks |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, layout picture |
