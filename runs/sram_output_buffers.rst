.. ============================================================================
.. sram_output_buffers.rst    SRAM pin buffers made in placement
.. ============================================================================

SRAM output buffers made in placement
=====================================

1. Cause
--------

In release run C3 the electrical check on the extraction before ECO round 1
found ten SRAM data outputs over their 64 fF load limit at the slow corner
and five at the typical one, and round 1 put a buffer at 152 SRAM outputs to
clear them. The next release must start the ECO with no pin over a limit at
any corner, so the SRAM buffers are now made in placement.

``scripts/sram_pins.tcl`` times every SRAM signal pin at the slow, typical
and fast corners with the kit's views and gives each pin's load or slew, its
limit and its reach. The reach is the distance from the macro pin to the
farthest load of an output, or to the driver of an input. On C3's routed
block with the sign-off extraction of round 1 it fails:

.. code-block:: text

   slow   capacitance  output   15 u_band.u_band_2.u_sram/A_DOUT[0]   79.620 fF  64.000 fF   297.7
   slow   slew         input     0 u_band.u_band_1.u_sram/A_DIN[32]    0.451 ns   0.595 ns   625.9
   typ    capacitance  output    5 u_band.u_band_2.u_sram/A_DOUT[0]   71.600 fF  64.000 fF   297.7
   typ    slew         input     0 u_band.u_band_1.u_sram/A_DIN[32]    0.277 ns   0.476 ns   625.9
   fast   capacitance  output    0 u_band.u_band_2.u_sram/A_DOUT[0]   63.630 fF  64.000 fF   297.7
   fast   slew         input     0 u_band.u_band_0.u_sram/A_DIN[28]    0.186 ns   0.380 ns   683.5
   SRAM PINS FAIL 20 checks over their limit

It counts 15 outputs over at the slow corner where sign-off counted 10,
because it reads the kit's standard-cell views (revision 0.1.4) and sign-off
reads revision 0.1.3. Its loads come out 0.2 to 1 fF higher, and the five
extra outputs are within 1.1 fF of the limit. The outputs over their limit
are data outputs of bands 0 and 2 and of records 0 and 2, and each of them
has its loads 225 to 305 um away. The load at the slow corner follows the
reach, as the next table shows.

.. table:: SRAM output load against reach, run C3, slow corner of sign-off

   ===========  =======  ===========  ===========
   Reach (um)   Outputs  Mean (fF)    Worst (fF)
   ===========  =======  ===========  ===========
   0 to 50      130      7.7          16.9
   50 to 100    102      14.8         31.3
   100 to 150   42       27.8         45.0
   150 to 200   35       41.7         54.0
   200 to 250   38       49.3         65.9
   250 to 310   37       59.6         79.6
   ===========  =======  ===========  ===========

No output within 100 um of its loads reached half the limit, which bears out
the 100 um rule of eco.tcl. The repair could not see the others, because the
estimate read them 1.1 to 2.4 times below their extraction at the typical
corner, and the slow corner's extraction carries the same values with a unit
of 1.12 pF, so 12% more. Net ``u_band.read_data[128]`` (band 2, A_DOUT[0])
runs 280 um east to one register, 276 um of it on Metal5. It read 30.8 fF on
C3's global routes, where the estimate takes Metal5 at 0.086 fF/um, and 71.6
fF at the typical corner of sign-off, about 0.23 fF/um.

No SRAM input was over its limit at any corner, and the worst slow-corner
slew (0.451 ns) is still within the typical corner's limit of 0.476 ns that
the flow's repair applies. The margin was not designed, however. The refill
data leaves the select gates of ``u_band.u_refill`` (``sg13g2_o21ai_1``) and
reaches the four band macros up to 2,372 um away, and the labeling data,
record addresses and enables start up to 962 um from their macros. Global
placement's repair had buffered the long nets, but it left 395 SRAM input
pins more than 100 um from their driver, up to 716 um. The estimate read
the two worst inputs (A_DIN[32] of band 1, A_DIN[28] of band 0) at 0.24 ns
and sign-off at 0.45 ns, so an input estimated near the repair's limit
could have ended over it.

2. Change
---------

``flow/detail_place.tcl`` now buffers the SRAM pins after the tie cells, the
spare cells and the port buffers and before the electrical repair. The
rules are given in the next table. The clock pins are left to the clock tree
stage, and pins tied to a constant are left out.

.. table:: SRAM pin buffers in placement

   ==========  ==============================  ================  ===================================
   Pins        Buffered when                   Cell              Place
   ==========  ==============================  ================  ===================================
   Outputs     a load is over 100 um away      ``sg13g2_buf_4``  at the pin, drives the whole net
   Inputs      the driver is over 100 um away  ``sg13g2_buf_2``  one for each run of the macro's
                                                                 pins on the net up to 100 um wide,
                                                                 at the middle of the run
   ==========  ==============================  ================  ===================================

Legalization moves each buffer to the nearest free site past the macro's
halo, 18 um from its pin on average in the finished block. The input runs
exist because one net can reach several pins of one macro along its edge
(the line macro's byte masks and repeated label bits span up to 500 um). The
buffers are ``dont_touch``, because setup repair would otherwise take one
off a critical path and leave the SRAM pin on the long wire again. Their
supplies are joined when they are made, since ``global_connect`` passes over
``dont_touch`` cells, and all 593 were found joined in the finished block.
Everything else is left to the resizer. Every repair stage reads the SRAM
views capped at the typical corner's slew limits, as before, and eco.tcl
keeps its own SRAM output buffers for any output still beyond its reach.

3. Run
------

Run B1 started from C3's scan-stitched placement (``7_scan_stitch.odb``)
and ran ``flow/detail_place.tcl``, ``flow/clock_tree.tcl`` and
``flow/global_route.tcl`` directly at 4 threads, because ``make`` would
start again from synthesis after the settings changed since C3. Placement
reported:

.. code-block:: text

   SRAM pins: 210 outputs buffered at the macro, and 395 inputs behind 383 buffers
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0035] Found 54 fanout violations.
   [INFO RSZ-0038] Inserted 1659 buffers in 82 nets.

C3's repair at the same point found 133 capacitance violations as well and
inserted 1,827 buffers in 220 nets. Run B1's figures against C3's are given
below. The timing rows come from each stage's timing report, the cells and
wire length from the database and global routing's log, the SRAM loads and
slews from ``scripts/sram_pins.tcl`` on each run's ``10_global_route.odb``
with the estimate from global routes, and the last row from the timer's
setup slack at each SRAM input pin on the same database.

.. table:: Run B1 against run C3 up to global routing

   ==========================================  ======================  ======================
   Figure                                      Run C3                  Run B1
   ==========================================  ======================  ======================
   Placed WNS, TNS, hold (ns)                  0, 0, -0.271            0, 0, -0.271
   Clock tree WNS, TNS, hold (ns)              -0.081, -0.446, -0.028  -0.081, -0.445, -0.028
   Global route WNS, TNS, hold (ns)            -0.022, -0.025, +0.048  -0.016, -0.044, +0.047
   Global route overflow                       0                       0
   Cells                                       67,669                  68,163
   Standard-cell area (um2)                    1,216,470               1,221,577
   Wire length (um)                            5,066,913               5,079,297
   SRAM outputs with reach over 100 um         152                     2 (up to 102 um)
   SRAM inputs with reach over 100 um          403                     9 (up to 111 um)
   Largest SRAM output load, slow (fF)         57.6                    32.4
   Largest SRAM output load, typ (fF)          57.8                    33.2
   Largest SRAM output load, fast (fF)         58.1                    34.2
   Worst SRAM input slew, slow (ns)            0.424 of 0.595          0.419 of 0.595
   Worst SRAM input slew, typ (ns)             0.278 of 0.476          0.279 of 0.476
   Worst SRAM input slew, fast (ns)            0.209 of 0.380          0.187 of 0.380
   Smallest setup slack at an SRAM input (ns)  0.119                   0.089
   ==========================================  ======================  ======================

Both runs pass the check on the estimate, since C3's repair held every load
under 57.6 fF (64 fF less the 10% margin). The change shows in the reach.
The largest SRAM output load is now that of an output whose loads are all
within 100 um (record 1, A_DOUT[31], 91.7 um), and it holds half the limit
even if the estimate is wrong by a factor of two. The worst input slew
stays where it was, on the line macro's byte masks and write address, whose
drivers are close and whose estimate was pessimistic in C3 (0.424 ns
estimated, 0.399 ns in sign-off). Setup slack at the SRAM inputs falls by
up to 0.64 ns on pins that had more than 3 ns, and the smallest falls from
0.119 to 0.089 ns (record 2, B_DIN[22]).

4. Routed block before the ECO
------------------------------

Run B1 went on through ``flow/detail_route.tcl`` (84 min, 0 violations after
seven iterations) and ``flow/finish.tcl`` (41 min, 9 antenna diodes, where C3
took 10). On the flow's own extraction the finished block has WNS -0.456 ns,
TNS -3.758 ns and hold -0.013 ns, against -0.467, -4.803 and -0.056 ns in
C3. The electrical check then ran on its extraction as it did for C3:

.. code-block:: text

   signoff run signoff/alsephina_mos.toml -j 4 --only parasitics,electrical \
       -D stage=12_finish --out build/signoff-eco-electrical

   FAIL  electrical   17 of 19 items passed, 284 s
         fail slew/func/slow_1p08V_125C: 57 pins over; worst _128500_/A1 1.16 ns (at most 1)
         fail slew/shift/slow_1p08V_125C: 57 pins over; worst _128500_/A1 1.16 ns (at most 1)
   PASS  parasitics   3 of 3 items passed, 287 s

The items of mode ``func`` are compared with C3's in the next table. Mode
``shift`` gave the same figures in both runs.

.. table:: Electrical check before the ECO, mode func

   ===========  ===========================================  ===========================================
   Item         Run C3                                       Run B1
   ===========  ===========================================  ===========================================
   Slew, slow   41 pins over, worst _125006_/B 1.204 ns      57 pins over, worst _128500_/A1 1.16 ns
   Load, slow   10 over, worst band 2 A_DOUT[0] 79.39 fF     0 over, worst record 1 A_DOUT[31] 27.7 fF
   Slew, typ    0 over, worst band 1 A_DIN[32] 0.2769 ns     0 over, worst line B_ADDR[3] 0.2513 ns
   Load, typ    5 over, worst band 2 A_DOUT[0] 71.34 fF      0 over, worst record 1 A_DOUT[31] 26.56 fF
   Slew, fast   0 over, worst band 0 A_DIN[28] 0.1851 ns     0 over, worst line B_ADDR[3] 0.1517 ns
   Load, fast   0 over, worst band 2 A_DOUT[0] 63.33 fF      0 over, worst record 1 A_DOUT[31] 25.57 fF
   Fanout       0 over at every corner                       0 over at every corner
   ===========  ===========================================  ===========================================

No SRAM pin is over a limit at any corner, and ``scripts/sram_pins.tcl`` on
the same extraction passes. Its worst figures are those of sign-off to within
1 fF. The largest SRAM output load fell from 79.6 to 28.6 fF at the slow
corner, and no output is above half its limit. The worst SRAM input slew at
the slow corner is 0.423 ns (line, B_ADDR[3], driven from 50 um), within
the typical corner's limit of 0.476 ns. Among the inputs whose driver is
more than 60 um away the worst is 0.365 ns (band 0, A_DIN[39]), where C3 had
0.451 ns at 626 um.

The pins over the slow slew limit are all logic pins, as in C3. They lie on
14 nets, where C3's 41 lay on 12, and five of the nets are the same. Two of
the new ones are scan connections from SRAM hold registers to the label
table (``u_band.u_fetch.g_hold[2].word_data[9]`` and
``g_hold[3].word_data[32]``), which connect the same pins as in C3, and the
first of them now carries two antenna diodes. The ECO repaired every such
pin in C3.

5. Not run
----------

The ECO, the GDS and the full sign-off were not run on this layout, so its
DRC, LVS, grid and slack at sign-off are not known. The ECO's own rule would
buffer the two SRAM outputs whose loads moved just past 100 um after
placement (band 1 A_DOUT[60] at 100.2 um with 14.2 fF, band 2 A_DOUT[59] at
102.0 um with 22.3 fF). ``scripts/sram_pins.tcl`` was run in mode ``func``
only. The 57 logic pins over the slow slew limit were not looked into
further.
