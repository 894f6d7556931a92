.. ============================================================================
.. release_runs_1_2.rst    Repairs of release 1.2 and runs X1, R7 to R16
.. ============================================================================

Release 1.2: repairs and runs X1, R7 to R16
===========================================

1. Repairs
----------

Release 1.2 mends three faults of the RTL and one of the flow, and states
the rules behind them in the specifications. Each RTL repair has a check
that failed on release 1.1's RTL (commit 507283a) and passes on the repaired
one.

.. table:: Repairs and their checks

   ===================================  ===========================================  ============================================
   Fault                                Repair                                       Check, before and after
   ===================================  ===========================================  ============================================
   A current start that transfers in    ``frame_start`` is decided from a register   Bench run ``core_reset,restart``: failed
   the same cycle as the prior start    set by the prior start's transfer at its     (case 1a: DROP_COUNT 0x2D00, no class beat
   after a core reset is dropped, and   port, so starts that transfer in one cycle   in 4,000 cycles; same-cycle starts after
   every later frame pairs with the     pair. The restart rule after a core reset    configuration: class beat 0 data 0x0101
   prior frame of the frame before      is stated in interface specification 2,      against 0x0000), passes
                                        block specification 10.1 and integration
                                        datasheet 9
   After a descriptor stall the first   The descriptor queue's room counts beats     Bench run ``bound,descriptor_stall``:
   pixel transfers up to four edges     left against the steps to the next record    failed (36 of 47 stalls resumed 3 or 4
   after ``dsc_tready`` rises           read, so a stall ends in the cycle after a   edges after dsc_tready rose; 86 of 3,537
                                        beat leaves                                  open cycles took no pixel), passes (42
                                                                                     stalls, every one 2 edges; 3,191 of 3,191
                                                                                     open cycles)
   A reset of one domain clears flops   Neither reset clears a flop of the other     ``make reset-crossings``: failed (729
   that registers of the other domain   domain. Each side flushes its side of the    crossings with no qualifier), passes (455
   sample, so a stale write or read     link on the other's ready flag, and the      crossings, each blocked by one of 8 listed
   can be taken at its assertion        write pointer and acknowledge enter the      qualifiers)
                                        core domain through three stages
   Detailed routing and the finish      Both take the clock layer range, as global   ``make clock-layers`` on the routed block
   stage route clock nets on Metal2 to  routing and the ECO do                       (section 2)
   Metal5
   ===================================  ===========================================  ============================================

The bench failures above are from ``make bench`` on release 1.1's RTL with
the new bench and cases, and the crossing check's from the check run on that
RTL with no qualifier listed. With the repairs, ``make function`` passed
bench, coverage and mutants (the same two survivors as release 1.1), and
``make four-state`` and ``make assert-bench`` passed.

2. Trial run X1 and the clock layers
------------------------------------

X1 is ``make final`` with 6 threads from an empty build folder at commit
bf8d71d, release 1.1's RTL and flow with only the routing change, to see
that detailed routing holds with the clock layer range before the repaired
RTL was ready. It routed with 0 violations in 14 minutes and reached the ECO,
with global routing's figures equal to run R3's (WNS -0.031 ns, hold
+0.041 ns). No sign-off was run on it.

``scripts/clock_layers.tcl`` walks each clock from its port and sums the
wire of every clock net by layer. On X1's final database:

.. code-block:: text

   clock nets: 4023, routed: 4023, leaf nets: 1769
     leaf   Metal2      72290.7 um      upper  Metal2       6457.6 um
     leaf   Metal3      71796.2 um      upper  Metal3       8095.8 um
     leaf   Metal4       8129.9 um      upper  Metal4      77679.4 um
     leaf   Metal5       1894.3 um      upper  Metal5      98874.9 um
   FAIL  19 wires of clock nets above the leaves leave Metal4 and Metal5
         beyond pin access (10.0 um)

The leaf nets, which reach register and macro clock pins, run 94% on Metal2
and Metal3. Global routing gives the clock layer range only to clock nets
with no such pin and routes the leaves as signals, so no routing setting of
the flow holds them. The specification section 15.2 now states this, and
the check holds only the nets above the leaves: on Metal1 to Metal3 these
have 14.6 mm of wire, almost all of it within 10 um of their pins. Of the 19
segments beyond that, 8 belong to one branch net,
``clkbuf_core_g146_1220_clk`` (21 to 71 um segments, up to 278 um from its
pins), whose global route already had 24 Metal3 and 11 Metal2 guides. Why
global routing left that net off its layers was not found. Release 1.1's
routed block (R3) was not measured, since its build folder no longer
exists.

3. Runs R7 and R8: stopped at global routing
--------------------------------------------

R7 is ``make gds THREADS=8`` from an empty build folder at commit a605878,
the repaired RTL. Its global routing stopped in electrical repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_input_buffer_27672/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net18908

The net is a placement repair buffer's output driving the line macro's byte
masks ``B_BM[25]`` to ``B_BM[31]``. Placement had buffered only
``B_BM[31]``, the one pin beyond 100 um of the driver, so the net drove
both six macro pins and a dont_touch pin buffer, and the resizer could not
split it. From commit bfab495 a net with one far pin on a macro has all its
pins there buffered.

R8 went on in R7's build folder from placement at commit bfab495. Its hold
repair at global routing, with 645 endpoints to mend (worst -0.345 ns at a
scan data pin), stopped at once:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_095662_/Y'.

That driver's net feeds a record register, a gate and an SRAM pin buffer,
and the load to delay was the pin buffer's input, which dont_touch bars.
From commit dfe1af3 the pin buffers are freed for hold repair alone, at
global routing and in the ECO. Setup repair before it had taken the worst
slack from -1.329 to +0.002 ns, the worst endpoint being the label table's
``waiting_label`` before and the record accumulator after.

4. Run R9: the layout of the repaired RTL
-----------------------------------------

R9 went on in the same build folder from global routing at commit dfe1af3,
with 8 threads. Its views and the pending list were committed at 286950c,
and ``make signoff THREADS=8`` at that commit over R9's build redid no flow
stage. Stage times are the tools' own elapsed times; the first stages are
R7's and R8's.

.. table:: Run R9 by stage

   =========================  ========  ============  ===========  ==========================================
   Stage                      Minutes   Setup WNS     Hold WNS     Result
   =========================  ========  ============  ===========  ==========================================
   Global placement (R7)      3         --            --           placement estimate
   Detailed placement (R8)    1         -0.008 ns     -0.306 ns    placement estimate
   Clock tree (R8)            3         0 ns          +0.018 ns    403 delay buffers in the second round
   Global route               8         -0.034 ns     +0.017 ns    no overflow, 805 hold buffers
   Detailed route             11        --            --           0 violations
   Finish                     6         0 ns          -0.028 ns    flow's own extraction
   ECO                        11        0 ns          +0.050 ns    ECO's estimate after its repair
   =========================  ========  ============  ===========  ==========================================

Before the ECO, on the sign-off extraction of the finished block:

.. code-block:: text

   make correlation (OpenROAD with sign-off's SPEF, slow corner)
     WNS estimate -0.034 ns, sign-off 0.178 ns
     slack, estimate minus sign-off: mean -0.319 ns, median -0.345 ns, min -0.697, max 0.262
     nets compared 3871, wire capacitance sign-off / estimate: median 0.724, 10% 0.310, 90% 1.087

The clock report on the final database, with sign-off's extraction:

.. code-block:: text

   clock     corner sinks       count     mean      min      max   spread
   core_clk  slow  registers    8053    2.306    2.067    2.548    0.481
   core_clk  fast  registers    8053    1.038    0.894    1.204    0.309
   ring_clk  slow  registers     462    1.121    1.014    1.170    0.156
   target  core_clk mean register insertion     0.000 to 2.000 ns  measured 2.306  MISSED
   target  core_clk register spread             0.000 to 0.400 ns  measured 0.481  MISSED
   target  SRAM clock advance, earliest pin     0.700 to 0.900 ns  measured 0.886  met
   target  SRAM clock advance, latest pin       0.700 to 0.900 ns  measured 0.654  MISSED

The network is release 1.1's (R3: mean 2.168 ns, spread 0.361 ns), built on
the repaired RTL's placement, and the spread and the line macro's early
clock (0.654 ns ahead) were missed there. They were not worked on in this
release.

``make clock-layers`` on R9's final database failed with 23 segments of
nets above the leaves more than 10 um from their pins, and measured the
leaf nets on Metal2 and Metal3 as in X1 (section 2). Before the ECO,
sign-off's electrical check was not run on R9.

5. Sign-off of R9
-----------------

``make signoff THREADS=8`` at commit 286950c over R9's build ran the
project's checks, rebuilt the views equal to the committed ones, and gave:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 304 s
     fail unlisted/func: 1 crossings with no [[crossing]] entry:
       u_ring.u_fifo.read_binary[3] (core_clk) to
       u_ring.u_fifo.u_read_pointer_sync.first_stage[3] (ring_clk)
   PASS  drc          3 of 3 items passed, 1991 s
   OPEN  goals        5 of 7 items passed
     fail clock_arrival_core_clk_func_slow_1p08V_125C_ns: 2.3069 (at most 2) [open]
     fail clock_skew_ns: 0.48165 (at most 0.4) [open]
   figures: power_mw=27.22 setup_slack_ns=0.23742 hold_slack_ns=0.065767
            cell_area_um2=1.1259e+06 synth_cells=98035
   SIGNOFF FAIL alsephina_mos (not signed off): 28 passed; failed: crossings;
       open: goals

The read pointer's top Gray bit equals its binary one, and with the read
side no longer reset, synthesis kept the binary register for both. Commit
9de36e6 names ``read_binary[3]`` in the synchroniser entry, and
``signoff run --only crossings`` at that commit passed 9 of 9 items.
``make signoff THREADS=8`` at 9de36e6 over the same build then gave the
same figures and ``SIGNOFF OPEN alsephina_mos (not signed off): 29 passed;
open: goals``, with the two pending goals above. Its recipe ends with ``make
clock-layers``, which fails on R9 (section 4).

6. Runs R10 and R11: the clock balance on the routed block
-----------------------------------------------------------

R9's spread (0.481 ns) comes from the tree stage's balance, not from the
branches' own width. The network script of the tree stage and the same
script on R9's final database (``scripts/clock_network.tcl``, run by hand
with the placement estimate on ``9_clock_tree.odb``, with the global-route
estimate on ``10_global_route.odb`` and with sign-off's extraction on
``final.odb``) gave, for the 280 core_clk branches:

.. code-block:: text

   estimate           register mean  spread   branch means     branch shift to the extraction
   tree stage         2.268 ns       0.298    2.173 to 2.397   mean +0.017, sd 0.072, -0.115 to +0.259 ns
   global route       2.580 ns       0.639    2.398 to 2.931   mean -0.266, sd 0.063, -0.494 to -0.173 ns
   extraction         2.306 ns       0.481    2.152 to 2.525

The placement estimate reads the trunk's long nets short: on the
extraction, the root net carries 0.627 pF and its wires take 0.165 ns to
the next level, with 0.41 ns of slew there, against 0.09 pF on the estimate.
Each branch inherits the error of its trunk path, so the branches that were
balanced to within 0.08 ns at the tree stage lie 0.37 ns apart once routed.
Neither estimate predicts a branch's place well enough to balance on it.

The first ECO round therefore balances again on sign-off's extraction of the
routed block (``flow/clock_balance.tcl``, sourced by ``flow/eco.tcl``): each
branch moves by whole delay buffers, taken out of the chain below its gate
or added after it, to the lowest target at which the predicted spread keeps
0.05 ns inside the goal; the SRAM clock buffers then move to 0.8 ns ahead of
the predicted mean by the delay buffers in front of them. The same round
routes again the clock nets above the leaves whose wires leave Metal4 and
Metal5 beyond 10 um of their pins (scripts/clock_wires.tcl holds the wire
walk that ``make clock-layers`` uses).

Both runs are ``make`` over R9's build folder, copied to a new one, with 8
threads. Every stage up to the finish kept its content stamp, so only the
ECO and the stages after it ran.

- R10, commit 4e64f30. The balance predicted a spread of 0.338 ns and a mean
  of 2.230 ns at a target of 2.217 ns: 150 branches moved, 191 delay buffers
  taken out, 5 added. Editing the database directly stopped the next
  ``insert_buffer`` (EST-0104), and the estimate from global routes then
  stopped on the new nets (EST-0005), so R10's ECO estimated changed nets
  from their placement. On its extraction the spread was 0.347 ns and the
  mean 2.229 ns, but its sign-off (stopped after the first checks) failed
  the electrical check: 9 pins over the 1.0 ns slew limit at the slow corner
  (1.081 ns), on the 550 um net of a fanout buffer that the ECO's repair had
  added on the placement estimate. A pass that routed the balance's nets
  globally before the repair (commit 97a51dc) stopped the repair with
  RSZ-0074.
- R11, the tree of commit 782e3d0 (its ECO script was committed as the
  sign-off below started, with the content that the ECO had run). The balance edits through the resizer
  (``remove_buffers`` one checked name at a time, ``insert_buffer``), and
  the ECO keeps the global-route estimate for changed nets, as in R9. The
  ECO took 595 s: the same plan as R10, then 14 repair buffers, 29 hold
  buffers, 490 nets routed again and 0 violations of the detailed router.
  Sign-off's electrical check passed before the views were written.

The clock report of R11's final block, with sign-off's extraction:

.. code-block:: text

   clock     corner sinks       count     mean      min      max   spread
   core_clk  slow  registers    8053    2.230    2.102    2.460    0.358
   ring_clk  slow  registers     462    1.121    1.014    1.170    0.156
   target  core_clk mean register insertion     0.000 to 2.000 ns  measured 2.230  MISSED
   target  core_clk register spread             0.000 to 0.400 ns  measured 0.358  met
   target  SRAM clock advance, earliest pin     0.700 to 0.900 ns  measured 0.811  met
   target  SRAM clock advance, latest pin       0.700 to 0.900 ns  measured 0.584  MISSED

The balance met its prediction within 0.02 ns, and the spread is back
inside the goal. The mean fell by 0.076 ns, because the late branches gave
up delay buffers; the latest branches have none to give (the record
macro's capture and hold gates, ``u_test.u_s10_gate``, the label table's
state gate), so they now set the target, and the mean insertion goal stays
pending. The line macro's clock buffer has no delay buffer in front of it
and could not move earlier: its pins lie 0.584 ns ahead of the mean, short
of the flow's 0.7 ns.

``make clock-layers`` on R11 failed with 24 wires off the clock layers (R9:
23). The ECO's attempt to route the flagged nets again did not move them: their
global routes came out unchanged (``clkbuf_core_t_2459_clk`` keeps its
Metal3 guide at 453.6 to 482.4 um), so their wires came back. Several lie beside the Metal5 supply straps
(y = 443.6 um, 284.8 um, 310.3 um and 1131.5 um); section 8 finds where
global routing puts them on Metal3. The check stays a
listed miss.

``make correlation`` on R11 compares global route with the extraction before
the ECO, which R11 did not change: 0.212 ns apart, as R9.

7. Sign-off of R11
------------------

The views of R11 were committed at a12bd39 (the ECO script that made them
followed at 782e3d0), and ``make signoff THREADS=8`` over R11's build, which
redid no stage of the flow, rebuilt them equal and gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          12 of 12 items passed, 632 s
   PASS  drc          3 of 3 items passed, 2125 s
   OPEN  goals        6 of 7 items passed
     fail clock_arrival_core_clk_func_slow_1p08V_125C_ns: 2.2307 (at most 2) [open]
   figures: power_mw=26.984 setup_slack_ns=0.13901 hold_slack_ns=0.065935
            cell_area_um2=1.1245e+06 clock_skew_ns=0.357 clock_slew_ps=84.5
            clock_power_mw=9.80
   SIGNOFF OPEN alsephina_mos (not signed off): 29 passed; open: goals;
       not applicable: frozen, levels, faults, record

Against R9, the spread goal passes (0.357 against 0.482 ns) and leaves the
pending list, the mean insertion falls from 2.307 to 2.231 ns, power from
27.22 to 26.98 mW, and setup slack from +0.237 to +0.139 ns (still over
the +0.063 ns target); hold is unchanged at +0.066 ns. The recipe then
stops at ``make clock-layers`` (section 6). ``runs/signoff.csv`` is from
this run.

8. Where the clock layer misses come from
-----------------------------------------

A trial session on R9's tree-stage database, with global routing's own
settings, counted the guides longer than 8 um on Metal2 or Metal3 of clock
nets above the leaves: none after ``global_route``, and nine (410 um, on
the trunk nets ``clkbuf_core_t_2459_clk`` and ``clkbuf_core_t_2458_clk``
among them) after ``repair_antennas`` with its default jumpers, which
inserted 41 jumpers for 37 nets. A run with diode-only antenna repair was
started from R11's tree-stage database in a build folder of its own; its global route still
had ten such guides (353 um), so the stage's repair passes before the
antenna repair add some too. That run had not finished when this record
was written, and no figure of it stands here.

9. Runs R12 and R13: the clock network and the estimate
-------------------------------------------------------

R11 left three figures worse than release 1.1 gave: the line macro's clock
pins 0.584 ns ahead of the register mean (release 1.1 0.714 to 0.864 ns),
the mean insertion at 2.230 ns (2.168 ns) and the global-route worst slack
0.212 ns below the pre-ECO extraction's (0.137 ns). The causes read on R9
and R11 were these:

- Each SRAM clock buffer hung from the trunk's last level like a gate. The
  line macro's arrived within the window with no delay buffer in front of
  it, and when the ECO's balance lowered the register mean, nothing could
  bring it earlier.
- Every leaf and branch buffer had one size (``sg13g2_buf_4`` and
  ``sg13g2_buf_8``), so the wide branches, whose registers lie 0.7 to
  1.4 mm apart, were the latest, and two entry buffers led to the root. All
  other branches were padded up to the latest, and those latest branches
  had no delay buffer that the ECO could take out.
- Global routing's estimate read the critical paths slow, so its repair
  sized and buffered paths that the extraction finds fast.

The flow changes for the first two (commits 011f3b0 and bcabb01, block
specification 15.2):

- The SRAM clock buffers hang from an SRAM root beside the trunk's root,
  so each ends the tree stage with 2 to 5 delay buffers in front of it.
- Leaf and branch buffers are sized to their loads once the clocks are
  propagated, one drive unit for each 7 fF, and one entry buffer drives
  the root where it lies within 1,400 um (both as in run R6 of release
  1.1, whose branch is no longer in the repository).
- Each balance round adds the delay buffers that fit whole into a
  branch's shortfall at 0.115 ns a buffer. With the step measured per
  branch, a trial of the sized tree stage on R12's placement left a branch
  0.29 ns late, because the first delay buffer also unloads the gate.
- Branches later than the 90th percentile by more than a step move to the
  nearest trunk node within 700 um that is at least 0.15 ns earlier and
  keeps a load free; second-level trunk nodes keep two loads free for
  them (bcabb01).

Two changes were tried and taken out again. Trunk nets at twice the width
and spacing were in the first tree stage of R12's build folder, which was
stopped in global routing once the release 1.1 record was read again: in
runs R1a and R5 the detailed router had left half of such nets open. And
commit 572e18b scaled the estimate from global routes, as described for
R13 below.

R12 is ``make`` from an empty build folder with 8 threads. It was stopped
and started again while the tree stage changed, so that synthesis to
placement last ran with the settings of commit 011f3b0, and the tree stage
to the ECO with the tree of 011f3b0. It was not signed off.

.. table:: Run R12 by stage

   =========================  ========  ============  ===========  ==========================================
   Stage                      Minutes   Setup WNS     Hold WNS     Result
   =========================  ========  ============  ===========  ==========================================
   Clock tree                 3         -0.003 ns     +0.048 ns    latest branch 2.131 ns on the estimate
   Global route               3         0 ns          +0.046 ns    no overflow; -0.797 ns before repair
   Detailed route             10        --            --           0 violations
   Finish                     5         0 ns          +0.016 ns    flow's own extraction
   ECO                        11        0 ns          +0.050 ns    ECO's estimate after its repair
   =========================  ========  ============  ===========  ==========================================

On sign-off's extraction of R12's finished block the ECO's balance
measured a register mean of 2.067 ns and a spread of 0.378 ns, chose a
target of 2.029 ns with a predicted spread of 0.342 ns and mean of
2.039 ns, and moved 121 branches (102 delay buffers out, 20 in). The
latest branches that held the target up were the record macro's capture
and hold gates and the label table's state gate, with no delay buffer.
Before the ECO:

.. code-block:: text

   make correlation
     WNS estimate 0.004 ns, sign-off 0.183 ns
     slack, estimate minus sign-off: mean -0.376 ns, median -0.432 ns, min -0.791, max 0.205
     nets compared 3871, wire capacitance sign-off / estimate: median 0.713, 10% 0.305, 90% 1.095
   signoff run --only parasitics,electrical,slack -D stage=12_finish
     FAIL  electrical  slew/func and shift, slow: 9 pins over; worst
           u_labeling.u_table.u_state_gate.u_cell/SCE 1.051 ns (at most 1)
     PASS  slack       setup +0.333 ns, hold +0.056 ns

A comparison of the 300 worst paths of each group, as global routing's
estimate and as the extraction time them, put the gap in the data paths:
their delay read 0.31 ns longer on the estimate (median 0.34 ns), while
the launch and capture clocks read 0.14 and 0.17 ns late alike. Global
routing gave 4,960,605 um of wire and detailed routing 3,852,231 um.

R13 is ``make`` at commit 572e18b with 8 threads, in a build folder that
held a copy of R12's stages up to placement; 572e18b changed the flow's
settings, so make redid every stage. It scaled each layer's resistance and
capacitance in the estimate from global routes by the length ratio above
(0.777). The tree stage moved the capture and hold gates and the s7 gate
to earlier trunk nodes, and the latest branch fell from 2.131 to 2.070 ns
on the placement estimate. The scaled estimate saw no setup miss at global
route, before or after repair, and the finished block was much worse than
the estimate said:

.. code-block:: text

   make correlation
     WNS estimate 0.121 ns, sign-off -0.446 ns
     nets compared 3714, wire capacitance sign-off / estimate: median 0.934, 10% 0.391, 90% 1.393
   signoff run --only parasitics,electrical,slack -D stage=12_finish
     FAIL  electrical  slew/func and shift, slow: 11 pins over; worst place18250/A 1.171 ns (at most 1)
     FAIL  slack       setup/func/slow_1p08V_125C: -0.214 ns, u_ring.u_fifo.read_binary[0] to
                       u_config.g_weight[31].u_gate.u_cell/GATE; 19 of 17796 endpoints miss

A global route's excess over the detailed route is per connection, not
per um: short nets read up to three times their routed capacitance and
long ones about their own, so a uniform scale reads the long nets of the
critical paths short. A global route of R13's tree with the layer
adjustments lowered to 0.3, 0.2, 0.1 and 0.1 gave 4,897,965 um against
4,950,799 um, so detours around held-back tracks are not the cause
either. Commit 8d609ac takes the scaling out again.

On R13's extraction the ECO's balance measured a register mean of 1.903 ns
and a spread of 0.413 ns, and chose a target of 1.945 ns with a predicted
spread of 0.349 ns and mean of 1.962 ns: 154 branches moved, 2 delay
buffers out and 153 in. R13 was not signed off.

10. Runs R14 and R15: the layout of release 1.2
-----------------------------------------------

R14 is ``make`` at commit 8d609ac with 8 threads in R12's build folder. The
flow's settings were back to the content that R12's synthesis to placement
had run with, so make kept those stages and redid the clock tree stage and
everything after it, with the tree of bcabb01 and the unscaled estimate.
R15 is ``make`` at commit 0f8c1c5 in the same folder: only the ECO changed,
so only the ECO ran again.

.. table:: Runs R14 and R15 by stage

   =========================  ========  ============  ===========  ==========================================
   Stage                      Minutes   Setup WNS     Hold WNS     Result
   =========================  ========  ============  ===========  ==========================================
   Clock tree (R14)           4         0 ns          +0.041 ns    3 branches moved up; latest 2.070 ns
   Global route (R14)         6         -0.013 ns     +0.018 ns    no overflow; -0.747 ns before repair
   Detailed route (R14)       12        --            --           0 violations
   Finish (R14)               6         0 ns          -0.071 ns    flow's own extraction
   ECO (R14)                  12        0 ns          +0.050 ns    ECO's estimate after its repair
   ECO (R15)                  10        0 ns          +0.050 ns    ECO's estimate after its repair
   =========================  ========  ============  ===========  ==========================================

Before the ECO, on sign-off's extraction of R14's finished block (R15's
too):

.. code-block:: text

   make correlation
     WNS estimate -0.013 ns, sign-off 0.129 ns
     slack, estimate minus sign-off: mean -0.330 ns, median -0.295 ns, min -0.751, max 0.178
     nets compared 3867, wire capacitance sign-off / estimate: median 0.718, 10% 0.307, 90% 1.089
   make pre-eco-checks
     PASS  electrical  19 of 19 items passed
     FAIL  slack       hold/func/fast_1p32V_m40C: -0.038 ns,
                       u_band.u_refill.g_entry[3].data[12] to u_band.u_band_0.u_sram/A_DIN[12];
                       3 of 17782 endpoints miss
     figures: setup_slack_ns=0.3334 hold_slack_ns=-0.037694

No pin is over a slew or capacitance limit at any corner before the ECO.
The three hold misses are SRAM data inputs at the fast corner, which the
ECO's hold repair mends. The global route's worst slack lies 0.142 ns below
the extraction's, against 0.179 ns on R12 and 0.137 ns on release 1.1's R3;
the clock network is the only difference from R12.

The ECO's balance on R14's extraction measured a register mean of 1.908 ns
and a spread of 0.405 ns, chose a target of 1.936 ns with a predicted
spread of 0.342 ns and mean of 1.942 ns, and moved 120 branches (10 delay
buffers out, 113 in). It moved each SRAM clock buffer by the chain's mean
delay per buffer taken out. The first buffer of each chain, at the end of
the long wire from the SRAM root, took about 0.29 ns and the others about
0.10 ns, so ``u_band.u_band_0``'s and ``u_band.u_band_2``'s pins came
0.1 ns less early than planned. R15's ECO counts each buffer at its own
delay and took three buffers from those two chains:

.. code-block:: text

   clock balance: 8053 core_clk registers in 280 branches (0 on none), mean 1.908 ns, spread 0.405 ns
   clock balance: target 1.936 ns, predicted spread 0.342 ns (margin goal 0.350), predicted mean 1.942 ns
     clkbuf_sram_2403  pins at 1.465 ns, target 1.142 ns, delay buffers in front 0.099/0.105/0.119/0.289 ns,
                       -3 steps, predicted 1.142 ns
   clock balance: 120 branches moved, 12 delay buffers taken out, 113 added

The clock report on each final database, with sign-off's extraction:

.. table:: Clock figures of R14 and R15 (slow corner)

   ============================================  ==================  ==================  ===============
   Figure                                        R14                 R15                 Target
   ============================================  ==================  ==================  ===============
   core_clk mean register insertion              1.930 ns            1.930 ns            at most 2.0 ns
   core_clk register spread                      0.364 ns            0.364 ns            at most 0.40 ns
   core_clk spread, fast corner                  0.163 ns            0.163 ns            --
   SRAM clock pins ahead of the register mean    0.668 to 0.840 ns   0.759 to 0.842 ns   0.7 to 0.9 ns
   ring_clk register spread                      0.174 ns            0.174 ns            --
   ============================================  ==================  ==================  ===============

``make clock-layers`` on R15's final database fails with 29 wires of 17
clock nets above the leaves, 28 on Metal3 and one on Metal2, more than
10 um from their pins (374 um in all; R14 30 wires). Among them are 50 um of the
entry net ``clkbuf_core_entry_2459_clk`` and two short pieces of the trunk
net ``clkbuf_core_t_2457_clk``; the rest are branch nets. On R13's tree,
global routing's first pass already gave guides of 144 um on Metal2 and
Metal3 to the trunk net and to the SRAM root's net, and the whole stage 338
um on four nets, so the first pass and the later passes of global routing
both put them there. A trial that split the stage's passes on R13's tree
stopped with a segmentation fault after the first legalization, and was
not pursued. Block specification 15.2 states the count of R15.

11. Sign-off of R15
-------------------

R15's views were committed at 3f52f12 with the pending list removed, since
the clock report already gave the mean insertion inside its goal. ``make
signoff THREADS=8`` at that commit over R15's build redid no flow stage,
rebuilt the views equal and gave (commits b166134 and 7d4e685, made while
it ran, change only documents):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 716 s
   PASS  drc          3 of 3 items passed, 2127 s
   PASS  goals        7 of 7 items passed
   figures: power_mw=28.600 clock_power_mw=11.384 setup_slack_ns=0.310625
            hold_slack_ns=0.057369 clock_arrival_core_clk_func_slow_1p08V_125C_ns=1.931
            clock_skew_ns=0.364 clock_slew_ps=47.1 port_skew_ns=0.161
            cell_area_um2=1.1244e+06 ir_drop_pct=0.0875
   SIGNOFF PASS alsephina_mos: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed too (lock, design, structure, size, placement,
antenna, equiv, bench, grid, crossings, parasitics, corners, coverage,
exceptions, constrained, sdc, gatesim, macros, routing, rtl). Against R11,
the mean insertion falls from 2.231 to 1.931 ns and leaves the pending
list, which is now empty; setup rises from +0.139 to +0.311 ns, hold is
+0.057 ns (R11 +0.066 ns), and power rises from 26.98 to 28.60 mW, of which
the clock network's share from 9.80 to 11.38 mW, mostly in the sized
branch buffers. ``runs/signoff.csv`` is from this run.

After the full run the recipe went on to ``make pre-eco-checks``, which
failed on the three hold misses before the ECO (section 10), and to ``make
clock-layers``, which failed on the 29 wires of section 10, so ``make
signoff`` exited with an error. Both are listed misses of the project's own
checks.

``signoff run signoff/alsephina_mos.toml -j 8 --release`` over the same
build, at commit 46fdf87 (which adds ``runs/signoff.csv`` of the run above;
the commits after it change only documents), applies the release bars,
allows nothing open and compares the run's main figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 669 s
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS alsephina_mos: 31 passed; not applicable: frozen, levels, faults

R15 was made in three steps in one build folder. To see that the final
commit makes it from nothing, ``make build/flow/final.odb THREADS=8`` ran at
commit 4dfe3cb in a fresh clone with an empty build folder. Its
``synth.v``, ``10_global_route.odb``, ``11_detail_route.odb``,
``12_finish.odb``, ``final.odb``, ``final.def`` and ``final.v`` are byte for
byte equal to R15's, so the sign-off above stands for that commit. Its
extraction for the ECO differs from R15's only in the SPEF header's date.
No sign-off was run on that folder.

12. Run R16: the global-route stage ends at its repair's slack
--------------------------------------------------------------

On R15 the global route's worst slack lay 0.142 ns below the pre-ECO
extraction's, against 0.137 ns on release 1.1's R3. The stage's own log
shows where 0.018 ns of it came from: the setup repair ended at +0.005 ns,
and the hold repair, the legalization and the incremental routing after it
left ``u_labeling.north_east_root[4]`` at -0.013 ns when the stage wrote
its database. The extraction's worst endpoint was another one,
``u_labeling.u_table.free_label[5]``, at +0.129 ns, which the estimate read
at +0.030 ns.

A first change aimed the setup repair 0.05 ns above zero. Its global route
ended at +0.029 ns, again at ``north_east_root[4]``, but it had lifted the
``free_label`` endpoints to +0.057 to +0.104 ns as well, and with their
estimate about 0.1 to 0.14 ns below the extraction (R15) that predicted a
gap of about 0.15 ns. It was stopped in detailed routing and taken out
before commit.

Commit b39a698 instead runs a second setup repair at the end of the stage,
on the estimate of the rerouted wires, and routes its few moves again. R16
is ``make`` with 8 threads at that commit in R15's build folder (kept as a
copy): the stage's content changed, so make redid global routing and every
stage after it, and kept R14's clock tree and R12's synthesis to placement.
The second pass found two endpoints below zero and removed a buffer,
inserted one, resized one cell and swapped one pair of pins.

.. table:: Run R16 by stage

   =========================  ========  ============  ===========  ==========================================
   Stage                      Minutes   Setup WNS     Hold WNS     Result
   =========================  ========  ============  ===========  ==========================================
   Global route               7         -0.003 ns     +0.018 ns    no overflow; -0.747 ns before repair
   Detailed route             10        --            --           0 violations; 3,844,344 um of wire
   Finish                     5         0 ns          -0.061 ns    flow's own extraction
   ECO                        11        0 ns          +0.051 ns    ECO's estimate after its repair
   =========================  ========  ============  ===========  ==========================================

Before the ECO, on sign-off's extraction of R16's finished block:

.. code-block:: text

   make correlation
     WNS estimate -0.003 ns, sign-off 0.079 ns
     slack, estimate minus sign-off: mean -0.347 ns, median -0.329 ns, min -0.754, max 0.168
     nets compared 3867, wire capacitance sign-off / estimate: median 0.725, 10% 0.305, 90% 1.090
   make pre-eco-checks
     PASS  electrical  19 of 19 items passed
     FAIL  slack       hold/func/fast_1p32V_m40C: -0.029 ns,
                       u_band.u_refill.g_entry[3].data[12] to u_band.u_band_0.u_sram/A_DIN[12];
                       3 of 17782 endpoints miss
     figures: setup_slack_ns=0.26831 hold_slack_ns=-0.029486

The global route's worst slack now lies 0.082 ns below the extraction's,
inside the goal of 0.1 ns. ``make correlation`` now ends with that goal's
verdict, as the clock report ends with its targets, and reports a miss
without stopping the recipe. Run by hand on R15's global-route and
finished databases with R15's extraction, it gave ``target global-route
WNS against sign-off WNS at most 0.100 ns measured 0.142 MISSED``; on R16
it gives ``measured 0.082 met`` and ``CORRELATION TARGET MET``. Of the 0.060 ns that the gap fell from R15,
0.010 ns is the second setup pass (-0.013 to -0.003 ns on the estimate).
The other 0.050 ns is not the estimate's doing. The extraction's worst
endpoint is now ``u_labeling.u_table.waiting_label[0]`` at +0.079 ns,
which R15 had at +0.276 ns with the same estimate of +0.109 ns on both
global routes. Its path is the same cells in both runs; two of its nets,
``_113106_`` and ``_113108_``, came out of detailed routing with 10 and
4 fF more than in R15 (0.052 and 0.050 pF), and their two stages take
0.18 ns longer. The ``free_label`` endpoints, with the same estimate as in
R15, came out 0.05 ns faster (+0.177 to +0.199 ns). The estimate's
pessimism is unchanged: on average it reads the 1,200 endpoints 0.347 ns
slow (R15 0.330 ns). So the figure of this run meets the goal, but one
detailed route can move a single endpoint's extraction by 0.2 ns, and
another run of the same flow may read above 0.1 ns again.

The cause of the pessimism was measured on R15's global route. Each net's
estimated capacitance split by layer (the estimate run with one layer's
capacitance at a time) against its extracted capacitance, over 66,542
nets, fits Metal2 at 0.674 of its value and Metal3 to Metal5 at 0.92 to
1.0: the extra wire is on Metal2. The estimate's Metal1 value changes no
net, and a two-pin net whose global route is 14.4 um of Metal2 between
cell centres was estimated as 20.5 um of Metal2 (routed 17.6 um), which
fits each pin's connection to the centre of its 7.2 um routing cell being
counted on Metal2. Global routing's length report gives two-pin nets
8.1 um more than their routed length on average, and each further pin
4 to 7 um more. A
Metal2 value scaled to that fit read the endpoints 0.05 ns slow on
average, but the label table's and the configuration's paths, whose long
Metal2 wires are real, 0.2 to 0.34 ns fast, so it was not put into the
flow; the tool's estimate has no term for a connection apart from the
layer values.

The clock report on R16's final database, with sign-off's extraction:

.. table:: Clock figures of R15 and R16 (slow corner)

   ============================================  ==================  ==================  ===============
   Figure                                        R15                 R16                 Target
   ============================================  ==================  ==================  ===============
   core_clk mean register insertion              1.930 ns            1.934 ns            at most 2.0 ns
   core_clk register spread                      0.364 ns            0.368 ns            at most 0.40 ns
   core_clk spread, fast corner                  0.163 ns            0.165 ns            --
   SRAM clock pins ahead of the register mean    0.759 to 0.842 ns   0.747 to 0.846 ns   0.7 to 0.9 ns
   ring_clk register spread                      0.174 ns            0.174 ns            --
   ============================================  ==================  ==================  ===============

The ECO's balance on R16's extraction measured a register mean of
1.911 ns and a spread of 0.408 ns, chose a target of 1.939 ns with a
predicted spread of 0.344 ns and mean of 1.945 ns, and moved 126 branches
(12 delay buffers out, 119 in).

``make clock-layers`` on R16's final database fails with 31 wires of 19
clock nets above the leaves, 30 on Metal3 and one on Metal2, more than
10 um from their pins (414 um in all; R15 29 wires of 17 nets, 374 um),
among them again 50 um of the entry net and two pieces of the trunk net
``clkbuf_core_t_2457_clk``. Block specification 15.2 states the count of
R16.

13. Sign-off of R16
-------------------

R16's views were committed with the flow change at b39a698. ``make signoff
THREADS=8`` at that commit over R16's build redid no flow stage, rebuilt
the views equal and gave (commit 3543134, made while it ran, changes only
documents and the picture):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed, 661 s
   PASS  drc          3 of 3 items passed, 2180 s
   PASS  goals        7 of 7 items passed
   figures: power_mw=28.604 clock_power_mw=11.388 setup_slack_ns=0.344804
            hold_slack_ns=0.058004 clock_arrival_core_clk_func_slow_1p08V_125C_ns=1.935
            clock_skew_ns=0.368 clock_slew_ps=47.6 port_skew_ns=0.158
            cell_area_um2=1.1244e+06 ir_drop_pct=0.087
   SIGNOFF PASS alsephina_mos: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed too (lock, design, structure, size, placement,
antenna, equiv, bench, grid, crossings, parasitics, corners, coverage,
exceptions, constrained, sdc, gatesim, macros, routing, rtl). Against R15,
setup rises from +0.311 to +0.345 ns (worst path now to
``u_labeling.north_east_root[5]``), hold is +0.058 ns (+0.057 ns), power
28.604 mW (28.600 mW) with the clock network at 11.388 mW, and cell area
1,124,445 um2 (1,124,358 um2). ``runs/signoff.csv`` is from this run
(commit a0338f3).

After the full run the recipe went on to ``make pre-eco-checks``, which
failed on the three hold misses before the ECO (section 12), and to ``make
clock-layers``, which failed on the 31 wires of section 12, so ``make
signoff`` exited with an error. Both are listed misses of the project's own
checks.

R16 was made in steps in one build folder. ``make build/flow/final.odb
THREADS=8`` at commit 3543134 in a fresh clone with an empty build folder
took about 45 minutes, and its ``synth.v``, ``10_global_route.odb``,
``11_detail_route.odb``, ``12_finish.odb``, ``final.odb``, ``final.def``
and ``final.v`` are byte for byte equal to R16's, so the sign-off above
stands for that commit. Its extraction for the ECO differs from R16's only
in the SPEF header's date. No sign-off was run on that folder.

``signoff run signoff/alsephina_mos.toml -j 7 --release --out
build/signoff-release`` over the same build, at commit a0338f3 (which adds
``runs/signoff.csv`` of the run above; the commits after it change only
documents and the verdict line of ``make correlation``), applies the
release bars, allows nothing open and compares the run's main figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 689 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS alsephina_mos: 31 passed; not applicable: frozen, levels, faults

