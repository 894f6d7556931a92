.. ============================================================================
.. trial_run_c1.rst    Run C1, the flow changes on the frozen labeling
.. ============================================================================

Trial run C1
============

1. Run
------

Run C1 took the flow changes of commit b9c6a26 through ``make signoff
THREADS=8`` from an empty build folder, on the RTL before the row-end
allocation change (review R12). It judged four changes: the SRAM views'
slew limits capped at the typical corner's for every repair stage, a 10%
repair margin, the kit's via resistance in the wire estimate, and the spare
cells. Its first attempt (C1a) stopped in the clock-tree stage:

.. code-block:: text

   SRAM clock round 4: worst 0.070 ns from the target
     u_band.u_band_1.u_sram   from clknet_1_1_0_core_clk_regs   at 1.648 ns, 4 stages, pins at 2.380 ns
   SRAM clock round 5: worst 0.179 ns from the target
   Error: clock_tree.tcl, 292 SRAM clock 0.179 ns from the target after five rounds

Band 1 swung between two nodes, because its stage delay, measured on one
chain, was used to choose a chain of another length. An SRAM outside the
window now never takes a node that it has tried, the stage has eight
rounds, and a macro falls back to the best node measured (commit ade0fb7).
C1 then went on from the clock tree and passed in round 7 at 0.032 ns.

.. table:: Stages of run C1

   ==================  ==========  ================================================
   Stage               Time        Result
   ==================  ==========  ================================================
   Synthesis           2 min       47,282 logic cells
   Placement           11 min      540 spare cells, WNS 0, hold -0.249 ns (ideal)
   Clock tree          9 min       SRAM clock 0.032 ns from its target, WNS -0.118 ns
   Global route        9 min       no overflow, WNS -0.117 ns, hold +0.043 ns
   Detailed route      50 min      0 violations after 8 iterations
   Finish              28 min      antenna repair, fill, WNS 0 on the flow's extraction
   Sign-off            10 min      extraction for the ECO
   extraction
   ECO                 2 min       stopped with EST-0104, see below
   ==================  ==========  ================================================

At global route the SRAM inputs' worst slew was 0.429 ns against the capped
limit of 0.476 ns, so the margin held, and one SRAM output
(``u_labeling.u_record_2.u_sram/A_DOUT[9]``) was over its capacitance limit.

2. Correlation
--------------

``make correlation`` timed the 1,200 worst endpoints of the sign-off
extraction again on the global routes with the flow's estimate. With the
kit's via resistance the global-route WNS came within 51 ps of sign-off's,
where run F2 had been 230 ps apart with the platform's.

.. code-block:: text

   endpoints compared           1200
   slack, estimate minus sign-off: mean -0.145 ns, median -0.148 ns, min -0.662, max 0.773
   WNS estimate -0.117 ns, sign-off -0.168 ns
   nets compared 3859, wire capacitance sign-off / estimate: median 0.664, 10% 0.292, 90% 1.078

The estimate is pessimistic on most paths and optimistic on a few, because
it gives a typical net half again as much capacitance as extraction does,
and some nets in crowded areas less. A single scale on the layer values
would therefore move the median and the worst path in opposite directions,
and none was applied.

3. ECO
------

The ECO read the extraction (WNS -0.168 ns, TNS -2.245 ns, hold -0.022 ns)
and stopped two minutes in:

.. code-block:: text

   ECO: 6 registers moved from clock trunks to leaves
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 172 EST-0104

The estimator had been started before the register moves, which edit the
clock nets directly in the database, and the first buffer insertion found
those nets invalid. The estimate is now made after the moves (commit
11a3d3f). C1 was not run further, since run C2 had the final RTL.
