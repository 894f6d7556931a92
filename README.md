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

The design is **not signed off**. The RTL, the bench and the flow through
placement are complete. The clock tree, routing, GDS and the first full
sign-off run are open work.

The table below compares the specification's targets with measured results.
Figures come from the run named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5%, setup uncertainty 0.25 ns | 8.333 ns | WNS -0.169 ns, placed, ideal clocks | first placement, commit 48df733 |
| Hold, fast corner | 0 ns slack | -0.345 ns at SRAM inputs before the clock tree | first placement, commit 48df733 |
| Throughput, sustained workload | 100% | 100% | `signoff --only bench`, commit a603e35 |
| Latency, input beat to class beat | 18 cycles | 17 to 18 cycles | `signoff --only bench`, commit a603e35 |
| Outline | 1.6:1, 56% at first floorplan | 2388 x 1492.5 um, 56.11% | first placement, commit 48df733 |
| Cells | 64,000 ceiling | 46,017 logic cells at LABELS 96 | first placement, commit 48df733 |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antenna | clean | not run yet | |

Closed:

- Specification, interface specification and review table (doc/).
- Bit-exact reference model and its generated test cases (model/, tests/cases/).
- Full-size RTL with every unit, eight SRAM macros behind wrappers, and
  LABELS set to 96 from the first synthesis (doc/specification.rst section 12).
- Self-checking top-level testbench with twelve runs, all passing.
- Constraints for modes `func` and `shift`, and the flow through placement
  with scan chains stitched, the floorplan check and the early sign-off run.

Open:

- Mutants do not run yet: the RTL as Yosys reads it fails the `shapes` run,
  which the RTL itself passes.
- Clock tree with the early SRAM clock, routing, GDS, the full sign-off run,
  coverage, the scan shift simulation and the four-state simulation.
- RTL freeze.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and
the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | Test command: bench and mutants through `signoff`, model tests, flow through placement, floorplan check, early sign-off |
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
