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

The picture is the routed block of run R16 of release 1.2
(runs/release_runs_1_2.rst): the SRAM macros in
rows on the east side and across the middle, the logic in the west strip
and the channels, and the Metal5 and TopMetal1 supply straps.

## Status

### Release 1.2, signed off

Release 1.2 repairs three faults of the RTL and one of the flow, rebuilds
the clock network, and lays out the repaired block again
(runs/release_runs_1_2.rst):

- Restart pairing. A current start that transfers in the same cycle as the
  prior start, as after a core reset, now pairs with it. The restart rule
  after a core reset is stated in interface specification section 2, block
  specification section 10.1 and integration datasheet section 9: both
  sources restart at a frame boundary, and where they do not, frames pair in
  the order of their starts.
- Descriptor stalls. The descriptor queue stalls the pipeline only when a
  read could not find an entry in time, so the block resumes two cycles
  after a descriptor stall, as after a class stall (block specification
  sections 8.5 and 11).
- Reset crossings. Neither reset clears a flop of the other domain. Each
  side of the ring link flushes on the other's ready flag, and the write
  pointer and acknowledge enter the core domain through three stages
  (block specification section 10). `core_clk` must now run through a ring
  reset (integration datasheet section 9).
- Clock layers. Detailed routing and the finish stage route clock nets with
  the clock layer range, and `make clock-layers` measures the routed clock
  nets by layer (block specification section 15.2).
- Clock network (block specification section 15.2). The SRAM clock buffers
  hang from an SRAM root beside the trunk's root and reach their advance
  through delay buffers in front of them. Leaf and branch buffers are sized
  to their loads, one entry buffer drives the root, and the latest branches
  move to earlier trunk nodes. The first ECO round balances the core_clk
  branches and the SRAM clock pins again on sign-off's extraction, by whole
  delay buffers, and moves each SRAM clock pin by the delay of the buffers
  it takes out.

The specifications also state eleven points that a verifier had to guess
or that were wrong (label numbers, the index of a response, own headers
before an idle cycle, the readies' release, the ring's first cycle, writes
to RING_STATUS in a core reset, output draining, BUSY, reads that have left
the FIFO, the open-cycle rule's prior stream, and refill waits).

Run R16 is the layout of release 1.2. Run R12 is `make` with 8 threads from
an empty build folder, with the flow of commit 011f3b0 from synthesis to
the ECO. Run R14 is `make` at commit 8d609ac in R12's build folder, which
redid the stages from the clock tree stage on and kept R12's synthesis to
placement, whose inputs had the same content. R15 is `make` at commit
0f8c1c5 in the same folder, which redid only the ECO, and R16 is `make` at
commit b39a698 in the same folder (R15's kept as a copy), which redid
global routing and every stage after it. `make build/flow/final.odb THREADS=8` at commit
3543134 in a fresh clone with an empty build folder then wrote R16's
synthesis netlist, global-route, detailed-route, finished and final
databases, final DEF and netlist byte for byte again. `make signoff
THREADS=8` at commit b39a698 over R16's build (the commit made while it
ran, 3543134, changes only documents and the picture) gave SIGNOFF PASS:
30 checks passed, with frozen, levels, faults and record not applicable,
and nothing pending. **Release 1.2 is signed off** on that run. The recipe
of `make signoff` then ends with two listed misses of the project's own
checks, `make pre-eco-checks` (hold before the ECO) and `make
clock-layers`, so the command exits with an error. `signoff run
--release`, which allows nothing open and compares the run's figures with
runs/signoff.csv, then gave SIGNOFF PASS over the same build (31 checks
passed, frozen, levels and faults not applicable) at commit a0338f3, whose
later commits change only documents and the verdict line of `make
correlation`.

The table gives R16's figures against the targets. Clock figures come from
`make clock-report` on R16's final database with sign-off's extraction,
the correlation and the figures before the ECO from `make correlation` and
`make pre-eco-checks` on R16's finished block, and the rest from R16's
sign-off.

| Target | Release 1.1 (R4) | Target | Run R16 | Met |
|---|---|---|---|---|
| Power on the locked workload | 27.4 mW | at most 34.0 mW | 28.6 mW (clock network 11.4 mW) | yes |
| core_clk spread over the registers, slow corner | 0.361 ns | at most 0.40 ns | 0.368 ns (sign-off 0.368 ns; fast corner 0.165 ns) | yes |
| core_clk mean insertion, slow corner | 2.168 ns | at most 2.0 ns | 1.934 ns (sign-off 1.935 ns) | yes |
| Early SRAM clock (review R9), after routing | 0.714 to 0.864 ns ahead | 0.8 ns ahead, within 0.1 ns | 0.747 to 0.846 ns ahead | yes |
| Setup at sign-off | +0.327 ns | at least +0.063 ns | +0.345 ns | yes |
| Hold at sign-off, every mode and corner | +0.063 ns | at least 0 | +0.058 ns | yes |
| Before the ECO, WNS on the sign-off extraction | +0.106 ns | at least -0.15 ns | +0.079 ns | yes |
| Before the ECO, pins over a slew or capacitance limit | 19 pins on the scan enable's nets at 1.028 ns (R3) | none at any corner | none at any corner | yes |
| Global-route WNS against the pre-ECO sign-off WNS | 0.137 ns apart | within 0.1 ns | 0.082 ns apart (-0.003 against +0.079 ns; R15 0.142 ns) | yes, with the open item on the estimate below |
| ECO rounds | 1 | 1 | 1 | yes |
| Throughput, sustained workload, share of open cycles (specification section 11) | 100% | 100% | 100% | yes |
| Resume after a descriptor stall | up to 4 edges | 2 edges | 2 edges in all 42 stalls of the bench | yes |
| Clock nets above the leaves on Metal4 and Metal5 | not measured | beyond 10 um of their pins, none | 31 wires of 19 nets, 414 um | no |
| Every other check of the sign-off | passed | unchanged | passed (DRC, LVS, antenna, IR, electrical, bench, coverage, mutants, equivalence, crossings, views rebuilt) | yes |

Closed in release 1.2:

- The three RTL repairs, each with a check that failed on release 1.1's
  RTL and passes now: bench runs `core_reset,restart` and
  `bound,descriptor_stall`, and the reset-domain crossing check
  (`make reset-crossings`, with its bad case).
- Detailed routing and the finish stage on the clock layer range.
- Mean insertion of core_clk, 1.934 ns against the 2.0 ns goal (R11
  2.230 ns, release 1.1 2.168 ns, pending since release 1.1), with the
  spread at 0.368 ns. Sized leaf and branch buffers, one entry buffer and
  the latest branches moved to earlier trunk nodes lowered the target that
  the tree stage balances to, and the ECO's balance set the rest.
- SRAM clock pins 0.747 to 0.846 ns ahead of the register mean (R11 0.584
  ns for the line macro). Each SRAM clock buffer now hangs from the SRAM
  root with delay buffers in front of it, which the ECO takes out one at
  a time at its own delay.
- Before the ECO, no pin over a slew or capacitance limit at any corner
  (`make pre-eco-checks` on the finished block; release 1.1 had 19 pins of
  the scan enable's nets over).
- The specifications' eleven clarifications, and the restart, descriptor
  stall and reset rules stated once each.
- Placement buffers every pin of a net on a macro once one pin is far, and
  hold repair may delay an SRAM pin buffer's input (the two faults that
  stopped R7 and R8).
- Correlation: global route reads the worst slack 0.082 ns below the
  extraction's before the ECO, inside the 0.1 ns goal (R15 0.142 ns,
  release 1.1 0.137 ns). The global-route stage now repairs setup a second
  time after its hold repair's legalization and rerouting, which had cost
  R15 0.018 ns, and ends at -0.003 ns. That pass gave 0.010 ns of the
  change; the rest came from detailed routing (open item below).
- The views of R16, rebuilt equal by its sign-off, and every table of the
  integration datasheet taken from R16.
- R16 reproduced from an empty build folder: `make build/flow/final.odb
  THREADS=8` at commit 3543134 in a fresh clone wrote a synthesis netlist,
  global-route, detailed-route, finished and final database, final DEF and
  netlist each byte for byte equal to R16's, so R16's sign-off stands for
  that commit.

Open in release 1.2:

- Global-route estimate: it still reads the 1,200 worst endpoints 0.347 ns
  slow on average (R16; R15 0.330 ns). Its extra wire lies on Metal2 (a
  fit over 66,542 nets of R15 gives Metal2 at 0.674 of its value, the
  other layers at 0.92 to 1.0), which fits each pin's connection to the
  centre of its routing cell being counted there. The
  correlation goal is met on R16 because the extraction's worst endpoint,
  `u_labeling.u_table.waiting_label[0]`, came out 0.197 ns slower than in
  R15 from two nets that detailed routing made 4 and 10 fF heavier, with
  the same estimate in both runs; another run of the same flow may read
  above 0.1 ns again. Neither a uniform scale (run R13) nor a Metal2 scale
  to the fit (it read the label table's and configuration paths up to
  0.34 ns fast) was put into the flow.
- Clock layers: 31 wires of 19 clock nets above the leaves, 30 on Metal3
  and one on Metal2, lie more than 10 um from their pins (414 um), and the
  leaf clock nets run on Metal2 and Metal3 (about 145 mm), because global
  routing gives the clock layers only to clock nets with no register or
  macro pin. Block specification 15.2 states this. `make clock-layers`
  fails and stands as a listed miss.
- Before the ECO, hold misses by up to 0.029 ns at three SRAM data inputs
  at the fast corner, which the ECO mends.
- A ring reset while `core_clk` is stopped is not seen by the core side,
  which then takes the ring's cleared write pointer as new entries. The
  integration datasheet asks for `core_clk` to run through a ring reset.
- As before: no power recovery stage; the flow never repairs mode shift; two
  surviving mutants (registers never reset in the projection and the record
  pipeline); the label-skip allocation path without a bench case; sign-off
  DRC with SRAMs as black boxes and no density.

### Release 1.1, not signed off

This section is true of release 1.1 at commit 9d4d0ab. Release 1.1 keeps the function, RTL and outline of release 1.0 and replaces
its clock network, to lower power and insertion and to close in one ECO
round. **It is not signed off.** Its release run, R4, is `make signoff
THREADS=8` from an empty build folder at commit 9d4d0ab, with no step by
hand (runs/release_runs_1_1.rst, section 6). It gave **SIGNOFF OPEN**: 29
checks passed, and the one open item is the pending mean insertion goal
(2.169 ns against 2.0 ns). R4 reproduced run R3 (layout built at commit
1ce32f5, whose flow inputs are the same) byte for byte in its final
database; its views rebuilt equal to the committed ones, and it wrote
runs/signoff.csv equal to R3's. All figures of release 1.1 below are those
of R4, which equal R3's.

The table gives the targets of release 1.1 (specification section 15.2 and
the sign-off configuration) against run C3 of release 1.0 and run R4.
Clock figures come from scripts/clock_report.tcl on the final database
with sign-off's extraction at each corner, the figures before the ECO from
`make correlation` and from sign-off's electrical and slack checks run by
hand on R3's finished block (`-D stage=12_finish`), and the rest from R4's
full sign-off.

| Target | Release 1.0 (C3) | Release 1.1 target | Run R4 (= R3) | Met |
|---|---|---|---|---|
| Power on the locked workload | 42.1 mW | at most 34.0 mW | 27.4 mW | yes |
| core_clk spread over the registers, slow corner | 1.005 ns | at most 0.40 ns | 0.361 ns (fast corner 0.224 ns) | yes |
| core_clk mean insertion, slow corner | 2.734 ns | at most 2.0 ns | 2.168 ns | no, pending after four attempts |
| Clock slew at the registers | 93 ps | at most 150 ps | 74 ps | yes |
| Early SRAM clock (review R9), after routing | 0.64 to 0.92 ns ahead | 0.8 ns ahead, within 0.1 ns | 0.714 to 0.864 ns ahead | yes |
| Setup at sign-off | +0.063 ns | at least +0.063 ns | +0.327 ns | yes |
| Hold at sign-off, every mode and corner | +0.075 ns | at least 0 | +0.063 ns | yes |
| ECO rounds | 2 | 1 | 1 | yes |
| Before the ECO, WNS on the sign-off extraction | -0.925 ns | at least -0.15 ns | +0.106 ns (sign-off's own slack check +0.329 ns) | yes |
| Before the ECO, pins over a slew or capacitance limit | 10 SRAM outputs, 41 pins | none at any corner | 19 pins on the scan enable's nets at the slow corner, 1.028 ns against 1.0 (R3) | no |
| Global-route WNS against the pre-ECO sign-off WNS | 0.9 ns apart | within 0.1 ns | 0.137 ns apart (-0.031 against +0.106 ns; run R2 0.030 ns) | no |
| Outline, cells, every other target of release 1.0 | met | unchanged | same RTL, outline and floorplan; every other check of R4's sign-off passed (DRC, LVS, antenna, IR, bench, coverage, mutants) | yes |

Closed in release 1.1:

- The release run R4 from an empty build folder at commit 9d4d0ab, which
  reproduced run R3 and gave SIGNOFF OPEN with the one pending goal.
- The record of release 1.0's clock network and power
  (runs/clock_power_1_0.rst), and the reviewed clock plan of specification
  section 15.2 (design review findings R17 to R26).
- The clock network of section 15.2 in the flow's own clock stage: trunk,
  one balanced branch per clock gate with the gate at its registers, leaf
  buffers bounded to 150 um, three levels below every gate, delay buffers
  after the gates, and the early SRAM clock (runs/clock_network_1_1.rst).
  On the locked workload it takes 10.3 mW of 27.4 mW (release 1.0: 24.8
  of 42.1 mW).
- The estimate's Metal5 capacitance from sign-off's extraction, SRAM pin
  buffers made in placement, global routing's repair to a 0.8 ns slew, and
  one ECO round with repeated antenna repair.
- Antenna data on every signal pin of the abstract, with the view check
  failing on a pin without it.
- Sign-off goals for power, the clock network's mean insertion and spread,
  and release 1.0's setup slack.
- The views of run R3, rebuilt equal by R4 (views/), and the integration
  datasheet's clock, slack, antenna and power figures from R3.

Open in release 1.1:

- Mean insertion of core_clk, 2.168 ns against 2.0 ns, pending in
  signoff/pending. The fourth attempt (runs/clock_network_1_1.rst, section
  5; runs/release_runs_1_1.rst, sections 7 and 8) found the latest branches
  to be gates whose registers lie 0.7 to 1.4 mm apart. Sizing branch and
  delay buffers to their loads and feeding the root from one entry buffer
  gave 2.042 ns in run R6 (commit 1b474ee, from an empty build folder),
  still 0.042 ns over. With the trunk nets at twice the width and spacing
  as well, global routing read 0.138 ns less, but in run R5 the detailed
  router left 30 of those 57 nets open (sign-off's LVS found them in 2 to 6
  pieces; its extraction had failed on them, as in trial run R1a), so the
  rule is out of the flow. These changes are on the
  branch `insertion`, whose commit c67a656 holds R6's views and the pending
  row at R6's figure; they are not part of release 1.1. `make signoff` at
  c67a656 over R6's build gave SIGNOFF OPEN on the same pending goal
  (2.043 ns), with power 28.953 mW (clock network 11.708 mW), setup
  +0.198 ns and hold +0.071 ns.
- Before the ECO, 19 pins of the scan enable's nets are over the 1.0 ns slew
  limit (1.028 ns), because global routing repairs with `scan_en` held by
  case analysis; the ECO clears them. The branch `insertion` frees both
  ports for that repair, and run R6's finished block passed sign-off's
  electrical check with no pin over a limit.
- Correlation: global route read R3's worst slack 0.137 ns below the
  extraction's (R2: 0.030 ns, R6: 0.166 ns); the estimate reads most
  endpoints 0.33 to 0.35 ns slow.
- Power recovery: `repair_timing -recover_power` broke slew, SRAM input
  limits and shift-mode reset recovery in run R2, and was taken out of the
  ECO; no recovery stage stands.
- The flow never repairs mode shift: R2's ECO left shift-mode reset
  recovery paths failing, which only sign-off saw.
- As at release 1.0: the allocation path that skips a label holding two
  waiting records has no bench case, two mutants survive (the same two: a
  register that is never reset in each of the projection and the record
  pipeline), and sign-off's DRC reads the SRAM macros as black boxes with
  no density check. Run R4's sign-off gave the same notes.

### Release 1.0

**Release 1.0 is commit 255ceed.** Run C3 is `make signoff
THREADS=8` at that commit from an empty build folder, with no step by hand:
synthesis, layout with both ECO rounds, the project's own checks, the views
and their check, and the full `signoff run`, which gave **SIGNOFF PASS**
(30 checks passed; frozen, levels, faults and record not applicable, the
record being written by that run) in both modes at every corner.
`signoff run --release` on the same build and commit also gave SIGNOFF PASS
(31 passed, the record compared; frozen, levels and faults not applicable).
No sign-off check is pending. Later commits change only documents and run
records.
To rebuild release 1.0, check out commit 255ceed and run `make signoff
THREADS=8` from an empty build folder.

C3 reproduced run C2 exactly: every stage gave C2's figures, and the final
netlist, the committed views and the routed picture are identical, so the
hand steps that C2 needed changed nothing in the layout.

The table compares the specification's targets with measured results of run
C3. Figures come from its full sign-off run (runs/signoff.csv), clock
insertion and spread from scripts/clock_report.tcl on C3's final database
with sign-off's extraction, and the first-floorplan figure from
scripts/check_floorplan.tcl on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, setup uncertainty 0.25 ns | 8.333 ns | WNS +0.063 ns | C3 sign-off |
| Hold, every mode and corner | 0 ns slack | +0.075 ns | C3 sign-off |
| Clock slew at the registers | 150 ps | 93 ps | C3 sign-off |
| Slew and capacitance, every corner | Liberty limits | no pin over its limit | C3 sign-off |
| Clock insertion, core_clk registers | -- | 2.734 ns mean (slow), 1.221 ns (fast) | C3 clock report |
| Clock spread, core_clk registers | -- | 1.005 ns (slow), 0.411 ns (fast); timed with it | C3 clock report |
| Early SRAM clock (review R9) | about 0.8 ns | 0.64 to 0.92 ns before the register mean, slow corner | C3 clock report |
| Throughput, sustained workload, share of open cycles (specification section 11) | 100% | 100% | C3 sign-off bench |
| Latency, input beat to class beat | 18 cycles | 18 cycles | C3 sign-off bench |
| Outline | fixed at freeze, 3,564,090 um2 at most | 2388.0 x 1492.5 um (3,564,090 um2); 57.11% at the first floorplan, 65.4% placed | C3 floorplan check, sign-off |
| Cells | estimate 47,000 (specification section 12) | 48,723 logic cells at LABELS 96, 570 spare cells | C3 sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.3% of branches | C3 sign-off |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 (95%) | C3 sign-off |
| Static IR drop | 3% per rail | 0.091% (1.09 mV) | C3 sign-off |
| Power on the workload | -- | 42.1 mW | C3 sign-off |
| DRC, LVS, antenna | clean | clean | C3 sign-off |

Hand-off views of release 1.0, written by `make views` from C3's final
database and checked by `make views-check` (972 figures within 1% or 5 ps):
the abstract and the timing models at the slow and fast corners, committed
under views/, and the GDS, netlists, SPEF at both corners and the SDC of
each mode, built into build/views. doc/integration.rst is the integration
datasheet.

Closed at release 1.0:

- Specification, interface specification, review table with findings R1
  to R16 (R12 closed: labels freed at a row end serve pixel (0, y+1)), and
  the integration datasheet (doc/).
- Bit-exact reference model and its generated test cases (model/, tests/cases/).
- Full-size RTL with every unit and eight SRAM macros behind wrappers. LABELS
  is 96, set from the first synthesis (specification section 12).
- Self-checking top-level testbench with twelve runs, including directed
  tests for findings R12 to R16, with coverage and mutants in CI, and the
  same runs built with the RTL's assertions enabled in CI.
- RTL freeze, and the three changes made after it with their reasons
  (specification section 19).
- Constraints for modes `func` and `shift`, and the flow from synthesis to
  GDS: floorplan, scan chains, spare cells (specification section 17.5),
  placement, clock trees with the early SRAM clock, global and detailed
  routing, the finish stage, an ECO stage in two rounds on the sign-off
  extraction, and GDS streaming. Every repair stage sees the SRAM inputs'
  typical-corner slew limits, and the wire estimate takes the kit's via
  resistance.
- The project's own checks: floorplan, scan and spare-cell targets, scan
  shift simulation, four-state simulation, the assertion build, and the
  correlation of the wire estimate with sign-off's extraction. The first
  three passed on C3's build.
- One `make signoff` from an empty build folder at one commit (run C3),
  `signoff run --release`, the hand-off views and release 1.0.

Open at release 1.0 (the first three are taken up in release 1.1):

- Correlation: on C3 (as on C2) the global-route estimate saw the label
  table's allocation loop 0.9 ns faster than sign-off's extraction, because
  those dense nets have twice the estimated capacitance there, so two ECO
  rounds were needed, against the aim of one. The next fix is to spread the
  label table's cells and judge it at global route (runs/closure_run_c2.rst,
  section 2).
- Before the ECO, no SRAM input is over its slew limit at any corner, but
  ten SRAM data outputs are over their 64 fF load limit at the slow corner
  (worst 79.4 fF) and 41 logic pins over the 1 ns slew limit. The ECO's
  first round clears them (runs/release_run_c3.rst, section 3).
- The early SRAM clock drifts in routing to 0.64 to 0.92 ns ahead of the
  register mean (0.8 ns targeted, met to 0.044 ns at the clock tree).
- The allocation path that skips a label holding two waiting records is
  covered by model unit tests only. No frame was found that makes
  allocation meet such a label (annealing over masks at widths 16 to 40,
  periodic row patterns, and directed layouts at widths 16 to 208), so no
  bench case exercises it. The reference model description, section 6,
  gives the balance of reads and records that stands against such frames.
  It is an argument, not a proof.
- Two mutants survive: `s1_y` of the projection and `s16_word_read` of the
  record pipeline are never reset. Neither changes an output, as the
  testbench's notes on the core reset run show, so no bench run can catch
  them.
- Sign-off's DRC reads the SRAM macros as black boxes, checks no density,
  and, at this size, leaves out the kit's extra rules. Its `rtl` check rests
  3 of 28,186 compare points on random cycles.
- The planned size was corrected from 32,000 to 47,000 cells (specification
  section 12); the present RTL has 48,723 logic cells.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout and Python 3,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | Test command: model tests, case check, four-state check, reset-domain crossing check, bench with assertions, bench, coverage and mutants through `signoff`, flow through placement, floorplan check, early sign-off, scan shift simulation |
| `make function` | Bench, coverage and mutants through `signoff` (the goals need the full run) |
| `make assert-bench` | Every bench run of design.json with the RTL's assertions enabled |
| `make reset-crossings` | Reset-domain crossings of the RTL, each proved blocked by the qualifier listed in scripts/reset_crossings/crossings.toml |
| `make gds` | Whole flow to GDS, with the ECO stage on the sign-off extraction |
| `make signoff` | `make gds`, the project's own checks, the views and their check, the clock report and correlation, the full `signoff` run (recorded in runs/signoff.csv), the power breakdown, the checks before the ECO and the clock layer check |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching |
| `make views` | Hand-off views of the routed database in build/flow: GDS, LEF, Liberty at both corners, netlists, SPEF, SDC of each mode |
| `make views-check` | The LEF and Liberty in a wrapper, timed against the routed block at both corners |
| `make pre-eco-checks` | Sign-off's electrical and slack checks on the finished block before the ECO, in build/signoff-pre-eco |
| `make clock-report` | Clock insertion, spread and SRAM clock advance of the final block on sign-off's extraction |
| `make correlation` | Global-route estimate against sign-off's extraction of the finished block, endpoint by endpoint, with the verdict on the 0.1 ns goal |
| `make clock-layers` | Routed clock nets by layer, and every wire of a net above the leaves off Metal4 and Metal5 |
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
| flow/ | Yosys and OpenROAD scripts, one per stage; flow/retired/ holds parts that no stage runs any more (eco_clock_reroute.tcl, the ECO's clock re-route, ran at commit 782e3d0) |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration and locked limits, and the pending list while a check is open |
| views/ | Committed abstract and timing models of the block, written by `make views` |
| runs/ | Table of runs, run records, layout pictures and recorded sign-off figures |
