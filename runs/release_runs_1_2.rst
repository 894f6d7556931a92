.. ============================================================================
.. release_runs_1_2.rst    Repairs of release 1.2 and runs X1, R7 to R9
.. ============================================================================

Release 1.2: repairs and runs X1, R7 to R9
==========================================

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
