# Alsephina-MOS

Alsephina-MOS is the scene-flow moving-obstacle segmenter of an automotive
stereo camera SoC, built as one flat hard macro, `alsephina_mos`, on IHP
SG13G2 at 120 MHz. For each pixel it fetches the prior frame's disparity at the
flowed position, predicts the position and disparity of a static point from
the frame's ego-motion, tests the weighted residuals, and joins moving pixels
into 8-connected blobs in one raster pass. It sends a class beat for every
pixel and a three-beat descriptor for every closed blob. The block holds eight
SRAM macros and about 48,000 logic cells.

![Routed block](runs/routed.png)

The picture is the routed block of run F2 (runs/second_full_pass.rst): the
SRAM macros in rows on the east side and across the middle, the logic in the
west strip and the channels, and the Metal5 and TopMetal1 supply straps.

## Status

STATUS_PARAGRAPH

The table compares the specification's targets with measured results. Layout
figures come from run F2, whose layout was built from commit 8ebac7d and
signed off at commit a1adffa (runs/second_full_pass.rst). Bench figures come
from `signoff run` at commit a1adffa.

| Target | Limit | Measured | Run |
|---|---|---|---|
TABLE_ROWS

Closed:

- Specification, interface specification and review table with findings R1
  to R16 (doc/).
- Bit-exact reference model and its generated test cases (model/, tests/cases/).
- Full-size RTL with every unit and eight SRAM macros behind wrappers. LABELS
  is 96, set from the first synthesis (specification section 12).
- Self-checking top-level testbench with twelve runs, including directed
  tests for findings R12 to R16, with coverage and mutants in CI.
- RTL freeze, and the two changes made after it with their reasons
  (specification section 19).
- Constraints for modes `func` and `shift`, and the flow from synthesis to
  GDS: floorplan, scan chains, placement, clock trees with the early SRAM
  clock, global and detailed routing, the finish stage, an ECO stage on the
  sign-off extraction, and GDS streaming.
- The project's own checks: floorplan and scan targets, scan shift
  simulation, four-state simulation.
- Full sign-off runs of runs F1 and F2 with their records.

Open:

OPEN_LIST

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout and Python 3,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | Test command: model tests, case check, four-state check, bench, coverage, mutants and goals through `signoff`, flow through placement, floorplan check, early sign-off, scan shift simulation |
| `make function` | Bench, coverage, mutants and goals through `signoff` |
| `make gds` | Whole flow to GDS, with the ECO stage on the sign-off extraction |
| `make signoff` | `make gds`, the project's own checks and the full `signoff` run, recorded in runs/signoff.csv |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make vectors` | Regenerates tests/cases from the model |

Build results go to build/, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface specification, review table |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench |
| model/ | Bit-exact Python reference model and its unit tests |
| tests/cases/ | Test cases written by tests/cases/generate.py |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and pending list |
| runs/ | Table of runs, run records, layout pictures and recorded sign-off figures |
