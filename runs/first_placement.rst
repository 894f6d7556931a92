First placement of the RTL
==========================

1. Run
------

The RTL at LABELS = 128 was taken through synthesis, floorplan, macro and pin
placement, scan replacement, power grid, timing-driven global placement, scan
stitching, electrical and setup repair and detailed placement (``make place``). Timing
is read with ideal clocks, 5% derates and the setup uncertainty of 0.25 ns, at
the slow corner for setup and the fast corner for hold. No clock tree was
built and nothing was routed.

2. Size
-------

Synthesis maps for delay, which leaves one ABC buffer for about every logic
cell. The buffers are removed at the floorplan and counted apart. The counts
at both ends of the planned range of LABELS are given below.

.. table:: Cells of the first synthesis

   ======  ===========  =======  ====  ======  ===========
   LABELS  Logic cells  Buffers  Ties  Macros  Flops
   ======  ===========  =======  ====  ======  ===========
   128     49,361       50,272   2     8       8,395
   96      46,770       47,565   2     8       8,041
   ======  ===========  =======  ====  ======  ===========

Both counts lie well above the planned 32,000 cells. The 128-label netlist
holds 947,218 um2 of standard cells once the flops are scan flops, against
730,000 um2 in the plan.

3. Outline
----------

The outline was sized from that netlist, so that cells and macros fill 56% of
the core. The figures are given below.

.. table:: Outline at the first floorplan

   ===============================  ==================
   Item                             Value
   ===============================  ==================
   Die                              2416.00 x 1510.00 um
   Core                             2390.88 x 1481.76 um
   Standard cells with scan flops   947,218 um2
   Macros                           1,039,860 um2
   Utilization                      56.09%
   Fetch region                     250.92 um
   Gap between the middle rows      12.78 um
   Labeling region                  475.75 um
   West strip                       761.92 um
   ===============================  ==================

The middle gap is the first row edge at least 10 um above band 2 and band 3.
The core came out taller than planned, and the height above the planned 330
um goes to the labeling region.

4. Power grid
-------------

The first grid had 2.2 um Metal5 straps on a 50.4 um pitch, placed without
regard to the rails. pdngen stopped on rails that had no via up to TopMetal1:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (12.9600, 33.8000) - (628.3200, 49.3600) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (1433.2800, 14.9000) - (1472.6400, 223.2400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each channel was one rail beside or under a Metal5 strap of its own net,
where the stacked via from Metal1 to TopMetal1 cannot be placed, and the rows
between band 0 and band 1 met a TopMetal1 strap of only one net. The straps
were then centred between two rails and narrowed, and a TopMetal1 pair is now
centred in that channel.

.. table:: Power grid before and after

   ==========================  ==================  ==================
   Item                        Before              After
   ==========================  ==================  ==================
   Metal5 strap                2.2 um, any offset  1.2 um, between rails
   Metal5 pitch                50.4 um             52.92 um (14 rows)
   TopMetal1 in the channel    one net             a pair
   Channels left by pdngen     72                  0
   ==========================  ==================  ==================

check_power_grid then found every shape of VDD and VSS connected, SRAM pins
included.

5. Timing and placement
-----------------------

The first placement repaired only slew, capacitance and fanout before
legalization. 84 endpoints failed setup, and ``repair_timing -setup`` was then
added ahead of detailed placement. It took five minutes and cleared all but
the worst stage of the dot product:

.. code-block:: text

   [INFO RSZ-0094] Found 73 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 124 buffers.
   [INFO RSZ-0051] Resized 122 instances: 122 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The figures before and after that step are given below.

.. table:: Placed design

   ==========================  ===================  ===================
   Item                        repair_design only   with repair_timing
   ==========================  ===================  ===================
   Standard cells              63,723               63,846
   Design area                 2,105,335 um2        2,107,184 um2
   Setup WNS, slow             -1.234 ns            -0.286 ns
   Setup TNS, slow             -25.294 ns           -2.320 ns
   Failing endpoints           84                   21
   Hold WNS, fast, ideal       -0.342 ns            -0.342 ns
   Largest legalization move   209.1 um             209.1 um
   ==========================  ===================  ===================

Before the setup repair the failing endpoints fell into three groups.

.. table:: Failing paths at the slow corner after repair_design

   ====================================================  =========  =====  ========================================
   Endpoints                                             Worst      Count  Logic
   ====================================================  =========  =====  ========================================
   ``u_projection.g_row[*].u_dot_product.s2_sum``        -1.234 ns  47     ``s1_disp`` through the Booth partial
                                                                           products and the first carry-save half
   ``u_labeling.u_records.accumulator``                  -0.359 ns  29     ``held_full`` (0.88 ns to Q under its
                                                                           load) into the record accumulator
   ``u_labeling``                                        -0.058 ns  8      union loop of the parent table
   ====================================================  =========  =====  ========================================

After it, only the 21 ``s2_sum`` endpoints of the dot products fail, the
worst by 0.286 ns. That stage has about 25 gates behind a register that fans
out to every partial product, so it needs a change in the RTL rather than in
the flow. Crossings, resets and ring paths all meet their bounds with more
than 2 ns to spare, and the clock gate enables and SRAM enables keep more than
1.2 ns. The hold figure is that of the SRAM input pins, which the early SRAM
clock of the clock tree is meant to cover.

6. Checks
---------

The floorplan check passed all 71 of its items, with nine chains of 991 to
992 flops in the core domain and 463 in the ring domain. It failed, as it
must, on the same design with ``cls_tvalid`` moved to the west edge. The
early sign-off run passed lock, sdc, constrained and exceptions in both
modes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 106 s
   SIGNOFF PARTIAL alsephina_mos (not signed off): 4 passed; not applicable: placement

Not run: clock tree, routing, extraction, IR drop and any check of hold with
a built clock.

7. Outline for LABELS = 96
--------------------------

LABELS was then set to 96, and the dot products were split over two stages.
At the old outline the new netlist filled only 54.75% of the core, outside
the floorplan check's 56% +- 1, so the die was resized to the figure that the
scan-replacement stage reports for the target. The whole of ``make ci`` was
then run again from a clean build in 10 min 49 s. The figures of both runs
are given below.

.. table:: Outline and placement at LABELS = 128 and 96

   ==========================  ===================  ===================
   Item                        LABELS = 128         LABELS = 96
   ==========================  ===================  ===================
   Logic cells                 49,361               46,017
   Flops                       8,395                8,316
   Cells with scan flops       947,218 um2          899,921 um2
   Die                         2416.00 x 1510.00    2388.00 x 1492.50
   Utilization, first          56.09%               56.11%
   Labeling region             475.75 um            456.85 um
   West strip                  761.92 um            734.08 um
   Standard cells placed       63,846               56,660
   Setup WNS, slow             -0.286 ns            -0.169 ns
   Setup TNS, slow             -2.320 ns            -0.274 ns
   Failing endpoints           21                   6
   Hold WNS, fast, ideal       -0.342 ns            -0.345 ns
   ==========================  ===================  ===================

The worst path now runs from ``u_projection.s8_y_hat`` into
``u_test.s9_residual_y``, 24 gates of subtraction and rounding, short by
0.169 ns. The other failing endpoints are four in the labeling loop, the
worst by 0.045 ns. The floorplan check passed, its bad-pin case failed as
intended, and the early sign-off run passed as before. Chains hold 981 to 982
flops in the core domain and 463 in the ring domain.

