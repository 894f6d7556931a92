.. ============================================================================
.. release_run_c3.rst    Run C3, one make signoff for release 1.0
.. ============================================================================

Release run C3
==============

1. Run
------

Run C3 is ``make signoff THREADS=8`` at commit 255ceed, started on an empty
build folder, with nothing run by hand between synthesis and the verdict.
The flow is that of closure run C2 with every fix that C2 needed, so the ECO
stage ran both rounds in one sequence, and the spare cells' supply pins and
the SRAM output buffers' names came out right from the scripts. The layout
took 3 hours 29 minutes and the sign-off run that followed it 105 minutes.

.. table:: Stages of run C3

   ==================  ==========  ================================================
   Stage               Time        Result
   ==================  ==========  ================================================
   Synthesis           2 min       48,723 logic cells
   Floorplan, grid     1 min       57.11% at the first floorplan
   Placement           6 min       570 spare cells
   Clock tree          4 min       WNS -0.081 ns, hold -0.028 ns
   Global route        6 min       no overflow, WNS -0.022 ns, hold +0.048 ns
   Detailed route      44 min      0 violations
   Finish              24 min      antenna repair, fill; WNS -0.467 ns on the
                                   flow's extraction
   Sign-off            2 min       extraction for round 1
   extraction
   ECO round 1         63 min      section 3
   Sign-off            1 min       extraction for round 2
   extraction
   ECO round 2         55 min      section 3
   GDS, own checks     14 min      floorplan check, four-state and scan shift
   and views                       simulations, extraction, views, view check
   Full sign-off       105 min     section 4
   ==================  ==========  ================================================

Every stage gave the figures that the same stage gave in run C2, and the
layout is C2's. The final netlist is identical to C2's final netlist after
its hand renames, the routed picture is identical byte for byte, and the
committed abstract and timing models were written again without a changed
byte. The DEF differs from C2's only in the order of the spare cells' supply
connections, which C2 joined by hand and C3's spare-cell step joined itself.
The flow is deterministic at a fixed thread count, so C2's stops and hand
steps changed nothing in the result. C3 is the run that shows it.

2. Correlation
--------------

``scripts/correlation.tcl`` (the recipe of ``make correlation``) on C3's
global routes and its extraction before round 1 gave C2's figures:

.. code-block:: text

   endpoints compared           1200
   slack, estimate minus sign-off: mean -0.018 ns, median -0.058 ns, min -0.641, max 0.969
   WNS estimate -0.022 ns, sign-off -0.924 ns
   nets compared 3863, wire capacitance sign-off / estimate: median 0.718, 10% 0.304, 90% 1.154

The label table's allocation loop is therefore still 0.9 ns apart between
global routing and sign-off, for the cause given in the record of closure
run C2, section 2, and the fix named there (spreading the label table) has
not been tried. This gap is why the block needs two ECO rounds.

3. ECO
------

.. table:: ECO rounds of run C3

   ==========================  =========================  =========================
   Step                        Round 1                    Round 2
   ==========================  =========================  =========================
   Extraction read             WNS -0.925 ns,             WNS -0.194 ns,
                               TNS -11.649 ns,            TNS -1.101 ns,
                               hold -0.061 ns             hold +0.038 ns
   Trunk registers moved       2                          0
   SRAM outputs buffered       152                        0
   repair_design               55 resized, 13 buffers     5 resized, 8 buffers
   repair_timing -setup        -0.617 to +0.003 ns,       -0.194 to +0.025 ns,
                               45 resized, 24 buffers,    8 resized, 5 buffers,
                               22 pin swaps               10 pin swaps
   repair_timing -hold         -0.059 to +0.047 ns,       +0.042 to +0.050 ns,
                               83 endpoints, no buffer    4 endpoints, 3 buffers
   Nets routed again           2,352                      192
   Detailed route              0 violations               0 violations
   Antenna repair              12 diodes, 0 violations    1 diode, 0 violations
   ==========================  =========================  =========================

The electrical check on the extraction before round 1 (``signoff run
signoff/alsephina_mos.toml -j 1 --only parasitics,electrical -D
stage=12_finish``, run beside the full sign-off) measured what the ECO
starts from. No SRAM input is over its slew limit at any corner, where run
F3 had 31 data inputs over the slow limit and 6 over the typical one. The
SRAM outputs are not yet clean, so the target of no SRAM pin over its limit
before the ECO is met for the inputs and missed for the outputs:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 41 pins over; worst _125006_/B 1.204 ns (at most 1)
         fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_band.u_band_2.u_sram/A_DOUT[0] 79.39 fF (at most 64)
         fail capacitance/func/typ_1p20V_25C: 5 pins over; worst u_band.u_band_2.u_sram/A_DOUT[0] 71.34 fF (at most 64)
         pass slew/func/typ_1p20V_25C: worst u_band.u_band_1.u_sram/A_DIN[32] 0.2769 ns (at most 0.476)
         pass slew/func/fast_1p32V_m40C: worst u_band.u_band_0.u_sram/A_DIN[28] 0.1851 ns (at most 0.38)

None of the 41 slow-corner slew misses is on an SRAM pin. The ten outputs
over their load limit are band and record data outputs whose nets reach
into the logic. Round 1 buffers every SRAM output at the macro (152) and
repairs the rest, and the final block has no pin over a limit at any
corner (section 4).

4. Sign-off
-----------

The project's own checks ran on the routed block before the full run, as
``make signoff`` orders them:

.. code-block:: text

   FLOORPLAN CHECK PASS
   FOURSTATE PASS 12 outputs known at 1375 core and 286 ring edges
   SCAN PASS 9 chains of 8511 flops, lengths 1006 1006 1006 1006 1006 1006 1006 1006 463
   VIEWS PASS: 972 figures within 1% or 5 ps
   VIEWS FAIL slow_1p08V_125C cls_tvalid clock-to-output max 3.411 ns in the model, 3.312 ns in the block (+99.7 ps, at most 33.1)
   LEF FAIL cls_tvalid is on TopMetal2, the east edge uses Metal3

The two failures are the view check's bad cases, which ``views-check-bad``
requires. The views written from C3's extraction were byte for byte those
committed at 255ceed, so the ``rebuilt`` check compared equal files.

The full run (``signoff run signoff/alsephina_mos.toml -j 8 --out
build/signoff --record``) gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  grid         7 of 7 items passed, 436 s
   PASS  electrical   19 of 19 items passed, 696 s
   PASS  slack        39 of 39 items passed, 710 s
   PASS  antenna      1 of 1 items passed, 838 s
   PASS  bench        16 of 16 items passed, 1034 s
   PASS  clocks       16 of 16 items passed, 1069 s
   PASS  coverage     3 of 3 items passed, 1230 s
   PASS  crossings    8 of 8 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1791 s
   PASS  mutants      2 of 2 items passed, 1852 s
   PASS  rtl          7 of 7 items passed, 2032 s
           note: not a full proof: 3 of 28186 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 2257 s
   PASS  drc          3 of 3 items passed, 6292 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=42.108 period_ns=8.333 setup_slack_ns=0.062958 hold_slack_ns=0.075164 ...
   SIGNOFF PASS alsephina_mos: 30 passed; not applicable: frozen, levels, faults, record

The slack by mode and corner is that of run C2 to the picosecond (setup
+0.063, +1.749 and +2.400 ns in ``func`` at the slow, typical and fast
corners, hold +0.075 ns at the fast corner). DRC took most of the run,
because the full run also ran the kit's extra rule decks.

``signoff run signoff/alsephina_mos.toml -j 6 --release --out
build/signoff-release`` ran beside it on the same build at the same commit,
and gave the same figures:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 1036 s
   PASS  slack        39 of 39 items passed, 1243 s
   PASS  clocks       16 of 16 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2530 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 2580 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS alsephina_mos: 31 passed; not applicable: frozen, levels, faults

Its figures differ from run C2's recorded ones only past the fourth digit
(power 42.10831 mW against 42.10830, one via fewer in 474,837, 8 um more
wire in 3,935,825), from the spare cells' supply connections. Release 1.0 is
commit 255ceed, and the README, this record, runs/runs.rst and
runs/signoff.csv (written by the full run's ``--record``) come from run C3.

5. Not checked
--------------

Sign-off's DRC reads the three SRAM masters as black boxes and checks no
density. The release run also left out the kit's extra rules, which it does
not run above 10,000 cells. LVS treats the SRAMs as black boxes. The ``rtl``
check rests 3 of its 28,186 compare points (bit 7 of three class FIFO
entries) on 20,000 random cycles, and compares with ``scan_en`` at 0 only.
Power leaves out glitches. Crossings searched mode ``func`` only. Two
mutants survive (``s1_y``, ``s16_word_read``), as in run C2. The correlation
gap of section 2 and the SRAM outputs over their load limit before the ECO
(section 3) remain open. The scan shift simulation is a flush of every
chain, not a test of capture.
