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

The design is **not signed off**. Run F2 took the RTL with the changes made
after the freeze for review findings R12 to R14 and the workload's
throughput to GDS with one ECO round, and its full `signoff run` in both
modes failed four checks: setup by 0.250 ns on four endpoints, slew and
capacitance on scan-enable and SRAM nets, one antenna net and one unlisted
crossing. Each is a row of signoff/pending with its figures. A second ECO
round that answers them is scripted (flow/eco.tcl, `make gds`) and was being
run when these figures were written; its results are not in this table.

The table compares the specification's targets with measured results. Layout
figures come from run F2, whose layout was built from commit 8ebac7d and
signed off at commit a1adffa (runs/second_full_pass.rst). Bench figures come
from `signoff run` at commit a1adffa.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, setup uncertainty 0.25 ns | 8.333 ns | WNS -0.250 ns, 4 endpoints (open) | F2 sign-off |
| Hold, every mode and corner | 0 ns slack | +0.072 ns | F2 sign-off |
| Clock slew at the registers | 150 ps | 120 ps | F2 sign-off |
| Power on the workload | -- | 42.2 mW | F2 sign-off |
| Early SRAM clock (review R9) | about 0.8 ns | within 0.049 ns of 0.8 ns before the register mean, slow corner | F2 clock tree |
| Throughput, sustained workload | 100% | 100% | bench, a1adffa |
| Latency, input beat to class beat | 18 cycles | 18 cycles | bench, a1adffa |
| Outline | 1.6:1, 56% at first floorplan | 2388.0 x 1492.5 um; 56.11% at the freeze, 56.79% with the later RTL | F2 floorplan |
| Cells | estimate 47,000 (specification section 12) | 47,818 logic cells at LABELS 96 | F2 synthesis |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | F2 sign-off |
| Mutants | 85% of all, 70% of control | 27 of 30, 18 of 20 in F2 sign-off; 29 of 30, 19 of 20 with the bench of 839f44a | F2 sign-off, `signoff --only mutants` |
| Static IR drop | 3% per rail | 0.10% (1.2 mV) | F2 sign-off |
| DRC, LVS | clean | DRC 0 violations, LVS clean | F2 sign-off |
| Antenna | clean | 1 net at ratio 231.5 against 200 (open) | F2 sign-off |
| Slew, capacitance | Liberty limits | 55 slew and 18 capacitance pins over (open) | F2 sign-off |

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

- Setup, slew, capacitance, antenna and one crossing entry in run F2
  (signoff/pending). The second ECO round and the crossing entry are the
  next run.
- Findings R12: a new blob at pixel (0, y+1) that finds every label taken at
  the row end is refused, because freed labels serve from pixel (1, y+1).
- The flow's wire estimate uses the platform's via resistance of 2 ohms
  against the kit's 20, so placement and routing see paths as faster than
  sign-off (0.17 ns on the worst path of run F1).
- Commit a1adffa rewrote two lines of the label table for Icarus. Run F2's
  layout was built from the RTL before it, and the sign-off `rtl` check
  compared F2's routed netlist with the rewritten RTL. A rebuild from a1adffa
  synthesizes a different, equivalent netlist, and has not been run.
- Two mutants survive: `s1_y` of the projection and `s16_word_read` of the
  record pipeline are never reset, and only their first use after reset
  could differ.
- FIFO_OVERRUN is reached only with a stopped or slow core clock, which the
  ring run now tests.
- The planned size was corrected from 32,000 to 47,000 cells (specification
  section 12).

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
