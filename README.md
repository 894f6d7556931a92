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

The picture is the routed block of run F3 (runs/second_full_pass.rst): the
SRAM macros in rows on the east side and across the middle, the logic in the
west strip and the channels, and the Metal5 and TopMetal1 supply straps.

## Status

The design is **not signed off**. Run F3, the layout of run F2 with a second
ECO round, met setup (+0.200 ns) and hold (+0.075 ns) in both modes at every
corner, with DRC and LVS clean, in its full `signoff run` at commit 8b52045.
One check is open: 31 SRAM data inputs exceed their slew limit, which the
second ECO round's own repair caused (signoff/pending, runs/second_full_pass.rst).
The verdict of that run was FAIL, because two rows of the pending list that
F2 had left had nothing under them; they are removed here.

The table compares the specification's targets with measured results. Layout
figures come from run F3 (runs/second_full_pass.rst, section 5): F2's layout
was built from commit 8ebac7d, its second ECO round and the sign-off run were
made at commit 8b52045. Bench figures come from the same sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, setup uncertainty 0.25 ns | 8.333 ns | WNS +0.200 ns | F3 sign-off |
| Hold, every mode and corner | 0 ns slack | +0.075 ns | F3 sign-off |
| Clock slew at the registers | 150 ps | 120 ps | F3 sign-off |
| Early SRAM clock (review R9) | about 0.8 ns | within 0.049 ns of 0.8 ns before the register mean, slow corner | F2 clock tree |
| Throughput, sustained workload | 100% | 100% | F3 sign-off bench |
| Latency, input beat to class beat | 18 cycles | 18 cycles | F3 sign-off bench |
| Outline | 1.6:1, 56% at first floorplan | 2388.0 x 1492.5 um; 56.11% at the freeze, 56.79% with the later RTL | F2 floorplan |
| Cells | estimate 47,000 (specification section 12) | 47,818 logic cells at LABELS 96 | F2 synthesis |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | F3 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 | F3 sign-off |
| Static IR drop | 3% per rail | 0.10% (1.2 mV) | F3 sign-off |
| Power on the workload | -- | 42.2 mW | F3 sign-off |
| DRC, LVS, antenna | clean | clean | F3 sign-off |
| Slew, capacitance | Liberty limits | 31 SRAM data inputs over the slew limit (open) | F3 sign-off |

Closed:

- Specification, interface specification and review table with findings R1
  to R16 (doc/).
- Bit-exact reference model and its generated test cases (model/, tests/cases/).
- Full-size RTL with every unit and eight SRAM macros behind wrappers. LABELS
  is 96, set from the first synthesis (specification section 12).
- Self-checking top-level testbench with twelve runs, including directed
  tests for findings R12 to R16, with coverage and mutants in CI.
- RTL freeze, and the three changes made after it with their reasons
  (specification section 19).
- Constraints for modes `func` and `shift`, and the flow from synthesis to
  GDS: floorplan, scan chains, placement, clock trees with the early SRAM
  clock, global and detailed routing, the finish stage, an ECO stage on the
  sign-off extraction, and GDS streaming.
- The project's own checks: floorplan and scan targets, scan shift
  simulation, four-state simulation, and the twelve bench runs with the
  RTL's assertions enabled (all pass).
- Full sign-off runs of runs F1, F2 and F3 with their records, and an ECO
  stage in two rounds on the sign-off extraction.

Open:

- Slew on 31 SRAM data inputs in run F3 (signoff/pending): the second ECO
  round's electrical repair timed the nets it made with wire-load models and
  drove long refill-data nets with weak buffers. A third round that
  estimates those nets from their routes has not been run.
- F3 is F2's database with a second ECO round. A `make gds` from a clean
  checkout runs both ECO rounds with the present script, which has not been
  run as one sequence. F2's layout was built from the RTL before commit
  a1adffa, which rewrote two lines of the label table for Icarus with the
  same function; sign-off's `rtl` check compared F3's routed netlist with the
  rewritten RTL and passed. A rebuild synthesizes a different, equivalent
  netlist.
- The third RTL change after the freeze (finding R12: labels freed at a row
  end serve pixel (0, y+1)) passes the bench, but no layout has been built
  from it. Its synthesis gives 48,723 logic cells and 57.11% at the first
  floorplan, and the runs in the table above predate it.
- The flow's wire estimate uses the platform's via resistance of 2 ohms
  against the kit's 20, so placement and routing see paths as faster than
  sign-off (0.17 ns on the worst path of run F1).
- Two mutants survive: `s1_y` of the projection and `s16_word_read` of the
  record pipeline are never reset. Neither changes an output, as the
  testbench's notes on the core reset run show, so no bench run can catch
  them. The sign-off bench build does not evaluate the RTL's assertions, so
  `make assert-bench` builds the bench again with them.
- The planned size was corrected from 32,000 to 47,000 cells (specification
  section 12).

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout and Python 3,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | Test command: model tests, case check, four-state check, bench with assertions, bench, coverage and mutants through `signoff`, flow through placement, floorplan check, early sign-off, scan shift simulation |
| `make function` | Bench, coverage and mutants through `signoff` (the goals need the full run) |
| `make assert-bench` | Every bench run of design.json with the RTL's assertions enabled |
| `make gds` | Whole flow to GDS, with the ECO stage on the sign-off extraction |
| `make signoff` | `make gds`, the project's own checks, the views and their check, and the full `signoff` run, recorded in runs/signoff.csv |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make views` | Hand-off views of the routed database in build/flow: GDS, LEF, Liberty at both corners, netlists, SPEF, SDC of each mode |
| `make views-check` | The LEF and Liberty in a wrapper, timed against the routed block at both corners |
| `make vectors` | Regenerates tests/cases from the model |

Build results go to build/, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface specification, review table, integration datasheet |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench |
| model/ | Bit-exact Python reference model and its unit tests |
| tests/cases/ | Test cases written by tests/cases/generate.py |
| constraints/ | SDC for modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and pending list |
| views/ | Committed abstract and timing models of the block, written by `make views` |
| runs/ | Table of runs, run records, layout pictures and recorded sign-off figures |
