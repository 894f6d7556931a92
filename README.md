# Alsephina-MOS

Alsephina-MOS is the scene-flow moving-obstacle segmenter of an automotive
stereo camera SoC, built as one flat hard macro, `alsephina_mos`, on IHP
SG13G2 at 120 MHz. For each pixel it fetches the prior frame's disparity at the
flowed position, predicts the position and disparity of a static point from
the frame's ego-motion, tests the weighted residuals, and joins moving pixels
into 8-connected blobs in one raster pass. It sends a class beat for every
pixel and a three-beat descriptor for every closed blob. The block holds eight
SRAM macros and about 47,000 logic cells.

![Placed block](runs/placed.png)

The picture is the placed design of the run "First placement of the RTL"
(runs/first_placement.rst): the SRAM block on the east side, the west strip of
logic, and the power straps.

## Status

The design is **not signed off**. The RTL is frozen (commit b5634d5), the bench
and its mutant and coverage checks pass, and the flow has reached global
routing with timing nearly met. Detailed routing, the GDS and the first full
sign-off run are open work.

The table below compares the specification's targets with measured results.
Figures come from the run named in the last column, at commit 68ebaed for the
flow and 47968e3 for the bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, setup uncertainty 0.25 ns | 8.333 ns | WNS -0.046 ns after global routing, propagated clocks | runs/clock_tree.rst, stage 10 |
| Hold, slow and fast corners | 0 ns slack | +0.034 ns after global routing | runs/clock_tree.rst, stage 10 |
| Early SRAM clock (review R9) | about 0.8 ns | 0.75 to 0.97 ns before the register mean, slow corner | clock report, stage 10 |
| Throughput, sustained workload | 100% | 100% | `make function` |
| Latency, input beat to class beat | 18 cycles | 17 to 18 cycles | `make function` |
| Outline | 1.6:1, 56% at first floorplan | 2388.0 x 1492.5 um, 56.11% | runs/first_placement.rst |
| Cells | 64,000 ceiling | 46,024 logic cells at LABELS 96 | synthesis at RTL freeze |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches | `make function` |
| Mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | `make function` |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antenna | clean | not run yet (no antenna violation at global route) | |

Closed:

- Specification, interface specification and review table (doc/).
- Bit-exact reference model and its generated test cases (model/, tests/cases/).
- Full-size RTL with every unit and eight SRAM macros behind wrappers. LABELS
  is 96, set from the first synthesis (specification section 12).
- Self-checking top-level testbench with twelve runs, all passing, with
  coverage and mutants in CI.
- Constraints for modes `func` and `shift`, the flow through global routing
  with scan chains stitched, the clock trees with the early SRAM clock, the
  floorplan check, the early sign-off run, the scan shift simulation and the
  four-state simulation.
- RTL freeze with the outline it fixes (specification section 19).

Open:

- Detailed routing, GDS, and the full sign-off run with its pending list.
- Mutants pass with no margin: four survive in the main draw (specification
  section 13 units `band_fetch`, `carry_save_tree`, and two registers that are
  loaded before use).
- The planned size was corrected from 32,000 to 47,000 cells (specification
  section 12).

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and
the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | Test command: model tests, case check, four-state check, bench, coverage and mutants through `signoff`, flow through placement, floorplan check, early sign-off, scan shift simulation |
| `make function` | Bench, coverage and mutants through `signoff` |
| `make signoff` | Whole flow to GDS, the full `signoff` run and the project's own checks |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make vectors` | Regenerates tests/cases from the model |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface specification, review table |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench and its pending list |
| model/ | Bit-exact Python reference model and its unit tests |
| tests/cases/ | Test cases written by tests/cases/generate.py |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and pending list |
| runs/ | Run records and layout pictures |
