.. ============================================================================
.. second_full_pass.rst    Run F2, the changed RTL with the ECO stage
.. ============================================================================

Second full pass (run F2)
=========================

1. Run
------

Run F2 took the RTL with the changes after the freeze (specification,
section 19) from an empty build folder through ``make gds THREADS=8``. It
is the first run with the ECO stage. The clock-tree stage stopped once, with
the SRAM clock 0.087 ns from its target after three rounds, because every
round chose the node of every macro again and settled macros drifted out.
A macro within the window now keeps its node, and the stage passed in round
four at 0.049 ns.

.. table:: Stages of run F2

   ==================  ==========  ================================================
   Stage               Time        Result
   ==================  ==========  ================================================
   Synthesis           2 min       47,818 logic cells, 49,184 buffers removed later
   Placement           6 min       60,624 cells, WNS -0.042 ns, ideal clocks
   Clock tree          6 min       SRAM clock 0.049 ns from its target, WNS -0.085 ns
   Global route        7 min       no overflow, WNS -0.161 ns, hold +0.050 ns
   Detailed route      53 min      0 violations after 5 iterations
   Finish              22 min      antenna repair, 0 violations, fill
   Sign-off            10 min      extraction of the routed block for the ECO
   extraction
   ECO                 40 min      see below
   GDS                 18 s        690,595 instances
   ==================  ==========  ================================================

2. ECO stage
------------

On the sign-off extraction the routed block missed setup by 0.391 ns (TNS
-8.507 ns) and hold by 0.112 ns. The worst setup paths were the weight
table's clock-gate enables in the configuration unit and the residual
stage of the test, which had 0.16 ns missing already at global route.

.. code-block:: text

   ECO start                 wns max -0.391   tns max -8.507   worst slack min -0.112
   ECO: u_band.u_fetch.capture[2], slew 0.151 ns on clknet_4_10_0_core_clk_regs,
        to clknet_leaf_40_core_clk_regs 16 um away
   repair_design             Resized 5 instances, Inserted 11 buffers in 41 nets
   repair_timing -setup      Resized 25 instances
   repair_timing -hold       Inserted 108 hold buffers
   ECO after repair          wns max 0.000    tns max 0.000    worst slack min 0.050
   ECO: 932 nets to route again
   detailed_route            2434, 939, 911, 5, 0 violations
   check_antennas            5 nets
   repair_antennas, route    87, 4, 3, 0 violations
   check_antennas            1 net

The slack after the repair is the estimate of the stage, in which the
changed nets lose their extracted parasitics, so only the sign-off run
below tells whether it holds.

3. Sign-off
-----------

The full run (``signoff run signoff/alsephina_mos.toml -j 8 --record``) was
made at commit a1adffa on the layout of this run. Lock, design, structure,
placement, grid, equivalence, the RTL comparison, bench, coverage, mutants,
gate-level simulation, clocks, constraints, power, IR drop, routing, macros
and LVS passed, and DRC found no violation (81 minutes of the run's 98). The clock slew at the registers passed
after the ECO stage moved the one register over the limit. Four checks
failed:

.. code-block:: text

   FAIL  antenna    net16616 on Metal2 at u_band.u_fetch.saved/D (ratio 231.51, at most 200.00)
   FAIL  crossings  u_ring.u_fifo.write_binary[3] (ring_clk) to
                    u_ring.u_fifo.u_write_pointer_sync.first_stage[3] (core_clk) unlisted
   FAIL  electrical slew/func/slow: 55 pins over; worst u_test.s9_bundle[12]/SCE 1.355 ns (at most 1)
                    capacitance/func/slow: 18 pins over; worst u_band.u_band_2.u_sram/A_DOUT[19]
                    99.31 fF (at most 64)
                    slew/func/typ: 2 pins over; worst u_band.u_band_1.u_sram/A_DIN[7] 0.5129 ns
                    (at most 0.476)
   FAIL  slack      setup/func/slow: -0.24986 ns, u_cur_skid.out_valid to
                    u_labeling.u_table.g_entry[74].u_gate.u_cell/GATE; 4 of 17786 endpoints miss

4. Causes and next round
------------------------

* The setup misses are the stall enable into the parent table's clock
  gates, whose wires the ECO round changed and could only estimate. A second
  ECO round starts from the sign-off extraction of the first round's result.
* The scan enable tree was held constant by case analysis during the ECO's
  electrical repair, so its slew was never repaired. The ECO now frees
  ``scan_en`` and ``scan_mode`` for that repair, as placement does, and reads
  the constraints again before the timing repair.
* The SRAM outputs drive hold registers that lie up to several hundred
  microns away. The ECO now puts a buffer at the macro's pin of every SRAM
  output whose farthest load is over 100 um away.
* The SRAM inputs' slew limit at the typical corner (0.476 ns) is 20% below
  the slow corner's (0.595 ns), and the flow loads only the slow and fast
  corners, so the electrical repair now keeps a 20% margin.
* Synthesis keeps one register for the top bit of the binary write count
  and of its Gray code, which are equal, so that register is the source of
  one pointer crossing. The synchronizer entry is to name it.
* The antenna net passed the flow's ``check_antennas`` and failed
  sign-off's check.


5. Second ECO round (run F3)
----------------------------

Run F3 is F2's routed database with a second ECO round, made with
``flow/eco.tcl`` of commit 8b52045 on the sign-off extraction of F2
(``ECO_INPUT=13_eco``), and then streamed and signed off in full at commit
8b52045. A ``make gds`` from a clean checkout runs both rounds with that
script, which was not run as one sequence.

.. code-block:: text

   ECO start                 wns max -0.404   tns max -2.563   worst slack min 0.046
   ECO: 165 SRAM outputs buffered at the macro
   repair_design             122 slew, 52 capacitance violations; 55 resized, 50 buffers in 128 nets
   repair_timing -setup      24 endpoints, 7 resized
   repair_timing -hold       15 endpoints, 17 hold buffers
   ECO: 1721 nets to route again
   detailed_route            0 violations; 18 antenna nets, repaired and routed again to 0

The full run (``signoff run signoff/alsephina_mos.toml -j 8 --out
build/signoff-f3 --record``) passed every check but one: setup (+0.200 ns)
and hold (+0.075 ns) in both modes at every corner, crossings, antenna,
clocks (120 ps of clock slew), DRC (0 violations), LVS, equivalence, the RTL
comparison, bench, coverage (99.5% of lines, 98.3% of branches), mutants
(29 of 30, 19 of 20), gate-level simulation, power (42.2 mW) and IR drop
(0.10%). The antenna and slack rows of the pending list, which F2 left,
had nothing under them and were removed. The electrical check failed:

.. code-block:: text

   OPEN  electrical slew/func/slow_1p08V_125C: 31 pins over; worst u_band.u_band_1.u_sram/A_DIN[2]
                    1.079 ns (at most 0.5952)
                    slew/func/typ_1p20V_25C: 6 pins over; worst u_band.u_band_1.u_sram/A_DIN[2]
                    0.6316 ns (at most 0.476)

In F2 that net was driven by ``place17462`` (``sg13g2_buf_2``) over about
400 um. The second round's ``repair_design`` split it with ``wire29563``
(``sg13g2_buf_1``), which drives the same distance to the macro pin. The
repair timed the nets it made with wire-load models (EST-0027: no estimated
parasitics), which hide the wire's resistance. The next round should
estimate the changed nets from their global routes before the electrical
repair, or size the drivers of the SRAM data inputs for the wire. It has not
been run.
