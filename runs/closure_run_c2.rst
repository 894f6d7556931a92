.. ============================================================================
.. closure_run_c2.rst    Run C2, the final RTL to sign-off
.. ============================================================================

Closure run C2
==============

1. Run
------

Run C2 took the RTL with all three changes after the freeze (specification,
section 19) and the flow of trial run C1 from an empty build folder through
``make signoff THREADS=8`` at commit ce2b5f1. The ECO stage then stopped
three times, and each stop was fixed in flow/eco.tcl and the stage started
again on the same database:

.. table:: Stops of the ECO stage in run C2

   =======  ==============================================  ==============================================
   Commit   Stop                                            Fix
   =======  ==============================================  ==============================================
   ce2b5f1  Round 1: EST-0104 (inconsistent parasitics      Estimate made after the trunk register moves,
            state) at the first SRAM output buffer          sign-off extraction read again over it
   11a3d3f  Round 1: SIGFPE in pointOffMacro, inside        Detailed placement once before the buffers,
            insert_buffer's legalization                    to build the placer's grid
   e1a7b2e  Round 2: RSZ-0074, a net whose guides reach     Rounds after the first estimate changed nets
            one of its two pins after round 1's routing     from placement
   =======  ==============================================  ==============================================

The stages before the ECO did not change, so their databases stand for
every later commit. The first two stops came before the round changed the
database, and round 1 ran to its end at commit e1a7b2e. The third fix
changes only what later rounds do, so round 1 was not run again: round 2 was
started by hand with the Makefile's command line on round 1's database,
and the GDS, the project's checks, the views and the sign-off run followed
by hand with the commands of ``make signoff``. Run C2 is therefore not one
``make signoff`` from an empty folder at one commit, which is still to be
done.

.. table:: Stages of run C2

   ==================  ==========  ================================================
   Stage               Time        Result
   ==================  ==========  ================================================
   Synthesis           2 min       48,723 logic cells
   Placement           10 min      570 spare cells, WNS 0, hold -0.271 ns (ideal)
   Clock tree          5 min       SRAM clock 0.044 ns from its target, WNS -0.081 ns
   Global route        7 min       no overflow, WNS -0.022 ns, hold +0.048 ns
   Detailed route      49 min      0 violations after 7 iterations
   Finish              25 min      antenna repair (8 nets), fill; WNS -0.467 ns on
                                   the flow's extraction
   Sign-off            10 min      extraction for round 1
   extraction
   ECO round 1         59 min      see section 3
   Sign-off            10 min      extraction for round 2
   extraction
   ECO round 2         49 min      see section 3
   ==================  ==========  ================================================

2. Correlation
--------------

Global routing saw the block 22 ps short of the clock. Sign-off's
extraction of the routed block found it 925 ps short, on the label table's
allocation loop. ``make correlation`` on the same build shows where the two
part:

.. code-block:: text

   endpoints compared           1200
   slack, estimate minus sign-off: mean -0.018 ns, median -0.058 ns, min -0.641, max 0.969
   WNS estimate -0.022 ns, sign-off -0.924 ns
   nets compared 3863, wire capacitance sign-off / estimate: median 0.718, 10% 0.304, 90% 1.154

Seventy of the endpoints whose slack the estimate put more than 0.3 ns too
high lie in the label table (``u_labeling.u_table``), up to 0.969 ns on
``waiting[140]`` and ``free_label[6]``. On the worst path, three nets of the
allocation loop have twice the wire capacitance in the extraction that the
estimate gave them:

.. table:: Wire capacitance on the worst path of run C2

   =========================  ==========  ===========
   Driver                     Estimate    Sign-off
   =========================  ==========  ===========
   ``_091528_/Y`` (nor2_1)    36.9 fF     71.2 fF
   ``_092561_/Y`` (nor2_2)    54.4 fF     95.8 fF
   ``_095830_/Y`` (o21ai_1)   23.2 fF     44.2 fF
   =========================  ==========  ===========

The nor2_1 then drove its six loads with a slew of 1.144 ns, and that stage
alone took 0.98 ns. Elsewhere the estimate gives a typical net more
capacitance than extraction does (median 0.72), as in run C1. The label
table holds 96 parents, 96 record flags and the allocation's priority
encoder in the labeling region, whose wires run densely on Metal2 and
Metal3, so coupling to neighbours adds what a per-length estimate cannot
see. The row-end change added 905 cells to that region since run C1, whose
label table paths were 0.77 ns apart at most and not the worst. A layer
scale would not close this gap without making the rest of the block
pessimistic, so the next fix is to spread the label table (a placement
density or padding of its cells) and to judge it at global route with this
comparison.

3. ECO
------

Round 1 read the extraction (WNS -0.925 ns, TNS -11.649 ns, hold -0.061 ns).
Electrical repair resized 55 cells and added 13 buffers, which took the
worst slack to -0.617 ns, and timing repair closed it on the estimate:

.. code-block:: text

   ECO: 2 registers moved from clock trunks to leaves
   ECO: 152 SRAM outputs buffered at the macro
   repair_design             Resized 55 instances, Inserted 13 buffers in 36 nets
   repair_timing -setup      -0.617 ns to +0.003 ns, 45 resized, 24 buffers, 22 pin swaps
   repair_timing -hold       -0.059 ns to +0.047 ns
   ECO: 2352 nets to route again
   detailed_route            0 violations
   repair_antennas           12 diodes, 0 violations

Round 2 read the extraction of round 1's block (WNS -0.194 ns, TNS -1.101
ns, hold +0.038 ns), still on the label table's allocation loop:

.. code-block:: text

   repair_design             Resized 5 instances, Inserted 8 buffers in 9 nets
   repair_timing -setup      -0.194 ns to +0.025 ns, 8 resized, 5 buffers, 10 pin swaps
   repair_timing -hold       +0.042 ns to +0.050 ns, 3 buffers
   ECO: 192 nets to route again
   detailed_route            0 violations
   repair_antennas           1 net, 0 violations

Round 1 had named its 152 SRAM output buffers and their nets after the
round (``13_eco_sram_buffer_N``), and write_verilog wrote these names
unescaped, which no Verilog reader takes. The scan shift simulation stopped
on the first of them. eco.tcl now names them ``sram_buffer_13_eco_N``
(commit 4924e28). Round 1 was not run again for this: the 304 instances and
nets of C2's final database were renamed to those names with the commands
below, and the database, DEF and netlist written again. Nothing else
changed.

.. code-block:: tcl

   foreach inst [$block getInsts] {
       if {[regexp {^13_eco_sram_buffer_(\d+)$} [$inst getName] -> suffix]} {
           $inst rename sram_buffer_13_eco_$suffix
       }
   }
   foreach net [$block getNets] {
       if {[regexp {^13_eco_sram_net_(\d+)$} [$net getName] -> suffix]} {
           $net rename sram_net_13_eco_$suffix
       }
   }

4. Sign-off
-----------

A partial run (``signoff run ... --only parasitics,slack,electrical,clocks,corners``)
on the renamed final database at commit 4924e28 met setup and hold in both
modes at every corner, passed the clock checks, and found no pin over its
slew, capacitance or fanout limit. Its electrical check failed only on run
F3's pending row, which had nothing under it and was removed.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row alsephina_mos:electrical: remove the row
   figures: period_ns=8.333 setup_slack_ns=0.062958 hold_slack_ns=0.075164

.. table:: Slack of run C2 by mode and corner (partial run)

   =====  ====================  ============  ============
   Mode   Corner                Setup         Hold
   =====  ====================  ============  ============
   func   slow_1p08V_125C       +0.063 ns     +0.203 ns
   func   typ_1p20V_25C         +1.749 ns     +0.129 ns
   func   fast_1p32V_m40C       +2.400 ns     +0.075 ns
   shift  slow_1p08V_125C       +0.955 ns     +0.203 ns
   shift  typ_1p20V_25C         +3.847 ns     +0.129 ns
   shift  fast_1p32V_m40C       +5.518 ns     +0.075 ns
   =====  ====================  ============  ============

The first full run, at commit d2de443, was stopped after two checks had
failed, because both needed a change before the verdict could stand:

.. code-block:: text

   FAIL  grid       fail pins: 1026 supply pins are on no net of their kind (global_connect
                    ties cells that were added late): spare_labeling_18_7/VDD, ...
   FAIL  crossings  fail synchroniser/u_ring.u_fifo.read_gray: u_ring.u_fifo.write_binary:
                    matches no crossing that an earlier entry has not taken

global_connect passes over dont_touch cells, so the 513 spare gates and tie
cells kept open VDD and VSS pins in the database, while their rails touch
the grid in the layout. The spare-cell step now joins them when it makes
the cells (commit 1af09c6), and C2's final database had them joined by the
same loop with each cell's dont_touch cleared for the call, then its DEF,
netlist and GDS written again. The crossing entry named the binary write
count, whose top bit synthesis had merged with the Gray count's in run F2's
netlist; in C2's netlist every pointer bit crosses from the Gray count, and
the name was removed. The views, written again from a new extraction of the
changed database, came out identical to those committed at d2de443.

The full run at commit 1af09c6 (``signoff run signoff/alsephina_mos.toml
-j 8 --out build/signoff --record``, 98 minutes, with DRC done at 94) gave
SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    8 of 8 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 28186 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS alsephina_mos: 30 passed; not applicable: frozen, levels, faults, record

.. table:: Run C2 against run F3, by class

   ==========================  =====================================  =====================
   Class                       F3 (F2 with a second ECO round)        C2
   ==========================  =====================================  =====================
   Setup, slow corner          +0.200 ns                              +0.063 ns
   Hold, fast corner           +0.075 ns                              +0.075 ns
   SRAM pins over slew limit   31 at slow, 6 at typical               0
   Clock slew at registers     120 ps                                 93 ps
   IR drop                     0.10% (1.2 mV)                         0.091% (1.09 mV)
   Power on the workload       42.2 mW                                42.1 mW
   Cell area                   1,191,061 um2                          1,221,376 um2
   DRC, LVS, antenna           clean                                  clean
   Verdict                     FAIL (electrical, stale pending rows)  PASS
   ==========================  =====================================  =====================

DRC read the SRAM macros as black boxes and did not check density. The
``rtl`` check rests three of its 28,186 compare points on random cycles.
